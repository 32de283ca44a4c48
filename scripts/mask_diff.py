#!/usr/bin/env python3
"""Layers, and so masks, that differ between two GDS files of one top."""
import argparse
import ctypes
import multiprocessing
import re
import signal
import sys
import time
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import klayout.db as db

GDS_HEADER = b"\x00\x06\x00\x02"
LABEL_PROPERTY = "label"
MAX_JOBS = 8
PR_SET_PDEATHSIG = 1

# Both layouts are read once and the worker processes take them over by fork.
layouts = {}
store = None


class MaskDiffError(Exception):
    pass


def read_layer_names(path):
    names = {}
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise MaskDiffError(f"{path} is not a layer properties file: {error}") from None
    for entry in root.iter("properties"):
        source = (entry.findtext("source") or "").strip()
        found = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", source)
        if not found:
            continue
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
        names[(int(found.group(1)), int(found.group(2)))] = name
    if not names:
        raise MaskDiffError(f"no layer names in {path}")
    return names


def read_gds(path, empty):
    if not path.is_file():
        raise MaskDiffError(f"no file {path}")
    with open(path, "rb") as handle:
        if handle.read(4) != GDS_HEADER:
            raise MaskDiffError(f"{path} is not a GDS file")
    layout = db.Layout()
    layout.read(str(path))

    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        raise MaskDiffError(f"{path} has {len(tops)} top cells: {' '.join(sorted(tops)) or 'none'}")

    # A cell that is referenced but not defined adds nothing to either side
    # of the compare, so only the macros known to have no layout may be so.
    ghosts = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
    unknown = [name for name in ghosts if not (empty and re.fullmatch(empty, name))]
    if unknown:
        raise MaskDiffError(f"{path} references cells it does not hold: {' '.join(unknown[:10])}")
    return layout, ghosts


def flat_counts(layout):
    """Flat polygon and label counts under the top, per (layer, datatype)."""
    top = layout.top_cell()
    occurrences = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = occurrences.get(index, 0)
        if count == 0:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            occurrences[child] = occurrences.get(child, 0) + count * instance.size()

    polygons, labels = {}, {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        key = (info.layer, info.datatype)
        for index, count in occurrences.items():
            for shape in layout.cell(index).shapes(layer).each():
                if shape.is_text():
                    labels[key] = labels.get(key, 0) + count
                elif shape.is_polygon() or shape.is_box() or shape.is_path():
                    polygons[key] = polygons.get(key, 0) + count
                else:
                    # Edges, points and user objects have no place in a GDS
                    # stream, and a region would drop them without a word.
                    raise MaskDiffError(f"{layout.cell(index).name} holds an unexpected shape on {info}: {shape}")
    return polygons, labels


def deep_layer(side, key, with_labels):
    layout = layouts[side]
    layer = layout.find_layer(key[0], key[1])
    if layer is None:
        return db.Region(), db.Region()
    top = layout.top_cell()
    polygons = db.Region(top.begin_shapes_rec(layer), store)
    labels = db.Region()
    if with_labels:
        labels = db.Texts(top.begin_shapes_rec(layer), store).polygons(1, LABEL_PROPERTY)
    return polygons, labels


def start_worker():
    # A worker ends with the main process, which a time-out may kill, so
    # that no orphan keeps its share of the layouts in memory.
    ctypes.CDLL("libc.so.6", use_errno=True).prctl(PR_SET_PDEATHSIG, signal.SIGKILL)


def compare_layer(key, with_labels):
    global store
    if store is None:
        store = db.DeepShapeStore()
        store.threads = 1

    try:
        base_polygons, base_labels = deep_layer("base", key, with_labels)
        eco_polygons, eco_labels = deep_layer("eco", key, with_labels)
        difference = base_polygons ^ eco_polygons
        if not difference.is_empty():
            difference = difference.merged()

        # Labels are compared as small boxes that carry their string, so a
        # moved label and a renamed one both count.
        label_difference = 0
        if with_labels:
            same_string = db.Region.SamePropertiesConstraint
            label_difference = (base_labels.not_(eco_labels, same_string).count()
                                + eco_labels.not_(base_labels, same_string).count())
        return difference.count(), difference.area(), label_difference
    except RuntimeError as error:
        raise MaskDiffError(f"layer {key[0]}/{key[1]} could not be compared: {error}") from None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", type=Path)
    parser.add_argument("eco", type=Path)
    parser.add_argument("--layers", type=Path, help="layer properties file (.lyp) that names the layers")
    parser.add_argument("--empty", help="pattern of cells that may be referenced without a layout (macros)")
    parser.add_argument("--jobs", type=int, default=4, help=f"worker processes, one thread each, at most {MAX_JOBS}")
    parser.add_argument("--output", type=Path, help="report file, written only when the compare completes")
    arguments = parser.parse_args()
    if not 1 <= arguments.jobs <= MAX_JOBS:
        raise MaskDiffError(f"--jobs must be 1 to {MAX_JOBS}")
    start = time.monotonic()

    names = read_layer_names(arguments.layers) if arguments.layers else {}
    layouts["base"], base_ghosts = read_gds(arguments.base, arguments.empty)
    layouts["eco"], eco_ghosts = read_gds(arguments.eco, arguments.empty)
    base, eco = layouts["base"], layouts["eco"]
    if base.dbu != eco.dbu:
        raise MaskDiffError(f"database units differ: {base.dbu} um in {arguments.base}, {eco.dbu} um in {arguments.eco}")
    if base.top_cell().name != eco.top_cell().name:
        raise MaskDiffError(f"top cells differ: {base.top_cell().name} and {eco.top_cell().name}")

    base_polygons, base_labels = flat_counts(base)
    eco_polygons, eco_labels = flat_counts(eco)
    keys = sorted(set(base_polygons) | set(base_labels) | set(eco_polygons) | set(eco_labels))
    if not keys:
        raise MaskDiffError("neither file holds a shape under its top")

    # One layer a job
    # The hierarchical processor finds little to share out among threads in
    # a top cell of more than a million instances, so whole layers go to
    # single-threaded workers instead, the largest first.
    def weight(key):
        return base_polygons.get(key, 0) + 4 * base_labels.get(key, 0)

    order = sorted(keys, key=weight, reverse=True)
    with_labels = [key in base_labels or key in eco_labels for key in order]
    context = multiprocessing.get_context("fork")
    pool = ProcessPoolExecutor(max_workers=arguments.jobs, mp_context=context, initializer=start_worker)
    try:
        results = dict(zip(order, pool.map(compare_layer, order, with_labels)))
    finally:
        pool.shutdown(cancel_futures=True)

    # Report
    lines = [
        f"mask-diff: base {arguments.base}, eco {arguments.eco}",
        f"mask-diff: top {base.top_cell().name}, database unit {base.dbu} um, {len(keys)} layers",
        f"mask-diff: cells without a layout: {' '.join(sorted(set(base_ghosts) | set(eco_ghosts))) or 'none'}",
        "",
        f"{'layer':<9} {'name':<17} {'base shapes':>12} {'eco shapes':>12} {'xor polygons':>12} "
        f"{'xor area um2':>14} {'xor labels':>10}  result",
    ]
    differing = []
    for key in keys:
        polygons, area, labels = results[key]
        base_count = base_polygons.get(key, 0) + base_labels.get(key, 0)
        eco_count = eco_polygons.get(key, 0) + eco_labels.get(key, 0)
        # Equal geometry with unequal counts means that an overlapping shape
        # was added or removed, which leaves the mask as it is.
        result = "differs" if polygons or labels else "same"
        layer = f"{key[0]}/{key[1]}"
        name = names.get(key, "")
        if result == "differs":
            differing.append(f"{layer} ({name})" if name else layer)
        lines.append(f"{layer:<9} {name:<17} {base_count:>12} {eco_count:>12} {polygons:>12} "
                     f"{area * base.dbu * base.dbu:>14.6f} {labels:>10}  {result}")

    lines.append("")
    if differing:
        lines.append(f"mask-diff: {len(differing)} of {len(keys)} layers differ: {', '.join(differing)}")
    else:
        lines.append(f"mask-diff: all {len(keys)} layers the same")
    report = "\n".join(lines) + "\n"
    if arguments.output:
        arguments.output.write_text(report)
    sys.stdout.write(report)
    print(f"mask-diff: compared in {time.monotonic() - start:.0f} s with {arguments.jobs} jobs", file=sys.stderr)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (MaskDiffError, RuntimeError, OSError) as error:
        print(f"mask-diff: FAIL {error}", file=sys.stderr)
        sys.exit(1)
