#!/usr/bin/env python3
"""Switch the core clock from PLL A to PLL B and back on a netlist, and time every phase at the mux output."""

import argparse
import concurrent.futures
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_tools  # noqa: E402
import sim_cells  # noqa: E402
from check_tools import InputError  # noqa: E402

NAME = "CLOCK SWITCH"
TESTBENCH = check_tools.ROOT / "tests" / "sim" / "clock_switch_tb.sv"
ROOT_INSTANCE = "u_clock_control.u_core_mux.u_root."
PERIOD_A = 888.889
PERIOD_B = 1600.0
MIN_PHASE = 444.0
SWITCH_LIMIT = 8 * PERIOD_B
START_LIMIT = 8 * PERIOD_A
OFFSETS = [0.0, 200.0, 400.0, 600.0, 800.0, 1000.0, 1200.0, 1400.0, 1234.5]
MIN_OFFSETS = 8
ROOT_INPUTS = ("gated_a", "gated_b", "gated_scan")
INSTANCE_LINE = re.compile(r"^(\s*)([A-Za-z_]\w*)(\s+)(\\\S+\s|[A-Za-z_][\w$]*)(\s*\()", re.MULTILINE)
INSTANCE_BLOCK = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def root_cone(text, root):
    """The netlist cut down to the cells that can reach the root, through flops too.

    Nothing outside this cone can change the root, and the cut keeps a run
    with SDF delays short enough to repeat at every offset.
    """
    blocks = []
    for match in INSTANCE_BLOCK.finditer(text):
        if match.group(1) in sim_cells.KEYWORDS:
            continue
        name = match.group(2).strip().lstrip("\\")
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3))}
        blocks.append((name, match.group(1), pins, match.start(), match.end()))
    if not blocks:
        raise InputError("no cell instances found in the netlist")
    masters = {master for _, master, _, _, _ in blocks}
    cells = [master for master in masters if sim_cells.VT_SUFFIX.search(master) and not sim_cells.PHYSICAL_CELLS.match(master)]
    library = sim_cells.liberty_cells(cells)

    def outputs(master):
        if master.startswith("fakeram"):
            return {"rd_out"}
        cell = library.get(sim_cells.VT_SUFFIX.sub("_ASAP7_75t_R", master))
        return {pin for pin, attrs in cell["pins"].items() if attrs.get("direction") == "output"} if cell else set()

    driver = {}
    by_name = {}
    for block in blocks:
        name, master, pins, _, _ = block
        by_name[name] = block
        for pin in outputs(master):
            if pin in pins:
                driver[pins[pin]] = name
    cone = {root}
    pending = [root]
    while pending:
        name, master, pins, _, _ = by_name[pending.pop()]
        for pin, net in pins.items():
            if pin in outputs(master) or net not in driver or driver[net] in cone:
                continue
            cone.add(driver[net])
            pending.append(driver[net])
    header = text[:blocks[0][3]]
    body = [text[start:end] for name, _, _, start, end in blocks if name in cone]
    return header + "\n".join(body) + "\nendmodule\n", cone


def rename_instances(text):
    """Give every instance a plain name, because Icarus splits SDF paths at each dot."""
    names = {}

    def plain(match):
        if match.group(2) in sim_cells.KEYWORDS:
            return match.group(0)
        original = match.group(4).strip()
        original = original[1:] if original.startswith("\\") else original
        names[original] = "cell_%d" % len(names)
        return "%s%s%s%s%s" % (match.group(1), match.group(2), match.group(3), names[original], match.group(5))

    return INSTANCE_LINE.sub(plain, text), names


def convert_sdf(source, target, names, masters, allowed, ports):
    """An SDF that Icarus reads: plain names, worst value of each triple.

    Cell paths that the models do not have, such as those of the RAMs, are
    left out, and so are wires to cells outside the simulated cone. The wire
    delays need Icarus's -ginterconnect.
    """
    to_ps = None
    left_out = 0
    instance = None
    paths = {}
    wires = {}
    wires_read = 0
    triple = r"(\([^()]*\))"
    iopath = re.compile(r"\(IOPATH\s+(\((?:posedge|negedge)\s+\S+\)|\S+)\s+(\S+)\s+%s\s*%s?\s*\)" % (triple, triple))
    interconnect = re.compile(r"\(INTERCONNECT\s+(\S+)\s+(\S+)\s+%s\s*%s?\s*\)" % (triple, triple))

    # An empty triple gives no delay for that transition.
    def worst(values):
        numbers = [float(value) for value in (values or "").strip("() ").split(":") if value.strip()]
        return max(numbers) * to_ps if numbers else None

    # A conditional arc often gives one transition only, and the other stays
    # open until another arc of the same pins fills it.
    def rise_fall(rise_text, fall_text):
        rise = worst(rise_text)
        fall = worst(fall_text) if fall_text else rise
        if rise is None and fall is None:
            return None
        return (rise, fall)

    def merge(old, new):
        return tuple(b if a is None else a if b is None else max(a, b) for a, b in zip(old, new))

    def complete(delays):
        rise, fall = delays
        return (rise if rise is not None else fall, fall if fall is not None else rise)

    # A wire end is a top-level port or INSTANCE/PIN, with escaped dots.
    def wire_end(text, load):
        text = text.replace("\\", "")
        if "/" not in text:
            return None if load else text
        cell, pin = text.rsplit("/", 1)
        if cell not in names or pin not in ports.get(masters[names[cell]], ()):
            return None
        return "%s.%s" % (names[cell], pin)

    # OpenSTA writes one SDF statement a line.
    with open(check_tools.require_file(source, "SDF")) as handle:
        for line in handle:
            if "(TIMESCALE" in line:
                scale = re.search(r"\(TIMESCALE\s+(\d+(?:\.\d+)?)\s*(ps|ns|us)\s*\)", line)
                if not scale:
                    raise InputError("TIMESCALE not understood in %s: %s" % (source, line.strip()))
                to_ps = float(scale.group(1)) * {"ps": 1.0, "ns": 1000.0, "us": 1.0e6}[scale.group(2)]
            elif "(INSTANCE" in line:
                match = re.search(r"\(INSTANCE\s*([^)]*)\)", line)
                instance = match.group(1).strip().replace("\\", "") if match else None
            elif "(INTERCONNECT" in line:
                match = interconnect.search(line)
                if match is None or to_ps is None:
                    raise InputError("INTERCONNECT line not understood in %s: %s" % (source, line.strip()))
                wires_read += 1
                driver = wire_end(match.group(1), load=False)
                load = wire_end(match.group(2), load=True)
                delays = rise_fall(match.group(3), match.group(4))
                if driver is None or load is None or delays is None:
                    left_out += 1
                    continue
                wires[(driver, load)] = merge(wires.get((driver, load), (None, None)), delays)
            elif "(IOPATH" in line:
                match = iopath.search(line)
                if match is None or to_ps is None:
                    raise InputError("IOPATH line not understood in %s: %s" % (source, line.strip()))
                if instance not in names:
                    left_out += 1
                    continue
                port_in = re.sub(r"\((?:posedge|negedge)\s+(\S+)\)", r"\1", match.group(1))
                if (port_in, match.group(2)) not in allowed.get(masters[names[instance]], ()):
                    left_out += 1
                    continue
                key = (names[instance], port_in, match.group(2))
                delays = rise_fall(match.group(3), match.group(4))
                if delays is None:
                    continue
                paths[key] = merge(paths.get(key, (None, None)), delays)
    if not paths:
        raise InputError("no IOPATH delays in %s for the simulated cells" % source)
    paths = {key: complete(delays) for key, delays in paths.items()}
    wires = {key: complete(delays) for key, delays in wires.items()}
    annotated = {instance for instance, _, _ in paths}
    missing = [instance for instance, master in masters.items() if allowed.get(master) and instance not in annotated]
    if missing:
        raise InputError("%d simulated cells have no delay in %s, first %s (%s)"
                         % (len(missing), source, missing[0], masters[missing[0]]))
    if wires_read and not wires:
        raise InputError("none of the %d wire delays in %s reaches a simulated cell" % (wires_read, source))

    lines = ['(DELAYFILE', '(SDFVERSION "3.0")', '(DESIGN "nilgiri_xc")', "(DIVIDER .)", "(TIMESCALE 1ps)"]
    if wires:
        lines += ["(CELL", ' (CELLTYPE "nilgiri_xc")', " (INSTANCE)", " (DELAY", "  (ABSOLUTE"]
        lines += ["   (INTERCONNECT %s %s (%.3f) (%.3f))" % (driver, load, rise, fall)
                  for (driver, load), (rise, fall) in sorted(wires.items())]
        lines += ["  )", " )", ")"]
    by_instance = {}
    for (instance, port_in, port_out), delays in paths.items():
        by_instance.setdefault(instance, []).append((port_in, port_out, delays))
    for instance, entries in sorted(by_instance.items()):
        lines += ["(CELL", ' (CELLTYPE "%s")' % masters[instance], " (INSTANCE %s)" % instance,
                  " (DELAY", "  (ABSOLUTE"]
        lines += ["   (IOPATH %s %s (%.3f) (%.3f))" % (port_in, port_out, rise, fall)
                  for port_in, port_out, (rise, fall) in sorted(entries)]
        lines += ["  )", " )", ")"]
    lines.append(")")
    Path(target).write_text("\n".join(lines) + "\n")
    return len(paths), len(wires), left_out


def mux_root(text):
    """The mux output pin, where the core clock is defined, and the pins that take the three gated clocks.

    The root is every cell under ROOT_INSTANCE. Its output is the one cell
    output that no root cell reads, and its inputs are the pins on the
    nets of the three gated clocks.
    """
    cells = {}
    for match in INSTANCE_BLOCK.finditer(text):
        name = match.group(2).strip().lstrip("\\")
        if match.group(1) not in sim_cells.KEYWORDS and name.startswith(ROOT_INSTANCE):
            cells[name] = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3))}
    if not cells:
        raise InputError("no cell under %s" % ROOT_INSTANCE)
    read = {net for pins in cells.values() for pin, net in pins.items() if pin != "Y"}
    outputs = [(name, "Y") for name, pins in cells.items() if "Y" in pins and pins["Y"] not in read]
    if len(outputs) != 1:
        raise InputError("expected one output of the cells under %s, found %s" % (ROOT_INSTANCE, outputs or "none"))
    inputs = []
    for clock in ROOT_INPUTS:
        found = [(name, pin) for name, pins in cells.items() for pin, net in pins.items()
                 if pin != "Y" and net.lstrip("\\").split(".")[-1] == clock]
        if len(found) != 1:
            raise InputError("expected one root pin on %s, found %s" % (clock, found or "none"))
        inputs.append(found[0])
    return outputs[0], inputs


def check_offsets(offsets):
    """At least MIN_OFFSETS offsets, with no gap wider than a quarter of the PLL B period."""
    phases = sorted({round(offset % PERIOD_B, 3) for offset in offsets})
    if len(phases) < MIN_OFFSETS:
        raise InputError("%d distinct PLL B offsets, at least %d are needed" % (len(phases), MIN_OFFSETS))
    gaps = [second - first for first, second in zip(phases, phases[1:])] + [phases[0] + PERIOD_B - phases[-1]]
    if max(gaps) > PERIOD_B / 4:
        raise InputError("the PLL B offsets leave a gap of %.1f ps, more than a quarter of %.0f ps"
                         % (max(gaps), PERIOD_B))


def analyse(output, offset):
    """Phases at the mux output, and the time each select change takes to reach it."""
    released = re.search(r"^RESET ([\d.]+) released$", output, re.MULTILINE)
    if not released or not re.search(r"^DONE ", output, re.MULTILINE):
        raise InputError("the run at offset %.1f ps did not finish" % offset)
    release = float(released.group(1))
    edges = [(float(match.group(1)), match.group(2), match.group(3), match.group(4))
             for match in re.finditer(r"^EDGE ([\d.]+) (\S) (\S) (\S) \S$", output, re.MULTILINE)]
    selects = [(float(match.group(1)), match.group(2))
               for match in re.finditer(r"^SELECT ([\d.]+) (\S)$", output, re.MULTILINE)]
    failures = []
    edges = [edge for edge in edges if edge[0] > release]
    unknown = [edge for edge in edges if edge[1] not in "01"]
    if unknown:
        failures.append("offset %.1f: mux output unknown at %.1f ps" % (offset, unknown[0][0]))
    rises = [edge for edge in edges if edge[1] == "1"]
    if len(rises) < 10:
        raise InputError("offset %.1f: only %d rising edges at the mux output after reset" % (offset, len(rises)))

    # PHASES
    shortest = {"1": (float("inf"), 0.0), "0": (float("inf"), 0.0)}
    for (start, value, _, _), (end, _, _, _) in zip(edges, edges[1:]):
        if value in shortest and end - start < shortest[value][0]:
            shortest[value] = (end - start, start)
    for value, label in (("1", "high"), ("0", "low")):
        width, at = shortest[value]
        if width < MIN_PHASE:
            failures.append("offset %.1f: %s phase of %.1f ps at %.1f ps" % (offset, label, width, at))

    # START AND SWITCHES
    # A rising edge belongs to the source whose gated clock is high while the
    # other gated clock is low.
    def first_rise_from(source, after):
        column = 2 if source == "a" else 3
        other = 3 if source == "a" else 2
        for edge in rises:
            if edge[0] > after and edge[column] == "1" and edge[other] == "0":
                return edge[0]
        return None

    switches = []
    start = first_rise_from("a", release)
    if start is None or start - release > START_LIMIT:
        failures.append("offset %.1f: core clock not running from PLL A within %.0f ps of reset" % (offset, START_LIMIT))
    for when, value in selects:
        if when <= release:
            continue
        source = "b" if value == "1" else "a"
        done = first_rise_from(source, when)
        name = "A to B" if source == "b" else "B to A"
        if done is None:
            failures.append("offset %.1f: %s at %.1f ps never completed" % (offset, name, when))
            continue
        switches.append((name, done - when))
        if done - when > SWITCH_LIMIT:
            failures.append("offset %.1f: %s took %.1f ps from the select change" % (offset, name, done - when))
        later = [edge[0] for edge in rises if edge[0] > done][:5]
        period = PERIOD_B if source == "b" else PERIOD_A
        if len(later) < 5 or any(abs((second - first) - period) > 0.01 * period for first, second in zip(later, later[1:])):
            failures.append("offset %.1f: after %s at %.1f ps the mux output does not run at %.1f ps" % (offset, name, when, period))
    for name in ("A to B", "B to A"):
        if name not in [switch for switch, _ in switches]:
            failures.append("offset %.1f: no switch %s was made" % (offset, name))
    return {
        "high": shortest["1"][0],
        "low": shortest["0"][0],
        "start": (start - release) if start is not None else float("nan"),
        "a_to_b": max([duration for name, duration in switches if name == "A to B"], default=float("nan")),
        "b_to_a": max([duration for name, duration in switches if name == "B to A"], default=float("nan")),
        "switches": len(switches),
        "edges": len(edges),
    }, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="database whose netlist is simulated")
    source.add_argument("--netlist", help="flat Verilog netlist")
    parser.add_argument("--sdf", help="delays of the routed layout; without it every cell takes the unit delay")
    parser.add_argument("--unit-delay-ps", type=float, default=1.0)
    parser.add_argument("--offsets", default=",".join("%g" % offset for offset in OFFSETS),
                        help="start of PLL B after PLL A, ps, one run each")
    parser.add_argument("--whole-netlist", action="store_true",
                        help="simulate every cell, not only the cone of the clock root")
    parser.add_argument("--work", default="build/own/switch")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    started = time.time()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # NETLIST
    if args.odb:
        netlist_source = work / "netlist_written.v"
        script = work / "write_netlist.tcl"
        script.write_text("read_db %s\nwrite_verilog %s\n"
                          % (check_tools.require_file(args.odb, "database").resolve(), netlist_source.resolve()))
        check_tools.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2", script],
                        work / "write_netlist.log", timeout=600)
    else:
        netlist_source = check_tools.require_file(args.netlist, "netlist")
    original = check_tools.require_file(netlist_source, "netlist").read_text()
    instances = sim_cells.netlist_instances(original)
    output, inputs = mux_root(original)
    if args.whole_netlist:
        simulated, cone = original, set(instances)
    else:
        simulated, cone = root_cone(original, output[0])
    print("%d of %d cells simulated" % (len(cone), len(instances)))
    text, names = rename_instances(simulated)
    netlist = work / "netlist.v"
    netlist.write_text(text)
    (work / "clock_root.vh").write_text("".join("`define ROOT_%s dut.%s.%s\n" % (macro, names[cell], pin)
                                                for macro, (cell, pin) in zip(("OUT", "A", "B", "C"), [output] + inputs)))

    # MODELS AND BUILD
    masters = sim_cells.netlist_masters(simulated)
    command = ["iverilog", "-g2012", "-I", work, "-o", work / "switch.vvp", "-s", "clock_switch_tb"]
    if args.sdf:
        models = sim_cells.write_models(work / "cells.v", masters, delay_ps=0, specify=True)
        by_plain_name = {names[name]: instances[name] for name in names}
        count, wires, left_out = convert_sdf(args.sdf, work / "delays.sdf", names, by_plain_name,
                                             sim_cells.model_paths(masters), sim_cells.model_ports(masters))
        print("SDF %s: %d cell paths and %d wire delays annotated, %d outside the cone left out"
              % (args.sdf, count, wires, left_out))
        command += ["-gspecify", "-ginterconnect", '-DSDF_FILE="%s"' % (work / "delays.sdf").resolve()]
        delays = "SDF"
    else:
        models = sim_cells.write_models(work / "cells.v", masters, delay_ps=args.unit_delay_ps)
        delays = "unit delay %g ps" % args.unit_delay_ps
    command += [models, netlist, check_tools.require_file(TESTBENCH, "testbench")]
    check_tools.run(command, work / "compile.log", timeout=args.timeout)

    # RUNS
    offsets = [float(value) for value in args.offsets.split(",")]
    check_offsets(offsets)

    def one_run(offset):
        output = check_tools.run(["vvp", "-n", work / "switch.vvp", "+offset_ps=%g" % offset],
                                 work / ("run_%g.log" % offset), timeout=args.timeout)
        if "SDF ERROR" in output:
            raise InputError("the simulator rejected the SDF (log %s)" % (work / ("run_%g.log" % offset)))
        return analyse(output, offset)

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(one_run, offsets))

    # REPORT
    failures = []
    print("mux output %s/%s (%s), %s" % (output[0], output[1], instances[output[0]], delays))
    print("%10s %10s %10s %10s %12s %12s %9s" % ("offset ps", "high ps", "low ps", "start ps", "A to B ps",
                                                  "B to A ps", "switches"))
    for offset, (figures, found) in zip(offsets, results):
        print("%10.1f %10.1f %10.1f %10.1f %12.1f %12.1f %9d" % (offset, figures["high"], figures["low"],
              figures["start"], figures["a_to_b"], figures["b_to_a"], figures["switches"]))
        failures += found
    shortest = min(min(figures["high"], figures["low"]) for figures, _ in results)
    longest = max(max(figures["a_to_b"], figures["b_to_a"]) for figures, _ in results)
    print("shortest phase %.1f ps (limit %.0f), longest switch %.1f ps (limit %.0f), %d runs, %.0f s"
          % (shortest, MIN_PHASE, longest, SWITCH_LIMIT, len(offsets), time.time() - started))
    return check_tools.verdict(NAME, failures)


if __name__ == "__main__":
    check_tools.main_guard(NAME, main)
