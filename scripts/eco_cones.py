#!/usr/bin/env python3
# --------------------------------------------------------------
# eco_cones.py    Changed register cones for a functional ECO
# --------------------------------------------------------------
"""Write the logic that a functional ECO lays into a routed layout.

The patched RTL is synthesized on its own. Its registers keep their
names, so each changed or added register is found in the new netlist
by name, and its data cone is walked back to registers, macros,
partitions and ports. The cone's gates are written out with every net
named by where the layout can find it: the same pin of a register or
macro that both netlists hold, a port, or a net that the ECO creates.
A register whose reset the patch moves takes a tie cell, or the reset
of registers that have its new reset in the patched netlist.
"""

import argparse
import re
import sys

SEQUENTIAL = re.compile(r"^sg13g2_(s?dfrbpq?|s?dfrbp|dllrq?|dlhr?q?|s?lgcp|slgcp)_\d+$")
CONSTANT_PINS = {"L_HI", "L_LO"}


def fail(message):
    print("eco_cones: " + message, file=sys.stderr)
    sys.exit(1)


# --------------------------------------------------------------
# Readers
# --------------------------------------------------------------

def read_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        inner = text[1:-1]
        return [plain(item) for item in re.findall(r"\\\S+\s|[^\s,{}]+", inner)]
    return [plain(text)]


def read_netlist(path):
    """Instances as name -> (cell, {pin: [nets]}), and the ports."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(";") + 1:]
    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body, flags=re.M):
        for name in names.split(","):
            name = plain(name)
            if width:
                high, low = [int(value) for value in width[1:-1].split(":")]
                for bit in range(min(high, low), max(high, low) + 1):
                    ports["%s[%d]" % (name, bit)] = kind
            else:
                ports[name] = kind
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.M | re.S)
    for cell, name, pins in pattern.findall(body):
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)", pins):
            if net.strip():
                connections[pin] = split_nets(net)
        instances[plain(name)] = (cell, connections)
    if "assign" in re.findall(r"^\s*(assign)\b", body, flags=re.M):
        fail("%s has assign statements, which this script does not follow" % path)
    return instances, ports


# --------------------------------------------------------------
# Register names
# --------------------------------------------------------------

def register_name(instance):
    """u_cdc.drop_count[3]$_DFFE_PP0P_ -> u_cdc.drop_count[3]"""
    return instance.split("$", 1)[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--old", required=True, help="netlist of the released layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--registers", nargs="*", default=[],
                        help="changed registers, * allowed; added ones are found alone")
    parser.add_argument("--resets", nargs="*", default=[],
                        help="registers whose reset the patch moves, * allowed")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    new, new_ports = read_netlist(args.new)
    old, _ = read_netlist(args.old)

    def is_output(cell, pin):
        if cell not in directions:
            fail("no LEF view of %s" % cell)
        if pin in directions[cell]:
            return directions[cell][pin] == "OUTPUT"
        bits = [value for key, value in directions[cell].items() if key.startswith(pin + "[")]
        if not bits:
            fail("%s has no pin %s" % (cell, pin))
        return bits[0] == "OUTPUT"

    def is_state(cell):
        return bool(SEQUENTIAL.match(cell)) or not cell.startswith("sg13g2_")

    # Drivers of the new netlist
    driver = {}
    for name, (cell, pins) in new.items():
        for pin, nets in pins.items():
            if is_output(cell, pin):
                for bit, net in enumerate(nets):
                    driver[net] = (name, pin, bit)

    # Registers of both netlists by their plain name
    new_registers = {register_name(name): name for name, (cell, _) in new.items() if SEQUENTIAL.match(cell)}
    old_registers = {register_name(name): name for name, (cell, _) in old.items() if SEQUENTIAL.match(cell) or cell.startswith("sg13g2_sdfrb")}

    added = sorted(set(new_registers) - set(old_registers))
    removed = sorted(set(old_registers) - set(new_registers))
    if removed:
        fail("registers of the layout that the patched RTL drops: %s" % ", ".join(removed))

    def matching(patterns):
        names = []
        for pattern in patterns:
            # Only * is a wildcard, so that bus bits can be named
            expression = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
            matches = [name for name in new_registers if expression.match(name)]
            if not matches:
                fail("no register matches %s" % pattern)
            names.extend(matches)
        return names

    changed = sorted(set(matching(args.registers)) | set(added))
    moved = sorted(set(matching(args.resets)))
    if set(moved) & set(added):
        fail("added registers take their reset from a sibling: %s" % ", ".join(sorted(set(moved) & set(added))))

    # Cone walk from each data pin
    cone = []
    seen = set()
    boundary = {}

    def walk(net):
        if net in boundary or net in seen:
            return
        if net not in driver:
            if net in new_ports and new_ports[net] == "input":
                boundary[net] = ("port", net)
                return
            fail("net %s has no driver in the new netlist" % net)
        name, pin, bit = driver[net]
        cell, pins = new[name]
        if is_state(cell):
            target = register_name(name) if SEQUENTIAL.match(cell) else name
            if SEQUENTIAL.match(cell) and target in added:
                boundary[net] = ("added", name, pin)
            else:
                if SEQUENTIAL.match(cell):
                    target = old_registers.get(target)
                    if target is None:
                        fail("register %s is missing in the layout" % register_name(name))
                elif target not in old:
                    fail("instance %s is missing in the layout" % name)
                boundary[net] = ("pin", target, pin, bit)
            return
        seen.add(net)
        for input_pin, nets in pins.items():
            if not is_output(cell, input_pin) and input_pin not in ("VDD", "VSS"):
                for input_net in nets:
                    walk(input_net)
        if name not in [item[0] for item in cone]:
            cone.append((name, cell, pins))

    data_pins = {}
    for register in changed:
        name = new_registers[register]
        cell, pins = new[name]
        data = [pin for pin in pins if not is_output(cell, pin) and pin not in ("CLK", "RESET_B", "VDD", "VSS")]
        if data != ["D"]:
            fail("%s has data pins %s; only D is handled" % (name, data))
        data_pins[register] = pins["D"][0]
        walk(pins["D"][0])

    # Moved resets: a tie cell is laid in as part of the cones, and any
    # other reset is found on the registers that share it.
    reset_moves = []
    for register in moved:
        name = new_registers[register]
        cell, pins = new[name]
        if "RESET_B" not in pins:
            fail("%s has no reset pin" % name)
        net = pins["RESET_B"][0]
        source = driver.get(net)
        if source and set(new[source[0]][1]) & CONSTANT_PINS:
            walk(net)
            reset_moves.append((register, "net", net))
            continue
        siblings = []
        for other, (other_cell, other_pins) in new.items():
            base = register_name(other)
            if not SEQUENTIAL.match(other_cell) or base in moved or base in added or base not in old_registers:
                continue
            if other_pins.get("RESET_B") == [net]:
                siblings.append(old_registers[base])
        if not siblings:
            fail("no register of the layout shares the new reset of %s" % name)
        reset_moves.append((register, "siblings", sorted(siblings)))

    # Nets named for the layout
    new_nets = {}

    def layout_net(net):
        if net in boundary:
            entry = boundary[net]
            if entry[0] == "port":
                return "port %s" % entry[1]
            if entry[0] == "added":
                return "added {%s} %s" % (entry[1], entry[2])
            return "pin {%s} %s" % (entry[1], entry[2])
        if net not in new_nets:
            new_nets[net] = "%snet_%d" % (args.prefix, len(new_nets))
        return "new %s" % new_nets[net]

    with open(args.out, "w") as out:
        out.write("# Generated by scripts/eco_cones.py from %s and %s\n" % (args.new, args.old))
        out.write("# changed %d registers, added %d, cone of %d gates\n\n" % (
            len(changed) - len(added), len(added), len(cone)))
        out.write("set eco_gates {\n")
        for index, (name, cell, pins) in enumerate(cone):
            terms = []
            for pin in sorted(pins):
                if pin in ("VDD", "VSS"):
                    continue
                terms.append("%s {%s}" % (pin, layout_net(pins[pin][0])))
            out.write("    {%sgate_%d %s {%s}}\n" % (args.prefix, index, cell, " ".join(terms)))
        out.write("}\n\n")
        out.write("set eco_registers {\n")
        for register in changed:
            name = new_registers[register]
            cell = new[name][0]
            state = "added" if register in added else "changed"
            out.write("    {{%s} %s %s {%s}}\n" % (
                name if state == "added" else old_registers[register], cell, state, layout_net(data_pins[register])))
        out.write("}\n\n")
        # Clock and reset of an added register come from a register of
        # the same clock and reset net in the new netlist.
        out.write("set eco_siblings {\n")
        for register in added:
            name = new_registers[register]
            pins = new[name][1]
            siblings = []
            for other, (cell, other_pins) in new.items():
                base = register_name(other)
                if not SEQUENTIAL.match(cell) or base in added or base not in old_registers:
                    continue
                if other_pins.get("CLK") == pins.get("CLK") and other_pins.get("RESET_B") == pins.get("RESET_B"):
                    siblings.append(old_registers[base])
            if not siblings:
                fail("no register shares the clock and reset of %s" % name)
            siblings.sort(key=lambda other: (register_name(other).split("[")[0] != register.split("[")[0], other))
            out.write("    {{%s} {%s}}\n" % (name, " ".join("{%s}" % item for item in siblings[:12])))
        out.write("}\n")
        if reset_moves:
            out.write("\nset eco_resets {\n")
            for register, kind, value in reset_moves:
                if kind == "net":
                    value = layout_net(value)
                else:
                    value = " ".join("{%s}" % item for item in value)
                out.write("    {{%s} %s {%s}}\n" % (old_registers[register], kind, value))
            out.write("}\n")
    print("eco_cones: %d changed and %d added registers, %d moved resets, %d gates, %d new nets, %d boundary nets" % (
        len(changed) - len(added), len(added), len(reset_moves), len(cone), len(new_nets), len(boundary)))


if __name__ == "__main__":
    main()
