#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import (Design, NetlistError, SmtCones, SmtLines, clock_root, prove_equal,  # noqa: E402
                         read_liberty, read_verilog)

# spare kinds by master name, and masters that can stand in for a kind once its own are used up
KINDS = [("SDFH", "flop"), ("NAND2", "nand2"), ("NOR2", "nor2"), ("INV", "inv"), ("AOI22", "aoi22"),
         ("OAI22", "oai22"), ("XOR2", "xor2"), ("BUF", "buf"), ("TIEHI", "tiehi"), ("TIELO", "tielo")]
STAND_INS = {
    "inv": [("nand2", {"A": "A", "B": "A"}), ("nor2", {"A": "A", "B": "A"})],
    "nand2": [("oai22", {"A1": "A", "A2": "A", "B1": "B", "B2": "B"})],
    "nor2": [("aoi22", {"A1": "A", "A2": "A", "B1": "B", "B2": "B"})],
    "buf": [],
}


# Among nets of equal value the stage taps the one whose signal reaches the cone first: its released arrival
# at SS, plus a wire delay for the distance to the cone and a price for each load, because the whole net is
# routed again. A net whose slack would fall below the goal under the new wire is left alone.
WIRE_PS_PER_UM = 3.0
LOAD_PS = 10.0


def read_arrivals(path):
    nets = {}
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "net" and len(words) == 4:
                nets[words[1]] = (float(words[2]), float(words[3]))
            elif words[0] != "flop":
                raise NetlistError(f"{path}: cannot read the line: {line.strip()}")
    return nets


def kind_of(master):
    for prefix, kind in KINDS:
        if master.startswith(prefix):
            return kind
    return None


def read_spares(path):
    spares = {}
    groups = {}
    with open(path) as text:
        for line in text:
            words = line.replace(",", " ").split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "group" and len(words) >= 6:
                groups[int(words[1])] = (float(words[4]), float(words[5]))
                continue
            if len(words) < 5:
                raise NetlistError(f"{path}: cannot read the line: {line.strip()}")
            name, master, group, x, y = words[:5]
            spares[name] = {"master": master, "group": int(group), "x": float(x), "y": float(y),
                            "kind": kind_of(master)}
    if not spares:
        raise NetlistError(f"{path}: no spare cells")
    return spares, groups


# instance and port places in um, from the DEF
def read_places(path, names):
    places = {}
    wanted = set(names)
    unit = 1000.0
    section = None
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                unit = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("PINS"):
                section = "pins"
                current = None
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = re.match(r"\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", line)
                if match and match.group(1).replace("\\", "") in wanted:
                    places[match.group(1).replace("\\", "")] = (int(match.group(2)) / unit,
                                                                 int(match.group(3)) / unit)
            elif section == "pins":
                match = re.match(r"\s*- (\S+) ", line)
                if match:
                    current = match.group(1).replace("\\", "")
                match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", line)
                if match and current in wanted and f"port {current}" not in places:
                    places[f"port {current}"] = (int(match.group(1)) / unit, int(match.group(2)) / unit)
    return places


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--changes", required=True, help="changes.json of the changed points")
    parser.add_argument("--mapped", required=True, help="the new logic mapped onto the spare masters")
    parser.add_argument("--cone", required=True, help="the new logic as written before mapping")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed database")
    parser.add_argument("--spares", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--name", required=True, help="name of the change, for new nets")
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--skip-groups", type=int, nargs="*", default=[], help="spare groups that are never taken")
    parser.add_argument("--arrivals", required=True, help="released arrival and slack at SS of every cut net")
    parser.add_argument("--setup-goal", type=float, required=True, help="the level's setup goal in ps")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.changes) as text:
        changes = json.load(text)
    cells = read_liberty(args.libs)
    spares, groups = read_spares(args.spares)
    routed = Design(read_verilog(args.routed, changes["top"]), cells)
    mapped = Design(read_verilog(args.mapped, "eco_cone"), cells)
    cone = Design(read_verilog(args.cone, "eco_cone"), cells)

    # the mapped logic must equal the cone as written, over free inputs
    lines = SmtLines()
    mapped_smt = SmtCones(mapped, "m", {}, lines)
    cone_smt = SmtCones(cone, "c", {}, lines)
    outputs = [port for port, direction in cone.netlist.ports.items() if direction == "output"]
    answers = prove_equal(lines, [(cone_smt.expression(port), mapped_smt.expression(port)) for port in outputs],
                          args.solver, os.path.join(args.out, "mapped.smt2"))
    for port, answer in zip(outputs, answers):
        if answer != "equal":
            verdict = "differs from" if answer == "differ" else "was not proved equal to"
            sys.exit(f"eco spares: FAIL, the mapped output {port} {verdict} the cone")
    print(f"eco spares: the mapped logic equals the cone at its {len(outputs)} outputs")

    # spare cells that are still free: every input on the group's tie nets
    tie_nets = {}
    for name, spare in spares.items():
        if spare["kind"] in ("tiehi", "tielo"):
            if name not in routed.netlist.instances:
                sys.exit(f"eco spares: FAIL, the spare {name} is not in the routed netlist")
            net = next(iter(routed.instance_pins(name).values()), None)
            if net is None:
                sys.exit(f"eco spares: FAIL, the tie cell {name} drives no net")
            tie_nets[(spare["group"], spare["kind"])] = net
    all_ties = set(tie_nets.values())
    free = {}
    used_before = []
    for name, spare in spares.items():
        if spare["kind"] in (None, "tiehi", "tielo"):
            continue
        if name not in routed.netlist.instances:
            sys.exit(f"eco spares: FAIL, the spare {name} is not in the routed netlist")
        instance = routed.netlist.instances[name]
        if instance.cell != spare["master"]:
            sys.exit(f"eco spares: FAIL, {name} is {instance.cell} in the routed netlist, {spare['master']} in the list")
        cell = cells[instance.cell]
        pins = routed.instance_pins(name)
        data_pins = ["D"] if spare["kind"] == "flop" else cell.inputs
        tied = all(pins.get(pin) in all_ties for pin in data_pins)
        driving = [pin for pin in cell.outputs if pins.get(pin) and spare["kind"] != "flop"]
        if tied and not driving and spare["group"] not in args.skip_groups:
            free[name] = spare
        else:
            used_before.append(name)
    print(f"eco spares: {len(free)} free spare cells, {len(used_before)} used by an earlier change"
          f"{', groups %s left out' % ' '.join(map(str, args.skip_groups)) if args.skip_groups else ''}")

    # the cone's place: drivers of its inputs and the pins that take its outputs
    places_wanted = set()
    for item in changes["inputs"].values():
        for net in item.get("nets", []):
            driver = routed.drivers.get(net)
            if driver and driver[0] not in ("port", "="):
                places_wanted.add(driver[0])
            elif driver and driver[0] == "port":
                places_wanted.add(net)
    for point in changes["points"]:
        sink = point.get("sink")
        if sink:
            places_wanted.add(sink["instance"] if sink["instance"] != "port" else sink["pin"])
    places = read_places(args.def_file, places_wanted)

    def place_of_net(net):
        driver = routed.drivers.get(net)
        if driver is None:
            return None
        if driver[0] == "port":
            return places.get(f"port {net}")
        return places.get(driver[0])

    # the cells to place: mapped gates and one flop for each new register
    needed = []
    for name, instance in sorted(mapped.netlist.instances.items()):
        kind = kind_of(instance.cell)
        if kind is None:
            sys.exit(f"eco spares: FAIL, the mapped logic holds {instance.cell}, which is no spare master")
        needed.append((name, kind, instance))
    new_registers = [point for point in changes["points"] if point["status"] == "new"]
    for point in new_registers:
        if point["clock"] != "port clk" and not point["clock"].startswith("port "):
            sys.exit(f"eco spares: FAIL, the new register {point['register']} is clocked by {point['clock']}, "
                     "which no spare flop is on")
    counts = Counter(kind for _, kind, _ in needed if kind not in ("tiehi", "tielo"))
    counts["flop"] += len(new_registers)

    # assigns of the mapped module join nets; ties become the group's tie nets
    alias = {}
    for ends, sources in mapped.netlist.assigns:
        for target, source in zip(ends, sources):
            alias[target] = source
    for name, kind, instance in needed:
        if kind in ("tiehi", "tielo"):
            for bit, net in mapped.instance_pins(name).items():
                alias[net] = "1'b1" if kind == "tiehi" else "1'b0"

    def resolve(bit):
        seen = set()
        while bit in alias and bit not in seen:
            seen.add(bit)
            bit = alias[bit]
        return bit

    # The new cells are placed as a small quadratic problem: each net of the new logic pulls its cells together,
    # and the released pins that it reaches (drivers of the cut nets, the sinks of changed points) hold their end
    # in place with twice the weight, because a released net keeps the driver sized for its released load and a
    # long new branch on it breaks its slew. One centroid for the whole change put a flop 114 um from the weak
    # driver of the net that set it.
    movable = [name for name, kind, _ in needed if kind not in ("tiehi", "tielo")]
    movable += [f"register {point['register']}" for point in new_registers]
    register_of = {point["register"]: f"register {point['register']}" for point in new_registers}
    members = defaultdict(list)
    for name, kind, _ in needed:
        if kind in ("tiehi", "tielo"):
            continue
        for pin, bit in mapped.instance_pins(name).items():
            bit = resolve(bit)
            if not bit.startswith("1'b"):
                members[bit].append(("cell", name))
    for point in changes["points"]:
        bit = resolve(point["output"])
        if point["status"] == "new":
            members[bit].append(("cell", register_of[point["register"]]))
        else:
            sink = point["sink"]
            spot = places.get(sink["instance"]) if sink["instance"] != "port" else places.get(f"port {sink['pin']}")
            if spot:
                members[bit].append(("fixed", spot))
    for port, item in changes["inputs"].items():
        if item["kind"] == "new_register":
            members[port].append(("cell", register_of[item["register"]]))

    def solve(input_spots):
        nets = {bit: list(items) for bit, items in members.items()}
        for port, spot in input_spots.items():
            nets.setdefault(port, []).append(("fixed", spot))
        start = (sum(x for x, _ in anchors) / len(anchors), sum(y for _, y in anchors) / len(anchors))
        where = {name: start for name in movable}
        for _ in range(200):
            moved = {}
            for name in movable:
                total_x = total_y = total_weight = 0.0
                for bit, items in nets.items():
                    if ("cell", name) not in items or len(items) < 2:
                        continue
                    share = 1.0 / (len(items) - 1)
                    for kind, value in items:
                        if (kind, value) == ("cell", name):
                            continue
                        spot, weight = (value, 2.0 * share) if kind == "fixed" else (where[value], share)
                        total_x += weight * spot[0]
                        total_y += weight * spot[1]
                        total_weight += weight
                moved[name] = (total_x / total_weight, total_y / total_weight) if total_weight else where[name]
            where = moved
        return where

    # first with each cut input at its first net's driver, then again at the copies chosen for the places found
    anchors = [spot for spot in (place_of_net(item["nets"][0]) for item in changes["inputs"].values()
                                 if item["kind"] == "net") if spot]
    anchors += [spot for _, items in members.items() for kind, spot in items if kind == "fixed"]
    if not anchors:
        sys.exit("eco spares: FAIL, the cone has no placed driver or load")
    input_spots = {port: place_of_net(item["nets"][0]) for port, item in changes["inputs"].items()
                   if item["kind"] == "net" and place_of_net(item["nets"][0])}
    targets = solve(input_spots)

    # each cut input on the copy of its value whose signal reaches the cells that read it first
    arrivals = read_arrivals(args.arrivals)
    chosen_nets = {}
    for port, item in changes["inputs"].items():
        if item["kind"] != "net":
            continue
        missing = [net for net in item["nets"] if net not in arrivals]
        if missing:
            sys.exit(f"eco spares: FAIL, no arrival time for the cut net {missing[0]} of {port}")
        readers = [targets[value] for kind, value in members.get(port, []) if kind == "cell"]
        reach = (sum(x for x, _ in readers) / len(readers), sum(y for _, y in readers) / len(readers)) \
            if readers else anchors[0]

        def wire_ps(net):
            return WIRE_PS_PER_UM * distance(place_of_net(net) or (1e9, 1e9), reach)

        # A net on a port of the level is never tapped: its port buffer stays its only load, as sign-off requires
        # of every port. The port net itself has the earliest arrival, so the choice below took three address
        # inputs of the AXI4-Lite slave straight from their ports.
        usable = [net for net in item["nets"] if routed.drivers.get(net, ("",))[0] != "port"
                  and not any(load[0] == "port" for load in routed.loads[net])]
        if not usable:
            sys.exit(f"eco spares: FAIL, every net of equal value for {port} is on a port: {', '.join(item['nets'])}")
        candidates = [net for net in usable if arrivals[net][1] - wire_ps(net) >= args.setup_goal]
        chosen_nets[port] = (min(candidates or usable, key=lambda net: (
            arrivals[net][0] + wire_ps(net) + LOAD_PS * len(routed.loads[net]), net)), reach)
    input_spots = {port: place_of_net(net) for port, (net, _) in chosen_nets.items() if place_of_net(net)}
    targets = solve(input_spots)
    print(f"eco spares: {len(targets)} new cells placed between {len(input_spots)} cut inputs and "
          f"{sum(1 for items in members.values() for kind, _ in items if kind == 'fixed')} sinks")

    # Each new cell takes the free spare of its kind nearest its place, the closest pairs first; a kind that runs
    # out takes a stand-in, which counts as 20 um farther, so that a cell's own kind nearby is preferred.
    STAND_IN_UM = 20.0
    pairs = []
    cell_kind = {name: kind for name, kind, _ in needed}
    cell_kind.update({register_of[point["register"]]: "flop" for point in new_registers})

    # a new register takes only a spare flop on its own clock
    register_clock = {register_of[point["register"]]: point["clock"] for point in new_registers}
    spare_clock = {spare: clock_root(routed, spare) for spare, item in free.items() if item["kind"] == "flop"}

    def fits(name, spare):
        return name not in register_clock or spare_clock.get(spare) == register_clock[name]

    for name in movable:
        options = [(cell_kind[name], None, 0.0)] + [(option, pins, STAND_IN_UM)
                                                   for option, pins in STAND_INS.get(cell_kind[name], [])]
        for option, pin_map, extra in options:
            for spare, item in free.items():
                if item["kind"] == option and fits(name, spare):
                    pairs.append((distance((item["x"], item["y"]), targets[name]) + extra, name, spare, pin_map))
    pairs.sort(key=lambda pair: (pair[0], pair[1], pair[2]))
    taken = set()
    assigned = {}
    for _, name, spare, pin_map in pairs:
        if name not in assigned and spare not in taken:
            assigned[name] = (spare, pin_map)
            taken.add(spare)
    for name in movable:
        if name not in assigned:
            sys.exit(f"eco spares: FAIL, no free spare {cell_kind[name]} for {name}: the change needs "
                     + ", ".join(f"{count} {each}" for each, count in sorted(counts.items())))

    # The nearest spare of each cell alone spreads a counter over five groups, and a spare flop then drove 60 um of
    # new wire past its slew limit. The choice is improved by moving a cell to another free spare, or swapping two
    # cells of one kind, while that shortens the nets' bounding boxes, held ends counted twice as above.
    nets = {bit: list(items) for bit, items in members.items()}
    for port, spot in input_spots.items():
        nets.setdefault(port, []).append(("fixed", spot))
    nets_of = defaultdict(list)
    for bit, items in nets.items():
        for kind, value in items:
            if kind == "cell":
                nets_of[value].append(bit)

    def spot_of(name):
        spare = assigned[name][0]
        return (free[spare]["x"], free[spare]["y"])

    def net_length(bit):
        items = nets[bit]
        if len(items) < 2:
            return 0.0
        spots = [value if kind == "fixed" else spot_of(value) for kind, value in items]
        weight = 2.0 if any(kind == "fixed" for kind, _ in items) else 1.0
        return weight * (max(x for x, _ in spots) - min(x for x, _ in spots)
                         + max(y for _, y in spots) - min(y for _, y in spots))

    def stand_in_cost(name):
        return 0.0 if free[assigned[name][0]]["kind"] == cell_kind[name] else STAND_IN_UM

    def cost_of(names):
        bits = {bit for name in names for bit in nets_of[name]}
        return sum(net_length(bit) for bit in bits) + sum(stand_in_cost(name) for name in names)

    options_of = {name: [(cell_kind[name], None)] + STAND_INS.get(cell_kind[name], []) for name in movable}
    start_cost = cost_of(movable)
    for _ in range(100):
        improved = False
        for name in movable:
            before = cost_of([name])
            best = (before - 0.01, None)
            for option, pin_map in options_of[name]:
                for spare, item in free.items():
                    if item["kind"] != option or spare in taken or not fits(name, spare):
                        continue
                    old = assigned[name]
                    assigned[name] = (spare, pin_map)
                    after = cost_of([name])
                    assigned[name] = old
                    if after < best[0]:
                        best = (after, ("move", spare, pin_map))
            for other in movable:
                if other == name or cell_kind[other] != cell_kind[name] \
                        or free[assigned[other][0]]["kind"] != free[assigned[name][0]]["kind"] \
                        or not fits(name, assigned[other][0]) or not fits(other, assigned[name][0]):
                    continue
                pair_before = cost_of([name, other])
                assigned[name], assigned[other] = assigned[other], assigned[name]
                pair_after = cost_of([name, other])
                assigned[name], assigned[other] = assigned[other], assigned[name]
                if pair_after - pair_before < best[0] - before:
                    best = (before + pair_after - pair_before, ("swap", other))
            if best[1] is None:
                continue
            if best[1][0] == "move":
                taken.discard(assigned[name][0])
                assigned[name] = (best[1][1], best[1][2])
                taken.add(best[1][1])
            else:
                other = best[1][1]
                assigned[name], assigned[other] = assigned[other], assigned[name]
            improved = True
        if not improved:
            break
    wire_line = (f"wire of the new logic, bounding boxes with held ends counted twice: {start_cost:.0f} um on the "
                 f"nearest spares, {cost_of(movable):.0f} um after moves and swaps")
    print(f"eco spares: {wire_line}")

    choices = []
    for point in new_registers:
        spare, _ = assigned[register_of[point["register"]]]
        clock = clock_root(routed, spare)
        if clock != point["clock"]:
            sys.exit(f"eco spares: FAIL, the spare flop {spare} is clocked by {clock}, the new register by "
                     f"{point['clock']}")
        choices.append({"for": point["register"], "spare": spare, "kind": "flop", "pins": None,
                        "target": targets[register_of[point["register"]]]})
    for name, kind, instance in needed:
        if kind in ("tiehi", "tielo"):
            continue
        spare, pin_map = assigned[name]
        choices.append({"for": name, "spare": spare, "kind": kind, "pins": pin_map, "target": targets[name]})

    # nets: cone inputs on routed nets or new flops, cone wires on new nets
    spare_flop = {choice["for"]: choice["spare"] for choice in choices if choice["kind"] == "flop"}
    port_nets = {}
    cut_report = []
    for port, item in changes["inputs"].items():
        if item["kind"] == "new_register":
            spare = spare_flop[item["register"]]
            port_nets[port] = routed.pin_net(spare, item["pin"])
            if port_nets[port] is None:
                sys.exit(f"eco spares: FAIL, the spare flop {spare} drives no net on {item['pin']}")
            continue
        chosen, reach = chosen_nets[port]
        port_nets[port] = chosen
        cut_report.append(f"  {port} on {chosen}, arrival {arrivals[chosen][0]:.1f} ps, slack "
                          f"{arrivals[chosen][1]:.1f} ps, {distance(place_of_net(chosen) or (1e9, 1e9), reach):.1f} "
                          f"um from the cells that read it, {len(routed.loads[chosen])} loads, of "
                          f"{len(item['nets'])} nets")
    safe = re.sub(r"\W", "_", args.name)

    # a constant takes the tie cell of the group whose spare reads it
    def net_of(bit, group=None):
        if bit in port_nets:
            return port_nets[bit]
        if bit.startswith("1'b"):
            if group is None:
                group = free[choices[0]["spare"]]["group"] if choices else next(iter(groups), 0)
            return tie_nets[(group, "tiehi" if bit == "1'b1" else "tielo")]
        return f"eco_{safe}_{re.sub(r'[^A-Za-z0-9_]', '_', bit)}"

    edits = []
    new_nets = set()
    report = []

    def connect(instance, pin, bit):
        net = net_of(resolve(bit), free[instance]["group"] if instance in free else None)
        if net.startswith(f"eco_{safe}_"):
            new_nets.add(net)
        edits.append(f"eco_connect {{{instance}}} {pin} {{{net}}}")

    for choice in choices:
        spare = choice["spare"]
        where = (free[spare]["x"], free[spare]["y"])
        report.append(f"  {spare:22s} {free[spare]['master']:22s} for {choice['for']}, group {free[spare]['group']}, "
                      f"{distance(where, choice['target']):.1f} um from its place")
        if choice["kind"] == "flop":
            continue
        instance = mapped.netlist.instances[choice["for"]]
        cell = cells[instance.cell]
        pins = mapped.instance_pins(choice["for"])
        mapping = choice["pins"] or {pin: pin for pin in cells[free[spare]["master"]].inputs}
        for spare_pin, cone_pin in mapping.items():
            edits.append(f"eco_disconnect {{{spare}}} {spare_pin}")
            connect(spare, spare_pin, pins[cone_pin])
        for pin in cell.outputs:
            if pin in pins:
                connect(spare, pin, pins[pin])

    # changed points: the sink leaves the old logic for the new
    for point in changes["points"]:
        source = resolve(point["output"])
        if point["status"] == "new":
            spare = spare_flop[point["register"]]
            edits.append(f"eco_disconnect {{{spare}}} D")
            connect(spare, "D", source)
            continue
        sink = point["sink"]
        if sink["instance"] == "port":
            driver = routed.drivers.get(sink["net"])
            edits.append(f"eco_disconnect {{{driver[0]}}} {driver[1]}")
            edits.append(f"eco_drive_port {{{sink['net']}}} {{{net_of(source)}}}")
        else:
            edits.append(f"eco_disconnect {{{sink['instance']}}} {sink['pin']}")
            connect(sink["instance"], sink["pin"], source)

    for net in sorted(new_nets):
        edits.insert(0, f"eco_create_net {{{net}}}")
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "edits.tcl"), "w") as out:
        out.write("\n".join(edits) + "\n")
    used = Counter(free[choice["spare"]]["kind"] for choice in choices)
    lines = [f"cells needed: " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())),
             f"spare cells taken: {len(choices)} ("
             + ", ".join(f"{count} {kind}" for kind, count in sorted(used.items())) + ")",
             f"groups used: {len({free[choice['spare']]['group'] for choice in choices})}", wire_line] + report \
        + ["cut nets tapped, released timing at SS:"] + cut_report
    with open(os.path.join(args.out, "spares.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "renames.txt"), "w") as out:
        out.write("".join(f"{choice['spare']} {choice['for']}\n" for choice in choices if choice["kind"] == "flop"))
    with open(os.path.join(args.out, "cells.txt"), "w") as out:
        out.write("".join(f"{choice['spare']}\n" for choice in choices))
    with open(os.path.join(args.out, "spares.json"), "w") as out:
        json.dump({"choices": choices, "new_nets": sorted(new_nets), "inputs": port_nets,
                   "counts": counts}, out, indent=1)
    print("\n".join(lines))


if __name__ == "__main__":
    try:
        main()
    except NetlistError as error:
        sys.exit(f"eco spares: FAIL, {error}")
