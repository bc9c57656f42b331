#!/usr/bin/env python3
"""Shift a pseudo-random pattern through every scan chain of a stitched netlist."""

import argparse
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_tools  # noqa: E402
import sim_cells  # noqa: E402
from check_tools import InputError  # noqa: E402

NAME = "SCAN SHIFT"
TESTBENCH = check_tools.ROOT / "tests" / "sim" / "scan_shift_tb.sv"


# A lock-up latch must hold the launching flop's value while that flop's
# clock is in its active phase: open low behind a rising-edge flop, open high
# behind a falling-edge one.
LOCK_UP_MASTERS = {"rising": "DLL", "falling": "DHL"}
# Synchroniser stages stay out of every chain, so that a shift never ends on
# one and the crossing exceptions hold in the shift mode too.
SYNCHRONISER = re.compile(r"\.u_(meta|sync)$")


def parse_chains(path):
    """Chains as listed by the stitcher, in shift order from scan_in.

    Each chain keeps its flops, with their edges, and its lock-up latches,
    each with the flop that launches into it."""
    chains = {}
    current = None
    for number, line in enumerate(check_tools.require_file(path, "chain file").read_text().splitlines(), 1):
        if not line.strip():
            continue
        header = re.fullmatch(r"chain (\d+) (\S+) (\S+) (\d+)", line.strip())
        member = re.fullmatch(r"\s+(\S+) (rising|falling)", line)
        latch = re.fullmatch(r"\s+(\S+) latch", line)
        if header:
            index = int(header.group(1))
            if index in chains:
                raise InputError("%s:%d: chain %d is listed twice" % (path, number, index))
            if header.group(2) != "scan_in[%d]" % index or header.group(3) != "scan_out[%d]" % index:
                raise InputError("%s:%d: chain %d must run from scan_in[%d] to scan_out[%d]" % (path, number, index, index, index))
            current = {"length": int(header.group(4)), "flops": [], "latches": []}
            chains[index] = current
        elif member and current is not None:
            current["flops"].append((member.group(1).replace("\\", ""), member.group(2)))
        elif latch and current is not None:
            if not current["flops"]:
                raise InputError("%s:%d: lock-up latch %s has no flop ahead of it" % (path, number, latch.group(1)))
            current["latches"].append((latch.group(1).replace("\\", ""), current["flops"][-1]))
        else:
            raise InputError("%s:%d: line not understood: %r" % (path, number, line))
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            raise InputError("chain %d states %d flops and lists %d" % (index, chain["length"], len(chain["flops"])))
    return chains


def clock_net(text, instance):
    """The net on an instance's CLK pin in a flat Verilog netlist."""
    name = "\\" + instance + " " if not re.fullmatch(r"[A-Za-z_][\w$]*", instance) else instance
    match = re.search(r"\s%s\s*\((.*?)\);" % re.escape(name.strip()), text, re.DOTALL)
    pin = re.search(r"\.CLK\s*\(\s*(\\\S+|[^\s)]+)\s*\)", match.group(1)) if match else None
    return pin.group(1) if pin else None


def write_netlist(odb, work):
    netlist = work / "netlist.v"
    script = work / "write_netlist.tcl"
    script.write_text("read_db %s\nwrite_verilog %s\n" % (Path(odb).resolve(), netlist.resolve()))
    check_tools.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2", script],
                    work / "write_netlist.log", timeout=600)
    return check_tools.require_file(netlist, "netlist written from the database")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="database with stitched chains; its netlist is written first")
    source.add_argument("--netlist", help="flat Verilog netlist with stitched chains")
    parser.add_argument("--chains", default="build/flow/scan_chains.txt", help="chain file of the stitcher")
    parser.add_argument("--expect-chains", type=int, default=16)
    parser.add_argument("--extra-cycles", type=int, default=128, help="cycles compared beyond the longest chain")
    parser.add_argument("--work", default="build/own/scan")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    started = time.time()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    chains = parse_chains(args.chains)
    if sorted(chains) != list(range(args.expect_chains)):
        raise InputError("the chain file lists chains %s, not 0 to %d" % (sorted(chains), args.expect_chains - 1))

    # NETLIST
    if args.odb:
        netlist = write_netlist(check_tools.require_file(args.odb, "database"), work)
    else:
        netlist = check_tools.require_file(args.netlist, "netlist")
    text = netlist.read_text()
    instances = sim_cells.netlist_instances(text)
    if not instances:
        raise InputError("no cell instances found in %s" % netlist)

    failures = []
    chained = set()
    for index, chain in sorted(chains.items()):
        for flop, edge in chain["flops"]:
            master = instances.get(flop)
            wanted = "SDFL" if edge == "falling" else "SDFH"
            if master is None:
                failures.append("chain %d: %s is not in the netlist" % (index, flop))
            elif not master.startswith(wanted):
                failures.append("chain %d: %s is a %s, listed as %s" % (index, flop, master, edge))
            chained.add(flop)
    # LOCK-UP LATCHES
    latch_count = 0
    for index, chain in sorted(chains.items()):
        for latch, (flop, edge) in chain["latches"]:
            latch_count += 1
            master = instances.get(latch)
            wanted = LOCK_UP_MASTERS[edge]
            if master is None:
                failures.append("chain %d: lock-up latch %s is not in the netlist" % (index, latch))
            elif not master.startswith(wanted):
                failures.append("chain %d: lock-up latch %s behind the %s-edge flop %s is a %s, not a %s"
                                % (index, latch, edge, flop, master, wanted))
            elif clock_net(text, latch) is None or clock_net(text, latch) != clock_net(text, flop):
                failures.append("chain %d: lock-up latch %s is not clocked by the net of %s" % (index, latch, flop))
        for flop, edge in chain["flops"]:
            if SYNCHRONISER.search(flop):
                failures.append("chain %d: synchroniser stage %s is in the chain" % (index, flop))
    print("lock-up latches %d" % latch_count)

    scan_flops = {name for name, master in instances.items() if master.startswith("SDF")}
    unchained = sorted(scan_flops - chained)
    print("scan flops in the netlist %d, in chains %d" % (len(scan_flops), len(chained)))
    if unchained:
        failures.append("%d scan flops are in no chain, first %s" % (len(unchained), unchained[0]))

    # MODELS AND BUILD
    models = sim_cells.write_models(work / "cells.v", sim_cells.netlist_masters(text))
    check_tools.run(["iverilog", "-g2012", "-o", work / "scan.vvp", "-s", "scan_shift_tb",
                     models, netlist, check_tools.require_file(TESTBENCH, "testbench")],
                    work / "compile.log", timeout=args.timeout)

    # SHIFT
    longest = max(chain["length"] for chain in chains.values())
    cycles = longest + args.extra_cycles
    plusargs = ["+length%d=%d" % (index, chain["length"]) for index, chain in sorted(chains.items())]
    output = check_tools.run(["vvp", "-n", work / "scan.vvp", *plusargs, "+cycles=%d" % cycles],
                             work / "shift.log", timeout=args.timeout)

    # RESULTS
    seen = {}
    for match in re.finditer(r"^CHAIN (\d+) length (\d+) compared (\d+) mismatches (\d+) unknown (\d+) "
                             r"first_mismatch_cycle (-?\d+)$", output, re.MULTILINE):
        seen[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    if "SCAN ERROR" in output or not re.search(r"^SCAN DONE chains %d cycles %d$" % (len(chains), cycles), output, re.MULTILINE):
        raise InputError("the testbench did not finish its shift (log %s)" % (work / "shift.log"))

    print("%-6s %7s %9s %11s %8s" % ("chain", "length", "compared", "mismatches", "unknown"))
    for index, chain in sorted(chains.items()):
        if index not in seen:
            failures.append("chain %d: no result from the testbench" % index)
            continue
        length, compared, mismatches, unknown, first = seen[index]
        print("%-6d %7d %9d %11d %8d" % (index, length, compared, mismatches, unknown))
        if compared < args.extra_cycles:
            failures.append("chain %d: only %d bits compared" % (index, compared))
        if mismatches:
            failures.append("chain %d: %d of %d bits wrong at scan_out[%d] (%d unknown), first in cycle %d"
                            % (index, mismatches, compared, index, unknown, first))
    print("chains %d, flops %d, longest %d, shift cycles %d at 10 ns, %.0f s"
          % (len(chains), sum(chain["length"] for chain in chains.values()), longest, cycles, time.time() - started))
    return check_tools.verdict(NAME, failures)


if __name__ == "__main__":
    check_tools.main_guard(NAME, main)
