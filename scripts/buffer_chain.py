#!/usr/bin/env python3
"""Stage delay of a chain of one buffer cell, from the kit's Liberty tables.

Each stage drives the next stage's input and a short wire (0.6 fF); the input
slew is iterated to the chain's own. Prints the rising delay and slew of every
BUFx cell named, for each corner and flavor given.

    scripts/buffer_chain.py build/kit/lib SS FF
"""
import bisect
import re
import sys

CELLS = ["BUFx2", "BUFx3", "BUFx4", "BUFx4f", "BUFx6f", "BUFx8", "BUFx12f"]
WIRE_FF = 0.6


def cell_body(text, start):
    depth, index = 1, start
    while depth:
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
    return text[start:index]


def table(body, kind):
    match = re.search(kind + r'\s*\(\s*\w+\s*\)\s*\{\s*index_1\s*\(\s*"([^"]+)"\s*\)\s*;\s*'
                      r'index_2\s*\(\s*"([^"]+)"\s*\)\s*;\s*values\s*\(([^;]+)\)\s*;', body, re.S)
    if not match:
        raise ValueError(f"no {kind} table")
    slews = [float(x) for x in match.group(1).split(",")]
    loads = [float(x) for x in match.group(2).split(",")]
    rows = [[float(x) for x in row.split(",")] for row in re.findall(r'"([^"]+)"', match.group(3))]
    return slews, loads, rows


def lookup(entry, slew, load):
    slews, loads, rows = entry

    def span(axis, value):
        upper = max(1, min(len(axis) - 1, bisect.bisect_left(axis, value)))
        return upper - 1, upper

    a0, a1 = span(slews, slew)
    b0, b1 = span(loads, load)
    fx = (slew - slews[a0]) / (slews[a1] - slews[a0])
    fy = (load - loads[b0]) / (loads[b1] - loads[b0])
    return (rows[a0][b0] * (1 - fx) * (1 - fy) + rows[a1][b0] * fx * (1 - fy)
            + rows[a0][b1] * (1 - fx) * fy + rows[a1][b1] * fx * fy)


def main():
    lib_dir, corners = sys.argv[1], sys.argv[2:]
    if not corners:
        raise ValueError("name at least one corner")
    for corner in corners:
        for flavor in ["LVT", "RVT"]:
            path = f"{lib_dir}/asap7sc7p5t_INVBUF_{flavor}_{corner}_nldm_220122.lib"
            text = open(path).read()
            parts = []
            for stem in CELLS:
                name = f"{stem}_ASAP7_75t_{flavor[0]}"
                match = re.search(r'\bcell\s*\(\s*"?' + name + r'"?\s*\)\s*\{', text)
                if not match:
                    raise ValueError(f"no {name} in {path}")
                body = cell_body(text, match.end())
                pin = re.search(r'pin\s*\(\s*"?A"?\s*\)\s*\{[^}]*?capacitance\s*:\s*([\d.]+)', body, re.S)
                load = float(pin.group(1)) + WIRE_FF
                delay_table, slew_table = table(body, "cell_rise"), table(body, "rise_transition")
                slew = 20.0
                for _ in range(20):
                    delay, slew = lookup(delay_table, slew, load), lookup(slew_table, slew, load)
                parts.append(f"{stem} {delay:.1f} ps (slew {slew:.0f})")
            print(f"{corner} {flavor}: " + ", ".join(parts))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, IndexError) as error:
        print(f"buffer-chain: FAIL {error}")
        sys.exit(1)
