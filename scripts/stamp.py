#!/usr/bin/env python3
"""Run a build step only when the content of its inputs or its options changed.

The stamp file holds the SHA-256 of every input file, the options and the
command. The step runs when that differs from the stamp or an output is
missing, and the stamp is written only after the step succeeds.
"""

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path


def digest(inputs, options, command):
    total = hashlib.sha256()
    for name in sorted(set(inputs)):
        path = Path(name)
        if not path.is_file():
            raise FileNotFoundError(f"input {name} is missing")
        content = hashlib.sha256()
        with path.open("rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                content.update(block)
        total.update(f"{name} {content.hexdigest()}\n".encode())
    total.update(f"options {options}\ncommand {command}\n".encode())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("stamp", type=Path)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--options", default="")
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--name", default="step")
    parser.add_argument("--run", dest="command", required=True, help="shell command, run by bash with pipefail")
    args = parser.parse_args()

    try:
        wanted = digest(args.inputs, args.options, args.command)
    except FileNotFoundError as error:
        print(f"stamp: {args.name}: {error}", file=sys.stderr)
        return 1
    missing = [name for name in args.outputs if not Path(name).exists()]
    if not missing and args.stamp.is_file() and args.stamp.read_text().strip() == wanted:
        print(f"{args.name}: up to date")
        return 0

    args.stamp.unlink(missing_ok=True)
    result = subprocess.run(["bash", "-o", "pipefail", "-c", args.command])
    if result.returncode != 0:
        print(f"stamp: {args.name} failed with exit code {result.returncode}", file=sys.stderr)
        return result.returncode
    missing = [name for name in args.outputs if not Path(name).exists()]
    if missing:
        print(f"stamp: {args.name} left no {' '.join(missing)}", file=sys.stderr)
        return 1
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    args.stamp.write_text(wanted + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
