#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

from project_checks import HOLD_BUFFERS


def doctor_bank(source, target, banks):
    # every cell turned to SLVT, the rows repeated one core height up so that the core doubles, and enough hold
    # buffers added that the banks alone exceed the assembled design's bound
    text = source.read_text()
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    components = re.sub(r"^(\s*- \S+ \S+?)_(R|L)( )", r"\1_SL\3", text[start:end], flags=re.M)
    rows = re.findall(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (.*)$", text, flags=re.M)
    if not rows:
        sys.exit(f"project_checks_fault: no rows in {source}")
    low = min(int(row[3]) for row in rows)
    high = max(int(row[3]) for row in rows)
    height = high - low + (high - low) // max(len({row[3] for row in rows}) - 1, 1)
    copies = "".join(f"ROW {name}_copy {site} {x} {int(y) + height} {rest}\n" for name, site, x, y, rest in rows)

    count = HOLD_BUFFERS // banks + 1
    first = max((int(number) for number in re.findall(r"^\s*- hold(\d+) ", components, flags=re.M)), default=0) + 1
    components, found = re.subn(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) + count} ;",
                                components, count=1, flags=re.M)
    if not found:
        sys.exit(f"project_checks_fault: no count of components in {source}")
    x, y = rows[0][2], rows[0][3]
    components += "".join(f"\n    - hold{number} BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( {x} {y} ) N ;"
                          for number in range(first, first + count))
    first_row = text.index("\nROW ") + 1
    target.write_text(text[:first_row] + copies + text[first_row:start] + components + text[end:])


def doctor_top(source, target, bank, moved, setup):
    # an east bank moved 10 um out, the die 30% taller, one reserved-track blockage half a track aside and an M7 pin
    # moved onto a reserved track
    text = source.read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, flags=re.M).group(1))
    tracks = dict(re.findall(r"^set m7_(pitch|offset) ([0-9.]+)$", setup.read_text(), flags=re.M))
    step = round(3 * float(tracks["pitch"]) * units)
    offset = round(float(tracks["offset"]) * units)
    text, count = re.subn(r"(\+ LAYER M7 \(.*\n\s*\+ (?:FIXED|PLACED) \( )(-?\d+)",
                          lambda match: f"{match.group(1)}{offset + round((int(match.group(2)) - offset) / step) * step}",
                          text, count=1)
    if not count:
        sys.exit(f"project_checks_fault: no M7 pin in {source}")
    text, count = re.subn(rf"^(\s*- {moved} {bank} \+ \w+ \( )(-?\d+)( -?\d+ \))",
                          lambda match: f"{match.group(1)}{int(match.group(2)) + 10 * units}{match.group(3)}",
                          text, count=1, flags=re.M)
    if not count:
        sys.exit(f"project_checks_fault: no {moved} in {source}")
    text, count = re.subn(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                          lambda match: f"DIEAREA ( {match.group(1)} {match.group(2)} ) ( {match.group(3)} "
                                        f"{int(match.group(2)) + int((int(match.group(4)) - int(match.group(2))) * 1.3)} )",
                          text, count=1, flags=re.M)
    if not count:
        sys.exit(f"project_checks_fault: no DIEAREA in {source}")
    text, count = re.subn(r"^(\s*- LAYER M7 RECT \( )(-?\d+)( -?\d+ \) \( )(-?\d+)",
                          lambda match: f"{match.group(1)}{int(match.group(2)) + step // 2}{match.group(3)}{int(match.group(4)) + step // 2}",
                          text, count=1, flags=re.M)
    if not count:
        sys.exit(f"project_checks_fault: no M7 blockage in {source}")
    target.write_text(text)


def write_reports(folder, banks):
    # a level of each sign-off run with its drop by rail, together over 3%, and a bench with one bank a cycle late
    for name, drop in (("bank", 1.4), ("top", 1.9)):
        items = [{"name": f"drop/{rail}", "status": "pass", "text": f"{drop:.4f} % (at most 1.5)"} for rail in ("VDD", "VSS")]
        (folder / f"{name}_report.json").write_text(json.dumps({"checks": {"ir": {"items": items}}}, indent=1))
    figures = {f"bench_max_latency_bank{bank}_cycles": 8.0 if bank == banks - 2 else 6.0 for bank in range(banks)}
    (folder / "bench_report.json").write_text(json.dumps({"figures": figures}, indent=1))

    # the banks' registers clocked 150 ps ahead of the top's
    for corner in ("SS", "FF"):
        session = folder / "flat" / f"func_{corner}"
        session.mkdir(parents=True, exist_ok=True)
        lines = ["clock\ttop\t4000\t480.0\t500.0\t520.0"]
        lines += [f"clock\tu_bank{bank}\t8000\t330.0\t350.0\t370.0" for bank in range(banks)]
        (session / "result.txt").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank-def", type=pathlib.Path, required=True)
    parser.add_argument("--top-def", type=pathlib.Path, required=True)
    parser.add_argument("--bank", default="compactor_bank")
    parser.add_argument("--moved", default="u_bank1")
    parser.add_argument("--banks", type=int, default=4)
    parser.add_argument("--setup", type=pathlib.Path, default=pathlib.Path("flow/compactor/setup.tcl"))
    parser.add_argument("--out", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    doctor_bank(arguments.bank_def, arguments.out / "bank.def", arguments.banks)
    doctor_top(arguments.top_def, arguments.out / "top.def", arguments.bank, arguments.moved, arguments.setup)
    write_reports(arguments.out, arguments.banks)
    print(f"project_checks_fault: doctored inputs in {arguments.out}")


if __name__ == "__main__":
    main()
