#!/usr/bin/env python3
# Spare flops through the reset sequence
# Simulates the final netlists of both levels in four states through the
# specification's shortest reset (40 clk cycles of rst_n low, 4 hclk cycles of
# hresetn low), from power-up with every flop unknown, and checks that the
# clock of every spare flop of the top and of each partition rises during
# reset and leaves the flop at the value of its tied data input (QN at 1).
# A clock gate passes an edge only while its latched enable is 1, not while
# it is unknown, so a flop behind a gate that reset leaves closed or unknown
# keeps its power-up state and fails.
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
import netlist
import scan_shift

MACRO_MODELS = ("rtl/macros/fakeram_256x128.sv", "rtl/macros/fakeregfile_128x64.sv")
CORE_RESET_CYCLES = 40
FABRIC_RESET_CYCLES = 4
PARTITIONS = 4
PORTS = """
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ing_valid = 1'b0;
  logic [403:0] ing_data = '0;
  logic         res_valid;
  logic [263:0] res_data;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic         ahb_sel = 1'b0;
  logic [16:0]  ahb_addr = '0;
  logic [1:0]   ahb_trans = '0;
  logic         ahb_write = 1'b0;
  logic [2:0]   ahb_size = '0;
  logic [31:0]  ahb_wdata = '0;
  logic         ahb_ready = 1'b0;
  logic [31:0]  ahb_rdata;
  logic         ahb_readyout;
  logic         ahb_resp;
  logic         scan_en = 1'b0;
  logic [23:0]  scan_in = '0;
  logic [23:0]  scan_out;
"""


class CheckError(Exception):
    pass


def spare_flops(path, module_name, cells):
    # Return the names of the spare flops of a level's module
    modules = netlist.read_netlist(path)
    module = netlist.top_module(modules, module_name, path)
    flops = []
    for instance in module.instances:
        cell = netlist.lookup(cells, instance.cell_type)
        if netlist.is_spare(instance) and cell is not None and cell.is_flop:
            if "QN" not in instance.pins or "CLK" not in instance.pins:
                raise CheckError(f"{path}: spare flop {instance.name} has no QN or CLK pin")
            flops.append(instance.name)
    return modules, flops


def write_clock_gates(path, cells):
    # Pass a rising edge only while the latched enable is 1
    gates = sorted(name for name, cell in cells.items() if cell.is_clock_gate)
    if not gates:
        raise CheckError("no clock gate in the SEQ Liberty")
    with open(path, "w") as stream:
        stream.write("// Written by scripts/spare_reset.py: clock gates that pass no edge on an unknown enable\n")
        for name in gates:
            for flavour in ("L", "R", "SL"):
                stream.write(f"module {name}_ASAP7_75t_{flavour} (input logic CLK, input logic ENA, input logic SE,"
                             f" output logic GCLK);\n"
                             f"  logic enable_latch;\n"
                             f"  always_latch if (!CLK) enable_latch = ENA || SE;\n"
                             f"  assign GCLK = CLK && (enable_latch === 1'b1);\n"
                             f"endmodule\n")


def write_harness(path, names):
    # One edge counter for each spare flop, and the check at the end of reset
    with open(path, "w") as stream:
        stream.write("// Written by scripts/spare_reset.py\n`timescale 1ns / 1ps\n\nmodule spare_reset;\n")
        stream.write(PORTS)
        stream.write(f"  int edges [{len(names)}];\n  int failed = 0;\n\n  rvu_top dut (.*);\n\n")
        stream.write("  initial forever #0.5 clk = !clk;\n")
        stream.write("  initial begin\n    #0.37;\n    forever #1.0 hclk = !hclk;\n  end\n\n")
        for index, name in enumerate(names):
            stream.write(f"  always @(posedge dut.{name}.CLK) if (!rst_n) edges[{index}]++;\n")
        stream.write(f"\n  initial begin\n    repeat ({FABRIC_RESET_CYCLES}) @(posedge hclk);\n"
                     f"    #0.1;\n    hresetn = 1'b1;\n  end\n\n")
        stream.write(f"  initial begin\n    #({CORE_RESET_CYCLES}.0 + 0.2);\n")
        for index, name in enumerate(names):
            stream.write(f"    $display(\"%-40s %4d %b\", \"{name}\", edges[{index}], dut.{name}.QN);\n"
                         f"    if (edges[{index}] == 0 || dut.{name}.QN !== 1'b1) failed++;\n")
        stream.write(f"    $display(\"checked {len(names)} spare flops, %0d failed\", failed);\n"
                     "    $finish;\n  end\n\nendmodule\n")


def main():
    parser = argparse.ArgumentParser(description="Four-state reset of the spare flops of the final netlists")
    parser.add_argument("--lane", default="build/rvu_lane/final.v", help="netlist of the lane partition")
    parser.add_argument("--top", default="build/rvu_top/final.v", help="netlist of the top level")
    parser.add_argument("--out", default="build/scripts/spare_reset", help="folder for the simulation and its logs")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    try:
        kit = netlist.kit_cells()
        lane_modules, lane_flops = spare_flops(arguments.lane, "rvu_lane", kit)
        top_modules, top_flops = spare_flops(arguments.top, "rvu_top", kit)
        if not lane_flops or not top_flops:
            raise CheckError(f"{len(lane_flops)} spare flops in the partition and {len(top_flops)} at the top")
        models, _ = scan_shift.cell_models(arguments.out)
        gates = os.path.join(arguments.out, "clock_gates_strict.v")
        write_clock_gates(gates, kit)
        stubs = scan_shift.physical_cells(arguments.out, [(arguments.lane, lane_modules),
                                                          (arguments.top, top_modules)], [models, gates])
        names = top_flops + [f"u_lane{partition}.{name}" for partition in range(PARTITIONS) for name in lane_flops]
        harness = os.path.join(arguments.out, "spare_reset.sv")
        write_harness(harness, names)
        sources = [models, gates, stubs, *MACRO_MODELS, arguments.lane, arguments.top, harness]
        for source in sources:
            if not os.path.isfile(source):
                raise CheckError(f"missing {source}")
        print(f"{len(top_flops)} spare flops at the top, {len(lane_flops)} in each of {PARTITIONS} partitions")
        binary = os.path.join(arguments.out, "spare_reset.vvp")
        log = os.path.join(arguments.out, "compile.log")
        if scan_shift.run(["iverilog", "-g2012", "-o", binary, "-s", "spare_reset", *sources], log, 1800) != 0:
            raise CheckError(f"Icarus could not compile the netlists, see {log}")
        log = os.path.join(arguments.out, "run.log")
        if scan_shift.run(["vvp", "-n", binary], log, 1800) != 0:
            raise CheckError(f"the simulation stopped, see {log}")
        with open(log) as stream:
            lines = stream.read().splitlines()
    except (CheckError, scan_shift.CheckError, netlist.ParseError, OSError) as error:
        print(f"error: {error}")
        print("FAIL spare reset: the check could not run")
        return 1

    # Read one line for each flop: name, clock edges during reset, QN
    results = {}
    for line in lines:
        match = re.match(r"^(\S+)\s+(\d+) ([01xz])$", line)
        if match:
            results[match.group(1)] = (int(match.group(2)), match.group(3))
    missing = [name for name in names if name not in results]
    if missing:
        print(f"error: no result for {len(missing)} spare flops, first {missing[0]}")
        print("FAIL spare reset: the simulation did not report every spare flop")
        return 1
    print(f"{'spare flop':<40} {'edges':>5} QN")
    failures = []
    for name in names:
        edges, value = results[name]
        print(f"{name:<40} {edges:5d} {value}")
        if edges == 0 or value != "1":
            failures.append(f"{name} ({edges} clock edges in reset, QN {value})")
    if failures:
        for failure in failures:
            print(f"not set by reset: {failure}")
        print(f"FAIL spare reset: {len(failures)} of {len(names)} spare flops keep their power-up state through reset")
        return 1
    print(f"PASS spare reset: all {len(names)} spare flops are clocked in reset and hold their tied value")
    return 0


if __name__ == "__main__":
    sys.exit(main())
