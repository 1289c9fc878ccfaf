#!/usr/bin/env python3
# --------------------------------------------------------------
# power_breakdown.py    Power of a routed level by kind, module, register
# --------------------------------------------------------------

import argparse
import os

from gating_common import (PHYSICAL, Activity, Clocks, Level, Stop, aligned, figure, group_of, module_of,
                           natural, read_power, run, write_csv)

KINDS = [("flops", "flops"), ("clock", "clock tree"), ("gates", "clock gates"), ("srams", "SRAM macros"),
         ("partitions", "partitions"), ("other", "other logic"), ("physical", "fill and antenna")]


def micro(watts):
    return watts * 1e6


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--partition", action="append", default=[], metavar="CELL=TABLE")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", type=int, default=40)
    args = parser.parse_args()

    level = Level(args.netlist, args.level)
    activity = Activity(args.activity)
    power = read_power(args.power)
    clocks = Clocks(level, activity)
    if not clocks.flops:
        raise Stop("%s holds no flops" % args.netlist)

    # Table and netlist must describe the same layout
    for instance, (cell, watts) in power.items():
        if instance in level.cells:
            if level.cells[instance] != cell:
                raise Stop("%s: %s is %s in the table and %s in %s" % (args.power, instance, cell, level.cells[instance], args.netlist))
        elif not PHYSICAL.match(cell):
            raise Stop("%s: %s (%s) is not in %s" % (args.power, instance, cell, args.netlist))
    missing = [instance for instance in level.cells if instance not in power]
    if missing:
        raise Stop("%s: %d instances of %s are missing, %s first" % (args.power, len(missing), args.netlist, missing[0]))

    # Clock tree buffers, from every free clock and every gated clock
    roots = {level.trace_back(*pin)[1] for pin in level.clock_pins()}
    tree = set()
    for net in sorted(roots) + [level.net(gate, "GCLK") for gate in level.of_kind("gate")]:
        tree.update(level.fanout(net)[1])

    def kind(instance, cell):
        found = level.kinds.get(instance, "physical")
        if found in ("flop", "gate", "sram", "partition", "physical"):
            return {"flop": "flops", "gate": "gates", "sram": "srams", "partition": "partitions"}.get(found, found)
        if instance in tree or instance.startswith(("clkbuf_", "clkload")):
            return "clock"
        return "other"

    # Sums by kind and module
    zero = [0.0, 0.0, 0.0, 0.0]
    kinds = {key: [0, list(zero)] for key, _ in KINDS}
    modules = {}
    for instance, (cell, watts) in power.items():
        key = kind(instance, cell)
        kinds[key][0] += 1
        kinds[key][1] = [a + b for a, b in zip(kinds[key][1], watts)]
        module = instance if key == "partitions" else module_of(instance, level.name)
        entry = modules.setdefault(module, {"cells": 0, "flop_count": 0, **{name: 0.0 for name, _ in KINDS}})
        entry["cells"] += instance in level.cells
        entry["flop_count"] += key == "flops"
        entry[key] += watts[3]
    total = sum(watts[3] for _, watts in power.values())
    if total <= 0:
        raise Stop("%s: the level's power is %g W" % (args.power, total))

    # Partitions by their own tables
    partitions = []
    for item in args.partition:
        cell, _, path = item.partition("=")
        copies = sorted((instance for instance, found in level.cells.items() if found == cell), key=natural)
        if not path or not copies:
            raise Stop("--partition %s: no instance of %s in %s" % (item, cell, args.netlist))
        own = sum(watts[3] for _, watts in read_power(path).values())
        partitions.append((cell, path, len(copies), own))

    # Register groups
    groups = {}
    for flop, entry in clocks.flops.items():
        group = groups.setdefault(group_of(flop), {"flops": 0, "gated": 0, "watts": 0.0, "duty": 0.0, "toggle": 0.0})
        group["flops"] += 1
        group["gated"] += bool(entry["gates"])
        group["watts"] += power[flop][1][3]
        group["duty"] += entry["duty"]
        group["toggle"] += clocks.toggle(flop)
    ranked = sorted(groups.items(), key=lambda item: (-item[1]["watts"], natural(item[0])))

    # Report
    print("Power of %s by kind of cell" % level.name)
    print("")
    rows = [["kind", "cells", "internal uW", "switching uW", "leakage uW", "total uW", "share"]]
    for key, label in KINDS:
        count, watts = kinds[key]
        rows.append([label, count] + [figure(micro(value), 1) for value in watts] + ["%.1f %%" % (100 * watts[3] / total)])
    sums = [sum(kinds[key][1][index] for key, _ in KINDS) for index in range(4)]
    rows.append(["total", len(power)] + [figure(micro(value), 1) for value in sums] + ["100.0 %"])
    print("\n".join(aligned(rows)))
    if partitions:
        print("")
        print("The partitions' timing views carry no power, so each copy is given its own table's total.")
        print("")
        rows = [["partition", "copies", "uW each", "uW in all", "table"]]
        rows += [[cell, copies, figure(micro(own), 1), figure(micro(own * copies), 1), path] for cell, path, copies, own in partitions]
        rows.append(["level with partitions", "", "", figure(micro(total + sum(own * copies for _, _, copies, own in partitions)), 1), ""])
        print("\n".join(aligned(rows)))

    print("")
    print("Power of %s by module (uW)" % level.name)
    print("")
    order = sorted(modules.items(), key=lambda item: (-sum(item[1][key] for key, _ in KINDS), natural(item[0])))
    shown = ["flops", "clock", "gates", "srams"] + (["partitions"] if kinds["partitions"][0] else []) + ["other"]
    labels = {"flops": "flops", "clock": "clock", "gates": "gates", "srams": "SRAM", "partitions": "partition", "other": "other"}
    rows = [["module", "flops"] + ["%s uW" % labels[key] for key in shown] + ["total uW", "share"]]
    for name, entry in order:
        module_total = sum(entry[key] for key, _ in KINDS)
        rows.append([name, entry["flop_count"]] + [figure(micro(entry[key]), 1) for key in shown] +
                    [figure(micro(module_total), 1), "%.1f %%" % (100 * module_total / total)])
    print("\n".join(aligned(rows)))
    print("")
    print("Cells without a hierarchical name (synthesis glue, the layout's buffers) are counted under (%s)." % level.name)

    print("")
    print("Register groups of %s, %d of %d by power" % (level.name, min(args.top, len(ranked)), len(ranked)))
    print("")
    rows = [["register", "flops", "gated", "total uW", "uW/flop", "clock duty", "Q toggle/cycle"]]
    for name, group in ranked[:args.top]:
        rows.append([name, group["flops"], group["gated"], figure(micro(group["watts"]), 1),
                     figure(micro(group["watts"]) / group["flops"], 2), figure(group["duty"] / group["flops"]),
                     figure(group["toggle"] / group["flops"])])
    flops = len(clocks.flops)
    flop_watts = sum(group["watts"] for group in groups.values())
    rows.append(["all flops", flops, sum(group["gated"] for group in groups.values()), figure(micro(flop_watts), 1),
                 figure(micro(flop_watts) / flops, 2), figure(sum(group["duty"] for group in groups.values()) / flops),
                 figure(sum(group["toggle"] for group in groups.values()) / flops)])
    print("\n".join(aligned(rows)))

    # Tables
    os.makedirs(args.out, exist_ok=True)
    write_csv(os.path.join(args.out, "kinds.csv"),
              ["kind", "cells", "internal_uw", "switching_uw", "leakage_uw", "total_uw", "share"],
              [[label, kinds[key][0]] + ["%.4f" % micro(value) for value in kinds[key][1]] + ["%.5f" % (kinds[key][1][3] / total)]
               for key, label in KINDS] +
              [["total", len(power)] + ["%.4f" % micro(value) for value in sums] + ["1.00000"]] +
              [["partition %s x%d by own table" % (cell, copies), copies, "", "", "", "%.4f" % micro(own * copies), ""]
               for cell, path, copies, own in partitions])
    write_csv(os.path.join(args.out, "modules.csv"),
              ["module", "cells", "flops"] + ["%s_uw" % key for key, _ in KINDS] + ["total_uw"],
              [[name, entry["cells"], entry["flop_count"]] + ["%.4f" % micro(entry[key]) for key, _ in KINDS] +
               ["%.4f" % micro(sum(entry[key] for key, _ in KINDS))] for name, entry in order])
    write_csv(os.path.join(args.out, "registers.csv"),
              ["register", "module", "flops", "gated_flops", "total_uw", "uw_per_flop", "clock_duty", "q_toggle_per_cycle"],
              [[name, module_of(name, level.name), group["flops"], group["gated"], "%.4f" % micro(group["watts"]),
                "%.4f" % (micro(group["watts"]) / group["flops"]), "%.6f" % (group["duty"] / group["flops"]),
                "%.6f" % (group["toggle"] / group["flops"])] for name, group in ranked])
    return 0


if __name__ == "__main__":
    run("power_breakdown", main)
