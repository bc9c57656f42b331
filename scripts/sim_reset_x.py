#!/usr/bin/env python3
"""Four-state simulation of the RTL or a netlist: no control output is unknown through and after each reset."""

import argparse
import json
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_tools  # noqa: E402
import sim_cells  # noqa: E402
from check_tools import InputError  # noqa: E402

NAME = "RESET X"
TESTBENCH = check_tools.ROOT / "tests" / "sim" / "reset_x_tb.sv"
PHASES = ["chip_reset", "core_reset", "ring_reset", "ring_access"]
OUTPUTS = ["tx_valid", "ring_out_valid", "scan_out"]
# Outputs that must be seen high in a phase, so that a run whose clocks or
# traffic never started cannot pass.
ACTIVE = {("chip_reset", "tx_valid"), ("core_reset", "tx_valid"), ("ring_reset", "tx_valid"),
          ("ring_access", "tx_valid"), ("ring_access", "ring_out_valid")}


def rtl_build(design_file, work):
    """The compile command for the RTL that the design description lists."""
    design_path = check_tools.require_file(design_file, "design description")
    try:
        design = json.loads(design_path.read_text())
        files = [design_path.parent / name for name in design["files"]]
        macros = design.get("macros") or []
    except (ValueError, KeyError, TypeError) as error:
        raise InputError("%s: %s" % (design_path, error))
    for path in files:
        check_tools.require_file(path, "RTL file")
    if design.get("top") != "nilgiri_xc":
        raise InputError("%s names top %s, the testbench drives nilgiri_xc" % (design_path, design.get("top")))

    # The kit's own UDP models keep X on the wrapper cells as the kit intends.
    # The kit models RVT cells alone, so the few LVT and SLVT cells that the
    # RTL instantiates get models written from their Liberty.
    libraries = sim_cells.write_kit_library(work / "kit")
    other_vt = set()
    for path in files:
        other_vt |= set(re.findall(r"\b\w+_ASAP7_75t_(?:L|SL)\b", path.read_text()))
    if other_vt:
        libraries.append(sim_cells.write_models(work / "kit" / "other_vt.v", other_vt))
    for macro in macros:
        model = work / "kit" / (macro + ".v")
        model.write_text(sim_cells.macro_model(macro))
        libraries.append(model)
    command = ["iverilog", "-g2012", "-o", work / "reset.vvp", "-s", "reset_x_tb"]
    for library in libraries:
        command += ["-l", library]
    return command + files, "RTL %s, %d files" % (design["top"], len(files))


def netlist_build(netlist_file, work):
    """The compile command for a flat netlist, with models written from the kit's Liberty.

    Their flops update through nonblocking assignments, so a zero-delay
    clock tree of any depth causes no race.
    """
    netlist = check_tools.require_file(netlist_file, "netlist")
    text = netlist.read_text()
    instances = sim_cells.netlist_instances(text)
    if not instances:
        raise InputError("no cell instances found in %s" % netlist)
    models = sim_cells.write_models(work / "cells.v", set(instances.values()))
    command = ["iverilog", "-g2012", "-o", work / "reset.vvp", "-s", "reset_x_tb", models, netlist]
    return command, "netlist %s, %d instances" % (netlist, len(instances))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json", help="design description with the RTL file list")
    parser.add_argument("--netlist", help="flat Verilog netlist, simulated in place of the RTL")
    parser.add_argument("--work", default="build/own/reset")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    started = time.time()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # BUILD
    if args.netlist:
        command, source = netlist_build(args.netlist, work)
    else:
        command, source = rtl_build(args.design, work)
    command.append(check_tools.require_file(TESTBENCH, "testbench"))
    check_tools.run(command, work / "compile.log", timeout=args.timeout)

    # RUNS
    failures = []
    print("%-4s %-12s %-15s %8s %8s %8s %16s" % ("mode", "phase", "output", "samples", "high", "unknown",
                                                 "first unknown ps"))
    for clk_sel in (0, 1):
        output = check_tools.run(["vvp", "-n", work / "reset.vvp", "+clk_sel=%d" % clk_sel],
                                 work / ("run_clk_sel%d.log" % clk_sel), timeout=args.timeout)
        if not re.search(r"^XCHECK DONE clk_sel %d$" % clk_sel, output, re.MULTILINE):
            raise InputError("the run with clk_sel=%d did not finish (log %s)" % (clk_sel, work))
        results = {}
        for match in re.finditer(r"^XCHECK (\w+) (\w+) samples (\d+) high (\d+) unknown (\d+) "
                                 r"first_unknown_ps (-?[\d.]+)$", output, re.MULTILINE):
            results[(match.group(1), match.group(2))] = (int(match.group(3)), int(match.group(4)),
                                                          int(match.group(5)), float(match.group(6)))
        mode = "B" if clk_sel else "A"
        for phase in PHASES:
            for port in OUTPUTS:
                if (phase, port) not in results:
                    raise InputError("no result for %s in phase %s with clk_sel=%d" % (port, phase, clk_sel))
                samples, high, unknown, first = results[(phase, port)]
                print("%-4s %-12s %-15s %8d %8d %8d %16s" % (mode, phase, port, samples, high, unknown,
                                                             "%.0f" % first if unknown else "-"))
                if samples == 0:
                    failures.append("mode %s, %s: %s was never sampled" % (mode, phase, port))
                if (phase, port) in ACTIVE and high == 0:
                    failures.append("mode %s, %s: %s never rose, so the run never reached traffic" % (mode, phase, port))
                if unknown:
                    failures.append("mode %s, %s: %s unknown in %d of %d samples, first at %.0f ps"
                                    % (mode, phase, port, unknown, samples, first))
    print("%s, %.0f s" % (source, time.time() - started))
    return check_tools.verdict(NAME, failures)


if __name__ == "__main__":
    check_tools.main_guard(NAME, main)
