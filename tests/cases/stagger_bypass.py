#!/usr/bin/env python3
"""Copy the top's netlist with delay cells of one stagger step bypassed, which the stagger check must find."""

import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: stagger_bypass.py NETLIST OUT STEP CELLS")
    source, target, step, cells = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
    text = open(source).read()
    # each bypassed cell becomes a plain buffer with the same pins, so that the layout's parasitics still fit
    for stage in range(cells):
        name = re.escape(f"\\u_test_clocks.g_step[{step}].u_step.g_stage[{stage}].u_cell ")
        pattern = re.compile(rf"^ sg13g2_dlygate4sd3_1 ({name})", re.M)
        text, count = pattern.subn(r" sg13g2_buf_1 \1", text)
        if count != 1:
            sys.exit(f"stagger_bypass.py: step {step} stage {stage} found {count} times in {source}")
    open(target, "w").write(text)
    print(f"stagger_bypass.py: {cells} delay cells of step {step} bypassed in {target}")


if __name__ == "__main__":
    main()
