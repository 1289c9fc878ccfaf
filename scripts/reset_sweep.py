#!/usr/bin/env python3
# --------------------------------------------------------------
# reset_sweep.py    SDF copy and result tables of the sweeps
# --------------------------------------------------------------
"""Helpers of the reset sweeps.

``quiet`` copies an SDF for runs with scan_en at 0. It leaves out the
checks of the scan pins, which the flops ignore then, and the data and
reset checks of the first flop of every two-flop synchronizer, whose
metastability the design absorbs. ``table`` reads the log of one
sweep and its violations, one a line as time in ps, instance and
check, and writes one row per point with the violations between the
reset fall and the end of the point.
"""

import argparse
import re
import sys
from collections import Counter

SYNC_FIRST = re.compile(r"^\s*\(INSTANCE\s+\S*_sync\\\.stage1\\\$\S*\)\s*$")
CHECK = re.compile(r"^\s*\((SETUP|HOLD|SETUPHOLD|RECOVERY|REMOVAL|RECREM)\s+\((posedge|negedge)\s+(\w+)\)")
SCAN_PINS = {"SCD", "SCE"}
SYNC_PINS = {"D", "RESET_B"}

VIOLATIONS_HEADER = "time\tinstance\tcheck"

RANGE = re.compile(r"^sweep: (c1|c4) from ([-+]\d+\.\d) to ([-+]\d+\.\d) ns$")
DONE = re.compile(r"^sweep: (c1|c4) done$")
C1_PROBE = re.compile(r"^sweep: c1 probe launch on pclk edge (\d+) after the access phase, word ([0-9a-f]+)$")
C4_PROBE = re.compile(r"^sweep: c4 probe pslverr 0 stored 1$")
STATE = r"([01xz]),([01xz]),([01xz]{5}),([0-9a-fxzXZ]{6})"
C1_POINT = re.compile(
    r"^sweep: c1 point ([-+]\d+\.\d) from (\d+) to (\d+) edge (\d+) fall (\d+) outcome (\S+) word (\S+) "
    r"before " + STATE + " after_edge " + STATE + " after_next " + STATE + "$")
C4_POINT = re.compile(
    r"^sweep: c4 point ([-+]\d+\.\d) from (\d+) to (\d+) edge (\d+) fall (\d+) outcome (\S+) "
    r"pslverr ([01xz]) stored ([01xz]) access_ok ([01xz]) pslverr_q ([01xz])$")

OUTCOMES = {
    "c1": ["clean-launch", "clean-no-launch", "mixed", "X"],
    "c4": ["consistent", "inconsistent", "X"],
}
MODES = {
    "delays": "violations are reported and the flops keep the value sampled",
    "xgen": "a violation sets the flop to x",
}
TITLES = {
    "c1": "presetn falls against the pclk edge E on which a DROPS clear launches",
    "c4": "eq_rst_n falls against the pclk edge S that ends a CTRL write's setup phase",
}


def fail(message):
    print("reset_sweep: " + message, file=sys.stderr)
    sys.exit(1)


# --------------------------------------------------------------
# SDF copy
# --------------------------------------------------------------

def quiet(source, target):
    cells = scan = sync = 0
    inside = False
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if line.lstrip().startswith("(INSTANCE"):
                inside = bool(SYNC_FIRST.match(line))
                cells += inside
            check = CHECK.match(line)
            if check and check.group(3) in SCAN_PINS:
                scan += 1
                continue
            if check and inside and check.group(3) in SYNC_PINS:
                sync += 1
                continue
            writer.write(line)
    if cells == 0 or sync == 0 or scan == 0:
        fail(f"{source}: no scan pin checks or no synchronizer first stage found")
    print(f"reset_sweep: {scan} scan pin checks and {sync} checks of {cells} synchronizer first stages left out")


# --------------------------------------------------------------
# Readers
# --------------------------------------------------------------

def read_violations(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n")
        if header != VIOLATIONS_HEADER:
            fail(f"{path}: unexpected header '{header}'")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or not fields[0].isdigit():
                fail(f"{path}:{number}: cannot read '{line.rstrip()}'")
            rows.append((int(fields[0]), fields[1], fields[2]))
    return rows


def read_log(path, sweep):
    points = []
    probe = None
    span = None
    done = False
    pattern = C1_POINT if sweep == "c1" else C4_POINT
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            if not line.startswith("sweep:"):
                continue
            if line.startswith("sweep: error") or "failed" in line:
                fail(f"{path}:{number}: {line}")
            if RANGE.match(line):
                span = RANGE.match(line).groups()
            elif DONE.match(line):
                done = True
            elif sweep == "c1" and C1_PROBE.match(line):
                probe = line
            elif sweep == "c4" and C4_PROBE.match(line):
                probe = line
            elif pattern.match(line):
                points.append(pattern.match(line).groups())
            else:
                fail(f"{path}:{number}: cannot read '{line}'")
    if span is None or span[0] != sweep:
        fail(f"{path}: no range line of sweep {sweep}")
    if probe is None:
        fail(f"{path}: no probe line")
    if not done:
        fail(f"{path}: the sweep did not end")
    expected = round((float(span[2]) - float(span[1])) * 10) + 1
    if len(points) != expected:
        fail(f"{path}: {len(points)} points, {expected} expected")
    return points, probe


# --------------------------------------------------------------
# Table
# --------------------------------------------------------------

def short(instance):
    name = instance.split(".", 1)[1] if instance.startswith("reset_sweep_tb.") else instance
    name = name[len("dut."):] if name.startswith("dut.") else name
    return name.split("$")[0]


def ranges(offsets):
    groups = []
    for offset in offsets:
        if groups and abs(offset - groups[-1][1] - 0.1) < 1e-6:
            groups[-1][1] = offset
        else:
            groups.append([offset, offset])
    return ", ".join(f"{low:+.1f}" if low == high else f"{low:+.1f} to {high:+.1f}" for low, high in groups)


def table(arguments):
    points, probe = read_log(arguments.log, arguments.sweep)
    checks = read_violations(arguments.violations)

    rows = []
    for point in points:
        offset, _, end, _, fall, outcome = point[:6]
        if outcome not in OUTCOMES[arguments.sweep]:
            fail(f"{arguments.log}: unknown outcome {outcome} at {offset}")
        fall, end = int(fall), int(end)
        found = [(name, kind) for time, name, kind in checks if fall <= time <= end]
        kinds = Counter(kind for name, kind in found)
        flops = sorted({short(name) for name, kind in found})
        if arguments.sweep == "c1":
            word = point[6]
            after = ",".join(point[11:15])
            later = ",".join(point[15:19])
            detail = [word, after, later]
        else:
            detail = list(point[6:10])
        violations = " ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())) or "-"
        rows.append([offset, outcome] + detail + [violations, " ".join(flops) or "-"])

    if arguments.sweep == "c1":
        head = ["offset", "outcome", "word", "after E", "after E+1", "violations", "flops"]
    else:
        head = ["offset", "outcome", "pslverr", "stored", "access_ok", "pslverr_q", "violations", "flops"]
    widths = [max(len(row[index]) for row in rows + [head]) for index in range(len(head) - 1)]

    with open(arguments.out, "w") as handle:
        handle.write(f"Reset sweep {arguments.sweep}: {TITLES[arguments.sweep]}\n")
        handle.write(f"corner {arguments.corner}, {MODES[arguments.mode]}\n")
        handle.write(f"netlist {arguments.netlist}, partitions {arguments.branches}\n")
        handle.write(f"{probe[len('sweep: '):]}\n")
        handle.write("offset in ns from the pclk edge at the port; violations from the reset fall "
                     "to the end of the point\n")
        if arguments.sweep == "c1":
            handle.write("state as request,resend_pending,clear_pending,launch_word\n")
        handle.write("\n")
        for row in [head] + rows:
            cells = [cell.ljust(width) for cell, width in zip(row, widths)] + [row[-1]]
            handle.write("  ".join(cells).rstrip() + "\n")
        handle.write("\n")
        for outcome in OUTCOMES[arguments.sweep]:
            offsets = [float(row[0]) for row in rows if row[1] == outcome]
            handle.write(f"{outcome:16s} {len(offsets):3d}  {ranges(offsets) if offsets else '-'}\n")

    summary = ", ".join(f"{outcome} {sum(row[1] == outcome for row in rows)}"
                        for outcome in OUTCOMES[arguments.sweep])
    print(f"reset_sweep: {arguments.sweep} {arguments.corner} {arguments.mode}: {summary}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)

    quiet_command = commands.add_parser("quiet")
    quiet_command.add_argument("source")
    quiet_command.add_argument("target")

    table_command = commands.add_parser("table")
    table_command.add_argument("--sweep", choices=sorted(OUTCOMES), required=True)
    table_command.add_argument("--log", required=True)
    table_command.add_argument("--violations", required=True)
    table_command.add_argument("--corner", required=True)
    table_command.add_argument("--mode", choices=sorted(MODES), required=True)
    table_command.add_argument("--netlist", required=True)
    table_command.add_argument("--branches", choices=["netlist", "stub"], required=True)
    table_command.add_argument("--out", required=True)

    arguments = parser.parse_args()
    if arguments.command == "quiet":
        quiet(arguments.source, arguments.target)
    else:
        table(arguments)
    return 0


if __name__ == "__main__":
    sys.exit(main())
