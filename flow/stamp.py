#!/usr/bin/env python3
"""Content stamps for make.

A stage depends on its stamp file instead of its inputs. The stamp holds the
sha256 of the listed files and NAME=VALUE settings, and is rewritten only
when that sum changes, so make redoes a stage when the content of its inputs
changes and not when their dates do.
"""

import argparse
import hashlib
import os
import sys


def digest(files, settings):
    total = hashlib.sha256()
    lines = []
    for path in files:
        if not os.path.isfile(path):
            sys.exit(f"stamp: input {path} is missing")
        with open(path, "rb") as handle:
            file_sum = hashlib.sha256(handle.read()).hexdigest()
        lines.append(f"file {path} {file_sum}")
    for setting in settings:
        lines.append(f"setting {setting}")
    for line in lines:
        total.update(line.encode() + b"\n")
    return total.hexdigest(), lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("stamp", help="stamp file to write")
    parser.add_argument("--files", nargs="*", default=[], help="input files")
    parser.add_argument("--settings", nargs="*", default=[], help="NAME=VALUE words")
    args = parser.parse_args()

    total, lines = digest(args.files, args.settings)
    text = total + "\n" + "\n".join(lines) + "\n"

    if os.path.isfile(args.stamp):
        with open(args.stamp) as handle:
            if handle.readline().strip() == total:
                return

    os.makedirs(os.path.dirname(os.path.abspath(args.stamp)), exist_ok=True)
    with open(args.stamp + ".tmp", "w") as handle:
        handle.write(text)
    os.replace(args.stamp + ".tmp", args.stamp)
    print(f"stamp: {args.stamp} changed")


if __name__ == "__main__":
    main()
