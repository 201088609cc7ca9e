#!/usr/bin/env python3
import argparse
import fnmatch
import json
import os
import sys
import time
from collections import defaultdict
from itertools import combinations

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import (Design, NetlistError, Simulation, SmtCones, SmtLines, clock_key,  # noqa: E402
                         clock_root, compare_points, forward_nets, prove_equal,
                         function_inputs, parse_function, read_liberty, read_verilog, single_input,
                         verilog_expression)


def point_net(design, point):
    kind, name = point.split(" ", 1)
    if kind == "port":
        return name
    if kind == "register":
        return design.pin_net(name, "D")
    if kind == "clock_gate":
        return design.pin_net(name, "ENA")
    instance, pin = name.split("/", 1)
    return design.pin_net(instance, pin)


# the pin that takes the new function: a register's D, a box pin or an output port, moved back through buffers
# that serve it alone, so that hold buffers and port buffers stay in the path
def sink_pin(design, point):
    kind, name = point.split(" ", 1)
    if kind == "port":
        net = name
        sink = ("port", name)
    elif kind == "register":
        net = design.pin_net(name, "D")
        sink = (name, "D")
    elif kind == "clock_gate":
        net = design.pin_net(name, "ENA")
        sink = (name, "ENA")
    else:
        instance, pin = name.split("/", 1)
        net = design.pin_net(instance, pin)
        sink = (instance, pin)
    while True:
        while net is not None and design.drivers.get(net, ("", ""))[0] == "=":
            net = design.drivers[net][1]
        driver = design.drivers.get(net)
        if driver is None or driver[0] in ("port", "="):
            break
        instance = design.netlist.instances[driver[0]]
        cell = design.cells.get(instance.cell)
        if (design.kinds.get(driver[0]) != "logic" or len(cell.inputs) != 1
                or cell.functions.get(driver[1]) != cell.inputs[0] or len(design.loads[net]) != 1):
            break
        sink = (driver[0], cell.inputs[0])
        net = design.pin_net(driver[0], cell.inputs[0])
    return {"instance": sink[0], "pin": sink[1], "net": net}


def describe(entry):
    terms = [f"{'~' if inverted else ''}{net}" for net, inverted in entry["terms"]]
    if entry["form"] == "select":
        text = f"{terms[0]} ? {terms[1]} : old D"
    else:
        joined = f" {'&' if entry['join'] == 'and' else '|'} ".join(terms)
        joined = f"({joined})" if len(terms) > 1 else joined
        text = f"old D {'&' if entry['form'] == 'and' else '|'} {joined}"
    present = "no limit" if entry["present"] is None else f"{entry['present']} cells"
    return f"{text}, {entry['cells']} cells behind the terms against {present} for the whole cone"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--patched", required=True, help="synthesised netlist of the patched rtl")
    parser.add_argument("--top", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE held in both netlists")
    parser.add_argument("--ignore-ports", nargs="*", default=[], help="outputs that the patched netlist ties")
    parser.add_argument("--width", type=int, default=16384)
    parser.add_argument("--min-count", type=int, default=32,
                        help="fewest ones and zeros of a value that may match another net")
    parser.add_argument("--solver", default="z3", help="SMT solver for the points that read a new register")
    parser.add_argument("--spare-pattern", default="spare_*", help="names of the spare cells")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R", help="cell for an inverted cut in cone_cells.v")
    parser.add_argument("--and-cell", default="AND2x2_ASAP7_75t_R", help="cell for a joining AND in cone_cells.v")
    parser.add_argument("--or-cell", default="OR2x2_ASAP7_75t_R", help="cell for a joining OR in cone_cells.v")
    parser.add_argument("--literals", type=int, default=60,
                        help="cheapest nets of a changed point's fan-in tried as terms of its decomposition")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    started = time.time()

    cells = read_liberty(args.libs)
    routed = Design(read_verilog(args.routed, args.top), cells)
    patched = Design(read_verilog(args.patched, args.top), cells)
    held = {}
    for item in args.hold:
        port, value = item.split("=")
        held[port] = int(value)
    print(f"eco changes: {len(routed.kinds)} cells routed, {len(patched.kinds)} patched, "
          f"{time.time() - started:.0f} s to read")

    # one frame of both netlists with the same free values
    routed_sim = Simulation(routed, held, args.width)
    patched_sim = Simulation(patched, held, args.width)
    routed_points = compare_points(routed, routed_sim, args.ignore_ports)
    patched_points = compare_points(patched, patched_sim, args.ignore_ports)
    mask = routed_sim.mask

    # a value that is nearly constant matches by chance, so such nets are never cut points
    def informative(value):
        ones = value.bit_count()
        return min(ones, args.width - ones) >= args.min_count

    # changed points
    changed = []
    for point, value in sorted(patched_points.items()):
        if point not in routed_points:
            changed.append((point, "new"))
        elif routed_points[point] != value:
            changed.append((point, "changed"))
    # registers that synthesis no longer writes stay as dead logic; spare flops and clock gate clones are no loss
    removed = sorted(point for point in set(routed_points) - set(patched_points)
                     if point.startswith("register ")
                     and not fnmatch.fnmatchcase(point.split(" ", 1)[1], args.spare_pattern))
    print(f"eco changes: {len(patched_points)} points compared, {len(changed)} changed or new by simulation")

    # A register that reads a new one may differ only under conditions that random values seldom meet, so
    # every such point that simulation found equal is proved or shown to differ by the solver.
    os.makedirs(args.out, exist_ok=True)
    new_outputs = set()
    for point, status in changed:
        if status == "new" and point.startswith("register "):
            name = point.split(" ", 1)[1]
            cell = cells[patched.netlist.instances[name].cell]
            new_outputs |= {net for bit, net in patched.instance_pins(name).items()
                            if cell.directions.get(bit) == "output"}
    reached = forward_nets(patched, new_outputs, lambda instance: True)
    found = {point for point, status in changed}
    suspects = []
    for point in sorted(patched_points):
        if point in found or point not in routed_points:
            continue
        kind, name = point.split(" ", 1)
        if kind == "register":
            cell = cells[patched.netlist.instances[name].cell]
            nets = [net for bit, net in patched.instance_pins(name).items()
                    if cell.directions.get(bit) == "input" and bit != "CLK"]
        else:
            nets = [point_net(patched, point)]
        if any(net in reached for net in nets):
            suspects.append(point)
    undecided = []
    if suspects:
        lines = SmtLines()
        lines.append("(set-option :timeout 5000)")
        routed_smt = SmtCones(routed, "r", held, lines)
        patched_smt = SmtCones(patched, "p", held, lines)
        pairs = []
        for point in suspects:
            kind, name = point.split(" ", 1)
            if kind == "register":
                pairs.append((routed_smt.register_input(name), patched_smt.register_input(name)))
            else:
                net = point_net(patched, point)
                pairs.append((routed_smt.expression(point_net(routed, point)), patched_smt.expression(net)))
        answers = prove_equal(lines, pairs, args.solver, os.path.join(args.out, "suspects.smt2"))
        for point, answer in zip(suspects, answers):
            if answer == "differ":
                changed.append((point, "changed"))
            elif answer == "unknown":
                undecided.append(point)
        changed.sort()
    print(f"eco changes: {len(suspects)} points that read a new register checked by the solver, "
          f"{len(changed) - len(found)} more changed, {len(undecided)} undecided")
    for point in undecided:
        print(f"eco changes: {point} reads a new register and was not decided; equivalence will tell")

    # clocks of the registers, which a metal-only change keeps
    for point in sorted(set(routed_points) & set(patched_points)):
        if point.startswith("register "):
            name = point.split(" ", 1)[1]
            if clock_key(routed, routed_sim, name) != clock_key(patched, patched_sim, name):
                sys.exit(f"eco changes: FAIL, {name} is clocked by {clock_root(patched, name)} in the patched "
                         f"netlist and by {clock_root(routed, name)} in the routed one")

    if not changed:
        sys.exit("eco changes: FAIL, the patched netlist has no changed point")
    for point, status in changed:
        if point.startswith(("box ", "clock_gate ")):
            sys.exit(f"eco changes: FAIL, {point} is {status}, and only registers and output ports are patched")

    # nets of the routed netlist by value, apart from clocks and nets that follow the held inputs
    clock_nets = forward_nets(routed, args.clocks, single_input(routed))
    held_nets = forward_nets(routed, list(held), lambda instance: True)
    by_value = defaultdict(list)
    for net in set(routed.drivers) | set(routed.loads):
        if net in clock_nets or net in held_nets or net.startswith("1'b"):
            continue
        if routed.drivers.get(net) is None:
            continue
        value = routed_sim.value(net)
        if informative(value):
            by_value[value].append(net)

    def routed_match(value):
        if value in by_value:
            return sorted(by_value[value]), False
        if value ^ mask in by_value:
            return sorted(by_value[value ^ mask]), True
        return None, None

    # fan-in cones back to the nearest nets that the routed netlist already has
    new_registers = {point.split(" ", 1)[1] for point, status in changed
                     if status == "new" and point.startswith("register ")}

    changed.sort(key=lambda item: (item[1] != "changed", item[0]))
    order = {point: index for index, (point, _) in enumerate(changed)}

    def routed_cut(current, value, rejected):
        if current.startswith("1'b"):
            return {"kind": "constant", "value": int(current[-1])}
        driver = patched.drivers.get(current)
        kind = patched.kinds.get(driver[0]) if driver is not None else None
        if kind == "logic" and not cells[patched.netlist.instances[driver[0]].cell].inputs:
            return {"kind": "constant", "value": 1 if value else 0}
        if kind == "register" and driver[0] in new_registers:
            return {"kind": "new_register", "register": driver[0], "pin": driver[1]}
        if informative(value) and current not in rejected:
            nets, inverted = routed_match(value)
            if nets is not None:
                return {"kind": "net", "nets": nets, "inverted": inverted}
        return None

    def fan_in(net):
        driver = patched.drivers.get(net)
        if driver is None:
            return []
        if driver[0] == "=":
            return [] if driver[1].startswith("1'b") else [driver[1]]
        if patched.kinds.get(driver[0]) != "logic":
            return []
        instance = patched.netlist.instances[driver[0]]
        return [other for bit, other in patched.instance_pins(driver[0]).items()
                if cells[instance.cell].directions.get(bit) == "input"]

    # cells of the patched netlist that a net needs back to the present cut points, None past the limit
    cone_memo = {}

    def cut_cone(net, limit=60):
        if net in cone_memo:
            return cone_memo[net]
        cone = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if routed_cut(current, patched_sim.value(current) if not current.startswith("1'b") else 0, set()):
                continue
            driver = patched.drivers.get(current)
            if driver is None or (driver[0] != "=" and patched.kinds.get(driver[0]) != "logic"):
                cone = None
                break
            if driver[0] != "=":
                cone.add(driver[0])
                if len(cone) > limit:
                    cone = None
                    break
            stack.extend(fan_in(current))
        cone_memo[net] = frozenset(cone) if cone is not None else None
        return cone_memo[net]

    # A late fix mostly combines the old next-state function with a little new logic, so each changed point is
    # tried as its old D net joined to one to three terms, or selected against one, each term a net of the
    # patched netlist or its complement. Signatures pick the candidates, the cheapest first, and the solver
    # decides them.
    old_d = {point: sink_pin(routed, point) for point, status in changed if status == "changed"}
    decompositions = {}

    def term_value(term):
        net, inverted = term
        value = patched_sim.value(net)
        return value ^ mask if inverted else value

    def combine(kind, values):
        result = values[0]
        for value in values[1:]:
            result = result & value if kind == "and" else result | value
        return result

    def candidates(point):
        d_value = routed_sim.value(old_d[point]["net"])
        root = point_net(patched, point)
        n_value = patched_sim.value(root)
        nets = []
        stack = [root]
        seen = set()
        while stack and len(seen) < 4000:
            current = stack.pop()
            if current in seen or current.startswith("1'b"):
                continue
            seen.add(current)
            nets.append(current)
            stack.extend(fan_in(current))
        terms = []
        for net in nets:
            if net == root:
                continue
            cone = cut_cone(net)
            if cone is None:
                continue
            for inverted in (False, True):
                value = patched_sim.value(net) ^ (mask if inverted else 0)
                if value in (0, mask, n_value):
                    continue
                terms.append(((net, inverted), cone))
        # one term for each value, the cheapest
        terms.sort(key=lambda item: (len(item[1]), item[0]))
        unique = {}
        for term, cone in terms:
            unique.setdefault(term_value(term), (term, cone))
        terms = list(unique.values())
        found = []
        need_or = n_value & ~d_value & mask
        kill_and = d_value & ~n_value & mask
        differ = n_value ^ d_value

        # the terms nearest to the wanted function first, so that few of them are needed
        def search(form, join, keep, distance):
            pool = sorted((item for item in terms if keep(term_value(item[0]))),
                          key=lambda item: (distance(term_value(item[0])).bit_count(), len(item[1])))[:args.literals]
            for size in (1, 2, 3):
                for combo in combinations(pool, size):
                    values = [term_value(term) for term, _ in combo]
                    x = combine(join, values)
                    result = (d_value | x) if form == "or" else (d_value & x)
                    if result == n_value:
                        cone = frozenset().union(*(cone for _, cone in combo))
                        found.append((len(cone) + size, form, join, [term for term, _ in combo], cone))

        if not kill_and:
            search("or", "and", lambda value: value & need_or == need_or, lambda value: value & ~n_value & mask)
            search("or", "or", lambda value: value & ~n_value & mask == 0, lambda value: need_or & ~value)
        if not need_or:
            search("and", "and", lambda value: value & n_value == n_value, lambda value: value & kill_and)
            search("and", "or", lambda value: value & kill_and == 0, lambda value: n_value & ~value)
        selects = [item for item in terms if term_value(item[0]) & differ == differ][:args.literals]
        for select, select_cone in selects:
            where = term_value(select)
            for data, data_cone in terms[:args.literals]:
                if term_value(data) & where == n_value & where:
                    cone = select_cone | data_cone
                    found.append((len(cone) + 3, "select", None, [select, data], cone))
        found.sort(key=lambda item: (item[0], item[1], str(item[3])))
        return found

    def smt_term(smt, term):
        expression = smt.expression(term[0])
        return f"(not {expression})" if term[1] else expression

    for point, status in changed:
        if status != "changed":
            continue
        present = cut_cone(point_net(patched, point), limit=100000)
        options = candidates(point)
        tried = 0
        for cost, form, join, terms, cone in options:
            if present is not None and cost >= len(present):
                break
            if tried == 12:
                break
            tried += 1
            lines = SmtLines()
            lines.append("(set-option :timeout 5000)")
            routed_smt = SmtCones(routed, "r", held, lines)
            patched_smt = SmtCones(patched, "p", held, lines)
            d_expression = routed_smt.expression(old_d[point]["net"])
            parts = [smt_term(patched_smt, term) for term in terms]
            if form == "select":
                function = f"(ite {parts[0]} {parts[1]} {d_expression})"
            else:
                x = parts[0] if len(parts) == 1 else f"({join} {' '.join(parts)})"
                function = f"({form} {d_expression} {x})"
            answer = prove_equal(lines, [(patched_smt.expression(point_net(patched, point)), function)], args.solver,
                                 os.path.join(args.out, f"decomposition_{order[point]}.smt2"))[0]
            if answer == "equal":
                decompositions[point] = {"form": form, "join": join, "terms": terms, "cells": len(cone),
                                         "present": len(present) if present is not None else None}
                break
        described = describe(decompositions[point]) if point in decompositions else "none, the whole cone is built"
        print(f"eco changes: {point}: {len(options)} decompositions by signature, {tried} tried by the solver, "
              f"kept {described}")

    # decomposed points are built first, since their outputs are the nearest to the old logic
    changed.sort(key=lambda item: (item[0] not in decompositions, item[1] != "changed", item[0]))
    order = {point: index for index, (point, _) in enumerate(changed)}

    # nets of the patched netlist equal to a changed point's new function, which that point's output can serve
    # a rare function matches by chance more often, but every such cut goes before the solver
    point_values = {}
    for point, status in changed:
        value = patched_sim.value(point_net(patched, point))
        if value not in (0, mask):
            point_values.setdefault(value, point)

    def point_match(current, value, point, rejected):
        if current in rejected or value in (0, mask):
            return None
        for candidate, inverted in ((value, False), (value ^ mask, True)):
            earlier = point_values.get(candidate)
            if earlier is not None and order[earlier] < order[point]:
                return {"kind": "point", "point": earlier, "inverted": inverted}
        return None

    def extract(rejected):
        cone_instances = set()
        cuts = {}
        outputs = {}
        expanded = set()
        for point, status in changed:
            net = point_net(patched, point)
            outputs[point] = net
            stack = [term[0] for term in decompositions[point]["terms"]] if point in decompositions else [net]
            seen = set()
            while stack:
                current = stack.pop()
                if current in seen or current in cuts or current in expanded:
                    continue
                seen.add(current)
                value = patched_sim.value(current) if not current.startswith("1'b") else 0
                cut = routed_cut(current, value, rejected) or point_match(current, value, point, rejected)
                if cut is not None:
                    cuts[current] = cut
                    continue
                driver = patched.drivers.get(current)
                if driver is None:
                    sys.exit(f"eco changes: FAIL, {current} is undriven in the patched netlist")
                expanded.add(current)
                if driver[0] == "=":
                    stack.append(driver[1])
                    cone_instances.add(("=", current, driver[1]))
                    continue
                kind = patched.kinds.get(driver[0])
                if kind != "logic":
                    sys.exit(f"eco changes: FAIL, the cone of {point} reaches {kind} {driver[0]}, which the "
                             "routed netlist lacks")
                cone_instances.add(driver[0])
                stack.extend(fan_in(current))
        return cone_instances, cuts, outputs

    # Equal values in simulation are no proof: a patched net may differ from a routed one only under rare
    # conditions. Each cut net is proved equal to the routed nets that stand for it, a cut shown to differ is
    # passed through to its fan-in, and a net that the solver leaves open is kept, for equivalence to judge.
    rejected = set()
    open_cuts = []
    for attempt in range(8):
        cone_instances, cuts, outputs = extract(rejected)
        lines = SmtLines()
        lines.append("(set-option :timeout 5000)")
        routed_smt = SmtCones(routed, "r", held, lines)
        patched_smt = SmtCones(patched, "p", held, lines)
        pairs = []
        for net, cut in sorted(cuts.items()):
            if cut["kind"] == "net":
                for candidate in cut["nets"]:
                    left = patched_smt.expression(net)
                    right = routed_smt.expression(candidate)
                    pairs.append((net, candidate, left, f"(not {right})" if cut["inverted"] else right))
            elif cut["kind"] == "point":
                right = patched_smt.expression(point_net(patched, cut["point"]))
                pairs.append((net, cut["point"], patched_smt.expression(net),
                              f"(not {right})" if cut["inverted"] else right))
        answers = prove_equal(lines, [(left, right) for _, _, left, right in pairs], args.solver,
                              os.path.join(args.out, f"cuts_{attempt}.smt2")) if pairs else []
        verdicts = defaultdict(dict)
        for (net, candidate, _, _), answer in zip(pairs, answers):
            verdicts[net][candidate] = answer
        newly = set()
        open_cuts = []
        for net, by_candidate in verdicts.items():
            proved = [candidate for candidate, answer in by_candidate.items() if answer == "equal"]
            unknown = [candidate for candidate, answer in by_candidate.items() if answer == "unknown"]
            if cuts[net]["kind"] == "point":
                if not proved:
                    newly.add(net)
            elif proved:
                cuts[net]["nets"] = sorted(proved)
            elif unknown:
                cuts[net]["nets"] = sorted(unknown)
                open_cuts.append(net)
            else:
                newly.add(net)
        print(f"eco changes: cut round {attempt + 1}, {len(verdicts)} cut nets, {len(newly)} shown to differ, "
              f"{len(open_cuts)} undecided")
        if not newly:
            break
        rejected |= newly
    else:
        sys.exit("eco changes: FAIL, the cut points did not settle in 8 rounds")
    for net in open_cuts:
        print(f"eco changes: the cut net {net} was not proved equal to {cuts[net]['nets'][0]}; equivalence will tell")

    # the new logic as a module of plain expressions
    names = {}

    def local(net):
        if net not in names:
            names[net] = f"n{len(names)}"
        return names[net]

    # the same logic with the patched netlist's cells, against which the mapped logic is proved
    inputs = {}
    body = []
    cells_body = []
    constant = "1'b"
    port_of = {point: f"o_{index}" for index, point in enumerate(outputs)}

    def net_input(key, nets, inverted, value_of):
        port = next((name for name, item in inputs.items() if item.get("nets", [None])[0] == key), None)
        if port is None:
            port = f"i_{len(inputs)}"
            inputs[port] = {"kind": "net", "nets": nets, "value_of": value_of, "inverted": inverted}
        return port

    for net, cut in sorted(cuts.items()):
        if cut["kind"] == "constant":
            body.append(f"  assign {local(net)} = 1'b{cut['value']};")
            cells_body.append(f"  assign {local(net)} = 1'b{cut['value']};")
            continue
        if cut["kind"] == "new_register":
            source = f"q_{len(inputs)}"
            inputs[source] = {"kind": "new_register", "register": cut["register"], "pin": cut["pin"]}
        elif cut["kind"] == "point":
            source = port_of[cut["point"]]
        else:
            source = net_input(cut["nets"][0], cut["nets"], cut["inverted"], net)
        if cut.get("inverted"):
            body.append(f"  assign {local(net)} = ~{source};")
            cells_body.append(f"  {args.inverter} cut_{local(net)} (.A({source}), .Y({local(net)}));")
        else:
            body.append(f"  assign {local(net)} = {source};")
            cells_body.append(f"  assign {local(net)} = {source};")
    for item in sorted(cone_instances, key=str):
        if isinstance(item, tuple):
            body.append(f"  assign {local(item[1])} = {local(item[2])};")
            cells_body.append(f"  assign {local(item[1])} = {local(item[2])};")
            continue
        instance = patched.netlist.instances[item]
        cell = cells[instance.cell]
        pins = patched.instance_pins(item)
        for pin in cell.outputs:
            if pin not in pins or pins[pin].startswith("1'b"):
                continue
            function = parse_function(cell.functions[pin])
            pin_names = {name: local(pins[name]) if not pins[name].startswith("1'b") else pins[name]
                         for name in function_inputs(function)}
            body.append(f"  assign {local(pins[pin])} = {verilog_expression(function, pin_names)};")
        connections = ", ".join(f".{pin}({net if net.startswith(constant) else local(net)})"
                                for pin, net in sorted(pins.items()))
        cells_body.append(f"  {instance.cell} cone_{len(cells_body)} ({connections});")

    # the gates that join a decomposed point's old D to its terms
    def gate(kind, left, right):
        wire = local(f"join:{len(names)}")
        operator = {"and": "&", "or": "|"}[kind]
        cell = args.and_cell if kind == "and" else args.or_cell
        body.append(f"  assign {wire} = {left} {operator} {right};")
        cells_body.append(f"  {cell} join_{wire} (.A({left}), .B({right}), .Y({wire}));")
        return wire

    def inverse(wire):
        inverted = local(f"not:{wire}")
        body.append(f"  assign {inverted} = ~{wire};")
        cells_body.append(f"  {args.inverter} join_{inverted} (.A({wire}), .Y({inverted}));")
        return inverted

    for point, net in outputs.items():
        result = local(net)
        if point in decompositions:
            entry = decompositions[point]
            sink = old_d[point]
            old = local(f"old:{point}")
            port = net_input(sink["net"], [sink["net"]], False, None)
            body.append(f"  assign {old} = {port};")
            cells_body.append(f"  assign {old} = {port};")
            terms = [inverse(local(term[0])) if term[1] else local(term[0]) for term in entry["terms"]]
            if entry["form"] == "select":
                result = gate("or", gate("and", terms[0], terms[1]), gate("and", inverse(terms[0]), old))
            else:
                joined = terms[0]
                for term in terms[1:]:
                    joined = gate(entry["join"], joined, term)
                result = gate(entry["form"], old, joined)
        body.append(f"  assign {port_of[point]} = {result};")
        cells_body.append(f"  assign {port_of[point]} = {result};")
    output_ports = {port: point for point, port in port_of.items()}

    ports = list(inputs) + list(output_ports)
    for file_name, lines_out in (("cone.v", body), ("cone_cells.v", cells_body)):
        with open(os.path.join(args.out, file_name), "w") as cone:
            cone.write(f"module eco_cone ({', '.join(ports)});\n")
            for port in inputs:
                cone.write(f"  input {port};\n")
            for port in output_ports:
                cone.write(f"  output {port};\n")
            for net, name in names.items():
                cone.write(f"  wire {name};\n")
            cone.write("\n".join(lines_out) + "\nendmodule\n")

    # the points as the routed netlist has them
    points = []
    for port, point in output_ports.items():
        status = dict(changed)[point]
        entry = {"point": point, "status": status, "output": port}
        if status == "changed":
            entry["sink"] = sink_pin(routed, point)
        else:
            name = point.split(" ", 1)[1]
            entry["register"] = name
            entry["master"] = patched.netlist.instances[name].cell
            entry["clock"] = clock_root(patched, name)
        points.append(entry)

    plan = {"top": args.top, "points": points, "inputs": inputs, "removed": removed,
            "cone_cells": len([item for item in cone_instances if not isinstance(item, tuple)]),
            "decompositions": {point: describe(entry) for point, entry in decompositions.items()},
            "seconds": round(time.time() - started, 1)}
    with open(os.path.join(args.out, "changes.json"), "w") as out:
        json.dump(plan, out, indent=1)

    # every routed net that can serve as a cut input, for the arrival times
    with open(os.path.join(args.out, "cut_nets.txt"), "w") as out:
        for item in inputs.values():
            for net in item.get("nets", []):
                out.write(net + "\n")

    # report
    lines = [f"changed points: {len(changed)}"]
    for entry in points:
        where = entry.get("sink")
        target = f"sink {where['instance']}/{where['pin']} on {where['net']}" if where else \
            f"new register on {entry['clock']}"
        lines.append(f"  {entry['status']:8s} {entry['point']}  ({target})")
    for point in removed:
        lines.append(f"  removed  {point} (left as dead logic)")
    lines.append(f"cut points: {len(inputs)} inputs of the new logic, "
                 f"{sum(1 for cut in cuts.values() if cut['kind'] == 'constant')} constants")
    old_ports = {item["net"]: point for point, item in old_d.items() if point in decompositions}
    for port, item in inputs.items():
        if item["kind"] == "net" and item["value_of"] is None:
            lines.append(f"  {port}: {item['nets'][0]}, the old D of {old_ports[item['nets'][0]]}")
        elif item["kind"] == "net":
            lines.append(f"  {port}: {'inverted ' if item['inverted'] else ''}{item['nets'][0]}"
                         f"{' and %d more of equal value' % (len(item['nets']) - 1) if len(item['nets']) > 1 else ''}")
        else:
            lines.append(f"  {port}: {item['pin']} of the new register {item['register']}")
    reused = sorted({(cut["point"], cut["inverted"]) for cut in cuts.values() if cut["kind"] == "point"})
    for point, inverted in reused:
        lines.append(f"  output of {point}{' inverted' if inverted else ''}, taken again as a cut point")
    lines.append(f"new logic: {plan['cone_cells']} cells of the patched netlist between the cut points and the "
                 "changed points")
    lines.append(f"decompositions: {len(decompositions)} of "
                 f"{sum(1 for _, status in changed if status == 'changed')} changed points")
    for point, entry in decompositions.items():
        lines.append(f"  {point} = {describe(entry)}")
    with open(os.path.join(args.out, "changes.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"eco changes: done in {time.time() - started:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except NetlistError as error:
        sys.exit(f"eco changes: FAIL, {error}")
