#!/usr/bin/env python3
# ============================================================================
# equiv_points.py  Unproved points of the ECO's equivalence check
# ============================================================================
"""Fails unless the points that the equivalence check left unproved are
exactly the expected undecided register bits, with no point that differs."""

import argparse
import re
import sys
from pathlib import Path

LINE = re.compile(r"^(\S+) (\S+) (\S+)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("points", type=Path, help="points.txt of the check's folder")
    parser.add_argument("--register", required=True, help="register whose bits may stay undecided")
    parser.add_argument("--bits", type=int, required=True, help="its width")
    args = parser.parse_args()

    expected = {f"{args.register}[{bit}]" for bit in range(args.bits)}
    if not args.points.is_file():
        sys.exit(f"equiv_points: FAIL, no {args.points}")

    undecided = set()
    other = []
    for number, text in enumerate(args.points.read_text().splitlines(), 1):
        match = LINE.match(text)
        if not match:
            sys.exit(f"equiv_points: FAIL, line {number} of {args.points} not read: {text!r}")
        status, item, name = match.groups()
        if status == "undecided" and item == "registers" and name in expected and name not in undecided:
            undecided.add(name)
        else:
            other.append(text)

    missing = sorted(expected - undecided)
    print(f"equiv_points: {len(undecided)} of {len(expected)} bits of {args.register} undecided, "
          f"{len(other)} other unproved points")
    for text in other[:20]:
        print(f"  unexpected: {text}")
    for name in missing[:20]:
        print(f"  proved or absent: {name}")
    if other or missing:
        sys.exit("equiv_points: FAIL")
    print("equiv_points: PASS, every other point of the check is proved")


if __name__ == "__main__":
    main()
