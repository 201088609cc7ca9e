import gzip
import random
import re
import subprocess
from collections import defaultdict


class NetlistError(Exception):
    pass


def open_text(path):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt", errors="replace")
        return open(path, "r", errors="replace")
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")


# liberty functions
FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")


def parse_function(text):
    tokens = []
    for name, constant, symbol in FUNCTION_TOKEN.findall(text):
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif symbol.strip():
            tokens.append(("op", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def starts_term(token):
        return token[0] in ("name", "const") or token in (("op", "("), ("op", "!"))

    def parse_or():
        node = parse_xor()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_unary()
        while True:
            if peek() in (("op", "*"), ("op", "&")):
                take()
                node = ("and", node, parse_unary())
            elif starts_term(peek()):
                node = ("and", node, parse_unary())
            else:
                return node

    def parse_unary():
        token = take()
        if token == ("op", "!"):
            node = ("not", parse_unary())
        elif token == ("op", "("):
            node = parse_or()
            if take() != ("op", ")"):
                raise NetlistError(f"unbalanced function: {text}")
        elif token[0] == "name":
            node = ("var", token[1])
        elif token[0] == "const":
            node = ("const", token[1])
        else:
            raise NetlistError(f"cannot read function: {text}")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    node = parse_or()
    if position != len(tokens):
        raise NetlistError(f"cannot read function: {text}")
    return node


def function_inputs(node):
    if node[0] == "var":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(function_inputs(child) for child in node[1:]))


def python_expression(node):
    kind = node[0]
    if kind == "var":
        return f"v[{node[1]!r}]"
    if kind == "const":
        return "m" if node[1] else "0"
    if kind == "not":
        return f"(m ^ {python_expression(node[1])})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_expression(node[1])} {operator} {python_expression(node[2])})"


def verilog_expression(node, names):
    kind = node[0]
    if kind == "var":
        return names[node[1]]
    if kind == "const":
        return "1'b1" if node[1] else "1'b0"
    if kind == "not":
        return f"~{verilog_expression(node[1], names)}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_expression(node[1], names)} {operator} {verilog_expression(node[2], names)})"


def compile_function(node):
    return eval(f"lambda v, m: {python_expression(node)}")


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.widths = {}
        self.functions = {}
        self.state = None
        self.next_state = None
        self.clock_gate = None

    @property
    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    @property
    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    @property
    def kind(self):
        if self.clock_gate:
            return "clock_gate"
        if self.state:
            return "register"
        if self.outputs and all(pin in self.functions for pin in self.outputs):
            return "logic"
        return "box"


# cells by name, with pin directions, output functions and the state of a register
def read_liberty(paths):
    cells = {}
    for path in paths:
        with open_text(path) as lib:
            read_liberty_text(lib, cells)
    return cells


GROUP = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


def read_liberty_text(lib, cells):
    stack = []
    cell = None
    bus_types = {}
    for line in lib:
        opens = line.count("{")
        group = GROUP.match(line) if opens else None
        if group:
            kind, name = group.group(1), group.group(2).strip()
            parent = stack[-1][0] if stack else None
            stack.append((kind, name))
            opens -= 1
            if kind == "cell":
                cell = cells.setdefault(name, Cell(name))
            elif cell is not None and kind == "bus" and parent == "cell":
                cell.widths[name] = None
            elif cell is not None and kind in ("ff", "latch") and parent == "cell":
                cell.state = [part.strip() for part in name.split(",")]
        else:
            attribute = ATTRIBUTE.match(line)
            if attribute and stack:
                key, value = attribute.group(1), attribute.group(2).strip()
                kind, name = stack[-1]
                if kind == "type" and key == "bit_width":
                    bus_types[name] = int(value)
                elif cell is not None and kind in ("pin", "bus"):
                    if len(stack) >= 2 and stack[-2][0] == "bus":
                        name = stack[-2][1]
                    if key == "direction":
                        cell.directions[name] = value
                    elif key == "function":
                        cell.functions[name] = value
                    elif key == "bus_type":
                        cell.widths[name] = value
                elif cell is not None and kind in ("ff", "latch") and key in ("next_state", "data_in"):
                    cell.next_state = value
                elif cell is not None and kind == "cell" and key == "clock_gating_integrated_cell":
                    cell.clock_gate = value
        stack.extend([("", "")] * opens)
        for _ in range(line.count("}")):
            if stack and stack.pop()[0] == "cell":
                cell = None
    for cell in cells.values():
        for pin, width in list(cell.widths.items()):
            cell.widths[pin] = bus_types.get(width) if isinstance(width, str) else width
    return cells


# verilog netlists, flat, as synthesis and the router write them
TOKEN = re.compile(r"\\\S+|\d+'[bBdDhH][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    def __init__(self, top):
        self.top = top
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.assigns = []
        self.boxes = {}

    def bits(self, name):
        if name in self.buses:
            high, low = self.buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def read_verilog(path, top=None):
    with open_text(path) as source:
        text = source.read()
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    modules = {}
    position = 0

    def identifier(token):
        return token[1:] if token.startswith("\\") else token

    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        name = identifier(tokens[position + 1])
        netlist = Netlist(name)
        position += 2
        while tokens[position] != ";":
            position += 1
        position += 1
        statement = []
        while tokens[position] != "endmodule":
            if tokens[position] == ";":
                read_statement(netlist, statement, identifier)
                statement = []
            else:
                statement.append(tokens[position])
            position += 1
        modules[name] = netlist
        position += 1
    if not modules:
        raise NetlistError(f"{path}: no module")
    if top is None:
        used = {instance.cell for module in modules.values() for instance in module.instances.values()}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise NetlistError(f"{path}: cannot tell the top among {', '.join(tops)}")
        top = tops[0]
    if top not in modules:
        raise NetlistError(f"{path}: no module {top}")
    netlist = modules[top]
    for name, module in modules.items():
        if name != top:
            netlist.boxes[name] = {"directions": dict(module.ports), "buses": dict(module.buses)}
    return netlist


def read_statement(netlist, tokens, identifier):
    if not tokens:
        return
    head = tokens[0]
    if head in ("input", "output", "inout", "wire"):
        position = 1
        width = None
        if tokens[position] == "[":
            width = (int(tokens[position + 1]), int(tokens[position + 3]))
            position += 5
        for token in tokens[position:]:
            if token == ",":
                continue
            name = identifier(token)
            if width:
                netlist.buses[name] = width
            if head != "wire":
                netlist.ports[name] = head
        return
    if head == "assign":
        equals = tokens.index("=")
        netlist.assigns.append((expression_bits(netlist, tokens[1:equals], identifier),
                                expression_bits(netlist, tokens[equals + 1:], identifier)))
        return
    cell = identifier(head)
    name = identifier(tokens[1])
    if tokens[2] != "(":
        raise NetlistError(f"cannot read the statement at {head} {tokens[1]}")
    instance = Instance(name, cell)
    position = 3
    while position < len(tokens) - 1:
        if tokens[position] == ",":
            position += 1
            continue
        if tokens[position] != ".":
            raise NetlistError(f"instance {name}: positional connections are not read")
        pin = identifier(tokens[position + 1])
        depth = 0
        start = position + 3
        end = start
        while True:
            token = tokens[end]
            if token == "(":
                depth += 1
            elif token == ")":
                if depth == 0:
                    break
                depth -= 1
            end += 1
        instance.pins[pin] = expression_bits(netlist, tokens[start:end], identifier)
        position = end + 1
    netlist.instances[name] = instance


def expression_bits(netlist, tokens, identifier):
    if not tokens:
        return []
    if tokens[0] == "{":
        bits = []
        part = []
        for token in tokens[1:-1]:
            if token == ",":
                bits += expression_bits(netlist, part, identifier)
                part = []
            else:
                part.append(token)
        return bits + expression_bits(netlist, part, identifier)
    token = tokens[0]
    if "'" in token:
        size, value = token.split("'")
        base = {"b": 2, "d": 10, "h": 16}[value[0].lower()]
        digits = value[1:].replace("_", "").lower()
        width = int(size)
        if any(digit in "xz" for digit in digits):
            return ["1'bx"] * width
        number = int(digits, base)
        return [f"1'b{(number >> index) & 1}" for index in range(width - 1, -1, -1)]
    name = identifier(token)
    if len(tokens) >= 4 and tokens[1] == "[":
        if tokens[3] == ":":
            high, low = int(tokens[2]), int(tokens[4])
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [f"{name}[{tokens[2]}]"]
    return netlist.bits(name)


# pins of an instance bit by bit, pin[i] for a bus
def pin_bits(pin, nets):
    if len(nets) == 1:
        return [(pin, nets[0])]
    return [(f"{pin}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets)]


class Design:
    """A netlist with its cells' functions, for simulation by signatures."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        self.loads = defaultdict(list)
        self.kinds = {}
        for instance in netlist.instances.values():
            cell = cells.get(instance.cell)
            if not instance.pins and (cell is None or not cell.outputs):
                continue
            directions = self.directions(instance)
            self.kinds[instance.name] = cell.kind if cell else "box"
            for pin, nets in instance.pins.items():
                direction = directions.get(pin.split("[")[0])
                if direction is None:
                    raise NetlistError(f"{instance.cell} has no pin {pin} ({instance.name})")
                for bit, net in pin_bits(pin, nets):
                    if net.startswith("1'b"):
                        continue
                    if direction == "output":
                        if net in self.drivers:
                            raise NetlistError(f"net {net} has two drivers")
                        self.drivers[net] = (instance.name, bit)
                    else:
                        self.loads[net].append((instance.name, bit))
        for targets, sources in netlist.assigns:
            if len(targets) != len(sources):
                raise NetlistError("an assign joins buses of unlike widths")
            for target, source in zip(targets, sources):
                self.drivers[target] = ("=", source)
                if not source.startswith("1'b"):
                    self.loads[source].append(("=", target))
        for port, direction in netlist.ports.items():
            for bit in netlist.bits(port):
                if direction == "input":
                    self.drivers[bit] = ("port", bit)
                else:
                    self.loads[bit].append(("port", bit))

    def directions(self, instance):
        cell = self.cells.get(instance.cell)
        if cell is not None:
            return cell.directions
        box = self.netlist.boxes.get(instance.cell)
        if box is not None:
            return box["directions"]
        raise NetlistError(f"no library or module gives the cell {instance.cell} ({instance.name})")

    def pin_net(self, instance_name, pin):
        instance = self.netlist.instances[instance_name]
        base = pin.split("[")[0]
        for bit, net in pin_bits(base, instance.pins.get(base, [])):
            if bit == pin:
                return net
        return None

    def instance_pins(self, instance_name):
        instance = self.netlist.instances[instance_name]
        pins = {}
        for pin, nets in instance.pins.items():
            for bit, net in pin_bits(pin, nets):
                pins[bit] = net
        return pins


# halves of the word are plain random bits, the rest in segments biased towards 0 and 1, which decodes of
# several bits need to be seen at all
BIASES = (0, 0, 0, 0, 0, 0, 0, 0, 1, -1, 1, -1, 2, -2, 3, -3)


def random_word(name, seed, width):
    generator = random.Random(f"{seed}:{name}")
    segment = width // len(BIASES)
    word = 0
    for index, bias in enumerate(BIASES):
        bits = generator.getrandbits(segment)
        for _ in range(abs(bias)):
            other = generator.getrandbits(segment)
            bits = bits & other if bias > 0 else bits | other
        word |= bits << (index * segment)
    return word


class Simulation:
    """One combinational frame: ports, register states and box outputs are free and named alike in both netlists."""

    def __init__(self, design, held, width=128, seed=1):
        self.design = design
        self.held = held
        self.width = width
        self.seed = seed
        self.mask = (1 << width) - 1
        self.values = {}
        self.functions = {}
        self.polarity = {}
        for name, cell in design.cells.items():
            if cell.kind in ("logic", "register"):
                self.functions[name] = {pin: compile_function(parse_function(text))
                                        for pin, text in cell.functions.items()}
            if cell.kind == "register":
                next_state = compile_function(parse_function(cell.next_state))
                probe = {pin: 0 for pin in cell.inputs}
                probe["D"] = 1
                self.polarity[name] = (next_state, 0 if next_state(probe, 1) else 1)

    def free(self, name):
        return random_word(name, self.seed, self.width)

    def value(self, net):
        values = self.values
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            needed = self.inputs_of(current)
            missing = [item for item in needed if item not in values]
            if missing:
                if len(stack) > 1_000_000:
                    raise NetlistError("the netlist holds a combinational loop")
                stack.extend(missing)
                continue
            values[current] = self.evaluate(current)
            stack.pop()
        return values[net]

    def inputs_of(self, net):
        if net.startswith("1'b"):
            return []
        driver = self.design.drivers.get(net)
        if driver is None:
            return []
        instance_name, pin = driver
        if instance_name == "port":
            return []
        if instance_name == "=":
            return [pin] if not pin.startswith("1'b") else []
        kind = self.design.kinds[instance_name]
        if kind != "logic":
            return []
        return [other for bit, other in self.design.instance_pins(instance_name).items()
                if other != net and not other.startswith("1'b")
                and self.design.cells[self.design.netlist.instances[instance_name].cell].directions.get(bit) == "input"]

    def constant(self, net):
        if net == "1'b1":
            return self.mask
        return 0

    def evaluate(self, net):
        if net.startswith("1'b"):
            return self.constant(net)
        driver = self.design.drivers.get(net)
        if driver is None:
            return 0
        instance_name, pin = driver
        if instance_name == "port":
            if net in self.held:
                return self.mask if self.held[net] else 0
            return self.free(f"port:{net}")
        if instance_name == "=":
            return self.value(pin)
        instance = self.design.netlist.instances[instance_name]
        kind = self.design.kinds[instance_name]
        if kind == "logic":
            inputs = {bit: self.value(other) for bit, other in self.design.instance_pins(instance_name).items()
                      if self.design.cells[instance.cell].directions.get(bit) == "input"}
            return self.functions[instance.cell][pin](inputs, self.mask)
        if kind == "register":
            cell = self.design.cells[instance.cell]
            state = self.free(f"register:{instance_name}")
            _, inverted = self.polarity[instance.cell]
            variables = {cell.state[0]: state ^ (self.mask if inverted else 0)}
            if len(cell.state) > 1:
                variables[cell.state[1]] = variables[cell.state[0]] ^ self.mask
            return self.functions[instance.cell][pin](variables, self.mask)
        if kind == "clock_gate":
            return self.free(f"clock:{instance_name}")
        return self.free(f"box:{instance_name}/{pin}")

    # the value that a register takes at the next edge, in the polarity of its state
    def register_input(self, instance_name):
        instance = self.design.netlist.instances[instance_name]
        cell = self.design.cells[instance.cell]
        next_state, inverted = self.polarity[instance.cell]
        inputs = {bit: self.value(net) for bit, net in self.design.instance_pins(instance_name).items()
                  if cell.directions.get(bit) == "input"}
        return next_state(inputs, self.mask) ^ (self.mask if inverted else 0)


# a register's clock as its root port and the enables of the clock gates on the way, so that clones of a gate agree
def clock_key(design, simulation, instance_name, pin="CLK"):
    root = clock_root(design, instance_name, pin)
    kind, name = root.split(" ", 1)
    if kind != "clock_gate":
        return root
    cell = design.cells[design.netlist.instances[name].cell]
    enable = 0
    for gate_pin in cell.inputs:
        if gate_pin != "CLK":
            net = design.pin_net(name, gate_pin)
            enable |= simulation.value(net) if net else 0
    return (enable, clock_key(design, simulation, name, "CLK"))


# points whose function is compared: register inputs, clock gate enables, box inputs and output ports
def compare_points(design, simulation, ignored_ports):
    points = {}
    for name, kind in design.kinds.items():
        instance = design.netlist.instances[name]
        if kind == "register":
            points[f"register {name}"] = simulation.register_input(name)
        elif kind == "clock_gate":
            cell = design.cells[instance.cell]
            value = 0
            for pin in cell.inputs:
                if pin != "CLK":
                    net = design.pin_net(name, pin)
                    value |= simulation.value(net) if net else 0
            points[f"clock_gate {name}"] = value
        elif kind == "box":
            directions = design.directions(instance)
            for bit, net in design.instance_pins(name).items():
                if directions.get(bit.split("[")[0]) == "input":
                    points[f"box {name}/{bit}"] = simulation.value(net)
    for port, direction in design.netlist.ports.items():
        if direction == "output" and port not in ignored_ports:
            for bit in design.netlist.bits(port):
                points[f"port {bit}"] = simulation.value(bit)
    return points


# nets that carry a clock, and nets whose value follows the held test inputs
def forward_nets(design, starts, through_logic):
    marked = set()
    stack = list(starts)
    while stack:
        net = stack.pop()
        if net in marked:
            continue
        marked.add(net)
        for instance_name, pin in design.loads.get(net, []):
            if instance_name == "port":
                continue
            if instance_name == "=":
                stack.append(pin)
                continue
            kind = design.kinds.get(instance_name)
            instance = design.netlist.instances[instance_name]
            if kind == "logic" and through_logic(instance):
                for bit, other in design.instance_pins(instance_name).items():
                    if design.cells[instance.cell].directions.get(bit) == "output":
                        stack.append(other)
            elif kind == "clock_gate" and pin == "CLK":
                for bit, other in design.instance_pins(instance_name).items():
                    if design.cells[instance.cell].directions.get(bit) == "output":
                        stack.append(other)
    return marked


def single_input(design):
    def accept(instance):
        return len(design.cells[instance.cell].inputs) == 1
    return accept


# the clock root of a register: a port or a clock gate, through buffers and inverters
def clock_root(design, instance_name, pin="CLK"):
    net = design.pin_net(instance_name, pin)
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        driver = design.drivers.get(net)
        if driver is None:
            return f"undriven {net}"
        source, bit = driver
        if source == "port":
            return f"port {bit}"
        if source == "=":
            net = bit
            continue
        kind = design.kinds.get(source)
        cell = design.cells.get(design.netlist.instances[source].cell)
        if kind == "clock_gate":
            return f"clock_gate {source}"
        if kind == "logic" and len(cell.inputs) == 1:
            net = design.pin_net(source, cell.inputs[0])
            continue
        return f"{kind} {source}"
    return "loop"


def smt_expression(node, names):
    kind = node[0]
    if kind == "var":
        return names[node[1]]
    if kind == "const":
        return "true" if node[1] else "false"
    if kind == "not":
        return f"(not {smt_expression(node[1], names)})"
    return f"({kind} {smt_expression(node[1], names)} {smt_expression(node[2], names)})"


class SmtCones:
    """Definitions of nets' cones in SMT-LIB, with the free values named as in Simulation."""

    def __init__(self, design, prefix, held, lines):
        self.design = design
        self.prefix = prefix
        self.held = held
        self.lines = lines
        self.defined = {}
        self.parsed = {}

    def function(self, cell_name, text):
        key = (cell_name, text)
        if key not in self.parsed:
            self.parsed[key] = parse_function(text)
        return self.parsed[key]

    def free(self, name):
        symbol = f"|f:{name}|"
        if symbol not in self.lines.free:
            self.lines.free.add(symbol)
            self.lines.append(f"(declare-const {symbol} Bool)")
        return symbol

    def symbol(self, net):
        return f"|{self.prefix}:{net}|"

    def inputs(self, net):
        design = self.design
        driver = design.drivers.get(net)
        if driver is None or net.startswith("1'b"):
            return []
        source, pin = driver
        if source == "=":
            return [] if pin.startswith("1'b") else [pin]
        if source == "port" or design.kinds.get(source) != "logic":
            return []
        cell = design.cells[design.netlist.instances[source].cell]
        return [other for bit, other in design.instance_pins(source).items()
                if cell.directions.get(bit) == "input" and not other.startswith("1'b")]

    def expression(self, net):
        if net == "1'b1":
            return "true"
        if net.startswith("1'b"):
            return "false"
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.defined:
                stack.pop()
                continue
            missing = [other for other in self.inputs(current) if other not in self.defined]
            if missing:
                stack.extend(missing)
                continue
            self.defined[current] = self.define(current)
            stack.pop()
        return self.defined[net]

    def pin_expression(self, net):
        if net == "1'b1":
            return "true"
        if net.startswith("1'b"):
            return "false"
        return self.defined[net]

    def define(self, net):
        design = self.design
        driver = design.drivers.get(net)
        if driver is None:
            body = "false"
        else:
            source, pin = driver
            if source == "port":
                body = ("true" if self.held[net] else "false") if net in self.held else self.free(f"port:{net}")
            elif source == "=":
                body = self.pin_expression(pin)
            else:
                instance = design.netlist.instances[source]
                kind = design.kinds[source]
                cell = design.cells.get(instance.cell)
                if kind == "logic":
                    pins = design.instance_pins(source)
                    function = self.function(instance.cell, cell.functions[pin])
                    body = smt_expression(function, {name: self.pin_expression(pins[name])
                                                     for name in function_inputs(function)})
                elif kind == "register":
                    state = self.free(f"register:{source}")
                    inverted = register_inverted(cell)
                    variables = {cell.state[0]: f"(not {state})" if inverted else state}
                    if len(cell.state) > 1:
                        variables[cell.state[1]] = f"(not {variables[cell.state[0]]})"
                    body = smt_expression(self.function(instance.cell, cell.functions[pin]), variables)
                elif kind == "clock_gate":
                    body = self.free(f"clock:{source}")
                else:
                    body = self.free(f"box:{source}/{pin}")
        symbol = self.symbol(net)
        self.lines.append(f"(define-fun {symbol} () Bool {body})")
        return symbol

    def register_input(self, instance_name):
        design = self.design
        instance = design.netlist.instances[instance_name]
        cell = design.cells[instance.cell]
        pins = design.instance_pins(instance_name)
        names = {}
        for bit, net in pins.items():
            if cell.directions.get(bit) == "input":
                self.expression(net)
                names[bit] = self.pin_expression(net)
        body = smt_expression(self.function(instance.cell, cell.next_state), names)
        return f"(not {body})" if register_inverted(cell) else body


def register_inverted(cell):
    probe = {pin: 0 for pin in cell.inputs}
    probe["D"] = 1
    return not compile_function(parse_function(cell.next_state))(probe, 1)


class SmtLines(list):
    def __init__(self):
        super().__init__()
        self.free = set()


# each pair is proved equal, shown to differ or left unknown within the time limit
def prove_equal(lines, pairs, solver, path):
    with open(path, "w") as out:
        out.write("(set-option :produce-models false)\n")
        out.write("\n".join(lines) + "\n")
        for left, right in pairs:
            out.write(f"(push 1)\n(assert (distinct {left} {right}))\n(check-sat)\n(pop 1)\n")
    result = subprocess.run([solver, "-smt2", path], capture_output=True, text=True)
    answers = result.stdout.split()
    if len(answers) != len(pairs) or any(answer not in ("sat", "unsat", "unknown") for answer in answers):
        raise NetlistError(f"{solver} gave no answer for every check of {path}: {result.stdout[-300:]}"
                           f"{result.stderr[-300:]}")
    return [{"sat": "differ", "unsat": "equal", "unknown": "unknown"}[answer] for answer in answers]
