#!/usr/bin/env python3
"""Count the placed standard cells of the block, each slice as often as it is placed."""
import argparse
import re
import sys

# Taps, fill and decap are not counted, nor macros and hardened blocks.
LEFT_OUT = re.compile(r"TAPCELL|FILLER|DECAP")
STANDARD = re.compile(r"_ASAP7_75t_[RL]$")


def count(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not section:
        raise ValueError(f"no COMPONENTS in {path}")
    design = re.search(r"^DESIGN\s+(\S+)", text, re.MULTILINE).group(1)
    cells = 0
    for master in re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.MULTILINE):
        if STANDARD.search(master) and not LEFT_OUT.search(master):
            cells += 1
    return design, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("target", type=int)
    parser.add_argument("tolerance", type=int)
    parser.add_argument("placed", nargs="+", help="PLACED.def:COPIES")
    parser.add_argument("--added", help="list of the logic cells that an ECO added, one a line")
    args = parser.parse_args()
    target, tolerance = args.target, args.tolerance
    total = 0
    parts = []
    for entry in args.placed:
        path, _, copies = entry.rpartition(":")
        design, cells = count(path)
        total += int(copies) * cells
        parts.append(f"{copies} x {cells:,} {design}" if copies != "1" else f"{cells:,} {design}")
    if args.added:
        added = [line for line in open(args.added).read().split("\n") if line.strip()]
        if not added:
            raise ValueError(f"{args.added} lists no cells")
        total += len(added)
        parts.append(f"{len(added):,} added by the ECO")
    verdict = "PASS" if abs(total - target) <= tolerance else "FAIL"
    print(f"cell-count: {verdict} {total:,} placed cells ({' + '.join(parts)}), "
          f"{total - target:+,} against {target:,} (tolerance {tolerance:,})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, AttributeError) as error:
        print(f"cell-count: FAIL {error}")
        sys.exit(1)
