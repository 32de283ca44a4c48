#!/usr/bin/env python3
"""Count the placed standard cells of the block, each slice as often as it is placed.

Spare cells (instances named spare_*, from the layout's spare stage) are
counted apart from the function's cells. The function's count is held to the
estimate and its tolerance; the count with the spares is given against the
same estimate, for the record, since the estimate is the function's. Spares
that a metal-only fix put to use (its list of used spares) count as function
cells.
"""
import argparse
import re
import sys

# Taps, fill and decap are not counted, nor macros and hardened blocks.
LEFT_OUT = re.compile(r"TAPCELL|FILLER|DECAP")
STANDARD = re.compile(r"_ASAP7_75t_[RL]$")


def count(path, used=frozenset()):
    text = open(path).read()
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not section:
        raise ValueError(f"no COMPONENTS in {path}")
    design = re.search(r"^DESIGN\s+(\S+)", text, re.MULTILINE).group(1)
    cells = 0
    spares = 0
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.MULTILINE):
        if STANDARD.search(master) and not LEFT_OUT.search(master):
            if name.startswith("spare_") and name.replace("\\", "") not in used:
                spares += 1
            else:
                cells += 1
    return design, cells, spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("target", type=int)
    parser.add_argument("tolerance", type=int)
    parser.add_argument("placed", nargs="+", help="PLACED.def:COPIES")
    parser.add_argument("--added", help="list of the logic cells that an ECO added, one a line")
    parser.add_argument("--used", help="list of the spares that a metal-only fix uses (first column), on the top")
    args = parser.parse_args()
    target, tolerance = args.target, args.tolerance
    total = 0
    spare_total = 0
    parts = []
    spare_parts = []
    used = set()
    if args.used:
        used = {line.split("\t")[0] for line in open(args.used)
                if line.strip() and not line.startswith(("#", "spare\t"))}
        if not used:
            raise ValueError(f"{args.used} lists no spares")
    for entry in args.placed:
        path, _, copies = entry.rpartition(":")
        design, cells, spares = count(path, used if copies == "1" else frozenset())
        total += int(copies) * cells
        spare_total += int(copies) * spares
        parts.append(f"{copies} x {cells:,} {design}" if copies != "1" else f"{cells:,} {design}")
        spare_parts.append(f"{copies} x {spares:,} {design}" if copies != "1" else f"{spares:,} {design}")
    if args.added:
        added = [line for line in open(args.added).read().split("\n") if line.strip()]
        if not added:
            raise ValueError(f"{args.added} lists no cells")
        total += len(added)
        parts.append(f"{len(added):,} added by the ECO")
    if used:
        parts[-1] += f" (with {len(used)} spares that the metal fix uses)"
    with_spares = total + spare_total
    verdict = "PASS" if abs(total - target) <= tolerance else "FAIL"
    print(f"cell-count: {verdict} {total:,} placed function cells ({' + '.join(parts)}), "
          f"{total - target:+,} against {target:,} (tolerance {tolerance:,}); with {spare_total:,} spare cells "
          f"({' + '.join(spare_parts)}) {with_spares:,}, {with_spares - target:+,} against {target:,}, not judged")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, AttributeError) as error:
        print(f"cell-count: FAIL {error}")
        sys.exit(1)
