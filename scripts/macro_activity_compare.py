#!/usr/bin/env python3
# ============================================================================
# macro_activity_compare.py  Macro activity of two runs side by side
# ============================================================================

import argparse
import sys
from collections import defaultdict
from pathlib import Path

WINDOWS = ("active", "blank", "run")
KINDS = ("edges", "reads", "writes")


def read_table(path):
    if not path.is_file():
        sys.exit(f"MACRO COMPARE FAIL: {path} is missing, run make macro_activity first")
    lines = path.read_text().split("\n")
    header = lines[0].split()
    return [dict(zip(header, line.split())) for line in lines[1:] if line.strip()]


def read_windows(log_path):
    windows = {}
    if not log_path.is_file():
        sys.exit(f"MACRO COMPARE FAIL: {log_path} is missing")
    for line in log_path.read_text().split("\n"):
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE" and words[1].endswith("_ns"):
            windows[words[1]] = float(words[2])
    return windows


def read_folder(folder):
    folder = Path(folder)
    pins = {}
    for row in read_table(folder / "macro_activity.txt"):
        figures = {(window, kind): float(row[f"{window}_{kind}"]) for window in WINDOWS for kind in KINDS}
        pins[(row["macro"], row["instance"], row["pin"])] = figures
    power = {}
    for row in read_table(folder / "macro_clock_power.txt"):
        power[row["macro"]] = (int(row["count"]), {window: float(row[f"{window}_mw"]) for window in WINDOWS})
    return pins, power, read_windows(folder / "workload.log")


def table(header, rows, text_columns):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    return "\n".join("  ".join(str(cell).ljust(width) if column < text_columns else str(cell).rjust(width)
                               for column, (cell, width) in enumerate(zip(row, widths))).rstrip()
                     for row in [header] + rows)


def main():
    parser = argparse.ArgumentParser(description="Macro edges, accesses and clock-pin power before and after.")
    parser.add_argument("before", help="a make macro_activity folder")
    parser.add_argument("after", help="a make macro_activity folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    before_pins, before_power, before_windows = read_folder(args.before)
    after_pins, after_power, after_windows = read_folder(args.after)

    # Both runs must count the same pins and macro types
    if set(before_pins) != set(after_pins):
        missing = sorted(set(before_pins) ^ set(after_pins))
        sys.exit(f"MACRO COMPARE FAIL: the folders count different pins, for example {' '.join(missing[0])}")
    if set(before_power) != set(after_power):
        sys.exit("MACRO COMPARE FAIL: the folders have different macro types")

    sections = []
    window_rows = [[name, f"{before_windows.get(name, 0.0):.1f}", f"{after_windows.get(name, 0.0):.1f}"]
                   for name in sorted(set(before_windows) | set(after_windows))]
    sections.append(f"Windows (ns)\n{table(['figure', 'before', 'after'], window_rows, 1)}")
    if before_windows != after_windows:
        sections.append("note: the two runs have different windows, so the rates cover different spans")

    # Per pin, one table a window
    header = ["macro", "instance", "pin"] + [f"{kind} {side}" for kind in KINDS for side in ("before", "after")]
    for window in WINDOWS:
        rows = []
        for key in sorted(before_pins):
            row = list(key)
            for kind in KINDS:
                row += [f"{before_pins[key][(window, kind)]:.1f}", f"{after_pins[key][(window, kind)]:.1f}"]
            rows.append(row)
        sections.append(f"Per pin, {window} window (per microsecond)\n{table(header, rows, 3)}")

    # Per macro type, the sum over its pins, which the clock-pin power follows
    groups = defaultdict(list)
    for key in before_pins:
        groups[key[0]].append(key)
    header = ["macro", "pins"] + [f"{kind} {side}" for kind in KINDS for side in ("before", "after")]
    for window in WINDOWS:
        rows = []
        for macro, keys in sorted(groups.items()):
            row = [macro, len(keys)]
            for kind in KINDS:
                for pins in (before_pins, after_pins):
                    row.append(f"{sum(pins[key][(window, kind)] for key in keys):.1f}")
            rows.append(row)
        sections.append(f"Per macro type, {window} window (per microsecond, sum of the pins)\n"
                        f"{table(header, rows, 1)}")

    # Clock-pin power by type
    header = ["macro", "count"] + [f"{window} {side}" for window in WINDOWS for side in ("before", "after", "change")]
    rows = []
    sums = defaultdict(float)
    for macro in sorted(before_power):
        count, before = before_power[macro]
        after = after_power[macro][1]
        row = [macro, count]
        for window in WINDOWS:
            row += [f"{before[window]:.3f}", f"{after[window]:.3f}", f"{after[window] - before[window]:+.3f}"]
            sums[(window, "before")] += before[window]
            sums[(window, "after")] += after[window]
        rows.append(row)
    row = ["all", sum(count for count, _ in before_power.values())]
    for window in WINDOWS:
        row += [f"{sums[(window, 'before')]:.3f}", f"{sums[(window, 'after')]:.3f}",
                f"{sums[(window, 'after')] - sums[(window, 'before')]:+.3f}"]
    rows.append(row)
    sections.append(f"Clock-pin power by macro type (mW)\n{table(header, rows, 1)}")

    text = f"before {args.before}\nafter  {args.after}\n\n" + "\n\n".join(sections) + "\n"
    Path(args.out).write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
