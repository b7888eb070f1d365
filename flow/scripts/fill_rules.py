"""Writes the partition's metal fill rules from the platform's fill.json.

TopMetal2 belongs to the top's grid, so the partition's fill leaves it out. On Metal1 to Metal5 the
platform keeps fill 1.0 um from other metal and 1.2 um from other fill, with one size of 2 x 5 um,
which left every layer under the kit's 35% global density and 25% in 800 um windows (run P3). The
kit's rules allow 0.42 um to metal (MFil.c) and 0.6 um between fill shapes; 0.5 and 0.6 are used,
with 2 x 2 um shapes after the 2 x 5 um ones.

    python3 flow/scripts/fill_rules.py PLATFORM_FILL_JSON OUTPUT_JSON
"""
import json
import sys


def main(source, target):
    with open(source) as f:
        rules = json.load(f)
    layers = rules["layers"]
    del layers["TopMetal2"]
    for name in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
        fill = layers[name]["non-opc"]
        long_side = "width" if fill["width"][0] > fill["height"][0] else "height"
        short_side = "height" if long_side == "width" else "width"
        fill[long_side] = [fill[long_side][0], 2.0]
        fill[short_side] = [fill[short_side][0], 2.0]
        fill["space_to_non_fill"] = 0.5
        fill["space_to_fill"] = 0.6
    with open(target, "w") as f:
        json.dump(rules, f, indent=2)


if __name__ == "__main__":
    main(*sys.argv[1:])
