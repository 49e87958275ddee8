"""Records the SHA-256 of a base layout's DEF and netlist, or checks a base against that record."""

import argparse
import hashlib
import os
import sys


def digest(path):
    if not os.path.isfile(path):
        raise OSError(f"{path} is missing")
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("command", choices=["record", "check"])
    parser.add_argument("--base", required=True, help="build folder of the base")
    parser.add_argument("--record", required=True)
    args = parser.parse_args()
    names = ["final.def", "final.v"]
    try:
        found = {name: digest(os.path.join(args.base, name)) for name in names}
        if args.command == "record":
            with open(args.record, "w") as out:
                for name in names:
                    out.write(f"{found[name]}  {name}\n")
            print(f"eco base: recorded {args.base} in {args.record}")
            return 0
        if not os.path.isfile(args.record):
            raise OSError(f"record {args.record} is missing")
        recorded = {}
        for line in open(args.record):
            fields = line.split()
            if len(fields) != 2 or len(fields[0]) != 64:
                raise ValueError(f"unread record line: {line.strip()}")
            recorded[fields[1]] = fields[0]
        faults = [f"{name} differs from the released base" for name in names if recorded.get(name) != found[name]]
    except (OSError, ValueError) as error:
        print(f"eco base: FAIL {error}")
        return 1
    for fault in faults:
        print(f"  {args.base}/{fault}")
    print(f"eco base: {'FAIL ' + args.base + ' is not the released base' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
