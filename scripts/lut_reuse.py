#!/usr/bin/env python3
# ============================================================================
# lut_reuse.py  Share of LUT bank reads that repeat the bank's last read
# ============================================================================
"""Sums the 100 ns buckets that scripts/lut_reuse.sv writes over the active
and blank windows that the workload prints, per bank and in all."""

import argparse
import sys
from collections import defaultdict
from pathlib import Path

BUCKET_NS = 100.0


def read_windows(log_path):
    figures = {}
    for line in Path(log_path).read_text().splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            figures[words[1]] = float(words[2])
    windows = {"run": (0.0, float("inf"))}
    for name in ("active", "blank"):
        try:
            windows[name] = (figures[f"{name}_from_ns"], figures[f"{name}_to_ns"])
        except KeyError:
            sys.exit(f"{log_path}: the {name} window is not printed")
    return windows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--events", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    windows = read_windows(args.log)
    counts = defaultdict(lambda: [0, 0])
    lines = Path(args.events).read_text().splitlines()
    if not lines:
        sys.exit(f"{args.events}: no LUT bank read was counted")
    for line in lines:
        words = line.split()
        if len(words) != 5 or words[0] != "bucket":
            sys.exit(f"{args.events}: unread line: {line}")
        scope, bucket, reads, repeats = words[1], int(words[2]), int(words[3]), int(words[4])
        start = bucket * BUCKET_NS
        bank = scope.split(".u_read_repeat")[0].split("dut.")[-1]
        for name, (low, high) in windows.items():
            # A bucket counts where its start lies in the window (100 ns steps)
            if low <= start < high:
                counts[(name, bank)][0] += reads
                counts[(name, bank)][1] += repeats
                counts[(name, "all")][0] += reads
                counts[(name, "all")][1] += repeats

    rows = ["window  bank  reads  repeats  share_percent"]
    for (name, bank), (reads, repeats) in sorted(counts.items()):
        share = 100.0 * repeats / reads if reads else 0.0
        rows.append(f"{name} {bank} {reads} {repeats} {share:.2f}")
    Path(args.out).write_text("\n".join(rows) + "\n")
    print("\n".join(rows))


if __name__ == "__main__":
    main()
