#!/usr/bin/env python3
"""Netlist copy, chain table and source list for tests/cases/scan_shift_tb.sv."""

import argparse
import re
import sys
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


# module name -> output pins, from the cell models
def read_models(paths):
    outputs = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^\s*endmodule", text, re.S | re.M):
            name, body = match.group(1), match.group(3)
            pins = set()
            for declaration in re.finditer(r"^\s*output\s+(?:reg\s+|wire\s+|logic\s+)?(?:\[[^]]*\]\s*)?([\w\s,]+);", body, re.M):
                pins.update(pin.strip() for pin in declaration.group(1).split(","))
            outputs[name] = pins
    return outputs


# a netlist statement is an instance when it reads CELL NAME ( .PIN(NET), ... )
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def instance_name(text):
    return text[1:] if text.startswith("\\") else text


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell models, compiled as libraries")
    parser.add_argument("--sources", nargs="*", default=[], help="further sources, such as macro models")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--swap", action="store_true", help="swap two scan inputs in the copy")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    chains = read_chains(options.chains)
    models = read_models(options.models)

    # The kit models its RVT cells alone. LVT and SLVT cells have the same function, so they
    # run on the RVT model in the copy.
    text = Path(options.netlist).read_text()
    top = re.search(r"^\s*module\s+(\w+)", text, re.M)
    if not top:
        sys.exit(f"{options.netlist}: no module")
    statements = text.split(";")
    renamed = {}
    defined = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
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
    if renamed:
        print(f"cells run on the model of their RVT variant: {len(renamed)} kinds")

    if options.swap:
        first = chains[0]["flops"][min(10, chains[0]["length"] - 1)][0]
        other = chains[1] if len(chains) > 1 else chains[0]
        second = other["flops"][min(20, other["length"] - 1)][0]
        swap_scan_inputs(statements, first, second)
    (out / "netlist.v").write_text(";".join(statements))

    # inversions: a stage inverts when its cell drives QN alone
    inversions = []
    for chain in chains:
        count = 0
        for flop, cell in chain["flops"]:
            cell = renamed.get(cell, re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell))
            if cell not in models:
                sys.exit(f"no model of {cell}, the cell of {flop}")
            pins = models[cell]
            if pins == {"QN"}:
                count += 1
            elif pins != {"Q"}:
                sys.exit(f"{cell} drives {sorted(pins)}, neither Q nor QN alone")
        inversions.append(count)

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
        f"localparam int INVERSIONS [CHAINS] = {table(inversions)};",
        f"localparam int CLOCK_OF [CHAINS] = {table(clocks.index(chain['clock']) for chain in chains)};",
        f"localparam int IN_BIT [CHAINS] = {table(split_bit(chain['in'])[1] for chain in chains)};",
        f"localparam int OUT_BIT [CHAINS] = {table(split_bit(chain['out'])[1] for chain in chains)};",
        f"localparam string CLOCK_NAME [CLOCKS] = {table(chr(34) + clock + chr(34) for clock in clocks)};",
        "",
    ]))

    connections = [f".{clock}(clocks[{index}])" for index, clock in enumerate(clocks)]
    connections += [f".{options.scan_enable}(scan_en)", f".{in_bus.pop()}(scan_in)", f".{out_bus.pop()}(scan_out)"]
    (out / "scan_shift_dut.svh").write_text(
        f"{top.group(1)} dut (\n  " + ",\n  ".join(connections) + "\n);\n")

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
