#!/usr/bin/env python3
# ============================================================================
# view_input_slew.py : input slew limit on a block's timing view
# ============================================================================
"""Give every data input of a Liberty view written by write_timing_model the
kit's max_transition, which the model leaves out, so that the top repairs and
checks the slews at the block's pins. The clock pin keeps none, since its
slew is judged by the clock-pin limit."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view")
    parser.add_argument("--limit", type=float, required=True, help="max_transition in the view's time unit")
    parser.add_argument("--clock", default="clk")
    args = parser.parse_args()

    with open(args.view) as handle:
        lines = handle.read().split("\n")
    if not any(re.match(r'\s*time_unit\s*:\s*"1ps"\s*;', line) for line in lines):
        sys.exit(f"view_input_slew: {args.view} has no time unit of 1ps")

    # The group that a direction line belongs to is the nearest pin or bus
    # opened above it.
    result = []
    group = None
    marked = 0
    for line in lines:
        opened = re.match(r'\s*(pin|bus)\("([^"]+)"\)\s*\{', line)
        if opened:
            group = opened.group(2)
        if re.match(r"\s*max_transition\s*:", line):
            sys.exit(f"view_input_slew: {args.view} already has a max_transition")
        result.append(line)
        direction = re.match(r"(\s*)direction\s*:\s*input\s*;", line)
        if direction and group is not None and group != args.clock:
            result.append(f"{direction.group(1)}max_transition : {args.limit:g};")
            marked += 1
    if marked == 0:
        sys.exit(f"view_input_slew: no data input found in {args.view}")

    with open(args.view, "w") as handle:
        handle.write("\n".join(result))
    print(f"view_input_slew: {marked} inputs of {args.view} limited to {args.limit:g}")


if __name__ == "__main__":
    main()
