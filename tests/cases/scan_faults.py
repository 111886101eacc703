#!/usr/bin/env python3
"""Faulty copies of a partition's netlist or chain order for the scan shift simulation."""

import argparse
import re
import sys


def chains_of(path):
    header, chains = [], []
    for line in open(path):
        if line.startswith("#"):
            header.append(line)
        elif line.startswith("chain "):
            chains.append([line, []])
        elif line.strip():
            chains[-1][1].append(line)
    return header, chains


def write_chains(path, header, chains):
    with open(path, "w") as out:
        out.writelines(header)
        for line, flops in chains:
            words = line.split()
            words[-1] = str(len(flops))
            out.write(" ".join(words) + "\n")
            out.writelines(flops)


def instance_block(lines, name):
    escaped = "\\" + name.strip() + " "
    for index, line in enumerate(lines):
        if re.match(r"\s*sg13g2_sdf\w+\s", line) and escaped in line:
            end = index
            while not lines[end].rstrip().endswith(");"):
                end += 1
            return index, end
    sys.exit(f"no scan flop {name.strip()} in the netlist")


def scan_net(lines, block):
    for index in range(block[0], block[1] + 1):
        found = re.search(r"\.SCD\(([^()]*)\)", lines[index])
        if found:
            return index, found.group(1)
    sys.exit(f"no SCD pin in {lines[block[0]].strip()}")


# the scan input of one flop tied to the net that feeds the flop before it, so the chain is one
# flop shorter than its order says
def bypass(args):
    flops = chains_of(args.order)[1][args.chain][1]
    if not 0 < args.position < len(flops):
        sys.exit(f"chain {args.chain} has {len(flops)} flops")
    lines = open(args.netlist).read().split("\n")
    earlier = scan_net(lines, instance_block(lines, flops[args.position - 1]))[1]
    index, old = scan_net(lines, instance_block(lines, flops[args.position]))
    lines[index] = lines[index].replace(f".SCD({old})", f".SCD({earlier})")
    open(args.out, "w").write("\n".join(lines))
    print(f"{flops[args.position].strip()}: SCD {old} -> {earlier}")


# the scan inputs of the flops at one position of two chains exchanged, so both chains cross over
# there with their lengths unchanged
def swap(args):
    chains = chains_of(args.order)[1]
    first, second = chains[args.chain][1], chains[(args.chain + 1) % len(chains)][1]
    if not 0 < args.position < min(len(first), len(second)):
        sys.exit("position beyond the chains")
    lines = open(args.netlist).read().split("\n")
    index_a, net_a = scan_net(lines, instance_block(lines, first[args.position]))
    index_b, net_b = scan_net(lines, instance_block(lines, second[args.position]))
    lines[index_a] = lines[index_a].replace(f".SCD({net_a})", f".SCD({net_b})")
    lines[index_b] = lines[index_b].replace(f".SCD({net_b})", f".SCD({net_a})")
    open(args.out, "w").write("\n".join(lines))
    print(f"{first[args.position].strip()} and {second[args.position].strip()}: SCD exchanged")


# one flop moved from the end of one chain's order to the end of the next one's, with both lengths
# adjusted, so the file reads well but gives two wrong lengths
def lengths(args):
    header, chains = chains_of(args.order)
    giver, taker = chains[args.chain], chains[(args.chain + 1) % len(chains)]
    taker[1].append(giver[1].pop())
    write_chains(args.out, header, chains)
    print(f"{taker[1][-1].strip()} moved from chain {giver[0].split()[1]} to chain {taker[0].split()[1]}")


# two flops of one chain exchanged in the order, with the netlist and every length unchanged
def order(args):
    header, chains = chains_of(args.order)
    flops = chains[args.chain][1]
    first, second = args.position, args.other
    if not 0 <= first < second < len(flops):
        sys.exit(f"chain {args.chain} has {len(flops)} flops")
    flops[first], flops[second] = flops[second], flops[first]
    write_chains(args.out, header, chains)
    print(f"chain {args.chain}: {flops[second].strip()} at {first} and {flops[first].strip()} at {second} exchanged")


parser = argparse.ArgumentParser()
parser.add_argument("fault", choices=["bypass", "swap", "lengths", "order"])
parser.add_argument("--order", required=True, help="the level's chain order")
parser.add_argument("--netlist")
parser.add_argument("--chain", type=int, default=2)
parser.add_argument("--position", type=int, default=700)
parser.add_argument("--other", type=int, default=1200)
parser.add_argument("--out", required=True)
args = parser.parse_args()
{"bypass": bypass, "swap": swap, "lengths": lengths, "order": order}[args.fault](args)
