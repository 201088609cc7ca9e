#!/usr/bin/env python3
import argparse
import math
import re
import sys

GROUP_CELLS = [("flop", 2, "SDFHx1"), ("nand2", 4, "NAND2x1"), ("nor2", 4, "NOR2x1"), ("inv", 2, "INVx1"),
               ("aoi22", 1, "AOI22x1"), ("oai22", 1, "OAI22x1"), ("xor2", 1, "XOR2x1"), ("buf", 1, "BUFx2")]
TIES = {"lo": ("TIELOx1", "L"), "hi": ("TIEHIx1", "H")}
INPUT_TIE = {"flop": "lo", "nand2": "lo", "nor2": "hi", "inv": "lo", "aoi22": "lo", "oai22": "hi", "xor2": "lo",
             "buf": "lo"}
GATE_INPUTS = {"nand2": ["A", "B"], "nor2": ["A", "B"], "inv": ["A"], "aoi22": ["A1", "A2", "B1", "B2"],
               "oai22": ["A1", "A2", "B1", "B2"], "xor2": ["A", "B"], "buf": ["A"]}
SKIPPED = re.compile(r"^(FILLER|DECAP|TAPCELL|fakeregfile|compactor_bank)")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for statement in section.split(";")[1:]:
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if not place:
            components[name.replace("\\", "")] = (master, None, None, None, None)
            continue
        status, x, y, orient = place.groups()
        components[name.replace("\\", "")] = (master, status, float(x) / units, float(y) / units, orient)
    nets = {}
    pins = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for statement in section.split(";")[1:]:
        match = re.search(r"-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        net, rest = match.groups()
        rest = rest.split("+")[0]
        members = []
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest):
            inst = inst.replace("\\", "")
            members.append((inst, pin))
            pins[(inst, pin)] = net
        nets[net] = members
    return components, nets, pins


def read_plan(path):
    spares = {}
    groups = {}
    for line in open(path):
        words = line.split()
        if not words or words[0] == "#":
            continue
        if words[0] == "group":
            groups[int(words[1])] = {"planned": (float(words[2]), float(words[3])),
                                     "placed": (float(words[4]), float(words[5])), "clocks": words[6].split(",")}
        else:
            spares[words[0]] = (words[1], int(words[2]), float(words[3]), float(words[4]))
    return spares, groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--groups", type=int, required=True)
    parser.add_argument("--reach", type=float, default=30.0)
    parser.add_argument("--drift", type=float, default=5.0)
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--list", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lefs)
    components, nets, pins = read_def(args.def_path)
    spares, groups = read_plan(args.plan)
    failures = []

    def fail(message):
        failures.append(message)
        print(f"FAIL {args.level}: {message}")

    # port of a net, through buffers and inverters
    drivers = {}
    for net, members in nets.items():
        for inst, pin in members:
            if inst == "PIN":
                drivers[net] = ("PIN", pin)
            elif inst in components and pin in ("Y", "H", "L", "QN", "GCLK"):
                drivers[net] = (inst, pin)

    def root_port(net):
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return None
            inst, pin = driver
            if inst == "PIN":
                return pin
            master = components[inst][0]
            source = "CLK" if pin == "GCLK" else "A"
            if not (PASS_THROUGH.match(master) or pin == "GCLK") or (inst, source) not in pins:
                return None
            net = pins[(inst, source)]
        return None

    def centre(name):
        master, status, x, y, orient = components[name]
        width, height = sizes.get(master, (0.0, 0.0))
        return x + width / 2, y + height / 2

    if len(groups) != args.groups:
        fail(f"the plan holds {len(groups)} groups, the specification's plan {args.groups}")

    # every planned spare where it was put, with its master, fixed
    for name, (master, group, x, y) in sorted(spares.items()):
        if name not in components:
            fail(f"{name} of group {group} is missing")
            continue
        found_master, status, found_x, found_y, orient = components[name]
        if found_master != master:
            fail(f"{name} is {found_master}, planned {master}")
        if status != "FIXED" or abs(found_x - x) > 1e-3 or abs(found_y - y) > 1e-3:
            fail(f"{name} is {status} at ({found_x}, {found_y}), planned fixed at ({x}, {y})")
    extra = [name for name in components if name.startswith("spare_") and name not in spares]
    if extra:
        fail(f"{len(extra)} spare cells that the plan does not hold, such as {extra[0]}")

    complete = []
    for group, plan in sorted(groups.items()):
        members = {name: value for name, value in spares.items() if value[1] == group}
        problems = len(failures)

        # composition
        for kind, count, cell in GROUP_CELLS:
            for index in range(count):
                name = f"spare_{group}_{kind}_{index}"
                if name not in members or not members[name][0].startswith(cell + "_"):
                    fail(f"group {group} has no {cell} as {name}")
        for tie, (cell, pin) in TIES.items():
            name = f"spare_{group}_tie{tie}"
            if name not in members or not members[name][0].startswith(cell + "_"):
                fail(f"group {group} has no {cell} as {name}")

        # placed near the planned centre
        placed = [centre(name) for name in members if name in components]
        if placed:
            x = sum(point[0] for point in placed) / len(placed)
            y = sum(point[1] for point in placed) / len(placed)
            drift = math.hypot(x - plan["planned"][0], y - plan["planned"][1])
            if drift > args.drift:
                fail(f"group {group} stands {drift:.1f} um from its planned centre, over {args.drift} um")
            plan["centre"] = (x, y)

        # inputs on the group's own ties, outputs open
        tie_nets = {tie: pins.get((f"spare_{group}_tie{tie}", pin)) for tie, (cell, pin) in TIES.items()}
        for kind, count, cell in GROUP_CELLS:
            for index in range(count):
                name = f"spare_{group}_{kind}_{index}"
                if name not in components:
                    continue
                tie_net = tie_nets[INPUT_TIE[kind]]
                inputs = ["D"] if kind == "flop" else GATE_INPUTS[kind]
                for pin in inputs:
                    if tie_net is None or pins.get((name, pin)) != tie_net:
                        fail(f"{name}/{pin} is on {pins.get((name, pin))}, not on the group's tie{INPUT_TIE[kind]}")
                if kind != "flop":
                    net = pins.get((name, "Y"))
                    if net is not None and len(nets[net]) > 1:
                        fail(f"{name}/Y drives {len(nets[net]) - 1} pins")
                    continue
                if root_port(pins.get((name, "SE"))) != args.scan_enable:
                    fail(f"{name}/SE is not on {args.scan_enable}")
                clock = root_port(pins.get((name, "CLK")))
                if clock not in plan["clocks"]:
                    fail(f"{name}/CLK comes from {clock}, planned {' or '.join(plan['clocks'])}")
                if pins.get((name, "SI")) is None:
                    fail(f"{name}/SI is off the chains")

                # the output feeds its chain successor alone, through hold buffers at most
                loads = []
                queue = [pins.get((name, "QN"))]
                while queue:
                    net = queue.pop()
                    if net is None:
                        fail(f"{name}/QN drives nothing")
                        break
                    for inst, pin in nets[net]:
                        if inst == name or pin in ("Y", "QN"):
                            continue
                        if inst == "PIN":
                            loads.append(("port", pin))
                        elif PASS_THROUGH.match(components[inst][0]) and pin == "A":
                            queue.append(pins.get((inst, "Y")))
                        else:
                            loads.append((inst, pin))
                if len(loads) != 1 or not (loads[0][1] == "SI" or loads[0][0] == "port"):
                    fail(f"{name}/QN feeds {loads}, not one chain successor")
        if len(failures) == problems and "centre" in plan:
            complete.append(plan["centre"])

    # reach of every standard cell
    cells = 0
    area = 0.0
    spare_area = 0.0
    worst = (0.0, None)
    for name, (master, status, x, y, orient) in components.items():
        if x is None or SKIPPED.match(master):
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        cells += 1
        area += width * height
        if name.startswith("spare_"):
            spare_area += width * height
            continue
        point = (x + width / 2, y + height / 2)
        distance = min((math.hypot(point[0] - group[0], point[1] - group[1]) for group in complete), default=math.inf)
        if distance > worst[0]:
            worst = (distance, name)
    if worst[0] > args.reach:
        fail(f"{worst[1]} is {worst[0]:.1f} um from the nearest complete group, over {args.reach} um")

    with open(args.list, "w") as out:
        out.write("# instance master group x y (um, lower left)\n")
        for name, (master, group, x, y) in sorted(spares.items(), key=lambda item: (item[1][1], item[0])):
            out.write(f"{name} {master} {group} {x:.3f} {y:.3f}\n")

    print(f"spares {args.level}: {len(complete)} of {len(groups)} groups complete, {len(spares)} spare cells, "
          f"{100.0 * len(spares) / max(cells, 1):.2f}% of {cells} cells and {100.0 * spare_area / max(area, 1e-9):.2f}% "
          f"of their area, farthest cell {worst[0]:.1f} um from a group")
    if failures:
        print(f"spares {args.level}: FAIL, {len(failures)} faults")
        return 1
    print(f"spares {args.level}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
