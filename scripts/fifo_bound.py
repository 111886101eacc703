#!/usr/bin/env python3
"""Derive the transmit scheduler's lead and the word FIFO depth.

The derivation follows the specification's table rules and the transmit
pipeline as built. It writes doc/fifo_bound.rst and exits non-zero when the
values in the RTL differ from the derived ones.
"""

import argparse
import random
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

PAYLOAD_BITS = 1920
FIRST_WORD = 2
LAST_WORD = 31
FRAME_CYCLES = 32
MAX_READS = 32
WIDTHS = range(8, 17)
SLOTS = range(1, 9)
CARRIER_COUNTS = range(6, 13)

# transmit pipeline as built: the words completed by a read requested in
# cycle r are written into the FIFO at the end of cycle r + 3; payload word w
# of the frame whose strobe is in cycle S leaves the FIFO at the end of cycle
# S + 5 + w and is at the link in the next cycle
MERGE_AFTER_READ = 3
TAKE_AFTER_STROBE = 5

# the scheduler opens a frame's window seven cycles before its first read
# and must have registered the previous frame's number by then
WINDOW_CYCLES = 7

SCHEDULER = ROOT / "rtl" / "iqf_tx_scheduler.sv"
PACKER = ROOT / "rtl" / "iqf_tx_packer.sv"
OUTPUT = ROOT / "doc" / "fifo_bound.rst"


def container_reads(width, slots):
    """(first bit relative to pos, length) of each read cycle of a container."""
    return [(4 * width * j, 4 * width if 2 * j + 1 < slots else 2 * width)
            for j in range((slots + 1) // 2)]


SHAPES = [(w, c) for w in WIDTHS for c in SLOTS]

NUMBERS = {1: "one", 2: "two", 3: "three", 4: "four", 5: "five", 6: "six"}


def word_of(bit):
    return FIRST_WORD + bit // 64


def reads_of(table):
    """Reads of a table [(width, slots, pos)] in schedule order."""
    reads = []
    for width, slots, pos in table:
        for offset, length in container_reads(width, slots):
            reads.append((pos + offset, length))
    return reads


def check_legal(table, carriers):
    end = 0
    for width, slots, pos in table:
        assert 8 <= width <= 16 and 1 <= slots <= 8, table
        assert pos >= end, table
        end = pos + 2 * width * slots
    assert end <= PAYLOAD_BITS, table
    assert len(table) <= carriers, table
    assert len(reads_of(table)) <= MAX_READS, table


# lead ---------------------------------------------------------------------

def lead_search(carriers):
    """Largest (read index - first word of that read) over legal tables.

    The measure falls when a container moves to a higher bit, so a table
    without gaps is the worst, and the search keeps, for every count of
    containers and reads, the lowest end bit reachable. Every sequence of
    container shapes up to the read bound is covered.
    """
    unreachable = PAYLOAD_BITS + 1
    lowest = [[unreachable] * (MAX_READS + 1) for _ in range(carriers + 1)]
    parent = {}
    lowest[0][0] = 0
    best = None
    for n in range(carriers):
        for i in range(MAX_READS + 1):
            start = lowest[n][i]
            if start == unreachable:
                continue
            for width, slots in SHAPES:
                reads = container_reads(width, slots)
                end = start + 2 * width * slots
                if i + len(reads) > MAX_READS or end > PAYLOAD_BITS:
                    continue
                for j, (offset, _) in enumerate(reads):
                    value = i + j - word_of(start + offset)
                    if best is None or value > best[0]:
                        best = (value, n, i, width, slots)
                if end < lowest[n + 1][i + len(reads)]:
                    lowest[n + 1][i + len(reads)] = end
                    parent[(n + 1, i + len(reads))] = (n, i, width, slots)
    value, n, i, width, slots = best
    shapes = [(width, slots)]
    while n > 0:
        n, i, w, c = parent[(n, i)]
        shapes.append((w, c))
    shapes.reverse()
    table = []
    pos = 0
    for w, c in shapes:
        table.append((w, c, pos))
        pos += 2 * w * c
    return value, table


def lead_from(measure):
    # word w is written at the end of cycle S - L + i + 3 and must be in the
    # FIFO by cycle S + 5 + w
    return measure + MERGE_AFTER_READ + 1 - TAKE_AFTER_STROBE


# depth --------------------------------------------------------------------

def span_range(width, slots):
    """Fewest and most words a container can touch, over its offsets."""
    length = 2 * width * slots
    fewest = (length + 63) // 64
    most = (63 + length - 1) // 64 + 1
    return fewest, most


def word_search(carriers):
    """Reachable word counts: reach[r][k] maps a count of touched words to
    one list of (width, slots, words) that touches them with r reads and k
    containers, every container on words of its own.

    Two containers that share a word touch one word less than the words
    they take, so sharing never touches more words within a region than
    giving each container its own words.
    """
    reach = [[dict() for _ in range(carriers + 1)] for _ in range(MAX_READS + 1)]
    reach[0][0][0] = []
    for k in range(carriers):
        for r in range(MAX_READS + 1):
            for words, parts in list(reach[r][k].items()):
                for width, slots in SHAPES:
                    reads = (slots + 1) // 2
                    if r + reads > MAX_READS:
                        continue
                    fewest, most = span_range(width, slots)
                    for span in range(fewest, most + 1):
                        total = words + span
                        if total > LAST_WORD - FIRST_WORD + 1:
                            continue
                        slot = reach[r + reads][k + 1]
                        if total not in slot:
                            slot[total] = parts + [(width, slots, span)]
    return reach


def most_words(reach, reads, carriers, region):
    """Most words touched inside a region of whole words at the end of the
    payload, with at most the given reads and containers."""
    best = (0, [])
    for r in range(min(reads, MAX_READS) + 1):
        for k in range(carriers + 1):
            for words, parts in reach[r][k].items():
                if words <= region and words > best[0]:
                    best = (words, parts)
    return best


def place(parts, region):
    """Positions for containers that fill the last words of the payload."""
    table = []
    word = LAST_WORD + 1 - region
    for width, slots, span in parts:
        length = 2 * width * slots
        offset = max(0, 64 * (span - 1) - length + 1)
        table.append((width, slots, 64 * (word - FIRST_WORD) + offset))
        word += span
    return table


def depth_search(carriers, lead, reach):
    """Most words held in the FIFO at the end of any cycle.

    At the end of cycle S + u the FIFO holds the words of the previous frame
    that leave after u, and the words of this frame whose last read is at
    most u + L - 3 and that leave after u. The two frames may use different
    tables at a switch, so each part is maximised on its own.
    """
    best = None
    for u in range(MERGE_AFTER_READ - lead, FRAME_CYCLES - lead + MERGE_AFTER_READ):
        old_region = LAST_WORD - max(FIRST_WORD - 1, u - TAKE_AFTER_STROBE + FRAME_CYCLES)
        new_region = LAST_WORD - max(FIRST_WORD - 1, u - TAKE_AFTER_STROBE)
        new_reads = u + lead - MERGE_AFTER_READ + 1
        old = most_words(reach, MAX_READS, carriers, max(old_region, 0))
        new = most_words(reach, new_reads, carriers, max(new_region, 0)) if new_reads > 0 else (0, [])
        total = old[0] + new[0]
        if best is None or total > best[0]:
            best = (total, u, place(old[1], max(old_region, 0)), place(new[1], max(new_region, 0)))
    return best


# cycle model --------------------------------------------------------------

def simulate(tables, lead):
    """Run frames with the given tables through the read schedule, the
    packer's push rule and the control-word unit's take rule.

    Returns (most entries, late words)."""
    pushes = {}
    due = {}
    for frame, table in enumerate(tables):
        strobe = FRAME_CYCLES * (frame + 2)
        reads = reads_of(table)
        last = {}
        for i, (bit, length) in enumerate(reads):
            for word in range(word_of(bit), word_of(bit + length - 1) + 1):
                last[word] = i
        for word, i in last.items():
            cycle = strobe - lead + i + MERGE_AFTER_READ
            pushes.setdefault(cycle, []).append((frame, word))
            due[(frame, word)] = strobe + TAKE_AFTER_STROBE + word
    fifo = []
    most = 0
    late = []
    end = FRAME_CYCLES * (len(tables) + 3)
    for cycle in range(end):
        if fifo:
            frame, word = fifo[0]
            if due[(frame, word)] == cycle:
                fifo.pop(0)
            elif due[(frame, word)] < cycle:
                late.append((frame, word))
                fifo.pop(0)
        for frame, word in sorted(pushes.get(cycle, []), key=lambda fw: fw[1]):
            if due[(frame, word)] <= cycle:
                late.append((frame, word))
            else:
                fifo.append((frame, word))
        most = max(most, len(fifo))
    return most, late


def random_table(rng, carriers):
    while True:
        table = []
        pos = 0
        reads = 0
        for _ in range(rng.randint(1, carriers)):
            width = rng.choice(list(WIDTHS))
            slots = rng.choice(list(SLOTS))
            gap = rng.choice([0, 0, 0, rng.randrange(64), rng.randrange(256)])
            start = pos + gap
            if start + 2 * width * slots > PAYLOAD_BITS or reads + (slots + 1) // 2 > MAX_READS:
                break
            table.append((width, slots, start))
            pos = start + 2 * width * slots
            reads += (slots + 1) // 2
        if table:
            return table


# RTL values ---------------------------------------------------------------

def rtl_table(path, function):
    text = path.read_text()
    match = re.search(r"function automatic int " + function + r"\b(.*?)endfunction", text, re.S)
    if not match:
        raise SystemExit(f"{path}: function {function} not found")
    values = {}
    for key, value in re.findall(r"(\d+|default)\s*:\s*return\s+(\d+)\s*;", match.group(1)):
        values[key] = int(value)
    if "default" not in values:
        raise SystemExit(f"{path}: function {function} has no default")
    return {n: values.get(str(n), values["default"]) for n in CARRIER_COUNTS}


# report -------------------------------------------------------------------

def describe(table):
    if not table:
        return "none"
    return ", ".join(f"W={w} C={c} at {p}" for w, c, p in table)


def write_rst(results):
    switch_counts = [n for n, r in results.items() if r["old_table"]]
    lines = [
        ".. generated by scripts/fifo_bound.py, do not edit",
        "",
        "Lead and FIFO depth",
        "^^^^^^^^^^^^^^^^^^^",
        "",
        "The values below are generated by ``scripts/fifo_bound.py``, which also",
        "checks them against the RTL (``lead_cycles`` of ``iqf_tx_scheduler`` and",
        "``fifo_entries`` of ``iqf_tx_packer``) and against a cycle model of the",
        "transmit path.",
        "",
        "Read ``i`` of a frame is requested ``L - i`` cycles before the frame's",
        f"strobe. The words that it completes are written into the FIFO {NUMBERS[MERGE_AFTER_READ]}",
        "cycles later, after the bank access, the bank's output register, the cut",
        "and the rotation, so the lead covers these reads in flight. Payload word",
        f"``w`` leaves the FIFO in the cycle {TAKE_AFTER_STROBE} + ``w`` cycles after the strobe.",
        "A word is complete at the last read that touches it, absent slots",
        "included, and a read completes at most two words.",
        "",
        "The lead is the largest difference between a read's index and the first",
        "word it touches, less one. The difference only grows when containers move",
        "to lower bits, so the search runs over every sequence of container shapes",
        "(``W`` 8 to 16, ``C`` 1 to 8) placed without gaps, up to 32 reads and",
        "``NUM_CARRIERS`` containers. The worst tables are dense carriers of",
        "``W = 8`` with an odd ``C``, whose last read carries a single slot.",
        "",
        "At the end of a cycle the FIFO holds the words of the previous frame that",
        "have not left and the words of this frame that are complete and have not",
        "left. The two frames may use different tables at a switch, so each part is",
        "maximised on its own, over every sequence of container shapes and word",
        "offsets. The worst table of the later frame starts with short containers",
        "that cross word boundaries, each read completing two words, followed by",
        "wide ones, so that most of the payload is complete long before it leaves.",
    ]
    if switch_counts:
        counts = " and ".join(str(n) for n in switch_counts)
        lines += [
            f"With {counts} carriers the worst case is at a switch, where the last",
            "words of a table that fills the end of the payload are still held.",
        ]
    lines += [
        "The depth is rounded up to an even count because the two write ports serve",
        "alternate entries.",
        "",
        ".. list-table:: Lead and depth",
        "   :header-rows: 1",
        "",
        "   * - ``NUM_CARRIERS``",
        "     - Read index less word",
        "     - Lead ``L`` (cycles)",
        "     - Words held",
        "     - Depth ``D`` (entries)",
    ]
    for n, r in results.items():
        lines += [
            f"   * - {n}",
            f"     - {r['measure']}",
            f"     - {r['lead']}",
            f"     - {r['held']}",
            f"     - {r['depth']}",
        ]
    lines += [
        "",
        ".. list-table:: Worst tables (``W``, ``C`` and ``pos`` of each container)",
        "   :header-rows: 1",
        "",
        "   * - ``NUM_CARRIERS``",
        "     - Lead",
        "     - Depth, previous frame",
        "     - Depth, this frame",
    ]
    for n, r in results.items():
        lines += [
            f"   * - {n}",
            f"     - {describe(r['lead_table'])}",
            f"     - {describe(r['old_table']) if r['old_table'] else 'any'}",
            f"     - {describe(r['new_table'])}",
        ]
    lines += [
        "",
        "A cycle model of the read schedule, the packer's push rule and the",
        "control-word unit's take rule runs the worst tables and random legal",
        "tables with switches. No word is late at the lead ``L``, the lead's worst",
        "table has a late word at ``L - 1``, and the FIFO holds at most the words",
        "listed, which the depth's worst tables reach.",
        "",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--scheduler", type=Path, default=SCHEDULER)
    parser.add_argument("--packer", type=Path, default=PACKER)
    parser.add_argument("--output", type=Path, default=OUTPUT)
    parser.add_argument("--random-tables", type=int, default=300)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    results = {}
    failures = []
    for carriers in CARRIER_COUNTS:
        measure, lead_table = lead_search(carriers)
        lead = lead_from(measure)
        if lead + WINDOW_CYCLES > FRAME_CYCLES - 1:
            failures.append(f"NUM_CARRIERS={carriers}: lead {lead} leaves no room for the window")
        reach = word_search(carriers)
        held, u, old_table, new_table = depth_search(carriers, lead, reach)
        depth = held + held % 2

        for table in (lead_table, old_table, new_table):
            if table:
                check_legal(table, carriers)

        # the lead is tight and enough
        _, late = simulate([lead_table] * 3, lead)
        if late:
            failures.append(f"NUM_CARRIERS={carriers}: late words at L={lead}: {late[:4]}")
        _, late = simulate([lead_table] * 3, lead - 1)
        if not late:
            failures.append(f"NUM_CARRIERS={carriers}: lead {lead} is not the least")

        # the depth is reached and never passed
        most, late = simulate([old_table] * 2 + [new_table] * 2, lead)
        if late or most != held:
            failures.append(f"NUM_CARRIERS={carriers}: worst tables hold {most}, late {late[:4]}")
        for _ in range(args.random_tables):
            a = random_table(rng, carriers)
            b = random_table(rng, carriers)
            most, late = simulate([a, a, b, b], lead)
            if late or most > held:
                failures.append(f"NUM_CARRIERS={carriers}: {a} then {b} hold {most}, late {late[:4]}")
                break

        results[carriers] = dict(measure=measure, lead=lead, held=held, depth=depth,
                                 lead_table=lead_table, old_table=old_table,
                                 new_table=new_table, cycle=u)
        print(f"NUM_CARRIERS={carriers:2d}  lead {lead:2d} (read index less word {measure})"
              f"  held {held:2d} at strobe {u:+d}  depth {depth:2d}")
        print(f"  lead table: {describe(lead_table)}")
        print(f"  before switch: {describe(old_table)}")
        print(f"  after switch:  {describe(new_table)}")

    args.output.write_text(write_rst(results))
    print(f"wrote {args.output.relative_to(ROOT) if args.output.is_relative_to(ROOT) else args.output}")

    rtl_lead = rtl_table(args.scheduler, "lead_cycles")
    rtl_depth = rtl_table(args.packer, "fifo_entries")
    for carriers, r in results.items():
        if rtl_lead[carriers] != r["lead"]:
            failures.append(f"NUM_CARRIERS={carriers}: {args.scheduler.name} has lead "
                            f"{rtl_lead[carriers]}, derived {r['lead']}")
        if rtl_depth[carriers] != r["depth"]:
            failures.append(f"NUM_CARRIERS={carriers}: {args.packer.name} has depth "
                            f"{rtl_depth[carriers]}, derived {r['depth']}")

    for failure in failures:
        print("FAIL", failure, file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
