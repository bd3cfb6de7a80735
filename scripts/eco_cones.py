#!/usr/bin/env python3
# Register cones of two netlists
import argparse
import collections
import os
import re
import shlex
import subprocess
import sys
import tempfile

sys.dont_write_bytecode = True
import netlist

DRIVE = re.compile(r"x\d*p?\d*[a-z]*$")
SYMMETRIC = re.compile(r"^(N?AND|N?OR|XN?OR)\d$|^MAJ$")
PORT = re.compile(r"^\s*(input|output)\s+logic\s*(\[(\d+):(\d+)\])?\s*(\w+)", re.M)
LOGIC_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE")


class Level:
    # One netlist with its drivers, cone sources and endpoints
    def __init__(self, path, cells, partition_ports, tag):
        print(f"reading {path}")
        modules = netlist.read_netlist(path)
        self.module = netlist.top_module(modules, "rvu_top", path)
        self.nets = netlist.NetMap(self.module)
        self.cells = cells
        self.tag = tag
        self.driver = {}
        self.logic = {}
        self.registers = set()
        self.endpoints = {}
        self.inputs = []

        # Collect the drivers of every net
        for name, direction in self.module.ports.items():
            for bit in self.port_bits(name):
                if direction == "input":
                    self.driver[self.nets.find(bit)] = ("port", bit)
                elif direction == "output":
                    self.endpoints[f"port {bit}"] = self.nets.find(bit)
        for instance in self.module.instances:
            directions = self.directions(instance, partition_ports)
            combinational = instance.name in self.logic
            for pin, bits in instance.pins.items():
                for position, net in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                    if net == "'const":
                        continue
                    root = self.nets.find(net)
                    if directions[pin] == "output":
                        if combinational:
                            self.driver[root] = ("cell", instance, pin)
                        else:
                            self.driver[root] = ("source", f"{instance.name}/{pin_bit}")
                    elif combinational:
                        self.inputs.append(root)
                    else:
                        self.endpoints[f"{instance.name}/{pin_bit}"] = root

    def port_bits(self, name):
        if name not in self.module.ranges:
            return [name]
        msb, lsb = self.module.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def directions(self, instance, partition_ports):
        # Tell the pins of a cell apart and sort the cell into logic or boundary
        if instance.cell_type == "rvu_lane":
            return {pin: partition_ports[pin] for pin in instance.pins}
        cell = netlist.lookup(self.cells, instance.cell_type)
        if cell is None:
            raise netlist.ParseError(f"unknown cell {instance.cell_type} ({instance.name})")
        if cell.is_flop:
            self.registers.add(instance.name)
        elif not (cell.is_latch or cell.is_clock_gate or instance.cell_type in netlist.MACRO_NAMES):
            self.logic[instance.name] = cell
        return {pin: cell.pins[pin] for pin in instance.pins}


class Structure:
    # Number every net by the logic that drives it, alike in both netlists
    def __init__(self):
        self.keys = {}

    def number(self, key):
        return self.keys.setdefault(key, len(self.keys))

    def hash_level(self, level):
        # Hash each net from its sources forward; buffers pass their input on
        level.hash = {}
        level.cone_cells = {}
        for endpoint, net in level.endpoints.items():
            self.hash_net(level, net)

    def hash_net(self, level, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in level.hash:
                stack.pop()
                continue
            driver = level.driver.get(current)
            if driver is None:
                level.hash[current] = self.number(("undriven", current))
                stack.pop()
                continue
            if driver[0] != "cell":
                level.hash[current] = self.number(driver)
                stack.pop()
                continue
            instance, output = driver[1], driver[2]
            inputs = self.input_nets(level, instance)
            waiting = [net for pin, net in inputs if net not in level.hash]
            if waiting:
                stack.extend(waiting)
                continue
            cell = level.logic[instance.name]
            if cell.buffer_kind() == "buffer":
                level.hash[current] = level.hash[inputs[0][1]]
            else:
                kind = DRIVE.sub("", netlist.CELL_SUFFIX.match(instance.cell_type).group("base"))
                pins = [(pin, level.hash[net]) for pin, net in inputs]
                if SYMMETRIC.match(kind):
                    pins = sorted(number for pin, number in pins)
                level.hash[current] = self.number(("cell", kind, output, tuple(pins)))
            stack.pop()

    @staticmethod
    def input_nets(level, instance):
        cell = level.logic[instance.name]
        nets = []
        for pin in sorted(instance.pins):
            if cell.pins[pin] == "input":
                for net in instance.pins[pin]:
                    nets.append((pin, net if net == "'const" else level.nets.find(net)))
        return [(pin, net) for pin, net in nets if net != "'const"]


def walk(level, net):
    # Return the logic cells behind one net and what they start from: registers, gates, macros, ports
    cells = set()
    found = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        driver = level.driver.get(current)
        if driver is None:
            found.add(("undriven", current))
        elif driver[0] != "cell":
            found.add(driver)
        else:
            cells.add(driver[1].name)
            for pin, input_net in Structure.input_nets(level, driver[1]):
                stack.append(input_net)
    return cells, found


def cone(level, net):
    return walk(level, net)[0]


def sources(level, net):
    return walk(level, net)[1]


def cell_numbers(level, cells):
    # Number the non-buffer cells of a cone by their output's structure
    numbers = collections.Counter()
    buffers = 0
    for name in cells:
        if level.logic[name].buffer_kind() == "buffer":
            buffers += 1
            continue
        instance = level.instance_by_name[name]
        for pin in level.logic[name].outputs():
            net = instance.pins[pin][0]
            numbers[level.hash[level.nets.find(net)]] += 1
    return numbers, buffers


def cut_module(level, module_name, endpoint, source_names):
    # Return one endpoint's logic as a module with its sources as inputs
    names = {}

    def net_name(net):
        driver = level.driver.get(net)
        if driver is None or driver[0] != "cell":
            key = driver if driver is not None else ("undriven", net)
            return source_names[key]
        if net not in names:
            names[net] = f"{level.tag}_{len(names)}"
        return names[net]

    lines = []
    for name in sorted(cone(level, level.endpoints[endpoint])):
        instance = level.instance_by_name[name]
        connections = []
        for pin, bits in sorted(instance.pins.items()):
            if len(bits) != 1 or bits[0] == "'const":
                raise netlist.ParseError(f"{name}: pin {pin} is not a single net")
            connections.append(f".{pin}({net_name(level.nets.find(bits[0]))})")
        lines.append(f"  {instance.cell_type} {level.tag}_cell_{len(lines)} ({', '.join(connections)});")
    lines.append(f"  assign endpoint = {net_name(level.endpoints[endpoint])};")
    inputs = sorted(set(name for name in source_names.values() if not name.startswith("1'b")))
    text = [f"module {module_name} ({', '.join(inputs + ['endpoint'])});"]
    text += [f"  input {name};" for name in inputs]
    text.append("  output endpoint;")
    text += [f"  wire {name};" for name in sorted(set(names.values()))]
    return "\n".join(text + lines + ["endmodule", ""])


def prove(base, patched, endpoints, work, ties):
    # Prove each endpoint's logic alike in both netlists, or show it differs
    # Each endpoint gets a pair of modules of its own, because equiv_make
    # would otherwise take one endpoint's gold value inside another's cone.
    cuts = os.path.join(work, "cuts.v")
    script = []
    for flavour in ("LVT", "RVT", "SLVT"):
        for group in LOGIC_GROUPS:
            date = "220122" if group == "INVBUF" else "211120"
            script.append("read_liberty " + os.path.join(netlist.LIB_DIR, f"asap7sc7p5t_{group}_{flavour}_SS_nldm_{date}.lib.gz"))
    script += [f"read_verilog {cuts}", "flatten"]
    with open(cuts, "w") as stream:
        for index, endpoint in enumerate(endpoints):
            source_names = {}
            for level in (base, patched):
                for key in sorted(sources(level, level.endpoints[endpoint]), key=str):
                    if key[0] == "source" and key[1] in ties:
                        source_names[key] = f"1'b{ties[key[1]]}"
                    source_names.setdefault(key, f"source_{len(source_names)}")
            stream.write(cut_module(base, f"base_{index}", endpoint, source_names))
            stream.write(cut_module(patched, f"patched_{index}", endpoint, source_names))
            script.append(f"equiv_make base_{index} patched_{index} equiv_{index}")
    script += ["equiv_simple", "tee -o " + os.path.join(work, "status.txt") + " equiv_status"]
    print(f"proving {len(endpoints)} endpoints with yosys equiv_simple")
    result = subprocess.run(["yosys", "-p", "; ".join(script)], capture_output=True, text=True)
    with open(os.path.join(work, "equiv.log"), "w") as stream:
        stream.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise RuntimeError(f"yosys failed, see {work}/equiv.log")
    with open(os.path.join(work, "status.txt")) as stream:
        status = stream.read()
    verdicts = re.findall(r"Found (\d+) \$equiv cells in equiv_(\d+):\s*Of those cells (\d+) are proven and (\d+) are unproven", status)
    if len(verdicts) != len(endpoints) or any(found != "1" for found, *rest in verdicts):
        raise RuntimeError(f"expected one $equiv cell for each of {len(endpoints)} endpoints, see {work}/status.txt")
    return {endpoints[int(index)] for found, index, proven, unproven in verdicts if unproven != "0"}


def register_of(endpoint):
    return endpoint.split("/")[0]


def main():
    parser = argparse.ArgumentParser(description="Registers whose next-state cone differs between two top netlists")
    parser.add_argument("--base", required=True, help="netlist of the base top")
    parser.add_argument("--patched", required=True, help="netlist of the patched top")
    parser.add_argument("--partition-rtl", default="rtl/rvu_lane.sv", help="RTL of the partition, for its pin directions")
    parser.add_argument("--output", help="report file (standard output if left out)")
    parser.add_argument("--work", help="folder to keep the proof's netlists and log in")
    parser.add_argument("--tie", action="append", default=[], metavar="PIN=VALUE",
                        help="hold a register output at 0 or 1 in the proof, such as 't3_entry[21]_reg/QN=0'")
    arguments = parser.parse_args()
    command = "python3 scripts/eco_cones.py " + " ".join(shlex.quote(argument) for argument in sys.argv[1:])
    ties = {}
    for tie in arguments.tie:
        pin, _, value = tie.rpartition("=")
        if not pin or value not in ("0", "1"):
            print(f"error: bad --tie {tie}")
            return 1
        ties[pin] = value

    try:
        with open(arguments.partition_rtl) as stream:
            partition_ports = {match.group(5): match.group(1) for match in PORT.finditer(stream.read())}
        if not partition_ports:
            raise netlist.ParseError(f"no ports in {arguments.partition_rtl}")
        cells = netlist.kit_cells()
        base = Level(arguments.base, cells, partition_ports, "b")
        patched = Level(arguments.patched, cells, partition_ports, "p")
    except (netlist.ParseError, OSError, KeyError) as error:
        print(f"error: {error}")
        print("FAIL cone comparison: input could not be read")
        return 1

    for label, level in (("base", base), ("patched", patched)):
        outputs = {driver[1] for driver in level.driver.values() if driver[0] == "source"}
        for pin in ties:
            if pin not in outputs:
                print(f"error: --tie {pin} names no register output of the {label} netlist")
                print("FAIL cone comparison: bad tie")
                return 1

    # Hash both netlists against one numbering
    structure = Structure()
    for level in (base, patched):
        level.instance_by_name = {instance.name: instance for instance in level.module.instances}
        structure.hash_level(level)
    print(f"hashed {len(base.endpoints)} and {len(patched.endpoints)} endpoints")

    # Compare the endpoints by name
    common = sorted(set(base.endpoints) & set(patched.endpoints))
    only_base = sorted(set(base.endpoints) - set(patched.endpoints))
    only_patched = sorted(set(patched.endpoints) - set(base.endpoints))
    changed = [endpoint for endpoint in common
               if base.hash[base.endpoints[endpoint]] != patched.hash[patched.endpoints[endpoint]]]
    print(f"{len(changed)} endpoints differ in structure")

    try:
        if arguments.work:
            os.makedirs(arguments.work, exist_ok=True)
            differing = prove(base, patched, changed, arguments.work, ties) if changed else set()
        else:
            with tempfile.TemporaryDirectory() as work:
                differing = prove(base, patched, changed, work, ties) if changed else set()
    except RuntimeError as error:
        print(f"error: {error}")
        print("FAIL cone comparison: the proof did not run")
        return 1
    functional = [endpoint for endpoint in changed if endpoint in differing]
    restructured = [endpoint for endpoint in changed if endpoint not in differing]

    # Count the cells of the changed cones
    def count(endpoints):
        cones = {}
        for level in (base, patched):
            cells = set()
            for endpoint in endpoints:
                cells |= cone(level, level.endpoints[endpoint])
            cones[level.tag] = (cells, *cell_numbers(level, cells))
        base_numbers, patched_numbers = cones["b"][1], cones["p"][1]
        added = sum((patched_numbers - base_numbers).values())
        removed = sum((base_numbers - patched_numbers).values())
        return cones, added, removed

    lines = [f"# Written by {command}"]
    lines.append(f"base netlist     {arguments.base}")
    lines.append(f"patched netlist  {arguments.patched}")
    lines.append("")
    lines.append("Endpoints are the inputs of every flop, clock gate, macro and partition and")
    lines.append("every output port. A cone is the logic back to the nearest flop, gate, macro,")
    lines.append("partition or input port. Cells are matched by function and inputs, with drive")
    lines.append("strength, threshold flavour and buffers left out. Each endpoint whose cone")
    lines.append("differs is then proven alike or shown to differ (yosys equiv_simple).")
    for pin, value in sorted(ties.items()):
        lines.append(f"held at {value} in the proof: {pin}")
    lines.append("")
    base_flops = base.registers
    patched_flops = patched.registers
    lines.append(f"flops              base {len(base_flops)}, patched {len(patched_flops)}")
    lines.append(f"flops added        {len(patched_flops - base_flops)}")
    lines.append(f"flops removed      {len(base_flops - patched_flops)}")
    for name in sorted(patched_flops - base_flops):
        lines.append(f"  added    {name}")
    for name in sorted(base_flops - patched_flops):
        lines.append(f"  removed  {name}")
    lines.append(f"endpoints          base {len(base.endpoints)}, patched {len(patched.endpoints)}, "
                 f"{len(only_base)} only in base, {len(only_patched)} only in patched")
    for endpoint in only_base:
        lines.append(f"  only in base     {endpoint}")
    for endpoint in only_patched:
        lines.append(f"  only in patched  {endpoint}")
    lines.append(f"endpoints whose cone differs in structure  {len(changed)}")
    lines.append(f"  of which the function differs            {len(functional)}")
    lines.append(f"  of which the function is proven alike    {len(restructured)}")
    lines.append("")

    for title, endpoints in (("Function differs", functional), ("Restructured, function proven alike", restructured)):
        cones, added, removed = count(endpoints)
        registers = collections.OrderedDict()
        for endpoint in endpoints:
            registers.setdefault(register_of(endpoint), []).append(endpoint)
        lines.append(f"{title}: {len(endpoints)} endpoints of {len(registers)} registers, ports or cells")
        if endpoints is functional:
            lines.append(f"  {'endpoint':<44} {'cone cells, base':>16} {'patched':>8}")
            for endpoint in endpoints:
                sizes = [len(cone(level, level.endpoints[endpoint])) for level in (base, patched)]
                lines.append(f"  {endpoint:<44} {sizes[0]:16d} {sizes[1]:8d}")
        else:
            units = collections.Counter(re.split(r"[.\[/]", register)[0] for register in registers)
            for unit, number in sorted(units.items()):
                lines.append(f"  {unit:<44} {number:5d}")
        base_cells, _, base_buffers = cones["b"]
        patched_cells, _, patched_buffers = cones["p"]
        lines.append(f"  cells of these cones together: base {len(base_cells)} ({base_buffers} buffers), "
                     f"patched {len(patched_cells)} ({patched_buffers} buffers)")
        lines.append(f"  logic cells without a match: {added} in the patched cones, {removed} in the base cones")
        lines.append("")

    text = "\n".join(lines).rstrip() + "\n"
    if arguments.output:
        with open(arguments.output, "w") as stream:
            stream.write(text)
        print(f"wrote {arguments.output}")
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
