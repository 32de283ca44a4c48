#!/usr/bin/env python3
"""Release 1.5 metal-only fix: saturating drop counters mapped onto the top's spares."""
import argparse
import itertools
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import netlist  # noqa: E402

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L"}
PORTS = range(4)
HIGH_BITS = ["value[28]", "value[29]", "value[30]", "value[31]"]
FLAG_BITS = [f"full[{n}]" for n in range(7)]


# Liberty functions

def liberty_functions(paths):
    functions = {}
    for path in paths:
        cell = pin = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
            if match and cell and pin:
                functions[(cell, pin)] = match.group(1)
    return functions


def evaluate(expression, values):
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*&+|^']", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = 1 - primary()
        elif token == "(":
            value = alternative()
            if take() != ")":
                raise ValueError(f"unbalanced function {expression}")
        else:
            value = values[token]
        while peek() == "'":
            take()
            value = 1 - value
        return value

    def product():
        value = primary()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value &= primary()
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value ^= product()
        return value

    def alternative():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value |= exclusive()
        return value

    result = alternative()
    if position != len(tokens):
        raise ValueError(f"unread function {expression}")
    return result


# Design

class Design:
    def __init__(self, netlist_path, def_path, liberty_paths):
        modules = netlist.read(netlist_path)
        self.top = modules["whelk_atu"]
        self.connect = netlist.Connectivity(self.top)
        self.driver = {}
        for (instance, pin), net in self.connect.pins.items():
            if pin in OUTPUT_PINS:
                self.driver[net] = (instance, pin)
        self.functions = liberty_functions(liberty_paths)
        self.place = {}
        text = open(def_path).read()
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
        for match in re.finditer(r"-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
            name = match.group(1).replace("\\", "")
            self.place[name] = (int(match.group(2)) / units, int(match.group(3)) / units)

    def master(self, instance):
        return self.top.instances[instance][0]

    def pin_net(self, instance, pin):
        return self.connect.find(self.top.instances[instance][1][pin][0])

    def output_net(self, instance):
        for pin in self.top.instances[instance][1]:
            if pin in OUTPUT_PINS:
                return self.pin_net(instance, pin)
        raise ValueError(f"{instance} has no output")

    def is_register(self, instance):
        return bool(re.match(r"(SDF|DFF|ASYNC|fakeram|atu_slice)", self.master(instance)))

    def fanin_cells(self, nets):
        cells, starts, seen, stack = set(), set(), set(), list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                continue
            instance = driver[0]
            if self.is_register(instance):
                starts.add(instance)
                continue
            cells.add(instance)
            for pin, bits in self.top.instances[instance][1].items():
                if pin not in OUTPUT_PINS:
                    stack.extend(self.connect.find(bit) for bit in bits)
        return cells, starts

    def registers(self, prefix):
        found = sorted(name for name in self.top.instances if name.startswith(prefix) and self.is_register(name))
        if not found:
            raise ValueError(f"no register {prefix}*")
        return found

    def register(self, prefix):
        found = [name for name in self.top.instances if name.startswith(prefix + "$")]
        if len(found) != 1:
            raise ValueError(f"register {prefix}: {len(found)} matches")
        return found[0]

    def value(self, net, inputs):
        """Logic value of a net from register outputs, through the cells that drive it."""
        if net in inputs:
            return inputs[net]
        instance, pin = self.driver[net]
        master = self.master(instance)
        function = self.functions.get((master, pin))
        if function is None:
            raise ValueError(f"no function for {master}/{pin}")
        values = {}
        for name in re.findall(r"[A-Za-z_]\w*", function):
            values[name] = self.value(self.pin_net(instance, name), inputs)
        return evaluate(function, values)


# The fix of one counter
# A drop reaches the lower four nibbles directly and the upper four through
# the first carry, drop AND the four lower flags. The fix gates both where
# they enter: the drop by NOT(carry AND rest), the carry by NOT(rest), where
# rest is the AND of the three upper flags below the top nibble and the top
# nibble's four bits. The carry is taken before its gate, which leaves no loop.

def counter_inputs(design, port):
    stage = f"g_stage[{port}].u_slice_stage."
    handshake = [design.register(stage + name) for name in ("handshake_valid", "handshake_ready", "handshake_drop")]
    flags = [design.register(f"u_drop_count.g_port[{port}].full[{n}]") for n in range(4)]
    return handshake, flags


def classify(design, net, handshake, flags):
    """The net as a function of the drop and the four lower flags."""
    found = set()
    for case in range(16 * 2):
        dropped, lower = case & 1, case >> 1
        outputs = {design.pin_net(flop, "QN"): 1 - dropped for flop in handshake}
        for n, flop in enumerate(flags):
            outputs[design.pin_net(flop, "QN")] = 1 - ((lower >> n) & 1)
        value = design.value(net, outputs)
        carry = dropped and lower == 15
        found.add((dropped, int(carry), value))
    for name, test in (("drop", lambda d, c, v: v == d), ("no_drop", lambda d, c, v: v != d),
                       ("carry", lambda d, c, v: v == c), ("no_carry", lambda d, c, v: v != c)):
        if all(test(*row) for row in found):
            return name
    return None


def deepest(design, instance, pin, net, region, handshake, flags, port):
    """An entry into a chain of buffers and inverters moves to the chain's
    end, so that the chain keeps the early signal and its end gets the gate."""
    master = design.master(instance)
    if re.match(r"(BUF|INV)x", master):
        output = design.output_net(instance)
        loads = [(cell, load_pin) for cell, load_pin in design.connect.loads[output] if load_pin not in OUTPUT_PINS]
        if loads and all(cell in region for cell, _ in loads):
            return [entry for cell, load_pin in loads
                    for entry in deepest(design, cell, load_pin, output, region, handshake, flags, port)]
    kind = classify(design, net, handshake, flags)
    if kind is None:
        raise ValueError(f"port {port}: {net} at {instance}/{pin} is neither the drop nor the carry")
    return [(instance, pin, net, kind)]


def entries(design, port, total_cells):
    """Pins at which the drop and the first carry enter the rest of the counter."""
    counter = design.registers(f"u_drop_count.g_port[{port}].")
    cells, _ = design.fanin_cells([design.pin_net(flop, "D") for flop in counter])
    handshake, flags = counter_inputs(design, port)
    allowed = set(handshake) | set(flags)

    carries = []
    for instance in sorted(cells - total_cells):
        net = design.output_net(instance)
        _, starts = design.fanin_cells([net])
        if handshake[2] in starts and starts <= allowed and classify(design, net, handshake, flags) == "carry":
            carries.append(net)
    if len(carries) != 1:
        raise ValueError(f"port {port}: {len(carries)} nets give the first carry")
    carry = carries[0]
    inner, _ = design.fanin_cells([carry])
    inner |= total_cells

    found = []
    for instance in sorted(cells - inner):
        for pin in sorted(design.top.instances[instance][1]):
            if pin in OUTPUT_PINS:
                continue
            net = design.pin_net(instance, pin)
            driver = design.driver.get(net)
            if driver is None or driver[0] not in inner:
                continue
            _, starts = design.fanin_cells([net])
            if handshake[2] not in starts:
                continue
            if not starts <= allowed:
                raise ValueError(f"port {port}: {net} at {instance}/{pin} comes from {sorted(starts)}")
            found.extend(deepest(design, instance, pin, net, cells - inner, handshake, flags, port))
    if not any(kind in ("drop", "no_drop") for *_, kind in found):
        raise ValueError(f"port {port}: the drop enters nowhere")

    # The cell where the drop meets the four flags, behind the carry's
    # inverters and buffers
    head = design.driver[carry][0]
    while len([pin for pin in design.top.instances[head][1] if pin not in OUTPUT_PINS]) == 1:
        head = design.driver[design.pin_net(head, next(pin for pin in design.top.instances[head][1]
                                                       if pin not in OUTPUT_PINS))][0]
    ties = []
    for pin in sorted(design.top.instances[head][1]):
        if pin in OUTPUT_PINS:
            continue
        net = design.pin_net(head, pin)
        _, starts = design.fanin_cells([net])
        if handshake[2] in starts:
            kind = classify(design, net, handshake, flags)
            if kind not in ("drop", "no_drop"):
                raise ValueError(f"port {port}: {head}/{pin} takes neither the drop nor its inverse")
            ties.append((head, pin, net, "HI" if kind == "drop" else "LO"))
    if len(ties) != 1:
        raise ValueError(f"port {port}: the drop enters {head} at {len(ties)} pins")
    return carry, found, ties[0]


def literals(design, port):
    """Each state bit of the rest term as its register's QN net and, where an
    inverter of it exists, that inverter's output."""
    found = {}
    for bit in HIGH_BITS + FLAG_BITS[4:]:
        flop = design.register(f"u_drop_count.g_port[{port}].{bit}")
        inverted = design.pin_net(flop, "QN")
        inverters = sorted(instance for instance, pin in design.connect.loads[inverted]
                           if pin == "A" and design.master(instance).startswith("INVx"))
        true = design.output_net(inverters[0]) if inverters else None
        found[bit] = {"flop": flop, "q": inverted, "t": true}
    return found


# Spares

class Spares:
    def __init__(self, design):
        self.design = design
        self.free = {}
        self.ties = {}
        for name in sorted(design.top.instances):
            match = re.match(r"spare_(\d+)_(\w+)_(\d+)$", name)
            if match:
                self.free[name] = (match.group(1), match.group(2))
            match = re.match(r"spare_(\d+)_tie(hi|lo)$", name)
            if match:
                self.ties[(match.group(1), match.group(2))] = design.output_net(name)
        if not self.free:
            raise ValueError("no spare cells")

    def high(self, cluster):
        return self.ties[(cluster, "hi")]

    def low(self, cluster):
        return self.ties[(cluster, "lo")]

    def take(self, categories, target, home=None):
        """The nearest free spare of the categories, from the home cluster if it has one."""
        best = None
        for name, (cluster, category) in self.free.items():
            if category not in categories:
                continue
            x, y = self.design.place[name]
            distance = abs(x - target[0]) + abs(y - target[1])
            if home is None:
                key = (round(distance, 3), categories.index(category), name)
            else:
                key = (cluster != home, categories.index(category) if cluster == home else 0, round(distance, 3), name)
            if best is None or key < best[0]:
                best = (key, name, category, distance)
        if best is None:
            raise ValueError(f"no free spare among {categories}")
        del self.free[best[1]]
        return best[1], best[2], best[3]


# Implementations of each role: category and pins, by what the role's inputs
# offer (t: true value, q: inverted, p and n: a gate's or net's own value)
IMPLEMENTATIONS = {
    "negative_pair": [
        ("nand", {"A": ("t", 0), "B": ("t", 1)}),
        ("mux", {"A1": ("q", 0), "A2": "HI", "B1": ("q", 1), "B2": "HI"}),
        ("oai", {"A1": ("t", 0), "A2": "LO", "B1": ("t", 1), "B2": "LO"}),
        ("aoi", {"A1": ("t", 0), "A2": ("t", 1), "B": "LO", "C": "LO"}),
    ],
    "positive_pair": [
        ("nor", {"A": ("q", 0), "B": ("q", 1)}),
        ("oai", {"A1": ("q", 0), "A2": ("q", 1), "B1": "HI", "B2": "HI"}),
        ("aoi", {"A1": "LO", "A2": "LO", "B": ("q", 0), "C": ("q", 1)}),
        ("mux", {"A1": ("t", 0), "A2": ("t", 1), "B1": "LO", "B2": "LO"}),
    ],
    "nand": [
        ("nand", {"A": ("p", 0), "B": ("p", 1)}),
        ("oai", {"A1": ("p", 0), "A2": "LO", "B1": ("p", 1), "B2": "LO"}),
        ("aoi", {"A1": ("p", 0), "A2": ("p", 1), "B": "LO", "C": "LO"}),
    ],
    "nor3": [
        ("aoi", {"A1": ("n", 0), "A2": "HI", "B": ("n", 1), "C": ("n", 2)}),
    ],
    "and_not": [
        ("nor", {"A": ("n", 0), "B": ("p", 1)}),
        ("oai", {"A1": ("n", 0), "A2": ("p", 1), "B1": "HI", "B2": "HI"}),
        ("aoi", {"A1": "LO", "A2": "LO", "B": ("n", 0), "C": ("p", 1)}),
    ],
    "buffer": [
        ("buffer", {"A": ("p", 0)}),
    ],
    "and_or": [
        ("mux", {"A1": ("n", 0), "A2": "HI", "B1": ("p", 1), "B2": ("p", 2)}),
    ],
    "inverter": [
        ("inverter", {"A": ("p", 0)}),
        ("xor", {"A": ("p", 0), "B": "HI"}),
    ],
}

# One counter's gates: name, role, inputs (state bits, nets of the counter or
# gates). The rest term is the AND of full[6:4] and value[31:28]: a NOR of two
# inverted pairs and an inverted triple, whose pair takes the bits that have
# no true-valued net.
def counter_gates(bits, has_no_carry, has_drop, has_carry_n):
    order = HIGH_BITS + FLAG_BITS[4:]
    plain = [bit for bit in order if not bits[bit]["t"]]
    if len(plain) > 2:
        raise ValueError(f"bits without a true value: {plain}")
    pair = plain + [bit for bit in order if bit not in plain][:2 - len(plain)]
    single = next(bit for bit in reversed(order) if bit not in pair and bits[bit]["t"])
    others = [bit for bit in order if bit not in pair and bit != single]
    gates = [
        ("drop_n", "and_or", ["no_drop", "carry_source", "rest"]),
        ("carry", "and_not", ["carry_source_n", "drop_n"]),
        ("rest", "nor3", ["rest_a", "rest_b", "rest_c"]),
        ("rest_a", "nand", ["rest_a_pair", single]),
        ("rest_a_pair", "positive_pair", pair),
        ("rest_b", "negative_pair", others[:2]),
        ("rest_c", "negative_pair", others[2:]),
    ]
    if has_drop:
        gates.append(("drop", "inverter", ["drop_n"]))
    if has_carry_n:
        gates.append(("carry_n", "inverter", ["carry"]))
    if not has_no_carry:
        gates.append(("carry_source_n", "inverter", ["carry_source"]))
    return gates


# The triple's branch is the deepest, so its gates are placed before the pairs'.
LEVELS = [["drop_n"], ["carry", "drop", "rest"], ["carry_n", "carry_source_n", "rest_a"], ["rest_a_pair"],
          ["rest_b", "rest_c"]]


def plan(design, spares):
    total_cells, _ = design.fanin_cells(
        [design.pin_net(flop, "D") for flop in design.registers("u_error_log.cnt_drops[")])
    ports = {}
    for port in PORTS:
        carry, found, tie = entries(design, port, total_cells)
        kinds = {kind for *_, kind in found}

        # The inverted drop with most entries feeds the gates, as the strongest.
        counts = {}
        for *_, net, kind in found:
            counts[(kind, net)] = counts.get((kind, net), 0) + 1
        def source(kind):
            nets = sorted((net for k, net in counts if k == kind), key=lambda net: (-counts[(kind, net)], net))
            return nets[0] if nets else None
        if source("no_drop") is None:
            raise ValueError(f"port {port}: no inverted drop among the entries")
        bits = literals(design, port)
        gates = {g[0]: g for g in counter_gates(bits, source("no_carry") is not None, "drop" in kinds,
                                                "no_carry" in kinds)}
        points = [design.place[instance] for instance, *_ in found]
        ports[port] = {"entries": found, "carry_net": carry, "no_drop": source("no_drop"), "tie": tie,
                       "no_carry": source("no_carry"), "bits": bits, "gates": {}, "plan": gates,
                       "centre": (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))}

    # Each counter takes the spares of one cluster first, the clusters given
    # to the counters by least total distance.
    clusters = sorted({cluster for cluster, _ in spares.free.values()})
    def cluster_place(cluster):
        names = [name for name, (c, _) in spares.free.items() if c == cluster]
        return (sum(design.place[n][0] for n in names) / len(names), sum(design.place[n][1] for n in names) / len(names))
    places = {cluster: cluster_place(cluster) for cluster in clusters}
    best = None
    for home in itertools.permutations(clusters, len(PORTS)):
        cost = sum(abs(places[c][0] - ports[p]["centre"][0]) + abs(places[c][1] - ports[p]["centre"][1])
                   for p, c in zip(PORTS, home))
        if best is None or cost < best[0]:
            best = (cost, home)
    for port, cluster in zip(PORTS, best[1]):
        ports[port]["home"] = cluster

    def centre(points):
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    def output_name(port, name):
        return f"eco_drop{port}_{name.replace('[', '').replace(']', '')}"

    def leaves(port, name):
        state = ports[port]
        if name in state["bits"]:
            return [design.place[state["bits"][name]["flop"]]]
        if name in ("no_drop", "carry_source", "carry_source_n") and name not in state["plan"]:
            net = {"no_drop": state["no_drop"], "carry_source": state["carry_net"],
                   "carry_source_n": state["no_carry"]}[name]
            return [design.place[design.driver[net][0]]]
        return [point for child in state["plan"][name][2] for point in leaves(port, child)]

    def offer(port, item):
        state = ports[port]
        if item in state["bits"]:
            bit = state["bits"][item]
            found = {"q": bit["q"], "n": bit["q"]}
            if bit["t"]:
                found.update({"t": bit["t"], "p": bit["t"]})
            return found
        if item in state["plan"]:
            net = output_name(port, item)
        else:
            net = {"no_drop": state["no_drop"], "carry_source": state["carry_net"],
                   "carry_source_n": state["no_carry"]}[item]
        return {"n": net, "p": net}

    entry_gate = {"no_drop": "drop_n", "drop": "drop", "no_carry": "carry_n", "carry": "carry"}
    for level in LEVELS:
        for port in PORTS:
            state = ports[port]
            for name in level:
                if name not in state["plan"]:
                    continue
                _, role, inputs = state["plan"][name]
                points = [design.place[instance] for instance, _, _, kind in state["entries"] if entry_gate[kind] == name]
                points += [design.place[state["gates"][user]["spare"]] for user, (_, _, items) in state["plan"].items()
                           if name in items and user in state["gates"]]
                points.append(centre(leaves(port, name)))
                target = centre(points)

                offers = [offer(port, item) for item in inputs]
                usable = [(category, pins) for category, pins in IMPLEMENTATIONS[role]
                          if all(isinstance(source, str) or source[0] in offers[source[1]] for source in pins.values())]
                if not usable:
                    raise ValueError(f"port {port}: no way to build {name}")
                categories = [category for category, _ in usable]
                home = state["home"] if HOME_FIRST else None
                taken = spares.take(categories, target, home)
                spare, category, distance = taken
                cluster = spare.split("_")[1]
                pins = dict(usable[categories.index(category)][1])
                connections = {}
                for pin, source in pins.items():
                    if source == "HI":
                        connections[pin] = spares.high(cluster)
                    elif source == "LO":
                        connections[pin] = spares.low(cluster)
                    else:
                        connections[pin] = offers[source[1]][source[0]]
                state["gates"][name] = {"spare": spare, "master": design.master(spare), "role": role,
                                        "inputs": connections, "output": output_name(port, name),
                                        "distance": distance, "target": target}

    # A gate whose entries lie far from it drives them through a spare buffer
    # of its own cluster.
    for port in PORTS:
        state = ports[port]
        for kind, name in entry_gate.items():
            if name not in state["gates"]:
                continue
            gate = state["gates"][name]
            x, y = design.place[gate["spare"]]
            reach = max((abs(design.place[i][0] - x) + abs(design.place[i][1] - y)
                         for i, _, _, k in state["entries"] if k == kind), default=0)
            if reach <= BUFFER_REACH:
                continue
            cluster = gate["spare"].split("_")[1]
            if not any(c == cluster and k == "buffer" for c, k in spares.free.values()):
                continue
            spare, _, distance = spares.take(["buffer"], (x, y), cluster)
            buffered = dict(gate)
            gate["output"] = gate["output"] + "_unbuffered"
            for other in state["gates"].values():
                for pin, net in other["inputs"].items():
                    if net == buffered["output"]:
                        other["inputs"][pin] = gate["output"]
            state["gates"][name + "_buffer"] = {"spare": spare, "master": design.master(spare), "role": "buffer",
                                                "inputs": {"A": gate["output"]}, "output": buffered["output"],
                                                "distance": distance, "target": (x, y)}
    return ports


HOME_FIRST = os.environ.get("ECO_HOME_FIRST", "1") == "1"

# Entries farther than this from their gate (Manhattan, um) get a buffer
BUFFER_REACH = 30.0


def write(design, spares, ports, tcl_path, table_path):
    changed = set()
    with open(tcl_path, "w") as tcl:
        tcl.write("# Generated by flow/whelk_atu/eco_plan.py from the release 1.4 top's netlist and DEF\n")
        tcl.write("set eco_spares {\n")
        for port in PORTS:
            for name, gate in ports[port]["gates"].items():
                cluster = gate["spare"].split("_")[1]
                ties = {spares.high(cluster), spares.low(cluster)}
                pins = " ".join(f"{pin} {net}" for pin, net in sorted(gate["inputs"].items()))
                tcl.write(f"  {{{gate['spare']} Y {gate['output']} {{{pins}}}}}\n")
                changed.add(gate["output"])
                for pin, net in gate["inputs"].items():
                    current = design.pin_net(gate["spare"], pin)
                    if current not in ties:
                        raise ValueError(f"{gate['spare']}/{pin} is on {current}, not a tie net")
                    if net != current:
                        changed.update({net, current})
        tcl.write("}\n")
        tcl.write("set eco_moves {\n")
        gate_of = {"no_drop": "drop_n", "drop": "drop", "no_carry": "carry_n", "carry": "carry"}
        for port in PORTS:
            state = ports[port]
            for instance, pin, net, kind in state["entries"]:
                name = gate_of[kind]
                output = state["gates"].get(name + "_buffer", state["gates"][name])["output"]
                tcl.write(f"  {{{instance} {pin} {net} {output}}}\n")
                changed.add(net)
            # The drop leaves the first carry's own gate, which then gives the
            # four lower flags alone.
            instance, pin, net, level = state["tie"]
            tie = spares.high(state["home"]) if level == "HI" else spares.low(state["home"])
            tcl.write(f"  {{{instance} {pin} {net} {tie}}}\n")
            changed.update({net, tie})
        tcl.write("}\n")
        tcl.write("set eco_changed_nets {\n")
        for net in sorted(changed):
            tcl.write(f"  {net}\n")
        tcl.write("}\n")

    with open(table_path, "w") as table:
        table.write("# Generated by flow/whelk_atu/eco_plan.py: the spares that the release 1.5 fix uses\n")
        table.write("spare\tcluster\tmaster\tport\tgate\trole\toutput\tinputs\tdistance_um\n")
        for port in PORTS:
            for name, gate in ports[port]["gates"].items():
                inputs = ",".join(f"{pin}={net}" for pin, net in sorted(gate["inputs"].items()))
                table.write(f"{gate['spare']}\t{gate['spare'].split('_')[1]}\t{gate['master']}\t{port}\t{name}\t"
                            f"{gate['role']}\t{gate['output']}\t{inputs}\t{gate['distance']:.1f}\n")
    return changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("tcl")
    parser.add_argument("table")
    parser.add_argument("--liberty", nargs="+", required=True)
    args = parser.parse_args()
    design = Design(args.netlist, args.def_file, args.liberty)
    spares = Spares(design)
    ports = plan(design, spares)
    changed = write(design, spares, ports, args.tcl, args.table)
    for port in PORTS:
        state = ports[port]
        print(f"port {port}: drop and carry enter at {len(state['entries'])} pins on "
              f"{', '.join(sorted({net for _, _, net, _ in state['entries']}))}; "
              f"{len(state['gates'])} spares, farthest {max(g['distance'] for g in state['gates'].values()):.1f} um")
    used = sorted({gate["spare"].split("_")[1] for state in ports.values() for gate in state["gates"].values()})
    print(f"eco plan: {sum(len(s['gates']) for s in ports.values())} spares in clusters {', '.join(used)}, "
          f"{len(changed)} nets to route")


if __name__ == "__main__":
    main()
