#!/usr/bin/env python3
# ============================================================================
# grade_design.py  Design description of another core_clk grade
# ============================================================================

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--period-ns", type=float, required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--check", action="store_true",
                    help="compare with --out instead of writing it")
args = parser.parse_args()

with open(args.design) as source:
    design = json.load(source)

# Only the core clock moves: the first clock, read by the bench as its period
cores = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
if len(cores) != 1 or design["clocks"][0] is not cores[0]:
    sys.exit(f"{args.design}: core_clk is not the one first clock")
cores[0]["period_ns"] = args.period_ns
cores[0]["target_ns"] = args.period_ns

text = json.dumps(design, indent=2) + "\n"

if args.check:
    try:
        with open(args.out) as committed:
            current = committed.read()
    except OSError as error:
        sys.exit(f"GRADE DESIGN FAIL: {error}")
    if current != text:
        sys.exit(f"GRADE DESIGN FAIL: {args.out} differs from {args.design} "
                 f"at core_clk {args.period_ns} ns; run make grade_design")
    print(f"GRADE DESIGN PASS: {args.out} is {args.design} at core_clk {args.period_ns} ns")
else:
    with open(args.out, "w") as target:
        target.write(text)
