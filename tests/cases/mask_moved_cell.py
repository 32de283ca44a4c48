#!/usr/bin/env python3
"""Bad inputs for the mask report, made from the base GDS at run time."""
import argparse
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", type=Path)
    parser.add_argument("directory", type=Path)
    parser.add_argument("--cell", required=True, help="standard cell whose lowest, leftmost top instance is moved")
    parser.add_argument("--shift", type=float, required=True, help="move along the row in um")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(str(arguments.base))
    top = layout.top_cell()
    master = layout.cell(arguments.cell)
    if master is None:
        raise ValueError(f"no cell {arguments.cell} in {arguments.base}")

    # Moved cell
    instances = [instance for instance in top.each_inst() if instance.cell_index == master.cell_index()]
    if not instances:
        raise ValueError(f"no instance of {arguments.cell} in {top.name}")
    instance = min(instances, key=lambda item: (item.trans.disp.y, item.trans.disp.x))
    place = instance.dcplx_trans.disp
    instance.transform(db.DTrans(arguments.shift, 0).to_itype(layout.dbu))

    layers = []
    for layer in layout.layer_indexes():
        if not master.begin_shapes_rec(layer).at_end():
            info = layout.get_info(layer)
            layers.append(f"{info.layer}/{info.datatype}")
    if not layers:
        raise ValueError(f"{arguments.cell} has no shapes")

    arguments.directory.mkdir(parents=True, exist_ok=True)
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(str(arguments.directory / "moved.gds"), options)
    (arguments.directory / "moved_layers.txt").write_text("\n".join(sorted(layers)) + "\n")

    # Other database unit
    # One box under a top of the same name, in a database unit other than
    # the base's.
    other = db.Layout()
    other.dbu = 0.001 if layout.dbu != 0.001 else 0.0005
    other.create_cell(top.name).shapes(other.layer(19, 0)).insert(db.DBox(0, 0, 1, 1))
    other.write(str(arguments.directory / "other_units.gds"), options)

    print(f"mask-case: {arguments.cell} at {place.x:.3f}, {place.y:.3f} um moved by {arguments.shift} um, "
          f"{len(layers)} layers: {' '.join(sorted(layers))}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ValueError, RuntimeError, OSError) as error:
        print(f"mask-case: FAIL {error}")
        sys.exit(1)
