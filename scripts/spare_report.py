#!/usr/bin/env python3
"""Spare cells of a routed level: list, wiring check and reach.

Reads the level's DEF and the cells' LEFs. Every instance named spare_NN_*
belongs to cluster NN (flow/common/spares.tcl). The check fails unless the
level has spares of every function, each is FIXED, every input pin of a
spare is on its own cluster's tie net (spare_NN_one or spare_NN_zero), no
output of a spare gate or flop is connected, and each cluster has its
tie-high and tie-low cell.

Writes the spare list (instance, master, function, location, orientation,
tie cells, use) and prints, for each function, the largest distance from a
function cell of the level to the nearest free spare of that function, and
where the level has drop counters, the free AND-type spares near each.

With --used, the list of the spares that a metal-only fix put to use (the
spare, the net its output drives and its input pins' nets), each listed spare
must be wired exactly so, and every other spare must be tied and open as
before: a used spare left out of the list fails.

    scripts/spare_report.py [--used USED.tsv] LEVEL.def LIST.tsv LEF...
"""
import argparse
import math
import re
import sys

NAME = re.compile(r"^spare_(\d+)_(\w+?)(?:_(\d+))?$")
LEFT_OUT = re.compile(r"TAPCELL|FILLER|DECAP")
STANDARD = re.compile(r"_ASAP7_75t_[RL]$")
# Functions of every level, and those that only some targets' clusters add
REQUIRED = {"flop", "inverter", "nand", "nor", "aoi", "oai", "xor", "mux", "buffer", "tiehi", "tielo"}
EXTRA = {"and", "and_wide", "and_or"}
AND_TYPE = ("and", "and_wide", "and_or", "mux", "aoi")
COUNTER = re.compile(r"^u_drop_count\.g_port\[(\d+)\]\.")
NEAR = 30.0


def read_lefs(paths):
    """Size and pin directions of each master."""
    masters = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.MULTILINE | re.DOTALL):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.MULTILINE | re.DOTALL):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            masters[match.group(1)] = (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0), pins
    return masters


def read_def(path):
    text = open(path).read()
    unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not section:
        raise ValueError(f"no COMPONENTS in {path}")
    components = {}
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.DOTALL)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name.replace("\\", "")] = (master, status, int(x) / unit, int(y) / unit, orient)
    nets = {}
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.MULTILINE | re.DOTALL)
    if not section:
        raise ValueError(f"no NETS in {path}")
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.DOTALL)
        if not match:
            continue
        head = match.group(2).split("+")[0]
        nets[match.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin)
                                                  for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    return components, nets


def read_used(path):
    used = {}
    lines = [line.rstrip("\n") for line in open(path) if line.strip() and not line.startswith("#")]
    header = lines[0].split("\t")
    for line in lines[1:]:
        row = dict(zip(header, line.split("\t")))
        if not {"spare", "output", "inputs", "gate", "port"} <= set(row):
            raise ValueError(f"unreadable line in {path}: {line}")
        pins = dict(item.split("=", 1) for item in row["inputs"].split(","))
        used[row["spare"]] = dict(output=row["output"], pins=pins, serves=f"port {row['port']} {row['gate']}")
    if not used:
        raise ValueError(f"{path} lists no spares")
    return used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("list_path")
    parser.add_argument("lef_paths", nargs="+")
    parser.add_argument("--used")
    args = parser.parse_args()
    def_path, list_path, lef_paths = args.def_path, args.list_path, args.lef_paths
    used = read_used(args.used) if args.used else {}
    masters = read_lefs(lef_paths)
    components, nets = read_def(def_path)
    faults = []

    spares = {}
    for name, (master, status, x, y, orient) in components.items():
        match = NAME.match(name)
        if not match:
            continue
        cluster, function = match.group(1), match.group(2)
        if function not in REQUIRED | EXTRA:
            faults.append(f"{name} is of a function that the check does not know ({function})")
        if master not in masters:
            raise ValueError(f"no LEF for {master}")
        (width, height), _ = masters[master]
        spares[name] = dict(cluster=cluster, function=function, master=master, status=status,
                            x=x, y=y, cx=x + width / 2, cy=y + height / 2, orient=orient)
        if status != "FIXED":
            faults.append(f"{name} is {status}, not FIXED")
    if not spares:
        raise ValueError(f"no spare cell in {def_path}")
    for name in sorted(set(used) - set(spares)):
        faults.append(f"{name} is listed as used but is no spare of {def_path}")

    # Wiring: inputs on the own cluster's tie nets, gate and flop outputs open;
    # a used spare wired as its list says
    pin_nets = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst in spares:
                pin_nets[(inst, pin)] = net
    clusters = sorted({spare["cluster"] for spare in spares.values()})
    for cluster in clusters:
        for tie in ("tiehi", "tielo"):
            if f"spare_{cluster}_{tie}" not in spares:
                faults.append(f"cluster {cluster} has no {tie} cell")
    for name, spare in spares.items():
        own = {f"spare_{spare['cluster']}_one", f"spare_{spare['cluster']}_zero"}
        if name in used:
            for pin, direction in masters[spare["master"]][1].items():
                net = pin_nets.get((name, pin))
                expected = used[name]["output"] if direction == "OUTPUT" else used[name]["pins"].get(pin)
                if net is None or net != expected:
                    faults.append(f"{name}/{pin} is on {net}, the list of used spares says {expected}")
            continue
        for pin, direction in masters[spare["master"]][1].items():
            net = pin_nets.get((name, pin))
            if spare["function"] in ("tiehi", "tielo"):
                expected = f"spare_{spare['cluster']}_{'one' if spare['function'] == 'tiehi' else 'zero'}"
                if direction == "OUTPUT" and net != expected:
                    faults.append(f"{name}/{pin} drives {net}, not {expected}")
            elif direction == "OUTPUT":
                if net is not None:
                    faults.append(f"{name}/{pin} is connected to {net}" +
                                  (", but the spare is not in the list of used spares" if args.used else ""))
            elif net not in own:
                faults.append(f"{name}/{pin} is on {net}, not on its cluster's tie nets")

    # List
    with open(list_path, "w") as handle:
        handle.write("# Spare cells of the level, from its routed DEF (scripts/spare_report.py)\n")
        handle.write("instance\tmaster\tfunction\tx_um\ty_um\torientation\ttie_high\ttie_low\tuse\n")
        for name in sorted(spares):
            spare = spares[name]
            handle.write(f"{name}\t{spare['master']}\t{spare['function']}\t{spare['x']:.3f}\t{spare['y']:.3f}\t"
                         f"{spare['orient']}\tspare_{spare['cluster']}_tiehi\tspare_{spare['cluster']}_tielo\t"
                         f"{'used: ' + used[name]['serves'] + ', drives ' + used[name]['output'] if name in used else 'free'}\n")

    # Reach: for each function, the function cell farthest from its nearest free spare
    cells = []
    for name, (master, status, x, y, orient) in components.items():
        if name in spares or not STANDARD.search(master) or LEFT_OUT.search(master):
            continue
        (width, height), _ = masters.get(master, ((0.0, 0.0), {}))
        cells.append((name, x + width / 2, y + height / 2))
    if not cells:
        raise ValueError(f"no function cell in {def_path}")
    functions = sorted({spare["function"] for spare in spares.values()})
    print(f"spares: {len(spares)} cells in {len(clusters)} clusters, {len(cells)} function cells "
          f"({100.0 * len(spares) / len(cells):.2f}%)" + (f"; {len(used)} used, reach of the free ones" if used else ""))
    print(f"{'function':10s} {'master':24s} {'spares':>6s} {'largest distance (um)':>22s}  farthest cell")
    for function in functions:
        points = [(s["cx"], s["cy"]) for n, s in spares.items() if s["function"] == function and n not in used]
        master = sorted({s["master"] for s in spares.values() if s["function"] == function})
        if not points:
            print(f"{function:10s} {','.join(master):24s} {0:6d} {'none free':>22s}")
            continue
        worst, worst_cell = -1.0, ""
        for name, x, y in cells:
            nearest = min(math.hypot(x - px, y - py) for px, py in points)
            if nearest > worst:
                worst, worst_cell = nearest, name
        print(f"{function:10s} {','.join(master):24s} {len(points):6d} {worst:22.1f}  {worst_cell}")
    for function in sorted(REQUIRED - set(functions)):
        faults.append(f"no spare {function}")

    # Free AND-type spares within reach of the centre of each drop counter
    counters = {}
    for name, x, y in cells:
        match = COUNTER.match(name)
        if match:
            counters.setdefault(int(match.group(1)), []).append((x, y))
    for counter, points in sorted(counters.items()):
        centre_x = sum(x for x, _ in points) / len(points)
        centre_y = sum(y for _, y in points) / len(points)
        near = {}
        for name, spare in spares.items():
            if spare["function"] in AND_TYPE and name not in used and \
                    math.hypot(spare["cx"] - centre_x, spare["cy"] - centre_y) <= NEAR:
                near[spare["function"]] = near.get(spare["function"], 0) + 1
        print(f"drop counter {counter} ({len(points)} cells about {centre_x:.1f} {centre_y:.1f}): "
              f"{sum(near.values())} free AND-type spares within {NEAR:.0f} um "
              f"({', '.join(f'{function} {near.get(function, 0)}' for function in AND_TYPE)})")

    for fault in faults[:20]:
        print(f"  {fault}")
    if faults:
        print(f"spares: FAIL {len(faults)} faults in {def_path}")
        return 1
    print(f"spares: PASS {def_path}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, AttributeError, IndexError, KeyError) as error:
        print(f"spares: FAIL {error}")
        sys.exit(1)
