#!/usr/bin/env python3
"""Content key of a flow stage.

A stage's key is the SHA-256 of the previous stage's key, of the content of every input file (directories are
taken whole, in sorted order, by relative path) and of the settings given as NAME=VALUE. make runs a stage only
when the key recorded with its results differs, so that a clean checkout finds the results of a build folder that
an earlier run left, and any change of an input's content, not of its date, runs the stage again.

Usage: stage_key.py [--previous KEYFILE] [--var NAME=VALUE ...] [--manifest FILE] PATH...
Exit status 1, with a message, when an input or the previous key is missing.
"""

import argparse
import hashlib
import os
import sys


def files_of(path):
    if os.path.isdir(path):
        found = []
        for root, dirs, names in os.walk(path):
            dirs[:] = sorted(d for d in dirs if not d.startswith(".") and d != "__pycache__")
            for name in sorted(names):
                if not name.startswith(".") and not name.endswith(".pyc"):
                    found.append(os.path.join(root, name))
        return sorted(found)
    if os.path.isfile(path):
        return [path]
    raise FileNotFoundError(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--previous", help="key file of the stage before")
    parser.add_argument("--var", action="append", default=[], help="a setting, NAME=VALUE")
    parser.add_argument("--manifest", help="write the inputs and their digests here")
    parser.add_argument("paths", nargs="+")
    args = parser.parse_args()

    lines = []
    if args.previous:
        try:
            with open(args.previous) as handle:
                previous = handle.read().split()
        except OSError as error:
            print(f"stage_key: no key of the stage before: {error}", file=sys.stderr)
            return 1
        if len(previous) != 1 or len(previous[0]) != 64:
            print(f"stage_key: {args.previous} holds no key", file=sys.stderr)
            return 1
        lines.append(f"previous {previous[0]}")
    for setting in args.var:
        if "=" not in setting:
            print(f"stage_key: setting without '=': {setting}", file=sys.stderr)
            return 1
        name, value = setting.split("=", 1)
        lines.append(f"var {name}={' '.join(value.split())}")
    for path in args.paths:
        try:
            names = files_of(path)
        except FileNotFoundError:
            print(f"stage_key: no input {path}", file=sys.stderr)
            return 1
        for name in names:
            with open(name, "rb") as handle:
                lines.append(f"file {name} {hashlib.sha256(handle.read()).hexdigest()}")
    text = "\n".join(lines) + "\n"
    if args.manifest:
        with open(args.manifest, "w") as handle:
            handle.write(text)
    print(hashlib.sha256(text.encode()).hexdigest())
    return 0


if __name__ == "__main__":
    sys.exit(main())
