#!/usr/bin/env python3
import argparse
import pathlib
import sys


def read_session(path):
    session = {"paths": [], "clocks": {}, "unlinked": [], "unannotated": []}
    for line in path.read_text().splitlines():
        words = line.split("\t")
        if not words:
            continue
        key = words[0]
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
    return session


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

    # slack
    lines.append(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} {'hold TNS':>10}")
    for (mode, corner), session in sorted(sessions.items()):
        setup = session.get("setup")
        hold = session.get("hold")
        if setup is None or hold is None:
            faults.append(f"{mode} {corner}: no slack in the result")
            continue
        lines.append(f"{mode:6} {corner:6} {setup[0]:10.1f} {setup[1]:10.1f} {hold[0]:10.1f} {hold[1]:10.1f}")
        if setup[0] < 0:
            faults.append(f"{mode} {corner}: setup WNS {setup[0]:.1f} ps")
        if hold[0] < 0:
            faults.append(f"{mode} {corner}: hold WNS {hold[0]:.1f} ps")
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
