#!/usr/bin/env python3
"""Compares the partition's shift power that the top's shift configuration counts with the partition's own run."""

import json
import sys
import tomllib

TOLERANCE = 0.005


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: shift_macro_power.py PARTITION_REPORT.json TOP_SHIFT.toml")
    report, config = sys.argv[1:]
    try:
        measured = json.load(open(report))["figures"]["power_mw"]
        counted = tomllib.load(open(config, "rb"))["power"]["macro_mw"]["iqf_link"]
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"shift macro power: FAIL: cannot read {report} or {config}: {error}")
    line = f"iqf_link counted at {counted:.3f} mW in {config}, {measured:.3f} mW in {report}"
    if abs(counted - measured) > TOLERANCE * measured:
        sys.exit(f"shift macro power: FAIL: {line}")
    print(f"shift macro power: PASS: {line}")


if __name__ == "__main__":
    main()
