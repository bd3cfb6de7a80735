#!/usr/bin/env python3
# Scan enable at every scan flop
import argparse
import sys

sys.dont_write_bytecode = True
import netlist

PARTITION = "rvu_lane"
SCAN_ENABLE = "scan_en"


def drivers_of(module, cells, nets):
    # Map each net to the instance and pin that drive it
    drivers = {}
    for instance in module.instances:
        cell = netlist.lookup(cells, instance.cell_type)
        if cell is None:
            continue
        for pin, bits in instance.pins.items():
            if cell.pins.get(pin) == "output":
                for bit in bits:
                    drivers[nets.find(bit)] = (instance, cell)
    return drivers


def source_of(bit, drivers, nets, cells, input_ports):
    # Follow a net back through buffers to the port or cell that drives it
    net = nets.find(bit)
    for _ in range(64):
        if net in input_ports:
            return ("port", input_ports[net])
        if net not in drivers:
            return ("undriven", net)
        instance, cell = drivers[net]
        kind = cell.buffer_kind()
        if kind != "buffer":
            return ("cell", f"{instance.name} ({instance.cell_type})")
        net = nets.find(instance.pins[cell.inputs()[0]][0])
    return ("loop", net)


def check_level(path, module_name, cells):
    # Trace the scan enable pin of every scan flop and partition to its source
    print(f"reading {path}")
    modules = netlist.read_netlist(path)
    module = netlist.top_module(modules, module_name, path)
    nets = netlist.NetMap(module)
    drivers = drivers_of(module, cells, nets)
    input_ports = {}
    for name, kind in module.ports.items():
        if kind != "input":
            continue
        if name in module.ranges:
            msb, lsb = module.ranges[name]
            step = -1 if msb >= lsb else 1
            for index in range(msb, lsb + step, step):
                input_ports[nets.find(f"{name}[{index}]")] = f"{name}[{index}]"
        else:
            input_ports[nets.find(name)] = name
    if SCAN_ENABLE not in input_ports.values():
        raise netlist.ParseError(f"{path}: no input port {SCAN_ENABLE}")
    loads = loaded_nets(module, cells, nets)
    checked = 0
    wrong = []
    gates = 0
    spare_flops = 0
    spare_gates = []
    for instance in module.instances:
        cell = netlist.lookup(cells, instance.cell_type)
        if instance.cell_type.startswith("SDF"):
            pin = "SE"
        elif cell is not None and cell.is_clock_gate and "SE" in cell.pins:
            pin = "SE"
            gates += 1
        elif instance.cell_type == PARTITION:
            pin = SCAN_ENABLE
        else:
            continue
        if pin not in instance.pins or len(instance.pins[pin]) != 1:
            wrong.append(f"{instance.name} has no {pin} connection")
            continue
        source = source_of(instance.pins[pin][0], drivers, nets, cells, input_ports)
        checked += 1
        spare = netlist.is_spare(instance)
        if spare and instance.cell_type.startswith("SDF"):
            spare_flops += 1

        # Accept a tied-low test enable on a spare clock gate that drives nothing
        # Its clock output is open, so no register can see it, and an ECO that
        # takes the gate into use must move SE onto scan_en, which this check
        # then demands.
        if spare and cell is not None and cell.is_clock_gate and tied_low(source) and not any(
                nets.find(bit) in loads for bit in instance.pins.get(cell.gate_output_pin or "GCLK", [])):
            spare_gates.append(instance.name)
            continue
        if source != ("port", SCAN_ENABLE):
            wrong.append(f"{instance.name}/{pin} is driven from {source[0]} {source[1]}")
    print(f"{module_name}: {checked} scan enable pins traced ({gates} at clock gates), {len(wrong)} not driven from {SCAN_ENABLE} through buffers")
    print(f"{module_name}: spare scan flops {spare_flops}, traced like the others; "
          f"spare clock gates with SE tied low and GCLK open {len(spare_gates)}, accepted")
    for line in wrong[:10]:
        print(f"  {line}")
    return checked, wrong


def loaded_nets(module, cells, nets):
    # Collect the nets that reach a cell input, a partition or an output port
    loads = set()
    for instance in module.instances:
        cell = netlist.lookup(cells, instance.cell_type)
        for pin, bits in instance.pins.items():
            if cell is None or cell.pins.get(pin) != "output":
                loads.update(nets.find(bit) for bit in bits)
    for name, kind in module.ports.items():
        if kind == "output":
            if name in module.ranges:
                msb, lsb = module.ranges[name]
                step = -1 if msb >= lsb else 1
                loads.update(nets.find(f"{name}[{index}]") for index in range(msb, lsb + step, step))
            else:
                loads.add(nets.find(name))
    return loads


def tied_low(source):
    return source[0] == "cell" and source[1].split("(")[-1].startswith("TIELO")


def main():
    parser = argparse.ArgumentParser(description="Every scan enable pin is driven from scan_en through buffers alone")
    parser.add_argument("--lane", default="build/rvu_lane/final.v", help="final netlist of the partition")
    parser.add_argument("--top", default="build/rvu_top/final.v", help="final netlist of the top level")
    arguments = parser.parse_args()
    try:
        cells = netlist.kit_cells()
        failures = []
        for path, name in ((arguments.lane, "rvu_lane"), (arguments.top, "rvu_top")):
            checked, wrong = check_level(path, name, cells)
            if not checked:
                failures.append(f"{name}: no scan flop found")
            if wrong:
                failures.append(f"{name}: {len(wrong)} scan enable pins not driven from {SCAN_ENABLE}")
    except netlist.ParseError as error:
        print(f"FAIL scan enable: {error}")
        return 1
    if failures:
        print(f"FAIL scan enable: {'; '.join(failures)}")
        return 1
    print(f"PASS scan enable: every scan flop, clock gate and partition takes {SCAN_ENABLE} through buffers alone, "
          "spare clock gates with an open output aside, so no scan input reaches a register while it is held at 0")
    return 0


if __name__ == "__main__":
    sys.exit(main())
