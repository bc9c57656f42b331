#!/usr/bin/env python3
import argparse
import math
import os
import re
import shutil
import sys
from pathlib import Path

try:
    import odb
except ImportError:
    # The database reader lives inside OpenROAD, so the script runs itself
    # again under its Python.
    openroad = shutil.which("openroad")
    if openroad is None:
        print("check_floorplan: FAIL, openroad is not installed, so the database cannot be read")
        sys.exit(2)
    os.execv(openroad, [openroad, "-no_init", "-no_splash", "-exit", "-python", __file__, *sys.argv[1:]])

ROOT = Path(__file__).resolve().parent.parent

# TARGETS
# The outline was fixed on the netlist frozen with the RTL, so every repair
# of the RTL since then moves the starting utilization. The floorplan is held
# to the requirement's 46% as stated, that is to within half a point.
# Placement may add up to six points of utilization (taps, port buffers and
# repair) before the clock tree. More means that repair is hiding a timing
# problem that belongs to synthesis or the floorplan.
UTILIZATION_TOLERANCE = 0.5
PLACED_GROWTH = 6.0
ASPECT_TOLERANCE = 0.005
SCAN_CHAINS = 16
SIGNAL_LAYERS = ("M2", "M7")
PIN_RULES = [
    (re.compile(r"rx_(valid|data)\["), "west", "M4"),
    (re.compile(r"tx_(valid|data|pull)\["), "east", "M4"),
    (re.compile(r"ring_"), "north", "M5"),
    (re.compile(r""), "south", "M5"),
]
CLOCK_PORTS = ("clk_pll_a", "clk_pll_b")
DATA_MASTER = "fakeram7_256x256"
MARK_MASTER = "fakeram7_256x34"


class CheckError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description="Hold a placed database to the floorplan and scan targets.")
    parser.add_argument("database", type=Path, help="placed database (.odb) or DEF")
    parser.add_argument("--floorplan", type=Path,
                        help="database of the floorplan stage, for its starting utilization "
                             "(default: 3_floorplan.odb beside the database, or the DEF itself)")
    parser.add_argument("--settings", type=Path, default=ROOT / "flow" / "floorplan_settings.tcl")
    return parser.parse_args()


def read_settings(path):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    settings = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = re.fullmatch(r"set\s+(\w+)\s+(\{[^{}]*\}|\S+)", line)
        if match is None:
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
        name, value = match.groups()
        if value.startswith("{"):
            settings[name] = value[1:-1].split()
        else:
            try:
                settings[name] = float(value)
            except ValueError:
                settings[name] = value
    for name in ("target_utilization", "aspect_ratio", "core_width", "core_height", "channel_min", "halo", "channel_density",
                 "north_members", "south_members", "north_orient", "south_orient"):
        if name not in settings:
            raise CheckError(f"{path} does not set {name}")
    return settings


def read_design(path):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    database = odb.dbDatabase.create()
    if path.suffix == ".def":
        if "FLOW_HOME" not in os.environ:
            raise CheckError("FLOW_HOME is not set, so the kit's LEF files cannot be found")
        lef_dir = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef"
        for lef in ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
                    f"{DATA_MASTER}.lef", f"{MARK_MASTER}.lef"):
            odb.read_lef(database, str(lef_dir / lef))
        odb.read_def(database.getTech(), str(path))
    else:
        odb.read_db(database, str(path))
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise CheckError(f"{path} holds no design")
    return chip.getBlock()


def clean(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, block):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        die = block.getDieArea()
        core = block.getCoreArea()
        self.die = [self.um(value) for value in (die.xMin(), die.yMin(), die.xMax(), die.yMax())]
        self.core = [self.um(value) for value in (core.xMin(), core.yMin(), core.xMax(), core.yMax())]
        self.macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]

    def um(self, value):
        return value / self.dbu

    def box(self, shape):
        return [self.um(shape.xMin()), self.um(shape.yMin()), self.um(shape.xMax()), self.um(shape.yMax())]

    def area(self, master):
        return self.um(master.getWidth()) * self.um(master.getHeight())

    def core_area(self):
        return (self.core[2] - self.core[0]) * (self.core[3] - self.core[1])

    def utilization(self, with_taps):
        """Cell area over core area. Fillers of a routed database never count."""
        total = 0.0
        for inst in self.block.getInsts():
            master = inst.getMaster()
            if master.getType() == "CORE_SPACER":
                continue
            if not with_taps and master.getType() == "CORE_WELLTAP":
                continue
            total += self.area(master)
        return 100.0 * total / self.core_area()


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def grow(box, margin):
    return [box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin]


# MEMBERS
def members(layout):
    found = {}
    for inst in layout.macros:
        name = clean(inst.getName())
        match = re.search(r"member\w*\[(\d+)\]", name)
        if match is None:
            raise CheckError(f"macro {name} carries no member index")
        kind = {DATA_MASTER: "data", MARK_MASTER: "mark"}.get(inst.getMaster().getName())
        if kind is None:
            raise CheckError(f"macro {name} has an unexpected master {inst.getMaster().getName()}")
        found.setdefault(int(match.group(1)), {}).setdefault(kind, []).append(inst)
    return found


def pin_edge(layout, inst):
    """The macro edge that holds its signal pins, from the pin shapes."""
    box = layout.box(inst.getBBox())
    edges = set()
    for iterm in inst.getITerms():
        if iterm.getSigType() != "SIGNAL":
            continue
        pin = layout.box(iterm.getBBox())
        if math.isclose(pin[0], box[0], abs_tol=1e-3):
            edges.add("west")
        elif math.isclose(pin[2], box[2], abs_tol=1e-3):
            edges.add("east")
        else:
            edges.add("inside")
    return edges.pop() if len(edges) == 1 else "mixed"


# RULES
def rule_floorplan_utilization(settings, floorplan):
    target = 100.0 * settings["target_utilization"]
    figure = floorplan.utilization(with_taps=False)
    return (f"{figure:.2f}% of the core, target {target:.2f} +- {UTILIZATION_TOLERANCE}",
            abs(figure - target) <= UTILIZATION_TOLERANCE)


def rule_placed_utilization(settings, layout):
    low = 100.0 * settings["target_utilization"] - UTILIZATION_TOLERANCE
    high = 100.0 * settings["target_utilization"] + PLACED_GROWTH
    figure = layout.utilization(with_taps=True)
    return f"{figure:.2f}% with taps, bounds {low:.2f} to {high:.2f}", low <= figure <= high


def rule_fixed_outline(settings, layout):
    width = layout.core[2] - layout.core[0]
    height = layout.core[3] - layout.core[1]
    margins = (layout.core[0] - layout.die[0], layout.core[1] - layout.die[1],
               layout.die[2] - layout.core[2], layout.die[3] - layout.core[3])
    die_area = (layout.die[2] - layout.die[0]) * (layout.die[3] - layout.die[1])
    good = (math.isclose(width, settings["core_width"], abs_tol=1e-3)
            and math.isclose(height, settings["core_height"], abs_tol=1e-3)
            and math.isclose(margins[0], margins[2], abs_tol=1e-3)
            and math.isclose(margins[1], margins[3], abs_tol=1e-3))
    figure = (f"core {width:.3f} x {height:.3f} um, die {layout.die[2] - layout.die[0]:.3f} x "
              f"{layout.die[3] - layout.die[1]:.3f} um ({die_area:.1f} um2), "
              f"settings core {settings['core_width']:.3f} x {settings['core_height']:.3f} um")
    return figure, good


def rule_outline(settings, layout):
    ratios = []
    for name, box in (("core", layout.core), ("die", layout.die)):
        ratios.append((name, (box[3] - box[1]) / (box[2] - box[0])))
    die = layout.block.getDieArea()
    corners = {(x, y) for x in (die.xMin(), die.xMax()) for y in (die.yMin(), die.yMax())}
    points = {(point.getX(), point.getY()) for point in layout.block.getDieAreaPolygon().getPoints()}
    rectangle = points == corners
    target = settings["aspect_ratio"]
    good = rectangle and all(abs(ratio / target - 1.0) <= ASPECT_TOLERANCE for _, ratio in ratios)
    figure = ", ".join(f"{name} 1:{ratio:.4f}" for name, ratio in ratios)
    if not rectangle:
        figure += ", die is not a rectangle"
    return f"{figure}, target 1:{target}", good


def rule_macro_rows(settings, layout, found):
    problems = []
    if sorted(found) != list(range(8)) or any(len(found[member].get(kind, [])) != 1
                                              for member in found for kind in ("data", "mark")):
        return f"{len(layout.macros)} macros do not form eight members of one RAM each size", False
    for row in ("north", "south"):
        order = [int(member) for member in settings[f"{row}_members"]]
        orients = settings[f"{row}_orient"]
        placed = sorted(order, key=lambda member: layout.box(found[member]["data"][0].getBBox())[0])
        if placed != order:
            problems.append(f"{row} columns hold members {placed}, not {order}")
        for member, orient in zip(order, orients):
            data = found[member]["data"][0]
            mark = found[member]["mark"][0]
            data_box = layout.box(data.getBBox())
            mark_box = layout.box(mark.getBBox())
            for inst in (data, mark):
                if inst.getOrient() != orient:
                    problems.append(f"member {member} {inst.getMaster().getName()} is {inst.getOrient()}, not {orient}")
                if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
                    problems.append(f"member {member} {inst.getMaster().getName()} is {inst.getPlacementStatus()}, not fixed")
            edge_gap = layout.core[3] - data_box[3] if row == "north" else data_box[1] - layout.core[1]
            # Stacked: the 256x34 starts on the 256x256's centre-side edge or
            # up to half a micron beyond it (the flow leaves a few M4 pitches).
            stack_gap = data_box[1] - mark_box[3] if row == "north" else mark_box[1] - data_box[3]
            stacked = -1e-6 <= stack_gap <= 0.5
            if not 0 <= edge_gap <= 0.1:
                problems.append(f"member {member} 256x256 is {edge_gap:.3f} um from the {row} core edge")
            if not stacked:
                problems.append(f"member {member} 256x34 is {stack_gap:.3f} um from its 256x256 toward the centre, not stacked")
            if pin_edge(layout, data) != pin_edge(layout, mark):
                problems.append(f"member {member} RAMs have their pins on different edges")
            aligned = data_box[0] == mark_box[0] if pin_edge(layout, data) == "west" else data_box[2] == mark_box[2]
            if not aligned:
                problems.append(f"member {member} RAM pin edges are not in line")
    if problems:
        return "; ".join(problems[:4]) + (f" (and {len(problems) - 4} more)" if len(problems) > 4 else ""), False
    return "members " + " ".join(settings["north_members"]) + " north, " + " ".join(settings["south_members"]) + " south, west to east", True


def channels(settings, layout, found):
    """Each row's two channels, as (row, left member, right member, box)."""
    result = []
    for row in ("north", "south"):
        order = [int(member) for member in settings[f"{row}_members"]]
        for left, right in ((order[0], order[1]), (order[2], order[3])):
            left_box = layout.box(found[left]["data"][0].getBBox())
            right_box = layout.box(found[right]["data"][0].getBBox())
            mark_box = layout.box(found[left]["mark"][0].getBBox())
            if row == "north":
                box = [left_box[2], mark_box[1], right_box[0], layout.core[3]]
            else:
                box = [left_box[2], layout.core[1], right_box[0], mark_box[3]]
            result.append((row, left, right, box))
    return result


def rule_pins_face_channels(layout, found, channel_list):
    problems = []
    for row, left, right, _ in channel_list:
        for member, side in ((left, "east"), (right, "west")):
            edge = pin_edge(layout, found[member]["data"][0])
            if edge != side:
                problems.append(f"member {member} pins face {edge}, not the {row} channel to its {side}")
    pairs = ", ".join(f"{left}|{right}" for _, left, right, _ in channel_list)
    return ("; ".join(problems) if problems else f"pairs {pairs} face their channels"), not problems


def rule_channel_widths(settings, channel_list):
    widths = [box[2] - box[0] for _, _, _, box in channel_list]
    figure = ", ".join(f"{width:.2f}" for width in widths)
    return f"{figure} um, at least {settings['channel_min']:.0f}", min(widths) >= settings["channel_min"]


def rule_ram_side_registers(settings, layout, found, channel_list):
    """Each member's RAM input registers lie in its own half of the shared channel.

    Legalization may leave a register up to one halo width beyond its half.
    """
    reach = settings["halo"]
    halves = {}
    for _, left, right, box in channel_list:
        middle = (box[0] + box[2]) / 2
        halves[left] = (box[0], middle)
        halves[right] = (middle, box[2])
    prefixes = {}
    for member in found:
        name = clean(found[member]["data"][0].getName())
        prefixes[name[:name.rfind(".") + 1]] = member
    inside = 0
    outside = {}
    for inst in layout.block.getInsts():
        if inst.getMaster().isBlock():
            continue
        name = clean(inst.getName())
        member = prefixes.get(name[:name.rfind(".") + 1])
        if member is None:
            continue
        box = layout.box(inst.getBBox())
        low, high = halves[member]
        if box[0] >= low - reach and box[2] <= high + reach:
            inside += 1
        else:
            outside[member] = outside.get(member, 0) + 1
    if inside == 0 and not outside:
        return "no RAM-side registers found", False
    figure = f"{inside} of {inside + sum(outside.values())} within {reach} um of their member's half of the channel"
    if outside:
        figure += ", outside for members " + " ".join(f"{member} ({count})" for member, count in sorted(outside.items()))
    return figure, not outside


def rule_halos(settings, layout):
    halo = settings["halo"]
    keep_outs = [grow(layout.box(inst.getBBox()), halo - 0.01) for inst in layout.macros]
    close = 0
    for row in layout.block.getRows():
        row_box = layout.box(row.getBBox())
        close += sum(overlaps(row_box, keep_out) for keep_out in keep_outs)
    rows = len(layout.block.getRows())
    if rows == 0:
        return "no rows", False
    return f"{close} of {rows} rows within {halo} um of a RAM", close == 0


def rule_channel_density(settings, layout, channel_list):
    limit = settings["channel_density"]
    missing = []
    for row, left, right, box in channel_list:
        covered = False
        for blockage in layout.block.getBlockages():
            shape = layout.box(blockage.getBBox())
            limited = blockage.isSoft() or 0 < blockage.getMaxDensity() <= limit
            if limited and shape[0] <= box[0] + 0.01 and shape[2] >= box[2] - 0.01 \
                    and shape[1] <= box[1] + 0.01 and shape[3] >= box[3] - 0.01:
                covered = True
        if not covered:
            missing.append(f"{row} {left}|{right}")
    figure = f"{len(channel_list) - len(missing)} of {len(channel_list)} channels held to {limit:.0f}% or soft"
    if missing:
        figure += ", missing " + ", ".join(missing)
    return figure, not missing


def rule_corner_blockages(settings, layout, found):
    reach = settings["halo"] + settings.get("corner", 4.0) + 1.0
    hard = [layout.box(blockage.getBBox()) for blockage in layout.block.getBlockages()
            if not blockage.isSoft() and blockage.getMaxDensity() == 0]
    missing = []
    for member in sorted(found):
        data_box = layout.box(found[member]["data"][0].getBBox())
        mark_box = layout.box(found[member]["mark"][0].getBBox())
        corner_x = mark_box[2] if pin_edge(layout, found[member]["data"][0]) == "west" else mark_box[0]
        corner_y = data_box[1] if mark_box[3] <= data_box[1] else data_box[3]
        near = any(shape[0] >= corner_x - reach and shape[2] <= corner_x + reach
                   and shape[1] >= corner_y - reach and shape[3] <= corner_y + reach for shape in hard)
        if not near:
            missing.append(str(member))
    figure = f"{len(found) - len(missing)} of {len(found)} inner RAM corners blocked"
    if missing:
        figure += ", missing for members " + " ".join(missing)
    return figure, not missing


def pin_side(layout, box):
    if math.isclose(box[0], layout.die[0], abs_tol=1e-3):
        return "west"
    if math.isclose(box[2], layout.die[2], abs_tol=1e-3):
        return "east"
    if math.isclose(box[1], layout.die[1], abs_tol=1e-3):
        return "south"
    if math.isclose(box[3], layout.die[3], abs_tol=1e-3):
        return "north"
    return "inside"


def port_pins(layout):
    """Each port's name, side, layer and box of its first pin shape."""
    result = []
    for bterm in layout.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = [shape for bpin in bterm.getBPins() for shape in bpin.getBoxes()]
        if not shapes:
            result.append((clean(bterm.getName()), None, None, None))
            continue
        box = layout.box(shapes[0])
        result.append((clean(bterm.getName()), pin_side(layout, box), shapes[0].getTechLayer().getName(), box))
    return result


def rule_pin_sides(layout, pins):
    wrong = []
    for name, side, layer, _ in pins:
        expected_side, expected_layer = next((s, l) for pattern, s, l in PIN_RULES if pattern.match(name))
        if (side, layer) != (expected_side, expected_layer):
            wrong.append(f"{name} on {side} {layer}, expected {expected_side} {expected_layer}")
    if not pins:
        return "no ports", False
    figure = f"{len(pins) - len(wrong)} of {len(pins)} pins on their side and layer"
    if wrong:
        figure += ": " + "; ".join(wrong[:5]) + (f" (and {len(wrong) - 5} more)" if len(wrong) > 5 else "")
    return figure, not wrong


def member_of_port(name):
    match = re.fullmatch(r"(rx|tx)_data\[(\d+)\]", name)
    if match:
        return int(match.group(2)) // 132
    match = re.fullmatch(r"(rx_valid|tx_valid|tx_pull)\[(\d+)\]", name)
    if match:
        return int(match.group(2))
    return None


def rule_pin_slices(layout, pins):
    slice_height = (layout.core[3] - layout.core[1]) / 8.0
    checked = 0
    wrong = []
    for name, side, _, box in pins:
        member = member_of_port(name)
        if member is None:
            continue
        checked += 1
        high = layout.core[3] - member * slice_height
        low = high - slice_height
        centre = (box[1] + box[3]) / 2 if box else None
        if centre is None or not low <= centre <= high:
            wrong.append(f"{name} outside slice {member}")
    if checked == 0:
        return "no receive or transmit pins", False
    figure = f"{checked - len(wrong)} of {checked} receive and transmit pins in their member's slice of {slice_height:.2f} um"
    if wrong:
        figure += ": " + "; ".join(wrong[:5])
    return figure, not wrong


def rule_clock_pins(layout, pins, channel_list):
    south = [box for row, _, _, box in channel_list if row == "south"]
    placed = {name: box for name, _, _, box in pins}
    problems = []
    for name in CLOCK_PORTS:
        box = placed.get(name)
        if box is None:
            problems.append(f"{name} has no pin")
            continue
        centre = (box[0] + box[2]) / 2
        if not any(channel[0] <= centre <= channel[2] for channel in south):
            problems.append(f"{name} at x {centre:.2f} is under no south channel")
    return ("; ".join(problems) if problems else "PLL clock pins below a south channel"), not problems


def rule_routing_layers(layout):
    tech = layout.block.getTech()
    names = {}
    for level in (layout.block.getMinRoutingLayer(), layout.block.getMaxRoutingLayer()):
        layer = tech.findRoutingLayer(level) if level > 0 else None
        names[level] = layer.getName() if layer is not None else "unset"
    low = names[layout.block.getMinRoutingLayer()]
    high = names[layout.block.getMaxRoutingLayer()]
    return f"signals on {low} to {high}, target {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]}", (low, high) == SIGNAL_LAYERS


def before_stitching(path):
    return path.suffix == ".def" or re.match(r"([0-4]_|5_1_)", path.name) is not None


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def behind_buffers(net):
    """The net ahead of any buffers and inverters that drive this one."""
    for _ in range(1000):
        output = driver(net)
        if output is None:
            return net
        inputs = [iterm for iterm in output.getInst().getITerms() if iterm.isInputSignal()]
        master = output.getInst().getMaster()
        if len(inputs) != 1 or master.isSequential() or master.isBlock() or inputs[0].getNet() is None:
            return net
        net = inputs[0].getNet()
    raise CheckError(f"a buffer loop drives {clean(net.getName())}")


def scan_flop_driving(net, flops):
    """The scan flop that drives a net, through buffers and lock-up latches."""
    for _ in range(100):
        output = driver(behind_buffers(net))
        if output is None:
            return None
        inst = output.getInst()
        if inst.getId() in flops:
            return inst
        if not re.match(r"D[HL]Lx", inst.getMaster().getName()) or inst.findITerm("D").getNet() is None:
            return None
        net = inst.findITerm("D").getNet()
    raise CheckError(f"lock-up latches in a loop before {clean(net.getName())}")


def follow_chain(index, block, flops):
    """Flops of one chain, traced back from scan_out through buffers and its output gate."""
    scan_out = block.findBTerm(f"scan_out[{index}]")
    if scan_out is None or scan_out.getNet() is None:
        raise CheckError(f"scan_out[{index}] is missing or unconnected")
    tail = scan_flop_driving(scan_out.getNet(), flops)
    if tail is None:
        gate = driver(behind_buffers(scan_out.getNet()))
        if gate is not None:
            for iterm in gate.getInst().getITerms():
                if iterm.isInputSignal() and iterm.getNet() is not None and tail is None:
                    tail = scan_flop_driving(iterm.getNet(), flops)
    if tail is None:
        return None
    chain = []
    flop = tail
    while flop is not None:
        if flop.getId() in chain:
            raise CheckError(f"chain {index} runs in a loop")
        chain.append(flop.getId())
        net = flop.findITerm("SI").getNet()
        if net is None:
            return None
        head = behind_buffers(net)
        if any(clean(bterm.getName()) == f"scan_in[{index}]" for bterm in head.getBTerms()):
            return chain
        flop = scan_flop_driving(net, flops)
    return None


def rule_scan_chains(layout, path):
    flops = {inst.getId(): inst for inst in layout.block.getInsts() if inst.getMaster().getName().startswith("SDF")}
    stitched = 0
    for inst in flops.values():
        scan_input = inst.findITerm("SI")
        scan_enable = inst.findITerm("SE")
        if scan_input.getNet() is not None and scan_input.getNet() != scan_enable.getNet():
            stitched += 1
    if stitched == 0:
        if before_stitching(path):
            return f"N/A, {path.name} comes before the chains are stitched ({len(flops)} scan flops)", True
        return f"no chain stitched among {len(flops)} scan flops", False
    lengths = []
    members = []
    for index in range(SCAN_CHAINS):
        chain = follow_chain(index, layout.block, flops)
        if chain is None:
            return f"chain {index} does not reach scan_out[{index}]", False
        lengths.append(len(chain))
        members += chain
    unique = len(set(members))
    figure = f"{SCAN_CHAINS} chains of {min(lengths)} to {max(lengths)} flops, {unique} of {len(flops)} scan flops"
    good = max(lengths) - min(lengths) <= 1 and unique == len(members) == len(flops)
    return figure, good


def main():
    arguments = parse_arguments()
    results = []
    try:
        settings = read_settings(arguments.settings)
        block = read_design(arguments.database)
        layout = Layout(block)
        if arguments.floorplan is not None:
            floorplan_path = arguments.floorplan
        elif arguments.database.suffix == ".def":
            floorplan_path = arguments.database
        else:
            floorplan_path = arguments.database.parent / "3_floorplan.odb"
        floorplan = layout if floorplan_path == arguments.database else Layout(read_design(floorplan_path))
        found = members(layout)
        results.append(("floorplan utilization", *rule_floorplan_utilization(settings, floorplan)))
        results.append(("placed utilization", *rule_placed_utilization(settings, layout)))
        results.append(("fixed outline", *rule_fixed_outline(settings, layout)))
        results.append(("outline", *rule_outline(settings, layout)))
        results.append(("macro rows and orientation", *rule_macro_rows(settings, layout, found)))
        complete = sorted(found) == list(range(8)) and all(
            len(found[member].get(kind, [])) == 1 for member in found for kind in ("data", "mark"))
        channel_list = channels(settings, layout, found) if complete else []
        if complete:
            results.append(("pins face channels", *rule_pins_face_channels(layout, found, channel_list)))
            results.append(("channel widths", *rule_channel_widths(settings, channel_list)))
            results.append(("channel density limits", *rule_channel_density(settings, layout, channel_list)))
            results.append(("corner blockages", *rule_corner_blockages(settings, layout, found)))
            results.append(("RAM-side registers", *rule_ram_side_registers(settings, layout, found, channel_list)))
        else:
            for name in ("pins face channels", "channel widths", "channel density limits", "corner blockages",
                         "RAM-side registers"):
                results.append((name, "cannot be judged without eight complete members", False))
        results.append(("macro halos", *rule_halos(settings, layout)))
        pins = port_pins(layout)
        results.append(("pin sides and layers", *rule_pin_sides(layout, pins)))
        results.append(("pin slices", *rule_pin_slices(layout, pins)))
        if complete:
            results.append(("clock pins", *rule_clock_pins(layout, pins, channel_list)))
        else:
            results.append(("clock pins", "cannot be judged without eight complete members", False))
        results.append(("scan chains", *rule_scan_chains(layout, arguments.database)))
        results.append(("routing layers", *rule_routing_layers(layout)))
    except CheckError as error:
        results.append(("read", str(error), False))
    except Exception as error:
        results.append(("read", f"{type(error).__name__}: {error}", False))
    width = max(len(name) for name, _, _ in results)
    for name, figure, good in results:
        print(f"{'PASS' if good else 'FAIL'}  {name:<{width}}  {figure}")
    failed = [name for name, _, good in results if not good]
    print(f"check_floorplan: {'FAIL' if failed else 'PASS'}, {len(results) - len(failed)} passed, {len(failed)} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
