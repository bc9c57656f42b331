#!/usr/bin/env python3
"""Pulse width at the clock pins of the core clock mux's clock gates, in every mode at every corner.

The kit gives its clock gates (ICG*) their least pulse width as timing arcs
of type min_pulse_width on CLK, each with a 'when' condition. The timer that
sign-off uses applies neither those arcs nor a set_min_pulse_width on such a
pin, so sign-off lists no pulse-width check on the mux's gates. This check
stands in for it: it takes the timer's clock arrivals at each gate's CLK,
with the mode's derates and the routed parasitics, and compares the shortest
high and low pulse with the largest value of the kit's arcs at the pin's
slew.

    high pulse = earliest falling arrival - latest rising arrival
    low pulse  = earliest rising arrival + period - latest falling arrival

No common path credit is taken, so both widths are pessimistic.
"""

import argparse
import concurrent.futures
import gzip
import os
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_tools  # noqa: E402
from check_tools import InputError  # noqa: E402

NAME = "MUX PULSE WIDTH"
SCRIPT = check_tools.ROOT / "scripts" / "check_mux_pulse.tcl"
VT_LIBRARY = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PIN_LINE = re.compile(r"pin (\S+) (\S+) (\S+) (\S+) (\S+) " + " ".join([r"(\S+)"] * 6))


def block(text, start):
    """The text between the brace that follows start and its match."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    raise InputError("unbalanced braces in Liberty after offset %d" % start)


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", text)]


def pulse_tables(liberty_text, master, source):
    """The min_pulse_width tables on CLK of one cell: {'high': [(slews, widths)], 'low': [...]}."""
    cell_match = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)" % re.escape(master), liberty_text)
    if not cell_match:
        raise InputError("%s: no cell %s" % (source, master))
    cell = block(liberty_text, cell_match.end())
    pin_match = re.search(r"\bpin\s*\(\s*\"?CLK\"?\s*\)", cell)
    if not pin_match:
        raise InputError("%s: cell %s has no pin CLK" % (source, master))
    pin = block(cell, pin_match.end())
    tables = {"high": [], "low": []}
    for timing_match in re.finditer(r"\btiming\s*\(\s*\)", pin):
        timing = block(pin, timing_match.end())
        if not re.search(r"timing_type\s*:\s*\"?min_pulse_width\"?\s*;", timing):
            continue
        for kind, side in (("rise_constraint", "high"), ("fall_constraint", "low")):
            constraint_match = re.search(r"\b%s\s*\([^)]*\)" % kind, timing)
            if not constraint_match:
                continue
            constraint = block(timing, constraint_match.end())
            index = re.search(r"index_1\s*\(\s*\"([^\"]*)\"\s*\)", constraint)
            values = re.search(r"values\s*\(([^;]*)\)\s*;", constraint)
            if not index or not values:
                raise InputError("%s: %s of %s/CLK has no index_1 or values" % (source, kind, master))
            slews, widths = numbers(index.group(1)), numbers(values.group(1))
            if len(slews) != len(widths) or len(slews) < 2:
                raise InputError("%s: %s of %s/CLK is not a one-row table" % (source, kind, master))
            tables[side].append((slews, widths))
    if not tables["high"] and not tables["low"]:
        raise InputError("%s: cell %s has no min_pulse_width arc on CLK" % (source, master))
    return tables


def interpolate(slews, widths, slew):
    """Linear in slew, and linear beyond the table's ends."""
    if slew <= slews[0]:
        low, high = 0, 1
    elif slew >= slews[-1]:
        low, high = len(slews) - 2, len(slews) - 1
    else:
        high = next(index for index, value in enumerate(slews) if value >= slew)
        low = high - 1
    fraction = (slew - slews[low]) / (slews[high] - slews[low])
    return widths[low] + fraction * (widths[high] - widths[low])


def required(tables, side, slew):
    """The largest least pulse width of any arc on that side, or None if the kit gives none."""
    values = [interpolate(slews, widths, slew) for slews, widths in tables[side]]
    return max(values) if values else None


def liberty_path(liberty_dir, master, corner):
    suffix = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
    if not suffix:
        raise InputError("%s is not a kit cell name" % master)
    return Path(liberty_dir) / ("asap7sc7p5t_SEQ_%s_%s_nldm_220123.lib" % (VT_LIBRARY[suffix.group(1)], corner))


def read_liberty(path):
    path = check_tools.require_file(path, "Liberty")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def parse_report(path, label):
    lines = check_tools.require_file(path, "pulse report").read_text().splitlines()
    if not lines or lines[-1] != "done":
        raise InputError("%s: the pulse report is incomplete" % label)
    pins, unclocked, parasitics = [], [], None
    for line in lines[:-1]:
        if line.startswith("parasitics "):
            parasitics = line.split(" ", 1)[1]
        elif match := PIN_LINE.fullmatch(line):
            master, pin, clock, period, waveform = match.groups()[:5]
            values = [float(value) for value in match.groups()[5:]]
            edges = [float(value) for value in waveform.split(",")]
            pins.append({"master": master, "pin": pin, "clock": clock, "period": float(period), "waveform": edges,
                         "rise_max": values[0], "rise_min": values[1], "fall_max": values[2], "fall_min": values[3],
                         "slew": max(values[4], values[5])})
        elif line.startswith("unclocked "):
            unclocked.append(line.split(" ")[2])
        else:
            raise InputError("%s: report line not understood: %r" % (label, line))
    if not pins and not unclocked:
        raise InputError("%s: the report names no clock gate" % label)
    if parasitics is None:
        raise InputError("%s: the report does not say which parasitics were read" % label)
    return pins, unclocked, parasitics


def judge(pins, corner, liberty_dir, label):
    """Rows of figures and the failures of one mode at one corner."""
    rows, failures = [], []
    cache = {}
    for entry in pins:
        if len(entry["waveform"]) != 2:
            raise InputError("%s: %s has a waveform of %d edges" % (label, entry["pin"], len(entry["waveform"])))
        key = (entry["master"], corner)
        if key not in cache:
            path = liberty_path(liberty_dir, entry["master"], corner)
            cache[key] = pulse_tables(read_liberty(path), entry["master"], path)
        tables = cache[key]
        high = entry["fall_min"] - entry["rise_max"]
        low = entry["rise_min"] + entry["period"] - entry["fall_max"]
        for side, width in (("high", high), ("low", low)):
            need = required(tables, side, entry["slew"])
            if need is None:
                rows.append((label, entry["pin"], entry["clock"], side, width, None, None))
                continue
            rows.append((label, entry["pin"], entry["clock"], side, width, need, width - need))
            if width < need:
                failures.append("%s: %s pulse at %s (%s) is %.1f ps, the kit's least is %.1f ps at %.1f ps slew"
                                % (label, side, entry["pin"], entry["clock"], width, need, entry["slew"]))
    return rows, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("database", nargs="?", help="routed database (final.odb)")
    parser.add_argument("--modes", default="func_a,func_b,shift")
    parser.add_argument("--corners", default="SS,TT,FF")
    parser.add_argument("--constraints", default="constraints", help="folder of the mode constraints (MODE.sdc)")
    parser.add_argument("--spef", help="parasitics per corner, with {corner} in the path; without it the nets have no wires")
    parser.add_argument("--liberty-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                              "platforms/asap7/lib/NLDM"))
    parser.add_argument("--reports", help="judge the reports already in this folder, without running the timer")
    parser.add_argument("--work", default="build/own/mux_pulse")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    started = time.time()
    runs = [(mode, corner) for mode in args.modes.split(",") for corner in args.corners.split(",")]

    if args.reports:
        folder = Path(args.reports)
    else:
        if not args.database:
            raise InputError("a database is needed unless --reports is given")
        database = check_tools.require_file(args.database, "database").resolve()
        check_tools.require_file(SCRIPT, "measurement script")
        folder = Path(args.work)
        folder.mkdir(parents=True, exist_ok=True)

        def one_run(run):
            mode, corner = run
            report = folder / ("%s_%s.txt" % (mode, corner))
            if report.exists():
                report.unlink()
            sdc = check_tools.require_file(Path(args.constraints) / ("%s.sdc" % mode), "constraints of mode " + mode)
            spef = ""
            if args.spef:
                spef = str(check_tools.require_file(args.spef.format(corner=corner), "SPEF of corner " + corner).resolve())
            env = dict(os.environ, PULSE_DATABASE=str(database), PULSE_CORNER=corner, PULSE_SDC=str(sdc.resolve()),
                       PULSE_SPEF=spef, PULSE_REPORT=str(report.resolve()))
            check_tools.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2", SCRIPT],
                            folder / ("%s_%s.log" % (mode, corner)), timeout=args.timeout, env=env)

        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            list(pool.map(one_run, runs))

    failures, rows, clocked, read = [], [], {}, set()
    for mode, corner in runs:
        label = "%s %s" % (mode, corner)
        pins, unclocked, parasitics = parse_report(folder / ("%s_%s.txt" % (mode, corner)), label)
        read.add(parasitics)
        for entry in pins:
            clocked.setdefault(entry["pin"], set()).add(mode)
        for pin in unclocked:
            clocked.setdefault(pin, set())
            print("%s: no clock reaches %s in this mode" % (label, pin))
        mode_rows, mode_failures = judge(pins, corner, args.liberty_dir, label)
        rows += mode_rows
        failures += mode_failures
    for pin, modes in sorted(clocked.items()):
        if not modes:
            failures.append("%s is clocked in no mode, so no pulse of it was judged" % pin)

    print("%-13s %-52s %-6s %-5s %9s %9s %9s" % ("mode corner", "pin", "clock", "pulse", "width ps", "least ps", "margin ps"))
    for label, pin, clock, side, width, need, margin in rows:
        print("%-13s %-52s %-6s %-5s %9.1f %9s %9s" % (label, pin, clock, side, width,
                                                       "-" if need is None else "%.1f" % need,
                                                       "-" if margin is None else "%.1f" % margin))
    print("arrivals with the modes' derates, no common path credit; parasitics: %s" % "; ".join(sorted(read)))
    print("%d runs, %.0f s" % (len(runs), time.time() - started))
    return check_tools.verdict(NAME, failures)


if __name__ == "__main__":
    check_tools.main_guard(NAME, main)
