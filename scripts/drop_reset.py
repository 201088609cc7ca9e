#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Copy an RTL file with the reset assignment of one register taken out.")
    parser.add_argument("source")
    parser.add_argument("register")
    parser.add_argument("copy")
    options = parser.parse_args()

    lines = Path(options.source).read_text().splitlines(keepends=True)
    reset_branch = re.compile(r"^\s*if\s*\(\s*\w*reset\w*\s*\)\s*begin\b")
    assignment = re.compile(rf"^\s*{re.escape(options.register)}\s*<=")
    removed = []
    depth = 0
    for number, line in enumerate(lines):
        if depth == 0 and reset_branch.match(line):
            depth = 1
            continue
        if depth > 0:
            if assignment.match(line):
                removed.append(number)
            # the branch ends at its own end, even on a line that opens the else
            for word in re.findall(r"\b(begin|end)\b", line):
                depth += 1 if word == "begin" else -1
                if depth == 0:
                    break
    if len(removed) != 1:
        sys.exit(f"{options.source}: {len(removed)} reset assignments of {options.register}, expected one")

    number = removed[0]
    print(f"{options.source}:{number + 1}: removed '{lines[number].strip()}'")
    del lines[number]
    Path(options.copy).parent.mkdir(parents=True, exist_ok=True)
    Path(options.copy).write_text("".join(lines))


if __name__ == "__main__":
    main()
