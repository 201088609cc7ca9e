#!/usr/bin/env python3
import argparse
import ast
import operator
import re
import sys
from collections import Counter
from pathlib import Path


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            index, scan_in, scan_out, clock, length = words[1:6]
            chains.append({"index": int(index), "in": scan_in, "out": scan_out, "clock": clock,
                           "length": int(length), "flops": []})
        elif chains and len(words) == 2:
            chains[-1]["flops"].append((words[0].replace("\\", ""), words[1]))
        else:
            sys.exit(f"{path}: cannot read line: {line}")
    if not chains:
        sys.exit(f"{path}: no chains")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            sys.exit(f"{path}: chain {chain['index']} lists {len(chain['flops'])} flops, its header says {chain['length']}")
    return chains


def split_bit(port):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
    if not match:
        sys.exit(f"scan port {port} is not a bit of a bus")
    return match.group(1), int(match.group(2))


# cell models, with their kind when they are a plain buffer or inverter
def read_models(paths):
    models = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^\s*endmodule", text, re.S | re.M):
            name, body = match.group(1), match.group(3)
            pins = {"input": [], "output": []}
            for declaration in re.finditer(r"^\s*(input|output)\s+(?:reg\s+|wire\s+|logic\s+)?(?:\[[^]]*\]\s*)?([\w\s,]+);",
                                           body, re.M):
                pins[declaration.group(1)] += [pin.strip() for pin in declaration.group(2).split(",")]
            function = re.sub(r"\bspecify\b.*?\bendspecify\b", "", body, flags=re.S)
            gates = re.findall(r"^\s*(buf|not|and|or|nand|nor|xor|xnor)\s*\(([^)]*)\)\s*;", function, re.M)
            kind = None
            if len(gates) == 1 and len(pins["input"]) == 1 and len(pins["output"]) == 1:
                gate, arguments = gates[0]
                if [word.strip() for word in arguments.split(",")] == pins["output"] + pins["input"]:
                    kind = {"buf": "buffer", "not": "inverter"}.get(gate)
            models[name] = {"inputs": pins["input"], "outputs": set(pins["output"]), "kind": kind}
    return models


def model_name(cell, models):
    if cell in models:
        return cell
    variant = re.sub(r"_ASAP7_75t_(L|SL|R)$", "_ASAP7_75t_R", cell)
    return variant if variant in models else None


# CELL NAME ( .PIN(NET), ... )
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
NET_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)\s*(\[\d+\])?|(\d*)'[bBdDhH][0-9a-fA-FxXzZ_]+|([{},])")


def instance_name(text):
    return text[1:] if text.startswith("\\") else text


# bits of a connection, lowest first, with None for a constant
def net_bits(expression, widths):
    bits = []
    for match in NET_TOKEN.finditer(expression):
        escaped, name, index, constant_width, punctuation = match.groups()
        if punctuation:
            continue
        if escaped:
            bits.append(escaped)
        elif name and (index or widths.get(name, 1) == 1):
            bits.append(name + (index or ""))
        elif name:
            bits += [f"{name}[{bit}]" for bit in reversed(range(widths[name]))]
        else:
            bits += [None] * int(constant_width or 1)
    return list(reversed(bits))


def read_modules(text):
    modules = {}
    for chunk in re.split(r"\bendmodule\b", text):
        header = re.search(r"^\s*module\s+(\w+)", chunk, re.M)
        if not header:
            continue
        module = {"name": header.group(1), "ports": {}, "widths": {}, "instances": {}, "assigns": {}}
        statements = chunk[header.start():].split(";")
        for statement in statements[1:]:
            declaration = re.match(r"\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.S)
            if declaration:
                kind, high, low, names = declaration.groups()
                width = int(high) - int(low) + 1 if high else 1
                for name in (instance_name(word.strip()) for word in names.split(",")):
                    module["widths"][name] = width
                    if kind != "wire":
                        module["ports"][name] = kind
                continue
            assign = re.match(r"\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", statement, re.S)
            if assign:
                for left, right in zip(net_bits(assign.group(1), module["widths"]),
                                       net_bits(assign.group(2), module["widths"])):
                    module["assigns"][left] = right
                continue
            match = INSTANCE.match(statement)
            if match:
                module["instances"][instance_name(match.group(2))] = (match.group(1), {
                    pin: net_bits(net, module["widths"]) for pin, net in CONNECTION.findall(match.group(3))})
        modules[module["name"]] = module
    return modules


class Tracer:
    def __init__(self, module, models, modules):
        self.module = module
        self.models = models
        self.drivers = {}
        for name, (cell, connections) in module["instances"].items():
            if cell in modules:
                outputs = {port for port, kind in modules[cell]["ports"].items() if kind == "output"}
            else:
                model = model_name(cell, models)
                outputs = models[model]["outputs"] if model else set()
            for pin, bits in connections.items():
                if pin in outputs:
                    for bit in bits:
                        if bit is not None:
                            self.drivers[bit] = (name, pin)

    # inverters passed on the way back to the wire's source
    def inverters(self, net):
        count = 0
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            if net in self.module["assigns"]:
                net = self.module["assigns"][net]
                continue
            if net not in self.drivers:
                break
            name, _ = self.drivers[net]
            cell, connections = self.module["instances"][name]
            model = model_name(cell, self.models)
            kind = self.models[model]["kind"] if model else None
            if kind is None:
                break
            count += kind == "inverter"
            net = connections[self.models[model]["inputs"][0]][0]
        return count

    def pin(self, instance, pin, bit=0):
        if instance not in self.module["instances"]:
            sys.exit(f"{self.module['name']}: no instance {instance}")
        connections = self.module["instances"][instance][1]
        if pin not in connections or len(connections[pin]) <= bit:
            sys.exit(f"{self.module['name']}: {instance} has no connection on {pin}[{bit}]")
        return connections[pin][bit]

    def cell(self, instance):
        return self.module["instances"][instance][0]


# flops that drive QN alone, and inverters on the wires
def chain_inversions(chain, tracer, models):
    flops = wires = 0
    for flop, _ in chain["flops"]:
        cell = tracer.cell(flop) if flop in tracer.module["instances"] else None
        model = model_name(cell, models) if cell else None
        if not model:
            sys.exit(f"{tracer.module['name']}: flop {flop} of chain {chain['index']} is missing or has no model")
        if models[model]["outputs"] == {"QN"}:
            flops += 1
        elif models[model]["outputs"] != {"Q"}:
            sys.exit(f"{cell} drives {sorted(models[model]['outputs'])}, neither Q nor QN alone")
        wires += tracer.inverters(tracer.pin(flop, "SI"))
    return flops, wires + tracer.inverters(chain["out"])


OPERATORS = {ast.Add: operator.add, ast.Sub: operator.sub, ast.Mult: operator.mul, ast.FloorDiv: operator.floordiv}


def evaluate(expression, constants):
    def value(node):
        if isinstance(node, ast.Constant) and isinstance(node.value, int):
            return node.value
        if isinstance(node, ast.Name) and node.id in constants:
            return constants[node.id]
        if isinstance(node, ast.BinOp) and type(node.op) in OPERATORS:
            return OPERATORS[type(node.op)](value(node.left), value(node.right))
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.USub):
            return -value(node.operand)
        raise ValueError(f"cannot evaluate {expression}")
    try:
        return value(ast.parse(expression.replace("/", "//").strip(), mode="eval").body)
    except SyntaxError as error:
        raise ValueError(f"cannot evaluate {expression}") from error


def read_constants(path):
    constants = {}
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", Path(path).read_text()):
        try:
            constants[name] = evaluate(expression, constants)
        except ValueError:
            pass
    return constants


def enclosed(text, start):
    depth = 0
    for position in range(start, len(text)):
        depth += {"(": 1, ")": -1}.get(text[position], 0)
        if depth == 0:
            return text[start + 1:position]
    sys.exit("unbalanced parentheses in the rtl")


def read_rtl_instances(path, block):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    instances = []
    for match in re.finditer(rf"^\s*{block}\s+(\w+)\s*\(", text, re.M):
        body = enclosed(text, match.end() - 1)
        connections = {pin.group(1): enclosed(body, pin.end() - 1).strip()
                       for pin in re.finditer(r"\.(\w+)\s*\(", body)}
        instances.append((match.group(1), connections))
    if not instances:
        sys.exit(f"{path}: no instance of {block}")
    return instances


# scan_in[BASE +: WIDTH] or scan_in[HIGH:LOW]
def port_slice(connection, constants):
    match = re.fullmatch(r"(\w+)\s*\[(.+?)\+:(.+)\]", connection, re.S)
    if match:
        return match.group(1), evaluate(match.group(2), constants), evaluate(match.group(3), constants)
    match = re.fullmatch(r"(\w+)\s*\[([^:]+):([^:]+)\]", connection, re.S)
    if match:
        high, low = evaluate(match.group(2), constants), evaluate(match.group(3), constants)
        return match.group(1), low, high - low + 1
    sys.exit(f"cannot read the scan connection {connection}")


# one set of the block's chains for each instance in the rtl
def block_chains(options, top_tracer, block, models):
    top = top_tracer.module
    constants = read_constants(options.package)
    chains = read_chains(options.block_chains)
    tracer = Tracer(block, models, {})

    counts = [chain_inversions(chain, tracer, models) for chain in chains]
    inside = [flops + wires for flops, wires in counts]
    print(f"{block['name']}: {len(chains)} chains, {sum(wires for _, wires in counts)} inverters on their wires")

    derived = []
    wire_inverters = 0
    for instance, connections in read_rtl_instances(options.rtl, block["name"]):
        if top["instances"].get(instance, ("",))[0] != block["name"]:
            sys.exit(f"{top['name']}: {instance} is not an instance of {block['name']} in the netlist")
        for chain, inversions in zip(chains, inside):
            (in_bus, in_bit), (out_bus, out_bit) = split_bit(chain["in"]), split_bit(chain["out"])
            top_in, in_base, in_width = port_slice(connections.get(in_bus, ""), constants)
            top_out, out_base, out_width = port_slice(connections.get(out_bus, ""), constants)
            for bus, width in ((in_bus, in_width), (out_bus, out_width)):
                if width != block["widths"].get(bus):
                    sys.exit(f"{instance}: {bus} is {width} bits in the rtl, {block['widths'].get(bus)} in the netlist")
            clock = connections.get(chain["clock"], "")
            if top["ports"].get(clock) != "input":
                sys.exit(f"{instance}: {chain['clock']} is driven by '{clock}', not by an input of {top['name']}")
            scan_in = f"{top_in}[{in_base + in_bit}]"
            scan_out = f"{top_out}[{out_base + out_bit}]"
            outside = (top_tracer.inverters(top_tracer.pin(instance, in_bus, in_bit))
                       + top_tracer.inverters(scan_out))
            wire_inverters += outside
            derived.append({"in": scan_in, "out": scan_out, "clock": clock, "length": chain["length"],
                            "inversions": inversions + outside, "name": f"{instance} chain {chain['index']}"})
    print(f"{top['name']}: {wire_inverters} inverters on the wires to and from the {block['name']} chains")
    return derived


def swap_scan_inputs(statements, first, second):
    found = {}
    for position, statement in enumerate(statements):
        match = INSTANCE.match(statement)
        if match and instance_name(match.group(2)) in (first, second):
            nets = dict(CONNECTION.findall(match.group(3)))
            if "SI" not in nets:
                sys.exit(f"fault: {instance_name(match.group(2))} has no SI connection")
            found[instance_name(match.group(2))] = (position, nets["SI"])
    if len(found) != 2:
        sys.exit(f"fault: found {sorted(found)} of {first} and {second} in the netlist")
    for name, other in ((first, second), (second, first)):
        position, _ = found[name]
        statements[position] = re.sub(r"\.SI\s*\(\s*[^()]*?\s*\)", lambda _: f".SI({found[other][1]})",
                                      statements[position])
    print(f"fault: scan inputs of {first} ({found[first][1]}) and {second} ({found[second][1]}) swapped")


# the kit has models for its RVT cells alone, so LVT and SLVT cells run on
# the RVT model of the same function
def rvt_copy(text, models, defined, renamed):
    statements = text.split(";")
    for position, statement in enumerate(statements):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in models or match.group(1) in defined or match.group(1) == "module":
            continue
        cell = match.group(1)
        variant = re.sub(r"_ASAP7_75t_(L|SL|R)$", "_ASAP7_75t_R", cell)
        if variant not in models:
            continue
        renamed[cell] = variant
        statements[position] = statement.replace(cell, variant, 1)
    return statements


def check_ports(chains, module):
    for side in ("in", "out"):
        bits = Counter()
        for chain in chains:
            bus, bit = split_bit(chain[side])
            bits[(bus, bit)] += 1
        for bus in sorted({bus for bus, _ in bits}):
            width = module["widths"].get(bus)
            if module["ports"].get(bus) != ("input" if side == "in" else "output"):
                sys.exit(f"{module['name']}: {bus} is not an {'input' if side == 'in' else 'output'} port")
            missing = [bit for bit in range(width) if (bus, bit) not in bits]
            doubled = [bit for bit in range(width) if bits[(bus, bit)] > 1]
            outside = [bit for (name, bit) in bits if name == bus and bit >= width]
            if missing or doubled or outside:
                sys.exit(f"{module['name']}: {bus} bits without a chain {missing}, with more than one {doubled}, "
                         f"beyond the port {outside}")


def main():
    parser = argparse.ArgumentParser(description="Write the netlist copy, chain table and source list of the scan shift bench.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chains of the netlist's own flops")
    parser.add_argument("--block", help="netlist of a block that the netlist instantiates")
    parser.add_argument("--block-chains", help="chains of the block, at its own ports")
    parser.add_argument("--rtl", help="the top's rtl, whose instances of the block give the scan port mapping")
    parser.add_argument("--package", help="package with the constants that the mapping uses")
    parser.add_argument("--models", nargs="+", required=True, help="cell models, compiled as libraries")
    parser.add_argument("--sources", nargs="*", default=[], help="further sources, such as macro models")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--swap", action="store_true", help="swap two scan inputs in the copy")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    if options.block and not (options.block_chains and options.rtl and options.package):
        parser.error("--block needs --block-chains, --rtl and --package")

    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    models = read_models(options.models)

    text = Path(options.netlist).read_text()
    modules = read_modules(text)
    if not modules:
        sys.exit(f"{options.netlist}: no module")
    top = next(iter(modules.values()))
    block_text = Path(options.block).read_text() if options.block else ""
    block_modules = read_modules(block_text)
    if options.block and not block_modules:
        sys.exit(f"{options.block}: no module")

    chains = read_chains(options.chains)
    tracer = Tracer(top, models, block_modules)
    own_wires = 0
    for chain in chains:
        flops, wires = chain_inversions(chain, tracer, models)
        chain["inversions"] = flops + wires
        chain["name"] = f"{top['name']} chain {chain['index']}"
        own_wires += wires
    print(f"{top['name']}: {len(chains)} chains, {own_wires} inverters on their wires")
    if options.block:
        chains += block_chains(options, tracer, next(iter(block_modules.values())), models)
    check_ports(chains, top)

    renamed = {}
    defined = set(modules) | set(block_modules)
    statements = rvt_copy(text, models, defined, renamed)
    block_statements = rvt_copy(block_text, models, defined, renamed)
    if renamed:
        print(f"cells run on the model of their RVT variant: {len(renamed)} kinds")

    # the two flops are taken from the netlist's own chains, so the swap stays inside its module
    if options.swap:
        own = [chain for chain in chains if chain.get("flops")]
        first = own[0]["flops"][min(10, own[0]["length"] - 1)][0]
        other = own[1] if len(own) > 1 else own[0]
        second = other["flops"][min(20, other["length"] - 1)][0]
        swap_scan_inputs(statements, first, second)
    (out / "netlist.v").write_text("\n".join(";".join(part) for part in (block_statements, statements) if any(part)))

    clocks = sorted({chain["clock"] for chain in chains})
    in_bus = {split_bit(chain["in"])[0] for chain in chains}
    out_bus = {split_bit(chain["out"])[0] for chain in chains}
    if len(in_bus) != 1 or len(out_bus) != 1:
        sys.exit(f"scan ports on more than one bus: {sorted(in_bus)} {sorted(out_bus)}")
    in_width = max(split_bit(chain["in"])[1] for chain in chains) + 1
    out_width = max(split_bit(chain["out"])[1] for chain in chains) + 1

    def table(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    (out / "scan_shift_chains.svh").write_text("\n".join([
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int CLOCKS = {len(clocks)};",
        f"localparam int IN_WIDTH = {in_width};",
        f"localparam int OUT_WIDTH = {out_width};",
        f"localparam int LENGTH [CHAINS] = {table(chain['length'] for chain in chains)};",
        f"localparam int INVERSIONS [CHAINS] = {table(chain['inversions'] for chain in chains)};",
        f"localparam int CLOCK_OF [CHAINS] = {table(clocks.index(chain['clock']) for chain in chains)};",
        f"localparam int IN_BIT [CHAINS] = {table(split_bit(chain['in'])[1] for chain in chains)};",
        f"localparam int OUT_BIT [CHAINS] = {table(split_bit(chain['out'])[1] for chain in chains)};",
        f"localparam string CLOCK_NAME [CLOCKS] = {table(chr(34) + clock + chr(34) for clock in clocks)};",
        "",
    ]))

    # chain numbers in the simulator's log are rows of this table
    with open(out / "chain_table.txt", "w") as listing:
        listing.write("# chain SCAN_IN SCAN_OUT CLOCK LENGTH INVERSIONS SOURCE\n")
        for index, chain in enumerate(chains):
            listing.write(f"{index} {chain['in']} {chain['out']} {chain['clock']} {chain['length']} "
                          f"{chain['inversions']} {chain['name']}\n")

    connections = [f".{clock}(clocks[{index}])" for index, clock in enumerate(clocks)]
    connections += [f".{options.scan_enable}(scan_en)", f".{in_bus.pop()}(scan_in)", f".{out_bus.pop()}(scan_out)"]
    (out / "scan_shift_dut.svh").write_text(
        f"{top['name']} dut (\n  " + ",\n  ".join(connections) + "\n);\n")

    with open(out / "sources.f", "w") as sources:
        for model in options.models:
            sources.write(f"-v {Path(model).resolve()}\n")
        for source in options.sources:
            sources.write(f"{Path(source).resolve()}\n")
        sources.write(f"{(out / 'netlist.v').resolve()}\n")
        sources.write(f"+incdir+{out.resolve()}\n")

    longest = max(chain["length"] for chain in chains)
    print(f"{len(chains)} chains on {', '.join(clocks)}, longest {longest}, "
          f"{sum(chain['length'] for chain in chains)} flops")


if __name__ == "__main__":
    main()
