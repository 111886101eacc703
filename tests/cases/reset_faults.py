#!/usr/bin/env python3
"""Copies the RTL with the reset of reg_err taken out, for the reset simulation's negative run."""

import json
import pathlib
import re
import sys

design, out_dir = sys.argv[1], pathlib.Path(sys.argv[2])
files = json.load(open(design))["files"]
target = "rtl/iqf_reg_port.sv"

if target not in files:
    sys.exit(f"{target} is not among the design's files")

out_dir.mkdir(parents=True, exist_ok=True)
listing = []
for name in files:
    text = pathlib.Path(name).read_text()
    if name == target:
        lines = text.split("\n")
        start = next(i for i, line in enumerate(lines) if re.fullmatch(r"\s*if \(!reg_rst_n\) begin", line))
        end = next(i for i in range(start, len(lines)) if re.fullmatch(r"\s*end( else .*)?", lines[i]))
        resets = [i for i in range(start, end) if re.fullmatch(r"\s*reg_err\s*<=\s*1'b0;", lines[i])]
        if len(resets) != 1:
            sys.exit(f"{target}: no single reset of reg_err in its reset branch")
        del lines[resets[0]]
        text = "\n".join(lines)
    copy = out_dir / pathlib.Path(name).name
    copy.write_text(text)
    listing.append(str(copy))

(out_dir / "files.f").write_text("\n".join(listing) + "\n")
