#!/usr/bin/env python3
import argparse
import gzip
import re
import signal
import sys
from collections import Counter, defaultdict

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
REGISTER_PREFIXES = ("DFF", "SDF", "DHL", "DLL", "ASYNC_DFF")
CLOCK_GATE_PREFIXES = ("ICG",)
TIE_PREFIXES = ("TIEHI", "TIELO")
LIBRARY_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
FLAT_NAME = re.compile(r"^_\d+_$")


class InputError(Exception):
    pass


def open_text(path):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt", errors="replace")
        return open(path, "r", errors="replace")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


# netlist

TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<string>\"[^\"]*\")"
    r"|(?P<symbol>[()\[\]{},;.:=#])",
    re.S,
)


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind is not None:
            value = match.group(kind)
            if kind == "escaped":
                value = value[1:]
                kind = "name"
            tokens.append((kind, value, line))
        line += match.group(0).count("\n")
    if position != len(text):
        snippet = text[position:position + 30].split("\n")[0]
        raise InputError(f"{path}:{line}: cannot read '{snippet}'")
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = []


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.index = 0

    def fail(self, message):
        line = self.tokens[min(self.index, len(self.tokens) - 1)][2] if self.tokens else 0
        raise InputError(f"{self.path}:{line}: {message}")

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset][1]
        return None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            self.fail("unexpected end of file")
        value = self.tokens[self.index][1]
        if expected is not None and value != expected:
            self.fail(f"expected '{expected}', found '{value}'")
        self.index += 1
        return value

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def skip_group(self, opening, closing):
        depth = 0
        while True:
            value = self.take()
            if value == opening:
                depth += 1
            elif value == closing:
                depth -= 1
                if depth == 0:
                    return

    def number(self):
        value = self.take()
        if not value.isdigit():
            self.fail(f"expected a number, found '{value}'")
        return int(value)

    def range(self):
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def modules(self):
        modules = {}
        while self.index < len(self.tokens):
            word = self.take()
            if word != "module":
                self.fail(f"expected 'module', found '{word}'")
            module = self.module()
            modules[module.name] = module
        if not modules:
            raise InputError(f"{self.path}: no module found")
        return modules

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            self.take()
            self.skip_group("(", ")")
        if self.peek() == "(":
            self.skip_group("(", ")")
        self.take(";")
        while True:
            word = self.peek()
            if word is None:
                self.fail(f"module {module.name} has no endmodule")
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif word == "assign":
                self.assignment(module)
            elif word in ("parameter", "localparam", "defparam"):
                self.skip_to(";")
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()
        if self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        width = None
        if self.peek() == "[":
            width = self.range()
        while True:
            name = self.take()
            module.widths[name] = width
            if kind in ("input", "output", "inout"):
                module.ports[name] = kind
            separator = self.take()
            if separator == ";":
                return
            if separator != ",":
                self.fail(f"unexpected '{separator}' in a declaration")

    def assignment(self, module):
        self.take("assign")
        target = self.expression()
        self.take("=")
        source = self.expression()
        self.take(";")
        module.aliases.append((target, source))

    def instance(self, module):
        master = self.take()
        if self.peek() == "#":
            self.take()
            self.skip_group("(", ")")
        name = self.take()
        if self.peek() == "[":
            self.fail(f"instance arrays are not supported ({name})")
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))

    def expression(self):
        value = self.peek()
        if value == "{":
            self.take()
            if self.peek(1) == "{":
                count = self.number()
                self.take("{")
                inner = self.expression_list("}")
                self.take("}")
                return inner * count
            parts = self.expression_list("}")
            self.take("}")
            return parts
        kind = self.tokens[self.index][0]
        if kind == "number":
            self.take()
            return [None]
        if kind != "name":
            self.fail(f"unexpected '{value}' in a connection")
        name = self.take()
        if self.peek() == "[":
            self.take()
            high = self.number()
            if self.peek() == ":":
                self.take()
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [("bit", name, bit) for bit in range(high, low + step, step)]
            self.take("]")
            return [("bit", name, high)]
        return [("whole", name)]

    def expression_list(self, closing):
        bits = []
        while True:
            bits.extend(self.expression())
            if self.peek() == ",":
                self.take()
            elif self.peek() == closing:
                return bits
            else:
                self.fail(f"unexpected '{self.peek()}' in a concatenation")


def read_netlist(path):
    with open_text(path) as handle:
        text = handle.read()
    return Parser(tokenize(text, path), path).modules()


def find_top(modules, requested):
    if requested:
        if requested not in modules:
            raise InputError(f"module {requested} is not in the netlist")
        return requested
    used = {master for module in modules.values() for master, _, _ in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise InputError(f"cannot tell the top module ({', '.join(tops) or 'none'}); give --top")
    return tops[0]


# cells of the flattened design

class Cell:
    __slots__ = ("name", "master", "kind", "pins", "unit", "rule")

    def __init__(self, name, master, kind, pins):
        self.name = name
        self.master = master
        self.kind = kind
        self.pins = pins
        self.unit = None
        self.rule = None


def cell_kind(master):
    if LIBRARY_SUFFIX.search(master) is None:
        return "macro"
    if master.startswith(REGISTER_PREFIXES):
        return "register"
    if master.startswith(CLOCK_GATE_PREFIXES):
        return "clock gate"
    return "logic"


def bit_names(module, bits, scope):
    names = []
    for bit in bits:
        if bit is None:
            names.append(None)
            continue
        if bit[0] == "bit":
            names.append(f"{scope}{bit[1]}[{bit[2]}]")
            continue
        width = module.widths.get(bit[1])
        if width is None:
            names.append(f"{scope}{bit[1]}")
        else:
            high, low = width
            step = -1 if high >= low else 1
            names.extend(f"{scope}{bit[1]}[{index}]" for index in range(high, low + step, step))
    return names


def flatten(modules, top):
    cells = []
    parent = {}

    def find(net):
        root = net
        while parent.get(root, root) != root:
            root = parent[root]
        while net != root:
            parent[net], net = root, parent.get(net, net)
        return root

    def join(first, second):
        if first is None or second is None:
            return
        first, second = find(first), find(second)
        if first != second:
            parent[first] = second

    def walk(name, scope, connections):
        module = modules[name]
        for port, direction in module.ports.items():
            for inner, outer in zip(bit_names(module, [("whole", port)], scope), connections.get(port, [])):
                join(inner, outer)
        for target, source in module.aliases:
            for left, right in zip(bit_names(module, target, scope), bit_names(module, source, scope)):
                join(left, right)
        for master, instance, pins in module.instances:
            path = f"{scope}{instance}"
            if master in modules:
                inner = modules[master]
                outer = {}
                for pin, bits in pins.items():
                    if pin not in inner.ports:
                        raise InputError(f"{path}: module {master} has no port {pin}")
                    outer[pin] = bit_names(module, bits, scope)
                walk(master, f"{path}.", outer)
            else:
                cells.append(Cell(path, master, cell_kind(master),
                                  {pin: bit_names(module, bits, scope) for pin, bits in pins.items()}))

    top_module = modules[top]
    walk(top, "", {})
    for cell in cells:
        for pin, nets in cell.pins.items():
            cell.pins[pin] = [find(net) if net is not None else None for net in nets]
    ports = {}
    for port, direction in top_module.ports.items():
        for net in bit_names(top_module, [("whole", port)], ""):
            ports[find(net)] = direction
    return cells, ports


# units from names

def unit_of(name, kind, depth):
    parts = name.split(".")
    parts = parts[:-1]
    if kind in ("clock gate", "macro") and parts:
        parts = parts[:-1]
    parts = [part for part in parts if "[" not in part]
    return ".".join(parts[:depth]) if parts else "(top module)"


def is_flat(cell):
    return "." not in cell.name


def name_pattern(text):
    # the names hold literal brackets, so only '*' and an index range [a-b] are special
    pieces = []
    ranges = []
    for token in re.split(r"(\*|\[\d+-\d+\])", text):
        if token == "*":
            pieces.append(".*")
        elif re.fullmatch(r"\[\d+-\d+\]", token):
            low, high = (int(value) for value in token[1:-1].split("-"))
            ranges.append((low, high))
            pieces.append(r"\[(\d+)\]")
        else:
            pieces.append(re.escape(token))
    return re.compile("".join(pieces) + "$"), ranges


def matches(name, patterns):
    for pattern, ranges in patterns:
        found = pattern.match(name)
        if found and all(low <= int(value) <= high for value, (low, high) in zip(found.groups(), ranges)):
            return True
    return False


# connectivity

def pin_directions(cells, ports):
    # a net has one driver: a library cell's output, a top input port, or else the one macro or block pin on it
    drivers = defaultdict(list)
    outputs = defaultdict(set)
    unknown = defaultdict(list)
    for index, cell in enumerate(cells):
        library = cell.kind != "macro"
        for pin, nets in cell.pins.items():
            if library and pin in OUTPUT_PINS:
                outputs[index].add(pin)
            for net in nets:
                if net is None:
                    continue
                if not library:
                    unknown[net].append((index, pin))
                elif pin in OUTPUT_PINS:
                    drivers[net].append(index)
    for net, direction in ports.items():
        if direction == "input":
            drivers[net].append(-1)
    for net, users in unknown.items():
        if drivers.get(net):
            continue
        if len(users) > 1:
            names = ", ".join(f"{cells[index].name}/{pin}" for index, pin in users[:3])
            raise InputError(f"net {net} has no driver that can be told apart among {names}")
        index, pin = users[0]
        outputs[index].add(pin)
        drivers[net].append(index)
    return drivers, outputs


def attribute_logic(cells, ports, reader_units):
    drivers, outputs = pin_directions(cells, ports)
    loads = defaultdict(list)
    inputs = defaultdict(list)
    for index, cell in enumerate(cells):
        for pin, nets in cell.pins.items():
            if pin in outputs[index]:
                continue
            for net in nets:
                if net is not None:
                    loads[net].append(index)
                    inputs[index].append(net)

    owner = {}
    reader = {}
    for index, cell in enumerate(cells):
        if cell.kind in ("register", "clock gate") or (cell.kind == "logic" and not is_flat(cell)):
            owner[index] = None if cell.unit.endswith("reset_stage") else cell.unit
            reader[index] = cell.unit
            for unit, patterns in reader_units.items():
                if matches(cell.name, patterns):
                    reader[index] = unit

    logic = [index for index, cell in enumerate(cells) if cell.kind == "logic" and is_flat(cell)]
    logic_set = set(logic)
    fanin = {index: set() for index in logic}
    fanout = {index: set() for index in logic}
    for index in logic:
        for net in inputs[index]:
            for driver in drivers.get(net, []):
                if driver in logic_set:
                    fanin[index].add(driver)
                    fanout[driver].add(index)

    order = []
    pending = {index: len(fanin[index]) for index in logic}
    ready = [index for index in logic if pending[index] == 0]
    while ready:
        index = ready.pop()
        order.append(index)
        for load in fanout[index]:
            pending[load] -= 1
            if pending[load] == 0:
                ready.append(load)
    if len(order) != len(logic):
        looped = next(index for index in logic if pending[index] > 0)
        raise InputError(f"combinational loop through {cells[looped].name}")

    interned = {}

    def intern(units):
        units = frozenset(units)
        return interned.setdefault(units, units)

    sources = {}
    for index in order:
        units = set()
        for net in inputs[index]:
            for driver in drivers.get(net, []):
                if driver in logic_set:
                    units |= sources[driver]
                elif driver in owner and owner[driver] is not None:
                    units.add(owner[driver])
        sources[index] = intern(units)

    sinks = {}
    for index in reversed(order):
        units = set()
        for pin in outputs[index]:
            for net in cells[index].pins[pin]:
                for load in loads.get(net, []):
                    if load in logic_set:
                        units |= sinks[load]
                    elif load in reader:
                        units.add(reader[load])
        sinks[index] = intern(units)

    for index in logic:
        cell = cells[index]
        both = sources[index] & sinks[index]
        if len(both) == 1:
            cell.unit, cell.rule = next(iter(both)), "fed and read by"
        elif len(sinks[index]) == 1:
            cell.unit, cell.rule = next(iter(sinks[index])), "read by"
        elif len(sources[index]) == 1:
            cell.unit, cell.rule = next(iter(sources[index])), "fed by"
        else:
            named = sorted(sinks[index] or sources[index])
            if not named:
                cell.unit = "shared: ports, macros and constants only"
            elif len(named) > 3:
                cell.unit = f"shared by {len(named)} units"
            else:
                cell.unit = "shared: " + " + ".join(named)
            cell.rule = "shared"


def count_netlist(arguments):
    modules = read_netlist(arguments.path)
    top = find_top(modules, arguments.top)
    cells, ports = flatten(modules, top)
    hierarchical = len(modules) > 1
    reader_units = {}
    for entry in arguments.reader_unit:
        if "=" not in entry:
            raise InputError(f"--reader-unit wants NAME=PATTERN[,PATTERN], not '{entry}'")
        unit, patterns = entry.split("=", 1)
        reader_units[unit] = [name_pattern(pattern) for pattern in patterns.split(",") if pattern]

    for cell in cells:
        cell.unit = unit_of(cell.name, cell.kind, arguments.depth)
        cell.rule = "name"
    if not hierarchical:
        attribute_logic(cells, ports, reader_units)

    table = defaultdict(Counter)
    rules = Counter()
    for cell in cells:
        column = "macros" if cell.kind == "macro" else cell.kind + "s"
        table[cell.unit][column] += 1
        if cell.kind == "logic":
            rules[cell.rule] += 1

    columns = ["registers", "clock gates", "logics", "macros"]
    headings = ["unit", "registers", "clock gates", "logic", "cells", "macros"]
    rows = []
    for unit in sorted(table, key=lambda name: (name.startswith("shared"), name)):
        counts = table[unit]
        cell_total = counts["registers"] + counts["clock gates"] + counts["logics"]
        rows.append([unit] + [counts[column] for column in columns[:3]] + [cell_total, counts["macros"]])
    totals = [sum(row[column] for row in rows) for column in range(1, 6)]
    rows.append(["total"] + totals)

    print(f"{arguments.path}: module {top}, {'hierarchical' if hierarchical else 'flat'}, "
          f"{totals[3]} standard cells and {totals[4]} macros or blocks")
    print_table(headings, rows)
    for unit in arguments.masters:
        masters = Counter(cell.master for cell in cells if cell.unit == unit and cell.kind == "logic")
        if not masters:
            raise InputError(f"no logic cells in unit {unit}")
        print(f"\nlogic of {unit} by master")
        print_table(["master", "cells"], [[master, count] for master, count in masters.most_common()])
    if not hierarchical:
        print()
        print("logic cells by rule")
        print_table(["rule", "cells"], [[rule, rules[rule]] for rule in
                                         ("name", "fed and read by", "read by", "fed by", "shared") if rules[rule]])


# routed def

LAYOUT_CLASSES = [
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("clock tree", re.compile(r"^(clkbuf_|clkinv_|clkload|delaybuf_|cts_)|_clock_buffer$|_clk_delay|clk_delay\d+$"
                              r"|_clock_delay_\d+$|^clone_\d+_.*_u_icg$|^clkgate_enable\d+$")),
    ("timing and electrical repair", re.compile(r"^(rebuffer|split|wire|max_length|max_cap|load_slew|place|gain|fanout|resize"
                                                r"|remap)\d+$|^clone_\d+_")),
    ("port buffers", re.compile(r"^(input|output)\d+$|_port_buffer\d+$")),
    ("antenna diodes", re.compile(r"^ANTENNA")),
]


def read_def_components(path):
    components = []
    with open_text(path) as handle:
        declared = None
        statement = ""
        for line in handle:
            stripped = line.strip()
            if declared is None:
                words = stripped.split()
                if len(words) == 3 and words[0] == "COMPONENTS" and words[1].isdigit():
                    declared = int(words[1])
                continue
            if stripped.startswith("END COMPONENTS"):
                if statement.strip():
                    raise InputError(f"{path}: unfinished component '{statement.strip()[:40]}'")
                if len(components) != declared:
                    raise InputError(f"{path}: {len(components)} components read, {declared} declared")
                return components
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if len(words) < 3 or words[0] != "-":
                raise InputError(f"{path}: cannot read component '{' '.join(words)[:60]}'")
            components.append((words[1].replace("\\", ""), words[2]))
    if declared is None:
        raise InputError(f"{path}: no COMPONENTS section")
    raise InputError(f"{path}: the COMPONENTS section has no end")


def synthesis_names(path):
    modules = read_netlist(path)
    cells, _ = flatten(modules, find_top(modules, None))
    return {cell.name for cell in cells}


def def_class(name, master, synthesized):
    if master.startswith(("FILLER", "DECAP")):
        return "filler and decap"
    if master.startswith("TAPCELL"):
        return "taps and row ends"
    if LIBRARY_SUFFIX.search(master) is None:
        return f"macros and blocks ({master})"
    if synthesized is not None:
        if name in synthesized:
            return "from synthesis"
    elif FLAT_NAME.match(name) or ("." in name and cell_kind(master) in ("register", "clock gate")):
        return "from synthesis"
    for label, pattern in LAYOUT_CLASSES:
        if pattern.search(name):
            return label
    if master.startswith(TIE_PREFIXES):
        return "tie cells split by layout"
    return "other"


def count_def(arguments):
    components = read_def_components(arguments.path)
    synthesized = synthesis_names(arguments.netlist) if arguments.netlist else None
    counts = Counter()
    masters = defaultdict(Counter)
    others = []
    for name, master in components:
        label = def_class(name, master, synthesized)
        counts[label] += 1
        masters[label][master] += 1
        if label == "other":
            others.append(name)

    layout = ["hold buffers", "clock tree", "timing and electrical repair", "port buffers",
              "tie cells split by layout", "antenna diodes", "other"]
    rows = [["from synthesis", counts["from synthesis"]]]
    rows += [[label, counts[label]] for label in layout if counts[label]]
    routed = sum(row[1] for row in rows)
    rows.append(["standard cells", routed])
    rows += [[label, counts[label]] for label in ("taps and row ends", "filler and decap")]
    rows += [[label, counts[label]] for label in sorted(counts) if label.startswith("macros")]
    rows.append(["components", len(components)])

    print(f"{arguments.path}: {len(components)} components")
    print_table(["class", "count"], rows)
    if synthesized is not None:
        kept = counts["from synthesis"]
        blocks = {name for name, master in components if LIBRARY_SUFFIX.search(master) is None}
        library = len(synthesized - blocks)
        print(f"\n{library - kept} of the netlist's {library} standard cells are no longer in the layout")
    if arguments.masters:
        for label in sorted(masters):
            print(f"\n{label}")
            print_table(["master", "count"], [[master, count] for master, count in masters[label].most_common()])
    if others:
        print("\nunclassified: " + ", ".join(others[:10]) + (" ..." if len(others) > 10 else ""))


def print_table(headings, rows):
    text = [[str(value) for value in row] for row in [headings] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(headings))]
    for row in text:
        cells = [row[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(row[1:], widths[1:])]
        print("  ".join(cells).rstrip())


DESCRIPTION = "Count a synthesized netlist's cells by RTL unit, or a routed DEF's components by class."

EPILOG = """\
examples:
  cell_counts.py netlist build/compactor_bank/synth.v \\
      --reader-unit 'u_byte_rotator=u_line_merge.merge_data*,u_line_merge.merge_bytes*'
  cell_counts.py def build/compactor_bank/final.def --netlist build/compactor_bank/synth.v

A netlist that keeps its hierarchy is counted by instance path. In a flat
netlist only the registers, clock gates and macros keep their hierarchical
names, and every other cell goes to a unit by the registers around it:
  1. the one unit whose registers both feed the cell and read its result,
  2. else the one unit whose registers read its result,
  3. else the one unit whose registers feed it,
  4. else it is counted as shared between the units named.
Macros, blocks and ports own no logic. A reset stage is passed over as a
source, because its output reaches every unit. A unit without registers of
its own, or logic that a unit hands to another unit's registers, is named
with --reader-unit: logic that only the matching registers read is counted to
that unit. In a pattern '*' stands for any text and [a-b] for an index from a
to b; other brackets are literal.

A DEF's cells are classed by name (hold, clock tree, repair and port buffers
as the layout tools name them) and by master (taps, fillers, macros). With
--netlist, the cells that keep a name from the netlist count as synthesis
cells."""


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION, epilog=EPILOG,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)

    netlist = commands.add_parser("netlist", help="cells of a synthesized netlist by RTL unit")
    netlist.add_argument("path", help="Verilog netlist")
    netlist.add_argument("--top", help="top module (default: the one module that nothing instantiates)")
    netlist.add_argument("--depth", type=int, default=2, help="levels of instance names that make a unit (default 2)")
    netlist.add_argument("--reader-unit", action="append", default=[], metavar="NAME=PATTERN[,PATTERN]",
                         help="count logic that only the matching registers read to the unit NAME")
    netlist.add_argument("--masters", action="append", default=[], metavar="UNIT",
                         help="list the logic cells of UNIT by master")
    netlist.set_defaults(run=count_netlist)

    layout = commands.add_parser("def", help="components of a routed DEF by class")
    layout.add_argument("path", help="DEF file")
    layout.add_argument("--netlist", help="the synthesized netlist, to tell its cells by name")
    layout.add_argument("--masters", action="store_true", help="list the masters of each class")
    layout.set_defaults(run=count_def)

    signal.signal(signal.SIGPIPE, signal.SIG_DFL)
    arguments = parser.parse_args()
    try:
        arguments.run(arguments)
    except InputError as error:
        sys.exit(f"cell_counts: {error}")


if __name__ == "__main__":
    main()
