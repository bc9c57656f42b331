"""Simulation models of the ASAP7 cells and RAMs for the project's own netlist runs."""

import gzip
import os
import re
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LIBERTY_FILES = [
    "asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
]
KIT_VERILOG = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
]
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP|ENDCAP)\w*_ASAP7_75t_(R|L|SL)$")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


class ModelError(Exception):
    pass


# NETLIST
def netlist_masters(text):
    """Cell and macro names instantiated in a flat Verilog netlist."""
    masters = set()
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.MULTILINE):
        if match.group(1) not in KEYWORDS:
            masters.add(match.group(1))
    return masters


def netlist_instances(text):
    """Map of instance name (unescaped) to master."""
    instances = {}
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.MULTILINE):
        if match.group(1) in KEYWORDS:
            continue
        name = match.group(2)
        if name.startswith("\\"):
            name = name[1:]
        instances[name] = match.group(1)
    return instances


# LIBERTY
def _read_text(path):
    if str(path).endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return Path(path).read_text()


def _group_end(text, start):
    depth = 0
    for match in re.compile(r"[{}]").finditer(text, start):
        if match.group() == "{":
            depth += 1
        else:
            depth -= 1
            if depth == 0:
                return match.end()
    raise ModelError("unbalanced Liberty group at offset %d" % start)


TOKEN = re.compile(
    r'(?P<open>(?P<group>\w+)\s*\((?P<args>[^)]*)\)\s*\{)'
    r'|(?P<close>\})'
    r'|(?P<complex>\w+\s*\((?:[^()"]|"[^"]*")*\)\s*;)'
    r'|(?P<attr>(?P<key>\w+)\s*:\s*(?P<value>"[^"]*"|[^;\n{}]*)\s*;?)'
    r'|(?P<other>\S)',
    re.DOTALL,
)


def _parse_cell(body):
    """Pins, ff, latch and clock-gate attributes of one Liberty cell."""
    cell = {"pins": {}, "ff": None, "latch": None, "icg": None, "statetable": False}
    stack = []
    for match in TOKEN.finditer(body.replace("\\\n", " ")):
        if match.group("open"):
            stack.append((match.group("group"), match.group("args").strip().strip('"')))
            if len(stack) == 2:
                kind, args = stack[-1]
                if kind == "pin":
                    cell["pins"][args] = {}
                elif kind in ("ff", "latch"):
                    cell[kind] = {"vars": [name.strip() for name in args.split(",")]}
                elif kind == "statetable":
                    cell["statetable"] = True
        elif match.group("close"):
            stack.pop()
        elif match.group("attr"):
            key = match.group("key")
            value = match.group("value").strip().strip('"')
            if len(stack) == 1 and key == "clock_gating_integrated_cell":
                cell["icg"] = value
            elif len(stack) == 2:
                kind, args = stack[-1]
                if kind == "pin":
                    cell["pins"][args][key] = value
                elif kind in ("ff", "latch"):
                    cell[kind][key] = value
    return cell


def liberty_cells(names):
    """Liberty data of the named cells, looked up in the kit's RVT views."""
    wanted = {VT_SUFFIX.sub("_ASAP7_75t_R", name) for name in names}
    found = {}
    for file_name in LIBERTY_FILES:
        path = PLATFORM / "lib" / "NLDM" / file_name
        if not path.exists():
            raise ModelError("missing Liberty file %s" % path)
        text = _read_text(path)
        for name in wanted - set(found):
            start = text.find("cell (%s)" % name)
            if start < 0:
                continue
            found[name] = _parse_cell(text[start:_group_end(text, start)])
    missing = wanted - set(found)
    if missing:
        raise ModelError("no Liberty view for " + ", ".join(sorted(missing)))
    return found


def verilog_expression(function):
    """A Liberty function of sums of products as a Verilog expression."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()&|']|[01]|\S", function)
    words = []
    previous = None
    for token in tokens:
        if token == "'":
            raise ModelError("postfix negation is not handled: %s" % function)
        if re.fullmatch(r"[A-Za-z_]\w*|[01]", token) or token in "(!":
            # Juxtaposition means AND in Liberty.
            if previous is not None and (re.fullmatch(r"[A-Za-z_]\w*|[01]", previous) or previous == ")"):
                words.append("&")
        if token in ("!",):
            words.append("~")
        elif token in ("*", "&"):
            words.append("&")
        elif token in ("+", "|"):
            words.append("|")
        elif token in ("^", "(", ")"):
            words.append(token)
        elif token in ("0", "1"):
            words.append("1'b" + token)
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            words.append(token)
        else:
            raise ModelError("unexpected token %r in %s" % (token, function))
        previous = token
    return " ".join(words)


# MODELS
def timing_paths(cell):
    """Zero-delay paths for SDF annotation to fill.

    Flop paths start at the clock and the asynchronous pins, and a clock
    gate's at its clock.
    """
    pins = cell["pins"]
    inputs = sorted(pin for pin, attrs in pins.items() if attrs.get("direction") == "input")
    outputs = sorted(pin for pin, attrs in pins.items() if attrs.get("direction") == "output")
    if cell["icg"]:
        clock = [pin for pin, attrs in pins.items() if attrs.get("clock_gate_clock_pin") == "true"]
        gated = [pin for pin, attrs in pins.items() if attrs.get("clock_gate_out_pin") == "true"]
        return [(clock[0], gated[0])]
    if cell["ff"]:
        controls = " ".join([cell["ff"]["clocked_on"], cell["ff"].get("clear", ""), cell["ff"].get("preset", "")])
        sources = [pin for pin in inputs if re.search(r"\b%s\b" % pin, controls)]
        return [(source, pin) for source in sources for pin in outputs]
    return [(source, pin) for source in inputs for pin in outputs]


def model_ports(masters):
    """The pin names of every standard cell model, by master."""
    cells = [name for name in masters if VT_SUFFIX.search(name) and not PHYSICAL_CELLS.match(name)]
    library = liberty_cells(cells)
    return {name: set(library[VT_SUFFIX.sub("_ASAP7_75t_R", name)]["pins"]) for name in cells}


def model_paths(masters):
    """The timing paths of every standard cell model, by master."""
    cells = [name for name in masters if VT_SUFFIX.search(name) and not PHYSICAL_CELLS.match(name)]
    library = liberty_cells(cells)
    return {name: set(timing_paths(library[VT_SUFFIX.sub("_ASAP7_75t_R", name)])) for name in cells}


def _cell_model(name, cell, delay_ps, specify):
    pins = cell["pins"]
    inputs = sorted(pin for pin, attrs in pins.items() if attrs.get("direction") == "input")
    outputs = sorted(pin for pin, attrs in pins.items() if attrs.get("direction") == "output")
    delay = " #(%g)" % delay_ps if delay_ps else ""
    ports = ", ".join(["output wire %s" % pin for pin in outputs] + ["input wire %s" % pin for pin in inputs])
    lines = ["module %s (%s);" % (name, ports)]

    if cell["icg"]:
        if cell["icg"] != "latch_posedge_precontrol":
            raise ModelError("%s: clock gate type %s is not handled" % (name, cell["icg"]))
        enable = [pin for pin, attrs in pins.items() if attrs.get("clock_gate_enable_pin") == "true"]
        test = [pin for pin, attrs in pins.items() if attrs.get("clock_gate_test_pin") == "true"]
        clock = [pin for pin, attrs in pins.items() if attrs.get("clock_gate_clock_pin") == "true"]
        gated = [pin for pin, attrs in pins.items() if attrs.get("clock_gate_out_pin") == "true"]
        if len(enable) != 1 or len(clock) != 1 or len(gated) != 1 or len(test) > 1:
            raise ModelError("%s: clock gate pins not recognised" % name)
        latch_in = enable[0] + (" | " + test[0] if test else "")
        lines += [
            "  reg enabled;",
            "  always @* if (!%s) enabled = %s;" % (clock[0], latch_in),
            "  assign%s %s = %s & enabled;" % (delay, gated[0], clock[0]),
        ]
    elif cell["ff"]:
        ff = cell["ff"]
        state, state_n = ff["vars"]
        clocked_on = ff["clocked_on"].replace(" ", "")
        if re.fullmatch(r"\w+", clocked_on):
            edge = "posedge %s" % clocked_on
        elif re.fullmatch(r"!\w+", clocked_on):
            edge = "negedge %s" % clocked_on[1:]
        else:
            raise ModelError("%s: clock %s is not handled" % (name, clocked_on))
        events = [edge]
        body = []
        clear = ff.get("clear")
        preset = ff.get("preset")
        if clear and preset:
            both = {"L": "1'b0", "H": "1'b1", "X": "1'bx"}.get(ff.get("clear_preset_var1"))
            if both is None:
                raise ModelError("%s: clear_preset_var1 %s is not handled" % (name, ff.get("clear_preset_var1")))
            body.append("if ((%s) & (%s)) %s <= %s;" % (verilog_expression(clear), verilog_expression(preset), state, both))
        if clear:
            events.append("posedge (%s)" % verilog_expression(clear))
            body.append("%sif (%s) %s <= 1'b0;" % ("else " if body else "", verilog_expression(clear), state))
        if preset:
            events.append("posedge (%s)" % verilog_expression(preset))
            body.append("%sif (%s) %s <= 1'b1;" % ("else " if body else "", verilog_expression(preset), state))
        next_state = "%s <= %s;" % (state, verilog_expression(ff["next_state"]))
        if delay_ps:
            body = [line.replace(" <= ", " <= #(%g) " % delay_ps) for line in body]
            next_state = next_state.replace(" <= ", " <= #(%g) " % delay_ps)
        body.append(("else " + next_state) if body else next_state)
        lines += [
            "  reg %s;" % state,
            "  wire %s = ~%s;" % (state_n, state),
            "  always @(%s)" % " or ".join(events),
            "    " + "\n    ".join(body),
        ]
    elif cell["latch"] and not cell["statetable"]:
        latch = cell["latch"]
        state, state_n = latch["vars"]
        if "enable" not in latch or "data_in" not in latch or "clear" in latch or "preset" in latch:
            raise ModelError("%s: only a plain D latch is handled" % name)
        update = "%s <=%s %s;" % (state, " #(%g)" % delay_ps if delay_ps else "", verilog_expression(latch["data_in"]))
        lines += [
            "  reg %s;" % state,
            "  wire %s = ~%s;" % (state_n, state),
            "  always @*",
            "    if (%s) %s" % (verilog_expression(latch["enable"]), update),
        ]
    elif cell["latch"] or cell["statetable"]:
        raise ModelError("%s: latch and state table cells are not handled" % name)

    for pin in outputs:
        function = pins[pin].get("function")
        if cell["icg"] and pins[pin].get("clock_gate_out_pin") == "true":
            continue
        if function is None:
            raise ModelError("%s: output %s has no function" % (name, pin))
        expression = verilog_expression(function)
        # Flop outputs follow their state variable at once, so every flop
        # updates in the same scheduling region.
        pin_delay = "" if cell["ff"] or cell["latch"] else delay
        lines.append("  assign%s %s = %s;" % (pin_delay, pin, expression))

    if specify:
        paths = timing_paths(cell)
        if paths:
            lines.append("  specify")
            lines += ["    (%s => %s) = 0;" % path for path in paths]
            lines.append("  endspecify")
    lines.append("endmodule")
    return "\n".join(lines)


def macro_model(name):
    """The kit's behavioural RAM model, with its timing block removed."""
    path = PLATFORM / "verilog" / (name + ".v")
    if not path.exists():
        raise ModelError("no kit model for macro %s" % name)
    text = path.read_text()
    # Icarus does not parse the edge-sensitive path in the timing block.
    return re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.DOTALL)


def write_models(path, masters, delay_ps=0, specify=False):
    """Write one file with a model of every master in the netlist."""
    masters = set(masters)
    macros = sorted(name for name in masters if name.startswith("fakeram"))
    physical = sorted(name for name in masters if PHYSICAL_CELLS.match(name))
    cells = sorted(masters - set(macros) - set(physical))
    unknown = [name for name in cells if not VT_SUFFIX.search(name)]
    if unknown:
        raise ModelError("no model for " + ", ".join(unknown))
    library = liberty_cells(cells)

    parts = ["`timescale 1ps/1fs"]
    for name in physical:
        parts.append("module %s;\nendmodule" % name)
    for name in cells:
        cell = library[VT_SUFFIX.sub("_ASAP7_75t_R", name)]
        parts.append(_cell_model(name, cell, delay_ps, specify))
    for name in macros:
        parts.append(macro_model(name))
    Path(path).write_text("\n\n".join(parts) + "\n")
    return path


def write_kit_library(directory):
    """The kit's four-state cell models, made readable by Icarus.

    The timing blocks are removed, and the delayed copies of the inputs that
    the timing checks would drive are tied to the inputs themselves.
    """
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    written = []
    for file_name in KIT_VERILOG:
        source = PLATFORM / "verilog" / "stdcell" / file_name
        if not source.exists():
            raise ModelError("missing kit model file %s" % source)
        text = source.read_text()
        text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.DOTALL)

        def tie_delayed(match):
            indent = match.group(1)
            names = [name.strip() for name in match.group(2).split(",")]
            return "".join("%swire %s = %s;\n" % (indent, name, name[len("delayed_"):]) for name in names)

        text = re.sub(r"^(\s*)wire\s+(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;\s*$\n?", tie_delayed, text, flags=re.MULTILINE)
        target = directory / file_name
        target.write_text(text)
        written.append(target)
    return written
