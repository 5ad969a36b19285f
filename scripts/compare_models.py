#!/usr/bin/env python3
# ============================================================================
# compare_models.py  Two Liberty models compared value by value
# ============================================================================

import argparse
import re
import sys

COMMENT = re.compile(r"/\*.*?\*/", re.S)
TOKEN = re.compile(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?|[A-Za-z_][\w.\[\]$]*|[^\s,\"]")
NUMBER = re.compile(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?$")
PIN = re.compile(r"^\s*pin\s*\(\s*\"?([^\")]+)")
TIMING_TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)")
RELATED_PIN = re.compile(r"^\s*related_pin\s*:\s*\"?([^\";]+)")


def read_tokens(path):
    """Tokens of a model with the line and the arc they stand in."""
    with open(path) as file:
        text = COMMENT.sub(lambda match: "\n" * match.group(0).count("\n"), file.read())
    tokens = []
    pin = related = timing_type = "-"
    for number, line in enumerate(text.split("\n"), start=1):
        if match := PIN.match(line):
            pin, related, timing_type = match.group(1), "-", "-"
        if match := RELATED_PIN.match(line):
            related = match.group(1)
        if match := TIMING_TYPE.match(line):
            timing_type = match.group(1)
        for token in TOKEN.findall(line):
            tokens.append((token, number, f"pin {pin}, related {related}, {timing_type}"))
    return tokens


def main():
    parser = argparse.ArgumentParser(description="Compares two Liberty models value by value.")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--tolerance", type=float, default=0.001,
                        help="largest difference of a value taken as equal, in the models' units")
    args = parser.parse_args()

    first = read_tokens(args.first)
    second = read_tokens(args.second)
    print(f"Models {args.first} and {args.second}")

    # Structure
    if len(first) != len(second):
        print(f"MODELS DIFFER: {len(first)} tokens against {len(second)}")
    words = [(a, b) for a, b in zip(first, second) if not (NUMBER.match(a[0]) and NUMBER.match(b[0]))]
    for a, b in words:
        if a[0] != b[0]:
            print(f"MODELS DIFFER: '{a[0]}' at line {a[1]} against '{b[0]}' at line {b[1]} ({a[2]})")
            return 1
    if len(first) != len(second):
        return 1

    # Values
    values = [(a, b) for a, b in zip(first, second) if NUMBER.match(a[0]) and NUMBER.match(b[0])]
    beyond = []
    largest = (0.0, None)
    for a, b in values:
        difference = abs(float(a[0]) - float(b[0]))
        if difference > largest[0]:
            largest = (difference, a, b)
        if difference > args.tolerance:
            beyond.append((difference, a, b))
    if largest[1] is not None:
        difference, a, b = largest
        print(f"{len(values)} values, largest difference {difference:.6g} at line {a[1]} "
              f"({a[0]} against {b[0]}, {a[2]})")
    else:
        print(f"{len(values)} values, all equal")
    for difference, a, b in beyond[:10]:
        print(f"  line {a[1]}: {a[0]} against {b[0]} ({a[2]})")
    if beyond:
        print(f"MODELS DIFFER: {len(beyond)} values beyond {args.tolerance:g}")
        return 1
    print(f"MODELS EQUAL within {args.tolerance:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
