#!/usr/bin/env bash
# --------------------------------------------------------------
# timing_sdc.sh    Top constraints tightened for the timing checks
# --------------------------------------------------------------
# deliberate test bug, planted in a copy of the constraints only

set -euo pipefail

sdc=constraints/vesoul_eq.sdc

# Usage: timing_sdc.sh period|hold
case $1 in
    period) edit='s/func 8\.474  flow/func 7.600  flow/'; planted='func 7\.600  flow' ;;
    hold)   edit='s/-hold  0\.05 /-hold  0.30 /';         planted='-hold  0\.30 ' ;;
    *)      echo "timing_sdc.sh: unknown fault $1"; exit 1 ;;
esac
sed -E "$edit" $sdc > $sdc.fault
mv -f $sdc.fault $sdc

grep -q -E -- "$planted" $sdc
