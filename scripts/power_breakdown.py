#!/usr/bin/env python3
"""Break a sign-off power run down by group, unit and register, and the layout growth by cause."""

import argparse
import collections
import json
import os
import re
import sys
from pathlib import Path

CLOCK_HZ = 122.88e6
QUIET_TOGGLES = 0.05
FREE_RUNNING_DUTY = 0.49
TOLERANCE = 0.005
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
KIT_LEF = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"
SRAM_LEF = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"

SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl[hl]|s?lgcp)")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
CLOCK_PIN = re.compile(r"(^|_)clk$", re.I)
TIE = re.compile(r"sg13g2_tie")
FILL = re.compile(r"sg13g2_(fill|decap)")
SYNTH_NAME = re.compile(r"_\d+_$")

# prefixes the layout gives the cells it adds, in the order they are tried
LAYOUT_CAUSES = [
    ("fill", re.compile(r"(FILLER|TAP|PHY|WELLTAP|DECAP)")),
    ("diodes", re.compile(r"(ANTENNA|partition_diode)")),
    ("clock tree", re.compile(r"(clkbuf|clkload|cts_|register_clock_delay)")),
    ("hold buffers and delay cells", re.compile(r"hold")),
    ("port buffers", re.compile(r"(input|output)\d")),
    ("slew and capacitance repair", re.compile(r"(load_slew|max_cap|slew)")),
    ("fanout repair", re.compile(r"fanout")),
    ("wire-length repair", re.compile(r"(max_length|wire)")),
    ("timing repair buffers", re.compile(r"(rebuffer|split)")),
    ("timing repair logic (remap)", re.compile(r"remap")),
    ("scan-enable and reset trees", re.compile(r"(scan_tree|reset_tree)")),
    ("ECO cells", re.compile(r"eco_")),
]
REPAIR_CAUSES = {"slew and capacitance repair", "fanout repair", "wire-length repair",
                 "timing repair buffers"}

FIT_PINS = ["CLK", "D", "Q", "SCD"]

GROUPS = [
    "clock tree, trunk", "clock tree, gated branches", "clock gates", "registers, free-running",
    "registers, gated", "combinational logic", "SRAM macros", "partition macros", "hold buffers",
    "repair buffers", "port buffers", "scan-enable and reset trees", "tie cells", "diodes",
]


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def need(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing file {path}")
    return path


# a simple table, figures right-aligned
def table(header, rows):
    cells = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    align = ["l"] + ["r"] * (len(header) - 1)
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(value.rjust(width) if side == "r" else value.ljust(width)
                         for value, width, side in zip(row, widths, align)).rstrip()

    out = [rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule]
    return "\n".join(out)


def heading(text):
    print(f"\n{text}\n{'~' * len(text)}\n")


def mw(watts):
    return f"{watts * 1e3:.2f}"


def count(number):
    return f"{number:,}"


# inputs

def read_report(path):
    try:
        figures = json.loads(need(path).read_text())["checks"]["power"]["figures"]
        return {name: entry["value"] for name, entry in figures.items()}
    except (KeyError, TypeError, ValueError) as error:
        fail(f"{path}: no power figures ({error})")


def read_instances(path):
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    rows = {}
    with open(need(path)) as lines:
        if next(lines, "").rstrip("\n").split("\t") != header:
            fail(f"{path}:1: header is not {' '.join(header)}")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not line.endswith("\n"):
                    raise ValueError
                rows[fields[0]] = (fields[1], *map(float, fields[2:]))
            except ValueError:
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
    if not rows:
        fail(f"{path}: no instances")
    return rows


ACTIVITY = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    with open(need(path)) as lines:
        for line in lines:
            found = ACTIVITY.match(line.strip())
            if found:
                activity[found[1].replace("\\", "")] = (float(found[2]), float(found[3]))
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_lefs(paths):
    """Each macro's class, area (um2) and pin directions."""
    masters = {}
    for path in paths:
        macro = pin = None
        for line in open(need(path)):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"class": "", "area": 0.0, "pins": {}}
                masters[words[1]] = macro
                name, pin = words[1], None
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None and not macro["class"]:
                macro["class"] = words[1]
            elif words[0] == "SIZE":
                macro["area"] = float(words[1]) * float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                macro["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    macro = None
    return masters


TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][\w]+)|(\d+)|(\S)")


def tokens(path):
    text = need(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for found in TOKEN.finditer(text):
        escaped, name, constant, number, mark = found.groups()
        if escaped is not None:
            yield "id", escaped
        elif name is not None:
            yield ("key" if name in ("module", "endmodule") else "id"), name
        elif constant is not None:
            yield "const", constant
        elif number is not None:
            yield "num", number
        else:
            yield "mark", mark


class Netlist:
    """A flat gate-level netlist: instances, their pins' nets, and ports."""

    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.pins = {}
        self.ports = {}
        self.ranges = {}
        self.aliases = {}
        statement = []
        header = False
        for kind, value in tokens(path):
            if kind == "key":
                statement = []
                header = value == "module"
            elif value == ";" and kind == "mark":
                if not header:
                    self.statement(statement)
                statement = []
                header = False
            else:
                statement.append((kind, value))

    def statement(self, words):
        if not words:
            return
        first = words[0][1]
        if first in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
            self.declare(first, words[1:])
        elif first == "assign":
            at = [value for _, value in words].index("=")
            left, _ = self.expression(words, 1)
            right, _ = self.expression(words, at + 1)
            for a, b in zip(left, right):
                self.aliases[a] = b
        else:
            self.instance(words)

    def declare(self, kind, words):
        bits = None
        if words and words[0][1] == "[":
            high, low = int(words[1][1]), int(words[3][1])
            bits = (high, low)
            words = words[5:]
        for word_kind, name in words:
            if word_kind != "id":
                continue
            if bits:
                self.ranges[name] = bits
            if kind in ("input", "output", "inout"):
                for bit in self.expand(name):
                    self.ports[bit] = kind

    def expand(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self, words, at):
        """Bits of the expression starting at words[at], most significant first, and the next index."""
        kind, value = words[at]
        if value == "{":
            bits, at = [], at + 1
            while words[at][1] != "}":
                part, at = self.expression(words, at)
                bits += part
                if words[at][1] == ",":
                    at += 1
            return bits, at + 1
        if kind == "const":
            width = int(value.split("'")[0])
            return ["<const>"] * width, at + 1
        if kind == "id":
            if at + 1 < len(words) and words[at + 1][1] == "[":
                if words[at + 3][1] == ":":
                    high, low = int(words[at + 2][1]), int(words[at + 4][1])
                    step = -1 if high >= low else 1
                    return [f"{value}[{i}]" for i in range(high, low + step, step)], at + 6
                return [f"{value}[{words[at + 2][1]}]"], at + 4
            return self.expand(value), at + 1
        fail(f"{self.path}: unexpected {value!r} in a connection")

    def instance(self, words):
        cell, name = words[0][1], words[1][1]
        pins = {}
        at = 3
        while at < len(words) and words[at][1] == ".":
            pin = words[at + 1][1]
            at += 3
            bits = []
            if words[at][1] != ")":
                bits, at = self.expression(words, at)
            at += 1
            if at < len(words) and words[at][1] == ",":
                at += 1
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
        self.cells[name] = cell
        self.pins[name] = pins

    def graph(self, masters):
        """Drivers and loads of every net."""
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for bit, direction in self.ports.items():
            if direction == "input":
                self.driver[bit] = ("<port>", bit)
            else:
                self.loads[bit].append(("<port>", bit))
        for name, pins in self.pins.items():
            directions = masters[self.cells[name]]["pins"]
            for pin, net in pins.items():
                while net in self.aliases:
                    net = self.aliases[net]
                pins[pin] = net
                if net == "<const>":
                    continue
                if directions.get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


# classification

def fold(component):
    return re.sub(r"\[\d+\]", "[*]", re.sub(r"\d+$", "*", component))


def unit_of(name, block=False):
    """The RTL unit an instance name belongs to, with array and bank indices folded."""
    if SYNTH_NAME.match(name):
        return None
    if "." not in name:
        if block:
            return fold(name)
        return "(own registers)" if "$" in name else None
    parts = name.split(".")
    first = fold(parts[0])
    if first.startswith("g_") and len(parts) > 2:
        second = re.sub(r"^u_gate_\w+", "u_gate_*", parts[1])
        return f"{first}.{second}"
    if len(parts) > 2 and parts[1] == "u_fifo":
        return f"{first}.u_fifo"
    return first


def register_of(name):
    parts = re.sub(r"\$_\w+$", "", name).split(".")
    return ".".join([fold(part) for part in parts[:-1]] + [re.sub(r"\[\d+\]", "[*]", parts[-1])])


def layout_cause(name, cell):
    if FILL.match(cell):
        return "fill"
    for cause, prefix in LAYOUT_CAUSES:
        if prefix.match(name):
            return cause
    if TIE.match(cell):
        return "tie cells"
    return "other added cells"


class Design:
    def __init__(self, args):
        run = Path(args.run)
        self.report = read_report(run / "report.json")
        self.power = read_instances(run / "power" / "instances.tsv")
        self.activity = read_activity(run / "activity" / "activity.tcl")
        if not SRAM_LEF.is_dir():
            fail(f"missing folder {SRAM_LEF}")
        self.masters = read_lefs([KIT_LEF] + sorted(SRAM_LEF.glob("*.lef")) + args.lef)
        self.synth = Netlist(args.synth)
        self.final = Netlist(args.final)
        for netlist in (self.synth, self.final):
            unknown = sorted(set(netlist.cells.values()) - set(self.masters))
            if unknown:
                fail(f"{netlist.path}: no LEF for {', '.join(unknown[:5])}")
        self.final.graph(self.masters)

        missing = [name for name, row in self.power.items()
                   if name not in self.final.cells and not FILL.match(row[0])]
        if missing:
            fail(f"{len(missing)} instances of the power table are not in {args.final}, "
                 f"such as {missing[0]}")

        # the run counts a hard macro by its own run's total, which its row leaves out
        for entry in args.macro:
            cell, _, path = entry.partition("=")
            share = read_report(path)["power_mw"] / 1e3
            for name, row in list(self.power.items()):
                if row[0] == cell and row[4] == 0:
                    self.power[name] = (cell, share, 0.0, 0.0, share)
        self.check_total()

        self.gated_clocks = {}
        self.clock_network = self.trace_clocks()
        self.group = {name: self.group_of(name, row[0]) for name, row in self.power.items()}
        self.unit = {name: unit_of(name, self.is_block(cell)) for name, cell in self.final.cells.items()}
        self.attributed = self.attribute()
        self.energy, self.fit_master, self.fit_error = self.fit_flop_energy()

    def total(self):
        return sum(row[4] for row in self.power.values())

    def check_total(self):
        expected = self.report["power_mw"] / 1e3
        got = self.total()
        if abs(got - expected) > TOLERANCE * expected:
            blocks = sum(1 for row in self.power.values()
                         if row[4] == 0 and row[0] in self.masters and self.is_block(row[0]))
            hint = f" ({blocks} hard macros count 0 mW, see --macro)" if blocks else ""
            fail(f"instances sum to {got * 1e3:.3f} mW, the report gives "
                 f"{expected * 1e3:.3f} mW{hint}")

    def is_block(self, cell):
        return self.masters[cell]["class"].startswith("BLOCK")

    def is_sequential(self, cell):
        return bool(SEQUENTIAL.match(cell)) or self.is_block(cell)

    def pin_activity(self, name, pin):
        key = f"{name}.{pin}"
        if key not in self.activity:
            fail(f"no activity for pin {key}")
        return self.activity[key]

    def trace_clocks(self):
        """Cells between the clock ports and the clock pins: buffers, inverters, delays, muxes, gates."""
        final = self.final
        seen = {}
        todo = [net for name, pins in final.pins.items() if self.is_sequential(final.cells[name])
                for pin, net in pins.items() if CLOCK_PIN.search(pin)]
        while todo:
            net = todo.pop()
            name, pin = final.driver.get(net, ("<port>", None))
            if name == "<port>" or name in seen:
                continue
            cell = final.cells[name]
            if self.is_sequential(cell) and not CLOCK_GATE.match(cell):
                continue
            inputs = []
            if CLOCK_GATE.match(cell):
                inputs = [final.pins[name]["CLK"]]
            elif re.match(r"sg13g2_(buf|inv|dlygate|mux2)", cell):
                inputs = [net for other, net in final.pins[name].items()
                          if other != "S" and final.driver.get(net) != (name, other)]
            seen[name] = inputs
            todo += inputs

        # a tree cell is on a gated branch when a clock gate is upstream of it
        def gated(name):
            if name not in self.gated_clocks:
                self.gated_clocks[name] = False
                for net in seen[name]:
                    driver = final.driver.get(net, ("<port>", None))[0]
                    if driver in seen and (CLOCK_GATE.match(final.cells[driver]) or gated(driver)):
                        self.gated_clocks[name] = True
            return self.gated_clocks[name]

        sys.setrecursionlimit(100000)
        for name in seen:
            gated(name)
        return set(seen)

    def group_of(self, name, cell):
        if FILL.match(cell):
            return "fill"
        if cell.startswith("RM_"):
            return "SRAM macros"
        if self.is_block(cell):
            return "partition macros"
        if CLOCK_GATE.match(cell):
            return "clock gates"
        if SEQUENTIAL.match(cell):
            clock = self.pin_activity(name, "CLK")
            return "registers, free-running" if clock[1] >= FREE_RUNNING_DUTY else "registers, gated"
        if name in self.clock_network:
            return "clock tree, gated branches" if self.gated_clocks[name] else "clock tree, trunk"
        if TIE.match(cell):
            return "tie cells"
        if name in self.synth.cells:
            return "combinational logic"
        cause = layout_cause(name, cell)
        if cause == "diodes":
            return "diodes"
        if cause == "hold buffers and delay cells":
            return "hold buffers"
        if cause in REPAIR_CAUSES:
            return "repair buffers"
        if cause in ("port buffers", "scan-enable and reset trees"):
            return cause
        return "combinational logic"

    def cone(self, name, forward, memo, busy):
        """Units reached from a cell without a unit name, through other such cells."""
        if name in memo:
            return memo[name]
        if name in busy:
            return frozenset()
        busy.add(name)
        final = self.final
        reached = set()
        for pin, net in final.pins[name].items():
            if (final.driver.get(net) == (name, pin)) != forward:
                continue
            ends = final.loads.get(net, []) if forward else [final.driver.get(net, ("<port>", net))]
            for other, _ in ends:
                if other == "<port>":
                    reached.add("<port>")
                elif self.unit[other]:
                    reached.add(self.unit[other])
                elif self.is_sequential(final.cells[other]) and other not in self.clock_network:
                    reached.add("<register>")
                else:
                    reached |= self.cone(other, forward, memo, busy)
        busy.discard(name)
        memo[name] = frozenset(reached)
        return memo[name]

    def attribute(self):
        """A cell without a unit name goes to the one unit its fan-out reaches, else its fan-in's."""
        sys.setrecursionlimit(100000)
        attributed = {}
        ahead, behind = {}, {}
        for name in self.power:
            if self.group[name] == "fill" or self.unit[name]:
                continue
            reached = self.cone(name, True, ahead, set()) - {"<port>"}
            if not reached:
                reached = self.cone(name, False, behind, set()) - {"<port>"}
            if len(reached) == 1 and "<register>" not in reached:
                attributed[name] = next(iter(reached))
        return attributed

    def fit_flop_energy(self):
        """Internal energy per clock, D, Q and scan-in toggle of the commonest flop, by least squares."""
        masters = collections.Counter(row[0] for name, row in self.flops())
        if not masters:
            fail("no flops to fit")
        master = masters.most_common(1)[0][0]
        samples = [([self.pin_activity(name, pin)[0] for pin in FIT_PINS] + [1.0], row[1])
                   for name, row in self.flops() if row[0] == master]
        size = len(FIT_PINS) + 1
        matrix = [[sum(x[i] * x[j] for x, _ in samples) for j in range(size)]
                  + [sum(x[i] * y for x, y in samples)] for i in range(size)]
        for i in range(size):
            pivot = max(range(i, size), key=lambda r: abs(matrix[r][i]))
            matrix[i], matrix[pivot] = matrix[pivot], matrix[i]
            if matrix[i][i] == 0:
                fail(f"cannot fit flop energies: no {(FIT_PINS + ['constant'])[i]} toggles")
            for r in range(size):
                if r != i:
                    factor = matrix[r][i] / matrix[i][i]
                    matrix[r] = [a - factor * b for a, b in zip(matrix[r], matrix[i])]
        energy = [matrix[i][size] / matrix[i][i] for i in range(size)]
        error = (sum((y - sum(e * v for e, v in zip(energy, x))) ** 2 for x, y in samples)
                 / sum(y * y for _, y in samples)) ** 0.5
        return dict(zip(FIT_PINS + ["constant"], energy)), master, error

    def flops(self):
        for name, row in self.power.items():
            if self.group[name].startswith("registers"):
                yield name, row


# reports

def report_groups(design):
    heading("Power by group")
    totals = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, row in design.power.items():
        entry = totals[design.group[name]]
        entry[0] += 1
        entry[1] += row[1]
        entry[2] += row[2]
        entry[3] += row[4]
    total = design.total()
    rows = []
    for group in GROUPS:
        if group in totals:
            cells, internal, switching, power = totals[group]
            rows.append([group, count(cells), mw(internal), mw(switching), mw(power),
                         f"{100 * power / total:.1f}"])
    rows.append(["total", count(sum(totals[g][0] for g in GROUPS)), "", "", mw(total), "100.0"])
    print(table(["Group", "Cells", "Internal mW", "Switching mW", "Total mW", "%"], rows))
    figures = design.report
    print(f"\nThe run's report gives {figures['power_mw']:.2f} mW: clock "
          f"{figures['clock_power_mw']:.2f}, sequential {figures['sequential_power_mw']:.2f}, "
          f"combinational {figures['combinational_power_mw']:.2f} and macro "
          f"{figures['macro_power_mw']:.2f} mW. Fill cells are left out.")


def report_units(design):
    heading("Power by unit")
    named = collections.defaultdict(lambda: [0, 0.0])
    added = collections.defaultdict(lambda: [0, 0.0])
    left = collections.defaultdict(lambda: [0, 0.0])
    for name, row in design.power.items():
        group = design.group[name]
        if group == "fill":
            continue
        if design.unit[name]:
            entry = named[design.unit[name]]
        elif name in design.attributed:
            entry = added[design.attributed[name]]
        else:
            entry = left[group]
        entry[0] += 1
        entry[1] += row[4]
    units = sorted(set(named) | set(added), key=lambda u: -(named[u][1] + added[u][1]))
    rows = [[unit, count(named[unit][0]), mw(named[unit][1]), count(added[unit][0]),
             mw(added[unit][1]), mw(named[unit][1] + added[unit][1])] for unit in units]
    rows.append(["unattributed", "", "", count(sum(v[0] for v in left.values())), "",
                 mw(sum(v[1] for v in left.values()))])
    print(table(["Unit", "Named cells", "Named mW", "Attributed cells", "Attributed mW",
                 "Total mW"], rows))
    print("\nA cell without a unit name is attributed to the one unit whose registers, gates or "
          "macros its fan-out reaches through other unnamed cells, or else its fan-in, if exactly "
          "one unit. The rest by group:\n")
    rows = [[group, count(left[group][0]), mw(left[group][1])]
            for group in GROUPS if group in left]
    print(table(["Unattributed group", "Cells", "mW"], rows))


def report_registers(design, limit):
    heading("Registers with the most power")
    registers = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    quiet = collections.defaultdict(lambda: [0, 0.0])
    for name, row in design.flops():
        entry = registers[register_of(name)]
        toggles = design.pin_activity(name, "Q")[0] / CLOCK_HZ
        free = design.group[name] == "registers, free-running"
        entry[0] += 1
        entry[1] += free
        entry[2] += row[4]
        entry[3] += toggles
        if free and toggles < QUIET_TOGGLES:
            kind = "with" if re.search(r"\$_S?DFFE_", name) else "without"
            quiet[kind][0] += 1
            quiet[kind][1] += row[4]
    ranked = sorted(registers.items(), key=lambda item: -item[1][2])[:limit]
    rows = [[register, count(bits), count(free), mw(power), f"{toggles / bits:.3f}"]
            for register, (bits, free, power, toggles) in ranked]
    print(table(["Register", "Bits", "Free-running", "mW", "Q toggles a cycle"], rows))
    flop_count = sum(entry[0] for entry in registers.values())
    both = [sum(quiet[k][i] for k in quiet) for i in (0, 1)]
    print(f"\n{count(both[0])} of {count(flop_count)} flops are clocked every cycle and toggle "
          f"their Q less than {QUIET_TOGGLES} times a cycle. They draw {mw(both[1])} mW, of which "
          f"{count(quiet['with'][0])} flops with an enable in synthesis ($_DFFE_) draw "
          f"{mw(quiet['with'][1])} mW and {count(quiet['without'][0])} without one "
          f"{mw(quiet['without'][1])} mW.")

    heading("Free-running registers whose data rarely changes")
    rows = sorted(([power, register, bits, toggles / bits]
                   for register, (bits, free, power, toggles) in registers.items()
                   if free == bits and toggles / bits < QUIET_TOGGLES), reverse=True)
    shown = [[register, count(bits), mw(power), f"{rate:.4f}"]
             for power, register, bits, rate in rows[:limit]]
    shown.append([f"all {len(rows)} such registers", count(sum(r[2] for r in rows)),
                  mw(sum(r[0] for r in rows)), ""])
    print(table(["Register", "Bits", "mW", "Q toggles a cycle"], shown))


def report_energy(design):
    heading("Flop energy per toggle")
    flops = [name for name, row in design.flops() if row[0] == design.fit_master]
    rows = []
    for pin in FIT_PINS:
        toggles = sum(design.pin_activity(name, pin)[0] for name in flops)
        rows.append([pin, f"{design.energy[pin] * 1e15:.1f}", mw(design.energy[pin] * toggles)])
    rows.append(["constant", "", mw(design.energy["constant"] * len(flops))])
    print(table(["Pin", "fJ a toggle", f"mW in {count(len(flops))} flops"], rows))
    print(f"\nA least-squares fit of the internal power of every {design.fit_master} to its pins' "
          f"toggle rates; the residual is {100 * design.fit_error:.1f} % of the power (RMS).")
    gated = [name for name, row in design.flops() if design.group[name] == "registers, gated"]
    excess = sum(max(0.0, design.pin_activity(n, "D")[0] - design.pin_activity(n, "Q")[0])
                 for n in gated)
    print(f"D toggles that no clock edge takes into a gated flop (D toggles less Q toggles) draw "
          f"{mw(design.energy['D'] * excess)} mW by the fit.")


def report_selected(design, selections):
    if not selections:
        return
    heading("Selected registers")
    rows = []
    for selection in selections:
        label, _, pattern = selection.partition("=")
        names = [name for name, row in design.flops() if re.search(pattern, name)]
        if not names:
            fail(f"no register matches {pattern}")
        rate = {pin: sum(design.pin_activity(n, pin)[0] for n in names) for pin in ("CLK", "D", "Q")}
        free = sum(design.group[n] == "registers, free-running" for n in names)
        rows.append([label, count(len(names)), count(free),
                     mw(sum(design.power[n][4] for n in names)),
                     mw(design.energy["CLK"] * rate["CLK"]), mw(design.energy["D"] * rate["D"]),
                     f"{rate['CLK'] / len(names) / (2 * CLOCK_HZ):.3f}",
                     f"{rate['D'] / len(names) / CLOCK_HZ:.3f}",
                     f"{rate['Q'] / len(names) / CLOCK_HZ:.3f}"])
    print(table(["Registers", "Bits", "Free-running", "mW", "Clock part mW", "D part mW",
                 "Clock edges a cycle", "D toggles a cycle", "Q toggles a cycle"], rows))
    print("\nThe clock and D parts are the fitted energies times the pins' toggles.")


def report_sram(design):
    buses = collections.defaultdict(list)
    power = collections.defaultdict(float)
    for name, cell in design.final.cells.items():
        if not cell.startswith("RM_"):
            continue
        kind = re.sub(r"\d+\.", "*.", name, count=1)
        power[kind] += design.power[name][4]
        for pin in design.final.pins[name]:
            key = f"{name}.{pin}"
            if "BIST" not in pin and re.match(r"[AB]_(ADDR|DIN|DOUT|MEN|WEN|REN)", pin) \
                    and key in design.activity:
                buses[(kind, re.sub(r"\[\d+\]$", "", pin))].append(design.activity[key])
    if not buses:
        return
    heading("SRAM pins")
    rows = []
    for (kind, bus), values in sorted(buses.items()):
        toggles = [value[0] / CLOCK_HZ for value in values]
        duty = sum(value[1] for value in values) / len(values)
        rows.append([f"{kind}.{bus}", len(values), f"{sum(toggles) / len(toggles):.3f}",
                     f"{max(toggles):.3f}", f"{duty:.3f}"])
    print(table(["Pins", "Bits", "Mean toggles a cycle", "Highest", "Mean duty"], rows))
    print("\nSRAM power: " + ", ".join(f"{kind} {mw(watts)} mW" for kind, watts in sorted(power.items()))
          + ".")


def report_widest(design, limit):
    heading("Widest registers")
    registers = collections.defaultdict(list)
    for name, row in design.flops():
        registers[register_of(name)].append(name)
    rows = []
    for register, names in sorted(registers.items(), key=lambda item: -len(item[1]))[:limit]:
        rate = {pin: sum(design.pin_activity(n, pin)[0] for n in names) / len(names) / CLOCK_HZ
                for pin in ("CLK", "D", "Q")}
        rows.append([register, count(len(names)), f"{rate['CLK'] / 2:.3f}", f"{rate['D']:.3f}",
                     f"{rate['Q']:.3f}", mw(sum(design.power[n][4] for n in names))])
    print(table(["Register", "Bits", "Clock edges a cycle", "D toggles a cycle",
                 "Q toggles a cycle", "mW"], rows))


def report_growth(design):
    heading("Layout growth")
    synth, final, masters = design.synth, design.final, design.masters

    def area(cell):
        return masters[cell]["area"]

    synth_cells = {n: c for n, c in synth.cells.items() if not design.is_block(c)}
    final_cells = {n: c for n, c in final.cells.items() if not design.is_block(c) and not FILL.match(c)}
    base = sum(map(area, synth_cells.values()))
    added = collections.defaultdict(lambda: [0, 0.0])
    for name, cell in final_cells.items():
        if name not in synth_cells:
            entry = added[layout_cause(name, cell)]
            entry[0] += 1
            entry[1] += area(cell)
    removed = {"buffers and inverters": [0, 0.0], "other cells": [0, 0.0]}
    swapped = [0, 0.0]
    resized = [0, 0.0]
    for name, cell in synth_cells.items():
        if name not in final_cells:
            entry = removed["buffers and inverters" if re.match(r"sg13g2_(buf|inv)", cell)
                            else "other cells"]
            entry[0] -= 1
            entry[1] -= area(cell)
        elif final_cells[name] != cell:
            scan = final_cells[name].startswith("sg13g2_sdf") and "sdf" not in cell
            entry = swapped if scan else resized
            entry[0] += 1
            entry[1] += area(final_cells[name]) - area(cell)

    def row(label, cells, change):
        return [label, f"{cells:+,}" if cells else "", f"{change:+,.0f}", f"{100 * change / base:+.1f}"]

    rows = [["synthesis netlist", count(len(synth_cells)), f"{base:,.0f}", ""]]
    for cause, _ in LAYOUT_CAUSES[1:] + [("tie cells", None), ("other added cells", None)]:
        if cause in added:
            rows.append(row(f"added: {cause}", *added[cause]))
    for kind, (cells, change) in removed.items():
        if cells:
            rows.append(row(f"removed: synthesis {kind}", cells, change))
    rows.append(row(f"scan flops for {count(swapped[0])} flops", 0, swapped[1]))
    rows.append(row(f"{count(resized[0])} synthesis cells resized", 0, resized[1]))
    final_area = sum(map(area, final_cells.values()))
    rows.append(["final netlist", count(len(final_cells)), f"{final_area:,.0f}",
                 f"{100 * (final_area - base) / base:+.1f}"])
    print(table(["Standard cells", "Cells", "Area um2", "% of synthesis"], rows))
    macros = collections.Counter(c for c in final.cells.values() if design.is_block(c))
    fill = [c for c in final.cells.values() if FILL.match(c)]
    print("\nMacros, the same in both netlists: "
          + ", ".join(f"{n} {c} ({n * area(c):,.0f} um2)" for c, n in sorted(macros.items()))
          + f". Fill cells ({count(len(fill))}, {sum(map(area, fill)):,.0f} um2) are left out.")
    other = sorted(n for n, c in final_cells.items()
                   if n not in synth_cells and layout_cause(n, c) == "other added cells")
    if other:
        print(f"Added cells of no known cause: {', '.join(other[:8])}"
              + (" ..." if len(other) > 8 else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off run folder, the one holding power/ and activity/")
    parser.add_argument("--synth", required=True, help="synthesis netlist")
    parser.add_argument("--final", required=True, help="final netlist of the layout")
    parser.add_argument("--lef", action="append", default=[], help="LEF of further macros")
    parser.add_argument("--macro", action="append", default=[], metavar="CELL=REPORT",
                        help="power of a hard macro from its own run's report.json")
    parser.add_argument("--registers", action="append", default=[], metavar="LABEL=REGEX",
                        help="registers to sum up, by instance name")
    parser.add_argument("--rows", type=int, default=10, help="rows of the register tables")
    args = parser.parse_args()

    design = Design(args)
    report_groups(design)
    report_units(design)
    report_registers(design, args.rows)
    report_energy(design)
    report_selected(design, args.registers)
    report_sram(design)
    report_widest(design, args.rows)
    report_growth(design)


if __name__ == "__main__":
    main()
