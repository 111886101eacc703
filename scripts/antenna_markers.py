#!/usr/bin/env python3
"""Counts the markers of a KLayout antenna report and fails on any."""

import argparse
import collections
import sys
import xml.etree.ElementTree as ElementTree


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--label", required=True)
    args = parser.parse_args()

    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"antenna: FAIL: {args.label}: cannot read {args.report}: {error}")

    rules = [category.findtext("name") for category in root.iter("category")]
    if not any(rule and rule.startswith("Ant.") for rule in rules):
        sys.exit(f"antenna: FAIL: {args.label}: no antenna rule in {args.report}")

    markers = collections.Counter()
    for item in root.iter("item"):
        markers[(item.findtext("category") or "").strip("'")] += 1

    if markers:
        listed = ", ".join(f"{rule} {count}" for rule, count in sorted(markers.items()))
        print(f"antenna: FAIL: {args.label}: {sum(markers.values())} markers ({listed})")
        return 1
    print(f"antenna: PASS: {args.label}: no marker over {len(rules)} rules")
    return 0


if __name__ == "__main__":
    sys.exit(main())
