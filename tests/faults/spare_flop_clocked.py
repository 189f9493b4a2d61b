#!/usr/bin/env python3
# deliberate test bug: a spare flip-flop clocked from a leaf of the tree
"""Spare flop on a clock leaf"""

import re
import sys

path = sys.argv[1]
lines = open(path).read().split("\n")

# Find the first spare flop's clock pin and a leaf net of the tree
# A net's pins run over several lines, so the pin's own line is edited.
flop = pin_line = leaf_line = None
in_nets = False
for index, line in enumerate(lines):
    if line.startswith("NETS"):
        in_nets = True
    elif line.startswith("END NETS"):
        break
    elif in_nets:
        if leaf_line is None and line.lstrip().startswith("- clknet_leaf_"):
            leaf_line = index
        match = re.search(r"\( (spare_\w+_flop) CLK \)", line)
        if flop is None and match:
            flop, pin_line = match.group(1), index
if flop is None or leaf_line is None:
    sys.exit("spare_flop_clocked: no spare flop or no clock leaf net in " + path)

# Move its clock pin from the tie net to the leaf net
lines[pin_line] = lines[pin_line].replace(f"( {flop} CLK )", "")
lines[leaf_line] = lines[leaf_line] + f" ( {flop} CLK )"
open(path, "w").write("\n".join(lines))
print(f"spare_flop_clocked: {flop}/CLK moved onto {lines[leaf_line].split()[1]}")
