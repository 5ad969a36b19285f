#!/usr/bin/env python3
# ============================================================================
# feed_points.py  Supply feed points on the top straps of a DEF
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Write the [power] feed points where a horizontal mesh "
                                                 "crosses the vertical top straps of a DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--first", type=float, default=10.8, help="first mesh strap, um from the die's south edge")
    parser.add_argument("--pitch", type=float, default=21.6, help="mesh strap pitch, um")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"\nSPECIALNETS \d+ ;\n(.*?)\nEND SPECIALNETS", text, re.S)
    if not section:
        sys.exit("feed_points: no SPECIALNETS section")

    straps = {}
    for net_text in re.split(r"\n\s*(?=- )", "\n" + section.group(1)):
        if not net_text.startswith("- "):
            continue
        net = net_text[2:].split(None, 1)[0]
        for x0, y0, x1, y1 in re.findall(rf"\b{args.layer} \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", net_text):
            if x0 == x1 and int(y1) - int(y0) > (die[3] - die[1]) // 2:
                straps.setdefault(net, set()).add(int(x0))
    if set(straps) != {"VDD", "VSS"}:
        sys.exit(f"feed_points: vertical {args.layer} straps found on {sorted(straps)}, wanted VDD and VSS")

    rows = []
    y = args.first
    while y < (die[3] - die[1]) / units:
        rows.append(y)
        y += args.pitch
    for net in ("VDD", "VSS"):
        print(f"sources.{net} = [")
        for y in rows:
            points = ", ".join(f'["{args.layer}", {x / units:g}, {y:g}]' for x in sorted(straps[net]))
            print(f"  {points},")
        print("]")


if __name__ == "__main__":
    main()
