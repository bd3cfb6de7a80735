# Tables of the integration notes from the final databases
import argparse
import collections
import os
import re
import sys
import time

import odb

EDGES = ("west", "south", "east", "north")
TABLES = ("clock", "pin", "grid", "bump", "scan", "budget")


class CheckError(Exception):
    pass


def written(path):
    return time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path)))


def need(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing {path}")
    return path


def read_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, need(path))
    block = database.getChip().getBlock()
    if block is None:
        raise CheckError(f"{path} holds no block")
    return database, block


def list_table(widths, header, rows):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}".rstrip())
        lines += [f"     - {cell}".rstrip() for cell in row[1:]]
    return lines


def bit_ranges(bits):
    # Join consecutive bits into ranges, highest first
    bits = sorted(bits, reverse=True)
    ranges = []
    start = previous = bits[0]
    for bit in bits[1:]:
        if bit != previous - 1:
            ranges.append((start, previous))
            start = bit
        previous = bit
    ranges.append((start, previous))
    return ", ".join(f"{high}" if high == low else f"{high}:{low}" for high, low in ranges)


def pin_table(path):
    # List each port's pins by edge and layer, in order along the edge
    _, block = read_block(path)
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    groups = collections.defaultdict(list)
    supplies = collections.Counter()
    for bterm in block.getBTerms():
        name = bterm.getName()
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            raise CheckError(f"{path}: port {name} has no pin shape")
        if bterm.getSigType() in ("POWER", "GROUND"):
            for box in boxes:
                supplies[(name, box.getTechLayer().getName())] += 1
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        for box in boxes:
            if box.xMin() <= die.xMin():
                edge = "west"
            elif box.xMax() >= die.xMax():
                edge = "east"
            elif box.yMin() <= die.yMin():
                edge = "south"
            elif box.yMax() >= die.yMax():
                edge = "north"
            else:
                raise CheckError(f"{path}: a pin of {name} lies on no edge")
            along = (box.yMin() + box.yMax()) / 2 if edge in ("west", "east") else (box.xMin() + box.xMax()) / 2
            groups[(edge, box.getTechLayer().getName(), base, bterm.getIoType().lower())].append((bit, along / dbu))
    rows = []
    for (edge, layer, base, direction), pins in groups.items():
        bits = [bit for bit, _ in pins]
        port = f"``{base}``" if bits == [None] else f"``{base}[{bit_ranges(bits)}]``"
        positions = [along for _, along in pins]
        rows.append((EDGES.index(edge), min(positions),
                     [edge, layer, port, direction, len(pins), f"{min(positions):.3f}", f"{max(positions):.3f}"]))
    rows = [row for _, _, row in sorted(rows)]
    for (name, layer), count in sorted(supplies.items()):
        rows.append(["area", layer, f"``{name}``", "supply", count, "", ""])
    lines = [f"``{block.getName()}`` is {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um "
             f"(``{path}``, {written(path)}).", ""]
    lines += list_table((10, 8, 34, 8, 8, 16, 16),
                        ["Edge", "Layer", "Port", "Dir", "Pins", "First (um)", "Last (um)"], rows)
    print(f"pins: {block.getName()} has {sum(len(pins) for pins in groups.values())} signal pins in {len(rows)} rows")
    return lines


def grid_table(path):
    # List the straps of each supply layer with their width and pitch
    _, block = read_block(path)
    dbu = block.getDbUnitsPerMicron()
    straps = collections.defaultdict(list)
    for net in block.getNets():
        if not net.isSpecial() or net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    continue
                horizontal = box.getDX() > box.getDY()
                centre = (box.yMin() + box.yMax()) if horizontal else (box.xMin() + box.xMax())
                span = (box.xMin(), box.xMax()) if horizontal else (box.yMin(), box.yMax())
                key = (box.getTechLayer().getNumber(), box.getTechLayer().getName(),
                       "horizontal" if horizontal else "vertical", min(box.getDX(), box.getDY()) / dbu)
                straps[key].append((net.getName(), tuple(round(end / dbu) for end in span), centre / (2.0 * dbu)))
    if not straps:
        raise CheckError(f"{path} has no supply straps")
    rows = []
    for (_, layer, direction, width), shapes in sorted(straps.items()):
        # Leave out the short pads that the via stacks leave on the layers between
        if max(span[1] - span[0] for _, span, _ in shapes) < 2:
            print(f"grid: {block.getName()} {layer} holds only via pads")
            continue

        # Take the usual step between a rail's straps in each region that they span
        regions = collections.defaultdict(set)
        tracks = collections.defaultdict(set)
        for rail, span, centre in shapes:
            regions[(rail, span)].add(round(centre, 3))
            tracks[rail].add(round(centre, 3))
        pitches = set()
        for centres in regions.values():
            centres = sorted(centres)
            steps = collections.Counter(round(b - a, 3) for a, b in zip(centres, centres[1:]))
            if len(centres) >= 8:
                pitches.add(steps.most_common(1)[0][0])
        rows.append([layer, direction, f"{width:.3f}", ", ".join(f"{pitch:.3f}" for pitch in sorted(pitches)),
                     len(tracks["VDD"]), len(tracks["VSS"])])
    lines = [f"``{block.getName()}`` (``{path}``, {written(path)}):", ""]
    lines += list_table((10, 14, 12, 20, 12, 12),
                        ["Layer", "Direction", "Width (um)", "Pitch of a rail (um)", "VDD tracks", "VSS tracks"], rows)
    print(f"grid: {block.getName()} has supply straps on {len(rows)} layer and width pairs")
    return lines


def bump_table(bumps_path, config_path):
    # Summarize the bump array of each rail and its source points in sign-off
    bumps = collections.defaultdict(list)
    with open(need(bumps_path)) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 3 or fields[0] not in ("VDD", "VSS"):
                raise CheckError(f"{bumps_path}:{number}: cannot read '{line.strip()}'")
            bumps[fields[0]].append((float(fields[1]), float(fields[2])))
    with open(need(config_path)) as stream:
        config = stream.read()
    rows = []
    for rail in ("VDD", "VSS"):
        if not bumps[rail]:
            raise CheckError(f"{bumps_path} lists no {rail} bump")
        block = re.search(rf"^sources\.{rail} = \[(.*?)^\]", config, re.M | re.S)
        if not block:
            raise CheckError(f"{config_path} has no sources.{rail}")
        spread = []
        for values in (sorted({x for x, _ in bumps[rail]}), sorted({y for _, y in bumps[rail]})):
            pitch = (values[-1] - values[0]) / (len(values) - 1) if len(values) > 1 else 0.0
            spread.append(f"{len(values)} from {values[0]:.3f} to {values[-1]:.3f}, pitch {pitch:.3f}")
        rows.append([rail, len(bumps[rail]), spread[0], spread[1], block.group(1).count("[")])
    lines = [f"From ``{bumps_path}`` ({written(bumps_path)}) and ``{config_path}``:", ""]
    lines += list_table((8, 8, 30, 30, 24), ["Rail", "Bumps", "Columns at x (um)", "Rows at y (um)",
                                             "Source points in sign-off"], rows)
    print(f"bumps: {len(bumps['VDD'])} VDD and {len(bumps['VSS'])} VSS")
    return lines


def scan_table(path):
    # Group the chains of the top by clock, length, inversion and level
    groups = collections.defaultdict(list)
    with open(need(path)) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 6 or fields[3] not in ("yes", "no"):
                raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
            chain, clock, length, inverted, first = int(fields[0]), fields[1], int(fields[2]), fields[3], fields[4]
            owner = first.split("/")[0] if "/" in first else "rvu_top"
            level = "partitions" if owner.startswith("u_lane") else "rvu_top"
            groups[(level, clock, length, inverted)].append(chain)
    if not groups:
        raise CheckError(f"{path} lists no chain")
    rows = []
    for (level, clock, length, inverted), chains in sorted(groups.items(), key=lambda item: min(item[1])):
        where = "``u_lane<k>`` for bits 4k to 4k+3" if level == "partitions" else "the top's own flops"
        rows.append([", ".join(str(chain) for chain in sorted(chains)), clock, length, inverted, where])
    lines = [f"From ``{path}`` ({written(path)}):", ""]
    lines += list_table((30, 10, 10, 12, 38), ["Chains", "Clock", "Flops", "Inverted", "Through"], rows)
    print(f"scan: {sum(len(chains) for chains in groups.values())} chains")
    return lines


def arrival_table(path, odb):
    # Take the clock arrival at the top's own registers from the routed timing report
    rows = []
    with open(need(path)) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 8 and fields[2] == "registers":
                clock, corner, _, count, earliest, mean, latest, _ = fields
                rows.append([f"``{clock}``", corner, f"{int(count):,}", earliest, mean, latest])
    if not rows:
        raise CheckError(f"{path} gives no clock arrival at the registers")
    source = f"From ``{path}`` ({written(path)})"
    if os.path.getmtime(path) < os.path.getmtime(need(odb)):
        source += f", which is older than ``{odb}`` ({written(odb)}); run ``make top-timing`` and this script again"
        print(f"clocks: warning, {path} is older than {odb}")
    lines = [source + ":", ""]
    lines += list_table((14, 14, 18, 18, 18, 18),
                        ["Clock", "Corner", "Registers", "Earliest (ps)", "Mean (ps)", "Latest (ps)"], rows)
    print(f"clocks: {len(rows)} rows of clock arrival")
    return lines


BUDGET_ROWS = (
    ("req_addr", "``req_addr``", "latest", "SS", "latest arrival"),
    ("req_addr", "``req_addr``", "earliest", "FF", "earliest arrival"),
    ("req_op", "``req_op``", "latest", "SS", "latest arrival"),
    ("req_op", "``req_op``", "earliest", "FF", "earliest arrival"),
    ("req_operand", "``req_operand``", "latest", "SS", "latest arrival"),
    ("req_operand", "``req_operand``", "earliest", "FF", "earliest arrival"),
    ("req_pkt_operand", "``req_pkt_operand``", "latest", "SS", "latest arrival"),
    ("req_pkt_operand", "``req_pkt_operand``", "earliest", "FF", "earliest arrival"),
    ("req_cond", "``req_cond``", "latest", "SS", "latest arrival"),
    ("req_cond", "``req_cond``", "earliest", "FF", "earliest arrival"),
    ("req_valid", "``req_valid``", "latest", "SS", "latest arrival"),
    ("req_valid", "``req_valid``", "earliest", "FF", "earliest arrival"),
    ("gate_enables", "``clk_en``, ``rst_n``", "latest", "SS", "latest arrival"),
    ("gate_enables", "``clk_en``, ``rst_n``", "earliest", "FF", "earliest arrival"),
    ("scan_inputs", "``scan_in``", "latest", "SS", "latest arrival"),
    ("scan_inputs", "``scan_in``", "earliest", "FF", "earliest arrival"),
    ("rsp_value", "``rsp_value``", "top_need", "SS", "top's need"),
    ("rsp_value", "``rsp_value``", "partition_latest", "SS", "partition's latest arrival, shown"),
    ("rsp_value", "``rsp_value``", "top_hold_required", "FF", "top's hold required time"),
    ("rsp_value", "``rsp_value``", "partition_earliest", "FF", "partition's earliest arrival, shown"),
    ("rsp_status", "``rsp_status``", "top_need", "SS", "top's need"),
    ("rsp_status", "``rsp_status``", "top_hold_required", "FF", "top's hold required time"),
    ("rsp_valid", "``rsp_valid``", "top_need", "SS", "top's need"),
    ("rsp_valid", "``rsp_valid``", "top_hold_required", "FF", "top's hold required time"),
)


def budget_table(flat_dir, mode):
    # Set the partition pins against their budgets from the flat timing summaries
    figures = {}
    references = collections.defaultdict(dict)
    sources = []
    for corner in ("SS", "FF"):
        path = need(os.path.join(flat_dir, f"rvu_top_{mode}_{corner}.summary"))
        sources.append(f"``{path}`` ({written(path)})")
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if fields and fields[0] == "reference" and len(fields) == 3:
                    references[corner][fields[1]] = float(fields[2])
                elif fields and fields[0] in ("budget", "budget_partition") and len(fields) == 8:
                    partition, group, figure, value, relation, limit, pin = fields[1:]
                    figures[(group, figure, partition)] = (float(value), relation, float(limit), pin)
                elif fields and fields[0] == "budget_skipped" and len(fields) == 6:
                    figures[(fields[2], fields[3], fields[1])] = (None, fields[4], float(fields[5]), "")
    partitions = [f"u_lane{k}" for k in range(4)]
    rows = []
    for corner in ("SS", "FF"):
        if sorted(references[corner]) != partitions:
            raise CheckError(f"the {mode} {corner} summary gives no mean clock arrival of every partition")
        rows.append(["", "mean clock arrival at the registers", corner, "",
                     *[f"{references[corner][partition]:.1f}" for partition in partitions], ""])
    for group, pins, figure, corner, label in BUDGET_ROWS:
        cells = []
        worst = None
        for partition in partitions:
            if (group, figure, partition) not in figures:
                raise CheckError(f"the {mode} {corner} summary has no {figure} figure of {group} at {partition}")
            value, relation, limit, pin = figures[(group, figure, partition)]
            budget = f"{'at most' if relation == '<=' else 'at least'} {limit:.0f}"
            if value is None:
                cells.append("not timed")
                continue
            margin = limit - value if relation == "<=" else value - limit
            shown = figure.startswith("partition_")
            cells.append(f"{value:.1f}" if margin >= 0 or shown else f"**{value:.1f}**")
            if worst is None or margin < worst[0]:
                worst = (margin, budget, pin)
        if worst is not None:
            budget = worst[1]
        rows.append([pins, label, corner, budget, *cells, f"``{worst[2]}``" if worst else ""])
    lines = [f"From {' and '.join(sources)}, written by ``scripts/flat_timing.sh``, in ps from each "
             f"partition's mean clock arrival (the first two rows from the clock pin). Figures of the top "
             f"that miss their budget are in bold. The partition's own side, marked shown, is judged by its "
             f"sign-off in the frame of its constraints.", ""]
    lines += list_table((14, 16, 7, 10, 8, 8, 8, 8, 21),
                        ["Pins", "Figure", "Corner", "Budget", *[f"``{name}``" for name in partitions],
                         "Worst pin"], rows)
    print(f"budgets: {len(BUDGET_ROWS)} figures of {mode} mode for {len(partitions)} partitions")
    return lines


def replace(text, name, lines):
    begin = f".. Generated {name} table begins: scripts/integration_tables.py, do not edit by hand."
    end = f".. Generated {name} table ends."
    if text.count(begin) != 1 or text.count(end) != 1 or text.index(begin) > text.index(end):
        raise CheckError(f"no single {name} table between its markers")
    head, rest = text.split(begin)
    return head + "\n".join([begin, ""] + lines + ["", end]) + rest.split(end)[1]


def main():
    parser = argparse.ArgumentParser(description="Tables of the integration notes")
    parser.add_argument("--top-odb", default="build/rvu_top/final.odb")
    parser.add_argument("--lane-odb", default="build/rvu_lane/final.odb")
    parser.add_argument("--bumps", default="build/rvu_top/reports/bumps.txt")
    parser.add_argument("--config", default="signoff/rvu_top.toml")
    parser.add_argument("--chains", default="build/rvu_top/reports/scan_chains.txt")
    parser.add_argument("--timing", default="build/rvu_top/reports/final_timing_func.txt")
    parser.add_argument("--flat", default="build/scripts/flat")
    parser.add_argument("--doc", default="doc/integration.rst")
    parser.add_argument("--tables", nargs="+", choices=TABLES, default=TABLES)
    arguments = parser.parse_args(sys.argv[1:])

    try:
        with open(need(arguments.doc)) as stream:
            text = stream.read()
        tables = {
            "clock": lambda: arrival_table(arguments.timing, arguments.top_odb),
            "pin": lambda: pin_table(arguments.top_odb) + [""] + pin_table(arguments.lane_odb),
            "grid": lambda: grid_table(arguments.top_odb) + [""] + grid_table(arguments.lane_odb),
            "bump": lambda: bump_table(arguments.bumps, arguments.config),
            "scan": lambda: scan_table(arguments.chains),
            "budget": lambda: budget_table(arguments.flat, "func"),
        }
        for name in arguments.tables:
            text = replace(text, name, tables[name]())
        with open(arguments.doc, "w") as stream:
            stream.write(text)
    except (CheckError, OSError) as error:
        print(f"FAIL integration tables: {error}")
        return 1
    print(f"PASS integration tables written to {arguments.doc}")
    return 0


sys.exit(main())
