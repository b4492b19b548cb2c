#!/usr/bin/env python3
"""Rewrite a stage stamp only when the hash of its command and inputs changes."""

import argparse
import hashlib
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp", help="stamp file of the stage")
    parser.add_argument("inputs", nargs="+", help="files that the stage reads")
    args = parser.parse_args()

    command = os.environ.get("STAGE_COMMAND")
    if not command:
        sys.stderr.write("stamp: error: STAGE_COMMAND is not set for %s\n" % args.stamp)
        return 1

    digest = hashlib.sha256()
    digest.update(command.encode())
    lines = ["command " + hashlib.sha256(command.encode()).hexdigest()]
    for path in args.inputs:
        try:
            with open(path, "rb") as handle:
                content = hashlib.sha256()
                for block in iter(lambda: handle.read(1 << 20), b""):
                    content.update(block)
        except OSError as error:
            sys.stderr.write("stamp: error: %s\n" % error)
            return 1
        digest.update(path.encode() + b"\0" + content.digest())
        lines.append("%s %s" % (content.hexdigest(), path))
    text = "stage " + digest.hexdigest() + "\n" + "\n".join(lines) + "\n"

    try:
        with open(args.stamp) as handle:
            if handle.read() == text:
                return 0
    except OSError:
        pass
    with open(args.stamp + ".tmp", "w") as handle:
        handle.write(text)
    os.replace(args.stamp + ".tmp", args.stamp)
    print("stamp: %s changed" % args.stamp)
    return 0


if __name__ == "__main__":
    sys.exit(main())
