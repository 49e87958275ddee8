#!/usr/bin/env python3
"""Prepares and judges the gate-level scan flush and four-state runs of a netlist."""

import argparse
import glob
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
TOP = "tpe"
CHAINS = 9
APB_CHAIN = 8
SRAM = "fakeram_256x128"
SRAM_MODEL = os.path.join(ROOT, "tb", "fakeram_256x128.sv")
BENCHES = {
    "scan": ("scan_flush_tb", os.path.join(ROOT, "tests", "netlist", "scan_flush_tb.sv")),
    "four_state": ("four_state_tb", os.path.join(ROOT, "tests", "netlist", "four_state_tb.sv")),
}
CONTROL_OUTPUTS = ["pix_tready", "prm_tready", "tok_tvalid", "tok_tlast", "apb_pready",
                   "apb_pslverr"]
VT_SUFFIXES = ["L", "SL", "R"]

CELL_LINE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")


class CheckError(Exception):
    pass


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError("cannot read %s %s: %s" % (what, path, error.strerror))


# Cell models. The kit ships its cell Verilog for RVT only, so we write copies
# with the LVT and SLVT names, and the RVT one as it is, into the run folder. The UDPs behind the cells
# are guarded by defines, so both copies can be read together.

def write_cell_models(out_dir):
    platform = os.environ.get("FLOW_HOME")
    if not platform:
        raise CheckError("FLOW_HOME is not set, so the kit's cell models cannot be found")
    sources = sorted(glob.glob(os.path.join(platform, "platforms", "asap7", "verilog", "stdcell",
                                            "asap7sc7p5t_*.v")))
    if not sources:
        raise CheckError("no asap7sc7p5t_*.v cell models under %s/platforms/asap7" % platform)
    cell_dir = os.path.join(out_dir, "cells")
    os.makedirs(cell_dir, exist_ok=True)
    written = []
    modules = set()
    for source in sources:
        text = read_text(source, "cell models")
        for suffix in VT_SUFFIXES:
            renamed = re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + suffix, text)
            modules.update(re.findall(r"^\s*module\s+(\w+)", renamed, re.M))
            path = os.path.join(cell_dir, "%s_%s.v" % (os.path.basename(source)[:-2], suffix))
            with open(path, "w") as handle:
                handle.write(renamed)
            written.append(path)
    return written, modules


# Netlist

def netlist_cells(text):
    if not re.search(r"^\s*module\s+%s\b" % TOP, text, re.M):
        raise CheckError("netlist has no module %s" % TOP)
    instances = {}
    for line in text.splitlines():
        match = CELL_LINE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            name = match.group(2)
            instances[name[1:] if name.startswith("\\") else name] = match.group(1)
    if not instances:
        raise CheckError("netlist has no cell instances")
    return instances


def instance_block(text, name):
    """Start and end of one instance's text, from its cell name to ');'."""
    escaped = "\\" + name + " " if not re.fullmatch(r"[A-Za-z_]\w*", name) else name + " "
    start = text.find(" " + escaped)
    if start < 0:
        raise CheckError("instance %s not found in the netlist" % name)
    end = text.find(");", start)
    return start, end + 2


def cut_chain(text, chains, chain):
    """Ties the scan input of the middle flop of a chain low."""
    members = chains[chain]
    name = members[len(members) // 2]
    start, end = instance_block(text, name)
    block, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", text[start:end])
    if count != 1:
        raise CheckError("flop %s has no single SI connection" % name)
    print("netlist damaged on purpose: chain %d cut at flop %d of %d (%s)"
          % (chain, len(members) // 2, len(members), name))
    return text[:start] + block + text[end:]


def float_output(text, port):
    """Leaves an output port undriven by moving its driver onto a new net."""
    pattern = re.compile(r"\(%s\)" % re.escape(port))
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        raise CheckError("output %s has %d cell connections, expected one" % (port, len(matches)))
    cut = "%s_cut_on_purpose" % port
    text = text[:matches[0].start()] + "(%s)" % cut + text[matches[0].end():]
    body = re.search(r"^\s*module\s+%s\b[^;]*;" % TOP, text, re.M)
    text = text[:body.end()] + "\n wire %s;" % cut + text[body.end():]
    print("netlist damaged on purpose: %s left undriven" % port)
    return text


# Chain file, as the stitching step writes it

def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def read_chains(path):
    chains = {}
    for number, line in enumerate(read_text(path, "chain file").splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            raise CheckError("%s:%d: cannot read '%s'" % (path, number, line))
        chain, position, instance, domain = int(fields[0]), int(fields[1]), fields[2], fields[3]
        if chain >= CHAINS:
            raise CheckError("%s:%d: chain %d, the design has %d" % (path, number, chain, CHAINS))
        expected_domain = "pclk" if chain == APB_CHAIN else "clk"
        if domain != expected_domain:
            raise CheckError("%s:%d: chain %d in domain %s, expected %s"
                             % (path, number, chain, domain, expected_domain))
        members = chains.setdefault(chain, [])
        if position != len(members):
            raise CheckError("%s:%d: chain %d position %d out of order" % (path, number, chain,
                                                                         position))
        members.append(unescape(instance))
    missing = [chain for chain in range(CHAINS) if len(chains.get(chain, [])) < 2]
    if missing:
        raise CheckError("%s: chains %s missing or shorter than two flops"
                         % (path, ", ".join(map(str, missing))))
    return chains


def spare_prefix(path):
    if not path:
        raise CheckError("the scan check needs --settings for the spare cells' name prefix")
    sys.path.insert(0, os.path.join(ROOT, "flow"))
    from tclsettings import read_settings
    settings = read_settings(path)
    if "spare_prefix" not in settings:
        raise CheckError("%s sets no spare_prefix" % path)
    return settings["spare_prefix"]


def check_chain_members(chains, instances, spare_prefix):
    listed = [name for members in chains.values() for name in members]
    if len(set(listed)) != len(listed):
        raise CheckError("a flop is listed on more than one chain position")
    absent = [name for name in listed if name not in instances]
    if absent:
        raise CheckError("%d chain flops are not in the netlist, first %s" % (len(absent),
                                                                              absent[0]))
    # Spare flops stay off the chains
    flops = [name for name, cell in instances.items()
             if cell.startswith("SDFH") and not name.startswith(spare_prefix)]
    unchained = sorted(set(flops) - set(listed))
    if unchained:
        raise CheckError("%d scan flops of the netlist are on no chain, first %s"
                         % (len(unchained), unchained[0]))
    return len(flops)


def prepare(args):
    os.makedirs(args.out, exist_ok=True)
    top, bench = BENCHES[args.bench]
    text = read_text(args.netlist, "netlist")
    instances = netlist_cells(text)
    cell_files, modules = write_cell_models(args.out)
    unknown = sorted(set(instances.values()) - modules - {SRAM})
    if unknown:
        raise CheckError("no model for cells %s" % ", ".join(unknown[:8]))
    plusargs = []

    if args.bench == "scan":
        chains = read_chains(args.chains)
        flops = check_chain_members(chains, instances, spare_prefix(args.settings))
        print("%d scan flops on %d chains: %s" % (flops, CHAINS, ", ".join(
            "%d" % len(chains[chain]) for chain in range(CHAINS))))
        plusargs = ["+length%d=%d" % (chain, len(chains[chain])) for chain in range(CHAINS)]
        if args.cut_chain is not None:
            text = cut_chain(text, chains, args.cut_chain)
    if args.float_output:
        if args.float_output not in CONTROL_OUTPUTS:
            raise CheckError("--float-output takes one of " + ", ".join(CONTROL_OUTPUTS))
        text = float_output(text, args.float_output)

    netlist = os.path.join(args.out, "netlist.v")
    with open(netlist, "w") as handle:
        handle.write(text)
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in
                               cell_files + [SRAM_MODEL, netlist, bench]) + "\n")
    with open(os.path.join(args.out, "plusargs.f"), "w") as handle:
        handle.write("\n".join(plusargs) + "\n")
    with open(os.path.join(args.out, "top"), "w") as handle:
        handle.write(top + "\n")
    print("prepared %s in %s from %s (%d cells)" % (top, args.out, args.netlist, len(instances)))


# Judging the log

def judge_scan(lines):
    results = {}
    for line in lines:
        match = re.match(r"SCAN chain (\d+) (PASS|FAIL) (.*)", line)
        if match:
            results[int(match.group(1))] = (match.group(2), match.group(3))
    done = [line for line in lines if line.startswith("SCAN DONE")]
    failed = 0
    for chain in range(CHAINS):
        verdict, text = results.get(chain, ("FAIL", "no result in the log"))
        print("chain %d: %s, %s" % (chain, verdict, text))
        failed += verdict != "PASS"
    if not done:
        print("FAIL: the run ended before it finished every chain")
        failed += 1
    return failed


def judge_four_state(lines):
    failed = 0
    for line in [line for line in lines if line.startswith("FOUR-STATE MISS")][:20]:
        print(line)
    for output in CONTROL_OUTPUTS:
        counts = [re.match(r"FOUR-STATE known %s (\d+) samples, (\d+) unknown$" % output, line)
                  for line in lines]
        counts = [match for match in counts if match]
        if not counts:
            print("%s: FAIL, no result in the log" % output)
            failed += 1
            continue
        samples, unknown = int(counts[-1].group(1)), int(counts[-1].group(2))
        verdict = "PASS" if samples > 0 and unknown == 0 else "FAIL"
        print("%s: %s, %d samples, %d unknown" % (output, verdict, samples, unknown))
        failed += verdict != "PASS"
    verdicts = [line for line in lines if re.match(r"FOUR-STATE (PASS|FAIL)\b", line)]
    if not verdicts or not verdicts[-1].startswith("FOUR-STATE PASS"):
        print("FAIL: %s" % (verdicts[-1] if verdicts else "the run ended before its verdict"))
        failed += 1
    return failed


def judge(args):
    lines = read_text(args.log, "simulation log").splitlines()
    failed = judge_scan(lines) if args.bench == "scan" else judge_four_state(lines)
    if args.status != 0:
        print("FAIL: the simulator exited with %d" % args.status)
        failed += 1
    print("%s %s" % ("scan flush" if args.bench == "scan" else "four-state check",
                     "PASS" if failed == 0 else "FAIL"))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare", help="write the run folder")
    setup.add_argument("bench", choices=sorted(BENCHES))
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--out", required=True)
    setup.add_argument("--chains", help="chain file of the stitching step (scan)")
    setup.add_argument("--settings", help="layout settings, for the spare cells' name prefix (scan)")
    setup.add_argument("--cut-chain", type=int, choices=range(CHAINS),
                       help="tie one flop's scan input low in the copy, to see the check fail")
    setup.add_argument("--float-output", help="leave a control output undriven in the copy")
    verdict = commands.add_parser("judge", help="read the run's log")
    verdict.add_argument("bench", choices=sorted(BENCHES))
    verdict.add_argument("log")
    verdict.add_argument("--status", type=int, required=True, help="the simulator's exit code")
    args = parser.parse_args()
    try:
        if args.command == "prepare":
            if args.bench == "scan" and not args.chains:
                raise CheckError("the scan flush needs --chains")
            prepare(args)
            return 0
        return judge(args)
    except CheckError as error:
        print("FAIL: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
