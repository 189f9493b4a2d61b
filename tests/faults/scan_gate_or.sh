#!/bin/sh
# Chain 3 through an OR gate

set -e
def=build/flow/placed.def

# Swap the AND gate on scan_out[3] for an OR gate of the same size
sed -E 's/^( *- scan_out_gate_3 )AND2(x[0-9]+_ASAP7_75t_[A-Z]+)/\1OR2\2/' "$def" > "$def.fault"
if cmp -s "$def" "$def.fault"; then
  echo "scan_gate_or: no scan-out gate was changed in $def"
  exit 1
fi
mv "$def.fault" "$def"
grep -E '^ *- scan_out_gate_3 ' "$def"
echo "scan_gate_or: chain 3 leaves through an OR gate in $def"
