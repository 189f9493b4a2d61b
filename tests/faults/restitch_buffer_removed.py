#!/usr/bin/env python3
# deliberate test bug: a chain link across two clock branches loses its hold buffer
"""Hold buffer taken off a chain link that still needs it"""

import json
import sys

def_path, plan_dir = sys.argv[1:3]

# Pick the kept link that needs the most delay
plan = json.load(open(f"{plan_dir}/plan.json"))
changed = {change["launch"] for change in plan["changes"]}
rows = [line.rstrip("\n").split("\t") for line in open(f"{plan_dir}/links.tsv") if not line.startswith("#")]
kept = [row for row in rows if int(row[5]) > 0 and row[2] not in changed and row[11] != "-"]
if not kept:
    sys.exit(f"restitch_buffer_removed: no link in {plan_dir}/links.tsv keeps a hold buffer")
launch, capture = min(kept, key=lambda row: float(row[11]))[2:4]

# Move the capture's SI pin onto the launch's QN net
# A net's pins run over several lines, so each pin's own line is edited.
lines = open(def_path).read().split("\n")
si_pin = f"( {capture} SI )"
qn_pin = f"( {launch} QN )"
si_line = qn_line = None
in_nets = False
for index, line in enumerate(lines):
    if line.startswith("NETS"):
        in_nets = True
    elif line.startswith("END NETS"):
        break
    elif in_nets:
        if si_pin in line:
            si_line = index
        if qn_pin in line:
            qn_line = index
if si_line is None or qn_line is None:
    sys.exit(f"restitch_buffer_removed: {si_pin} or {qn_pin} is not in {def_path}")
lines[si_line] = lines[si_line].replace(si_pin, "")
lines[qn_line] = lines[qn_line].replace(qn_pin, f"{qn_pin} {si_pin}")
open(def_path, "w").write("\n".join(lines))
print(f"restitch_buffer_removed: {capture} SI now hangs on the QN net of {launch}, without its hold buffer")
