#!/bin/sh
# Turned bank fault

set -e
def=build/flow/placed.def

# Turn bank 5 from R180 to R0 in the placed DEF
sed -E '/^ *- bank\\\[5\\\]\S* fakeram7_256x256 /s/\) S ;/) N ;/' "$def" > "$def.fault"
if cmp -s "$def" "$def.fault"; then
  echo "turn_bank: bank 5 was not turned in $def"
  exit 1
fi
mv "$def.fault" "$def"
grep -E '^ *- bank\\\[5\\\]\S* fakeram7_256x256 ' "$def"
echo "turn_bank: bank 5 stands at R0 in $def"
