# --------------------------------------------------------------
# gating_common.py    Netlist, activity and clock tree of a level
# --------------------------------------------------------------

import csv
import math
import os
import re
import sys
import tomllib

from reset_crossings import Stop, glob, group_of, read_netlist

GATE     = re.compile(r"sg13g2_s?lgcp_\d+$")
FLOP     = re.compile(r"sg13g2_s?df\w+$")
BUFFER   = re.compile(r"sg13g2_(buf|inv|dlygate4sd\d)_\d+$")
SRAM     = re.compile(r"RM_IHPSG13_\w+$")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antennanp)\w*$")

# Output pins of the kit's cells and macros. Any other pin, and every
# pin of a partition, is taken as a load of its net.
OUTPUT_PINS = re.compile(r"(X|Y|Z|Q|Q_N|GCLK|L_HI|L_LO|A_DOUT\[\d+\])$")

POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
LIMIT_KEYS    = {"name", "level", "max_duty", "reason"}


def kind_of(cell):
    for kind, pattern in (("gate", GATE), ("flop", FLOP), ("buffer", BUFFER), ("sram", SRAM), ("physical", PHYSICAL)):
        if pattern.match(cell):
            return kind
    return "cell" if cell.startswith("sg13g2_") else "partition"


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def need(path):
    if not os.path.isfile(path):
        raise Stop("%s is missing" % path)


def module_of(instance, level):
    return instance.split(".", 1)[0] if "." in instance else "(%s)" % level


# --------------------------------------------------------------
# Workload activity
# --------------------------------------------------------------

ACTIVITY_LINE = re.compile(r'set "::so::activity\(((?:[^"\\]|\\.)*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    need(path)
    values = {}
    depth = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()

            # The block that applies the values to pins and ports is skipped
            if depth:
                depth += text.count("{") - text.count("}")
                continue
            if not text or text.startswith("#"):
                continue
            match = ACTIVITY_LINE.match(text)
            if match:
                try:
                    density, probability = float(match.group(2)), float(match.group(3))
                except ValueError:
                    raise Stop("%s:%d: cannot read the values of '%s'" % (path, number, text))
                if not math.isfinite(density) or density < 0 or not 0 <= probability <= 1:
                    raise Stop("%s:%d: values out of range in '%s'" % (path, number, text))
                values[re.sub(r"\\(.)", r"\1", match.group(1))] = (density, probability)
            elif text.startswith("foreach ") and text.endswith("{"):
                depth = text.count("{") - text.count("}")
            else:
                raise Stop("%s:%d: cannot read '%s'" % (path, number, text[:120]))
    if depth:
        raise Stop("%s: unbalanced braces at the end" % path)
    if not values:
        raise Stop("%s holds no activity" % path)
    return values


# --------------------------------------------------------------
# Power table
# --------------------------------------------------------------

def read_power(path):
    need(path)
    rows = {}
    with open(path, newline="") as handle:
        header = handle.readline().rstrip("\r\n").split("\t")
        if header != POWER_COLUMNS:
            raise Stop("%s:1: header is %s, expected %s" % (path, " ".join(header), " ".join(POWER_COLUMNS)))
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\r\n").split("\t")
            if len(fields) != len(POWER_COLUMNS):
                raise Stop("%s:%d: %d fields, expected %d" % (path, number, len(fields), len(POWER_COLUMNS)))
            try:
                watts = [float(field) for field in fields[2:]]
            except ValueError:
                raise Stop("%s:%d: cannot read '%s'" % (path, number, line.strip()[:120]))
            if not all(map(math.isfinite, watts)):
                raise Stop("%s:%d: power is not a number" % (path, number))
            if fields[0] in rows:
                raise Stop("%s:%d: instance %s twice" % (path, number, fields[0]))
            rows[fields[0]] = (fields[1], watts)
    if not rows:
        raise Stop("%s holds no instances" % path)
    return rows


# --------------------------------------------------------------
# Duty limits
# --------------------------------------------------------------

def read_limits(path, level):
    need(path)
    try:
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
    except (tomllib.TOMLDecodeError, UnicodeDecodeError) as error:
        raise Stop("%s: %s" % (path, error))
    if set(data) != {"gate"} or not isinstance(data["gate"], list):
        raise Stop("%s: expected only [[gate]] entries, found %s" % (path, ", ".join(sorted(data)) or "nothing"))
    entries = []
    for number, entry in enumerate(data["gate"], 1):
        where = "%s: gate entry %d" % (path, number)
        if not isinstance(entry, dict) or set(entry) != LIMIT_KEYS:
            raise Stop("%s must hold exactly %s" % (where, ", ".join(sorted(LIMIT_KEYS))))
        if not all(isinstance(entry[key], str) and entry[key].strip() for key in ("name", "level", "reason")):
            raise Stop("%s: name, level and reason must be non-empty strings" % where)
        limit = entry["max_duty"]
        if isinstance(limit, bool) or not isinstance(limit, (int, float)) or not 0 <= limit <= 1:
            raise Stop("%s: max_duty must be a number from 0 to 1" % where)
        if entry["level"] == level:
            entries.append(dict(entry, number=number))
    return entries


# --------------------------------------------------------------
# Netlist of one level
# --------------------------------------------------------------

class Level:
    def __init__(self, path, name):
        need(path)
        module = read_netlist(path)
        if module.name != name:
            raise Stop("%s holds module %s, not %s" % (path, module.name, name))
        self.name, self.path = name, path

        # Plain assigns join two nets
        alias = {}
        for left, right, place in module.assigns:
            alias.update(zip(left, right))

        def resolve(net):
            for _ in range(len(alias) + 1):
                if net not in alias:
                    return net
                net = alias[net]
            raise Stop("%s: assigns form a loop at %s" % (path, net))

        self.cells, self.pins, self.drivers, self.loads = {}, {}, {}, {}
        for cell, instance, pins, place in module.instances:
            if instance in self.cells:
                raise Stop("%s: instance %s twice" % (place, instance))
            self.cells[instance] = cell
            connections = {}
            for pin, bits in pins.items():
                names = [pin] if len(bits) == 1 else ["%s[%d]" % (pin, index) for index in range(len(bits) - 1, -1, -1)]
                for name, net in zip(names, bits):
                    net = resolve(net)
                    connections[name] = net
                    if "'" in net:
                        continue
                    if kind_of(cell) != "partition" and OUTPUT_PINS.match(name):
                        if net in self.drivers:
                            raise Stop("%s: net %s is driven by %s and %s.%s" % (place, net, "%s.%s" % self.drivers[net], instance, name))
                        self.drivers[net] = (instance, name)
                    else:
                        self.loads.setdefault(net, []).append((instance, name))
            self.pins[instance] = connections
        self.inputs = {resolve(bit) for bit, direction in module.direction.items() if direction == "input"}
        self.outputs = {resolve(bit) for bit, direction in module.direction.items() if direction == "output"}
        self.kinds = {instance: kind_of(cell) for instance, cell in self.cells.items()}

    def of_kind(self, kind):
        return sorted((instance for instance, found in self.kinds.items() if found == kind), key=natural)

    def net(self, instance, pin):
        net = self.pins[instance].get(pin)
        if net is None or "'" in net:
            raise Stop("%s: pin %s of %s (%s) is not connected" % (self.path, pin, instance, self.cells[instance]))
        return net

    def trace_back(self, instance, pin):
        """Gates, innermost first, and the root net and pin of a clock pin."""
        gates, seen = [], set()
        net, last = self.net(instance, pin), (instance, pin)
        while net not in seen:
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                return gates, net, last
            source, output = driver
            kind = self.kinds[source]
            if kind == "buffer" and output in ("X", "Y"):
                last = (source, "A")
            elif kind == "gate" and output == "GCLK":
                gates.append(source)
                last = (source, "CLK")
            else:
                return gates, net, last
            net = self.net(*last)
        raise Stop("%s: clock loop at net %s" % (self.path, net))

    def fanout(self, net):
        """Clock sinks that a net reaches through buffers and inverters."""
        sinks = {kind: [] for kind in ("flop", "gate", "sram", "partition", "port", "other")}
        buffers, stack, seen = [], [net], set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.outputs:
                sinks["port"].append(net)
            for instance, pin in self.loads.get(net, ()):
                kind = self.kinds[instance]
                if kind == "buffer" and pin == "A":
                    buffers.append(instance)
                    stack += [self.pins[instance][out] for out in ("X", "Y") if out in self.pins[instance]]
                elif kind in ("flop", "gate") and pin == "CLK":
                    sinks[kind].append(instance)
                elif kind == "sram" and pin == "A_CLK":
                    sinks["sram"].append(instance)
                elif kind == "partition":
                    sinks["partition"].append("%s.%s" % (instance, pin))
                else:
                    sinks["other"].append("%s.%s" % (instance, pin))
        return sinks, buffers

    def clock_pins(self):
        """Clock pins of flops, gates and SRAM macros (the BIST clock is tied off)."""
        return [(instance, "CLK") for instance in self.of_kind("flop") + self.of_kind("gate")] + \
               [(instance, "A_CLK") for instance in self.of_kind("sram") if "A_CLK" in self.pins[instance]]


# --------------------------------------------------------------
# Activity of pins
# --------------------------------------------------------------

class Activity:
    def __init__(self, path):
        self.path = path
        self.values = read_activity(path)

    def pin(self, instance, pin, what):
        value = self.values.get("%s.%s" % (instance, pin))
        if value is None:
            raise Stop("%s: no activity for pin %s of %s %s" % (self.path, pin, what, instance))
        return value

    def density(self, instance, pin, what):
        return self.pin(instance, pin, what)[0]

    def probability(self, instance, pin, what):
        return self.pin(instance, pin, what)[1]


class Clocks:
    """Each flop's gates and free clock, with its clock duty and Q toggle rate."""

    def __init__(self, level, activity):
        self.level, self.activity = level, activity
        self.roots = {}
        self.flops = {}
        for instance in level.of_kind("flop"):
            gates, root, last = level.trace_back(instance, "CLK")
            free = activity.density(*last, what="clock root at")
            self.roots.setdefault(root, [free, last, 0])[2] += 1
            clock = activity.density(instance, "CLK", "flop")
            self.flops[instance] = {"gates": gates, "root": root, "free": free,
                                    "duty": clock / free if free else math.nan}

    def toggle(self, instance):
        """Q transitions per cycle of the flop's free clock."""
        pins = self.level.pins[instance]
        pin = "Q" if "Q" in pins else "Q_N"
        free = self.flops[instance]["free"]
        return self.activity.density(instance, pin, "flop") / (free / 2) if free else math.nan


# --------------------------------------------------------------
# Output
# --------------------------------------------------------------

def aligned(rows, numbers=True, indent="  "):
    """Columns padded to their widest entry, columns of numbers to the right."""
    number = re.compile(r"-?[\d.]+( %)?")
    columns = list(zip(*rows))
    widths = [max(len(str(value)) for value in column) for column in columns]
    right = [numbers and all(number.fullmatch(str(value)) or value in ("-", "") for value in column[1:]) and
             any(number.fullmatch(str(value)) for value in column[1:]) for column in columns]
    lines = []
    for row in rows:
        cells = [str(value).rjust(width) if flush else str(value).ljust(width) for value, width, flush in zip(row, widths, right)]
        lines.append(indent + "  ".join(cells).rstrip())
    return lines


def write_csv(path, header, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(rows)


def figure(value, digits=3):
    if value is None or math.isnan(value):
        return "-"
    return "%.*f" % (digits, value if round(value, digits) else 0.0)


def run(name, main):
    try:
        sys.exit(main())
    except (Stop, OSError) as error:
        print("%s: %s" % (name, error), file=sys.stderr)
        print("%s: FAIL (no result)" % name)
        sys.exit(1)
