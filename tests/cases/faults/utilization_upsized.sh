#!/usr/bin/env bash
# --------------------------------------------------------------
# utilization_upsized.sh    Partition netlist with larger gates
# --------------------------------------------------------------
# deliberate test bug, planted in a copy of the build only

set -euo pipefail

netlist=build/synth/eq_branch/eq_branch.v

# Every inverter, two-input NAND and NOR one size up, about 28,000 um2
# more than the netlist that the outline was sized for.
sed -E -e 's/^( *)sg13g2_inv_1 /\1sg13g2_inv_4 /' \
       -e 's/^( *)sg13g2_nand2_1 /\1sg13g2_nand2_2 /' \
       -e 's/^( *)sg13g2_nor2_1 /\1sg13g2_nor2_2 /' $netlist > $netlist.fault
mv -f $netlist.fault $netlist

! grep -q -E '^ *sg13g2_(inv_1|nand2_1|nor2_1) ' $netlist
