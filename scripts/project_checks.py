#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import re
import subprocess
import sys

# the specification's targets; the flow's settings hold the SLVT and utilization ones
CHANNEL_UM = 12.0
ASPECT = 1.3
IR_DROP_PCT = 3.0
LATENCY_CYCLES = 7
HOLD_BUFFERS = 5000

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FILL = re.compile(r"^(FILLER|DECAP)")
HOLD_BUFFER = re.compile(r"^hold[0-9]+$")
SWAPPED = {"N": False, "S": False, "FN": False, "FS": False, "E": True, "W": True, "FE": True, "FW": True}


class CheckError(Exception):
    pass


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes.setdefault(name, (float(words[1]), float(words[3])))
    return sizes


def read_def(path):
    path = pathlib.Path(path)
    if not path.exists():
        raise CheckError(f"{path} is missing")
    design = {"components": [], "rows": [], "die": None, "units": None}
    section = None
    with path.open() as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = tuple(numbers[:4])
            elif words[0] == "ROW":
                design["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                                       int(words[11]), int(words[12])))
            elif words[0] == "COMPONENTS":
                section = "components"
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                section = None
            elif section == "components" and words[0] == "-":
                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                location = (int(placed.group(1)), int(placed.group(2)), placed.group(3)) if placed else None
                design["components"].append((words[1], words[2], location))
    if design["units"] is None or design["die"] is None:
        raise CheckError(f"{path} has no UNITS or DIEAREA")
    return design


def report(name, ok, figure, source):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {figure} ({source})")
    return ok


def check_slvt(bank_def, top_def, banks, limit):
    shares = []
    totals = [0, 0]
    for level, path, copies in (("bank", bank_def, banks), ("top", top_def, 1)):
        design = read_def(path)
        cells = [master for _, master, _ in design["components"]
                 if master.endswith(("_R", "_L", "_SL")) and not PHYSICAL.match(master)]
        if not cells:
            raise CheckError(f"{path} has no standard cells")
        slvt = sum(master.endswith("_SL") for master in cells)
        shares.append((level, slvt / len(cells), slvt, len(cells)))
        totals[0] += copies * slvt
        totals[1] += copies * len(cells)
    shares.append((f"overall ({banks} banks)", totals[0] / totals[1], totals[0], totals[1]))
    figure = ", ".join(f"{level} {share:.1%} ({slvt} of {count})" for level, share, slvt, count in shares)
    ok = all(share <= limit for _, share, _, _ in shares)
    return report("slvt", ok, f"{figure}, at most {limit:.0%}", f"{bank_def}, {top_def}")


def check_utilization(bank_def, sizes, target, tolerance):
    design = read_def(bank_def)
    units = design["units"]
    if not design["rows"]:
        raise CheckError(f"{bank_def} has no rows")
    x_low = y_low = float("inf")
    x_high = y_high = float("-inf")
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        if site not in sizes:
            raise CheckError(f"site {site} is in no LEF")
        width, height = sizes[site]
        x_low, y_low = min(x_low, x), min(y_low, y)
        x_high = max(x_high, x + max(count_x - 1, 0) * step_x + width * units)
        y_high = max(y_high, y + max(count_y - 1, 0) * step_y + height * units)
    core = (x_high - x_low) * (y_high - y_low) / units**2
    area = 0.0
    unknown = set()
    for _, master, _ in design["components"]:
        if FILL.match(master):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        area += sizes[master][0] * sizes[master][1]
    if unknown:
        raise CheckError(f"{len(unknown)} masters are in no LEF, such as {sorted(unknown)[0]}")
    utilization = area / core
    ok = abs(utilization - target) <= tolerance
    figure = f"{utilization:.1%} ({area:.0f} um2 of cells, taps and macros over a core of {core:.0f} um2), target {target:.0%} +- {tolerance:.0%}"
    return report("utilization", ok, figure, bank_def)


def check_channels(top_def, sizes, bank):
    design = read_def(top_def)
    units = design["units"]
    if bank not in sizes:
        raise CheckError(f"{bank} is in no LEF")
    boxes = {}
    for name, master, location in design["components"]:
        if master != bank:
            continue
        if location is None:
            raise CheckError(f"{name} is not placed")
        x, y, orient = location
        width, height = sizes[bank]
        if SWAPPED.get(orient, False):
            width, height = height, width
        boxes[name] = (x / units, y / units, x / units + width, y / units + height)
    if len(boxes) < 2:
        raise CheckError(f"{len(boxes)} instances of {bank} in {top_def}")

    # a channel lies between two banks side by side; banks one above the other face the band
    channels = []
    names = sorted(boxes)
    for first in names:
        for second in names:
            a, b = boxes[first], boxes[second]
            if a[2] <= b[0] and min(a[3], b[3]) > max(a[1], b[1]):
                between = [other for other in names if other not in (first, second)
                           and boxes[other][0] < b[0] and boxes[other][2] > a[2]
                           and min(boxes[other][3], a[3], b[3]) > max(boxes[other][1], a[1], b[1])]
                if not between:
                    channels.append((b[0] - a[2], first, second))
    ok = bool(channels) and all(width <= CHANNEL_UM for width, _, _ in channels)
    figure = ", ".join(f"{first}-{second} {width:.3f} um" for width, first, second in sorted(channels, key=lambda item: item[1:]))
    return report("channels", ok, f"{figure or 'no channel found'}, at most {CHANNEL_UM:g} um", top_def)


def check_aspect(top_def):
    design = read_def(top_def)
    units = design["units"]
    x_low, y_low, x_high, y_high = design["die"]
    width, height = (x_high - x_low) / units, (y_high - y_low) / units
    aspect = max(width, height) / min(width, height)
    return report("aspect", aspect <= ASPECT, f"{aspect:.3f} ({width:.3f} x {height:.3f} um), at most {ASPECT}", top_def)


def check_hold_buffers(bank_def, top_def, banks):
    counts = {}
    for level, path in (("bank", bank_def), ("top", top_def)):
        design = read_def(path)
        if not design["components"]:
            raise CheckError(f"{path} has no components")
        counts[level] = sum(bool(HOLD_BUFFER.match(name)) for name, _, _ in design["components"])
    total = banks * counts["bank"] + counts["top"]
    figure = (f"bank {counts['bank']} x {banks} copies + top {counts['top']} = {total} hold buffers in the assembled "
              f"design, at most {HOLD_BUFFERS}")
    empty = [level for level, count in counts.items() if not count]
    if empty:
        figure += f" (none at all in the {' and the '.join(empty)})"
    return report("hold_buffers", total <= HOLD_BUFFERS, figure, f"{bank_def}, {top_def}")


def read_clocks(path):
    if not path.exists():
        raise CheckError(f"{path} is missing (run make flat-timing)")
    clocks = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "clock":
            clocks[fields[1]] = (int(fields[2]), float(fields[3]), float(fields[4]), float(fields[5]))
    if not clocks:
        raise CheckError(f"{path} has no clk arrivals")
    return clocks


def check_clock(flat, corners, windows):
    missing = [corner for corner in corners if corner not in windows]
    if missing:
        raise CheckError(f"no clock window for {', '.join(missing)}")
    unused = sorted(set(windows) - set(corners))
    if unused:
        raise CheckError(f"clock windows for corners that are not checked: {', '.join(unused)}")
    ok = True
    for corner in corners:
        window = windows[corner]
        path = flat / f"func_{corner}" / "result.txt"
        clocks = read_clocks(path)
        count = sum(value[0] for value in clocks.values())
        mean = sum(value[0] * value[2] for value in clocks.values()) / count
        low = min(value[1] for value in clocks.values())
        high = max(value[3] for value in clocks.values())
        deviation = max(high - mean, mean - low)
        levels = ", ".join(f"{level} {value[2]:.1f}" for level, value in sorted(clocks.items()))
        figure = (f"{corner}: skew {high - low:.1f} ps over {count} registers, insertion {low:.1f} to {high:.1f} ps "
                  f"(mean {mean:.1f}; by level {levels}), farthest {deviation:.1f} ps from the mean, at most {window:g}")
        ok &= report("clock", deviation <= window, figure, path)
    return ok


def read_report(path):
    if not path.exists():
        raise CheckError(f"not run, {path} is missing")
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise CheckError(f"{path} is no report: {error}")


def check_ir(reports):
    drops = {}
    for path in reports:
        data = read_report(path)
        items = data.get("checks", {}).get("ir", {}).get("items", [])
        found = {}
        for item in items:
            rail = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
            value = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
            if rail and value:
                found[rail.group(1)] = float(value.group(1))
        if not found:
            raise CheckError(f"not run, {path} has no ir drop by rail")
        for rail, value in found.items():
            drops.setdefault(rail, []).append(value)
    ok = all(len(values) == len(reports) and sum(values) <= IR_DROP_PCT for values in drops.values())
    figure = ", ".join(f"{rail} {' + '.join(f'{value:.2f}' for value in values)} = {sum(values):.2f} %"
                       for rail, values in sorted(drops.items()))
    return report("ir", ok, f"{figure}, at most {IR_DROP_PCT:g} % per rail", ", ".join(map(str, reports)))


def check_tracks(command, environment, log):
    result = subprocess.run(command, shell=True, env={**os.environ, **environment}, capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    line = next((line for line in result.stdout.splitlines() if line.startswith("reserved tracks:")), None)
    if line is None:
        raise CheckError(f"the track check did not run, see {log}")
    ok = result.returncode == 0 and re.search(r": 0 without a blockage, 0 shapes on them of [1-9]", line) is not None
    return report("m7", ok, line.removeprefix("reserved tracks: ").strip() + ", none allowed", f"{environment['RESERVATION_DEF']}, {log}")


def check_latency(path, banks):
    data = read_report(path)
    figures = data.get("figures", {})
    latencies = {}
    for bank in range(banks):
        for key in (f"bench_max_latency_bank{bank}_cycles", f"bench_latency_bank{bank}_cycles"):
            if key in figures:
                latencies[bank] = figures[key]
                break
    if len(latencies) < banks:
        raise CheckError(f"not run, {path} has latency figures for banks {sorted(latencies)} only")
    ok = all(value <= LATENCY_CYCLES for value in latencies.values())
    figure = ", ".join(f"bank{bank} {value:g}" for bank, value in sorted(latencies.items()))
    return report("latency", ok, f"{figure} cycles, at most {LATENCY_CYCLES}", path)


def corner_window(word):
    corner, _, window = word.partition("=")
    if not corner or not re.fullmatch(r"\d+(\.\d+)?", window):
        raise argparse.ArgumentTypeError(f"{word} is no CORNER=PS")
    return corner, float(window)


def guarded(name, check, *arguments):
    try:
        return check(*arguments)
    except CheckError as error:
        return report(name, False, str(error), "could not run")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank", default="compactor_bank")
    parser.add_argument("--banks", type=int, default=4)
    parser.add_argument("--bank-def", type=pathlib.Path, required=True)
    parser.add_argument("--top-def", type=pathlib.Path, required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--settings", type=pathlib.Path, required=True)
    parser.add_argument("--flat", type=pathlib.Path, required=True)
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--clock-window", type=corner_window, nargs="+", required=True, metavar="CORNER=PS")
    parser.add_argument("--ir-reports", type=pathlib.Path, nargs="+", required=True)
    parser.add_argument("--bench-report", type=pathlib.Path, required=True)
    parser.add_argument("--track-check", required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)

    missing = [path for path in arguments.lefs if not pathlib.Path(path).exists()]
    sizes = read_lef_sizes([path for path in arguments.lefs if path not in missing])
    settings = arguments.settings.read_text() if arguments.settings.exists() else ""
    target = re.search(r"^set target_utilization ([0-9.]+)", settings, re.M)
    tolerance = re.search(r"^set utilization_tolerance ([0-9.]+)", settings, re.M)
    slvt_limit = re.search(r"^set slvt_share_limit ([0-9.]+)", settings, re.M)

    if slvt_limit:
        results = [guarded("slvt", check_slvt, arguments.bank_def, arguments.top_def, arguments.banks,
                           float(slvt_limit.group(1)))]
    else:
        results = [report("slvt", False, f"no SLVT limit in {arguments.settings}", "could not run")]
    if missing or not (target and tolerance):
        reason = f"{missing[0]} is missing" if missing else f"no utilization target in {arguments.settings}"
        results.append(report("utilization", False, reason, "could not run"))
        results.append(report("channels", False, reason, "could not run"))
    else:
        results.append(guarded("utilization", check_utilization, arguments.bank_def, sizes,
                               float(target.group(1)), float(tolerance.group(1))))
        results.append(guarded("channels", check_channels, arguments.top_def, sizes, arguments.bank))
    results.append(guarded("aspect", check_aspect, arguments.top_def))
    results.append(guarded("hold_buffers", check_hold_buffers, arguments.bank_def, arguments.top_def, arguments.banks))
    results.append(guarded("clock", check_clock, arguments.flat, arguments.corners, dict(arguments.clock_window)))
    results.append(guarded("ir", check_ir, arguments.ir_reports))
    environment = {"RESERVATION_DEF": str(arguments.top_def), "RESERVATION_LEFS": " ".join(arguments.lefs)}
    results.append(guarded("m7", check_tracks, arguments.track_check, environment, arguments.out / "tracks.log"))
    results.append(guarded("latency", check_latency, arguments.bench_report, arguments.banks))

    failed = results.count(False)
    print(f"project checks: {'PASS' if not failed else 'FAIL'}, {failed} of {len(results)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
