#!/usr/bin/env python3
"""Build comparison"""
import argparse
import os
import subprocess
import sys
import tempfile

import klayout.db as kdb

STAGES = ["place", "spares", "scan", "cts", "global_route", "route", "eco1", "eco", "final"]
TEXT_FILES = ["final.v", "final.def", "final.spef", "route.spef", "eco1.spef"]
LANE_VIEWS = ["rvu_lane.lef", "rvu_lane_SS.lib", "rvu_lane_TT.lib", "rvu_lane_FF.lib"]
LEVELS = ["rvu_lane", "rvu_top"]


def dated(line):
    return line.startswith("*DATE")


def read_text(path):
    with open(path, errors="replace") as stream:
        return [line for line in stream if not dated(line)]


def write_def(database, output):
    script = output + ".tcl"
    with open(script, "w") as stream:
        stream.write(f"read_db {database}\nwrite_def {output}\n")
    result = subprocess.run(["openroad", "-no_init", "-exit", script], capture_output=True, text=True)
    if result.returncode or not os.path.isfile(output):
        raise RuntimeError(f"openroad could not write a DEF of {database}: {result.stdout[-300:]}")
    return read_text(output)


def gds_records(path):
    """The GDS bytes with the dates of every BGNLIB and BGNSTR record set to zero"""
    with open(path, "rb") as stream:
        data = bytearray(stream.read())
    offset = 0
    while offset + 4 <= len(data):
        length = int.from_bytes(data[offset:offset + 2], "big")
        record = data[offset + 2]
        if length < 4:
            raise RuntimeError(f"{path}: record of length {length} at byte {offset}")
        if record in (0x01, 0x05):
            data[offset + 4:offset + length] = bytes(length - 4)
        offset += length
    return bytes(data)


def gds_xor(path_a, path_b):
    """Count the polygons of the XOR of every layer of the two flattened top cells"""
    layouts = []
    for path in (path_a, path_b):
        layout = kdb.Layout()
        layout.read(path)
        layouts.append(layout)
    layers = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    differing = 0
    for layer, datatype in sorted(layers):
        regions = [kdb.Region(layout.top_cell().begin_shapes_rec(layout.layer(layer, datatype))) for layout in layouts]
        differing += (regions[0] ^ regions[1]).count()
    return differing, len(layers)


def main():
    parser = argparse.ArgumentParser(description="Compare two build folders of both levels")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--handoff", action="store_true", help="also compare build/handoff")
    arguments = parser.parse_args()
    failures = []
    compared = 0
    scratch = tempfile.mkdtemp(prefix="compare_builds_")

    def judge(label, same):
        nonlocal compared
        compared += 1
        print(f"{label}: {'same' if same else 'DIFFERENT'}", flush=True)
        if not same:
            failures.append(label)

    for level in LEVELS:
        # Compare each stage database by its DEF
        for stage in STAGES:
            paths = [os.path.join(root, level, stage + ".odb") for root in (arguments.first, arguments.second)]
            missing = [path for path in paths if not os.path.isfile(path)]
            if missing:
                failures.append(f"{level} {stage}.odb missing: {', '.join(missing)}")
                print(f"{level} {stage}.odb: MISSING {', '.join(missing)}", flush=True)
                continue
            defs = [write_def(path, os.path.join(scratch, f"{index}_{level}_{stage}.def")) for index, path in enumerate(paths)]
            judge(f"{level} {stage}.odb as DEF ({len(defs[0])} lines)", defs[0] == defs[1])

        # Compare netlists, parasitics and views as text
        names = TEXT_FILES + (LANE_VIEWS if level == "rvu_lane" else [])
        for name in names:
            paths = [os.path.join(root, level, name) for root in (arguments.first, arguments.second)]
            if not all(os.path.isfile(path) for path in paths):
                failures.append(f"{level} {name} missing")
                print(f"{level} {name}: MISSING", flush=True)
                continue
            judge(f"{level} {name} without *DATE", read_text(paths[0]) == read_text(paths[1]))

        # Compare the streamed layout with its dates masked, and by XOR
        paths = [os.path.join(root, level, "final.gds") for root in (arguments.first, arguments.second)]
        if not all(os.path.isfile(path) for path in paths):
            failures.append(f"{level} final.gds missing")
            print(f"{level} final.gds: MISSING", flush=True)
            continue
        judge(f"{level} final.gds with dates masked", gds_records(paths[0]) == gds_records(paths[1]))
        differing, layers = gds_xor(*paths)
        judge(f"{level} final.gds XOR ({differing} polygons over {layers} layers)", differing == 0)

    # Compare the hand-off folder file by file
    if arguments.handoff:
        roots = [os.path.join(root, "handoff") for root in (arguments.first, arguments.second)]
        listings = [sorted(os.path.relpath(os.path.join(folder, name), root)
                           for folder, _, names in os.walk(root) for name in names) for root in roots]
        if not listings[0] or listings[0] != listings[1]:
            failures.append("handoff file lists differ or are empty")
            print("handoff: file lists differ or are empty", flush=True)
        for name in listings[0]:
            if name not in listings[1]:
                continue
            paths = [os.path.join(root, name) for root in roots]
            if name.endswith(".gds"):
                judge(f"handoff {name} with dates masked", gds_records(paths[0]) == gds_records(paths[1]))
            else:
                judge(f"handoff {name} without *DATE", read_text(paths[0]) == read_text(paths[1]))

    if failures:
        missing = len(failures) - sum(1 for label in failures if not label.endswith("missing") and "missing:" not in label
                                      and "file lists" not in label)
        print(f"FAIL builds differ: {len(failures) - missing} of {compared} items compared differ and {missing} are missing, "
              f"such as {failures[0]}")
        return 1
    print(f"PASS builds identical: {compared} items")
    return 0


if __name__ == "__main__":
    sys.exit(main())
