#!/usr/bin/env python3
# --------------------------------------------------------------
# sim_violations.py    Timing-check violations of a timed run
# --------------------------------------------------------------
"""Check a timed poppy run and write its violations in a plain table.

The run's log must show the SDF read without parse errors and a
violation total equal to the rows of the -tchk_report file. The output
holds one violation a line: time in ps, instance and check, tab
separated, under a header line.
"""

import re
import sys

REPORT_HEADER = "t\tinstance\tcell\tcheck\tt_ref\tt_event\tlimit\tshort_by"
SDF_LINE = re.compile(r"^\[sdf\] .*; parse errors (\d+);")
TOTAL_LINE = re.compile(r"^\[tchk\] timing checks \([^)]*unit 1ps\): (\d+) violation\(s\) on \d+ instance\(s\)$")


def fail(message):
    print("sim_violations: " + message, file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        fail("usage: sim_violations.py LOG REPORT OUT")
    log, report, out = sys.argv[1:]

    annotated = None
    total = None
    with open(log) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("[sdf]"):
                found = SDF_LINE.match(line)
                if not found:
                    fail(f"{log}: cannot read '{line}'")
                annotated = int(found.group(1)) == 0
            elif line.startswith("[tchk]"):
                found = TOTAL_LINE.match(line)
                if not found:
                    fail(f"{log}: cannot read '{line}'")
                total = int(found.group(1))
    if annotated is None:
        fail(f"{log}: no SDF annotation line")
    if not annotated:
        fail(f"{log}: the SDF has parse errors")
    if total is None:
        fail(f"{log}: no timing-check total")

    rows = []
    with open(report) as handle:
        header = handle.readline().rstrip("\n")
        if header != REPORT_HEADER:
            fail(f"{report}: unexpected header '{header}'")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8 or not fields[0].isdigit():
                fail(f"{report}:{number}: cannot read '{line.rstrip()}'")
            rows.append((fields[0], fields[1], fields[3].lstrip("$")))
    if len(rows) != total:
        fail(f"{report}: {len(rows)} rows, the log counts {total}")

    with open(out, "w") as handle:
        handle.write("time\tinstance\tcheck\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
