#!/usr/bin/env python3
"""Write a testbench that resets a level and checks that its control outputs are known."""
import argparse
import fnmatch
import sys

import netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("bench")
    parser.add_argument("ports", help="netlist of the level, read for its port list")
    parser.add_argument("label")
    parser.add_argument("--outputs", nargs="+", required=True)
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--divided", help="clock port at half the rate, rising with the clock")
    parser.add_argument("--reset-cycles", type=int, default=16)
    parser.add_argument("--cycles", type=int, default=64)
    args = parser.parse_args()

    modules = netlist.read(args.ports)
    if args.top not in modules:
        print(f"reset-known: FAIL no module {args.top} in {args.ports}")
        return 1
    module = modules[args.top]
    outputs = [name for name in module.order if module.ports[name][0] == "output"]
    checked = []
    for pattern in args.outputs:
        matched = fnmatch.filter(outputs, pattern)
        if not matched:
            print(f"reset-known: FAIL no output of {args.top} matches {pattern}")
            return 1
        checked += [name for name in matched if name not in checked]
    clocks = [args.clock] + ([args.divided] if args.divided else [])

    lines = ["`timescale 1ns/1ps", "", "module reset_known_bench;", ""]
    for name in module.order:
        direction, msb, lsb = module.ports[name]
        width = f" [{msb}:{lsb}]" if name in module.widths else ""
        lines.append(f"  {'wire' if direction == 'output' else 'logic'}{width} {name};")
    lines += [
        "",
        f"  {args.top} dut (.*);",
        "",
        "  int failed;",
        "  int first_cycle;",
        "  string first_output;",
        "",
    ]

    # Clocks in one process, so that both edges fall in the same time step
    lines += [
        "  initial begin",
        *[f"    {clock} = 1'b0;" for clock in clocks],
        "    forever begin",
        "      #0.5555;",
        f"      {args.clock} = 1'b1;",
    ]
    if args.divided:
        lines.append(f"      {args.divided} = !{args.divided};")
    lines += [
        "      #0.5555;",
        f"      {args.clock} = 1'b0;",
        "    end",
        "  end",
        "",
    ]

    lines += [
        "  task automatic check(input int cycle);",
    ]
    for name in checked:
        lines += [
            f"    if ($isunknown({name})) begin",
            "      failed++;",
            "      if (first_output == \"\") begin",
            f"        first_output = \"{name}\";",
            "        first_cycle = cycle;",
            "      end",
            "    end",
        ]
    lines += [
        "  endtask",
        "",
        "  initial begin",
        *[f"    {name} = '0;" for name in module.order
          if module.ports[name][0] == "input" and name not in clocks],
        f"    repeat ({args.reset_cycles}) @(negedge {args.clock});",
        *[f"    {name} = 1'b1;" for name in module.order if name.endswith("rst_n")],
        f"    for (int cycle = 1; cycle <= {args.cycles}; cycle++) begin",
        f"      @(negedge {args.clock});",
        "      check(cycle);",
        "    end",
        "    if (failed == 0) begin",
        f"      $display(\"reset-known: PASS {len(checked)} control outputs of {args.top} ({args.label}) "
        f"known for {args.cycles} cycles after reset\");",
        "    end else begin",
        f"      $display(\"reset-known: FAIL %s of {args.top} ({args.label}) unknown %0d cycles after reset, "
        f"%0d unknown samples of {len(checked)} outputs\", first_output, first_cycle, failed);",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    open(args.bench, "w").write("\n".join(lines) + "\n")
    print(f"reset-known: {len(checked)} control outputs of {args.top} ({args.label}): {' '.join(checked)}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError) as error:
        print(f"reset-known: FAIL {error}")
        sys.exit(1)
