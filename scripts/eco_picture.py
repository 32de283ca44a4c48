#!/usr/bin/env python3
"""Picture of a metal-only fix, as SVG: the region around it with the fix's
routed nets (each layer its own colour), the spares it uses, the free spares
and the registers it reads.

    scripts/eco_picture.py ECO.def USED.tsv CHANGED_NETS.txt REGISTER_PREFIX OUT.svg LEF...
"""
import re
import sys

LAYERS = {"M2": "#1f77b4", "M3": "#2ca02c", "M4": "#ff7f0e", "M5": "#9467bd", "M6": "#d62728", "M7": "#8c564b"}
MARGIN = 8.0


def read_sizes(paths):
    sizes = {}
    for path in paths:
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", open(path).read(), re.MULTILINE | re.DOTALL):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def main():
    if len(sys.argv) < 7:
        raise ValueError("usage: eco_picture.py ECO.def USED.tsv CHANGED_NETS.txt REGISTER_PREFIX OUT.svg LEF...")
    def_path, used_path, nets_path, prefix, out_path = sys.argv[1:6]
    sizes = read_sizes(sys.argv[6:])
    used = {line.split("\t")[0] for line in open(used_path) if line.startswith("spare_")}
    changed = {line.strip() for line in open(nets_path) if line.strip()}
    if not used or not changed:
        raise ValueError("no used spares or no changed nets")
    text = open(def_path).read()
    unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    cells = []
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL).group(1)
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        name, master, x, y = match.groups()
        name = name.replace("\\", "")
        if name.startswith("spare_") or name.startswith(prefix):
            width, height = sizes.get(master, (0.2, 0.27))
            kind = "used" if name in used else "spare" if name.startswith("spare_") else "register"
            cells.append((kind, int(x) / unit, int(y) / unit, width, height))
    if not any(kind == "used" for kind, *_ in cells):
        raise ValueError(f"no used spare in {def_path}")

    segments = []
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.MULTILINE | re.DOTALL).group(1)
    for entry in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match or match.group(1).replace("\\", "") not in changed or "+ ROUTED" not in entry:
            continue
        for path in re.split(r"\+ ROUTED|NEW", entry)[1:]:
            layer = path.split()[0]
            points, last = [], None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", path):
                px = last[0] if x == "*" else int(x) / unit
                py = last[1] if y == "*" else int(y) / unit
                last = (px, py)
                points.append(last)
            if len(points) == 2 and layer in LAYERS:
                segments.append((layer, points[0], points[1]))
    if not segments:
        raise ValueError(f"no routed wire of the changed nets in {def_path}")

    # Window around the fix
    xs = [x for kind, x, *_ in cells if kind != "spare"] + [p[0] for _, a, b in segments for p in (a, b)]
    ys = [y for kind, _, y, *_ in cells if kind != "spare"] + [p[1] for _, a, b in segments for p in (a, b)]
    left, right, bottom, top = min(xs) - MARGIN, max(xs) + MARGIN, min(ys) - MARGIN, max(ys) + MARGIN
    scale = 1100.0 / (right - left)
    width, height = (right - left) * scale, (top - bottom) * scale

    def point(x, y):
        return (x - left) * scale, (top - y) * scale

    out = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width + 200:.0f}" height="{height + 40:.0f}">',
           f'<rect width="{width + 200:.0f}" height="{height + 40:.0f}" fill="white"/>',
           f'<rect x="0" y="0" width="{width:.0f}" height="{height:.0f}" fill="#f4f4f4" stroke="black"/>']
    colours = {"register": "#9ecae1", "spare": "#cccccc", "used": "#000000"}
    for kind in ("register", "spare"):
        for cell_kind, x, y, w, h in cells:
            if cell_kind != kind or not (left <= x <= right and bottom <= y <= top):
                continue
            sx, sy = point(x, y + h)
            out.append(f'<rect x="{sx:.1f}" y="{sy:.1f}" width="{max(w * scale, 2):.1f}" '
                       f'height="{max(h * scale, 2):.1f}" fill="{colours[kind]}"/>')
    for layer, a, b in segments:
        (x1, y1), (x2, y2) = point(*a), point(*b)
        out.append(f'<line x1="{x1:.1f}" y1="{y1:.1f}" x2="{x2:.1f}" y2="{y2:.1f}" stroke="{LAYERS[layer]}" '
                   f'stroke-width="1.5" stroke-opacity="0.7"/>')

    # Used spares over the wires, at least 7 px across
    for cell_kind, x, y, w, h in cells:
        if cell_kind == "used":
            sx, sy = point(x + w / 2, y + h / 2)
            out.append(f'<rect x="{sx - 3.5:.1f}" y="{sy - 3.5:.1f}" width="7" height="7" fill="black" '
                       f'stroke="yellow" stroke-width="1"/>')
    legend = [("used spare", "#000000"), ("free spare", "#cccccc"), ("counter register", "#9ecae1")]
    legend += [(f"{layer} wire of the fix", colour) for layer, colour in LAYERS.items()]
    for index, (label, colour) in enumerate(legend):
        out.append(f'<rect x="{width + 15:.0f}" y="{20 + 22 * index}" width="14" height="14" fill="{colour}"/>')
        out.append(f'<text x="{width + 35:.0f}" y="{32 + 22 * index}" font-family="DejaVu Sans" font-size="13">'
                   f'{label}</text>')
    out.append(f'<text x="5" y="{height + 25:.0f}" font-family="DejaVu Sans" font-size="13">'
               f'x {left:.1f} to {right:.1f} um, y {bottom:.1f} to {top:.1f} um; {len(used)} used spares, '
               f'{len(changed)} changed nets</text>')
    out.append("</svg>")
    open(out_path, "w").write("\n".join(out) + "\n")
    print(f"eco-picture: {out_path}, {len(segments)} wire segments")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, AttributeError) as error:
        print(f"eco-picture: FAIL {error}")
        sys.exit(1)
