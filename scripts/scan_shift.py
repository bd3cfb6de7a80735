#!/usr/bin/env python3
# Scan shift through every chain
import argparse
import hashlib
import os
import random
import re
import subprocess
import sys

sys.dont_write_bytecode = True
import netlist

LEVELS = ("rvu_lane", "rvu_top")
HARNESS = "scripts/scan_shift.sv"
MACRO_MODELS = ("rtl/macros/fakeram_256x128.sv", "rtl/macros/fakeregfile_128x64.sv")
MARGIN = 64
THREADS = "8"


class CheckError(Exception):
    pass


def run(command, log, timeout):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    return result.returncode


def read_chains(path):
    # Read bit, clock, length, inversion and end flops of each chain
    if not os.path.isfile(path):
        raise CheckError(f"missing chain list {path}")
    chains = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 6 or not fields[0].isdigit() or not fields[2].isdigit() or fields[3] not in ("yes", "no"):
                raise CheckError(f"{path}:{number}: cannot read '{line.rstrip()}'")
            bit = int(fields[0])
            if bit in chains:
                raise CheckError(f"{path}:{number}: chain {bit} is listed twice")
            chains[bit] = {"clock": fields[1], "length": int(fields[2]), "inverted": fields[3] == "yes",
                           "first": fields[4].replace("\\", ""), "last": fields[5].replace("\\", "")}
    if not chains:
        raise CheckError(f"{path} lists no chain")
    return chains


def check_names(level, chains, modules, lane_modules, path):
    # Match the chain list against the scan ports and the flops of the netlists
    module = netlist.top_module(modules, level, path)
    if "scan_in" not in module.ranges or "scan_out" not in module.ranges:
        raise CheckError(f"{path}: {level} has no scan_in and scan_out buses")
    width = abs(module.ranges["scan_in"][0] - module.ranges["scan_in"][1]) + 1
    if module.ranges["scan_out"] != module.ranges["scan_in"]:
        raise CheckError(f"{path}: scan_in and scan_out differ in width")
    if sorted(chains) != list(range(width)):
        raise CheckError(f"the chain list gives chains {sorted(chains)} for {width} scan ports")
    names = {instance.name: instance for instance in module.instances}
    lane_names = {instance.name for instance in lane_modules["rvu_lane"].instances}
    for bit, chain in chains.items():
        for end in ("first", "last"):
            name = chain[end]
            if "/" in name:
                partition, flop = name.split("/", 1)
                known = partition in names and names[partition].cell_type == "rvu_lane" and flop in lane_names
            else:
                known = name in names and names[name].cell_type.startswith("SDFH")
            if not known:
                raise CheckError(f"chain {bit}: {end} flop {name} is not a scan flop of the netlist")

    # Count the scan flops that the chains must hold, spares included
    def scan_flops(instances):
        flops = [instance for instance in instances if instance.cell_type.startswith("SDFH")]
        return len(flops), sum(1 for instance in flops if netlist.is_spare(instance))

    lane_flops, lane_spares = scan_flops(lane_modules["rvu_lane"].instances)
    flops, spares = scan_flops(module.instances)
    partitions = sum(1 for instance in module.instances if instance.cell_type == "rvu_lane")
    flops += lane_flops * partitions
    spares += lane_spares * partitions
    return width, flops, spares


def cell_models(build):
    # Build cell models from the kit's Liberty, and the clock gates by hand
    # The functions are the same at every corner, so the typical files serve.
    directory = os.path.join(build, "cells")
    os.makedirs(directory, exist_ok=True)
    models = os.path.join(directory, "cells.v")
    clock_gates = os.path.join(directory, "clock_gates.v")
    libs = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            found = sorted(name for name in os.listdir(netlist.LIB_DIR)
                           if name.startswith(f"asap7sc7p5t_{group}_{vt}_TT_nldm_2") and ".lib" in name)
            if not found:
                raise CheckError(f"no {group} {vt} Liberty for TT under {netlist.LIB_DIR}")
            libs.append(os.path.join(netlist.LIB_DIR, found[0]))
    if not os.path.isfile(models) or not os.path.isfile(clock_gates):
        print(f"building cell models from {len(libs)} Liberty files")
        script = f"read_liberty -ignore_miss_func {' '.join(libs)}; write_verilog -noattr {models}"
        if run(["yosys", "-q", "-p", script], os.path.join(directory, "cells.log"), 600) != 0:
            raise CheckError(f"yosys could not build cell models, see {directory}/cells.log")

        # Model the clock gates, since Yosys reads no Liberty state table
        cells = {}
        for path in libs:
            if "_SEQ_" in path:
                netlist.read_liberty(path, cells)
        gates = sorted(name for name, cell in cells.items() if cell.is_clock_gate)
        if not gates:
            raise CheckError("no clock gate in the SEQ Liberty")
        with open(clock_gates, "w") as stream:
            for name in gates:
                stream.write(f"module {name} (input logic CLK, input logic ENA, input logic SE, output logic GCLK);\n"
                             f"  logic enable_latch;\n"
                             f"  always_latch if (!CLK) enable_latch = ENA || SE;\n"
                             f"  assign GCLK = CLK && enable_latch;\n"
                             f"endmodule\n")
    else:
        print(f"cell models are in {directory}")
    return [models, clock_gates]


def physical_cells(directory, modules_list, models):
    # Give empty modules to pinless cells that have no Liberty, such as taps and fill
    defined = set()
    for path in models:
        with open(path) as stream:
            defined.update(re.findall(r"^module\s+(\S+?)\s*\(", stream.read(), re.M))
    stubs = set()
    for path, modules in modules_list:
        for module in modules.values():
            for instance in module.instances:
                kind = instance.cell_type
                if kind in defined or kind in modules or kind in netlist.MACRO_NAMES or kind == "rvu_lane":
                    continue
                if instance.pins:
                    raise CheckError(f"{path}: no model for cell {kind} ({instance.name})")
                stubs.add(kind)
    stub_file = os.path.join(directory, "physical_cells.v")
    with open(stub_file, "w") as stream:
        for kind in sorted(stubs):
            stream.write(f"module {kind} ();\nendmodule\n")
    return stub_file


def verilate(directory, level, width, sources):
    # Build the shift simulation once for its inputs
    obj = os.path.join(directory, "obj")
    binary = os.path.join(obj, "Vscan_shift")
    flags = ["--binary", "--timing", "-j", THREADS, "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--x-assign", "unique", "--x-initial", "unique", "--top-module", "scan_shift", f"-GCHAINS={width}"]
    if level == "rvu_top":
        flags.append("-DTOP_LEVEL")
    digest = hashlib.sha256(" ".join(flags).encode())
    for path in sources:
        digest.update(os.path.abspath(path).encode())
        with open(path, "rb") as stream:
            digest.update(hashlib.sha256(stream.read()).digest())
    stamp = os.path.join(obj, "inputs.sha256")
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == digest.hexdigest():
        print(f"{level}: shift simulation is up to date")
        return binary
    print(f"{level}: verilating {len(sources)} files")
    log = os.path.join(directory, "verilate.log")
    if run(["verilator"] + flags + ["-Mdir", obj] + sources, log, 3600) != 0:
        raise CheckError(f"verilator failed, see {log}")
    with open(stamp, "w") as stream:
        stream.write(digest.hexdigest())
    return binary


def write_pattern(path, width, cycles, generator):
    # Alternate the first bits of every chain, then give each its own random bits
    chains = []
    for bit in range(width):
        alternating = "".join("01"[(cycle + bit) % 2] for cycle in range(2 * MARGIN))
        rest = "".join(generator.choice("01") for _ in range(cycles - 2 * MARGIN))
        chains.append(alternating + rest)
    with open(path, "w") as stream:
        for cycle in range(cycles):
            stream.write("".join(chains[bit][cycle] for bit in reversed(range(width))) + "\n")
    return chains


def read_capture(path, width, cycles):
    if not os.path.isfile(path):
        raise CheckError(f"the simulation wrote no {path}")
    with open(path) as stream:
        lines = [line.strip() for line in stream if line.strip()]
    if len(lines) != cycles:
        raise CheckError(f"{path} holds {len(lines)} cycles, not {cycles}")
    for number, line in enumerate(lines, 1):
        if len(line) != width or set(line) - set("01"):
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
    return ["".join(line[width - 1 - bit] for line in lines) for bit in range(width)]


def measure(output, patterns, window, max_delay):
    # Find every scan input, delay and polarity under which the output repeats the pattern
    flipped = str.maketrans("01", "10")
    found = []
    for source, pattern in enumerate(patterns):
        wanted = pattern[:window]
        inverse = wanted.translate(flipped)
        for delay in range(max_delay + 1):
            seen = output[delay:delay + window]
            if seen == wanted:
                found.append((source, delay, False))
            elif seen == inverse:
                found.append((source, delay, True))
    return found


def shift_level(level, arguments, cells):
    # Simulate one level and compare each chain with its listed length and inversion
    directory = os.path.join(arguments.out, level)
    os.makedirs(directory, exist_ok=True)
    chain_list = arguments.lane_chains if level == "rvu_lane" else arguments.top_chains
    for path in (arguments.lane, HARNESS) + MACRO_MODELS + ((arguments.top,) if level == "rvu_top" else ()):
        if not os.path.isfile(path):
            raise CheckError(f"missing {path}")
    chains = read_chains(chain_list)
    print(f"{level}: reading {arguments.lane}" + (f" and {arguments.top}" if level == "rvu_top" else ""))
    lane_modules = netlist.read_netlist(arguments.lane)
    netlist.top_module(lane_modules, "rvu_lane", arguments.lane)
    netlists = [(arguments.lane, lane_modules)]
    level_path = arguments.lane
    level_modules = lane_modules
    if level == "rvu_top":
        level_path = arguments.top
        level_modules = netlist.read_netlist(arguments.top)
        netlists.append((arguments.top, level_modules))
    width, flops, spares = check_names(level, chains, level_modules, lane_modules, level_path)
    listed = sum(chain["length"] for chain in chains.values())
    print(f"{level}: {width} chains of {listed} flops listed in {chain_list}, {flops} scan flops in the netlist")
    print(f"{level}: spare scan flops {spares}, counted among the scan flops, so the chains must hold them")

    stubs = physical_cells(directory, netlists, cells)
    sources = cells + [stubs] + list(MACRO_MODELS) + [path for path, _ in netlists] + [HARNESS]
    binary = verilate(directory, level, width, sources)

    longest = max(chain["length"] for chain in chains.values())
    max_delay = longest + MARGIN
    window = longest + 2 * MARGIN
    cycles = max_delay + window
    generator = random.Random(arguments.seed)
    pattern_path = os.path.join(directory, "pattern.txt")
    capture_path = os.path.join(directory, "capture.txt")
    patterns = write_pattern(pattern_path, width, cycles, generator)
    print(f"{level}: shifting {cycles} cycles at 100 MHz from a random flop state (seed {arguments.seed}), "
          f"{window} bits compared on each chain")
    log = os.path.join(directory, "shift.log")
    status = run([binary, f"+pattern={pattern_path}", f"+capture={capture_path}", f"+cycles={cycles}",
                  "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"], log, 1200)
    with open(log) as stream:
        text = stream.read()
    if status != 0 or f"{cycles} cycles shifted" not in text or "FAIL" in text:
        raise CheckError(f"the shift simulation did not finish, see {log}")
    outputs = read_capture(capture_path, width, cycles)

    failures = []
    if listed != flops:
        failures.append(f"the chains hold {listed} flops of {flops}")

    print()
    print(f"{'chain':>5} {'clock':<6} {'listed':>6} {'inverted':<9} {'measured':>8} {'inverted':<9} "
          f"{'start ones':>10}  result")
    for bit in sorted(chains):
        chain = chains[bit]
        found = measure(outputs[bit], patterns, window, max_delay)
        own = [match for match in found if match[0] == bit]
        if len(found) == 1 and own:
            _, delay, inverted = own[0]
            start = outputs[bit][:delay]
            start_ones = start.count("1")
            good = delay == chain["length"] and inverted == chain["inverted"]
            result = "pass" if good else "FAIL"
            if not good:
                failures.append(f"chain {bit} measures {delay} flops, {'inverted' if inverted else 'upright'}")

            # Check that the flops started at random
            # Every stage inverts, so a chain that starts with all flops equal unloads alternating bits.
            if delay >= 32 and start in (("01" * delay)[:delay], ("10" * delay)[:delay]):
                failures.append(f"chain {bit} unloads alternating bits, so its flops did not start at random")
                result = "FAIL"
            print(f"{bit:5d} {chain['clock']:<6} {chain['length']:6d} {'yes' if chain['inverted'] else 'no':<9} "
                  f"{delay:8d} {'yes' if inverted else 'no':<9} {start_ones:10d}  {result}")
            continue
        if not found:
            note = f"no delay up to {max_delay} cycles repeats a scan input"
        else:
            note = ", ".join(f"scan_in[{source}] after {delay}{' inverted' if inverted else ''}"
                             for source, delay, inverted in found[:4])
        failures.append(f"chain {bit}: {note}")
        print(f"{bit:5d} {chain['clock']:<6} {chain['length']:6d} {'yes' if chain['inverted'] else 'no':<9} "
              f"{'-':>8} {'-':<9} {'-':>10}  FAIL, {note}")
    print()
    return failures, width, longest


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of the final netlists")
    parser.add_argument("--level", choices=LEVELS, action="append", help="level to shift, both unless given")
    parser.add_argument("--lane", default="build/rvu_lane/final.v", help="netlist of the lane partition")
    parser.add_argument("--top", default="build/rvu_top/final.v", help="netlist of the top level")
    parser.add_argument("--lane-chains", default="build/rvu_lane/reports/scan_chains.txt", help="chain list of the lane")
    parser.add_argument("--top-chains", default="build/rvu_top/reports/scan_chains.txt", help="chain list of the top")
    parser.add_argument("--seed", type=int, default=1, help="seed of the flop state, pattern and functional inputs")
    parser.add_argument("--out", default="build/scripts/scan", help="folder for the simulation and its logs")
    arguments = parser.parse_args()

    levels = arguments.level or list(LEVELS)
    os.makedirs(arguments.out, exist_ok=True)
    try:
        cells = cell_models(arguments.out)
    except (CheckError, netlist.ParseError, OSError) as error:
        print(f"error: {error}")
        print("FAIL scan shift: the cell models could not be built")
        return 1

    verdicts = []
    for level in levels:
        try:
            failures, width, longest = shift_level(level, arguments, cells)
        except (CheckError, netlist.ParseError, OSError, ValueError) as error:
            print(f"error: {error}")
            print(f"{level}: FAIL, the check could not run")
            verdicts.append((level, f"could not run ({error})"))
            continue
        if failures:
            for failure in failures:
                print(f"{level}: {failure}")
            wrong = sum(1 for failure in failures if failure.startswith("chain "))
            others = [failure for failure in failures if not failure.startswith("chain ")]
            verdicts.append((level, ", ".join([f"{wrong} of {width} chains wrong"] + others)))
        else:
            print(f"{level}: all {width} chains shift as listed, longest {longest} flops")
            verdicts.append((level, None))

    failed = [f"{level} {reason}" for level, reason in verdicts if reason]
    if failed:
        print("FAIL scan shift: " + "; ".join(failed))
        return 1
    print("PASS scan shift: every chain of " + " and ".join(levels) + " shifts as listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
