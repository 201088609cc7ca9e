#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

COPIED = ("rtl", "tb")


def moved(value, copy, found):
    if isinstance(value, str) and value.split("/")[0] in COPIED:
        found.append(f"{copy}/{value}")
        return found[-1]
    if isinstance(value, list):
        return [moved(item, copy, found) for item in value]
    if isinstance(value, dict):
        return {key: moved(item, copy, found) for key, item in value.items()}
    return value


def main():
    parser = argparse.ArgumentParser(description="Copy a design description with its rtl/ and tb/ paths moved into a patched copy.")
    parser.add_argument("--design", required=True, help="the level's design description")
    parser.add_argument("--copy", required=True, help="folder that holds the patched rtl/ and tb/, from the project's root")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    found = []
    design = moved(json.loads(Path(args.design).read_text()), args.copy.rstrip("/"), found)
    missing = [path for path in found if not Path(path).is_file()]
    if not found or missing:
        print(f"eco design: {args.design} names {len(found)} files under rtl/ and tb/, of which "
              f"{len(missing)} are missing from {args.copy}: {' '.join(missing[:5])}", file=sys.stderr)
        return 1
    Path(args.output).write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco design: {args.output}, {len(found)} paths moved into {args.copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
