#!/usr/bin/env python3
# ============================================================================
# spare_plan.py  Spare-cell groups planned on the floorplan rows
# ============================================================================

import argparse
import bisect
import re
import sys


def fail(message):
    sys.exit(f"spare_plan: {message}")


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    if not sizes:
        fail("no cell sizes in the LEFs")
    return sizes


def read_def(path, sizes):
    rows = []
    fixed = []
    blockages = []
    logic = 0
    dbu = None
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    dbu = int(words[3])
                elif words[0] == "ROW":
                    match = re.match(r"ROW (\S+) \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+)", line.strip())
                    if not match:
                        fail(f"unread row: {line.strip()}")
                    name, x, y, orient, count, step = match.groups()
                    rows.append((int(y), int(x), int(x) + int(count) * int(step), int(step), orient, name))
                elif words[0] in ("COMPONENTS", "BLOCKAGES"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            text, statement = statement.strip(), ""
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+)", text)
                if not match:
                    fail(f"unread component: {text[:80]}")
                master = match.group(2)
                place = re.search(r"\+ (FIXED|PLACED|LOCKED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if master.startswith("TAPCELL") or place:
                    if master not in sizes:
                        fail(f"no size for {master}")
                    if place:
                        w, h = sizes[master]
                        x, y = int(place.group(2)), int(place.group(3))
                        if place.group(4) in ("E", "W", "FE", "FW"):
                            w, h = h, w
                        fixed.append((x, y, x + round(w * dbu), y + round(h * dbu)))
                if not master.startswith(("TAPCELL", "fakeram", "fakeregfile")):
                    logic += 1
            elif section == "BLOCKAGES":
                if "PLACEMENT" in text:
                    for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
                        blockages.append(tuple(int(v) for v in box))
    if dbu is None or not rows:
        fail(f"{path} has no units or rows")
    return dbu, rows, fixed, blockages, logic


# ----------------------------------------------------------------------------
# Free row space
# ----------------------------------------------------------------------------

def subtract(intervals, lo, hi):
    result = []
    for a, b in intervals:
        if hi <= a or lo >= b:
            result.append((a, b))
            continue
        if a < lo:
            result.append((a, lo))
        if hi < b:
            result.append((hi, b))
    return result


def free_rows(rows, obstacles):
    """{y: [(x0, x1), ...]} of free space, with each row's step and orient."""
    free = {}
    info = {}
    for y, x0, x1, step, orient, _ in rows:
        free.setdefault(y, []).append((x0, x1))
        if y in info and info[y][0] != step:
            fail(f"rows at {y} differ in step")
        info[y] = (step, orient, x0)
    for y in free:
        free[y].sort()
    ys = sorted(free)
    for x0, y0, x1, y1 in obstacles:
        for y in ys[bisect.bisect_left(ys, y0 - 270 + 1):]:
            if y >= y1:
                break
            free[y] = subtract(free[y], x0, x1)
    return free, info


def intersect(a, b):
    result = []
    i = j = 0
    while i < len(a) and j < len(b):
        lo = max(a[i][0], b[j][0])
        hi = min(a[i][1], b[j][1])
        if lo < hi:
            result.append((lo, hi))
        if a[i][1] < b[j][1]:
            i += 1
        else:
            j += 1
    return result


# ----------------------------------------------------------------------------
# Cover
# ----------------------------------------------------------------------------

# A Manhattan ball is a square in u = x + y and v = x - y. The points are
# cut into strips of width 2 x reach along u, and each strip is covered
# greedily along v, which is optimal within the strip.
def cover(points, reach):
    """Centres of squares of half side reach in (u, v) that cover the points."""
    uv = sorted((x + y, x - y) for x, y in points)
    centres = []
    i = 0
    while i < len(uv):
        u0 = uv[i][0]
        j = i
        while j < len(uv) and uv[j][0] <= u0 + 2 * reach:
            j += 1
        strip = sorted(uv[i:j], key=lambda p: p[1])
        k = 0
        while k < len(strip):
            v0 = strip[k][1]
            m = k
            while m < len(strip) and strip[m][1] <= v0 + 2 * reach:
                m += 1
            us = [p[0] for p in strip[k:m]]
            vs = [p[1] for p in strip[k:m]]
            u = (min(us) + max(us)) / 2
            v = (min(vs) + max(vs)) / 2
            centres.append(((u + v) / 2, (u - v) / 2))
            k = m
        i = j
    return centres


def samples(rows, dbu, step_um):
    points = []
    for y, x0, x1, _, _, _ in rows:
        yc = (y + 135) / dbu
        x = x0 / dbu + 0.08
        end = x1 / dbu - 0.08
        while x < end:
            points.append((x, yc))
            x += step_um
        points.append((end, yc))
    return points


# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

def arrange(cells, tie, sizes, rows_per_group, dbu):
    """Cells of one group in rows: a tie first in each, then the largest first."""
    rows = [[(tie, "tie")] for _ in range(rows_per_group)]
    widths = [round(sizes[tie][0] * dbu)] * rows_per_group
    for master, role in sorted(cells, key=lambda c: (-sizes[c[0]][0], c[0])):
        k = widths.index(min(widths))
        rows[k].append((master, role))
        widths[k] += round(sizes[master][0] * dbu)
    return rows, widths


def fit(target, free, info, ys, widths, dbu, window):
    """Nearest footprint to target: (distance, bottom y, x) or None."""
    cx, cy = target[0] * dbu, target[1] * dbu
    span = len(widths)
    width = max(widths)
    best = None
    start = bisect.bisect_left(ys, cy - window * dbu)
    for index in range(start, len(ys) - span + 1):
        bottom = ys[index]
        if bottom > cy + window * dbu:
            break
        stack = ys[index:index + span]
        if any(stack[k + 1] - stack[k] != 270 for k in range(span - 1)):
            continue
        step, _, origin = info[bottom]
        common = free[bottom]
        for y in stack[1:]:
            if info[y][0] != step or (info[y][2] - origin) % step:
                common = []
                break
            common = intersect(common, free[y])
        gy = bottom + 135 * span
        for lo, hi in common:
            if hi - lo < width:
                continue
            want = cx - width / 2
            x = min(max(want, lo), hi - width)
            x = origin + round((x - origin) / step) * step
            if x < lo:
                x += step
            if x + width > hi:
                x -= step
            if x < lo or x + width > hi:
                continue
            distance = abs(x + width / 2 - cx) + abs(gy - cy)
            if best is None or distance < best[0]:
                best = (distance, bottom, x)
    return best


def main():
    parser = argparse.ArgumentParser(description="Plan the spare-cell groups of a floorplan.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--cells", required=True, help="MASTER:COUNT,... of one group")
    parser.add_argument("--flop", default="", help="the scan flop among --cells")
    parser.add_argument("--suffix", required=True, help="library suffix of every master")
    parser.add_argument("--tie", required=True)
    parser.add_argument("--rows", type=int, default=4)
    parser.add_argument("--plan-reach", type=float, required=True)
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--margin", type=float, default=0.5,
                        help="kept in hand under the reach by every row point")
    parser.add_argument("--window", type=float, default=20.0)
    parser.add_argument("--prefix", default="spare")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    dbu, rows, fixed, blockages, logic = read_def(args.def_file, sizes)

    cells = []
    for item in args.cells.split(","):
        master, count = item.split(":")
        full = master + args.suffix
        if full not in sizes:
            fail(f"no cell {full}")
        role = "flop" if master == args.flop else "gate"
        cells += [(full, role)] * int(count)
    tie = args.tie + args.suffix
    if tie not in sizes:
        fail(f"no cell {tie}")
    layout, widths = arrange(cells, tie, sizes, args.rows, dbu)

    free, info = free_rows(rows, fixed + blockages)
    ys = sorted(free)
    points = samples(rows, dbu, 0.5)

    def attempt(plan_reach, swap):
        room = {y: list(spans) for y, spans in free.items()}
        placed = []
        pending = points
        # Groups are moved onto free rows, so points left out of reach start
        # another round of their own
        for _ in range(6):
            if swap:
                targets = [(x, -y) for x, y in cover([(x, -y) for x, y in pending], plan_reach)]
            else:
                targets = cover(pending, plan_reach)
            for target in targets:
                found = fit(target, room, info, ys, widths, dbu, args.window)
                if found is None:
                    return None
                _, bottom, x = found
                centre = ((x + max(widths) / 2) / dbu, (bottom + 135 * args.rows) / dbu)
                placed.append((bottom, x, centre))
                for k in range(args.rows):
                    room[bottom + 270 * k] = subtract(room[bottom + 270 * k], x, x + widths[k])
            pending = [p for p in points
                       if min(abs(p[0] - g[2][0]) + abs(p[1] - g[2][1]) for g in placed) > limit]
            if not pending:
                break
        if pending:
            return None
        # Groups that every point they reach can do without are dropped, last placed first
        for group in list(reversed(placed)):
            others = [g for g in placed if g is not group]
            if all(min(abs(p[0] - g[2][0]) + abs(p[1] - g[2][1]) for g in others) <= limit
                   for p in points if abs(p[0] - group[2][0]) + abs(p[1] - group[2][1]) <= limit):
                placed = others
        return placed

    # The cover is drawn at a shorter reach than the check's, so that the
    # moves onto free rows keep the points in reach; the shortest plan wins
    limit = args.reach - args.margin
    groups = None
    tried = []
    steps = int(round((limit - args.plan_reach) / 0.5))
    for k in range(0, steps + 1):
        plan_reach = limit - 0.5 * k
        for swap in (False, True):
            placed = attempt(plan_reach, swap)
            tried.append(f"{plan_reach:.1f}{'v' if swap else 'u'}:{len(placed) if placed else '-'}")
            if placed and (groups is None or len(placed) < len(groups)):
                groups = placed
    print("spare_plan: groups by plan reach and strip axis: " + " ".join(tried))
    if groups is None:
        fail("no plan covers every row point")

    # Named along the rows of groups, south to north
    groups.sort(key=lambda g: (round(g[2][1] / 10), g[2][0]))
    worst = max(min(abs(p[0] - g[2][0]) + abs(p[1] - g[2][1]) for g in groups) for p in points)

    lines = ["# Spare-cell plan. Generated by scripts/spare_plan.py from the floorplan: do not edit.",
             "# group NAME CENTRE_X CENTRE_Y (um)",
             "# cell GROUP NAME MASTER ROLE X Y ORIENT TIE (DBU; ROLE gate, flop or tie; TIE drives its inputs)"]
    total_cells = 0
    total_area = 0.0
    for index, (bottom, x, centre) in enumerate(groups):
        group = f"{args.prefix}_g{index:02d}"
        lines.append(f"group {group} {centre[0]:.3f} {centre[1]:.3f}")
        counter = {}
        for k, row_cells in enumerate(layout):
            y = bottom + 270 * k
            orient = "R0" if info[y][1] == "N" else "MX"
            cx = x
            tie_name = f"{group}_tie{k}"
            for master, role in row_cells:
                if role == "tie":
                    name = tie_name
                else:
                    base = master[: -len(args.suffix)].lower()
                    counter[base] = counter.get(base, 0) + 1
                    name = f"{group}_{base}_{counter[base] - 1}"
                lines.append(f"cell {group} {name} {master} {role} {cx} {y} {orient} {tie_name}")
                cx += round(sizes[master][0] * dbu)
                total_cells += 1
                total_area += sizes[master][0] * sizes[master][1]
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")

    print(f"spare_plan: {len(groups)} groups of {len(cells) + args.rows} cells "
          f"({len(cells)} spare, {args.rows} ties), footprint {max(widths) / dbu:.3f} x {0.27 * args.rows:.2f} um")
    print(f"spare_plan: {total_cells} cells, {total_area:.2f} um2; "
          f"{100.0 * total_cells / logic:.2f} % of the {logic} synthesized cells")
    flops = sum(1 for _, role in cells if role == "flop")
    print(f"spare_plan: {flops} flops a group, {flops * len(groups)} in all")
    print(f"spare_plan: worst row point {worst:.2f} um from a group centre "
          f"(reach {args.reach} um, {limit:.1f} um planned)")


if __name__ == "__main__":
    main()
