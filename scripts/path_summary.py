#!/usr/bin/env python3
# ============================================================================
# path_summary.py  Worst path of each clock group from timing reports
# ============================================================================

import argparse
import pathlib
import re
import sys


def clock_of(line):
    match = re.search(r"clocked by (\S+?)\)", line)
    if match:
        return match.group(1)
    if "input port" in line or "output port" in line:
        return "port"
    return "?"


def read_paths(report):
    paths = []
    lines = report.read_text().splitlines()
    index = 0
    while index < len(lines):
        if not lines[index].startswith("Startpoint:"):
            index += 1
            continue
        path = {"start": lines[index].split()[1]}
        path["start_clock"] = clock_of(lines[index] + lines[index + 1])
        index += 1
        while not lines[index].startswith("Endpoint:"):
            index += 1
        path["end"] = lines[index].split()[1]
        path["end_clock"] = clock_of(lines[index] + lines[index + 1])

        # Data path stages, from the startpoint to the arrival time
        stages = []
        while index < len(lines) and "data arrival time" not in lines[index]:
            match = re.match(r"^\s*(?:\d+\s+[\d.]+\s+)?[\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)",
                             lines[index])
            if match:
                stages.append((float(match.group(1)), match.group(3), match.group(4)))
            index += 1
        first = next((n for n, stage in enumerate(stages) if stage[1].split("/")[0] == path["start"]), 0)
        path["stages"] = stages[first:]
        while index < len(lines) and "slack" not in lines[index]:
            index += 1
        if index >= len(lines):
            break
        path["slack"] = float(lines[index].split()[0])
        paths.append(path)
        index += 1
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing_dir", type=pathlib.Path, help="sign-off run's timing folder")
    args = parser.parse_args()

    found = 0
    for mode_dir in sorted(p for p in args.timing_dir.iterdir() if p.is_dir()):
        for corner, kind in (("SS", "setup"), ("FF", "hold")):
            report = mode_dir / corner / f"{kind}.rpt"
            if not report.exists():
                print(f"missing {report}", file=sys.stderr)
                return 1
            worst = {}
            for path in read_paths(report):
                group = (path["start_clock"], path["end_clock"])
                if group not in worst or path["slack"] < worst[group]["slack"]:
                    worst[group] = path
            if not worst:
                print(f"no paths read from {report}", file=sys.stderr)
                return 1
            print(f"{kind} at {corner}, mode {mode_dir.name}")
            for (launch, capture), path in sorted(worst.items()):
                largest = max(path["stages"], default=(0.0, "-", "-"))
                print(f"  {launch:>11} -> {capture:<11} {path['slack'] * 1000:+7.1f} ps  "
                      f"{path['start']} -> {path['end']}")
                print(f"  {'':>26}largest stage {largest[0] * 1000:.1f} ps at {largest[1]} ({largest[2]})")
                found += 1
    return 0 if found else 1


if __name__ == "__main__":
    sys.exit(main())
