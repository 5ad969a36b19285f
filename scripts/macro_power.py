#!/usr/bin/env python3
# ============================================================================
# macro_power.py  Power by group and by SRAM macro
# ============================================================================

import argparse
import json
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

GROUPS = (
    ("total", "power_mw"),
    ("macros", "macro_power_mw"),
    ("sequential", "sequential_power_mw"),
    ("clock network", "clock_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("leakage", "leakage_power_mw"),
)
PARTS = ("internal", "switching", "leakage", "liberty", "fixed", "total")


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    return "\n".join("  ".join(str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                               for column, (cell, width) in enumerate(zip(row, widths))).rstrip()
                     for row in [header] + rows)


def main():
    parser = argparse.ArgumentParser(description="Power groups of sign-off runs and their macros' share.")
    parser.add_argument("runs", nargs="+", help="NAME=FOLDER of a sign-off run")
    parser.add_argument("--limits", required=True, help="the limits file with power.macro_mw")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The sign-off adds power.macro_mw to each macro's Liberty power
    fixed_mw = tomllib.loads(Path(args.limits).read_text()).get("power", {}).get("macro_mw", {})

    runs = dict(run.split("=", 1) for run in args.runs)
    figures = {}
    instances = {}
    for name, folder in runs.items():
        figures[name] = json.loads((Path(folder) / "report.json").read_text())["figures"]
        instances[name] = {}
        with open(Path(folder) / "power" / "instances.tsv") as rows:
            next(rows)
            for line in rows:
                instance, cell, *watts = line.rstrip("\n").split("\t")
                if cell.startswith("fake"):
                    milliwatts = [float(watt) * 1e3 for watt in watts]
                    milliwatts.append(fixed_mw.get(cell, 0.0))
                    milliwatts.append(milliwatts[3] + milliwatts[4])
                    instances[name][instance] = (cell, milliwatts)

    sections = []

    # Groups
    rows = [[group] + [f"{figures[name][key]:.2f}" for name in runs] for group, key in GROUPS]
    rows.append(["workload (ns)"] + [f"{figures[name]['workload_ns']:.1f}" for name in runs])
    sections.append("Power by group (mW)\n" + table(["group"] + list(runs), rows))

    # Macro types
    for name in runs:
        by_type = defaultdict(lambda: [0, [0.0] * len(PARTS)])
        for cell, watts in instances[name].values():
            by_type[cell][0] += 1
            by_type[cell][1] = [total + watt for total, watt in zip(by_type[cell][1], watts)]
        rows = [[cell, count] + [f"{watt:.3f}" for watt in watts] for cell, (count, watts) in sorted(by_type.items())]
        sums = [sum(watts[part] for _, watts in by_type.values()) for part in range(len(PARTS))]
        rows.append(["all", sum(count for count, _ in by_type.values())] + [f"{watt:.3f}" for watt in sums])
        reported = figures[name]["macro_power_mw"]
        if abs(sums[-1] - reported) > 0.01:
            print(f"{name}: the instances sum to {sums[-1]:.3f} mW against macro_power_mw {reported:.3f}")
            return 1
        sections.append(f"Macros by type, {name} (mW)\n" + table(["macro", "count"] + list(PARTS), rows))

    # Instances
    header = ["instance", "macro"] + [f"{part} {name}" for name in runs for part in ("internal", "total")]
    rows = []
    for instance in sorted(instances[next(iter(runs))]):
        row = [instance, instances[next(iter(runs))][instance][0]]
        for name in runs:
            watts = instances[name][instance][1]
            row += [f"{watts[0]:.4f}", f"{watts[5]:.4f}"]
        rows.append(row)
    sections.append("Macros by instance (mW)\n" + table(header, rows))

    text = "\n\n".join(sections) + "\n"
    Path(args.out).write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
