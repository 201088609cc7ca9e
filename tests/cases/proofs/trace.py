#!/usr/bin/env python3
import argparse
import re
import sys


def read_vcd(path):
    names = {}
    scopes = []
    values = {}
    rows = []
    with open(path) as vcd:
        text = vcd.read()
    header, _, body = text.partition("$enddefinitions")
    for match in re.finditer(r"\$scope \S+ (\S+) \$end|(\$upscope) \$end|\$var \S+ \d+ (\S+) (\S+)(?: \[[^\]]*\])? \$end",
                             header):
        if match.group(1):
            scopes.append(match.group(1))
        elif match.group(2):
            scopes.pop()
        else:
            names.setdefault(match.group(3), []).append(".".join(scopes[1:] + [match.group(4)]))
    time = None
    for line in body.split("\n"):
        line = line.strip()
        if line.startswith("#"):
            if time is not None:
                rows.append(dict(values))
            time = int(line[1:])
            continue
        match = re.match(r"^b([01xz]+) (\S+)$", line) or re.match(r"^([01xz])(\S+)$", line)
        if match and match.group(2) in names:
            for name in names[match.group(2)]:
                values[name] = match.group(1)
    if time is not None:
        rows.append(dict(values))
    return rows


def main():
    parser = argparse.ArgumentParser(description="outputs of a miter's trace that differ, cycle by cycle")
    parser.add_argument("vcd")
    parser.add_argument("--show", action="append", default=[], help="pattern of further signals to print")
    args = parser.parse_args()

    rows = read_vcd(args.vcd)
    if not rows:
        print(f"trace: {args.vcd} holds no values", file=sys.stderr)
        sys.exit(1)
    shown = None
    found = 0
    for row in rows:
        cycle = int(row.get("cycles", "0").replace("x", "0"), 2)
        differing = sorted(name[len("u_miter.differs."):] for name, value in row.items()
                           if name.startswith("u_miter.differs.") and value == "1")
        lines = []
        for name in differing:
            gold = row.get(f"u_miter.gold.{name}")
            mutant = row.get(f"u_miter.mutant.{name}")
            lines.append(f"  {name} differs" + (f": {gold} in the unit, {mutant} in the mutant" if gold else ""))
        for pattern in args.show:
            for name in sorted(row):
                if re.search(pattern, name):
                    lines.append(f"  {name} = {row[name]}")
        if (cycle, lines) != shown:
            print(f"cycle {cycle}:")
            print("\n".join(lines) if lines else "  no difference")
            shown = (cycle, lines)
        found += len(differing)
    if not found:
        print("trace: no output differs in the trace", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
