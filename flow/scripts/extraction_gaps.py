"""Nets that sign-off's extraction left without whole parasitics, for the next ECO round.

Usage: extraction_gaps.py REPORT.json OUT.txt

REPORT.json is the report of `signoff run --only parasitics` on a round's input. The round
routes the nets named in OUT.txt again from new guides (ECO_REROUTE_NETS of flow/scripts/eco.tcl).
The script stops with an error, and writes nothing, unless the parasitics check ran and every
item either passed or names all of its nets that have no or partial parasitics: any other failure,
an item it cannot read or a net list shorter than its count stops the round.
"""
import json
import re
import sys

ITEM = re.compile(r"^(\d+) of (\d+) loaded nets have no or partial parasitics "
                  r"\(unrouted or open\?\): (.+)$")


def gaps(report):
    check = report.get("checks", {}).get("parasitics")
    if check is None:
        raise ValueError("the report has no parasitics check")
    items = check.get("items") or []
    if not items:
        raise ValueError("the parasitics check has no items")
    nets = set()
    for item in items:
        status, text = item.get("status"), item.get("text", "")
        if status == "pass":
            continue
        match = ITEM.match(text)
        if status != "fail" or match is None:
            raise ValueError(f"item {item.get('name')}: {status}: {text}")
        names = [name.strip() for name in match.group(3).split(",")]
        if len(names) != int(match.group(1)) or not all(re.fullmatch(r"\S+", n) for n in names):
            raise ValueError(f"item {item.get('name')}: {match.group(1)} nets counted, "
                             f"{len(names)} named: {text}")
        nets.update(names)
    if check.get("status") != ("fail" if nets else "pass"):
        raise ValueError(f"the parasitics check reads {check.get('status')} with {len(nets)} nets named")
    return sorted(nets)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    with open(sys.argv[1]) as f:
        report = json.load(f)
    try:
        nets = gaps(report)
    except ValueError as error:
        sys.exit(f"extraction_gaps: {sys.argv[1]}: {error}")
    with open(sys.argv[2], "w") as f:
        f.writelines(name + "\n" for name in nets)
    print(f"extraction_gaps: {len(nets)} nets to route again: {' '.join(nets)}")


if __name__ == "__main__":
    main()
