#!/usr/bin/env python3
"""Hold a placed level to its floorplan and scan targets.

Usage: check_floorplan.py SETTINGS.tcl PLACED.def LIMITS.toml LEF...
"""
import fnmatch
import re
import sys
import tomllib
from collections import defaultdict

ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX",
                "E": "R270", "W": "R90", "FE": "MXR90", "FW": "MYR90"}


def read_settings(path):
    """Reads the plain 'set name value' lines of a Tcl settings file."""
    text = open(path).read()
    settings = {}
    for match in re.finditer(r"^set\s+(\w+)\s+(\{(?:[^{}]|\{[^{}]*\})*\}|\S+)", text, re.MULTILINE):
        value = match.group(2)
        if value.startswith("{"):
            value = value[1:-1]
        settings[match.group(1)] = value
    return settings


def tcl_pairs(value):
    words = re.findall(r"\{[^{}]*\}|\S+", value)
    words = [word.strip("{}") for word in words]
    return list(zip(words[0::2], words[1::2]))


def read_lefs(paths):
    cells = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"class": "", "size": (0.0, 0.0)}
            elif name and words[0] == "CLASS":
                cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and words[1:2] == [name]:
                name = None
    return cells


def def_section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.MULTILINE | re.DOTALL)
    if not match:
        raise ValueError(f"no {name} section")
    return [item.strip() for item in match.group(1).split(";") if item.strip()]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)", text).groups()]
    components = {}
    for item in def_section(text, "COMPONENTS"):
        words = item.split()
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
        location = None
        if placed:
            location = (int(placed.group(2)) / units, int(placed.group(3)) / units, placed.group(4))
        components[words[1]] = {"master": words[2], "location": location}
    pins = {}
    for item in def_section(text, "PINS"):
        words = item.split()
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", item)
        net = re.search(r"\+\s+NET\s+(\S+)", item)
        pins[words[1]] = {
            "location": (int(placed.group(2)) / units, int(placed.group(3)) / units) if placed else None,
            "layer": layer.group(1) if layer else None,
            "net": net.group(1) if net else None,
        }
    nets = {}
    for item in def_section(text, "NETS"):
        words = item.split()
        nets[words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item)
    special_layers = set()
    for item in def_section(text, "SPECIALNETS"):
        special_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", item))
    return die, components, pins, nets, special_layers


def unescape(name):
    return name.replace("\\", "")


def main(argv):
    settings_path, def_path, limits_path, *lef_paths = argv
    settings = read_settings(settings_path)
    cells = read_lefs(lef_paths)
    die, components, pins, nets, special_layers = read_def(def_path)
    limits = tomllib.load(open(limits_path, "rb"))
    failures = []

    def report(name, ok, text):
        print(f"floorplan: {'pass' if ok else 'FAIL'} {name}: {text}")
        if not ok:
            failures.append(name)

    # Utilization
    margin = float(settings["core_margin"])
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    areas = defaultdict(float)
    unplaced = 0
    for name, component in components.items():
        cell = cells.get(component["master"])
        if cell is None:
            report("cells", False, f"no LEF for {component['master']}")
            continue
        if component["location"] is None:
            unplaced += 1
        width, height = cell["size"]
        if cell["class"].startswith("BLOCK"):
            areas["macros"] += width * height
        elif cell["class"] in ("CORE WELLTAP", "ENDCAP PRE", "ENDCAP POST") or "TAPCELL" in component["master"]:
            areas["taps"] += width * height
        elif "FILLER" in component["master"] or "DECAP" in component["master"]:
            areas["fill"] += width * height
        elif name.startswith("spare_"):
            areas["spares"] += width * height
        else:
            areas["cells"] += width * height
    report("placed", unplaced == 0, f"{unplaced} unplaced instances")
    utilization = 100 * (areas["cells"] + areas["taps"] + areas["macros"]) / core_area
    target = float(settings["utilization_target"])
    tolerance = float(settings["utilization_tolerance"])
    # The target is the function's; the spare cells' share is given beside it.
    with_spares = 100 * (areas["cells"] + areas["spares"] + areas["taps"] + areas["macros"]) / core_area
    report("utilization", abs(utilization - target) <= tolerance,
           f"{utilization:.1f}% of {core_area:.0f} um2 (cells {areas['cells']:.0f}, taps {areas['taps']:.0f}, "
           f"macros {areas['macros']:.0f}; target {target:g} +- {tolerance:g}), "
           f"{with_spares:.1f}% with {areas['spares']:.0f} um2 of spare cells")

    # Macros, orientation and keep-outs
    master = settings["macro_master"]
    wanted = dict(tcl_pairs(settings["macro_orientations"]))
    halo = float(settings["macro_halo"])
    macros = []
    for name, component in components.items():
        if component["master"] != master:
            continue
        x, y, orientation = component["location"]
        width, height = cells[master]["size"]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        side = "west" if x + width / 2 < (die[0] + die[2]) / 2 else "east"
        macros.append((x - halo, y - halo, x + width + halo, y + height + halo))
        report(f"macro {unescape(name)}", ORIENTATIONS[orientation] == wanted[side],
               f"{ORIENTATIONS[orientation]} on the {side} side at ({x:g}, {y:g})")
    intruders = 0
    for name, component in components.items():
        if component["master"] == master or component["location"] is None:
            continue
        x, y, _ = component["location"]
        width, height = cells[component["master"]]["size"]
        for box in macros:
            if x < box[2] and x + width > box[0] and y < box[3] and y + height > box[1]:
                intruders += 1
    report("keep-outs", intruders == 0, f"{intruders} cells within {halo:g} um of a macro")

    # Pin sides
    sides = tcl_pairs(settings["pin_sides"])
    misplaced = []
    for name, pin in pins.items():
        if pin["net"] in ("VDD", "VSS"):
            continue
        bare = unescape(name)
        wanted_side = next((side for side, patterns in sides
                            if any(fnmatch.fnmatchcase(bare, p) for p in patterns.split())), None)
        x, y = pin["location"]
        distances = {"left": x - die[0], "right": die[2] - x, "bottom": y - die[1], "top": die[3] - y}
        edge = min(distances, key=distances.get)
        if edge != wanted_side:
            misplaced.append(f"{bare} on {edge}, wanted {wanted_side}")
    report("pin sides", not misplaced, f"{len(misplaced)} misplaced" + (f" ({misplaced[0]})" if misplaced else ""))

    # Routing layers
    top_layer = limits.get("routing", {}).get("top_layer")
    signal_top = settings["signal_layers"].split("-")[1]
    layer_number = lambda layer: int(layer.lstrip("M"))
    report("routing layers", top_layer is not None and signal_top == top_layer,
           f"signals {settings['signal_layers']}, limit {top_layer}")
    high_pins = [n for n, p in pins.items() if p["layer"] and p["net"] not in ("VDD", "VSS")
                 and layer_number(p["layer"]) > layer_number(top_layer)]
    report("pin layers", not high_pins, f"{len(high_pins)} signal pins above {top_layer}")
    supply_top = max(special_layers, key=layer_number) if special_layers else None
    report("supply layers", supply_top == settings["supply_pin_layer"],
           f"grid up to {supply_top}, supply pins on {settings['supply_pin_layer']}")

    # Scan chains
    loads = defaultdict(list)
    net_of_pin = {}
    for net, terms in nets.items():
        for instance, pin in terms:
            if instance == "PIN":
                net_of_pin[pin] = net
            loads[net].append((instance, pin))
    instance_net = defaultdict(dict)
    for net, terms in nets.items():
        for instance, pin in terms:
            if instance != "PIN":
                instance_net[instance][pin] = net
    # A spare flop (flow/common/spares.tcl) has its scan input tied to its
    # cluster's tie-low net and belongs to no chain; any other is a scan flop.
    spare_flops = {name for name, c in components.items() if c["master"].startswith("SDFH")
                   and re.fullmatch(r"spare_\d+_flop_\d+", unescape(name))
                   and re.fullmatch(r"spare_\d+_zero", instance_net[name].get("SI", ""))}
    scan_flops = {name for name, c in components.items() if c["master"].startswith("SDFH")} - spare_flops
    chained = set()
    limit = int(settings["scan_chain_limit"])
    chain_count = sum(int(count) for _, count in tcl_pairs(settings["scan_clock_chains"]))
    for chain in range(chain_count):
        in_port = f"{settings['scan_in_port']}[{chain}]"
        out_port = f"{settings['scan_out_port']}[{chain}]"
        net = net_of_pin.get(in_port)
        length = 0
        fault = None
        clocks = set()
        while fault is None:
            if net is None:
                fault = "broken"
                break
            reached = behind_buffers(net, loads, components, instance_net)
            if ("PIN", out_port) in reached and length > 0:
                break
            following = [inst for inst, pin in reached if pin == "SI"]
            if len(following) != 1:
                fault = f"net {net} feeds {len(following)} scan inputs"
                break
            flop = following[0]
            if flop in chained:
                fault = f"{flop} is in two chains"
                break
            chained.add(flop)
            length += 1
            clocks.add(trace_clock(instance_net, components, nets, instance_net[flop].get("CLK")))
            net = instance_net[flop].get("QN")
        if fault is None and len(clocks) != 1:
            fault = f"clocks {sorted(map(str, clocks))}"
        if fault is None and length > limit:
            fault = f"{length} flops, over {limit}"
        report(f"chain {chain}", fault is None, fault or f"{length} flops from {in_port} to {out_port} on {clocks.pop()}")
    outside = scan_flops - chained
    report("chains", not outside, f"{len(outside)} scan flops outside every chain, {len(chained)} chained, "
           f"{len(spare_flops)} spare flops left out")

    print(f"floorplan: {'FAIL' if failures else 'pass'} {len(failures)} failed")
    return 1 if failures else 0


def behind_buffers(net, loads, components, instance_net):
    """Loads of a net, looking through the buffers and inverters that repair adds."""
    reached = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in loads[current]:
            master = components[instance]["master"] if instance != "PIN" else ""
            if pin == "A" and re.match(r"(BUF|INV|CKINV|HB)", master):
                output = instance_net[instance].get("Y")
                if output:
                    pending.append(output)
            else:
                reached.append((instance, pin))
    return reached


def trace_clock(instance_net, components, nets, net, depth=0):
    """Follows a clock net back through buffers, inverters and clock gates to its port."""
    if net is None or depth > 64:
        return None
    for instance, pin in nets.get(net, []):
        if instance == "PIN":
            return pin
    for instance, pin in nets.get(net, []):
        master = components[instance]["master"]
        if pin in ("Y", "GCLK") and re.match(r"(BUF|INV|ICG|CKINV|HB)", master):
            source = instance_net[instance].get("CLK" if master.startswith("ICG") else "A")
            return trace_clock(instance_net, components, nets, source, depth + 1)
    return None


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print(f"floorplan: FAIL cannot check ({error})")
        sys.exit(1)
