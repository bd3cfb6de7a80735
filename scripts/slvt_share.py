#!/usr/bin/env python3
# SLVT cell share
import argparse
import collections
import re
import sys

sys.dont_write_bytecode = True
import netlist

TARGET_PCT = 32.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count_level(path, module_name, partition):
    # Count standard cells by threshold flavour, leaving out taps, fill and decaps
    print(f"reading {path}")
    modules = netlist.read_netlist(path)
    module = netlist.top_module(modules, module_name, path)
    flavours = collections.Counter()
    spares = collections.Counter()
    physical = 0
    partitions = 0
    for instance in module.instances:
        match = netlist.CELL_SUFFIX.match(instance.cell_type)
        if match:
            if PHYSICAL.match(match.group("base")):
                physical += 1
            elif netlist.is_spare(instance):
                spares[match.group("flavour")] += 1
            else:
                flavours[match.group("flavour")] += 1
        elif instance.cell_type == partition:
            partitions += 1
        elif instance.cell_type not in netlist.MACRO_NAMES:
            raise netlist.ParseError(f"{path}: unknown cell {instance.cell_type} ({instance.name})")
    return flavours, physical, partitions, spares


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells")
    parser.add_argument("--lane", default="build/rvu_lane/synth.v", help="netlist of the lane partition")
    parser.add_argument("--top", default="build/rvu_top/synth.v", help="netlist of the top level")
    parser.add_argument("--target", type=float, default=TARGET_PCT, help="largest share in percent")
    arguments = parser.parse_args()

    try:
        lane = count_level(arguments.lane, "rvu_lane", None)
        top = count_level(arguments.top, "rvu_top", "rvu_lane")
    except (netlist.ParseError, OSError, ValueError) as error:
        print(f"error: {error}")
        print("FAIL SLVT share: input could not be read")
        return 1

    partitions = top[2]
    total = collections.Counter()
    for flavour, count in top[0].items():
        total[flavour] += count
    for flavour, count in lane[0].items():
        total[flavour] += partitions * count
    spares = collections.Counter()
    for flavour, count in top[3].items():
        spares[flavour] += count
    for flavour, count in lane[3].items():
        spares[flavour] += partitions * count

    print()
    print("Taps, fill and decap cells are left out; tie cells and clock gates count.")
    print(f"{'level':<28} {'cells':>8} {'LVT':>7} {'RVT':>7} {'SLVT':>7} {'SLVT %':>7} {'left out':>9}")
    rows = [("rvu_lane", lane[0], lane[1]), ("rvu_top own", top[0], top[1]),
            (f"total, {partitions} partitions", total, top[1] + partitions * lane[1])]
    shares = {}
    for label, flavours, physical in rows:
        cells = sum(flavours.values())
        shares[label] = 100.0 * flavours["SL"] / cells if cells else 0.0
        print(f"{label:<28} {cells:8d} {flavours['L']:7d} {flavours['R']:7d} {flavours['SL']:7d} "
              f"{shares[label]:7.1f} {physical:9d}")
        if flavours["SRAM"]:
            print(f"{label}: {flavours['SRAM']} cells of the SRAM flavour are counted as non-SLVT")

    # Report the spares apart, outside the share
    print()
    print(f"Spare cells (names beginning {netlist.SPARE_PREFIX}) are left out of the cells and the share above.")
    print(f"{'spares':<28} {'cells':>8} {'LVT':>7} {'RVT':>7} {'SLVT':>7}")
    for label, flavours in (("rvu_lane", lane[3]), ("rvu_top own", top[3]), (f"total, {partitions} partitions", spares)):
        print(f"{label:<28} {sum(flavours.values()):8d} {flavours['L']:7d} {flavours['R']:7d} {flavours['SL']:7d}")

    total_share = shares[rows[2][0]]
    failures = []
    if partitions != 4:
        failures.append(f"the top holds {partitions} partitions, not 4")
    if not sum(lane[0].values()) or not sum(top[0].values()):
        failures.append("a level has no standard cells")
    for label, _, _ in rows:
        if shares[label] > arguments.target:
            failures.append(f"{label} at {shares[label]:.1f}%")
    if failures:
        print(f"FAIL SLVT share {total_share:.1f}% (target at most {arguments.target:.0f}%): " + ", ".join(failures))
        return 1
    print(f"PASS SLVT share {total_share:.1f}% (target at most {arguments.target:.0f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
