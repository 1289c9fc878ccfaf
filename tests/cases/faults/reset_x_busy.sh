#!/usr/bin/env bash
# --------------------------------------------------------------
# reset_x_busy.sh    Partition busy flag left without reset
# --------------------------------------------------------------
# deliberate test bug, planted in a copy of the RTL only

set -euo pipefail

source_file=rtl/branch/br_ctrl.v

# First assignment of busy, the one in the reset branch
sed -E '0,/^ *busy +<= 1.b0;/{/^ *busy +<= 1.b0;/d}' $source_file > $source_file.fault
mv -f $source_file.fault $source_file

test "$(grep -c -E '^ *busy +<= 1.b0;' $source_file)" -eq 1
