#!/usr/bin/env bash
# --------------------------------------------------------------
# scan_bypass_broken.sh    Partition reset bypass fed by its stage
# --------------------------------------------------------------
# deliberate test bug, planted in a copy of the build only

set -euo pipefail

netlist=build/pnr/eq_branch/routed.v

# The multiplexer in front of the partition's reset takes reset_stage
# on A0 and the reset pin on A1, which scan_mode selects. A1 now takes
# the stage too, so the shifted bits reset the chains in scan mode.
sed -E '/sg13g2_mux2_[0-9]+ [^ ]+ \(\.A0\(reset_stage\),/{n;s/\.A1\([^)]*\)/.A1(reset_stage)/}' \
    $netlist > $netlist.fault
mv -f $netlist.fault $netlist

grep -q -E '^ *\.A1\(reset_stage\),' $netlist
