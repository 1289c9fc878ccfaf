#!/usr/bin/env bash
# --------------------------------------------------------------
# partition_moved.sh    One partition of the top moved by 20 um
# --------------------------------------------------------------
# deliberate test bug, planted in a copy of the build only

set -euo pipefail

# Usage: partition_moved.sh INSTANCE x|y MICRONS
instance=$1
axis=$2
shift_um=$3
def=build/pnr/vesoul_eq/routed.def

line=$(grep -m 1 -E "^ *- $instance eq_branch \+ FIXED \( -?[0-9]+ -?[0-9]+ \)" $def)
read -r x y < <(sed -E 's/.*FIXED \( (-?[0-9]+) (-?[0-9]+) \).*/\1 \2/' <<< "$line")

# The DEF is in nm (UNITS DISTANCE MICRONS 1000)
if [ "$axis" = x ]; then
    x=$((x + shift_um * 1000))
else
    y=$((y + shift_um * 1000))
fi
sed -E "s/^( *- $instance eq_branch \+ FIXED \( )-?[0-9]+ -?[0-9]+ \)/\1$x $y )/" $def > $def.fault
mv -f $def.fault $def

grep -q -E "^ *- $instance eq_branch \+ FIXED \( $x $y \)" $def
echo "$instance placed at ( $x $y )"
