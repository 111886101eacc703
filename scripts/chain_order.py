#!/usr/bin/env python3
"""Writes a level's scan chains in shift order, from the layout's chain list checked against the
final netlist. The top's file takes in the partition's own file for the chains of each instance."""

import argparse
import re
import sys

OUTPUT_PINS = {"X", "Y", "Z", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
PASS_CELL = re.compile(r"sg13g2_(buf|dlygate)\w*$")
INVERTER = re.compile(r"sg13g2_inv_\w+$")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)")
STATEMENT_HEAD = re.compile(r"\s*(\S+)\s+(\\\S+|\S+)\s*\(")
CHAIN_LINE = re.compile(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)")
ORDER_LINE = re.compile(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] group (\w+) stagger (\d+) "
                        r"clock (\w+) length (\d+)")

# shift groups and their stagger steps after clk_test (specification, Test protocol)
TOP_GROUP = ("top", 2)
PARTITION_GROUPS = [("link0", 0), ("link1", 1), ("link2", 3), ("link3", 4)]
PARTITION_INSTANCES = ["u_link0", "u_link1", "u_link2", "u_link3"]
PARTITION_CLOCK = "clk_core"


def plain(name):
    return name.replace("\\", "").strip()


def fail(message):
    sys.exit(f"chain order: {message}")


class Netlist:
    def __init__(self, path, module):
        self.path = path
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.ports = set()
        self.passed = set()
        text = open(path).read()
        start = re.search(rf"^module {module}\b", text, re.M)
        if not start:
            fail(f"{path} has no module {module}")
        end = text.find("\nendmodule", start.start())
        for statement in text[start.start():end].split(";")[1:]:
            self.read_statement(statement, path)
        if not self.cells:
            fail(f"{path}: no instances in {module}")

    def read_statement(self, statement, path):
        words = statement.split(None, 1)
        if not words or words[0] in ("wire", "assign"):
            if words and words[0] == "assign":
                fail(f"{path}: assign statements are not traced: {statement.strip()[:80]}")
            return
        if words[0] in ("input", "output", "inout"):
            declaration = re.match(r"\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\S+)", statement)
            name = declaration.group(5)
            if declaration.group(2):
                high, low = int(declaration.group(3)), int(declaration.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports.add(f"{name}[{bit}]")
            else:
                self.ports.add(name)
            return
        head = STATEMENT_HEAD.match(statement)
        if not head:
            fail(f"{path}: unparsed statement: {statement.strip()[:80]}")
        cell, name = head.group(1), plain(head.group(2))
        pins = {}
        for pin, net in CONNECTION.findall(statement[head.end():]):
            if net.startswith("{"):
                bits = [plain(bit) for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                pins[pin] = plain(net)
        self.cells[name] = cell
        self.pins[name] = pins
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or (cell == "iqf_link" and pin.startswith("scan_out[")):
                if net in self.drivers:
                    fail(f"{path}: net {net} has two drivers")
                self.drivers[net] = (name, pin)

    def scan_flops(self):
        return [name for name, pins in self.pins.items() if "SCD" in pins]

    # the flop, partition pin or port that a scan net comes from, through buffers and delay cells
    def source(self, net, output=False):
        inverted = False
        path = []
        while True:
            if net in self.ports and not output:
                return ("port", net, None), inverted, path
            if net not in self.drivers:
                fail(f"{self.path}: net {net} has no driver")
            instance, pin = self.drivers[net]
            cell = self.cells[instance]
            if "SCD" in self.pins[instance] and pin == "Q":
                return ("flop", instance, None), inverted, path
            if cell == "iqf_link":
                return ("partition", instance, pin), inverted, path
            if PASS_CELL.match(cell):
                net = self.pins[instance]["A"]
            elif INVERTER.match(cell):
                inverted = not inverted
                net = self.pins[instance]["A"]
            else:
                fail(f"{self.path}: scan path through {cell} {instance}")
            path.append(instance)
            self.passed.add(instance)
            output = False
            if len(path) > 64:
                fail(f"{self.path}: no end to the scan path at {net}")


def read_layout_chains(path):
    chains = []
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        header = CHAIN_LINE.fullmatch(line)
        if header:
            chain, scan_in, scan_out, length = map(int, header.groups())
            chains.append({"chain": chain, "in": scan_in, "out": scan_out, "length": length, "flops": []})
        elif line.startswith("  ") and line.strip() and chains:
            chains[-1]["flops"].append(plain(line))
        elif line.strip():
            fail(f"{path}:{number}: unparsed line: {line}")
    if not chains:
        fail(f"{path}: no chains")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            fail(f"{path}: chain {chain['chain']} lists {len(chain['flops'])} flops but gives length {chain['length']}")
    return chains


def read_order(path):
    chains = []
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        header = ORDER_LINE.fullmatch(line)
        if line.startswith("#") or not line.strip():
            continue
        if header:
            chain, scan_in, scan_out = map(int, header.groups()[:3])
            chains.append({"chain": chain, "in": scan_in, "out": scan_out, "group": header.group(4),
                           "stagger": int(header.group(5)), "clock": header.group(6),
                           "length": int(header.group(7)), "flops": []})
        elif line.startswith("  ") and chains:
            chains[-1]["flops"].append(line.strip())
        else:
            fail(f"{path}:{number}: unparsed line: {line}")
    if not chains:
        fail(f"{path}: no chains")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            fail(f"{path}: chain {chain['chain']} lists {len(chain['flops'])} flops but gives length {chain['length']}")
    return chains


def settings_value(path, name):
    found = re.search(rf"^set {name} (\{{[^}}]*\}}|\S+)", open(path).read(), re.M)
    if not found:
        return None
    return found.group(1).strip("{}").split()


# each chain traced back from its scan_out port to a scan_in port, flop by flop
def trace_chains(netlist, ports):
    chains = {}
    for port in ports:
        out = f"scan_out[{port}]"
        if out not in netlist.ports:
            fail(f"{netlist.path}: no port {out}")
        flops = []
        inverted = False
        (kind, name, pin), flip, _ = netlist.source(out, output=True)
        inverted ^= flip
        while kind == "flop":
            flops.append(name)
            if len(flops) > len(netlist.cells):
                fail(f"{netlist.path}: {out} closes a loop")
            (kind, name, pin), flip, _ = netlist.source(netlist.pins[name]["SCD"])
            inverted ^= flip
        if inverted:
            fail(f"{netlist.path}: the chain to {out} inverts its data")
        flops.reverse()
        chains[port] = {"kind": kind, "name": name, "pin": pin, "flops": flops}
    return chains


def check_against_netlist(layout, traced, netlist, chains_path):
    for chain in layout:
        found = traced.get(chain["out"])
        if found is None:
            fail(f"{chains_path}: chain {chain['chain']} ends at scan_out[{chain['out']}], which is not traced")
        listed, wired = chain["flops"], found["flops"]
        for position in range(max(len(listed), len(wired))):
            expected = listed[position] if position < len(listed) else "the chain's end"
            actual = wired[position] if position < len(wired) else "the chain's end"
            if expected != actual:
                fail(f"chain {chain['chain']} position {position}: {chains_path} lists {expected}, "
                     f"{netlist.path} wires {actual}")
        if found["kind"] != "port" or found["name"] != f"scan_in[{chain['in']}]":
            fail(f"{netlist.path}: scan_out[{chain['out']}] starts at {found['kind']} {found['name']}, "
                 f"the chain list at scan_in[{chain['in']}]")


def check_cover(netlist, chains):
    listed = [flop for chain in chains for flop in chain]
    if len(set(listed)) != len(listed):
        fail(f"{netlist.path}: a flop is in two chains")
    missing = set(netlist.scan_flops()) - set(listed)
    if missing:
        fail(f"{netlist.path}: {len(missing)} scan flops in no chain, e.g. {sorted(missing)[:3]}")


def partition_level(args, netlist):
    layout = read_layout_chains(args.chains)
    traced = trace_chains(netlist, [chain["out"] for chain in layout])
    check_against_netlist(layout, traced, netlist, args.chains)
    check_cover(netlist, [chain["flops"] for chain in layout])
    return [dict(chain, group="partition", stagger=0, clock=args.clock) for chain in layout]


def top_level(args, netlist):
    layout = read_layout_chains(args.chains)
    partition = read_order(args.partition_order)
    first = int(settings_value(args.settings, "scan_first_chain")[0])
    clocks = settings_value(args.settings, "scan_chain_clocks") or []
    if len(clocks) != len(layout):
        fail(f"{args.settings}: {len(clocks)} chain clocks for {len(layout)} chains")
    group, stagger = TOP_GROUP
    chains = []
    for chain in layout:
        chains.append(dict(chain, group=group, stagger=stagger, clock=clocks[chain["chain"] - first]))

    width = 4 * len(PARTITION_INSTANCES) + len(layout)
    traced = trace_chains(netlist, range(width))
    check_against_netlist(layout, traced, netlist, args.chains)
    check_cover(netlist, [chain["flops"] for chain in layout])

    # a partition's chain at the top: its ports reached straight from the top's ports of that number
    lanes = len(partition)
    for link, instance in enumerate(PARTITION_INSTANCES):
        if netlist.cells.get(instance) != "iqf_link":
            fail(f"{netlist.path}: no partition {instance}")
        group, stagger = PARTITION_GROUPS[link]
        for inner in partition:
            port = lanes * link + inner["out"]
            found = traced[port]
            if (found["kind"], found["name"], found["pin"]) != ("partition", instance, f"scan_out[{inner['out']}]"):
                fail(f"{netlist.path}: scan_out[{port}] comes from {found['kind']} {found['name']} {found['pin'] or ''}, "
                     f"not from {instance}/scan_out[{inner['out']}]")
            if found["flops"]:
                fail(f"{netlist.path}: top flops between {instance}/scan_out[{inner['out']}] and scan_out[{port}]")
            pin = f"scan_in[{inner['in']}]"
            (kind, name, _), inverted, _ = netlist.source(netlist.pins[instance][pin])
            if kind != "port" or name != f"scan_in[{lanes * link + inner['in']}]" or inverted:
                fail(f"{netlist.path}: {instance}/{pin} comes from {kind} {name}, not scan_in[{lanes * link + inner['in']}]")
            chains.append({"chain": port, "in": lanes * link + inner["in"], "out": port, "group": group,
                           "stagger": stagger, "clock": PARTITION_CLOCK, "length": inner["length"],
                           "flops": [f"{instance}/{flop}" for flop in inner["flops"]]})
    ins = sorted(chain["in"] for chain in chains)
    if ins != list(range(width)) or sorted(chain["out"] for chain in chains) != list(range(width)):
        fail(f"chains do not use scan_in and scan_out [{width - 1}:0] once each")
    return sorted(chains, key=lambda chain: chain["chain"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--module", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--clock", help="the partition's clock port")
    parser.add_argument("--partition-order", help="the partition's own chain order, for the top")
    parser.add_argument("--settings", help="the top's layout settings, for the chains' clocks")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist, args.module)
    if args.partition_order:
        if not args.settings:
            fail("the top needs --settings")
        chains = top_level(args, netlist)
        sources = f"{args.chains} and {args.netlist}, with {args.partition_order} for {', '.join(PARTITION_INSTANCES)}"
    else:
        if not args.clock:
            fail("a partition needs --clock")
        chains = partition_level(args, netlist)
        sources = f"{args.chains} and {args.netlist}"

    with open(args.out, "w") as out:
        out.write(f"# scan chains of {args.module} in shift order, generated by scripts/chain_order.py\n"
                  f"# from {sources}\n"
                  "# chain N scan_in[I] scan_out[O] group G stagger S clock C length L, then its flops one a line,\n"
                  "# the first after scan_in first, as instance paths with / between levels; S is the shift\n"
                  "# group's delay-line steps after clk_test and C the functional clock of its flops\n")
        for chain in chains:
            out.write(f"chain {chain['chain']} scan_in[{chain['in']}] scan_out[{chain['out']}] group {chain['group']} "
                      f"stagger {chain['stagger']} clock {chain['clock']} length {len(chain['flops'])}\n")
            for flop in chain["flops"]:
                out.write(f"  {flop}\n")
    total = sum(len(chain["flops"]) for chain in chains)
    print(f"{args.module}: {len(chains)} chains, {total} flops, each in the netlist's order, "
          f"{len(netlist.passed)} buffers and delay cells on the scan paths")


if __name__ == "__main__":
    main()
