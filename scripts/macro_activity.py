#!/usr/bin/env python3
# ============================================================================
# macro_activity.py  SRAM macro clock edges and accesses per window
# ============================================================================

import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

KINDS = ("idle", "read", "write")
TEXT_COLUMNS = ("macro", "instance", "pin", "pins")
TESTBENCH_PREFIX = "dholak_od_tb.dut."


class Run:
    def __init__(self, kind, first_ns, last_ns, count):
        self.kind = kind
        self.first_ns = first_ns
        self.last_ns = last_ns
        self.count = count

    def edges_in(self, from_ns, to_ns):
        # An edge at FROM belongs to the window before, one at TO to this one
        if self.count == 1:
            return int(from_ns < self.first_ns <= to_ns)
        spacing = (self.last_ns - self.first_ns) / (self.count - 1)
        low = math.floor((from_ns - self.first_ns) / spacing + 1e-9) + 1
        high = math.floor((to_ns - self.first_ns) / spacing + 1e-9)
        return max(0, min(high, self.count - 1) - max(low, 0) + 1)


def read_events(path):
    pins = defaultdict(list)
    macros = {}
    end_ns = 0.0
    with open(path) as events:
        for line in events:
            words = line.split()
            if words[0] == "run":
                macro, scope, pin, kind, first_ns, last_ns, count = words[1:]
                instance = scope.removeprefix(TESTBENCH_PREFIX).rsplit(".", 1)[0]
                macros[instance] = macro
                pins[(instance, pin)].append(Run(kind, float(first_ns), float(last_ns), int(count)))
            elif words[0] == "end":
                end_ns = max(end_ns, float(words[2]))
    return macros, pins, end_ns


def read_windows(log_path):
    figures = {}
    with open(log_path) as log:
        for line in log:
            words = line.split()
            if len(words) == 3 and words[0] == "FIGURE":
                figures[words[1]] = float(words[2])
    windows = {}
    for name in ("active", "blank"):
        try:
            windows[name] = (figures[f"{name}_from_ns"], figures[f"{name}_to_ns"])
        except KeyError:
            sys.exit(f"{log_path}: the {name} window is not printed")
    return windows


def parse_window(text):
    name, from_ns, to_ns = text.split(":")
    return name, (float(from_ns), float(to_ns))


def count(runs, from_ns, to_ns):
    totals = dict.fromkeys(KINDS, 0)
    for run in runs:
        totals[run.kind] += run.edges_in(from_ns, to_ns)
    return totals


# Energy of the clock pins in the macros' Liberty views
def clock_pin_energy(liberty_path):
    text = Path(liberty_path).read_text()
    cell = re.search(r"\bcell\s*\(\s*(\w+)\s*\)", text).group(1)
    pins = {}
    for match in re.finditer(r"\bpin\s*\(\s*(\w+)\s*\)\s*\{", text):
        body = block_after(text, match.end() - 1)
        if not re.search(r"\bclock\s*:\s*true", body):
            continue
        for power in re.finditer(r"internal_power\s*\(\s*\)\s*\{", body):
            group = block_after(body, power.end() - 1)
            when = re.search(r'\bwhen\s*:\s*"([^"]*)"', group)
            energy = {}
            for edge in ("rise_power", "fall_power"):
                table = re.search(edge + r"\s*\([^)]*\)\s*\{", group)
                values = re.search(r'values\s*\(\s*"([^"]*)"', block_after(group, table.end() - 1))
                energy[edge] = [float(value) for value in values.group(1).split(",")]
            pins.setdefault(match.group(1), []).append((when.group(1) if when else "", energy))
    return cell, pins


def block_after(text, open_brace):
    depth = 0
    for position in range(open_brace, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[open_brace + 1:position]
    raise ValueError("unbalanced braces")


def write_table(path, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(cell).ljust(width) if header[column] in TEXT_COLUMNS else str(cell).rjust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    Path(path).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Clock edges, reads and writes per microsecond at each macro.")
    parser.add_argument("--events", required=True, help="runs of edges written by macro_activity.sv")
    parser.add_argument("--log", required=True, help="the workload's log, with its FIGURE windows")
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--window", action="append", default=[], type=parse_window,
                        help="NAME:FROM_NS:TO_NS, a window of its own")
    parser.add_argument("--liberty", action="append", default=[], help="a macro's Liberty view, for its clock-pin energy")
    parser.add_argument("--power-run", help="a sign-off folder: its Liberty views, and its power report to compare with")
    args = parser.parse_args()

    macros, pins, end_ns = read_events(args.events)
    windows = read_windows(args.log)
    windows["run"] = (0.0, end_ns)
    windows.update(args.window)
    out_dir = Path(args.out_dir)

    # Activity per window
    header = ["macro", "instance", "pin"]
    for window in windows:
        header += [f"{window}_edges", f"{window}_reads", f"{window}_writes"]
    rows = []
    for (instance, pin), runs in sorted(pins.items()):
        row = [macros[instance], instance, pin]
        for from_ns, to_ns in windows.values():
            totals = count(runs, from_ns, to_ns)
            per_us = 1000.0 / (to_ns - from_ns)
            row += [f"{sum(totals.values()) * per_us:.1f}", f"{totals['read'] * per_us:.1f}",
                    f"{totals['write'] * per_us:.1f}"]
        rows.append(row)
    print("Per microsecond in " + ", ".join(f"{name} ({start:.1f} to {end:.1f} ns)"
                                             for name, (start, end) in windows.items()))
    write_table(out_dir / "macro_activity.txt", header, rows)

    # Clock-pin energy of the Liberty views, from the sign-off run where given
    liberty_files = args.liberty
    if args.power_run:
        liberty_files = sorted(Path(args.power_run).glob("power/macro*.lib"))
    energy = {}
    for liberty in liberty_files:
        cell, clock_pins = clock_pin_energy(liberty)
        for pin, groups in clock_pins.items():
            if len(groups) != 1 or groups[0][0]:
                sys.exit(f"{liberty}: {pin} has conditional internal power, which this sum does not follow")
            rise, fall = groups[0][1]["rise_power"], groups[0][1]["fall_power"]
            if max(rise + fall) != min(rise + fall):
                print(f"note: {cell} {pin} energy depends on slew, the mean is taken")
            energy[(cell, pin)] = (sum(rise) / len(rise), sum(fall) / len(fall))
    if not energy:
        return 0
    for (cell, pin), (rise_pj, fall_pj) in sorted(energy.items()):
        print(f"{cell} {pin}: {rise_pj:g} pJ a rising edge, {fall_pj:g} pJ a falling edge")

    # Clock-pin power of each macro type in each window
    header = ["macro", "count"] + [f"{window}_mw" for window in windows]
    rows = []
    for macro in sorted(set(macros.values())):
        row = [macro, sum(1 for name in macros.values() if name == macro)]
        for from_ns, to_ns in windows.values():
            joules = 0.0
            for (instance, pin), runs in pins.items():
                if macros[instance] == macro:
                    joules += sum(count(runs, from_ns, to_ns).values()) * sum(energy[(macro, pin)]) * 1e-12
            row.append(f"{joules / ((to_ns - from_ns) * 1e-9) * 1e3:.3f}")
        rows.append(row)
    write_table(out_dir / "macro_clock_power.txt", header, rows)

    if not args.power_run:
        return 0

    # Clock-pin energy against the sign-off power report, over its workload
    run_dir = Path(args.power_run)
    workload_ns = json.loads((run_dir / "report.json").read_text())["figures"]["workload_ns"]

    reported = {}
    with open(run_dir / "power" / "instances.tsv") as table:
        next(table)
        for line in table:
            instance, cell, internal_w = line.split("\t")[:3]
            if cell in macros.values():
                reported[instance] = float(internal_w)

    # The run's own toggle rates at the macro pins, from its netlist simulation
    netlist_edges = {}
    with open(run_dir / "activity" / "activity.tcl") as activity:
        for line in activity:
            found = re.match(r'set "::so::activity\((.*)\.(\w+)\)" \{(\S+) ', line)
            if found:
                instance = found.group(1).replace("\\", "")
                if (instance, found.group(2)) in pins:
                    netlist_edges[(instance, found.group(2))] = float(found.group(3)) * workload_ns * 1e-9 / 2

    header = ["macro", "instance", "pins", "rtl_edges", "netlist_edges", "rtl_clock_mw", "netlist_clock_mw",
              "internal_mw", "rtl_ratio", "netlist_ratio"]
    rows = []
    for instance, macro in sorted(macros.items()):
        edges = {"rtl": 0.0, "netlist": 0.0}
        joules = {"rtl": 0.0, "netlist": 0.0}
        names = []
        for (name, pin), runs in pins.items():
            if name != instance:
                continue
            pin_energy = sum(energy[(macro, pin)]) * 1e-12
            for source, pin_edges in (("rtl", sum(count(runs, 0.0, workload_ns).values())),
                                      ("netlist", netlist_edges[(name, pin)])):
                edges[source] += pin_edges
                joules[source] += pin_edges * pin_energy
            names.append(pin)
        clock_mw = {source: value / (workload_ns * 1e-9) * 1e3 for source, value in joules.items()}
        internal_mw = reported[instance] * 1e3
        rows.append([macro, instance, "+".join(sorted(names)), f"{edges['rtl']:.0f}", f"{edges['netlist']:.0f}",
                     f"{clock_mw['rtl']:.4f}", f"{clock_mw['netlist']:.4f}", f"{internal_mw:.4f}",
                     f"{clock_mw['rtl'] / internal_mw:.4f}", f"{clock_mw['netlist'] / internal_mw:.4f}"])
    print(f"Clock-pin energy over {workload_ns:.1f} ns against {run_dir}/power/instances.tsv")
    write_table(out_dir / "macro_energy.txt", header, rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
