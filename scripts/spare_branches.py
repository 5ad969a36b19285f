#!/usr/bin/env python3
# ============================================================================
# spare_branches.py  Spare flops assigned to clock branches by cover
# ============================================================================

import argparse
import collections
import sys


def fail(message):
    sys.exit(f"spare_branches: {message}")


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def read_places(path):
    """Flops by branch and the free spare flops, both in um."""
    flops = collections.defaultdict(list)
    spares = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "flop" and len(words) == 5:
                flops[words[2]].append((float(words[3]), float(words[4])))
            elif words[0] == "spare" and len(words) == 5:
                spares.append((words[1], words[2], (float(words[3]), float(words[4]))))
            else:
                fail(f"unread line: {line.strip()}")
    if not flops or not spares:
        fail(f"{path} holds no flop or no spare flop")
    return flops, spares


# ----------------------------------------------------------------------------
# Cover
# ----------------------------------------------------------------------------

def cover_branch(points, spares, free, load, reach, least):
    """Free spare flops that bring every point of a branch within reach."""
    pending = set(range(len(points)))
    chosen = []
    while pending:
        best = None
        for index in sorted(free):
            place = spares[index][2]
            count = sum(1 for k in pending if distance(points[k], place) <= reach)
            if count == 0:
                continue
            # Most points first, then the group with the fewest branches so far
            key = (count, -load[spares[index][1]])
            if best is None or key > best[0]:
                best = (key, index)
        if best is None:
            break
        index = best[1]
        chosen.append((index, "cover"))
        free.discard(index)
        load[spares[index][1]] += 1
        pending = {k for k in pending if distance(points[k], spares[index][2]) > reach}

    # A branch covered by one spare flop takes a second: the one that reaches
    # most of its points, so that a change finds two state bits close by
    while len(chosen) < least and free:
        best = None
        for index in sorted(free):
            place = spares[index][2]
            count = sum(1 for point in points if distance(point, place) <= reach)
            nearest = min(distance(point, place) for point in points)
            key = (count, -nearest)
            if best is None or key > best[0]:
                best = (key, index)
        index = best[1]
        chosen.append((index, "least"))
        free.discard(index)
        load[spares[index][1]] += 1
    return chosen, len(pending)


def orphans(points, places, reach):
    return [point for point in points if all(distance(point, place) > reach for place in places)]


def rebalance(flops, spares, held, free, reach):
    """Moves spare flops from branches that can spare them to branches with
    flops out of reach: a flop goes where its branch stays covered without
    it, or where a free spare flop covers what it leaves."""
    moved = 0
    for _ in range(len(spares)):
        short = [branch for branch in sorted(held)
                 if orphans(flops[branch], [spares[i][2] for i in held[branch]], reach)]
        if not short:
            break
        progress = False
        for branch in short:
            left = orphans(flops[branch], [spares[i][2] for i in held[branch]], reach)
            for donor in sorted(held):
                if donor == branch:
                    continue
                for index in list(held[donor]):
                    place = spares[index][2]
                    if not any(distance(point, place) <= reach for point in left):
                        continue
                    rest = [i for i in held[donor] if i != index]
                    lost = orphans(flops[donor], [spares[i][2] for i in rest], reach)
                    substitute = None
                    if lost:
                        for other in sorted(free):
                            if not orphans(lost, [spares[other][2]], reach):
                                substitute = other
                                break
                        if substitute is None:
                            continue
                    held[donor].remove(index)
                    held[branch].append(index)
                    if substitute is not None:
                        free.discard(substitute)
                        held[donor].append(substitute)
                    moved += 1
                    progress = True
                    break
                if progress:
                    break
            if progress:
                break
        if not progress:
            break
    return moved


# ----------------------------------------------------------------------------
# Touch-up at the legal places
# ----------------------------------------------------------------------------

# Branches of their own clock; every other branch is a gate of core_clk
PORT_CLOCKS = ("pix_in_clk", "pix_out_clk", "mem_clk")


def clock_of(branch):
    return branch if branch in PORT_CLOCKS else "core_clk"


def read_assignment(path):
    assigned = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] != "spare" or len(words) != 5:
                fail(f"unread line: {line.strip()}")
            assigned[words[1]] = [words[3], words[4]]
    return assigned


def touch_up(flops, spares, assigned, reach, least):
    """Moves spare flops onto branches of the same clock whose flops are out
    of reach, where the branch they leave stays covered and keeps its least,
    those that only the majority vote placed first. Returns the names moved."""
    moved = []
    for _ in range(len(spares)):
        held = collections.defaultdict(list)
        for index, (name, _, _) in enumerate(spares):
            held[assigned[name][0]].append(index)
        short = None
        for branch in sorted(flops):
            left = orphans(flops[branch], [spares[i][2] for i in held[branch]], reach)
            if left:
                short = (branch, left)
                break
        if short is None:
            break
        branch, left = short
        best = None
        for index, (name, _, place) in enumerate(spares):
            donor, role = assigned[name]
            if donor == branch or clock_of(donor) != clock_of(branch):
                continue
            count = sum(1 for point in left if distance(point, place) <= reach)
            if count == 0:
                continue
            rest = [spares[i][2] for i in held[donor] if i != index]
            if donor in flops and (len(rest) < least or orphans(flops[donor], rest, reach)):
                continue
            nearest = min(distance(point, place) for point in left)
            key = (role == "majority", count, -nearest)
            if best is None or key > best[0]:
                best = (key, name)
        if best is None:
            break
        assigned[best[1]] = [branch, "placed"]
        moved.append(best[1])
    return moved


def keep_main(args):
    flops, spares = read_places(args.places)
    assigned = read_assignment(args.keep)
    names = {name for name, _, _ in spares}
    if names != set(assigned):
        fail(f"{args.keep} and {args.places} name other spare flops")
    moved = touch_up(flops, spares, assigned, args.reach, args.least)

    lines = ["# Spare flops by clock branch. Generated by scripts/spare_branches.py at scan stitching"
             " and touched up at placement: do not edit.",
             "# spare NAME GROUP BRANCH ROLE (ROLE cover, least, majority or placed)"]
    for name, group, _ in spares:
        lines.append(f"spare {name} {group} {assigned[name][0]} {assigned[name][1]}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")

    print(f"spare_branches: touch-up at {args.reach:.1f} um on the legal places, {len(moved)} spare flops moved"
          + (": " + ", ".join(f"{name} to {assigned[name][0]}" for name in moved) if moved else ""))
    for branch in sorted(flops, key=lambda name: (len(flops[name]), name)):
        places = [place for name, _, place in spares if assigned[name][0] == branch]
        left = len(orphans(flops[branch], places, args.reach))
        worst = max(min(distance(point, place) for place in places) for point in flops[branch]) if places else -1.0
        print(f"spare_branches: {branch:<12} {len(flops[branch]):5d} flops  {len(places):3d} in all  "
              f"worst {worst:6.2f} um  {left} beyond")


def main():
    parser = argparse.ArgumentParser(description="Assign the spare flops to clock branches.")
    parser.add_argument("--places", required=True, help="flop and spare lines of the placed design")
    parser.add_argument("--reach", type=float, required=True, help="cover reach in um")
    parser.add_argument("--check-reach", type=float, help="reach the spare check holds, for the majority vote")
    parser.add_argument("--least", type=int, default=2, help="spare flops a branch gets at least")
    parser.add_argument("--keep", help="an assignment to touch up at the places given, within each clock")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.keep:
        keep_main(args)
        return
    if args.check_reach is None:
        fail("--check-reach is needed for a new assignment")

    flops, spares = read_places(args.places)
    free = set(range(len(spares)))
    load = collections.Counter()
    branch_of = {}
    summary = []

    # Branches with the fewest flops have the fewest places to choose from,
    # so they are covered first
    held = {}
    for branch in sorted(flops, key=lambda name: (len(flops[name]), name)):
        chosen, _ = cover_branch(flops[branch], spares, free, load, args.reach, args.least)
        held[branch] = [index for index, _ in chosen]
        for index, role in chosen:
            branch_of[index] = (branch, role)

    # Where a group is short of flops for the branches that meet there, a
    # branch with a flop to spare yields it
    moved = rebalance(flops, spares, held, free, args.reach)
    for branch, indices in held.items():
        for index in indices:
            if index not in branch_of or branch_of[index][0] != branch:
                branch_of[index] = (branch, "cover")

    for branch in sorted(flops, key=lambda name: (len(flops[name]), name)):
        places = [spares[index][2] for index in held[branch]]
        left = len(orphans(flops[branch], places, args.reach))
        worst = max(min(distance(point, place) for place in places) for point in flops[branch])
        squares = {(int(x // 10.0), int(y // 10.0)) for x, y in flops[branch]}
        summary.append((branch, len(flops[branch]), len(places), left, worst, 100 * len(squares)))

    # The rest join the branch with most flops within the check's reach, or
    # the nearest flop's branch where none is that close
    for index in sorted(free):
        place = spares[index][2]
        votes = collections.Counter()
        nearest = None
        for branch, points in flops.items():
            for point in points:
                d = distance(point, place)
                if d <= args.check_reach:
                    votes[branch] += 1
                if nearest is None or d < nearest[0]:
                    nearest = (d, branch)
        branch = max(sorted(votes), key=lambda name: votes[name]) if votes else nearest[1]
        branch_of[index] = (branch, "majority")

    lines = ["# Spare flops by clock branch. Generated by scripts/spare_branches.py at scan stitching: do not edit.",
             "# spare NAME GROUP BRANCH ROLE (ROLE cover, least or majority)"]
    for index, (name, group, _) in enumerate(spares):
        branch, role = branch_of[index]
        lines.append(f"spare {name} {group} {branch} {role}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")

    counts = collections.Counter(branch for branch, _ in branch_of.values())
    roles = collections.Counter(role for _, role in branch_of.values())
    print(f"spare_branches: cover at {args.reach:.1f} um, {len(spares)} spare flops: "
          f"{roles['cover']} cover, {roles['least']} least, {roles['majority']} majority; "
          f"{moved} moved between branches")
    # The area of the 10 um squares that hold a branch's flops sizes its cover
    for branch, count, chosen, left, worst, area in summary:
        print(f"spare_branches: {branch:<12} {count:5d} flops  {area:6d} um2  {chosen:3d} to cover  "
              f"{counts[branch]:3d} in all  worst {worst:6.2f} um  {left} beyond")
    groups = collections.Counter(len({branch_of[index][0] for index in range(len(spares)) if spares[index][1] == group})
                                 for group in {spare[1] for spare in spares})
    print("spare_branches: groups by branches they serve: " +
          " ".join(f"{count}:{groups[count]}" for count in sorted(groups)))


if __name__ == "__main__":
    main()
