#!/usr/bin/env python3
import argparse
import hashlib
import json
import sys
from pathlib import Path


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--files", nargs="+", required=True, help="inputs that must exist and be non-empty")
    parser.add_argument("--layout", action="append", default=[], help="DEF=SIGNOFF_REPORT_JSON")
    arguments = parser.parse_args()

    problems = []
    for name in arguments.files:
        path = Path(name)
        if not path.is_file() or path.stat().st_size == 0:
            problems.append(f"missing input {name}")

    # Sign-off's SPEF belongs to the layout only if its run read this very DEF.
    for entry in arguments.layout:
        layout, _, report = entry.partition("=")
        try:
            inputs = json.loads(Path(report).read_text())["inputs"]
            recorded = inputs[layout]
        except (OSError, KeyError, ValueError) as error:
            problems.append(f"cannot read the digest of {layout} in {report}: {error}")
            continue
        if not Path(layout).is_file():
            problems.append(f"missing input {layout}")
        elif digest(layout) != recorded:
            problems.append(f"{layout} is not the layout that {report} was run on")
        else:
            print(f"what_if_inputs: {layout} is the layout of {report}")

    for problem in problems:
        print(f"what_if_inputs: ERROR {problem}")
    if problems:
        return 2
    print(f"what_if_inputs: {len(arguments.files)} inputs present")
    return 0


if __name__ == "__main__":
    sys.exit(main())
