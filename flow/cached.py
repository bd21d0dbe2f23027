#!/usr/bin/env python3
"""Run a flow stage only when the content of its inputs has changed."""

import argparse
import hashlib
import os
import subprocess
import sys


def digest(paths, command):
    h = hashlib.sha256()
    h.update(" ".join(command).encode())
    for path in sorted(set(paths)):
        h.update(path.encode())
        if not os.path.exists(path):
            sys.exit(f"cached: input {path} is missing")
        with open(path, "rb") as f:
            h.update(hashlib.sha256(f.read()).digest())
    return h.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stamp", required=True, help="stamp file written after a good run")
    parser.add_argument("--inputs", nargs="*", default=[], help="files whose content keys the stage")
    parser.add_argument("--outputs", nargs="*", default=[], help="files that must exist to reuse")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("cached: no command")

    key = digest(args.inputs, command)
    if os.path.exists(args.stamp) and all(os.path.exists(o) for o in args.outputs):
        with open(args.stamp) as f:
            if f.read().strip() == key:
                print(f"cached: {args.stamp} is up to date, stage not rerun")
                return 0

    # Remove the stamp first so that an interrupted run is never reused
    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    rc = subprocess.call(command)
    if rc != 0:
        return rc
    os.makedirs(os.path.dirname(os.path.abspath(args.stamp)), exist_ok=True)
    with open(args.stamp, "w") as f:
        f.write(key + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
