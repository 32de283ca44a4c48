#!/usr/bin/env python3
"""Picture of a level's spare cells, as SVG: the die with its macros and every
spare cell (drawn at least 3 px wide, each function its own colour), and beside
it the first cluster at true scale with its cells named.

    scripts/spare_picture.py LEVEL.def OUT.svg LEF...
"""
import re
import sys

COLOURS = {
    "flop": "#d62728", "inverter": "#1f77b4", "nand": "#2ca02c", "nor": "#ff7f0e",
    "aoi": "#9467bd", "oai": "#8c564b", "xor": "#e377c2", "mux": "#17becf",
    "buffer": "#bcbd22", "tiehi": "#000000", "tielo": "#7f7f7f",
    "and": "#98df8a", "and_wide": "#ffbb78", "and_or": "#c5b0d5",
}
NAME = re.compile(r"^spare_(\d+)_(\w+?)(?:_(\d+))?$")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.MULTILINE | re.DOTALL):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def main():
    def_path, out_path, lef_paths = sys.argv[1], sys.argv[2], sys.argv[3:]
    if not lef_paths:
        raise ValueError("usage: spare_picture.py LEVEL.def OUT.svg LEF...")
    sizes = read_sizes(lef_paths)
    text = open(def_path).read()
    unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = re.search(r"^DESIGN (\S+)", text, re.MULTILINE).group(1)
    die = [int(v) / unit for v in re.search(r"DIEAREA \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL).group(1)
    blocks, spares = [], []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section):
        name, master, x, y, orient = match.groups()
        x, y = int(x) / unit, int(y) / unit
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        spare = NAME.match(name)
        if spare:
            spares.append((spare.group(1), spare.group(2), name, master, x, y, width, height))
        elif not master.endswith(("_R", "_L")):
            blocks.append((name, master, x, y, width, height))
    if not spares:
        raise ValueError(f"no spare cell in {def_path}")

    die_w, die_h = die[2] - die[0], die[3] - die[1]
    scale = 900.0 / die_w if die_w > die_h else 600.0 / die_h
    pad = 20
    left_w, left_h = die_w * scale, die_h * scale
    first = sorted({s[0] for s in spares})[0]
    cluster = [s for s in spares if s[0] == first]
    cx0 = min(s[4] for s in cluster)
    cy0 = min(s[5] for s in cluster)
    cx1 = max(s[4] + s[6] for s in cluster)
    cy1 = max(s[5] + s[7] for s in cluster)
    zoom = 300.0 / (cx1 - cx0)
    right_x = pad * 2 + left_w
    width = right_x + 300 + 170
    height = max(left_h, (cy1 - cy0) * zoom + 40) + pad * 2 + 200

    out = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}">',
           f'<rect width="{width:.0f}" height="{height:.0f}" fill="white"/>']

    def die_xy(x, y):
        return pad + (x - die[0]) * scale, pad + (die[3] - y) * scale

    out.append(f'<rect x="{pad}" y="{pad}" width="{left_w:.1f}" height="{left_h:.1f}" fill="#f4f4f4" stroke="black"/>')
    for name, master, x, y, w, h in blocks:
        px, py = die_xy(x, y + h)
        out.append(f'<rect x="{px:.1f}" y="{py:.1f}" width="{w * scale:.1f}" height="{h * scale:.1f}" '
                   f'fill="#c8c8c8" stroke="#888"/>')
    for cluster_id, function, name, master, x, y, w, h in spares:
        px, py = die_xy(x, y + h)
        out.append(f'<rect x="{px:.1f}" y="{py:.1f}" width="{max(w * scale, 3):.1f}" height="{max(h * scale, 3):.1f}" '
                   f'fill="{COLOURS.get(function, "#000")}"/>')
    for cluster_id in sorted({s[0] for s in spares}):
        members = [s for s in spares if s[0] == cluster_id]
        x = min(s[4] for s in members)
        y = max(s[5] + s[7] for s in members)
        px, py = die_xy(x, y)
        out.append(f'<text x="{px:.1f}" y="{py - 3:.1f}" font-size="11" font-family="DejaVu Sans">{cluster_id}</text>')
    out.append(f'<text x="{pad}" y="{pad + left_h + 16:.1f}" font-size="13" font-family="DejaVu Sans">'
               f'{design}: {len(spares)} spare cells in {len({s[0] for s in spares})} clusters '
               f'(macros and slices grey; cells drawn at least 3 px)</text>')

    # The first cluster at true scale
    out.append(f'<text x="{right_x:.1f}" y="{pad + 12}" font-size="13" font-family="DejaVu Sans">'
               f'cluster {first} at {cx0:.1f}, {cy0:.1f} um, {cx1 - cx0:.2f} x {cy1 - cy0:.2f} um</text>')
    for cluster_id, function, name, master, x, y, w, h in cluster:
        px = right_x + (x - cx0) * zoom
        py = pad + 24 + (cy1 - y - h) * zoom
        out.append(f'<rect x="{px:.1f}" y="{py:.1f}" width="{w * zoom:.1f}" height="{h * zoom:.1f}" '
                   f'fill="{COLOURS.get(function, "#000")}" stroke="white"/>')
    legend_y = pad + 40 + (cy1 - cy0) * zoom
    functions = sorted({s[1] for s in spares})
    for index, function in enumerate(functions):
        masters = sorted({s[3] for s in spares if s[1] == function})
        y = legend_y + 16 * index
        out.append(f'<rect x="{right_x:.1f}" y="{y:.1f}" width="12" height="12" fill="{COLOURS.get(function, "#000")}"/>')
        out.append(f'<text x="{right_x + 18:.1f}" y="{y + 10:.1f}" font-size="12" font-family="DejaVu Sans">'
                   f'{function}: {", ".join(masters)}</text>')
    out.append("</svg>")
    open(out_path, "w").write("\n".join(out) + "\n")
    print(f"spare-picture: {design}, {len(spares)} spare cells, cluster {first} drawn at {zoom:.0f} px/um")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, AttributeError, IndexError) as error:
        print(f"spare-picture: FAIL {error}")
        sys.exit(1)
