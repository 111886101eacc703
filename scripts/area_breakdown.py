#!/usr/bin/env python3
"""Standard-cell area of a routed level by cause and by unit, the candidates for recovering it, and the
top's global-route overflow by region."""

import argparse
import collections
import re
import statistics
import sys
from pathlib import Path

import power_breakdown as power
from power_breakdown import FILL, KIT_LEF, SRAM_LEF, TIE, count, heading, layout_cause, table


def fail(message):
    sys.exit(f"area_breakdown: {message}")


# the borrowed readers report their own faults under this script's name
power.fail = fail
need = power.need

DIODE = re.compile(r"sg13g2_antenna")
RESET_PINS = {"RESET_B", "SET_B"}
REPAIR = {"fanout repair": "fanout", "slew and capacitance repair": "slew and capacitance",
          "wire-length repair": "wire length", "timing repair buffers": "timing repair"}
SLACK_BINS = [0.5, 1.0, 2.0, 4.0]
HOLD_BINS = [0.1, 0.2, 0.3, 0.5, 1.0]


def area_text(value):
    return f"{value:,.0f}"


def signed(cells, area):
    return [f"{cells:+,}" if cells else "", f"{area:+,.0f}"]


def bins_label(bins, index, unit="ns"):
    if index == 0:
        return f"under {bins[0]} {unit}"
    if index == len(bins):
        return f"{bins[-1]} {unit} and more"
    return f"{bins[index - 1]} to {bins[index]} {unit}"


def bin_of(bins, value):
    return sum(value >= edge for edge in bins)


# inputs

def read_netlist(path):
    text = need(path).read_text()
    if not re.search(r"\bendmodule\s*$", text):
        fail(f"{path}: ends before endmodule")
    try:
        netlist = power.Netlist(path)
    except (IndexError, ValueError, KeyError) as error:
        fail(f"{path}: cannot parse ({error.__class__.__name__}: {error})")
    if not netlist.cells:
        fail(f"{path}: no instances")
    return netlist


def read_sizes(paths):
    """Width and height of every macro, in um."""
    sizes = {}
    for path in paths:
        name = None
        for line in open(need(path)):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


class Layout:
    """Placement of a DEF: rows, regions, components and pins, in um."""

    def __init__(self, path, sizes):
        self.path = path
        self.components = {}
        self.pins = {}
        self.regions = {}
        self.rows = []
        scale = 1000.0
        section = None
        statement = []
        for number, line in enumerate(open(need(path)), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "ROW":
                x, y, columns = float(words[3]) / scale, float(words[4]) / scale, int(words[7])
                step = float(words[11]) / scale
                self.rows.append((x, y, x + columns * step))
            elif words[0] in ("COMPONENTS", "PINS", "REGIONS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                statement += words
                if words[-1] == ";":
                    self.statement(section, statement, scale, sizes, number)
                    statement = []
        if not self.components:
            fail(f"{path}: no placed COMPONENTS")

    def statement(self, section, words, scale, sizes, number):
        if words[0] != "-":
            return
        name = words[1].replace("\\", "")
        numbers = [float(word) / scale for word in words if re.fullmatch(r"-?\d+", word)]
        if section == "REGIONS":
            self.regions[name] = tuple(numbers[:4])
            return
        if "PLACED" not in words and "FIXED" not in words and "FIRM" not in words:
            return
        at = max(words.index(key) for key in ("PLACED", "FIXED", "FIRM") if key in words)
        try:
            x, y = float(words[at + 2]) / scale, float(words[at + 3]) / scale
        except (IndexError, ValueError):
            fail(f"{self.path}:{number}: cannot read the place of {name}")
        if section == "COMPONENTS":
            master = words[2]
            width, height = sizes.get(master, (0.0, 0.0))
            self.components[name] = (master, x, y, x + width, y + height)
        else:
            self.pins[name] = (x, y)

    def centre(self, name):
        if name in self.pins:
            return self.pins[name]
        _, x1, y1, x2, y2 = self.components[name]
        return (x1 + x2) / 2, (y1 + y2) / 2


def read_slacks(folder):
    """Worst setup-type and hold-type slack of every endpoint over every mode and corner."""
    files = sorted(Path(folder).glob("*/*/sta.tsv"))
    if not files:
        fail(f"missing file {folder}/MODE/CORNER/sta.tsv")
    late, early = {}, {}
    for path in files:
        with open(path) as lines:
            for number, line in enumerate(lines, 1):
                if not line.startswith("slack\t"):
                    continue
                fields = line.rstrip("\n").split("\t")
                try:
                    side, value, end = fields[1], float(fields[4]), fields[5]
                except (IndexError, ValueError):
                    fail(f"{path}:{number}: cannot parse {line.strip()!r}")
                worst = late if side == "max" else early
                worst[end] = min(worst.get(end, value), value)
    if not late or not early:
        fail(f"{folder}: no setup or no hold slacks")
    return late, early, len(files)


def read_congestion(path):
    entries = []
    kind = None
    with open(need(path)) as lines:
        for number, line in enumerate(lines, 1):
            found = re.match(r"violation type: (\w+) congestion", line)
            if found:
                kind = found[1]
                continue
            found = re.search(r"congestion:(\d+)", line)
            if found:
                overflow = int(found[1])
                continue
            found = re.match(r"\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", line)
            if found:
                if kind is None:
                    fail(f"{path}:{number}: a box without a violation type")
                box = tuple(float(value) for value in found.groups()[:4])
                entries.append((kind, overflow, box, found[5]))
                kind = None
    if not entries:
        fail(f"{path}: no congestion entries")
    return entries


# the design

class Design:
    def __init__(self, args):
        if not SRAM_LEF.is_dir():
            fail(f"missing folder {SRAM_LEF}")
        lefs = [KIT_LEF] + sorted(SRAM_LEF.glob("*.lef")) + args.lef
        self.masters = power.read_lefs(lefs)
        self.sizes = read_sizes(lefs)
        self.synth = read_netlist(args.synth)
        self.final = read_netlist(args.final)
        for netlist in (self.synth, self.final):
            unknown = sorted(set(netlist.cells.values()) - set(self.masters))
            if unknown:
                fail(f"{netlist.path}: no LEF for {', '.join(unknown[:5])}")
        self.final.graph(self.masters)
        self.join_ports(self.final)
        self.layout = Layout(args.layout, self.sizes)
        self.check_layout()

        self.synth_cells = {n: c for n, c in self.synth.cells.items() if not self.is_block(c)}
        self.final_cells = {n: c for n, c in self.final.cells.items()
                            if not self.is_block(c) and not FILL.match(c)}
        self.added = {n: c for n, c in self.final_cells.items() if n not in self.synth_cells}
        self.cause = {n: layout_cause(n, c) for n, c in self.added.items()}
        self.column_left = self.column_start()

    @staticmethod
    def join_ports(netlist):
        # a port joined to its net by an assign stands on the net's other side, where graph() misses it
        for bit, direction in netlist.ports.items():
            net = bit
            while net in netlist.aliases:
                net = netlist.aliases[net]
            if net == bit or net == "<const>":
                continue
            if direction == "input":
                netlist.driver.setdefault(net, ("<port>", bit))
            else:
                netlist.loads[net].append(("<port>", bit))

    def area(self, cell):
        return self.masters[cell]["area"]

    def is_block(self, cell):
        return self.masters[cell]["class"].startswith("BLOCK")

    def is_partition(self, cell):
        return self.is_block(cell) and not cell.startswith("RM_")

    def is_register(self, cell):
        return bool(power.SEQUENTIAL.match(cell)) or self.is_block(cell) or cell.startswith("RM_")

    def check_layout(self):
        netlist = collections.Counter(c for c in self.final.cells.values())
        placed = collections.Counter(entry[0] for entry in self.layout.components.values())
        if netlist != placed:
            master = min(m for m in set(netlist) | set(placed) if netlist[m] != placed[m])
            fail(f"{self.final.path} holds {sum(netlist.values()):,} instances and {self.layout.path} "
                 f"{sum(placed.values()):,}, {master} {netlist[master]:,} against {placed[master]:,}")

    def column_start(self):
        lefts = sorted({x for x, _, _ in self.layout.rows})
        return lefts[-1] if len(lefts) > 1 else None

    def blocks(self):
        return {n: self.layout.components[n] for n, c in self.final.cells.items() if self.is_partition(c)}

    def outputs(self, name):
        directions = self.masters[self.final.cells[name]]["pins"]
        return [net for pin, net in self.final.pins[name].items()
                if directions.get(pin) == "OUTPUT" and net != "<const>"]

    def inputs(self, name):
        directions = self.masters[self.final.cells[name]]["pins"]
        return [(pin, net) for pin, net in self.final.pins[name].items()
                if directions.get(pin) != "OUTPUT" and net != "<const>"]

    def loads(self, name):
        return [load for net in self.outputs(name) for load in self.final.loads.get(net, [])]

    def distance(self, first, second):
        (x1, y1), (x2, y2) = self.layout.centre(first), self.layout.centre(second)
        return abs(x1 - x2) + abs(y1 - y2)


def unit_of(name, block):
    """Unit of an instance by its name: the first level, with bank and slice numbers folded."""
    if block and "." not in name:
        return name
    if power.SYNTH_NAME.match(name) or "." not in name:
        return "(own registers)" if "$" in name else None
    parts = name.split(".")
    if parts[0].startswith("g_") and len(parts) > 2:
        return power.fold(parts[0]) + "." + re.sub(r"^u_gate_\w+", "u_gate_*", parts[1])
    if len(parts) > 2 and parts[1] == "u_fifo":
        return f"{parts[0]}.u_fifo"
    return power.fold(parts[0])


class Units:
    """Every standard cell's unit: synthesis cells by name, the rest by the units their fan-out
    reaches through other cells without one."""

    def __init__(self, design):
        self.design = design
        final = design.final
        self.named = {}
        for name, cell in final.cells.items():
            if FILL.match(cell):
                continue
            block = design.is_block(cell)
            if block or name in design.synth_cells:
                unit = unit_of(name, block)
                if unit:
                    self.named[name] = unit
        self.memo = {}
        sys.setrecursionlimit(100000)
        self.unit = {}
        for name in design.final_cells:
            if name in self.named:
                self.unit[name] = self.named[name]
            elif DIODE.match(design.final_cells[name]):
                self.unit[name] = self.guarded(name)
            else:
                self.unit[name] = self.verdict(self.reach(name, set()))

    def reach(self, name, busy):
        if name in self.memo:
            return self.memo[name]
        if name in busy:
            return frozenset()
        busy.add(name)
        found = set()
        for other, pin in self.design.loads(name):
            if other == "<port>":
                found.add("<port>")
            elif other in self.named:
                found.add(self.named[other])
            elif self.design.is_register(self.design.final.cells[other]):
                found.add("<register>")
            else:
                found |= self.reach(other, busy)
        busy.discard(name)
        self.memo[name] = frozenset(found)
        return self.memo[name]

    @staticmethod
    def verdict(found):
        units = found - {"<port>"}
        if len(units) == 1 and "<register>" not in units:
            return next(iter(units))
        if not found:
            return "(no load)"
        return "(ports)" if found == {"<port>"} else "(shared)"

    def guarded(self, name):
        net = self.design.final.pins[name].get("A")
        others = [other for other, _ in self.design.final.loads.get(net, []) if other != name]
        units = {self.named.get(other, "(port)" if other == "<port>" else self.unit.get(other))
                 for other in others}
        units.discard(None)
        if len(units) == 1:
            return units.pop()
        driver = self.design.final.driver.get(net, ("<port>", None))[0]
        return self.named.get(driver, "(shared)")


# reports

def report_causes(design):
    heading("Area by cause")
    area = design.area
    synth_cells, final_cells = design.synth_cells, design.final_cells
    base = sum(map(area, synth_cells.values()))
    final_area = sum(map(area, final_cells.values()))
    rows = [["synthesis netlist", count(len(synth_cells)), area_text(base), ""]]
    total = [len(synth_cells), base]

    def add(label, cells, change):
        rows.append([label, *signed(cells, change), f"{100 * change / base:+.1f}"])
        total[0] += cells
        total[1] += change

    swapped, resized = [0, 0.0], [0, 0.0]
    removed = collections.defaultdict(lambda: [0, 0.0])
    for name, cell in synth_cells.items():
        if name not in final_cells:
            kind = "buffers and inverters" if re.match(r"sg13g2_(buf|inv)", cell) else "other cells"
            removed[kind][0] -= 1
            removed[kind][1] -= area(cell)
        elif final_cells[name] != cell:
            entry = swapped if final_cells[name].startswith("sg13g2_sdf") and "sdf" not in cell else resized
            entry[0] += 1
            entry[1] += area(final_cells[name]) - area(cell)
    add(f"scan flops for {count(swapped[0])} flops", 0, swapped[1])

    groups = collections.defaultdict(lambda: [0, 0.0])
    for name, cell in design.added.items():
        entry = groups[added_group(design, name, cell)]
        entry[0] += 1
        entry[1] += area(cell)
    for group in ADDED_ORDER:
        if group in groups:
            add(f"added: {group}", *groups[group])
    for group in sorted(set(groups) - set(ADDED_ORDER)):
        add(f"added: {group}", *groups[group])
    for kind, (cells, change) in sorted(removed.items()):
        add(f"removed: synthesis {kind}", cells, change)
    add(f"{count(resized[0])} synthesis cells resized", 0, resized[1])
    if total[0] != len(final_cells) or abs(total[1] - final_area) > 0.5:
        fail(f"the causes add up to {total[0]:,} cells and {total[1]:,.0f} um2, the final netlist holds "
             f"{len(final_cells):,} and {final_area:,.0f} um2")
    rows.append(["final netlist", count(len(final_cells)), area_text(final_area),
                 f"{100 * (final_area - base) / base:+.1f}"])
    print(table(["Standard cells", "Cells", "Area um2", "% of synthesis"], rows))
    macros = collections.Counter(c for c in design.final.cells.values() if design.is_block(c))
    fill = [c for c in design.final.cells.values() if FILL.match(c)]
    print("\nThe causes add up to the final netlist, whose cells are those of the DEF. Macros: "
          + ", ".join(f"{n} {c}" for c, n in sorted(macros.items()))
          + f". Fill and decap ({count(len(fill))} cells, {area_text(sum(map(area, fill)))} um2) are left out.")
    other = sorted(n for n in design.added if design.cause[n] == "other added cells")
    if other:
        print(f"Added cells of no known cause: {', '.join(other[:8])}" + (" ..." if len(other) > 8 else ""))


ADDED_ORDER = [
    "clock tree", "hold buffers and delay cells", "port buffers", "slew and capacitance repair",
    "fanout repair", "wire-length repair", "timing repair buffers", "timing repair logic (remap)",
    "scan-enable and reset trees", "ECO cells", "tie cells at flop resets", "tie cells at SRAM pins",
    "tie cells, other", "diodes beside partition pins, strip", "diodes beside partition pins, port column",
    "diodes, other", "other added cells",
]


def added_group(design, name, cell):
    cause = design.cause[name]
    if cause == "tie cells":
        kind = tie_kind(design, name)
        return f"tie cells, {kind}" if kind == "other" else f"tie cells {kind}"
    if cause == "diodes":
        return f"diodes{diode_place(design, name)}"
    return cause


def tie_kind(design, name):
    loads = design.loads(name)
    final = design.final
    if loads and all(other != "<port>" and final.cells[other].startswith("RM_") for other, _ in loads):
        return "at SRAM pins"
    if loads and all(pin in RESET_PINS for _, pin in loads):
        return "at flop resets"
    return "other"


def diode_place(design, name):
    net = design.final.pins[name].get("A")
    guards = any(other != "<port>" and design.is_partition(design.final.cells[other])
                 for other, _ in design.final.loads.get(net, []))
    if not guards:
        return ", other"
    x = design.layout.centre(name)[0]
    if design.column_left is not None and x >= design.column_left:
        return " beside partition pins, port column"
    return " beside partition pins, strip"


def report_units(design, units):
    heading("Area by unit")
    area = design.area
    table_rows = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    by_group = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, cell in design.final_cells.items():
        entry = table_rows[units.unit[name]]
        if name in design.added:
            entry[2] += 1
            entry[3] += area(cell)
            by_group[units.unit[name]][short_group(added_group(design, name, cell))] += area(cell)
        else:
            entry[0] += 1
            entry[1] += area(cell)
    order = sorted(table_rows, key=lambda unit: (unit.startswith("("), -sum(table_rows[unit][i] for i in (1, 3))))
    rows = []
    for unit in order:
        synth_count, synth_area, added_count, added_area = table_rows[unit]
        rows.append([unit, count(synth_count), area_text(synth_area), count(added_count), area_text(added_area),
                     count(synth_count + added_count), area_text(synth_area + added_area),
                     f"{100 * added_area / synth_area:.0f}" if synth_count >= 100 else ""])
    totals = [sum(entry[i] for entry in table_rows.values()) for i in range(4)]
    rows.append(["total", count(totals[0]), area_text(totals[1]), count(totals[2]), area_text(totals[3]),
                 count(totals[0] + totals[2]), area_text(totals[1] + totals[3]), ""])
    print(table(["Unit", "Synthesis cells", "um2", "Added cells", "um2", "Placed cells", "um2",
                 "Added % of synthesis"], rows))
    print("\nSynthesis cells keep their size after layout (scan flops and resized cells included). A cell "
          "without a unit name goes to the one unit that its fan-out reaches through other such cells, "
          "a diode to the unit of the pin it guards. (shared) reaches several units or registers of "
          "none, (ports) only ports.")

    heading("Added area by unit and cause, um2")
    groups = [g for g in SHORT_GROUPS if any(by_group[u][g] for u in by_group)]
    rows = [[unit] + [area_text(by_group[unit][g]) if by_group[unit][g] else "" for g in groups]
            for unit in order if unit in by_group]
    print(table(["Unit"] + groups, rows))
    return table_rows


SHORT_GROUPS = ["clock", "hold", "port", "repair", "ties", "diodes", "trees", "other"]


def short_group(group):
    for prefix, short in (("clock", "clock"), ("hold", "hold"), ("port", "port"), ("tie", "ties"),
                          ("diode", "diodes"), ("scan-enable", "trees")):
        if group.startswith(prefix):
            return short
    if "repair" in group:
        return "repair"
    return "other"


def report_plan(design, table_rows, plans):
    if not plans:
        return
    heading("Placed cells against the plan")
    rows = []
    for entry in plans:
        unit, _, planned = entry.partition("=")
        try:
            planned = int(planned.replace(",", ""))
        except ValueError:
            fail(f"--plan {entry}: not UNIT=CELLS")
        if unit == "total":
            synthesized = len(design.synth_cells)
            placed = len(design.final_cells)
        else:
            if unit not in table_rows:
                fail(f"--plan {entry}: no unit {unit} (units: {', '.join(sorted(table_rows))})")
            synthesized = table_rows[unit][0]
            placed = synthesized + table_rows[unit][2]
        rows.append([unit, count(planned), count(synthesized), f"{synthesized / planned:.2f}", count(placed),
                     f"{placed / planned:.2f}"])
    print(table(["Unit", "Plan", "Synthesis cells", "Synthesis / plan", "Placed cells", "Placed / plan"], rows))


def report_regions(design):
    regions = design.layout.regions
    if not regions:
        return
    heading("Placed area by region")
    area = design.area
    totals = collections.defaultdict(lambda: [0, 0.0])
    for name, cell in design.final_cells.items():
        entry = totals[region_at(design, *design.layout.centre(name))]
        entry[0] += 1
        entry[1] += area(cell)
    rows = []
    for region in sorted(totals, key=region_order):
        box = regions.get(region)
        size = (box[2] - box[0]) * (box[3] - box[1]) if box else 0
        rows.append([region, count(totals[region][0]), area_text(totals[region][1]),
                     area_text(size) if size else "", f"{100 * totals[region][1] / size:.1f}" if size else ""])
    print(table(["Region", "Cells", "Cell area um2", "Region um2", "Fill %"], rows))


def region_order(region):
    found = re.search(r"(\d+)$", region)
    first = {"link": 0, "middle": 1, "column": 2, "channel": 3}
    return (first.get(re.sub(r"\d+$", "", region).split()[0], 4), int(found[1]) if found else 0, region)


def region_at(design, x, y):
    """The placement region at a point, or the part of the die around the partitions."""
    for name, (x1, y1, x2, y2) in design.layout.regions.items():
        if x1 <= x <= x2 and y1 <= y <= y2:
            return name
    blocks = design.blocks().values()
    if not blocks and not design.layout.regions:
        return "core"
    for _, x1, y1, x2, y2 in blocks:
        if x1 <= x <= x2 and y1 <= y <= y2:
            return "over a partition"
    if blocks:
        left = min(b[1] for b in blocks)
        right = max(b[3] for b in blocks)
        bottom = min(b[2] for b in blocks)
        top = max(b[4] for b in blocks)
        if left <= x <= right and bottom <= y <= top:
            return "channel between partitions"
        if x < left and bottom <= y <= top:
            return "channel west of the partitions"
        if right < x and bottom <= y <= top:
            return "port column, outside its regions"
    return "margin north or south"


def report_congestion(design, path):
    heading("Global-route overflow by region")
    entries = read_congestion(path)
    totals = collections.defaultdict(lambda: [0, 0, 0, 0, float("inf"), 0.0])
    layers = collections.Counter(layer for *_, layer in entries)
    for kind, overflow, (x1, y1, x2, y2), _ in entries:
        entry = totals[region_at(design, (x1 + x2) / 2, (y1 + y2) / 2)]
        entry[0 if kind == "Horizontal" else 1] += 1
        entry[2] += overflow
        entry[3] = max(entry[3], overflow)
        entry[4] = min(entry[4], y1)
        entry[5] = max(entry[5], y2)
    rows = [[region, count(h), count(v), count(o), str(w), f"{low:,.0f} to {high:,.0f}"]
            for region, (h, v, o, w, low, high) in sorted(totals.items(), key=lambda item: region_order(item[0]))]
    rows.append(["total", count(sum(e[0] for e in totals.values())), count(sum(e[1] for e in totals.values())),
                 count(sum(e[2] for e in totals.values())), str(max(e[3] for e in totals.values())), ""])
    print(table(["Region", "Horizontal gcells", "Vertical gcells", "Overflow, tracks", "Worst", "y, um"], rows))
    print(f"\n{count(len(entries))} overflowing gcells in {path}, each with the tracks it lacks in one "
          f"direction, summed over that direction's layers. Layers named: "
          + ", ".join(f"{layer} {count(n)}" for layer, n in layers.most_common()) + ".")


def report_diodes(design):
    final = design.final
    area = design.area
    diodes = {n for n, c in design.added.items() if DIODE.match(c)}
    guarding = [n for n in diodes if added_group(design, n, design.added[n]).startswith("diodes beside")]
    nets = {final.pins[n].get("A") for n in guarding}
    if not nets:
        return
    heading("Diodes and fan-out repair")
    fanout = [n for n in design.added if design.cause[n] == "fanout repair"]
    driving = [n for n in fanout if any(net in nets for net in design.outputs(n))]
    loaded = [n for n in fanout if any(net in nets for _, net in design.inputs(n))]

    def row(label, names):
        return [label, count(len(names)), area_text(sum(area(design.added[n]) for n in names))]

    rows = [row("diodes beside partition pins", guarding), ["their nets", count(len(nets)), ""],
            row("fan-out repair cells driving such a net", driving),
            row("fan-out repair cells loading such a net", loaded), row("all fan-out repair cells", fanout)]
    print(table(["Cells", "Count", "Area um2"], rows))
    sizes = collections.Counter(sum(1 for other, _ in final.loads.get(net, []) if other not in diodes)
                                for net in nets)
    print("\nOther loads on the diodes' nets: "
          + ", ".join(f"{count(n)} nets with {loads}" for loads, n in sorted(sizes.items())) + ".")


def report_ties(design, fanout, reach):
    ties = [n for n in design.added if design.cause[n] == "tie cells"]
    if not ties:
        return
    heading("Tie cells")
    area = design.area
    groups = collections.defaultdict(list)
    rows = []
    kinds = collections.defaultdict(list)
    for name in ties:
        kinds[tie_kind(design, name)].append(name)
    for kind, names in sorted(kinds.items()):
        pins = sum(len(design.loads(n)) for n in names)
        label = f"tie cells, {kind}" if kind == "other" else f"tie cells {kind}"
        rows.append([label, count(len(names)), count(pins), area_text(sum(area(design.added[n]) for n in names))])
    print(table(["Tie cells", "Cells", "Pins tied", "Area um2"], rows))

    # tie cells of one value at one macro, shared greedily from the west within the reach
    for name in kinds.get("at SRAM pins", []):
        macro = design.loads(name)[0][0]
        groups[(macro, design.added[name])].append(name)
    needed = 0
    for names in groups.values():
        left = sorted(names, key=design.layout.centre)
        while left:
            first = left.pop(0)
            share = [n for n in left if design.distance(first, n) <= reach][:fanout - 1]
            left = [n for n in left if n not in share]
            needed += 1
    sram = kinds.get("at SRAM pins", [])
    if sram:
        saved = len(sram) - needed
        each = sum(area(design.added[n]) for n in sram) / len(sram)
        print(f"\nShared up to {fanout} pins a cell, the tie cells of one macro and one value within {reach:g} um "
              f"of each other come to {count(needed)} cells in place of {count(len(sram))}: "
              f"{count(saved)} fewer, {area_text(saved * each)} um2 (estimate).")


def report_ports(design, slacks, reach):
    final = design.final
    buffers = [n for n in design.added if design.cause[n] == "port buffers"]
    if not buffers:
        return
    heading("Port buffers")
    late, early = slacks if slacks else ({}, {})
    rows = []
    summary = collections.defaultdict(lambda: [0, 0.0, [], []])
    for name in buffers:
        inputs = design.inputs(name)
        outputs = design.outputs(name)
        if name.startswith("input"):
            side = "input"
            port = port_behind(design, inputs[0][1]) if inputs else None
            far = [other for other, _ in final.loads.get(outputs[0], []) if other != "<port>"]
            late_slack = min((late[end] for end in timed_ends(design, name, late)), default=float("inf"))
            hold_slack = min((early[end] for end in timed_ends(design, name, early)), default=float("inf"))
        else:
            side = "output"
            port = next((bit for net in outputs for other, bit in final.loads.get(net, [])
                         if other == "<port>"), None)
            driver = final.driver.get(inputs[0][1], ("<port>", None))[0] if inputs else "<port>"
            far = [] if driver == "<port>" else [driver]
            late_slack = late.get(port, float("inf"))
            hold_slack = early.get(port, float("inf"))
        short = len(far) <= 2 and all(design.distance(name, other) <= reach for other in far)
        entry = summary[(re.match(r"[a-z]+", port)[0] if port else "?", side, short)]
        entry[0] += 1
        entry[1] += design.area(design.added[name])
        if late_slack < float("inf"):
            entry[2].append(late_slack)
        if hold_slack < float("inf"):
            entry[3].append(hold_slack)
    for (group, side, short), (cells, cell_area, setups, holds) in sorted(summary.items()):
        near = "one or two loads" if side == "input" else "driver"
        rows.append([f"{group}*", side, f"{near} within {reach:g} um" if short else "others", count(cells),
                     area_text(cell_area), spread(setups), spread(holds)])
    print(table(["Ports", "Side", "Far side", "Cells", "Area um2", "Setup slack, least / median ns",
                 "Hold slack, least / median ns"], rows))
    print("\nThe slacks are the worst over every mode and corner at an output port, and for an input port "
          "at the timed endpoints ahead of its buffer. The far side is the buffer's loads for an input "
          "and its driver for an output.")


def port_behind(design, net, steps=4):
    """The input port that drives a net, through hold cells that layout put on its way."""
    for _ in range(steps):
        driver, pin = design.final.driver.get(net, ("<port>", net))
        if driver == "<port>":
            return pin
        inputs = design.inputs(driver)
        if driver not in design.added or len(inputs) != 1:
            return None
        net = inputs[0][1]
    return None


def spread(values):
    if not values:
        return ""
    return f"{min(values):.3f} / {statistics.median(values):.3f}"


def report_hold(design, slacks):
    final = design.final
    hold_cells = [n for n in design.added if design.cause[n] == "hold buffers and delay cells"]
    if not hold_cells or not slacks:
        return
    heading("Hold buffers by the final hold slack of their endpoints")
    late, early = slacks
    ends = collections.defaultdict(list)
    lost = 0
    for name in hold_cells:
        reached = timed_ends(design, name, early)
        for end in reached:
            ends[end].append(name)
        lost += not reached
    owner = {}
    for end, names in ends.items():
        for name in names:
            if name not in owner or early[end] < early[owner[name]]:
                owner[name] = end
    rows = []
    bins = collections.defaultdict(lambda: [0, 0, 0.0, []])
    for end in ends:
        entry = bins[bin_of(HOLD_BINS, early[end])]
        entry[0] += 1
        entry[3].append(late.get(end, float("inf")))
    for name, end in owner.items():
        entry = bins[bin_of(HOLD_BINS, early[end])]
        entry[1] += 1
        entry[2] += design.area(design.added[name])
    for index in range(len(HOLD_BINS) + 1):
        if index in bins:
            endpoints, cells, cell_area, setups = bins[index]
            setups = [s for s in setups if s < float("inf")]
            rows.append([bins_label(HOLD_BINS, index), count(endpoints), count(cells), area_text(cell_area),
                         f"{min(setups):.3f}" if setups else ""])
    rows.append(["total", count(len(ends)), count(len(owner)),
                 area_text(sum(design.area(design.added[n]) for n in owner)), ""])
    print(table(["Final hold slack", "Endpoints", "Hold cells", "Area um2", "Least setup slack ns"], rows))
    cells = collections.Counter(design.added[n] for n in hold_cells)
    print(f"\nA hold cell counts at the worst timed endpoint ahead of it, through at most eight cells. "
          f"{count(lost)} hold cells reach none. Cells: "
          + ", ".join(f"{c} {count(n)}" for c, n in cells.most_common()) + ".")


def timed_ends(design, name, timed, depth=8):
    """Timed endpoints ahead of a cell, through logic and added buffers."""
    found = set()
    todo = [(name, 0)]
    seen = set()
    while todo:
        cell, steps = todo.pop()
        if cell in seen or steps > depth:
            continue
        seen.add(cell)
        for net in design.outputs(cell):
            for other, pin in design.final.loads.get(net, []):
                key = pin if other == "<port>" else f"{other}/{pin}"
                if key in timed:
                    found.add(key)
                elif other != "<port>" and not design.is_register(design.final.cells[other]):
                    todo.append((other, steps + 1))
    return found


def report_repair_slack(design, slacks):
    if not slacks:
        return
    heading("Repair buffers by the setup slack ahead of them")
    late = slacks[0]
    memo = {}

    def least(name, busy):
        if name in memo:
            return memo[name]
        if name in busy:
            return float("inf")
        busy.add(name)
        value = float("inf")
        for other, pin in design.loads(name):
            key = pin if other == "<port>" else f"{other}/{pin}"
            if key in late:
                value = min(value, late[key])
            elif other != "<port>" and not design.is_register(design.final.cells[other]):
                value = min(value, least(other, busy))
        busy.discard(name)
        memo[name] = value
        return value

    sys.setrecursionlimit(100000)
    totals = collections.defaultdict(lambda: [0, 0.0])
    for name, cause in design.cause.items():
        if cause not in REPAIR:
            continue
        value = least(name, set())
        key = (REPAIR[cause], bin_of(SLACK_BINS, value) if value < float("inf") else None)
        totals[key][0] += 1
        totals[key][1] += design.area(design.added[name])
    columns = [bins_label(SLACK_BINS, i) for i in range(len(SLACK_BINS) + 1)] + ["untimed ends only"]
    rows = []
    for kind in REPAIR.values():
        if not any(k[0] == kind for k in totals):
            continue
        cells = [totals[(kind, i)] for i in list(range(len(SLACK_BINS) + 1)) + [None]]
        rows.append([kind] + [f"{count(c)} / {area_text(a)}" if c else "" for c, a in cells])
    print(table(["Repair, cells / um2"] + columns, rows))
    print("\nThe slack is the least setup slack, over every mode and corner, of the endpoints that a "
          "buffer reaches through logic, so that every path through it has at least that much.")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth", required=True, help="synthesis netlist")
    parser.add_argument("--final", required=True, help="final netlist of the layout")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF of the layout")
    parser.add_argument("--lef", action="append", default=[], help="LEF of further macros")
    parser.add_argument("--timing", help="sign-off timing folder, MODE/CORNER/sta.tsv below it")
    parser.add_argument("--congestion", help="the global route's congestion report")
    parser.add_argument("--plan", action="append", default=[], metavar="UNIT=CELLS",
                        help="planned cells of a unit, or total=CELLS")
    parser.add_argument("--tie-fanout", type=int, default=8)
    parser.add_argument("--tie-reach", type=float, default=20.0, help="um between tie cells that share")
    parser.add_argument("--port-reach", type=float, default=30.0, help="um from a port buffer to its loads")
    args = parser.parse_args()

    design = Design(args)
    units = Units(design)
    slacks = None
    if args.timing:
        late, early, files = read_slacks(args.timing)
        slacks = (late, early)
        print(f"Slacks of {count(len(late))} setup and {count(len(early))} hold endpoints from {files} "
              f"timing runs in {args.timing}.")
    report_causes(design)
    rows = report_units(design, units)
    report_plan(design, rows, args.plan)
    report_regions(design)
    if args.congestion:
        report_congestion(design, args.congestion)
    report_diodes(design)
    report_ties(design, args.tie_fanout, args.tie_reach)
    report_ports(design, slacks, args.port_reach)
    report_hold(design, slacks)
    report_repair_slack(design, slacks)


if __name__ == "__main__":
    main()
