#!/usr/bin/env python3
"""Faulty copies of a partition's netlist or chain list for the scan shift simulation."""

import argparse
import re
import sys


def chains_of(path):
    chains, current = [], None
    for line in open(path):
        if line.startswith("chain "):
            current = [line, []]
            chains.append(current)
        elif line.strip():
            current[1].append(line)
    return chains


def instance_block(lines, name):
    escaped = "\\" + name.replace("\\", "") + " "
    for index, line in enumerate(lines):
        if re.match(r"\s*sg13g2_sdf\w+\s", line) and escaped in line:
            end = index
            while not lines[end].rstrip().endswith(");"):
                end += 1
            return index, end
    sys.exit(f"no scan flop {name} in the netlist")


def scan_net(lines, block):
    for index in range(block[0], block[1] + 1):
        found = re.search(r"\.SCD\(([^()]*)\)", lines[index])
        if found:
            return index, found.group(1)
    sys.exit(f"no SCD pin in {lines[block[0]].strip()}")


# the scan input of one flop tied to the net that feeds the flop before it, so the chain is one
# flop shorter than its list says
def bypass(args):
    chain, flops = chains_of(args.chains)[args.chain]
    if not 0 < args.position < len(flops):
        sys.exit(f"chain {args.chain} has {len(flops)} flops")
    lines = open(args.netlist).read().split("\n")
    earlier = scan_net(lines, instance_block(lines, flops[args.position - 1].strip()))[1]
    index, old = scan_net(lines, instance_block(lines, flops[args.position].strip()))
    lines[index] = lines[index].replace(f".SCD({old})", f".SCD({earlier})")
    open(args.out, "w").write("\n".join(lines))
    print(f"{flops[args.position].strip()}: SCD {old} -> {earlier}")


# the scan inputs of the flops at one position of two chains exchanged, so both chains cross over
# there with their lengths unchanged
def swap(args):
    chains = chains_of(args.chains)
    first, second = chains[args.chain][1], chains[(args.chain + 1) % len(chains)][1]
    if not 0 < args.position < min(len(first), len(second)):
        sys.exit("position beyond the chains")
    lines = open(args.netlist).read().split("\n")
    index_a, net_a = scan_net(lines, instance_block(lines, first[args.position].strip()))
    index_b, net_b = scan_net(lines, instance_block(lines, second[args.position].strip()))
    lines[index_a] = lines[index_a].replace(f".SCD({net_a})", f".SCD({net_b})")
    lines[index_b] = lines[index_b].replace(f".SCD({net_b})", f".SCD({net_a})")
    open(args.out, "w").write("\n".join(lines))
    print(f"{first[args.position].strip()} and {second[args.position].strip()}: SCD exchanged")


# one flop moved from the end of one chain's list to the end of the next one's, with both lengths
# adjusted, so the list reads well but gives two wrong lengths
def lengths(args):
    chains = chains_of(args.chains)
    giver, taker = chains[args.chain], chains[(args.chain + 1) % len(chains)]
    taker[1].append(giver[1].pop())
    with open(args.out, "w") as out:
        for header, flops in chains:
            words = header.split()
            words[-1] = str(len(flops))
            out.write(" ".join(words) + "\n")
            out.writelines(flops)
    print(f"{giver[0].split()[1]} and {taker[0].split()[1]}: one flop moved")


parser = argparse.ArgumentParser()
parser.add_argument("fault", choices=["bypass", "swap", "lengths"])
parser.add_argument("--chains", required=True)
parser.add_argument("--netlist")
parser.add_argument("--chain", type=int, default=2)
parser.add_argument("--position", type=int, default=700)
parser.add_argument("--out", required=True)
args = parser.parse_args()
{"bypass": bypass, "swap": swap, "lengths": lengths}[args.fault](args)
