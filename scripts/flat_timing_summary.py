#!/usr/bin/env python3
import argparse
import pathlib
import sys

PORT_GROUPS = ("bcast_in", "drain_ready", "drain_out", "status_out", "rst_n", "scan_en", "scan_in", "scan_out")
PATH_CLASSES = ("bank_internal", "top_internal", "top_to_bank", "bank_to_top", "input_to_register",
                "register_to_output", "into_macro", "out_of_macro", "lite_to_clk", "clk_to_lite")
KINDS = ("setup", "hold")

# Port groups that the constraints leave without a path. scan_en is held by case analysis in both modes, and
# the functional constraints cut setup from the scan inputs. A path found there means that a constraint was lost.
UNTIMED = {
    ("func", "scan_en", "setup"): "held by case analysis",
    ("func", "scan_en", "hold"): "held by case analysis",
    ("func", "scan_in", "setup"): "a false path in func",
}


def slack_or_none(word):
    return None if word == "none" else float(word)


def read_session(path):
    session = {"paths": [], "clocks": {}, "unlinked": [], "unannotated": [], "boundary": {}, "classes": {},
               "endpoints": {}, "unparsed": []}
    for line in path.read_text().splitlines():
        words = line.split("\t")
        if not words:
            continue
        key = words[0]
        try:
            read_line(session, key, words)
        except (ValueError, IndexError):
            session["unparsed"].append(line)
    return session


def read_line(session, key, words):
    if key == "leaves":
        session["counts"] = dict(zip(words[0::2], (int(word) for word in words[1::2])))
    elif key == "annotation":
        session["annotation"] = dict(zip(words[1::2], (int(word) for word in words[2::2])))
    elif key in ("unlinked", "unannotated"):
        session[key].append(" ".join(words[1:]))
    elif key == "banks":
        session["banks"] = words[1:]
    elif key in ("setup", "hold"):
        session[key] = (float(words[1]), float(words[2]))
    elif key == "path":
        session["paths"].append((words[1], float(words[2]), words[3], words[4], words[5] == "estimate"))
    elif key == "clock":
        session["clocks"][words[1]] = (int(words[2]), float(words[3]), float(words[4]), float(words[5]))
    elif key == "boundary":
        session["boundary"][words[1], words[2], words[3]] = (slack_or_none(words[4]), words[5], words[6],
                                                            int(words[7]), int(words[8]))
    elif key == "class":
        session["classes"][words[1], words[2]] = (slack_or_none(words[3]), words[4], words[5],
                                                 words[6] == "estimate")
    elif key == "endpoints":
        session["endpoints"][words[1]] = (int(words[2]), int(words[3]))


def last_error(log):
    if not log.exists():
        return "no log"
    lines = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("Error")]
    return lines[-1] if lines else "no result"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=pathlib.Path, required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--slow", default="SS")
    parser.add_argument("--fast", default="FF")
    parser.add_argument("--banks", type=int, required=True)
    parser.add_argument("--paths", type=int, default=5)
    parser.add_argument("--setup-bound", type=float, default=40.0)
    parser.add_argument("--hold-bound", type=float, default=5.0)
    parser.add_argument("--inputs", type=pathlib.Path, nargs="+", required=True)
    arguments = parser.parse_args()

    faults = [f"{path} is missing" for path in arguments.inputs if not path.exists()]
    newest = max((path.stat().st_mtime for path in arguments.inputs if path.exists()), default=0)
    lines = ["Flat timing of both levels on extracted parasitics (times in ps)", ""]
    sessions = {}
    for mode in arguments.modes:
        for corner in (arguments.slow, arguments.fast):
            result = arguments.build / f"{mode}_{corner}" / "result.txt"
            if result.exists() and result.stat().st_mtime < newest:
                faults.append(f"{mode} {corner}: the result is older than its inputs")
            elif result.exists():
                sessions[mode, corner] = read_session(result)
            else:
                faults.append(f"{mode} {corner}: {last_error(result.parent / 'sta.log')}")

    # link and parasitics
    for (mode, corner), session in sessions.items():
        counts = session.get("counts", {})
        annotation = session.get("annotation", {})
        banks = session.get("banks", [])
        if counts.get("unlinked", 1):
            faults.append(f"{mode} {corner}: {counts.get('unlinked', '?')} unlinked instances, "
                          + ", ".join(session["unlinked"][:3]))
        if len(banks) != arguments.banks:
            faults.append(f"{mode} {corner}: {len(banks)} bank instances linked to the bank's netlist, "
                          f"expected {arguments.banks}")
        missing = annotation.get("unannotated", 1) + annotation.get("partial", 1)
        if missing:
            faults.append(f"{mode} {corner}: {annotation.get('unannotated', '?')} nets without parasitics and "
                          f"{annotation.get('partial', '?')} only partly annotated, "
                          + ", ".join(session["unannotated"][:4]))
    first = next(iter(sessions.values()), None)
    if first:
        counts = first.get("counts", {})
        annotation = first.get("annotation", {})
        lines.append(f"instances: {counts.get('leaves', 0)} leaf cells ({counts.get('physical', 0)} fill, decap "
                     f"and tap cells without timing), {counts.get('unlinked', 0)} unlinked; banks "
                     + " ".join(first.get("banks", [])))
        lines.append(f"parasitics: {annotation.get('unannotated', 0)} driven nets without, "
                     f"{annotation.get('partial', 0)} partly annotated, {annotation.get('dangling', 0)} "
                     "drivers without a load")
        lines.append("")

    # lines that the summary cannot read
    for (mode, corner), session in sessions.items():
        for line in session["unparsed"][:3]:
            faults.append(f"{mode} {corner}: unparsed result line: {line}")

    # slack and timed endpoints
    lines.append(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} {'hold TNS':>10}"
                 f" {'setup ends':>11} {'failing':>8} {'hold ends':>10} {'failing':>8}")
    for (mode, corner), session in sorted(sessions.items()):
        setup = session.get("setup")
        hold = session.get("hold")
        if setup is None or hold is None:
            faults.append(f"{mode} {corner}: no slack in the result")
            continue
        ends = []
        for kind in KINDS:
            count, failing = session["endpoints"].get(kind, (None, None))
            if count is None:
                faults.append(f"{mode} {corner}: no {kind} endpoint count in the result")
            elif failing:
                faults.append(f"{mode} {corner}: {failing} of {count} endpoints fail {kind}")
            ends.append(("?", "?") if count is None else (count, failing))
        lines.append(f"{mode:6} {corner:6} {setup[0]:10.1f} {setup[1]:10.1f} {hold[0]:10.1f} {hold[1]:10.1f}"
                     f" {ends[0][0]:>11} {ends[0][1]:>8} {ends[1][0]:>10} {ends[1][1]:>8}")
        if setup[0] < 0:
            faults.append(f"{mode} {corner}: setup WNS {setup[0]:.1f} ps")
        elif (mode, corner) == (arguments.modes[0], arguments.slow) and setup[0] < arguments.setup_bound:
            faults.append(f"{mode} {corner}: setup WNS {setup[0]:+.1f} ps, under the setup bound of "
                          f"{arguments.setup_bound:+.1f} ps")
        if hold[0] < 0:
            faults.append(f"{mode} {corner}: hold WNS {hold[0]:.1f} ps")
        elif hold[0] < arguments.hold_bound:
            faults.append(f"{mode} {corner}: hold WNS {hold[0]:+.1f} ps, under the hold bound of "
                          f"{arguments.hold_bound:+.1f} ps")
    lines.append(f"bounds: setup WNS at least {arguments.setup_bound:+.1f} in {arguments.modes[0]} at {arguments.slow} "
                 f"and met elsewhere, hold WNS at least {arguments.hold_bound:+.1f} in every mode and corner")
    lines.append("")

    # every session must hold a line for each bank, port group and check, with a path wherever one is timed
    for (mode, corner), session in sorted(sessions.items()):
        missing = []
        for bank in session.get("banks", []):
            for group in PORT_GROUPS:
                for kind in KINDS:
                    where = f"{mode} {corner}: {bank} {group} {kind}"
                    line = session["boundary"].get((bank, group, kind))
                    if line is None:
                        missing.append(f"{bank} {group} {kind}")
                        continue
                    slack, start, end, count, pins = line
                    reason = UNTIMED.get((mode, group, kind))
                    if not pins:
                        faults.append(f"{where}: no pins found (the check could not run)")
                    elif slack is None and not reason:
                        faults.append(f"{where}: no path through its {pins} pins (the check could not run)")
                    elif slack is not None and reason:
                        faults.append(f"{where}: a path from {start} to {end}, where none should be ({reason})")
                    elif slack is not None and slack < 0:
                        faults.append(f"{where}: slack {slack:.1f} ps from {start} to {end}")
        if missing:
            faults.append(f"{mode} {corner}: {len(missing)} boundary lines missing from the result, "
                          + ", ".join(missing[:3]))

    # boundary slack of the functional mode, endpoints reached in parentheses
    mode = arguments.modes[0]
    for kind, corner in (("setup", arguments.slow), ("hold", arguments.fast)):
        session = sessions.get((mode, corner))
        if not session:
            continue
        banks = session.get("banks", [])
        lines.append(f"bank boundary, {mode} {kind} at {corner}, worst slack (endpoints reached), - where the "
                     "constraints time no path")
        lines.append(f"  {'port group':12}" + "".join(f" {bank:>14}" for bank in banks))
        for group in PORT_GROUPS:
            cells = []
            for bank in banks:
                line = session["boundary"].get((bank, group, kind))
                if line is None:
                    cells.append("missing")
                elif line[0] is None and (mode, group, kind) in UNTIMED:
                    cells.append("-")
                elif line[0] is None:
                    cells.append("no path" if line[4] else "no pins")
                else:
                    cells.append(f"{line[0]:.1f} ({line[3]})")
            lines.append(f"  {group:12}" + "".join(f" {cell:>14}" for cell in cells))
        lines.append("")

    # worst path of each class, setup at the slow corner and hold at the fast one
    columns = [(mode, kind, corner) for mode in arguments.modes
               for kind, corner in (("setup", arguments.slow), ("hold", arguments.fast))]
    for (mode, corner), session in sorted(sessions.items()):
        missing = []
        for path_class in PATH_CLASSES:
            for kind in KINDS:
                where = f"{mode} {corner}: class {path_class} {kind}"
                line = session["classes"].get((path_class, kind))
                if line is None:
                    missing.append(f"{path_class} {kind}")
                elif line[0] is None:
                    faults.append(f"{where}: no path found (the check could not run)")
                elif line[0] < 0:
                    faults.append(f"{where}: slack {line[0]:.1f} ps from {line[1]} to {line[2]}")
        if missing:
            faults.append(f"{mode} {corner}: {len(missing)} class lines missing from the result, "
                          + ", ".join(missing[:3]))
    lines.append("worst path of each class (an estimate where a macro is on the path, as the macros have a typical "
                 "view only)")
    lines.append(f"  {'class':20}" + "".join(f" {mode + ' ' + kind + ' ' + corner:>22}" for mode, kind, corner in columns))
    for path_class in PATH_CLASSES:
        cells = []
        for mode, kind, corner in columns:
            line = sessions.get((mode, corner), {}).get("classes", {}).get((path_class, kind))
            if line is None:
                cells.append("missing")
            elif line[0] is None:
                cells.append("no path")
            else:
                cells.append(f"{line[0]:.1f}" + (" estimate" if line[3] else ""))
        lines.append(f"  {path_class:20}" + "".join(f" {cell:>22}" for cell in cells))
    lines.append("")

    # worst paths: setup at the slow corner, hold at the fast one
    lines.append("worst paths, then the worst from or to a macro (an estimate, as the macros have a typical view only)")
    for mode in arguments.modes:
        for kind, corner in (("setup", arguments.slow), ("hold", arguments.fast)):
            session = sessions.get((mode, corner))
            if not session:
                continue
            lines.append(f"{mode} {kind} at {corner}:")
            paths = [path for path in session["paths"] if path[0] == kind][:arguments.paths]
            macro_paths = sorted((path for path in session["paths"] if path[0] == f"{kind}_macro"), key=lambda path: path[1])
            for _, slack, start, end, estimate in paths + macro_paths[:2]:
                mark = " (estimate)" if estimate else ""
                lines.append(f"  {slack:8.1f}  {start} -> {end}{mark}")
            if not macro_paths:
                faults.append(f"{mode} {corner}: no {kind} path from or to a macro was found")
    lines.append("")

    # clk arrival at the registers of every level
    for corner in (arguments.slow, arguments.fast):
        session = sessions.get((arguments.modes[0], corner))
        if not session or not session["clocks"]:
            faults.append(f"{arguments.modes[0]} {corner}: no clk arrivals")
            continue
        lines.append(f"clk arrival at the registers, {corner} (late)   count      min     mean      max")
        for level, (count, low, mean, high) in sorted(session["clocks"].items()):
            lines.append(f"  {level:38} {count:7} {low:8.1f} {mean:8.1f} {high:8.1f}")
        low = min(value[1] for value in session["clocks"].values())
        high = max(value[3] for value in session["clocks"].values())
        lines.append(f"  all levels: spread {high - low:.1f}, insertion {low:.1f} to {high:.1f}")
    lines.append("")

    lines.extend(f"FAIL {fault}" for fault in faults)
    lines.append("flat timing: " + ("FAIL" if faults else "PASS"))
    text = "\n".join(lines) + "\n"
    (arguments.build / "summary.txt").write_text(text)
    sys.stdout.write(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
