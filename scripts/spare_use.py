#!/usr/bin/env python3
# ============================================================================
# spare_use.py  Spare-cell list of the hand-off views
# ============================================================================

import argparse
import re
import sys


def fail(message):
    sys.exit(f"spare_use: {message}")


def read_edits(path):
    edits = re.findall(r"^\s*\{\{(\S+)\} (\w+) \{(\S+)\}\}\s*$", open(path).read(), re.M)
    if not edits:
        fail(f"no edit in {path}")
    return edits


def main():
    parser = argparse.ArgumentParser(description="Write the spare-cell list, used cells marked")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--edits", help="spare edits of a metal-only change")
    parser.add_argument("--branches", required=True, help="clock branches of the spare flops")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    plan = open(args.plan).read().splitlines()
    cells = {line.split()[2] for line in plan if line.startswith("cell ")}
    if not cells:
        fail(f"no cell in {args.plan}")

    branch = {}
    for line in open(args.branches).read().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] != "spare" or len(words) < 4:
            fail(f"unread branch line: {line}")
        branch[words[1]] = words[3]
    flops = {line.split()[2] for line in plan if line.startswith("cell ") and line.split()[4] == "flop"}
    if set(branch) != flops:
        fail(f"{args.branches} does not list exactly the plan's {len(flops)} spare flops")

    used = {}
    if args.edits:
        for inst, pin, net in read_edits(args.edits):
            if inst in cells:
                used.setdefault(inst, []).append(f"{pin}={net}")

    out = []
    for line in plan:
        if line.startswith("# cell "):
            out.append(line + "; BRANCH is a flop's clock branch, '-' for other cells; "
                       "USE is 'free' or 'used' with the pins that a change connected")
        elif line.startswith("cell "):
            name = line.split()[2]
            line = f"{line} {branch.get(name, '-')}"
            out.append(f"{line} used {' '.join(used[name])}" if name in used else f"{line} free")
        else:
            out.append(line)
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"spare_use: {len(cells)} spare cells, {len(branch)} flops on their branches, {len(used)} used -> {args.out}")


if __name__ == "__main__":
    main()
