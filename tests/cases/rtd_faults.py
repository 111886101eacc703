#!/usr/bin/env python3
"""Bad inputs for the formal check of the RTD valid bit: a copy of iqf_rtd with the hyperframe event
ahead of the loss of sync."""
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("fault", choices=["event_first"])
parser.add_argument("source")
parser.add_argument("out")
args = parser.parse_args()

text = open(args.source).read()
release = """    end else if (sync_loss) begin
      valid <= 1'b0;
    end else if (event_q) begin
      valid <= 1'b1;
    end"""
swapped = """    end else if (event_q) begin
      valid <= 1'b1;
    end else if (sync_loss) begin
      valid <= 1'b0;
    end"""
if text.count(release) != 1:
    sys.exit(f"rtd_faults: {args.source} does not hold the valid bit's branches once")
open(args.out, "w").write(text.replace(release, swapped))
