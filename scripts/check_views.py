#!/usr/bin/env python3
import argparse
import math
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELL = "nilgiri_xc"
MODES = ("func_a", "func_b")
CORNERS = ("SS", "TT", "FF")

# PIN MAP
# Edge and layer of every port, as the floorplan places the pins.
PIN_MAP = {
    "rx_valid": ("west", "M4"), "rx_data": ("west", "M4"),
    "tx_pull": ("east", "M4"), "tx_valid": ("east", "M4"), "tx_data": ("east", "M4"),
    "ring_in_valid": ("north", "M5"), "ring_in_data": ("north", "M5"), "ring_node_id": ("north", "M5"),
    "ring_out_valid": ("north", "M5"), "ring_out_data": ("north", "M5"),
    "clk_pll_a": ("south", "M5"), "clk_pll_b": ("south", "M5"), "clk_ring": ("south", "M5"),
    "clk_scan": ("south", "M5"), "rst_core_n": ("south", "M5"), "rst_ring_n": ("south", "M5"),
    "clk_sel": ("south", "M5"), "test_mode": ("south", "M5"), "scan_en": ("south", "M5"),
    "scan_in": ("south", "M5"), "scan_out": ("south", "M5"),
}
SUPPLIES = {"VDD": ("POWER", "primary_power"), "VSS": ("GROUND", "primary_ground")}

# WRAPPER
# The second copy takes its receive, ring and scan inputs from the first
# copy's outputs, so that every arc of both copies lies on a timed path.
CHAINED = {"rx_valid": "tx_valid", "rx_data": "tx_data", "ring_in_valid": "ring_out_valid",
           "ring_in_data": "ring_out_data", "scan_in": "scan_out"}
SHARED = ("clk_pll_a", "clk_pll_b", "clk_ring", "clk_scan", "rst_core_n", "rst_ring_n", "clk_sel",
          "test_mode", "scan_en")

# The kit's flop view of each corner gives the corner's voltage and temperature.
KIT_LIBERTY = "platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_{corner}_nldm_220123.lib"

# Timed groups of the wrapper. Each must have a setup and a hold figure at
# every pin or port it names.
GROUPS = ("receive", "pull", "link", "transmit", "ring_in", "ring_link", "ring_out")


class ViewError(Exception):
    pass


def bits(ports):
    names = {}
    for name, (direction, width) in ports.items():
        if width is None:
            names[name] = direction
        else:
            for bit in range(width):
                names["%s[%d]" % (name, bit)] = direction
    return names


def base_name(pin):
    return pin.split("[")[0]


# NETLIST
def read_netlist_ports(path):
    text = path.read_text(errors="replace")
    match = re.search(r"^module\s+%s\s*\(.*?\);" % CELL, text, re.S | re.M)
    if not match:
        raise ViewError("%s has no module %s" % (path, CELL))
    ports = {}
    for line in text[match.end():].splitlines():
        line = line.strip()
        if not line:
            continue
        declaration = re.fullmatch(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", line)
        if not declaration:
            break
        direction, high, low, name = declaration.groups()
        if high is not None and int(low) != 0:
            raise ViewError("%s: port %s does not count from bit 0" % (path, name))
        ports[name] = (direction, None if high is None else int(high) + 1)
    if not ports:
        raise ViewError("%s declares no ports of %s" % (path, CELL))
    unknown = sorted(set(ports) - set(PIN_MAP))
    if unknown:
        raise ViewError("%s has ports outside the pin map: %s" % (path, ", ".join(unknown)))
    return ports


# LEF
def read_lef(path):
    macro = None
    size = None
    pins = {}
    obstructions = set()
    pin = None
    in_obstruction = False
    layer = None
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), start=1):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            if macro is not None:
                raise ViewError("%s holds more than one macro" % path)
            macro = words[1]
        elif macro is None:
            continue
        elif words[0] == "SIZE" and pin is None and not in_obstruction:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and pin is None and not in_obstruction:
            pin = words[1]
            if pin in pins:
                raise ViewError("%s line %d: pin %s is given twice" % (path, number, pin))
            pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
        elif words[0] == "OBS" and pin is None:
            in_obstruction = True
        elif words[0] == "END" and pin is not None and len(words) == 2 and words[1] == pin:
            pin = None
            layer = None
        elif words[0] == "END" and in_obstruction and len(words) == 1:
            in_obstruction = False
            layer = None
        elif words[0] == "DIRECTION" and pin is not None:
            pins[pin]["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            pins[pin]["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer is not None:
            box = tuple(float(value) for value in words[1:5])
            if pin is not None:
                pins[pin]["shapes"].append((layer, box))
            elif in_obstruction:
                obstructions.add(layer)
    if macro != CELL:
        raise ViewError("%s holds macro %s, expected %s" % (path, macro, CELL))
    if size is None:
        raise ViewError("%s gives no SIZE" % path)
    return size, pins, obstructions


def pin_edge(box, size):
    x1, y1, x2, y2 = box
    width, height = size
    sides = []
    if x1 <= 0.0:
        sides.append("west")
    if x2 >= width:
        sides.append("east")
    if y1 <= 0.0:
        sides.append("south")
    if y2 >= height:
        sides.append("north")
    return sides


def check_lef(path, ports):
    size, pins, obstructions = read_lef(path)
    expected = bits(ports)
    lef_directions = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}
    problems = []

    # SIGNAL PINS
    signal = {name: pin for name, pin in pins.items() if name not in SUPPLIES}
    for name in sorted(set(expected) - set(signal)):
        problems.append("no pin %s" % name)
    for name in sorted(set(signal) - set(expected)):
        problems.append("pin %s is not a port of the netlist" % name)
    edges = {}
    for name in sorted(set(signal) & set(expected)):
        pin = signal[name]
        if pin["direction"] != lef_directions[expected[name]]:
            problems.append("pin %s is %s, the netlist has %s" % (name, pin["direction"], expected[name]))
        if pin["use"] != "SIGNAL" and not name.startswith("clk_"):
            problems.append("pin %s has USE %s" % (name, pin["use"]))
        edge, layer = PIN_MAP[base_name(name)]
        placed = [(shape_layer, side) for shape_layer, box in pin["shapes"] for side in pin_edge(box, size)]
        if (layer, edge) not in placed:
            problems.append("pin %s has no %s shape on the %s edge" % (name, layer, edge))
        key = (base_name(name), edge, layer)
        edges[key] = edges.get(key, 0) + 1

    # SUPPLY PINS
    supply_layers = set()
    for name, (use, _) in SUPPLIES.items():
        if name not in pins:
            problems.append("no supply pin %s" % name)
            continue
        if pins[name]["use"] != use:
            problems.append("supply pin %s has USE %s, expected %s" % (name, pins[name]["use"], use))
        if not pins[name]["shapes"]:
            problems.append("supply pin %s has no shape" % name)
        supply_layers |= {layer for layer, _ in pins[name]["shapes"]}

    # OBSTRUCTIONS
    # Every metal from M1 up to the highest pin layer must be blocked.
    metals = [layer for pin in pins.values() for layer, _ in pin["shapes"] if re.fullmatch(r"M\d+", layer)]
    top = max((int(layer[1:]) for layer in metals), default=0)
    for level in range(1, top + 1):
        if "M%d" % level not in obstructions:
            problems.append("no obstruction on M%d" % level)

    if problems:
        raise ViewError("%s: %d problems, first %s" % (path, len(problems), "; ".join(problems[:5])))
    return size, edges, sorted(supply_layers), sorted(obstructions)


# LIBERTY
def liberty_groups(path):
    """Groups of a Liberty file as (kind, name, attributes, children)."""
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*(\{|;)|(\w+)\s*:\s*("[^"]*"|[^;]*);|(\}))', re.S)
    text = re.sub(r"/\*.*?\*/", "", path.read_text(errors="replace"), flags=re.S)
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    while position < len(text):
        if text[position:].strip() == "":
            break
        match = token.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ViewError("%s line %d cannot be read" % (path, line))
        position = match.end()
        kind, name, opener, attribute, value, closer = match.groups()
        if kind and opener == "{":
            group = (kind, name.strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif kind:
            stack[-1][2].setdefault(kind, []).append(name.strip())
        elif attribute:
            stack[-1][2][attribute] = value.strip().strip('"')
        elif closer:
            if len(stack) == 1:
                raise ViewError("%s has an unmatched brace" % path)
            stack.pop()
    if len(stack) != 1:
        raise ViewError("%s ends inside a group" % path)
    return root[3]


def check_liberty(path, ports, corner, kit_liberty):
    groups = liberty_groups(path)
    if len(groups) != 1 or groups[0][0] != "library":
        raise ViewError("%s holds no single library" % path)
    library = groups[0]
    problems = []

    # CORNER
    kit_text = kit_liberty.read_text(errors="replace")
    for attribute in ("nom_voltage", "nom_temperature"):
        kit_value = re.search(r"^\s*%s\s*:\s*([-0-9.]+)\s*;" % attribute, kit_text, re.M)
        if not kit_value:
            raise ViewError("%s gives no %s" % (kit_liberty, attribute))
        value = library[2].get(attribute)
        try:
            same = value is not None and math.isclose(float(value), float(kit_value.group(1)), abs_tol=1e-6)
        except ValueError:
            same = False
        if not same:
            problems.append("%s is %s, the kit's %s corner has %s" % (attribute, value, corner, kit_value.group(1)))

    # PINS
    cells = [group for group in library[3] if group[0] == "cell"]
    if len(cells) != 1 or cells[0][1] != CELL:
        raise ViewError("%s holds cells %s, expected %s alone" % (path, [cell[1] for cell in cells], CELL))
    pins = {}
    supplies = {}
    for group in cells[0][3]:
        members = group[3] if group[0] == "bus" else [group]
        for member in members:
            if member[0] == "pin":
                pins[member[1]] = member[2].get("direction", group[2].get("direction"))
            elif member[0] == "pg_pin":
                supplies[member[1]] = member[2].get("pg_type")
    expected = bits(ports)
    for name in sorted(set(expected) - set(pins)):
        problems.append("no pin %s" % name)
    for name in sorted(set(pins) - set(expected)):
        problems.append("pin %s is not a port of the netlist" % name)
    for name in sorted(set(pins) & set(expected)):
        if pins[name] != expected[name]:
            problems.append("pin %s is %s, the netlist has %s" % (name, pins[name], expected[name]))
    for name, (_, pg_type) in SUPPLIES.items():
        if supplies.get(name) != pg_type:
            problems.append("supply %s is not a pg_pin of type %s" % (name, pg_type))

    if problems:
        raise ViewError("%s: %d problems, first %s" % (path, len(problems), "; ".join(problems[:5])))


# WRAPPER NETLIST
def write_wrapper(path, ports):
    def declare(direction, name, width):
        return "    %s %s%s" % (direction, "" if width is None else "[%d:0] " % (width - 1), name)

    top_ports = []
    wires = []
    west = {}
    east = {}
    for name, (direction, width) in ports.items():
        if name in SHARED:
            top_ports.append(declare("input", name, width))
            west[name] = east[name] = name
        elif name in CHAINED:
            top_ports.append(declare("input", name, width))
            wires.append(declare("wire", "link_" + name, width))
            west[name] = name
            east[name] = "link_" + name
        elif name in CHAINED.values():
            source = [key for key, value in CHAINED.items() if value == name][0]
            top_ports.append(declare("output", name, width))
            west[name] = "link_" + source
            east[name] = name
        elif name == "tx_pull":
            top_ports.append(declare("input", "west_pull", width))
            top_ports.append(declare("input", name, width))
            west[name] = "west_pull"
            east[name] = name
        elif name == "ring_node_id":
            top_ports.append(declare("input", "west_node_id", width))
            top_ports.append(declare("input", "east_node_id", width))
            west[name] = "west_node_id"
            east[name] = "east_node_id"
        else:
            raise ViewError("The wrapper has no rule for port %s" % name)

    lines = ["module %s_pair (" % CELL, ",\n".join(top_ports), ");", ""]
    lines += [wire + ";" for wire in wires]
    for instance, connections in (("u_west", west), ("u_east", east)):
        lines += ["", "    %s %s (" % (CELL, instance)]
        lines.append(",\n".join("        .%s(%s)" % (port, net) for port, net in connections.items()))
        lines.append("    );")
    lines += ["", "endmodule", ""]
    path.write_text("\n".join(lines))


# TIMING
def run_timing(arguments, mode, corner, wrapper, lef, liberty):
    log = arguments.work / ("timing_%s_%s.log" % (mode, corner))
    environment = dict(os.environ, CHECK_MODE=mode, CHECK_CORNER=corner, CHECK_WRAPPER=str(wrapper),
                       CHECK_LEF=str(lef), CHECK_LIBERTY=str(liberty),
                       CHECK_TECH_LEF=str(Path(arguments.flow_home) / "platforms/asap7/lef/asap7_tech_1x_201209.lef"))
    command = [arguments.openroad, "-no_init", "-no_splash", "-exit", str(ROOT / "scripts" / "check_views.tcl")]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True,
                                timeout=arguments.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise ViewError("%s %s: OpenROAD did not finish: %s" % (mode, corner, error))
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        tail = [line for line in (result.stdout + result.stderr).splitlines() if line.strip()][-3:]
        raise ViewError("%s %s: OpenROAD stopped (%s), see %s" % (mode, corner, " / ".join(tail), log))

    figures = {}
    for line in result.stdout.splitlines():
        words = line.split("\t")
        if words[0] != "group":
            continue
        if len(words) != 9 or words[1] not in GROUPS:
            raise ViewError("%s %s: unreadable result line %r" % (mode, corner, line))
        _, group, pins, timed, setup, setup_end, hold, hold_end, untimed = words
        figures[group] = {"pins": int(pins), "timed": int(timed), "setup": float(setup), "setup_end": setup_end,
                          "hold": float(hold), "hold_end": hold_end, "untimed": untimed}
    missing = [group for group in GROUPS if group not in figures]
    if missing:
        raise ViewError("%s %s: no result for %s, see %s" % (mode, corner, ", ".join(missing), log))

    # REPORTED PATH
    # The worst receive path must come out of the timer as a path from an
    # input port into the first copy, with its slack.
    section = result.stdout.partition("Worst port to register path")[2].partition("Worst path between")[0]
    start = re.search(r"^Startpoint: (rx_\S+) \(input port", section, re.M)
    end = re.search(r"^Endpoint: (u_west)\b", section, re.M)
    slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", section, re.M)
    figures["path"] = None
    if start and end and slack:
        figures["path"] = "%s to %s, setup slack %s ps" % (start.group(1), end.group(1), slack.group(1))
    return figures, log


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off LEF and Liberty views of %s." % CELL)
    parser.add_argument("--views", type=Path, default=Path("build/flow/handoff"), help="folder of the views")
    parser.add_argument("--netlist", type=Path, help="netlist whose ports the views must have, default VIEWS/%s.v" % CELL)
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--work", type=Path, default=Path("build/flow/checks/views"))
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each OpenROAD session")
    arguments = parser.parse_args()
    modes = arguments.modes.split(",")
    corners = arguments.corners.split(",")
    arguments.work.mkdir(parents=True, exist_ok=True)
    netlist = arguments.netlist or arguments.views / ("%s.v" % CELL)
    lef = arguments.views / ("%s.lef" % CELL)
    failures = []

    # TEXT OF THE VIEWS
    try:
        ports = read_netlist_ports(netlist)
        size, edges, supply_layers, obstructions = check_lef(lef, ports)
    except (ViewError, OSError, ValueError) as error:
        print("check_views: FAIL, %s" % error)
        return 1
    print("LEF %s: %.3f x %.3f um, %d signal pins, supply pins on %s, obstructions on %s"
          % (lef.name, size[0], size[1], len(bits(ports)), " ".join(supply_layers), " ".join(obstructions)))
    print("Pin map:")
    for (name, edge, layer), count in sorted(edges.items(), key=lambda item: (item[0][1], item[0][0])):
        print("  %-15s %-6s %-3s %5d" % (name, edge, layer, count))

    libraries = {}
    for mode in modes:
        for corner in corners:
            liberty = arguments.views / ("%s_%s_%s.lib" % (CELL, mode, corner))
            try:
                check_liberty(liberty, ports, corner, Path(arguments.flow_home) / KIT_LIBERTY.format(corner=corner))
                libraries[mode, corner] = liberty
            except (ViewError, OSError, ValueError, KeyError, IndexError) as error:
                failures.append("%s %s: %s" % (mode, corner, error))

    # TIMING OF THE PORTS
    wrapper = arguments.work / ("%s_pair.v" % CELL)
    write_wrapper(wrapper, ports)
    results = {}
    for (mode, corner), liberty in libraries.items():
        try:
            results[mode, corner], log = run_timing(arguments, mode, corner, wrapper, lef, liberty)
        except ViewError as error:
            failures.append(str(error))
            continue
        if results[mode, corner]["path"] is None:
            failures.append("%s %s: no port to register path was reported, see %s" % (mode, corner, log))
        for group in GROUPS:
            figure = results[mode, corner][group]
            if figure["pins"] == 0 or figure["timed"] != figure["pins"]:
                failures.append("%s %s: %s has %d of %d pins timed, first untimed %s"
                                % (mode, corner, group, figure["timed"], figure["pins"], figure["untimed"]))

    print("Worst slack in ps against ideal clocks at the wrapper ports, setup / hold, and timed pins:")
    print("  %-7s %-6s %-10s %9s %9s %7s  %s" % ("mode", "corner", "group", "setup", "hold", "timed", "setup endpoint"))
    for mode, corner in [(mode, corner) for mode in modes for corner in corners if (mode, corner) in results]:
        figures = results[mode, corner]
        print("  %-7s %-6s port to register path %s" % (mode, corner, figures["path"] or "none reported"))
        for group in GROUPS:
            figure = figures[group]
            print("  %-7s %-6s %-10s %9.1f %9.1f %7s  %s" % (mode, corner, group, figure["setup"], figure["hold"],
                                                           "%d/%d" % (figure["timed"], figure["pins"]),
                                                           figure["setup_end"]))

    # CORNER ORDER
    # A faster corner must give a shorter clock to output. With several
    # corners loaded, a fast model can take the slow one's arcs.
    for mode in modes:
        ordered = [corner for corner in CORNERS if (mode, corner) in results]
        for slower, faster in zip(ordered, ordered[1:]):
            for group in ("transmit", "ring_out"):
                slow_slack = results[mode, slower][group]["setup"]
                fast_slack = results[mode, faster][group]["setup"]
                if not fast_slack > slow_slack:
                    failures.append("%s: %s setup slack is %.1f ps at %s and %.1f ps at %s, so the %s model is no faster"
                                    % (mode, group, slow_slack, slower, fast_slack, faster, faster))

    if failures:
        for failure in failures:
            print("check_views: FAIL, %s" % failure)
        return 1
    print("check_views: PASS, %d views of %s in %s" % (len(results), CELL, ", ".join(modes)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
