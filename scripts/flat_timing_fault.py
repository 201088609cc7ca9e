#!/usr/bin/env python3
import argparse
import pathlib
import re
import shutil
import sys

SETUP_PS = 30.0
HOLD_PS = 3.0


def set_worst_slack(folder, mode, corner, kind, slack):
    path = folder / f"{mode}_{corner}" / "result.txt"
    text = path.read_text()
    line = re.search(rf"^{kind}\t([^\t\n]+)", text, flags=re.M)
    if not line:
        sys.exit(f"flat_timing_fault: no {kind} line in {path}")
    path.write_text(text[:line.start(1)] + f"{slack:.1f}" + text[line.end(1):])
    print(f"fault: {mode} {corner} {kind} WNS {line.group(1)} ps set to {slack:+.1f} ps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=pathlib.Path, required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--slow", default="SS")
    parser.add_argument("--fast", default="FF")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    for mode in arguments.modes:
        for corner in (arguments.slow, arguments.fast):
            result = arguments.build / f"{mode}_{corner}" / "result.txt"
            if not result.exists():
                sys.exit(f"flat_timing_fault: {result} is missing (run make flat-timing)")
            copy = arguments.out / f"{mode}_{corner}" / "result.txt"
            copy.parent.mkdir(parents=True, exist_ok=True)
            shutil.copyfile(result, copy)

    mode = arguments.modes[0]
    set_worst_slack(arguments.out, mode, arguments.slow, "setup", SETUP_PS)
    set_worst_slack(arguments.out, mode, arguments.fast, "hold", HOLD_PS)


if __name__ == "__main__":
    main()
