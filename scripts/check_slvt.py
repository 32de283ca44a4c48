#!/usr/bin/env python3
"""Fail if a netlist, DEF, ODB or GDS holds an SLVT cell (name ending in _SL)."""
import gzip
import re
import sys
from pathlib import Path

VERILOG_INSTANCE = re.compile(r"(?<![A-Za-z0-9_$\\])([A-Za-z_][A-Za-z0-9_]*_SL)\s+\\?[^\s(]+\s*\(")
DEF_COMPONENT = re.compile(r"^\s*-\s+\S+\s+([A-Za-z0-9_]+_SL)\b", re.MULTILINE)
# ODB and GDS are binary. Cell names are stored as plain text in both, and the
# flow never loads an SLVT LEF, so any such name means one got in.
BINARY_NAME = re.compile(rb"[A-Za-z0-9]+_ASAP7_75t_SL(?![A-Za-z0-9_])")


def read_bytes(path):
    data = path.read_bytes()
    if path.suffix == ".gz":
        data = gzip.decompress(data)
    return data


def slvt_names(path):
    name = path.name.removesuffix(".gz")
    data = read_bytes(path)
    if name.endswith((".v", ".sv")):
        return VERILOG_INSTANCE.findall(data.decode(errors="replace"))
    if name.endswith(".def"):
        text = data.decode(errors="replace")
        start = text.find("COMPONENTS")
        end = text.find("END COMPONENTS")
        if start < 0 or end < 0:
            raise ValueError("no COMPONENTS section")
        return DEF_COMPONENT.findall(text[start:end])
    if name.endswith((".odb", ".gds", ".gds2")):
        return [match.decode() for match in BINARY_NAME.findall(data)]
    raise ValueError("unknown file type")


def main(paths):
    if not paths:
        print("slvt: FAIL no files given")
        return 1
    failed = False
    for arg in paths:
        path = Path(arg)
        try:
            found = slvt_names(path)
        except (OSError, ValueError) as error:
            print(f"slvt: FAIL {arg}: cannot check ({error})")
            failed = True
            continue
        if found:
            examples = ", ".join(sorted(set(found))[:3])
            print(f"slvt: FAIL {arg}: {len(found)} SLVT cells ({examples})")
            failed = True
        else:
            print(f"slvt: pass {arg}: no SLVT cell")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
