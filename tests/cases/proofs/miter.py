#!/usr/bin/env python3
import argparse
import json
import re
import sys

REGISTERS = {"$dff"}
UNSUPPORTED = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffe", "$dffsr", "$dffsre", "$sdff", "$sdffe", "$sdffce",
               "$ff", "$mem", "$mem_v2", "$memrd", "$memrd_v2", "$memwr", "$memwr_v2", "$meminit", "$meminit_v2",
               "$sr", "$adlatch", "$dlatchsr"}


def fail(message):
    print(f"miter: {message}", file=sys.stderr)
    sys.exit(1)


def number(value):
    return int(value, 2) if isinstance(value, str) else int(value)


def parameter(value):
    return format(value, "032b")


class Module:
    def __init__(self, name, body):
        self.name = name
        self.ports = body["ports"]
        self.cells = body["cells"]
        self.netnames = body["netnames"]
        self.driver = {}
        for cell_name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(pin) == "output":
                    for index, bit in enumerate(bits):
                        if not isinstance(bit, str):
                            self.driver[bit] = (cell_name, pin, index)

    def driven_by(self, bits, kind, pin):
        owners = {self.driver.get(bit, (None, None, None))[:2] for bit in bits}
        if len(owners) != 1:
            return None
        cell_name, driven_pin = owners.pop()
        if cell_name is None or driven_pin != pin or self.cells[cell_name]["type"] != kind:
            return None
        return cell_name


# The gate's latch is open while the clock is low, so at a rising edge it holds the enable of the cycle that ends
# there. A register behind the gate therefore loads exactly when that enable is high, which the miter models as an
# enable on the ungated clock. This is exact for a single clock without delays.
def ungate(module, clock):
    clock_bits = module.ports[clock]["bits"]
    latches = {name for name, cell in module.cells.items() if cell["type"] == "$dlatch"}
    gates = {}
    for name in latches:
        cell = module.cells[name]
        if number(cell["parameters"]["EN_POLARITY"]) != 0 or cell["connections"]["EN"] != clock_bits:
            fail(f"{module.name}: latch {name} is not the latch of a clock gate on {clock}")
    for name, cell in module.cells.items():
        if cell["type"] != "$and" or len(cell["connections"]["Y"]) != 1:
            continue
        inputs = [cell["connections"]["A"], cell["connections"]["B"]]
        if clock_bits not in inputs:
            continue
        other = inputs[1 - inputs.index(clock_bits)]
        latch = module.driven_by(other, "$dlatch", "Q")
        if latch:
            gates[cell["connections"]["Y"][0]] = (name, latch)

    # a gated clock may reach clock pins alone
    for name, cell in module.cells.items():
        for pin, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(pin) == "input" and set(bits) & set(gates):
                if cell["type"] not in REGISTERS or pin != "CLK":
                    fail(f"{module.name}: a gated clock reaches pin {pin} of {name}")

    used_gates = set()
    next_bit = max([bit for cell in module.cells.values() for bits in cell["connections"].values() for bit in bits
                    if not isinstance(bit, str)] + [1]) + 1
    for name, cell in list(module.cells.items()):
        if cell["type"] not in REGISTERS:
            continue
        clock_pin = cell["connections"]["CLK"]
        if number(cell["parameters"]["CLK_POLARITY"]) != 1:
            fail(f"{module.name}: register {name} takes the falling edge")
        if clock_pin == clock_bits:
            continue
        if len(clock_pin) != 1 or clock_pin[0] not in gates:
            fail(f"{module.name}: register {name} has a clock that is neither {clock} nor a clock gate's")
        and_name, latch = gates[clock_pin[0]]
        used_gates.add((and_name, latch))
        enable = module.cells[latch]["connections"]["D"]
        width = len(cell["connections"]["Q"])
        loaded = list(range(next_bit, next_bit + width))
        next_bit += width
        module.cells[f"$ungated${name}"] = {
            "hide_name": 1, "type": "$mux", "attributes": {},
            "parameters": {"WIDTH": parameter(width)},
            "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
            "connections": {"A": cell["connections"]["Q"], "B": cell["connections"]["D"], "S": enable, "Y": loaded},
        }
        cell["connections"]["D"] = loaded
        cell["connections"]["CLK"] = clock_bits

    for and_name, latch in used_gates:
        del module.cells[and_name]
        del module.cells[latch]
    left = latches - {latch for _, latch in used_gates}
    if left:
        fail(f"{module.name}: latches that clock no register: {' '.join(sorted(left))}")
    return len(used_gates)


class Miter:
    def __init__(self):
        self.next_bit = 2
        self.ports = {}
        self.cells = {}
        self.netnames = {}

    def fresh(self, width):
        bits = list(range(self.next_bit, self.next_bit + width))
        self.next_bit += width
        return bits

    def add(self, name, kind, connections, directions, parameters=None):
        self.cells[name] = {"hide_name": 1, "type": kind, "parameters": parameters or {}, "attributes": {},
                            "port_directions": directions, "connections": connections}

    def net(self, name, bits, keep=False):
        attributes = {"keep": parameter(1)} if keep else {}
        self.netnames[name] = {"hide_name": 0, "bits": bits, "attributes": attributes}

    def masked(self, name, bits, condition):
        # bits of one part kept only while its condition bit is high
        kept = []
        for index, (low, step) in enumerate(slices(len(bits), len(condition), name)):
            y = self.fresh(step)
            self.add(f"$masked${name}${index}", "$and",
                     {"A": bits[low:low + step], "B": [condition[index]] * step, "Y": y},
                     {"A": "input", "B": "input", "Y": "output"},
                     {"A_SIGNED": parameter(0), "B_SIGNED": parameter(0), "A_WIDTH": parameter(step),
                      "B_WIDTH": parameter(step), "Y_WIDTH": parameter(step)})
            kept += y
        return kept

    def compare(self, kind, name, a, b):
        y = self.fresh(1)
        self.add(name, kind, {"A": a, "B": b, "Y": y}, {"A": "input", "B": "input", "Y": "output"},
                 {"A_SIGNED": parameter(0), "B_SIGNED": parameter(0), "A_WIDTH": parameter(len(a)),
                  "B_WIDTH": parameter(len(b)), "Y_WIDTH": parameter(1)})
        return y


def port_name(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


def copy(miter, module, prefix, shared, boxes, box_outputs, box_inputs):
    bit_map = {}

    def remap(bits):
        result = []
        for bit in bits:
            if isinstance(bit, str):
                result.append(bit)
                continue
            if bit not in bit_map:
                bit_map[bit] = miter.fresh(1)[0]
            result.append(bit_map[bit])
        return result

    for name, port in module.ports.items():
        if port["direction"] == "input":
            for bit, target in zip(port["bits"], shared[name]):
                if isinstance(bit, str):
                    fail(f"{prefix}: input {name} is tied")
                bit_map[bit] = target

    for name, cell in module.cells.items():
        if cell["type"] not in boxes:
            continue
        for pin, bits in cell["connections"].items():
            direction = cell["port_directions"].get(pin)
            if direction == "output":
                for bit, target in zip(bits, box_outputs[f"{name}.{pin}"]):
                    if not isinstance(bit, str):
                        bit_map[bit] = target
            elif direction == "input":
                box_inputs.setdefault(f"{name}.{pin}", {})[prefix] = remap(bits)
            else:
                fail(f"{prefix}: pin {pin} of box {name} has no direction")

    # a register is known by the wire it drives, else by its name without the running number
    wire_of = {}
    for name, net in module.netnames.items():
        if not name.startswith("$"):
            wire_of.setdefault(tuple(net["bits"]), name)

    registers = {}
    for name, cell in module.cells.items():
        kind = cell["type"]
        if kind in boxes:
            continue
        if kind in UNSUPPORTED or not kind.startswith("$"):
            fail(f"{prefix}: cell {name} of type {kind} is not handled; flatten and map memories first")
        connections = {pin: remap(bits) for pin, bits in cell["connections"].items()}
        if kind in REGISTERS:
            key = wire_of.get(tuple(cell["connections"]["Q"]), re.sub(r"\$\d+$", "", name))
            if not key or key in registers:
                fail(f"{prefix}: register {name} has no name of its own")
            registers[key] = (f"{prefix}.{name}", connections)
        copied = dict(cell)
        copied["connections"] = connections
        copied["hide_name"] = 1
        miter.cells[f"{prefix}.{name}"] = copied

    for name, net in module.netnames.items():
        miter.netnames[f"{prefix}.{name}"] = {"hide_name": 1 if name.startswith("$") else 0,
                                              "bits": remap(net["bits"]), "attributes": {}}

    outputs = {name: remap(port["bits"]) for name, port in module.ports.items() if port["direction"] == "output"}
    return registers, outputs


# In the first step every register of both copies shows one free value that the two share, so both start in the same
# arbitrary state. A shared value, rather than an assumption that the two are equal, lets the solver merge the copies.
def power_up(miter, gold_registers, mutant_registers):
    if set(gold_registers) != set(mutant_registers):
        names = sorted(set(gold_registers) ^ set(mutant_registers))
        fail(f"registers differ between the copies: {' '.join(names[:10])}")
    first = miter.fresh(1)
    miter.add("$first", "$initstate", {"Y": first}, {"Y": "output"})
    bits = 0
    for key in sorted(gold_registers):
        width = len(gold_registers[key][1]["Q"])
        if len(mutant_registers[key][1]["Q"]) != width:
            fail(f"register {key} differs in width between the copies")
        start = miter.fresh(width)
        miter.add(f"$start${key}", "$anyseq", {"Y": start}, {"Y": "output"}, {"WIDTH": parameter(width)})
        for cell_name, connections in (gold_registers[key], mutant_registers[key]):
            shown = connections["Q"]
            held = miter.fresh(width)
            miter.cells[cell_name]["connections"]["Q"] = held
            miter.add(f"$shown${cell_name}", "$mux", {"A": held, "B": start, "S": first, "Y": shown},
                      {"A": "input", "B": "input", "S": "input", "Y": "output"}, {"WIDTH": parameter(width)})
        bits += width
    return len(gold_registers), bits


def slices(width, parts, what):
    if width % parts:
        fail(f"{what}: {width} bits do not split into {parts} equal parts")
    step = width // parts
    return [(index * step, step) for index in range(parts)]


def write_harness(path, ports, clock, reset, reset_cycles, constants, splits):
    inputs = [(name, len(port["bits"])) for name, port in ports.items() if port["direction"] == "input"]

    def declared(width):
        return f"[{width - 1}:0] " if width > 1 else ""

    def held(spec):
        name, value = spec.split("=")
        widths = dict(inputs)
        if name not in widths:
            fail(f"no input {name}")
        return f"{name} == {widths[name]}'d{int(value)}"

    lines = ["module harness (", ",\n".join(f"  input logic {declared(width)}{name}" for name, width in inputs), ");",
             "", "  logic [7:0] cycles = 8'd0;", "  logic       equal;", "",
             f"  always_ff @(posedge {clock}) begin", "    if (cycles != 8'hff) cycles <= cycles + 8'd1;", "  end", "",
             "  miter u_miter (",
             ",\n".join([f"    .{name}({name})" for name, _ in inputs] + ["    .equal(equal)"]), "  );", "",
             "  // the reset for its minimum length, then every input free", "  always_comb begin"]
    if reset:
        lines.append(f"    if (cycles < 8'd{reset_cycles}) assume ({held(reset)});")
    for spec in constants:
        lines.append(f"    assume ({held(spec)});")
    widths = dict(inputs)
    for name, condition in splits:
        for index, (low, step) in enumerate(slices(widths[name], widths[condition], name)):
            part = f"[{low + step - 1}:{low}]"
            lines.append(f"    if ({condition}[{index}]) assume ({name}{part} == mutant_{name}{part});")
    lines += [f"    if (cycles >= 8'd{reset_cycles}) assert (equal);", "  end", "", "endmodule", ""]
    with open(path, "w") as harness:
        harness.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="miter of a unit and its mutant, for SBY")
    parser.add_argument("design", help="JSON file with both modules")
    parser.add_argument("miter", help="JSON file to write")
    parser.add_argument("harness", help="SystemVerilog harness to write")
    parser.add_argument("--gold", default="gold")
    parser.add_argument("--mutant", default="mutant")
    parser.add_argument("--box", action="append", default=[], help="module cut at its pins")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--reset", help="PORT=LEVEL, held from the first cycle on")
    parser.add_argument("--reset-cycles", type=int, default=2)
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE, held throughout")
    parser.add_argument("--split", action="append", default=[],
                        help="INPUT=CONDITION, an input of each copy's own, equal in every part whose condition is high")
    parser.add_argument("--mask", action="append", default=[],
                        help="OUTPUT=CONDITION, an output compared only in the parts whose condition is high")
    parser.add_argument("--box-mask", action="append", default=[],
                        help="PIN=PIN, a box input compared only while another pin of the same box is high")
    args = parser.parse_args()

    with open(args.design) as design:
        modules = json.load(design)["modules"]
    for name in (args.gold, args.mutant):
        if name not in modules:
            fail(f"no module {name} in {args.design}")
    gold = Module(args.gold, modules[args.gold])
    mutant = Module(args.mutant, modules[args.mutant])

    def interface(module):
        return {name: (port["direction"], len(port["bits"])) for name, port in module.ports.items()}

    if interface(gold) != interface(mutant):
        fail("the two modules have different ports")
    if args.clock not in gold.ports:
        fail(f"no clock input {args.clock}")
    gates = ungate(gold, args.clock)
    if ungate(mutant, args.clock) != gates:
        fail("the two modules have different clock gates")

    miter = Miter()

    # shared inputs and box outputs
    shared = {}
    for name, port in gold.ports.items():
        if port["direction"] == "input":
            shared[name] = miter.fresh(len(port["bits"]))
            miter.ports[name] = {"direction": "input", "bits": shared[name]}
            miter.net(name, shared[name])
        elif port["direction"] != "output":
            fail(f"port {name} is {port['direction']}")
    boxes = {name: cell["type"] for name, cell in gold.cells.items() if cell["type"] in args.box}
    if boxes != {name: cell["type"] for name, cell in mutant.cells.items() if cell["type"] in args.box}:
        fail("the two modules have different boxes")
    box_outputs = {}
    for name in sorted(boxes):
        cell = gold.cells[name]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "output":
                bits = miter.fresh(len(bits))
                box_outputs[f"{name}.{pin}"] = bits
                miter.ports[port_name(f"{name}.{pin}")] = {"direction": "input", "bits": bits}
                miter.net(f"{name}.{pin}", bits)

    splits = [spec.split("=") for spec in args.split]
    mutant_shared = dict(shared)
    for name, condition in splits:
        if gold.ports.get(name, {}).get("direction") != "input" or \
           gold.ports.get(condition, {}).get("direction") != "input":
            fail(f"--split {name}={condition} does not name two inputs")
        mutant_shared[name] = miter.fresh(len(shared[name]))
        miter.ports[f"mutant_{name}"] = {"direction": "input", "bits": mutant_shared[name]}
        miter.net(f"mutant_{name}", mutant_shared[name])

    box_inputs = {}
    gold_registers, gold_outputs = copy(miter, gold, "gold", shared, set(args.box), box_outputs, box_inputs)
    mutant_registers, mutant_outputs = copy(miter, mutant, "mutant", mutant_shared, set(args.box), box_outputs,
                                            box_inputs)
    registers, bits = power_up(miter, gold_registers, mutant_registers)

    # a masked output or pin takes its condition from the released copy, whose condition is compared as well
    masks = {}
    for spec in args.mask:
        name, condition = spec.split("=")
        if name not in gold_outputs or condition not in gold_outputs:
            fail(f"--mask {spec} does not name two outputs")
        masks[name] = gold_outputs[condition]
    for spec in args.box_mask:
        pin, condition = spec.split("=")
        found = [name for name in box_inputs if name.endswith(f".{pin}")]
        if not found:
            fail(f"--box-mask {spec}: no box has an input {pin}")
        for name in found:
            masks[name] = box_inputs[f"{name[:-len(pin)]}{condition}"]["gold"]

    # outputs and box pins, each with a flag of its own for the trace
    compared = [(name, gold_outputs[name], mutant_outputs[name]) for name in sorted(gold_outputs)]
    compared += [(name, pins["gold"], pins["mutant"]) for name, pins in sorted(box_inputs.items())]
    compared = [(name, miter.masked(f"{name}.gold", gold_bits, masks[name]),
                 miter.masked(f"{name}.mutant", mutant_bits, masks[name])) if name in masks
                else (name, gold_bits, mutant_bits) for name, gold_bits, mutant_bits in compared]
    for name, gold_bits, mutant_bits in compared:
        miter.net(f"differs.{name}", miter.compare("$ne", f"$differs${name}", gold_bits, mutant_bits), keep=True)
    equal = miter.compare("$eq", "$equal", [bit for _, bits, _ in compared for bit in bits],
                          [bit for _, _, bits in compared for bit in bits])
    miter.ports["equal"] = {"direction": "output", "bits": equal}
    miter.net("equal", equal)

    print(f"miter: {registers} registers of {bits} bits in each copy, {gates} clock gates, "
          f"{len(gold_outputs)} outputs and {len(box_inputs)} box pins compared, {len(masks)} of them masked")
    with open(args.miter, "w") as output:
        json.dump({"creator": "miter.py", "modules": {"miter": {
            "attributes": {}, "ports": miter.ports, "cells": miter.cells, "netnames": miter.netnames}}}, output)
    write_harness(args.harness, miter.ports, args.clock, args.reset, args.reset_cycles, args.constant, splits)


if __name__ == "__main__":
    main()
