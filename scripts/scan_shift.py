#!/usr/bin/env python3
"""Trace the scan chains of a placed level and write a shift testbench for them."""
import argparse
import re
import sys

import netlist

BUFFER = re.compile(r"(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"(INV|CKINV)")


class Fault(Exception):
    pass


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.nets = {name: netlist.Connectivity(module) for name, module in modules.items()}
        self.segments = {}

    def sinks(self, module, net):
        """Scan inputs, block scan pins and scan outputs behind buffers and inverters of one net."""
        connect = self.nets[module]
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for port in connect.port_of[current]:
                if port.startswith("scan_out") and connect.module.ports[port.split("[")[0]][0] == "output":
                    found.append(("port", port, parity))
            for instance, pin in connect.loads[current]:
                master = connect.module.instances[instance][0]
                if master in self.modules:
                    if pin.startswith("scan_in"):
                        found.append(("block", (instance, pin), parity))
                elif pin == "SI" and master.startswith("SDF"):
                    found.append(("flop", instance, parity))
                elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    output = connect.pins.get((instance, "Y"))
                    if output:
                        pending.append((output, parity ^ bool(INVERTER.match(master))))
        return found

    def follow(self, module, in_port):
        """Length, inversion, end port and own flops of the chain from one scan input."""
        key = (module, in_port)
        if key in self.segments:
            return self.segments[key]
        connect = self.nets[module]
        net = connect.find(in_port)
        length, parity, flops = 0, 0, []
        while True:
            found = self.sinks(module, net)
            if len(found) != 1:
                raise Fault(f"{module} {in_port}: net {net} after {length} flops "
                            f"reaches {len(found)} scan inputs or outputs")
            kind, item, inverted = found[0]
            parity ^= inverted
            if kind == "port":
                break
            if kind == "flop":
                if item in flops:
                    raise Fault(f"{module} {in_port}: loop at {item}")
                flops.append(item)
                length += 1
                parity ^= 1
                net = connect.pins.get((item, "QN"))
            else:
                instance, pin = item
                master = connect.module.instances[instance][0]
                inner_length, inner_parity, out_port, _ = self.follow(master, pin)
                length += inner_length
                parity ^= inner_parity
                net = connect.pins.get((instance, out_port))
            if net is None:
                raise Fault(f"{module} {in_port}: open output after {length} flops")
        self.segments[key] = (length, parity, item, flops)
        return self.segments[key]


def read_report(path):
    chains = {}
    for line in open(path):
        words = line.split()
        if words and words[0] == "chain":
            chain = (words[words.index("in") + 1], [])
            chains[chain[0]] = chain[1]
        elif words:
            chain[1].append(words[0].replace("\\", ""))
    return chains


def bench(top, module, chains, clocks):
    inputs = module.port_bits("input")
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_bench;", ""]
    for name in module.order:
        direction, msb, lsb = module.ports[name]
        width = f" [{msb}:{lsb}]" if name in module.widths else ""
        kind = "wire" if direction == "output" or name in clocks else "logic"
        lines.append(f"  {kind}{width} {name};")
    count = len(chains)
    longest = max(length for length, _ in chains)
    lines += [
        "",
        "  logic scan_clk = 1'b0;",
        "  always #5 scan_clk = !scan_clk;",
        *[f"  assign {clock} = scan_clk;" for clock in clocks],
        "",
        f"  {top} dut (.*);",
        "",
        f"  localparam int CHAINS = {count};",
        f"  localparam int CYCLES = {longest + 64};",
        "  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(length) for length, _ in chains) + "};",
        "  localparam bit INVERT [CHAINS] = '{" + ", ".join(str(int(parity)) for _, parity in chains) + "};",
        "",
        "  bit sent [CHAINS][CYCLES];",
        "  int first_known [CHAINS];",
        "  int wrong [CHAINS];",
        "  int failed;",
        "  logic value;",
        "",
        "  initial begin",
        *[f"    {name} = '0;" for name in module.order
          if module.ports[name][0] == "input" and name not in clocks],
        "    test_mode = 1'b1;",
        "    scan_en = 1'b1;",
        *[f"    {name} = 1'b1;" for name in module.order if re.match(r".*rst_n$", name)],
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      first_known[chain] = -1;",
        "    end",
        "",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        sent[chain][cycle] = $urandom % 2;",
        "        scan_in[chain] = sent[chain][cycle];",
        "      end",
        "      @(posedge scan_clk);",
        "      @(negedge scan_clk);",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        value = scan_out[chain];",
        "        if (!$isunknown(value) && first_known[chain] < 0) begin",
        "          first_known[chain] = cycle + 1;",
        "        end",
        "        if (cycle >= LENGTH[chain] - 1 && value !== (sent[chain][cycle - LENGTH[chain] + 1] ^ INVERT[chain])) begin",
        "          wrong[chain]++;",
        "        end",
        "      end",
        "    end",
        "",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      if (wrong[chain] > 0 || first_known[chain] != LENGTH[chain]) begin",
        "        failed++;",
        "        $display(\"scan-shift: chain %0d of %0d flops: first bit out after %0d clocks, %0d of %0d bits wrong\",",
        "                 chain, LENGTH[chain], first_known[chain], wrong[chain], CYCLES - LENGTH[chain] + 1);",
        "      end",
        "    end",
        "    if (failed == 0) begin",
        f"      $display(\"scan-shift: PASS {count} chains of {min(l for l, _ in chains)} to {longest} flops "
        f"shifted through {top} with the traced length and inversion\");",
        "    end else begin",
        f"      $display(\"scan-shift: FAIL %0d of {count} chains of {top} wrong\", failed);",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("bench")
    parser.add_argument("netlists", nargs="+", help="NETLIST.v or NETLIST.v:CHAINS.txt")
    parser.add_argument("--clocks", nargs="+", required=True)
    args = parser.parse_args()

    modules = {}
    reports = {}
    for entry in args.netlists:
        path, _, report = entry.partition(":")
        found = netlist.read(path)
        modules.update(found)
        if report:
            for name in found:
                reports[name] = read_report(report)
    if args.top not in modules:
        raise Fault(f"no module {args.top}")

    tracer = Tracer(modules)
    top = modules[args.top]
    chains = []
    for index, in_port in enumerate(top.bits("scan_in")[::-1]):
        length, parity, out_port, _ = tracer.follow(args.top, in_port)
        if out_port != f"scan_out[{index}]":
            raise Fault(f"{in_port} ends at {out_port}")
        chains.append((length, parity))

    # Each level's own flops against the chain report that its flow wrote
    compared = 0
    for (module, in_port), (_, _, _, flops) in tracer.segments.items():
        if module not in reports:
            continue
        listed = reports[module].get(in_port)
        if listed is None:
            if flops:
                raise Fault(f"{module} {in_port}: {len(flops)} flops, not in the chain report")
            continue
        if listed != flops:
            first = next((i for i, (a, b) in enumerate(zip(listed, flops)) if a != b), min(len(listed), len(flops)))
            raise Fault(f"{module} {in_port}: traced {len(flops)} flops, report lists {len(listed)}, "
                        f"first difference at position {first}")
        compared += 1

    open(args.bench, "w").write(bench(args.top, top, chains, args.clocks))
    print(f"scan-shift: {len(chains)} chains traced through {args.top}, "
          f"{sum(length for length, _ in chains)} flops, {compared} chain segments equal to the chain reports")


if __name__ == "__main__":
    try:
        main()
    except (Fault, OSError, KeyError, ValueError) as error:
        print(f"scan-shift: FAIL {error}")
        sys.exit(1)
