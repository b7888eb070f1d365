"""The kit's main DRC deck on the top's merged GDS, with each hardened partition thinned to its top
metals, one process in tiles.

Stands in for the sign-off command's drc at the top, which does not fit this machine's memory. A
partition's own layers are checked by its own sign-off run; its TopMetal1, TopVia2 and TopMetal2
stay, since the top's grid lands on them.

    $PYTHON_EXE scripts/top_drc.py --gds TOP.gds --top xpic_top --thin xpic_part --out DIR
"""
import argparse
import os
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

DECK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/drc/ihp-sg13g2.drc")
KEEP = {126, 133, 134, 189}


def thin(source, target, top_name, names):
    layout = db.Layout()
    layout.read(source)
    top = layout.cell(top_name)
    if top is None:
        sys.exit("top_drc: no cell %s in %s" % (top_name, source))
    for name in names:
        cell = layout.cell(name)
        if cell is None:
            sys.exit("top_drc: no cell %s in %s" % (name, source))
        for index in layout.layer_indexes():
            if layout.get_info(index).layer not in KEEP:
                cell.shapes(index).clear()
        cell.clear_insts()
    for other in list(layout.top_cells()):
        if other.name != top_name:
            layout.prune_cell(other.cell_index(), -1)
    layout.write(target)


def markers(report):
    if not os.path.exists(report):
        sys.exit("top_drc: the deck wrote no report")
    root = ElementTree.parse(report).getroot()
    counts = {}
    for item in root.iter("item"):
        category = item.findtext("category", "").strip("'\"")
        counts[category] = counts.get(category, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--thin", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    # the deck reads report paths from the input's folder
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    thinned = os.path.join(args.out, "thinned.gds")
    report = os.path.join(args.out, "main.lyrdb")
    log = os.path.join(args.out, "main.log")
    for stale in (thinned, report):
        if os.path.exists(stale):
            os.remove(stale)

    start = time.time()
    thin(args.gds, thinned, args.top, args.thin)
    command = ["klayout", "-b", "-r", DECK, "-rd", "input=" + thinned, "-rd", "topcell=" + args.top,
               "-rd", "report=" + report, "-rd", "run_mode=tiling", "-rd", "threads=%d" % args.threads,
               "-rd", "log=" + log]
    with open(os.path.join(args.out, "deck.out"), "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0:
        sys.exit("top_drc: the deck ended with status %d, see %s" % (status, args.out))

    counts = markers(report)
    for rule, count in sorted(counts.items()):
        print("top_drc: %-20s %d markers" % (rule, count))
    total = sum(counts.values())
    print("top_drc: %d markers in %d rules, %.0f s" % (total, len(counts), time.time() - start))
    print("top_drc: %s" % ("PASS" if total == 0 else "FAIL"))
    return 0 if total == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
