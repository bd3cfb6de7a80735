#!/usr/bin/env python3
# Standard-cell power at idle, quarter and full load
import argparse
import hashlib
import json
import math
import os
import re
import subprocess
import sys
import time

sys.dont_write_bytecode = True
import netlist

IDLE_LIMIT_PCT = 15.0
QUARTER_LIMIT_PCT = 40.0
ANNOTATION_PCT = 95.0
LOADS = (("idle", "idle"), ("quarter", "quarter"), ("full", "workload"))
CORNERS = ("TT", "SS")
CORNER_NAMES = {"TT": "TT, 0.7 V, 25 C", "SS": "SS, 0.63 V, 100 C", "FF": "FF, 0.77 V, 0 C"}
SCOPE = "power_dump/bench/dut"
LANES = [f"u_lane{k}" for k in range(4)]
MACROS = 51
THREADS = "4"
BUILD = "build/scripts/power"


class CheckError(Exception):
    pass


def run(command, log, timeout):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    return result.returncode


def read_design():
    # Return the bench files and the bench run registered for each load
    with open("design.json") as stream:
        bench = json.load(stream).get("bench", {})
    files = bench.get("files")
    if not files:
        raise CheckError("design.json names no bench files")
    runs = {}
    for label, test in LOADS:
        found = [entry.split() for entry in bench.get("plusargs", []) if f"+test={test}" in entry.split()]
        if not found:
            raise CheckError(f"design.json lists no +test={test} run of the bench")
        runs[label] = found[0]
    return files, runs


def cell_models():
    # Build cell models from the kit's Liberty, and the clock gates by hand
    # The functions are the same at every corner, so the typical files serve.
    corner = "TT"
    models = os.path.join(BUILD, "cells.v")
    lib_dir = netlist.LIB_DIR
    libs = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            found = [name for name in sorted(os.listdir(lib_dir))
                     if name.startswith(f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_2") and name.endswith(".lib.gz")]
            if not found:
                raise CheckError(f"no {group} {vt} Liberty for {corner}")
            libs.append(os.path.join(lib_dir, found[0]))
        libs.append(os.path.join(lib_dir, f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib"))
    print(f"building cell models from {len(libs)} Liberty files")
    script = f"read_liberty -ignore_miss_func {' '.join(libs)}; write_verilog -noattr {models}"
    if run(["yosys", "-q", "-p", script], os.path.join(BUILD, "cells.log"), 600) != 0:
        raise CheckError(f"yosys could not build cell models, see {BUILD}/cells.log")

    # Yosys has no model for the statetable of an integrated clock gate
    cells = {}
    netlist.read_liberty(libs[-1], cells)
    gates = sorted(name for name, cell in cells.items() if cell.is_clock_gate)
    if not gates:
        raise CheckError("no clock gate in the SEQ Liberty")
    clock_gates = os.path.join(BUILD, "clock_gates.v")
    with open(clock_gates, "w") as stream:
        for name in gates:
            base = netlist.CELL_SUFFIX.match(name).group("base")
            for flavour in ("L", "R", "SL"):
                stream.write(f"module {base}_ASAP7_75t_{flavour} (input logic CLK, input logic ENA, input logic SE,\n"
                             f"  output logic GCLK);\n"
                             f"  logic enable_latch;\n"
                             f"  always_latch if (!CLK) enable_latch = ENA || SE;\n"
                             f"  assign GCLK = CLK && enable_latch;\n"
                             f"endmodule\n")
    return [models, clock_gates]


def physical_cells(netlists, models):
    # Give empty modules to pinless cells that have no Liberty, such as taps
    defined = set()
    for path in models:
        with open(path) as stream:
            defined.update(re.findall(r"^module\s+(\S+?)\s*\(", stream.read(), re.M))
    stubs = set()
    for path in netlists:
        modules = netlist.read_netlist(path)
        for module in modules.values():
            for instance in module.instances:
                kind = instance.cell_type
                if kind in defined or kind in modules or kind in netlist.MACRO_NAMES or kind == "rvu_lane":
                    continue
                if instance.pins:
                    raise CheckError(f"{path}: no model for cell {kind} ({instance.name})")
                stubs.add(kind)
    stub_file = os.path.join(BUILD, "physical_cells.v")
    with open(stub_file, "w") as stream:
        for kind in sorted(stubs):
            stream.write(f"module {kind} ();\nendmodule\n")
    if stubs:
        print(f"{len(stubs)} pinless cell types without Liberty get empty models")
    return [stub_file]


def verilate(sources):
    # Build the netlist simulation once for its inputs
    binary = os.path.join(BUILD, "obj", "Vpower_dump")
    digest = hashlib.sha256()
    for path in sources:
        digest.update(os.path.abspath(path).encode())
        with open(path, "rb") as stream:
            digest.update(hashlib.sha256(stream.read()).digest())
    stamp = os.path.join(BUILD, "obj", "inputs.sha256")
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == digest.hexdigest():
        print("netlist simulation is up to date")
        return binary
    print(f"verilating {len(sources)} files")
    command = ["verilator", "--binary", "--timing", "-j", THREADS, "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--trace-saif", "--trace-underscore", "--top-module", "power_dump", "-Mdir",
               os.path.join(BUILD, "obj")] + sources
    if run(command, os.path.join(BUILD, "verilate.log"), 1800) != 0:
        raise CheckError(f"verilator failed, see {BUILD}/verilate.log")
    with open(stamp, "w") as stream:
        stream.write(digest.hexdigest())
    return binary


def bench_lines(log):
    with open(log) as stream:
        return [line.rstrip("\n") for line in stream
                if not line.startswith("power_dump:") and not line.startswith("- ")]


def window_saif(raw, fixed, start_ps, end_ps):
    # Keep the design's part of the dump and refer its times to the window
    # Verilator counts toggles from $dumpvars on, but gives the whole run as
    # DURATION and the time before the dump as time at 0, so both are set here.
    window = end_ps - start_ps
    durations = re.compile(r"\(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\)")
    depth = 0
    keep = True
    nets = 0
    with open(raw) as source, open(fixed, "w") as target:
        for line in source:
            bare = re.sub(r"\\.", "", line)
            if depth == 1 and line.lstrip().startswith("(INSTANCE"):
                keep = line.split()[1] == SCOPE.split("/")[0]
            if line.startswith("(DURATION"):
                line = f"(DURATION {window})\n"
            else:
                match = durations.search(line)
                if match:
                    high, floating, unknown = (int(match.group(i)) for i in (2, 3, 4))
                    if high + floating + unknown > window:
                        raise CheckError(f"{raw}: a net is high for longer than the window")
                    low = window - high - floating - unknown
                    line = f"{line[:match.start()]}(T0 {low}) (T1 {high}) (TZ {floating}) (TX {unknown}){line[match.end():]}"
                    nets += 1
            after = depth + bare.count("(") - bare.count(")")
            if keep or depth == 0:
                target.write(line)
            if depth >= 1 and after == 1 and not keep:
                keep = True
            depth = after
    if depth != 0:
        raise CheckError(f"{raw}: unbalanced parentheses")
    if nets == 0:
        raise CheckError(f"{raw}: no net activity")


def simulate(binary, plusargs, label):
    # Run the bench once for its verdict and window, then again for the dump
    name = " ".join(plusargs)
    first = os.path.join(BUILD, f"{label}_bench.log")
    print(f"{label}: running the bench's '{name}' run on the netlist")
    status = run([binary] + plusargs, first, 600)
    lines = bench_lines(first)
    passed = status == 0 and lines and lines[-1].strip() == "BENCH PASS" and not any("BENCH FAIL" in line for line in lines)
    figures = {}
    for line in lines:
        match = re.match(r"FIGURE (\S+) (\S+)", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    if "window_start_ns" not in figures or "window_end_ns" not in figures:
        raise CheckError(f"{first} gives no window_start_ns and window_end_ns")
    start = figures["window_start_ns"]
    end = figures["window_end_ns"]
    if end <= start:
        raise CheckError(f"{first}: window ends before it starts")
    verdict = "BENCH PASS" if passed else next((line for line in lines if "BENCH FAIL" in line), "no BENCH PASS")
    print(f"{label}: {verdict}, window {start:.1f} to {end:.1f} ns")
    for figure, value in figures.items():
        if not figure.startswith("window_"):
            print(f"{label}: bench figure {figure} {value:g}")

    second = os.path.join(BUILD, f"{label}_dump.log")
    raw = os.path.join(BUILD, f"{label}_raw.saif")
    run([binary] + plusargs + [f"+dump_start_ns={start}", f"+dump_end_ns={end}", f"+dump_file={raw}"], second, 600)
    with open(second) as stream:
        if "power_dump: window" not in stream.read():
            raise CheckError(f"{second}: the dump window did not close")
    repeat = bench_lines(second)
    if repeat != lines[:len(repeat)]:
        raise CheckError(f"{second} differs from {first} before the window's end")
    saif = os.path.join(BUILD, f"{label}.saif")
    window_saif(raw, saif, round(start * 1000), round(end * 1000))
    os.remove(raw)
    print(f"{label}: activity of {end - start:.1f} ns in {saif}")
    return {"passed": passed, "saif": saif, "window": end - start, "run": name, "figures": figures}


def milliwatts(text, where):
    # Read one figure of the report in watts, in mW
    try:
        value = float(text)
    except ValueError:
        raise CheckError(f"{where}: cannot read '{text}' as a figure")
    if not math.isfinite(value) or value < 0.0:
        raise CheckError(f"{where}: figure {text} is not a power")
    return value * 1000.0


def section(text, title, following, log):
    if text.count(f"\n{title}\n") != 1:
        raise CheckError(f"{log}: no single '{title}' section")
    body = text.split(f"\n{title}\n")[1]
    return body.split(f"\n{following}\n")[0] if following else body


def instance_rows(body, label, log):
    # Read the rows of an instance report: internal, switching, leakage, total, name
    rows = {}
    for line in body.splitlines():
        fields = line.split()
        if not fields or set(line.strip()) == {"-"} or fields[0] in ("Internal", "Power"):
            continue
        if len(fields) != 5:
            raise CheckError(f"{log}: cannot read '{line.strip()}' in the {label} power")
        rows[fields[4]] = [milliwatts(value, f"{log}, {fields[4]}") for value in fields[:4]]
    return rows


def analyse(label, saif, corner, spefs, arguments):
    # Report the power of one load at one corner and read every figure
    log = os.path.join(BUILD, f"{label}_{corner}_power.log")
    environment = dict(os.environ, FLOW_HOME=netlist.FLOW_HOME, POWER_CORNER=corner, POWER_SAIF=saif,
                       POWER_SCOPE=SCOPE, POWER_LANE=arguments.lane, POWER_TOP=arguments.top,
                       POWER_SDC=arguments.sdc, POWER_SPEF_TOP=spefs[0], POWER_SPEF_LANE=spefs[1])
    print(f"{label}: analysing power at {corner}")
    with open(log, "w") as stream:
        try:
            status = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", THREADS, "-exit", "scripts/power_report.tcl"],
                                    stdout=stream, stderr=subprocess.STDOUT, env=environment, timeout=1800).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"sta timed out, see {log}")
    with open(log) as stream:
        text = stream.read()
    if status != 0 or "power report done" not in text or re.search(r"^Error", text, re.M):
        raise CheckError(f"sta failed on {label} at {corner}, see {log}")

    # Check the annotation of activity and parasitics
    annotated = re.search(r"^saif\s+(\d+)$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)$", text, re.M)
    if not annotated or not unannotated:
        raise CheckError(f"{log}: no activity annotation counts")
    pins = int(annotated.group(1)) + int(unannotated.group(1))
    if pins == 0:
        raise CheckError(f"{log}: no pin activity")
    share = 100.0 * int(annotated.group(1)) / pins
    if spefs[0]:
        partial = re.search(r"^parasitics partial (\d+)$", text, re.M)
        missing = re.search(r"^parasitics missing (\d+)$", text, re.M)
        if not partial or not missing:
            raise CheckError(f"{log}: no parasitic annotation counts")
        if int(partial.group(1)) or int(missing.group(1)):
            raise CheckError(f"{log}: {partial.group(1)} drivers with partial parasitics and "
                             f"{missing.group(1)} drivers with loads and none")

    # Read the groups of the design
    design = section(text, "design power", "partition power", log)
    groups = {}
    for name in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        found = re.findall(rf"^{name}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(?:\s+\S+%)?\s*$", design, re.M)
        if len(found) != 1:
            raise CheckError(f"{log}: no single {name} line in the design power")
        groups[name] = [milliwatts(value, f"{log}, {name}") for value in found[0]]

    # Read the partitions and macros, and take the macros out of each partition
    lanes = instance_rows(section(text, "partition power", "macro power", log), "partition", log)
    macros = instance_rows(section(text, "macro power", None, log).split("\nbeside macros")[0], "macro", log)
    if sorted(lanes) != LANES or len(macros) != MACROS:
        raise CheckError(f"{log}: found partitions {sorted(lanes)} and {len(macros)} macros, "
                         f"expected {LANES} and {MACROS}")
    beside = re.search(r"^beside macros (\d+) (\S+)$", text, re.M)
    if not beside:
        raise CheckError(f"{log}: no power of the cells beside the macros")
    spares = re.search(r"^spare cells (\d+) (\S+) (\S+)$", text, re.M)
    if not spares:
        raise CheckError(f"{log}: no power of the spare cells")
    result = {"annotation": share, "lanes": {}, "lane_leakage": {}, "lane_macros": {},
              "macro": groups["Macro"][3], "beside": milliwatts(beside.group(2), f"{log}, beside macros"),
              "spare_cells": int(spares.group(1)), "spares": milliwatts(spares.group(2), f"{log}, spare cells"),
              "spare_leakage": milliwatts(spares.group(3), f"{log}, spare cells")}
    for lane, (_, _, leakage, total) in lanes.items():
        own = [values for name, values in macros.items() if name.startswith(lane + "/")]
        result["lane_macros"][lane] = sum(values[3] for values in own)
        result["lanes"][lane] = total - result["lane_macros"][lane]
        result["lane_leakage"][lane] = leakage - sum(values[2] for values in own)
    result["cells"] = groups["Total"][3] - groups["Macro"][3] - groups["Pad"][3]
    result["leakage"] = groups["Total"][2] - groups["Macro"][2] - groups["Pad"][2]
    result["top"] = result["cells"] - sum(result["lanes"].values())
    result["top_leakage"] = result["leakage"] - sum(result["lane_leakage"].values())
    for key in ("cells", "top", "leakage", "top_leakage"):
        if result[key] < -1e-6:
            raise CheckError(f"{log}: {key} power {result[key]:.6f} mW is negative")
    if result["cells"] <= 0.0:
        raise CheckError(f"{log}: no standard-cell power")
    return result


def corner_spef(path, corner):
    # Prefer the parasitics of the corner where the flow writes them
    if not path:
        return ""
    if "{corner}" in path:
        return path.format(corner=corner)
    stem, extension = os.path.splitext(path)
    own = f"{stem}_{corner}{extension}"
    return own if os.path.isfile(own) else path


def stamp(path):
    return time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path)))


def ratio(part, whole):
    return 100.0 * part / whole if whole > 0.0 else float("inf")


def write_summary(corner, results, sims, spefs, inputs, arguments):
    # Keep the figures of one corner for the drop analysis and the records
    path = os.path.join(BUILD, f"summary_{corner}.txt")
    with open(path, "w") as stream:
        stream.write(f"corner {corner}\n")
        stream.write(f"lane_netlist {arguments.lane}\n")
        stream.write(f"lane_netlist_mtime {inputs[arguments.lane]:.3f}\n")
        stream.write(f"top_netlist {arguments.top}\n")
        stream.write(f"top_netlist_mtime {inputs[arguments.top]:.3f}\n")
        stream.write(f"top_spef {spefs[0] or 'none'}\n")
        stream.write(f"lane_spef {spefs[1] or 'none'}\n")
        for label, result in results.items():
            stream.write(f"{label} run {','.join(sims[label]['run'].split())}\n")
            stream.write(f"{label} bench {'pass' if sims[label]['passed'] else 'fail'}\n")
            stream.write(f"{label} cells_mw {result['cells']:.6f}\n")
            stream.write(f"{label} cells_leakage_mw {result['leakage']:.6f}\n")
            stream.write(f"{label} top_mw {result['top']:.6f}\n")
            stream.write(f"{label} top_leakage_mw {result['top_leakage']:.6f}\n")
            stream.write(f"{label} beside_macros_mw {result['beside']:.6f}\n")
            stream.write(f"{label} spare_cells {result['spare_cells']}\n")
            stream.write(f"{label} spares_mw {result['spares']:.6f}\n")
            stream.write(f"{label} spares_leakage_mw {result['spare_leakage']:.6f}\n")
            stream.write(f"{label} macro_mw {result['macro']:.6f}\n")
            stream.write(f"{label} of_full_pct {ratio(result['cells'], results['full']['cells']):.3f}\n")
            for lane in LANES:
                stream.write(f"{label} {lane}_cells_mw {result['lanes'][lane]:.6f}\n")
                stream.write(f"{label} {lane}_cells_leakage_mw {result['lane_leakage'][lane]:.6f}\n")
                stream.write(f"{label} {lane}_macros_mw {result['lane_macros'][lane]:.6f}\n")
    print(f"{corner}: figures written to {path}")


def print_corner(corner, results, sims, spefs):
    # Print the loads of one corner, then the ratios of each level
    full = results["full"]
    source = f"parasitics {spefs[0]} and {spefs[1]}" if spefs[0] else "no parasitics"
    print()
    print(f"Power in mW at {CORNER_NAMES[corner]}, {source}")
    print(f"{'load':<8} {'bench run':<22} {'window ns':>9} {'bench':>5} {'pins %':>6} {'top own':>8} "
          + " ".join(f"{lane:>7}" for lane in LANES)
          + f" {'cells':>8} {'leakage':>8} {'beside':>7} {'spares':>7} {'macros*':>8} {'total*':>8}")
    for label, _ in LOADS:
        result = results[label]
        print(f"{label:<8} {sims[label]['run']:<22} {sims[label]['window']:9.1f} "
              f"{'pass' if sims[label]['passed'] else 'FAIL':>5} {result['annotation']:6.1f} {result['top']:8.3f} "
              + " ".join(f"{result['lanes'][lane]:7.3f}" for lane in LANES)
              + f" {result['cells']:8.3f} {result['leakage']:8.3f} {result['beside']:7.3f} {result['spares']:7.3f}"
              f" {result['macro']:8.3f}"
              f" {result['cells'] + result['macro']:8.3f}")
    print()
    print(f"{'of full':<8} {'limit':>8} {'top own':>8} " + " ".join(f"{lane:>7}" for lane in LANES) + f" {'design':>8}")
    for label, limit in (("idle", IDLE_LIMIT_PCT), ("quarter", QUARTER_LIMIT_PCT)):
        result = results[label]
        print(f"{label:<8} {limit:7.0f}% {ratio(result['top'], full['top']):7.1f}% "
              + " ".join(f"{ratio(result['lanes'][lane], full['lanes'][lane]):6.1f}%" for lane in LANES)
              + f" {ratio(result['cells'], full['cells']):7.1f}%")


def main():
    global BUILD
    parser = argparse.ArgumentParser(description="Standard-cell power at idle, a quarter and full load")
    parser.add_argument("--lane", default="build/rvu_lane/final.v", help="netlist of the lane partition")
    parser.add_argument("--top", default="build/rvu_top/final.v", help="netlist of the top level")
    parser.add_argument("--corner", action="append", choices=("TT", "SS", "FF"),
                        help="Liberty corner, repeated for several (default TT and SS)")
    parser.add_argument("--sdc", default="flow/sdc/rvu_top_func.sdc", help="constraints of the top level")
    parser.add_argument("--spef-top", default="build/rvu_top/final.spef", help="parasitics of the top level")
    parser.add_argument("--spef-lane", default="build/rvu_lane/final.spef", help="parasitics of the lane partition")
    parser.add_argument("--no-parasitics", action="store_true", help="read no parasitics, as before routing")
    parser.add_argument("--out", default=BUILD, help="folder of the simulations, reports and summaries")
    arguments = parser.parse_args()
    corners = list(dict.fromkeys(arguments.corner or CORNERS))
    if arguments.no_parasitics:
        arguments.spef_top = arguments.spef_lane = ""
    BUILD = arguments.out

    os.makedirs(BUILD, exist_ok=True)
    results = {corner: {} for corner in corners}
    sims = {}
    spefs = {}
    try:
        bench, bench_runs = read_design()
        wrapper = "scripts/power_dump.sv"
        for path in [arguments.lane, arguments.top, arguments.sdc, wrapper, "rtl/rvu_pkg.sv",
                     "rtl/macros/fakeram_256x128.sv", "rtl/macros/fakeregfile_128x64.sv"] + bench:
            if not os.path.isfile(path):
                raise CheckError(f"missing {path}")
        if bool(arguments.spef_top) != bool(arguments.spef_lane):
            raise CheckError("give the parasitics of both levels or of neither")
        for corner in corners:
            spefs[corner] = (corner_spef(arguments.spef_top, corner), corner_spef(arguments.spef_lane, corner))
            for path in spefs[corner]:
                if path and not os.path.isfile(path):
                    raise CheckError(f"missing {path}")
        inputs = {path: os.path.getmtime(path) for path in
                  [arguments.lane, arguments.top] + [path for pair in spefs.values() for path in pair if path]}
        print(f"netlists {arguments.lane} ({stamp(arguments.lane)}) and {arguments.top} ({stamp(arguments.top)})")
        for corner in corners:
            print(f"{corner}: " + (" and ".join(f"{path} ({stamp(path)})" for path in spefs[corner])
                                   if spefs[corner][0] else "no parasitics"))
        for label, _ in LOADS:
            print(f"{label}: bench run {' '.join(bench_runs[label])}")

        models = cell_models()
        models += physical_cells([arguments.lane, arguments.top], models)
        sources = ["rtl/rvu_pkg.sv"] + models + \
            ["rtl/macros/fakeram_256x128.sv", "rtl/macros/fakeregfile_128x64.sv", arguments.lane, arguments.top] + \
            bench + [wrapper]
        binary = verilate(sources)
        for label, _ in LOADS:
            sims[label] = simulate(binary, bench_runs[label], label)
            for corner in corners:
                results[corner][label] = analyse(label, sims[label]["saif"], corner, spefs[corner], arguments)

        # Stop if the flow rewrote an input during the run, which would mix two layouts
        for path, written in inputs.items():
            if os.path.getmtime(path) != written:
                raise CheckError(f"{path} changed during the run")
    except (CheckError, netlist.ParseError, OSError, ValueError) as error:
        print(f"error: {error}")
        print("FAIL power at idle, quarter and full load: the check could not run")
        return 1

    failures = []
    verdicts = []
    for corner in corners:
        write_summary(corner, results[corner], sims, spefs[corner], inputs, arguments)
    for corner in corners:
        print_corner(corner, results[corner], sims, spefs[corner])
        full = results[corner]["full"]["cells"]
        for label, limit in (("idle", IDLE_LIMIT_PCT), ("quarter", QUARTER_LIMIT_PCT)):
            share = ratio(results[corner][label]["cells"], full)
            verdicts.append(f"{corner} {label} {share:.1f}%")
            if share > limit:
                failures.append(f"{label} at {share:.1f}% of full load at {corner}")
        levels = [("top own", "top", None)] + [(lane, "lanes", lane) for lane in LANES]
        for label, limit in (("idle", IDLE_LIMIT_PCT), ("quarter", QUARTER_LIMIT_PCT)):
            for name, key, lane in levels:
                part = results[corner][label][key] if lane is None else results[corner][label][key][lane]
                whole = results[corner]["full"][key] if lane is None else results[corner]["full"][key][lane]
                if ratio(part, whole) > limit:
                    print(f"note: {name} alone is at {ratio(part, whole):.1f}% of its full load in {label} at {corner}, "
                          f"over {limit:.0f}%; the limit is the design's")
        for label, result in results[corner].items():
            if result["annotation"] < ANNOTATION_PCT:
                failures.append(f"{label} activity covers {result['annotation']:.1f}% of pins at {corner}")
    print()
    print("Cells are the standard cells, without macros. Leakage is theirs. Beside is the power of the cells that")
    print("drive or load a macro pin, which rests in part on the macros' typical-only views.")
    spare_cells = results[corners[0]]["full"]["spare_cells"]
    print(f"Spares is the power of the {spare_cells} spare cells (names beginning {netlist.SPARE_PREFIX}) of the design,")
    print("which the cells, the levels, the leakage and the ratios include.")
    print("* estimate: the macros have no characterized power, and their typical-only Liberty views are read at")
    print("  every corner. Sign-off and the drop analysis charge the 51 macros 129 mW instead (2.5 mW per 128x64,")
    print("  4 mW for the 256x128), also an estimate. Neither is in the ratios.")
    print("The design's cell ratios are judged at each corner; the specification states them at SS.")
    for label, sim in sims.items():
        if not sim["passed"]:
            failures.append(f"the bench's '{sim['run']}' run fails on the netlist")
    summary = ", ".join(verdicts) + f" (at most {IDLE_LIMIT_PCT:.0f}% and {QUARTER_LIMIT_PCT:.0f}%)"
    if failures:
        print(f"FAIL power at idle, quarter and full load: {summary}: " + ", ".join(failures))
        return 1
    print(f"PASS power at idle, quarter and full load: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
