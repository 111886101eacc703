#!/usr/bin/env python3
"""Copy a SPEF file with its first detailed net renamed, which the flat timing session must refuse."""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: spef_rename_net.py SPEF OUT")
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
    first = re.search(r"^\*D_NET (\*\d+) ", text, re.M)
    if not first:
        sys.exit(f"spef_rename_net.py: no *D_NET in {source}")
    pattern = re.compile(rf"^({re.escape(first.group(1))} )(\S+)$", re.M)
    text, count = pattern.subn(r"\1\2_renamed", text, count=1)
    if count != 1:
        sys.exit(f"spef_rename_net.py: {first.group(1)} is not in the name map of {source}")
    open(target, "w").write(text)
    print(f"spef_rename_net.py: net {first.group(1)} renamed in {target}")


if __name__ == "__main__":
    main()
