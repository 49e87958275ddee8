"""Routed wire length of the nets that a metal-only ECO created or routed again, in the base and changed DEF."""

import argparse
import re
import sys
import time

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|;|[^\s;]+')
UNITS = re.compile(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", re.M)
SECTION = re.compile(r"^\s*NETS\s+(\d+)\s*;", re.M)
SECTION_END = re.compile(r"^\s*END\s+NETS\b", re.M)
COMMENT = re.compile(r"(?:^|(?<=\s))#[^\n]*")

WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
STOPS = {"NEW", "+", ";"}


class DefError(Exception):
    pass


class Net:
    def __init__(self, name):
        self.name = name
        self.length = 0
        self.paths = []

    def routing(self):
        return sorted(" ".join(path) for path in self.paths)


class Reader:
    def __init__(self, path, tokens):
        self.path = path
        self.tokens = tokens
        self.position = 0

    def peek(self):
        if self.position >= len(self.tokens):
            raise DefError(f"{self.path}: the NETS section ends inside a statement")
        return self.tokens[self.position]

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def expect(self, word, net):
        token = self.take()
        if token != word:
            raise DefError(f"{self.path}: net {net}: '{word}' expected, '{token}' found")

    def number(self, net):
        token = self.take()
        try:
            return int(token)
        except ValueError:
            raise DefError(f"{self.path}: net {net}: '{token}' is not a coordinate") from None


def read_point(reader, net, last):
    x_token, y_token = reader.take(), reader.take()
    if x_token == "*" and last is None or y_token == "*" and last is None:
        raise DefError(f"{reader.path}: net {net.name}: a path starts with '*'")
    try:
        x = last[0] if x_token == "*" else int(x_token)
        y = last[1] if y_token == "*" else int(y_token)
    except ValueError:
        raise DefError(f"{reader.path}: net {net.name}: point ( {x_token} {y_token} ) is not read") from None
    if reader.peek() != ")":
        reader.number(net.name)
    reader.expect(")", net.name)
    return x, y


# One path of regular wiring, up to NEW, + or ;
def read_path(reader, net, path):
    layer = reader.take()
    path.append(layer)
    if reader.peek() == "TAPER":
        path.append(reader.take())
    elif reader.peek() == "TAPERRULE":
        path += [reader.take(), reader.take()]
    if reader.peek() == "STYLE":
        path += [reader.take(), reader.take()]
    last = None
    while reader.peek() not in STOPS:
        token = reader.take()
        path.append(token)
        if token == "(":
            point = read_point(reader, net, last)
            if last is not None:
                dx, dy = abs(point[0] - last[0]), abs(point[1] - last[1])
                if dx and dy:
                    raise DefError(f"{reader.path}: net {net.name}: segment {last} to {point} on {layer} "
                                   "is not orthogonal")
                net.length += dx + dy
            last = point
            path.append(f"{point[0]} {point[1]}")
        elif token == "MASK":
            path.append(reader.take())
        elif token == "RECT":
            reader.expect("(", net.name)
            path.append(" ".join(str(reader.number(net.name)) for _ in range(4)))
            reader.expect(")", net.name)
        elif token == "VIRTUAL":
            reader.expect("(", net.name)
            last = read_point(reader, net, last)
            path.append(f"{last[0]} {last[1]}")
        elif last is None:
            raise DefError(f"{reader.path}: net {net.name}: path on {layer} has '{token}' before its first point")
        elif reader.peek() in ORIENTS:
            path.append(reader.take())


def read_net(reader):
    net = Net(reader.take())
    while reader.peek() != ";":
        token = reader.take()
        if token != "+":
            continue
        keyword = reader.take()
        if keyword == "SUBNET":
            raise DefError(f"{reader.path}: net {net.name}: SUBNET wiring is not read")
        if keyword not in WIRING:
            while reader.peek() not in ("+", ";"):
                reader.take()
            continue
        while True:
            path = [keyword]
            read_path(reader, net, path)
            net.paths.append(path)
            if reader.peek() != "NEW":
                break
            reader.take()
    reader.take()
    return net


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise DefError(f"cannot read {path}: {error}") from None
    units = UNITS.search(text)
    section = SECTION.search(text)
    if not units:
        raise DefError(f"{path} has no UNITS DISTANCE MICRONS")
    if not section:
        raise DefError(f"{path} has no NETS section")
    end = SECTION_END.search(text, section.end())
    if not end:
        raise DefError(f"{path}: the NETS section has no END NETS")
    reader = Reader(path, TOKEN.findall(COMMENT.sub("", text[section.end():end.start()])))
    nets = {}
    while reader.position < len(reader.tokens):
        token = reader.take()
        if token != "-":
            raise DefError(f"{path}: '{token}' found where a net starts")
        net = read_net(reader)
        if net.name in nets:
            raise DefError(f"{path}: net {net.name} is given twice")
        nets[net.name] = net
    if len(nets) != int(section.group(1)):
        raise DefError(f"{path}: read {len(nets)} nets of the {section.group(1)} that the NETS section counts")
    return int(units.group(1)), nets


def read_names(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise DefError(f"cannot read {path}: {error}") from None
    names = []
    for line in lines:
        name = line.strip()
        if not name or name.startswith("#"):
            continue
        if len(name.split()) != 1:
            raise DefError(f"{path}: '{name}' is not one net name")
        if name not in names:
            names.append(name)
    if not names:
        raise DefError(f"{path} names no net")
    return names


def differing(base, changed):
    names = [name for name, net in changed.items() if name not in base or base[name].routing() != net.routing()]
    return sorted(names + [name for name in base if name not in changed])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--def", dest="changed_def", required=True, help="DEF of the changed block")
    parser.add_argument("--nets", help="nets created or routed again, one a line; without it, the nets "
                        "whose routing differs between the two DEFs")
    parser.add_argument("--out", help="TSV of the per net figures")
    args = parser.parse_args()
    started = time.monotonic()

    try:
        base_units, base = read_def(args.base_def)
        changed_units, changed = read_def(args.changed_def)
        found = differing(base, changed)
        if args.nets:
            names = read_names(args.nets)
            missing = [name for name in names if name not in changed]
            if missing:
                raise DefError(f"net {missing[0]} is missing in {args.changed_def}"
                               + (f" ({len(missing)} nets in all)" if len(missing) > 1 else ""))
            unnamed = [name for name in found if name not in names]
            if unnamed:
                raise DefError(f"routing differs on nets that {args.nets} does not name: "
                               + ", ".join(unnamed[:5]) + (f" and {len(unnamed) - 5} more" if len(unnamed) > 5 else ""))
        else:
            names = found
    except DefError as error:
        print(f"eco wires: FAIL {error}")
        return 1

    # Per net figures
    rows = []
    for name in names:
        if name not in base:
            status = "created"
        elif name not in changed:
            status = "removed"
        elif name in found:
            status = "routed again"
        else:
            status = "unchanged"
        before = base[name].length / base_units if name in base else 0.0
        after = changed[name].length / changed_units if name in changed else 0.0
        rows.append((name, status, before, after, after - before))
    total_before = sum(row[2] for row in rows)
    total_after = sum(row[3] for row in rows)
    added = total_after - total_before

    width = max([len("net")] + [len(row[0]) for row in rows])
    print(f"{'net':<{width}}  {'status':<12}  {'base um':>10}  {'changed um':>10}  {'added um':>10}")
    for name, status, before, after, change in rows:
        print(f"{name:<{width}}  {status:<12}  {before:10.3f}  {after:10.3f}  {change:+10.3f}")
    print(f"{'total':<{width}}  {'':<12}  {total_before:10.3f}  {total_after:10.3f}  {added:+10.3f}")
    if args.out:
        with open(args.out, "w") as out:
            out.write("net\tstatus\tbase_um\tchanged_um\tadded_um\n")
            for name, status, before, after, change in rows:
                out.write(f"{name}\t{status}\t{before:.3f}\t{after:.3f}\t{change:.3f}\n")
            out.write(f"total\t\t{total_before:.3f}\t{total_after:.3f}\t{added:.3f}\n")

    counts = {status: sum(1 for row in rows if row[1] == status)
              for status in ("created", "routed again", "unchanged", "removed")}
    kinds = ", ".join(f"{count} {status}" for status, count in counts.items() if count)
    print(f"read {len(base)} and {len(changed)} nets in {time.monotonic() - started:.1f} s")
    if not rows:
        print("eco wires: FAIL no net differs between the two DEFs")
        return 1
    print(f"eco wires: PASS {len(rows)} nets ({kinds}), base {total_before:.3f} um, "
          f"changed {total_after:.3f} um, added {added:+.3f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
