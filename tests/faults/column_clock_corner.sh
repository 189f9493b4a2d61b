#!/bin/sh
# Clock pin away from the southwest corner

set -e
def=build/column/flow/ir_eco.def

# Move clk 60 um north along the west edge of the derivative's final DEF
sed -E '/^ *- clk \+ NET clk /,/;/s/FIXED \( (-?[0-9]+) -?[0-9]+ \)/FIXED ( \1 60000 )/' "$def" > "$def.fault"
if cmp -s "$def" "$def.fault"; then
  echo "column_clock_corner: clk was not moved in $def"
  exit 1
fi
mv "$def.fault" "$def"
grep -A2 -E '^ *- clk \+ NET clk ' "$def"
echo "column_clock_corner: clk stands 60 um up the west edge in $def"
