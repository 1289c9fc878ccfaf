#!/usr/bin/env bash
# --------------------------------------------------------------
# audit_delay_cell.sh    Top hold buffer given a delay cell
# --------------------------------------------------------------
# deliberate test bug, planted in a copy of the build only

set -euo pipefail

def=build/pnr/vesoul_eq/routed.def
netlist=build/pnr/vesoul_eq/routed.v

# First hold buffer of the DEF
name=$(grep -m 1 -o -E '^ *- hold[0-9]+ sg13g2_buf_[0-9]+ ' $def | awk '{print $2}')
test -n "$name"

# sg13g2_dlygate4sd3_1 is off the approved list
sed -E "s/^( *- $name )sg13g2_buf_[0-9]+ /\1sg13g2_dlygate4sd3_1 /" $def > $def.fault
mv -f $def.fault $def
sed -E "s/^( *)sg13g2_buf_[0-9]+ $name \(/\1sg13g2_dlygate4sd3_1 $name (/" $netlist > $netlist.fault
mv -f $netlist.fault $netlist

grep -q -E "^ *- $name sg13g2_dlygate4sd3_1 " $def
grep -q -E "^ *sg13g2_dlygate4sd3_1 $name \(" $netlist
echo "$name is now sg13g2_dlygate4sd3_1"
