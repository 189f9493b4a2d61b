#!/bin/sh
# Cut scan chain

set -e
netlist=build/flow/final.v
work=build/faults/cut_chain

# Trace the chains of the final netlist
rm -rf "$work"
mkdir -p "$work"
python3 scripts/scan_chains trace "$netlist" "$work"

# Move one SI pin so that flop 400 of chain 5 drops out, and put the copy in place
python3 scripts/scan_chains break "$netlist" "$work" 5 400 "$work/final.v"
if cmp -s "$netlist" "$work/final.v"; then
  echo "cut_chain: chain 5 was not cut in $netlist"
  exit 1
fi
mv "$work/final.v" "$netlist"
echo "cut_chain: flop 400 of chain 5 is cut out of $netlist"
