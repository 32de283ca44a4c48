#!/usr/bin/env python3
"""Check a hand-off folder against its database and sign-off run, then write its README and manifest."""
import hashlib
import json
import os
import subprocess
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")

README = """{level} hand-off

{purpose}

The files were written by make handoff from the signed-off database.
MANIFEST.tsv names the sign-off run and the commit they belong to, and
gives the SHA-256 of every file.

{table}

Each fakeram_256x64 in the layout is an empty cell, into which the SRAM
layout must be merged.

The SDC files were written by the layout tool after it read
constraints/{level}.sdc with SIGNOFF_MODE set to each mode, as sign-off
reads it, with the clock tree marked built and the extracted parasitics
loaded. The committed file computes each port budget from the mean clock
arrival at the registers with a helper that only our sign-off
installation has. The written files name the register with that arrival
in -reference_pin instead, so they can be read as they stand. They keep
set_driving_cell. The timing models come from the same functional
constraints without it, because the driver's delay would otherwise be
counted into every arc.
"""

TOP_README = """
Flat netlist and parasitics

The four slices are the instances u_slice0 to u_slice3 of atu_slice, and
this folder holds only the top's own cells and wires. The slice's netlist,
parasitics and views are in ../atu_slice. The flat design is put together
by reading both netlists and annotating the slice parasitics once for each
instance, as our flat timing does:

  read_verilog whelk_atu.v
  read_verilog ../atu_slice/atu_slice.v
  link_design whelk_atu
  read_spef whelk_atu.spef
  foreach instance {u_slice0 u_slice1 u_slice2 u_slice3} {
    read_spef -path $instance ../atu_slice/atu_slice.spef
  }
  read_sdc whelk_atu.func.sdc

For LVS the flat netlist is whelk_atu.pg.v with ../atu_slice/atu_slice.pg.v.
The GDS already holds the slice layout.

Note that the top's SDC files were written as sign-off timed the top,
with each slice as its timing model. The register named in -reference_pin
is therefore one of the top's own, and its clock arrival is not the mean
arrival of the flat design, which our flat timing uses. Port slacks in a
flat run with these files differ from ours by that gap.

The top's timing models leave out the two exceptions on core_rst_n and
axi_rst_n (the 300 ps bound to the reset synchronizers and the dropped
hold check there), so they may time those inputs more tightly than the
SDC does.
"""

PURPOSE = {
    "atu_slice": "atu_slice is the address translation slice that whelk_atu places four\n"
    "times, once for each port.",
    "whelk_atu": "whelk_atu is the address translation unit. It holds the directory, the\n"
    "register port and four slices, which are instances of atu_slice.",
}


def view_names(level):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}.pg.v", f"{level}.spef"]
    names += [f"{level}_{corner}.lib" for corner in CORNERS]
    names += [f"{level}_{corner}.insertion" for corner in CORNERS]
    names += [f"{level}.{mode}.sdc" for mode in MODES]
    return names + [f"{level}_pin_order.tsv", f"{level}_scan_chains.txt", f"{level}_spares.tsv", "README.txt"]


def readme(level):
    top = level == "whelk_atu"
    rows = [
        ("File", "Content"),
        ("-" * 23, "-" * 46),
        (f"{level}.gds", "routed layout, slices merged" if top else "routed layout"),
        (f"{level}.lef", "abstract with pins and obstructions"),
        (f"{level}_SS.lib", "timing model at SS, 0.63 V, 100 C"),
        (f"{level}_TT.lib", "timing model at TT, 0.70 V, 25 C"),
        (f"{level}_FF.lib", "timing model at FF, 0.77 V, 0 C"),
        (f"{level}_SS.insertion", "mean clock arrival at the registers, ps, one file a corner"),
        (f"{level}.v", "netlist, slices as instances" if top else "netlist after scan insertion"),
        (f"{level}.pg.v", "the same netlist with supply pins, for LVS"),
        (f"{level}.spef", "extracted wires of the top alone" if top else "extracted wires, one file for all corners"),
        (f"{level}.func.sdc", "constraints in functional mode"),
        (f"{level}.shift.sdc", "constraints in scan shift"),
        (f"{level}_pin_order.tsv", "signal pins in order along each edge"),
        (f"{level}_scan_chains.txt", "flops of every scan chain, scan_in to scan_out"),
        (f"{level}_spares.tsv", "spare cells: instance, master, function, location, tie cells, used or free"),
    ]
    table = "\n".join(f"{name:<25}{content}" for name, content in rows)
    text = README.format(level=level, purpose=PURPOSE[level], table=table)
    return text + TOP_README if top else text


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout.strip()


def main(folder, database, report_path, signed_gds_name):
    folder = Path(folder)
    level = folder.name
    report = json.loads(Path(report_path).read_text())
    problems = []
    if report["verdict"] != "PASS":
        problems.append(f"sign-off verdict {report['verdict']} in {os.path.relpath(report_path)}")

    # Views against the database
    (folder / "README.txt").write_text(readme(level))
    database_time = Path(database).stat().st_mtime
    names = view_names(level)
    for name in names:
        path = folder / name
        if not path.is_file():
            problems.append(f"{name} is missing")
        elif path.stat().st_size == 0:
            problems.append(f"{name} is empty")
        elif path.stat().st_mtime < database_time:
            problems.append(f"{name} is older than {os.path.relpath(database)}")
    extra = sorted(path.name for path in folder.iterdir() if path.name not in names + ["MANIFEST.tsv"])
    if extra:
        problems.append(f"unexpected files {', '.join(extra)}")

    # GDS against the one that was signed off
    signed_gds = report["inputs"].get(signed_gds_name)
    copied_gds = folder / f"{level}.gds"
    if signed_gds is None:
        problems.append(f"sign-off run records no {signed_gds_name}")
    elif copied_gds.is_file() and sha256(copied_gds) != signed_gds:
        problems.append(f"{copied_gds.name} differs from the {signed_gds_name} that was signed off")

    if problems:
        for problem in problems:
            print(f"handoff: FAIL {level}: {problem}")
        return 1

    commit = git("rev-parse", "HEAD")
    state = "dirty" if git("status", "--porcelain") else "clean"
    lines = [
        "# Generated by scripts/handoff_manifest.py. Hashes are SHA-256.",
        "# Rows: level; commit and state of the tree; sign-off run (name, version, verdict, report and its hash);"
        " each input as the run recorded it; each file with its size in bytes.",
        f"level\t{level}",
        f"commit\t{commit}\t{state}",
        f"signoff\t{report['name']}\t{report['version']}\t{report['verdict']}\t{os.path.relpath(report_path)}"
        f"\t{sha256(report_path)}",
    ]
    lines += [f"input\t{path}\t{digest}" for path, digest in sorted(report["inputs"].items())]
    lines += [f"file\t{name}\t{(folder / name).stat().st_size}\t{sha256(folder / name)}" for name in sorted(names)]
    (folder / "MANIFEST.tsv").write_text("\n".join(lines) + "\n")
    print(f"handoff: PASS {level}, {len(names)} files, sign-off {report['verdict']}, commit {commit[:12]} ({state})")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 5:
        print("usage: handoff_manifest.py FOLDER DATABASE REPORT GDS_AS_SIGNED_OFF")
        sys.exit(2)
    try:
        sys.exit(main(*sys.argv[1:]))
    except (OSError, ValueError, KeyError, subprocess.CalledProcessError) as error:
        print(f"handoff: FAIL {Path(sys.argv[1]).name}: cannot check ({error})")
        sys.exit(1)
