#!/usr/bin/env bash
# --------------------------------------------------------------
# hold_share_top.sh    Top hold buffers drawn at sg13g2_buf_16
# --------------------------------------------------------------
# deliberate test bug, planted in a copy of the build only

set -euo pipefail

def=build/pnr/vesoul_eq/routed.def

# The edited DEF replaces the file instead of writing through it, so
# a copied file that shares its data with the real one stays intact.
sed -E 's/^( *- hold[0-9]+ )sg13g2_buf_[0-9]+ /\1sg13g2_buf_16 /' $def > $def.fault
mv -f $def.fault $def

grep -q -E '^ *- hold[0-9]+ sg13g2_buf_16 ' $def
