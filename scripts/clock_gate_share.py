#!/usr/bin/env python3
# Clock-gated flop share
import argparse
import collections
import sys

sys.dont_write_bytecode = True
import netlist

TARGET_PCT = 90.0


def trace_level(path, module_name, cells, partition):
    # Trace each flop's clock pin back to a clock gate, a port or other logic
    print(f"reading {path}")
    modules = netlist.read_netlist(path)
    module = netlist.top_module(modules, module_name, path)
    nets = netlist.NetMap(module)

    drivers = {}
    for name, direction in module.ports.items():
        if direction == "input":
            bits = module.ranges.get(name)
            if bits is None:
                drivers[nets.find(name)] = ("port", name)
            else:
                step = -1 if bits[0] >= bits[1] else 1
                for i in range(bits[0], bits[1] + step, step):
                    drivers[nets.find(f"{name}[{i}]")] = ("port", f"{name}[{i}]")
    drivers[nets.find("'const")] = ("constant", "'const")

    flops = []
    partitions = 0
    spare_gates = []
    for instance in module.instances:
        if instance.cell_type == partition:
            partitions += 1
            continue
        cell = netlist.lookup(cells, instance.cell_type)
        if cell is None:
            if instance.pins:
                raise netlist.ParseError(f"{path}: no Liberty for cell {instance.cell_type} ({instance.name})")
            continue
        for pin in cell.outputs():
            for bit in instance.pins.get(pin, []):
                drivers[nets.find(bit)] = ("cell", instance, cell, pin)
        if cell.is_flop:
            flops.append((instance, cell))
        if cell.is_clock_gate and netlist.is_spare(instance):
            spare_gates.append(instance.name)

    counts = {"flops": 0, "gated": 0, "spare_flops": 0, "spare_gated": 0, "spare_gates": len(spare_gates),
              "partitions": partitions}
    roots = collections.Counter()
    spare_roots = collections.Counter()
    behind_spare_gates = collections.Counter()
    examples = {}
    for instance, cell in flops:
        if len(cell.clock_pins) != 1 or cell.clock_pins[0] not in instance.pins:
            raise netlist.ParseError(f"{path}: flop {instance.name} has no single connected clock pin")
        net = instance.pins[cell.clock_pins[0]][0]
        stages = 0
        while True:
            driver = drivers.get(nets.find(net))
            if driver is None:
                raise netlist.ParseError(f"{path}: clock net {net} of {instance.name} has no driver")
            if driver[0] != "cell":
                root = f"{driver[0]} {driver[1]}"
                break
            _, source, source_cell, _ = driver
            if source_cell.is_clock_gate:
                root = "gate"
                if netlist.is_spare(source):
                    behind_spare_gates[source.name] += 1
                break
            kind = source_cell.buffer_kind()
            if kind is None:
                root = f"logic {source.cell_type}"
                break
            net = source.pins[source_cell.inputs()[0]][0]
            stages += 1
            if stages > 1000:
                raise netlist.ParseError(f"{path}: clock loop behind {instance.name}")

        # Keep the spare flops out of the share, counted apart
        spare = netlist.is_spare(instance)
        prefix = "spare_" if spare else ""
        counts[prefix + "flops"] += 1
        if root == "gate":
            counts[prefix + "gated"] += 1
        else:
            (spare_roots if spare else roots)[root] += 1
            examples.setdefault((spare, root), instance.name)
    return counts, roots, spare_roots, examples, behind_spare_gates


def share(gated, flops):
    return 100.0 * gated / flops if flops else 0.0


def main():
    parser = argparse.ArgumentParser(description="Share of flops behind at least one clock gate")
    parser.add_argument("--lane", default="build/rvu_lane/synth.v", help="netlist of the lane partition")
    parser.add_argument("--top", default="build/rvu_top/synth.v", help="netlist of the top level")
    parser.add_argument("--target", type=float, default=TARGET_PCT, help="least share in percent")
    arguments = parser.parse_args()

    try:
        print("reading the kit's Liberty")
        cells = netlist.kit_cells()
        lane = trace_level(arguments.lane, "rvu_lane", cells, None)
        top = trace_level(arguments.top, "rvu_top", cells, "rvu_lane")
    except (netlist.ParseError, OSError, ValueError) as error:
        print(f"error: {error}")
        print("FAIL clock-gated flop share: input could not be read")
        return 1

    print()
    print(f"{'level':<28} {'flops':>8} {'gated':>8} {'share %':>8}")
    rows = [("rvu_lane", lane), ("rvu_top own", top)]
    for label, (counts, _, _, _, _) in rows:
        print(f"{label:<28} {counts['flops']:8d} {counts['gated']:8d} {share(counts['gated'], counts['flops']):8.1f}")
    partitions = top[0]["partitions"]
    totals = {key: top[0][key] + partitions * lane[0][key]
              for key in ("flops", "gated", "spare_flops", "spare_gated", "spare_gates")}
    total = share(totals["gated"], totals["flops"])
    print(f"{f'total, {partitions} partitions':<28} {totals['flops']:8d} {totals['gated']:8d} {total:8.1f}")

    # Report the spares apart from the share
    print()
    print(f"Spare cells (names beginning {netlist.SPARE_PREFIX}) are left out of the share. Spare flops are traced")
    print("like the others, and a spare clock gate must clock no flop.")
    print(f"{'spares':<28} {'flops':>8} {'gated':>8} {'gates':>8}  (gates: spare clock gates)")
    for label, counts in (("rvu_lane", lane[0]), ("rvu_top own", top[0]), (f"total, {partitions} partitions", totals)):
        print(f"{label:<28} {counts['spare_flops']:8d} {counts['spare_gated']:8d} {counts['spare_gates']:8d}")

    for label, (_, roots, spare_roots, examples, _) in rows:
        for root, count in roots.most_common():
            print(f"{label}: {count} flops clocked from {root} without a gate, such as {examples[(False, root)]}")
        for root, count in spare_roots.most_common():
            print(f"{label}: {count} spare flops clocked from {root} without a gate, such as {examples[(True, root)]}")

    failures = []
    if partitions != 4:
        failures.append(f"the top holds {partitions} partitions, not 4")
    if lane[0]["flops"] == 0 or top[0]["flops"] == 0:
        failures.append("a level has no flops")
    for label, (_, _, _, _, behind_spare_gates) in rows:
        for gate, count in behind_spare_gates.items():
            print(f"{label}: spare clock gate {gate} clocks {count} flops")
            failures.append(f"{label} spare clock gate {gate} clocks {count} flops")
    if total < arguments.target:
        failures.append(f"total at {total:.1f}%")
    if failures:
        print(f"FAIL clock-gated flop share {total:.1f}% (target at least {arguments.target:.0f}%): " + ", ".join(failures))
        return 1
    print(f"PASS clock-gated flop share {total:.1f}% (target at least {arguments.target:.0f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
