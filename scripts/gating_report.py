#!/usr/bin/env python3
# --------------------------------------------------------------
# gating_report.py    Clock gates of a routed level and their duty
# --------------------------------------------------------------

import argparse
import math
import os
from collections import Counter

from gating_common import Activity, Clocks, Level, Stop, aligned, figure, glob, group_of, read_limits, run, write_csv


def registers(flops):
    counts = Counter(group_of(flop) for flop in flops)
    return ["%s x%d" % (group, count) for group, count in sorted(counts.items(), key=lambda item: (-item[1], item[0]))]


def limit_text(value):
    digits = next((digits for digits in range(3, 6) if abs(round(value, digits) - value) < 1e-12), 6)
    return "%.*f" % (digits, value)


def check_limits(rows, entries):
    """Misses as gate or entry, kind and detail."""
    misses = []
    used = Counter()
    for row in rows:
        found = [entry for entry in entries if glob(entry["name"], row["gate"])]
        used.update(entry["number"] for entry in found)
        if len(found) > 1:
            misses.append([row["gate"], "matched twice", ", ".join(entry["name"] for entry in found)])
        elif not found:
            misses.append([row["gate"], "unlisted", "no entry of this level"])
        else:
            row["limit"] = found[0]["max_duty"]
            if not row["duty"] <= row["limit"]:
                misses.append([row["gate"], "over limit", "%s > %s (%s)" % (figure(row["duty"], 4), limit_text(row["limit"]), found[0]["name"])])
    for entry in entries:
        if not used[entry["number"]]:
            misses.append([entry["name"], "matches no gate", "entry %d" % entry["number"]])
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--limits")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    level = Level(args.netlist, args.level)
    activity = Activity(args.activity)
    clocks = Clocks(level, activity)
    gates = level.of_kind("gate")
    if not gates:
        raise Stop("%s holds no clock gates" % args.netlist)
    if not clocks.flops:
        raise Stop("%s holds no flops" % args.netlist)

    # Gates
    rows = []
    duty = {}
    for gate in gates:
        for pin, net in sorted(level.pins[gate].items()):
            if "'" not in net:
                activity.pin(gate, pin, "clock gate")
        duty[gate] = activity.probability(gate, "GATE", "clock gate")
        clock = activity.density(gate, "CLK", "clock gate")
        edges = activity.density(gate, "GCLK", "clock gate")
        ratio = edges / clock if clock else math.nan
        outer, root, last = level.trace_back(gate, "CLK")

        # A nested gate's duty is its share of the free clock, not of its parent's
        free = activity.density(*last, what="clock root at")
        sinks, buffers = level.fanout(level.net(gate, "GCLK"))
        behind = [flop for flop, entry in clocks.flops.items() if gate in entry["gates"]]
        rows.append({"gate": gate, "parent": outer[0] if outer else "-", "root": root,
                     "flops": len(sinks["flop"]), "behind": len(behind), "srams": len(sinks["sram"]),
                     "nested": len(sinks["gate"]), "other": len(sinks["other"]) + len(sinks["partition"]) + len(sinks["port"]),
                     "buffers": len(buffers), "probability": duty[gate], "ratio": ratio,
                     "duty": edges / free if free else math.nan, "limit": None,
                     "registers": registers(behind), "loads": sinks["other"] + sinks["partition"] + sinks["port"]})

    # Duty limits
    misses = check_limits(rows, read_limits(args.limits, level.name)) if args.limits else []

    # Flops and their duty
    flop_rows = []
    for flop, entry in sorted(clocks.flops.items()):
        entry["by_gates"] = math.prod(duty[gate] for gate in entry["gates"])
        flop_rows.append([flop, group_of(flop), entry["root"], entry["gates"][0] if entry["gates"] else "",
                          len(entry["gates"]), "%.6f" % entry["by_gates"], "%.6f" % entry["duty"]])
    total = len(clocks.flops)
    gated = sum(1 for entry in clocks.flops.values() if entry["gates"])
    mean_gates = sum(entry["by_gates"] for entry in clocks.flops.values()) / total
    mean_clock = sum(entry["duty"] for entry in clocks.flops.values()) / total

    # Other clock sinks of the level
    srams = Counter()
    partitions = []
    for instance, pin in level.clock_pins():
        if level.kinds[instance] == "sram":
            srams["behind a gate" if level.trace_back(instance, pin)[0] else "on a free clock"] += 1
    for root in clocks.roots:
        partitions += level.fanout(root)[0]["partition"]

    # Report
    print("Clock gates of %s" % level.name)
    print("")
    table = [["gate", "parent", "flops", "behind", "srams", "nested", "other", "gate prob", "GCLK/CLK", "duty"] +
             (["limit"] if args.limits else []) + ["main register"]]
    for row in rows:
        limit = [limit_text(row["limit"]) if row["limit"] is not None else "-"] if args.limits else []
        table.append([row["gate"], row["parent"], row["flops"], row["behind"], row["srams"], row["nested"], row["other"],
                      figure(row["probability"], 4), figure(row["ratio"], 4), figure(row["duty"], 4)] + limit +
                     [(row["registers"] or ["-"])[0]])
    print("\n".join(aligned(table)))
    print("")
    print("Level %s" % level.name)
    print("")
    summary = [["clock root", "MHz", "flops"]]
    summary += [[root, figure(free / 2e6, 1), count] for root, (free, last, count) in sorted(clocks.roots.items())]
    print("\n".join(aligned(summary)))
    print("")
    figures = [
        ["netlist", args.netlist],
        ["activity", args.activity],
        ["duty limits", args.limits or "not checked"],
        ["clock gates", str(len(gates))],
        ["flops", str(total)],
        ["flops behind a gate", "%d (%.1f %%)" % (gated, 100.0 * gated / total)],
        ["mean clock duty", "%s by gate probability, %s by CLK transitions" % (figure(mean_gates), figure(mean_clock))],
        ["SRAM clock pins", ", ".join("%d %s" % (count, where) for where, count in sorted(srams.items())) or "0"],
        ["partition clock pins", "%d on a free clock, not counted" % len(partitions) if partitions else "0"],
    ]
    print("\n".join(aligned(figures, numbers=False)))
    loads = [(row["gate"], load) for row in rows for load in row["loads"]]
    if loads:
        print("")
        print("Gated clock loads that are not flops, gates or SRAM macros")
        print("\n".join(aligned([["gate", "load"]] + [list(item) for item in loads])))

    # Tables
    os.makedirs(args.out, exist_ok=True)
    write_csv(os.path.join(args.out, "gates.csv"),
              ["gate", "parent", "root", "flops", "flops_behind", "srams", "nested_gates", "other_loads",
               "buffers", "gate_probability", "gclk_clk_ratio", "duty", "max_duty", "registers"],
              [[row["gate"], row["parent"], row["root"], row["flops"], row["behind"], row["srams"], row["nested"],
                row["other"], row["buffers"], "%.6f" % row["probability"], "%.6f" % row["ratio"], "%.6f" % row["duty"],
                "" if row["limit"] is None else limit_text(row["limit"]), "; ".join(row["registers"])] for row in rows])
    write_csv(os.path.join(args.out, "flops.csv"),
              ["flop", "register", "root", "gate", "gates", "duty_by_gates", "duty_by_clock"], flop_rows)
    write_csv(os.path.join(args.out, "level.csv"), ["figure", "value"],
              [["level", level.name], ["clock_gates", len(gates)], ["flops", total], ["flops_behind_gate", gated],
               ["share_behind_gate", "%.4f" % (gated / total)], ["mean_duty_by_gates", "%.6f" % mean_gates],
               ["mean_duty_by_clock", "%.6f" % mean_clock]])

    # Verdict
    if not args.limits:
        return 0
    print("")
    if misses:
        print("Duty limit misses")
        print("\n".join(aligned([["gate or entry", "miss", "detail"]] + misses, numbers=False)))
        print("")
        counts = Counter(miss[1] for miss in misses)
        print("gating_report: FAIL (%s: %s)" % (level.name, ", ".join("%s x%d" % item for item in counts.items())))
        return 1
    print("gating_report: pass (%s: %d of %d gates within their duty limits)" % (level.name, len(rows), len(rows)))
    return 0


if __name__ == "__main__":
    run("gating_report", main)
