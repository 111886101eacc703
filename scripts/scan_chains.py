#!/usr/bin/env python3
"""Reads the layout's scan chain lists and writes the shift testbench's plusargs."""

import argparse
import re
import sys

HEADER = re.compile(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)")
SCAN_CELL = re.compile(r"^\s*sg13g2_sdf\w+\s+(\\\S+|\S+)\s*\(")


def read_chains(path):
    chains = []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            line = line.rstrip("\n")
            header = HEADER.fullmatch(line)
            if header:
                chain, scan_in, scan_out, length = map(int, header.groups())
                chains.append({"chain": chain, "in": scan_in, "out": scan_out,
                               "length": length, "flops": []})
            elif line.startswith("  ") and line.strip() and chains:
                chains[-1]["flops"].append(line.strip().replace("\\", ""))
            elif line.strip():
                sys.exit(f"{path}:{number}: unparsed line: {line}")
    if not chains:
        sys.exit(f"{path}: no chains")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            sys.exit(f"{path}: chain {chain['chain']} lists {len(chain['flops'])} flops "
                     f"but gives length {chain['length']}")
    return chains


def scan_flops(netlist):
    flops = set()
    with open(netlist) as text:
        for line in text:
            cell = SCAN_CELL.match(line)
            if cell:
                flops.add(cell.group(1).lstrip("\\"))
    return flops


# every scan flop of the netlist in exactly one chain
def check_cover(chains, netlist, path):
    listed = [flop for chain in chains for flop in chain["flops"]]
    if len(set(listed)) != len(listed):
        sys.exit(f"{path}: a flop is listed twice")
    flops = scan_flops(netlist)
    missing = flops - set(listed)
    unknown = set(listed) - flops
    if missing or unknown:
        sys.exit(f"{path}: {len(missing)} scan flops of {netlist} in no chain, "
                 f"{len(unknown)} listed flops not in it, e.g. {sorted(missing | unknown)[:3]}")
    return len(flops)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--link-chains", required=True)
    parser.add_argument("--link-netlist", required=True)
    parser.add_argument("--top-chains")
    parser.add_argument("--top-netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    link_chains = read_chains(args.link_chains)
    flops = check_cover(link_chains, args.link_netlist, args.link_chains)
    ports = {}
    if args.top_chains:
        for link in range(4):
            for chain in link_chains:
                ports[4 * link + chain["out"]] = (4 * link + chain["in"], chain["length"])
        top_chains = read_chains(args.top_chains)
        flops = 4 * flops + check_cover(top_chains, args.top_netlist, args.top_chains)
        for chain in top_chains:
            if chain["in"] < 16 or chain["out"] < 16:
                sys.exit(f"{args.top_chains}: chain {chain['chain']} uses a partition's port")
            ports[chain["out"]] = (chain["in"], chain["length"])
        width = 20
    else:
        for chain in link_chains:
            ports[chain["out"]] = (chain["in"], chain["length"])
        width = 4

    if sorted(ports) != list(range(width)) or sorted(s for s, _ in ports.values()) != list(range(width)):
        sys.exit(f"chains do not use scan_in and scan_out [{width - 1}:0] once each")
    if sum(length for _, length in ports.values()) != flops:
        sys.exit("chain lengths do not add up to the scan flops")

    with open(args.out, "w") as out:
        for port in range(width):
            source, length = ports[port]
            out.write(f"+length{port}={length} +source{port}={source}\n")
    print(f"{width} chains, {flops} scan flops, longest {max(l for _, l in ports.values())}")


if __name__ == "__main__":
    main()
