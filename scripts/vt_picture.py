#!/usr/bin/env python3
"""Picture of a level's standard cells by threshold voltage, as SVG."""
import re
import sys

USAGE = "usage: vt_picture.py LEVEL.def OUT.svg LEF..."
VT_NAMES = {"R": "RVT", "L": "LVT"}
COLOURS = {"R": "#1f77b4", "L": "#ff7f0e"}
CLOCK_COLOURS = {"R": "#0b3555", "L": "#8a3c00"}
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
CELL = re.compile(r"_ASAP7_75t_(\w+)$")
PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
WIDTH = 1600
PAD = 20
FONT = "DejaVu Sans"


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.MULTILINE | re.DOTALL):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    """Design name, die box in um and the COMPONENTS statements."""
    design, unit, die, statements = None, None, None, []
    with open(path) as lines:
        for line in lines:
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                unit = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [int(v) for v in re.findall(r"-?\d+", line)]
                xs, ys = points[0::2], points[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif re.match(r"COMPONENTS\s+\d+", line):
                break
        else:
            raise ValueError(f"no COMPONENTS section in {path}")
        if design is None or unit is None or die is None:
            raise ValueError(f"no DESIGN, UNITS or DIEAREA ahead of the components in {path}")

        statement = ""
        for line in lines:
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if statement.rstrip().endswith(";"):
                statements.append(statement.strip())
                statement = ""
        else:
            raise ValueError(f"COMPONENTS section of {path} has no end")
    return design, unit, tuple(v / unit for v in die), statements


def xml(text):
    return text.replace("&", "&amp;").replace("<", "&lt;").replace(">", "&gt;")


def wrapped(name, count):
    """The instance name cut at its dots into about count lines."""
    parts = [part + "." for part in name.split(".")]
    parts[-1] = parts[-1][:-1]
    goal = len(name) / count
    lines, line = [], ""
    for part in parts:
        if line and len(line) + len(part) / 2 > goal and len(lines) < count - 1:
            lines.append(line)
            line = ""
        line += part
    return lines + [line]


def block_label(name, x, y, w, h):
    """Instance name centred on its box, wrapped at its dots to the largest font that fits.

    Text is never turned, because ImageMagick's own SVG renderer turns it the
    wrong way. A name that does not fit at 10 px overhangs the box on a white
    backing.
    """
    best = None
    for count in range(1, name.count(".") + 2):
        lines = wrapped(name, count)
        size = min(16.0, 0.9 * w / (0.6 * max(len(line) for line in lines)), 0.8 * h / (1.2 * len(lines)))
        if best is None or size > best[0] + 0.5:
            best = (size, lines)
    size, lines = best
    size = max(size, 10.0)
    cx, cy = x + w / 2, y + h / 2
    out = []
    text_w = 0.6 * size * max(len(line) for line in lines)
    if text_w > w:
        text_h = 1.2 * size * len(lines)
        out.append(f'<rect x="{cx - text_w / 2 - 3:.1f}" y="{cy - text_h / 2 - 3:.1f}" width="{text_w + 6:.1f}" '
                   f'height="{text_h + 6:.1f}" fill="white" fill-opacity="0.85" stroke="#666"/>')
    for index, line in enumerate(lines):
        line_x = cx - 0.3 * size * len(line)
        line_y = cy + size * (1.2 * (index - (len(lines) - 1) / 2) + 0.35)
        out.append(f'<text x="{line_x:.1f}" y="{line_y:.1f}" font-size="{size:.1f}" font-family="{FONT}">'
                   f'{xml(line)}</text>')
    return out


def main():
    if len(sys.argv) < 4:
        raise ValueError(USAGE)
    def_path, out_path, lef_paths = sys.argv[1], sys.argv[2], sys.argv[3:]
    sizes = read_sizes(lef_paths)
    design, unit, die, statements = read_def(def_path)

    blocks, cells = [], []
    counts = {"R": 0, "L": 0}
    clock_counts = {"R": 0, "L": 0}
    for statement in statements:
        fields = statement.split()
        if len(fields) < 3 or fields[0] != "-":
            raise ValueError(f"unreadable component: {statement[:80]}")
        name, master = fields[1], fields[2]
        vt = CELL.search(master)
        if vt and master.startswith(PHYSICAL):
            continue
        if master not in sizes:
            raise ValueError(f"no LEF size for {master} ({name})")
        placement = PLACEMENT.search(statement)
        if not placement:
            raise ValueError(f"{name} is not placed")
        x, y = int(placement.group(1)) / unit, int(placement.group(2)) / unit
        width, height = sizes[master]
        if placement.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        if not vt:
            blocks.append((name.replace("\\", ""), master, x, y, width, height))
            continue
        kind = vt.group(1)
        if kind not in VT_NAMES:
            raise ValueError(f"{name} ({master}) is neither RVT nor LVT")
        clock = name.startswith(("clkbuf_", "clkload")) or master.startswith("ICG")
        counts[kind] += 1
        clock_counts[kind] += clock
        cells.append((kind, clock, x, y, width, height))
    total = counts["R"] + counts["L"]
    if total == 0:
        raise ValueError(f"no RVT or LVT cell in {def_path}")
    share = 100.0 * counts["L"] / total

    # Page
    die_w, die_h = die[2] - die[0], die[3] - die[1]
    scale = (WIDTH - 2 * PAD) / die_w
    left_w, left_h = die_w * scale, die_h * scale
    legend_y = PAD + left_h + 30
    height = legend_y + 150

    def page_xy(x, y):
        return PAD + (x - die[0]) * scale, PAD + (die[3] - y) * scale

    out = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{WIDTH}" height="{height:.0f}">',
           f'<rect width="{WIDTH}" height="{height:.0f}" fill="white"/>',
           f'<rect x="{PAD}" y="{PAD}" width="{left_w:.1f}" height="{left_h:.1f}" fill="#f2f2f2" stroke="black"/>']

    # Standard cells at true scale
    for kind, clock, x, y, w, h in cells:
        px, py = page_xy(x, y + h)
        colour = CLOCK_COLOURS[kind] if clock else COLOURS[kind]
        out.append(f'<rect x="{px:.2f}" y="{py:.2f}" width="{w * scale:.2f}" height="{h * scale:.2f}" '
                   f'fill="{colour}"/>')

    # Macros and partitions
    for name, master, x, y, w, h in blocks:
        px, py = page_xy(x, y + h)
        out.append(f'<rect x="{px:.1f}" y="{py:.1f}" width="{w * scale:.1f}" height="{h * scale:.1f}" '
                   f'fill="#c8c8c8" stroke="#666"/>')
        out.extend(block_label(name, px, py, w * scale, h * scale))

    # Legend
    masters = sorted({block[1] for block in blocks})
    block_text = ", ".join(f"{sum(b[1] == m for b in blocks)} {m}" for m in masters) or "none"
    clock_total = clock_counts["R"] + clock_counts["L"]
    out.append(f'<text x="{PAD}" y="{legend_y:.1f}" font-size="22" font-weight="bold" font-family="{FONT}">'
               f'{xml(design)}</text>')
    out.append(f'<text x="{PAD + 260}" y="{legend_y:.1f}" font-size="18" font-family="{FONT}">'
               f'LVT share {share:.1f} % of {total:,} cells (fill, tap and decap cells left out and not drawn)</text>')
    rows = [(COLOURS["R"], f'RVT (_ASAP7_75t_R): {counts["R"]:,} cells'),
            (COLOURS["L"], f'LVT (_ASAP7_75t_L): {counts["L"]:,} cells'),
            (None, f"clock network (clkbuf_, clkload, ICG) in the darker shade: "
                   f'{clock_counts["R"]:,} RVT, {clock_counts["L"]:,} LVT, {clock_total:,} in all'),
            ("#c8c8c8", f"macros and partitions, counted apart: {block_text}")]
    for index, (colour, text) in enumerate(rows):
        y = legend_y + 22 + 26 * index
        if colour:
            out.append(f'<rect x="{PAD}" y="{y:.1f}" width="18" height="18" fill="{colour}" stroke="#666"/>')
        else:
            out.append(f'<rect x="{PAD}" y="{y:.1f}" width="9" height="18" fill="{CLOCK_COLOURS["R"]}"/>')
            out.append(f'<rect x="{PAD + 9}" y="{y:.1f}" width="9" height="18" fill="{CLOCK_COLOURS["L"]}"/>')
        out.append(f'<text x="{PAD + 28}" y="{y + 15:.1f}" font-size="17" font-family="{FONT}">{xml(text)}</text>')
    out.append(f'<text x="{WIDTH - PAD - 330}" y="{legend_y + 22 + 26 * 3 + 15:.1f}" font-size="14" fill="#555" '
               f'font-family="{FONT}">die {die_w:.1f} x {die_h:.1f} um, {scale:.2f} px/um</text>')
    out.append("</svg>")
    open(out_path, "w").write("\n".join(out) + "\n")
    print(f'vt-picture: {design}, RVT {counts["R"]}, LVT {counts["L"]}, LVT share {share:.1f} %, '
          f"clock network {clock_total}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, IndexError) as error:
        print(f"vt-picture: FAIL {error}")
        sys.exit(1)
