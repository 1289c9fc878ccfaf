# --------------------------------------------------------------
# scan_patterns.py    Scan chain trace and shift patterns
# --------------------------------------------------------------

import argparse
import random
import re
import sys
from collections import Counter
from pathlib import Path

SCAN_FLOPS = {"sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2"}
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
PATTERNS = ("0011", "reset")
CLOCKS = ("eq_clk", "pclk")


class NetlistError(Exception):
    pass


# --------------------------------------------------------------
# Netlist reader
# --------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<line>//[^\n]*)
  | (?P<block>/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.VERBOSE | re.DOTALL)


def tokens(text, path):
    result = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        kind = match.lastgroup
        if kind not in ("space", "line", "block", "attribute"):
            result.append((kind, match.group()))
        position = match.end()
    return result


class Module:
    def __init__(self, name):
        self.name = name
        self.path = None
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Reader:
    def __init__(self, items, path):
        self.items = items
        self.path = path
        self.at = 0

    def peek(self):
        return self.items[self.at][1] if self.at < len(self.items) else None

    def take(self, expected=None):
        if self.at >= len(self.items):
            raise NetlistError(f"{self.path}: unexpected end of file")
        value = self.items[self.at][1]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.path}: expected '{expected}', found '{value}'")
        self.at += 1
        return value

    def kind(self):
        return self.items[self.at][0]

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low


def bit_list(high, low):
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


def expression(reader, module):
    """Bits of a net expression, most significant first."""
    if reader.peek() == "{":
        reader.take("{")
        bits = []
        while True:
            bits += expression(reader, module)
            if reader.take() == "}":
                return bits
    kind = reader.kind()
    value = reader.take()
    if kind == "constant":
        width, digits = value.split("'")
        base = digits[-len(digits.lstrip("sS")):][0].lower()
        digits = digits.lstrip("sS")[1:].replace("_", "")
        number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
        size = int(width) if width else 32
        return [f"1'b{(number >> bit) & 1}" for bit in range(size - 1, -1, -1)]
    if kind not in ("name", "escaped"):
        raise NetlistError(f"{reader.path}: unexpected '{value}' in an expression of {module.name}")
    if reader.peek() == "[":
        reader.take("[")
        high = int(reader.take())
        if reader.peek() == ":":
            reader.take(":")
            low = int(reader.take())
            reader.take("]")
            return [f"{value}[{bit}]" for bit in bit_list(high, low)]
        reader.take("]")
        return [f"{value}[{high}]"]
    if value in module.ranges:
        return [f"{value}[{bit}]" for bit in bit_list(*module.ranges[value])]
    return [value]


def read_netlist(path, modules):
    text = Path(path).read_text()
    reader = Reader(tokens(text, path), path)
    while reader.peek() is not None:
        word = reader.take()
        if word != "module":
            raise NetlistError(f"{path}: expected a module, found '{word}'")
        module = Module(reader.take())
        module.path = path
        if reader.peek() == "(":
            while reader.take() != ")":
                pass
        reader.take(";")
        read_body(reader, module)
        modules[module.name] = module


def read_body(reader, module):
    while True:
        word = reader.take()
        if word == "endmodule":
            return
        if word in ("input", "output", "inout", "wire", "supply0", "supply1"):
            if reader.peek() == "wire":
                reader.take()
            bounds = reader.range() if reader.peek() == "[" else None
            while True:
                name = reader.take()
                if word in ("input", "output", "inout"):
                    module.direction[name] = word
                if bounds:
                    module.ranges[name] = bounds
                if reader.take() == ";":
                    break
        elif word == "assign":
            target = expression(reader, module)
            reader.take("=")
            source = expression(reader, module)
            reader.take(";")
            if len(target) != len(source):
                raise NetlistError(f"{reader.path}: assign of unequal widths in {module.name}")
            module.assigns += list(zip(target, source))
        else:
            instance = Instance(word, None)
            if reader.peek() == "#":
                reader.take("#")
                reader.take("(")
                depth = 1
                while depth:
                    symbol = reader.take()
                    depth += {"(": 1, ")": -1}.get(symbol, 0)
            instance.name = reader.take()
            reader.take("(")
            while reader.peek() != ")":
                if reader.peek() == ",":
                    reader.take()
                    continue
                reader.take(".")
                pin = reader.take()
                reader.take("(")
                instance.pins[pin] = [] if reader.peek() == ")" else expression(reader, module)
                reader.take(")")
            reader.take(")")
            reader.take(";")
            module.instances[instance.name] = instance


def read_cell_outputs(paths):
    """Output pins of the library cells, from their simulation models."""
    outputs = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.DOTALL)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
            pins = set()
            for declaration in re.finditer(r"\boutput\b\s*(?:reg|wire)?\s*(\[[^\]]*\])?\s*([^;]*);", match.group(2)):
                pins.update(name.strip() for name in declaration.group(2).split(","))
            outputs[match.group(1)] = pins
    return outputs


# --------------------------------------------------------------
# Connectivity
# --------------------------------------------------------------

class Design:
    def __init__(self, modules, cell_outputs):
        self.modules = modules
        self.cell_outputs = cell_outputs
        self.drivers = {}

    def outputs_of(self, cell):
        if cell in self.modules:
            module = self.modules[cell]
            return {port for port, way in module.direction.items() if way == "output"}
        if cell in self.cell_outputs:
            return self.cell_outputs[cell]
        raise NetlistError(f"no model or netlist defines cell {cell}")

    def port_bits(self, module, port):
        if port in module.ranges:
            return [f"{port}[{bit}]" for bit in bit_list(*module.ranges[port])]
        return [port]

    def driver_map(self, name):
        if name in self.drivers:
            return self.drivers[name]
        module = self.modules[name]
        drivers = {}
        for port, way in module.direction.items():
            if way == "input":
                for bit in self.port_bits(module, port):
                    drivers[bit] = ("port", port, bit)
        for target, source in module.assigns:
            drivers[target] = ("assign", source)
        for instance in module.instances.values():
            outputs = self.outputs_of(instance.cell)
            for pin, bits in instance.pins.items():
                if pin not in outputs:
                    continue
                if instance.cell in self.modules:
                    pin_bits = self.port_bits(self.modules[instance.cell], pin)
                else:
                    pin_bits = [pin] if len(bits) == 1 else [f"{pin}[{bit}]" for bit in range(len(bits) - 1, -1, -1)]
                if len(pin_bits) != len(bits):
                    raise NetlistError(f"{name}: pin {pin} of {instance.name} has {len(bits)} bits, {len(pin_bits)} expected")
                for net, pin_bit in zip(bits, pin_bits):
                    drivers[net] = ("cell", instance, pin_bit)
        self.drivers[name] = drivers
        return drivers

    def pin_net(self, module_name, instance, pin_bit):
        """Net on one bit of an instance pin, given as PIN or PIN[i]."""
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin_bit)
        pin, index = (match.group(1), int(match.group(2))) if match else (pin_bit, None)
        if pin not in instance.pins or not instance.pins[pin]:
            raise NetlistError(f"{module_name}: pin {pin} of {instance.name} is not connected")
        bits = instance.pins[pin]
        if index is None:
            return bits[0]
        if instance.cell in self.modules:
            order = self.port_bits(self.modules[instance.cell], pin)
            return bits[order.index(pin_bit)]
        return bits[len(bits) - 1 - index]


def flop_name(scope, instance):
    name = instance.name.lstrip("\\")
    return ".".join(scope + [name])


def trace_back(design, path, net, stop):
    """Follow NET back to a top port through buffers and inverters, and for
    stop == 'chain' also through scan flops (from Q to SCD) and the modules
    the netlists define. PATH lists (module, instance) from the top. Gives
    the port bit, the inversions and the flops passed, nearest NET first,
    each with the inversions from its state to NET."""
    inversions = 0
    flops = []
    seen = set()
    while True:
        module_name = path[-1][0]
        driver = design.driver_map(module_name).get(net)
        if driver is None:
            raise NetlistError(f"{module_name}: net {net} has no driver")
        if driver[0] == "assign":
            net = driver[1]
            continue
        if driver[0] == "port":
            if len(path) == 1:
                return driver[2], inversions, flops
            # Leave a defined module through its input port.
            parent = path[-2][0]
            instance = path[-1][1]
            net = design.pin_net(parent, instance, driver[2])
            path = path[:-1]
            continue
        instance, pin_bit = driver[1], driver[2]
        cell = instance.cell
        scope = [step[1].name.lstrip("\\") for step in path[1:]]
        if BUFFER.match(cell):
            net = design.pin_net(module_name, instance, "A")
        elif INVERTER.match(cell):
            inversions ^= 1
            net = design.pin_net(module_name, instance, "A")
        elif stop == "clock" and CLOCK_GATE.match(cell):
            net = design.pin_net(module_name, instance, "CLK")
        elif stop == "chain" and cell in SCAN_FLOPS:
            if pin_bit == "Q_N":
                inversions ^= 1
            name = flop_name(scope, instance)
            if name in seen:
                raise NetlistError(f"the chain through {name} closes on itself")
            seen.add(name)
            flops.append((name, inversions, instance, list(path)))
            net = design.pin_net(module_name, instance, "SCD")
        elif stop == "chain" and cell in design.modules:
            # Enter a defined module through its output port.
            path = path + [(cell, instance)]
            net = pin_bit
        else:
            raise NetlistError(f"{module_name}: {net} is driven by {cell} {instance.name}, "
                               f"which no {stop} trace passes")


# --------------------------------------------------------------
# Chains
# --------------------------------------------------------------

def trace_chains(design, top):
    module = design.modules[top]
    outputs = design.port_bits(module, "scan_out")
    inputs = design.port_bits(module, "scan_in")
    chains = []
    for index in range(len(outputs)):
        out_bit = f"scan_out[{index}]" if len(outputs) > 1 else "scan_out"
        port_bit, inversions, flops = trace_back(design, [(top, None)], out_bit, "chain")
        expected = f"scan_in[{index}]" if len(inputs) > 1 else "scan_in"
        if port_bit != expected:
            raise NetlistError(f"chain {index}: scan_out[{index}] leads back to {port_bit}, not {expected}")
        if not flops:
            raise NetlistError(f"chain {index}: no scan flop between {expected} and {out_bit}")
        flops.reverse()
        clocks = set()
        for name, _, instance, path in flops:
            clock, clock_inversions, _ = trace_back(design, path, design.pin_net(path[-1][0], instance, "CLK"), "clock")
            enable, enable_inversions, _ = trace_back(design, path, design.pin_net(path[-1][0], instance, "SCE"), "enable")
            if clock_inversions:
                raise NetlistError(f"chain {index}: {name} is clocked by inverted {clock}")
            if enable != "scan_en" or enable_inversions:
                raise NetlistError(f"chain {index}: SCE of {name} comes from {'inverted ' * enable_inversions}{enable}")
            clocks.add(clock)
        if len(clocks) != 1:
            raise NetlistError(f"chain {index} mixes clocks {sorted(clocks)}")
        clock = clocks.pop()
        if clock not in CLOCKS:
            raise NetlistError(f"chain {index} is clocked by {clock}")
        # Inversions from scan_in to the state of each flop.
        positions = [(name, inversions ^ to_out) for name, to_out, _, _ in flops]
        chains.append({"index": index, "clock": clock, "inversions": inversions, "flops": positions})
    return chains


def all_scan_flops(design, name, scope):
    found = []
    for instance in design.modules[name].instances.values():
        if instance.cell in SCAN_FLOPS:
            found.append(flop_name(scope, instance))
        elif instance.cell in design.modules:
            found += all_scan_flops(design, instance.cell, scope + [instance.name.lstrip("\\")])
    return found


def compare_table(chains, table_path, prefix, first_chain):
    """Compare the traced chains with the layout's scan chain table."""
    problems = []
    rows = [line.split() for line in Path(table_path).read_text().splitlines() if line.strip()]
    if not rows:
        raise NetlistError(f"{table_path} is empty")
    for row in rows:
        if len(row) != 5:
            raise NetlistError(f"{table_path}: cannot read line '{' '.join(row)}'")
        number, clock, length, first, last = row
        first = first.replace("\\", "")
        last = last.replace("\\", "")
        index = first_chain + int(number)
        chain = next((chain for chain in chains if chain["index"] == index), None)
        if chain is None:
            problems.append(f"chain {index}: in {table_path} but not in the netlist")
            continue
        own = [name for name, _ in chain["flops"] if name.startswith(prefix)]
        own = [name[len(prefix):] for name in own]
        if chain["clock"] != clock:
            problems.append(f"chain {index}: clock {chain['clock']}, table {clock}")
        if len(own) != int(length):
            problems.append(f"chain {index}: {len(own)} flops, table {length}")
        if own and (own[0] != first or own[-1] != last):
            problems.append(f"chain {index}: ends {own[0]} .. {own[-1]}, table {first} .. {last}")
    return problems


# --------------------------------------------------------------
# Patterns
# --------------------------------------------------------------

def marker(length, seed):
    generator = random.Random(seed)
    return [generator.randint(0, 1) for _ in range(length)]


def stream(chain, pattern, reset_positions, margin):
    """Bits shifted in, first bit first: a marker, the bits that leave
    the intended state in every flop, and another marker."""
    flops = chain["flops"]
    length = len(flops)
    if pattern == "0011":
        state = [int("0011"[position % 4]) for position in range(length)]
    else:
        state = [0 if position in reset_positions else 1 for position in range(length)]
    body = [state[length - 1 - step] ^ flops[length - 1 - step][1] for step in range(length)]
    return marker(margin, 2 * chain["index"]) + body + marker(margin, 2 * chain["index"] + 1)


def write_pattern(directory, chain, bits):
    """One record a shift, {scan_in, compare, expected scan_out}."""
    length = len(chain["flops"])
    records = []
    for step in range(length + len(bits)):
        shifted = bits[step] if step < len(bits) else 0
        if step >= length:
            records.append(f"{shifted}1{bits[step - length] ^ chain['inversions']}")
        else:
            records.append(f"{shifted}00")
    path = directory / f"chain_{chain['index']:02d}.mem"
    path.write_text("\n".join(records) + "\n")
    return len(records)


def main():
    parser = argparse.ArgumentParser(description="Trace scan chains and write shift patterns")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--table", nargs="*", default=[], help="MODULE=FILE, the layout's chain table")
    parser.add_argument("--reset-flops", default=None)
    parser.add_argument("--reset-count", type=int, default=None)
    parser.add_argument("--margin", type=int, default=32)
    arguments = parser.parse_args()

    try:
        for path in arguments.netlist + arguments.cells:
            if not Path(path).is_file():
                raise NetlistError(f"{path} does not exist")
        modules = {}
        for path in arguments.netlist:
            read_netlist(path, modules)
        if arguments.top not in modules:
            raise NetlistError(f"no netlist defines {arguments.top}")
        design = Design(modules, read_cell_outputs(arguments.cells))
        chains = trace_chains(design, arguments.top)

        # Every scan flop on exactly one chain
        on_chains = [name for chain in chains for name, _ in chain["flops"]]
        present = all_scan_flops(design, arguments.top, [])
        repeated = sorted(name for name, times in Counter(on_chains).items() if times > 1)
        missing = sorted(set(present) - set(on_chains))
        if missing or repeated:
            raise NetlistError(f"{len(missing)} scan flops are on no chain and {len(repeated)} on more than one:\n  "
                               + "\n  ".join(missing[:20] + repeated[:20]))

        # Layout tables
        # A table written after the netlist belongs to a layout run that
        # has not yet written its own netlist, so it is only reported.
        problems = []
        notes = []
        for entry in arguments.table:
            module, _, path = entry.partition("=")
            if not Path(path).is_file():
                raise NetlistError(f"{path} does not exist")
            if module not in modules:
                raise NetlistError(f"no netlist defines {module}, named with {path}")
            if Path(path).stat().st_mtime > Path(modules[module].path).stat().st_mtime:
                notes.append(f"{path} is newer than the netlists and was not compared")
                continue
            notes.append(f"{path} compared")
            if module == arguments.top:
                problems += compare_table(chains, path, "", 0)
                continue
            instances = sorted(name for name, instance in modules[arguments.top].instances.items()
                               if instance.cell == module)
            if not instances:
                problems += compare_table(chains, path, "", 0)
            for instance in instances:
                prefix = instance.lstrip("\\") + "."
                first = min(chain["index"] for chain in chains
                            if any(name.startswith(prefix) for name, _ in chain["flops"]))
                problems += compare_table(chains, path, prefix, first)
        if problems:
            raise NetlistError("the netlist does not match the layout's chain table:\n  " + "\n  ".join(problems))

        # Reset-stage flops
        reset_flops = []
        if arguments.reset_flops:
            pattern = re.compile(arguments.reset_flops)
            for chain in chains:
                for position, (name, _) in enumerate(chain["flops"]):
                    if pattern.search(name):
                        reset_flops.append((chain["index"], position, name))
            if arguments.reset_count is not None and len(reset_flops) != arguments.reset_count:
                found = "\n  ".join(name for _, _, name in reset_flops)
                raise NetlistError(f"{len(reset_flops)} reset-stage flops match, "
                                   f"{arguments.reset_count} expected:\n  {found}")
    except NetlistError as error:
        print(f"scan_patterns.py: {error}", file=sys.stderr)
        return 1

    # Outputs
    out = Path(arguments.out)
    for pattern in PATTERNS:
        (out / pattern).mkdir(parents=True, exist_ok=True)
    parameters = [f"{len(chains):x}", f"{arguments.margin:x}"]
    report = [f"{'chain':<6}{'clock':<8}{'flops':>6}{'inversions':>12}  first / last flop"]
    for chain in chains:
        positions = {position for index, position, _ in reset_flops if index == chain["index"]}
        counts = set()
        for pattern in PATTERNS:
            counts.add(write_pattern(out / pattern, chain, stream(chain, pattern, positions, arguments.margin)))
        parameters += [f"{CLOCKS.index(chain['clock']):x}", f"{len(chain['flops']):x}", f"{counts.pop():x}"]
        report.append(f"{chain['index']:<6}{chain['clock']:<8}{len(chain['flops']):>6}{chain['inversions']:>12}  "
                      f"{chain['flops'][0][0]} / {chain['flops'][-1][0]}")
    report.append("")
    covered = {entry.partition("=")[0] for entry in arguments.table}
    notes += [f"no layout chain table given for {module}" for module in sorted(modules) if module not in covered]
    report += notes
    report.append("")
    report.append("reset-stage flops (chain, position from scan_in, name)")
    report += [f"  {index:<4}{position + 1:>6}  {name}" for index, position, name in reset_flops]
    (out / "parameters.mem").write_text("\n".join(parameters) + "\n")
    (out / "chains.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 0


if __name__ == "__main__":
    sys.exit(main())
