import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
CASES = Path(__file__).resolve().parent


def run_script(script, *arguments):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / script), *[str(part) for part in arguments]],
                            cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=900)
    return result.returncode, result.stdout


def make_database(case, netlist, target):
    env = dict(os.environ, CASE_NETLIST=str(CASES / case / netlist), CASE_DATABASE=str(target))
    subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(CASES / case / "make_db.tcl")],
                   cwd=ROOT, env=env, check=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, timeout=300)
    return target


# SCAN SHIFT
def test_scan_shift_passes_stitched_chains(tmp_path):
    code, output = run_script("sim_scan_shift.py", "--netlist", CASES / "scan" / "good.v",
                              "--chains", CASES / "scan" / "chains.txt", "--expect-chains", "2", "--work", tmp_path)
    assert code == 0, output
    assert "SCAN SHIFT PASS" in output


def test_scan_shift_fails_on_a_skipped_flop(tmp_path):
    code, output = run_script("sim_scan_shift.py", "--netlist", CASES / "scan" / "skipped_flop.v",
                              "--chains", CASES / "scan" / "chains.txt", "--expect-chains", "2", "--work", tmp_path)
    assert code == 1, output
    assert "FAIL: chain 1:" in output
    assert "FAIL: chain 0" not in output


def test_scan_shift_passes_a_lock_up_latch(tmp_path):
    code, output = run_script("sim_scan_shift.py", "--netlist", CASES / "scan" / "lockup.v",
                              "--chains", CASES / "scan" / "chains_lockup.txt", "--expect-chains", "2", "--work", tmp_path)
    assert code == 0, output
    assert "lock-up latches 1" in output
    assert "SCAN SHIFT PASS" in output


def test_scan_shift_fails_on_a_lock_up_latch_open_in_the_launching_phase(tmp_path):
    # The zero-delay shift passes either polarity, so the latch cell is judged
    # against the edge of the flop ahead of it.
    code, output = run_script("sim_scan_shift.py", "--netlist", CASES / "scan" / "lockup_open_high.v",
                              "--chains", CASES / "scan" / "chains_lockup.txt", "--expect-chains", "2", "--work", tmp_path)
    assert code == 1, output
    assert "is a DHLx1_ASAP7_75t_R, not a DLL" in output


def test_scan_shift_fails_on_a_lock_up_latch_on_another_clock(tmp_path):
    netlist = (CASES / "scan" / "lockup.v").read_text()
    moved = netlist.replace("scan_lockup_1_0 (.CLK(clk_core)", "scan_lockup_1_0 (.CLK(clk_member)")
    assert moved != netlist
    (tmp_path / "moved.v").write_text(moved)
    code, output = run_script("sim_scan_shift.py", "--netlist", tmp_path / "moved.v",
                              "--chains", CASES / "scan" / "chains_lockup.txt", "--expect-chains", "2", "--work", tmp_path)
    assert code == 1, output
    assert "is not clocked by the net of u_rx_port.middle_1" in output


def test_scan_shift_fails_on_a_synchroniser_in_a_chain(tmp_path):
    name = "u_reg_bank.u_request_sync.u_meta"
    netlist = (CASES / "scan" / "good.v").read_text().replace("u_rx_port.tail_0", name)
    chains = (CASES / "scan" / "chains.txt").read_text().replace("u_rx_port.tail_0", name)
    (tmp_path / "synchroniser.v").write_text(netlist)
    (tmp_path / "chains.txt").write_text(chains)
    code, output = run_script("sim_scan_shift.py", "--netlist", tmp_path / "synchroniser.v",
                              "--chains", tmp_path / "chains.txt", "--expect-chains", "2", "--work", tmp_path)
    assert code == 1, output
    assert "synchroniser stage %s is in the chain" % name in output


def test_scan_shift_fails_without_the_chain_file(tmp_path):
    code, output = run_script("sim_scan_shift.py", "--netlist", CASES / "scan" / "good.v",
                              "--chains", tmp_path / "missing.txt", "--work", tmp_path)
    assert code == 2, output
    assert "SCAN SHIFT FAIL" in output


# FOUR-STATE RESET
def test_reset_x_passes_the_rtl(tmp_path):
    code, output = run_script("sim_reset_x.py", "--work", tmp_path)
    assert code == 0, output
    assert "RESET X PASS" in output


def test_reset_x_fails_on_an_unreset_valid(tmp_path):
    code, output = run_script("sim_reset_x.py", "--design", CASES / "reset" / "design.json", "--work", tmp_path)
    assert code == 1, output
    assert "chip_reset: tx_valid unknown" in output


def test_reset_x_passes_a_netlist_with_preset_valids(tmp_path):
    code, output = run_script("sim_reset_x.py", "--netlist", CASES / "reset" / "reset_valid.v", "--work", tmp_path)
    assert code == 0, output
    assert "RESET X PASS" in output


def test_reset_x_fails_on_a_netlist_with_an_unreset_valid(tmp_path):
    code, output = run_script("sim_reset_x.py", "--netlist", CASES / "reset" / "unreset_valid.v", "--work", tmp_path)
    assert code == 1, output
    assert "chip_reset: tx_valid unknown" in output
    assert "ring_out_valid unknown" not in output


# CLOCK SWITCH
def test_clock_switch_passes_the_handshake_mux(tmp_path):
    code, output = run_script("sim_clock_switch.py", "--netlist", CASES / "switch" / "handshake_mux.v", "--work", tmp_path)
    assert code == 0, output
    assert "CLOCK SWITCH PASS" in output


def test_clock_switch_reads_an_sdf(tmp_path):
    code, output = run_script("sim_clock_switch.py", "--netlist", CASES / "switch" / "handshake_mux.v",
                              "--sdf", CASES / "switch" / "handshake_mux.sdf", "--work", tmp_path)
    assert code == 0, output
    assert "46 cell paths and 1 wire delays annotated" in output


def test_clock_switch_fails_on_an_sdf_without_the_root(tmp_path):
    cells = (CASES / "switch" / "handshake_mux.sdf").read_text().split("\n (CELL\n")
    kept = [cell for cell in cells if "NOR2x2_ASAP7_75t_SL" not in cell]
    assert len(kept) == len(cells) - 1
    (tmp_path / "short.sdf").write_text("\n (CELL\n".join(kept) + ("" if kept[-1].endswith(")\n") else ")\n"))
    code, output = run_script("sim_clock_switch.py", "--netlist", CASES / "switch" / "handshake_mux.v",
                              "--sdf", tmp_path / "short.sdf", "--work", tmp_path)
    assert code == 2, output
    assert "have no delay" in output


def test_clock_switch_fails_on_a_slow_falling_wire(tmp_path):
    # A wire that delays only the falling edge into the root stretches the
    # high phase and cuts the low phase of PLL A below the limit.
    wire = ("    (INTERCONNECT u_clock_control\\.u_core_mux\\.u_side_a\\.u_gate\\.u_icg/GCLK "
            "u_clock_control\\.u_core_mux\\.u_root\\.u_join/A (0.000::0.000) (40.000::40.000))\n")
    text = (CASES / "switch" / "handshake_mux.sdf").read_text()
    anchor = "    (INTERCONNECT clk_pll_a"
    assert anchor in text
    (tmp_path / "slow_fall.sdf").write_text(text.replace(anchor, wire + anchor, 1))
    code, output = run_script("sim_clock_switch.py", "--netlist", CASES / "switch" / "handshake_mux.v",
                              "--sdf", tmp_path / "slow_fall.sdf", "--work", tmp_path)
    assert code == 1, output
    assert "2 wire delays annotated" in output
    assert "low phase of" in output


def test_clock_switch_keeps_the_rise_of_a_conditional_fall_arc(tmp_path):
    # A conditional arc that gives the gate's fall alone must not lend that
    # delay to the rise, or the gate's imbalance disappears.
    arc = "    (IOPATH (posedge CLK) GCLK (11.000::12.000) (11.000::12.000))\n"
    conditional = "    (COND ENA==1'b1 (IOPATH CLK GCLK () (30.000::30.000)))\n"
    text = (CASES / "switch" / "handshake_mux.sdf").read_text()
    assert text.count(arc) >= 1
    start = text.index("(INSTANCE u_clock_control\\.u_core_mux\\.u_side_a\\.u_gate\\.u_icg)")
    place = text.index(arc, start) + len(arc)
    (tmp_path / "conditional.sdf").write_text(text[:place] + conditional + text[place:])
    code, output = run_script("sim_clock_switch.py", "--netlist", CASES / "switch" / "handshake_mux.v",
                              "--sdf", tmp_path / "conditional.sdf", "--work", tmp_path)
    assert code == 1, output
    assert "low phase of" in output


def test_clock_switch_fails_on_the_or3_root(tmp_path):
    # The OR3 root that the mux had before, with its rise and fall delays on
    # the R04 tree at SS: its output falls 25.4 ps later than it rises, which
    # cuts every low phase of PLL A below the limit.
    netlist = (CASES / "switch" / "handshake_mux.v").read_text()
    start = netlist.index(" NOR3x2_ASAP7_75t_L")
    end = netlist.index(".Y(clk_core));\n", start) + len(".Y(clk_core));\n")
    root = (" OR3x4_ASAP7_75t_SL \\u_clock_control.u_core_mux.u_root.u_or  (.A(gated_a),\n"
            "    .B(gated_b),\n    .C(gated_scan),\n    .Y(clk_core));\n")
    (tmp_path / "or3_root.v").write_text(netlist[:start] + root + netlist[end:])
    delays = (CASES / "switch" / "handshake_mux.sdf").read_text()
    start = delays.index(" (CELL\n  (CELLTYPE \"NOR3x2_ASAP7_75t_L\")")
    end = delays.rindex(")")
    arcs = "".join("    (IOPATH %s Y (32.250::32.250) (57.650::57.650))\n" % pin for pin in "ABC")
    cell = (' (CELL\n  (CELLTYPE "OR3x4_ASAP7_75t_SL")\n  (INSTANCE u_clock_control\\.u_core_mux\\.u_root\\.u_or)\n'
            "  (DELAY\n   (ABSOLUTE\n" + arcs + "   )\n  )\n )\n")
    (tmp_path / "or3_root.sdf").write_text(delays[:start] + cell + delays[end:])
    code, output = run_script("sim_clock_switch.py", "--netlist", tmp_path / "or3_root.v",
                              "--sdf", tmp_path / "or3_root.sdf", "--work", tmp_path)
    assert code == 1, output
    assert "(OR3x4_ASAP7_75t_SL), SDF" in output
    assert "low phase of 41" in output
    assert "high phase" not in output


def test_clock_switch_needs_offsets_over_the_pll_b_period(tmp_path):
    netlist = CASES / "switch" / "handshake_mux.v"
    code, output = run_script("sim_clock_switch.py", "--netlist", netlist, "--offsets", "0,400,800,1200",
                              "--work", tmp_path / "few")
    assert code == 2, output
    assert "4 distinct PLL B offsets, at least 8 are needed" in output
    code, output = run_script("sim_clock_switch.py", "--netlist", netlist, "--offsets", "0,100,200,300,400,500,600,700",
                              "--work", tmp_path / "gap")
    assert code == 2, output
    assert "gap of 900.0 ps" in output


def test_clock_switch_fails_on_a_plain_select(tmp_path):
    code, output = run_script("sim_clock_switch.py", "--netlist", CASES / "switch" / "plain_mux.v", "--work", tmp_path)
    assert code == 1, output
    assert "phase of" in output
    assert "CLOCK SWITCH FAIL" in output


# CLOCK TREE
def test_clock_tree_passes_a_buffered_root(tmp_path):
    database = make_database("clock", "one_buffer.v", tmp_path / "one_buffer.odb")
    code, output = run_script("check_clock_tree.py", database, "--constraints", CASES / "clock",
                              "--macros", "0", "--corners", "TT", "--work", tmp_path)
    assert code == 0, output
    assert "CLOCK TREE PASS" in output


def test_clock_tree_fails_on_a_slow_leaf_in_the_parasitics(tmp_path):
    # 100 kohm to the last flop's clock pin in the SPEF delays it well past
    # the skew limit. The same net with that wire short passes.
    database = make_database("clock", "one_buffer.v", tmp_path / "one_buffer.odb")
    slow = CASES / "clock" / "slow_leaf.spef"
    code, output = run_script("check_clock_tree.py", database, "--constraints", CASES / "clock", "--macros", "0",
                              "--corners", "TT", "--spef", slow, "--work", tmp_path / "slow")
    assert code == 1, output
    assert "skew" in output and "u_flop_3/CLK" in output
    short = tmp_path / "short_leaf.spef"
    short.write_text(slow.read_text().replace("clk_leaf:1 clk_leaf:2 100", "clk_leaf:1 clk_leaf:2 0.05"))
    code, output = run_script("check_clock_tree.py", database, "--constraints", CASES / "clock", "--macros", "0",
                              "--corners", "TT", "--spef", short, "--work", tmp_path / "short")
    assert code == 0, output
    assert "SPEF" in output


def test_clock_tree_fails_without_a_tree(tmp_path):
    database = make_database("clock", "no_tree.v", tmp_path / "no_tree.odb")
    code, output = run_script("check_clock_tree.py", database, "--constraints", CASES / "clock",
                              "--macros", "0", "--corners", "TT", "--work", tmp_path)
    assert code == 2, output
    assert "has no clock tree" in output


def test_clock_tree_fails_without_a_database(tmp_path):
    code, output = run_script("check_clock_tree.py", tmp_path / "6_cts.odb", "--work", tmp_path)
    assert code == 2, output
    assert "does not exist" in output


# SLVT SHARE
def test_slvt_share_fails_over_the_limit(tmp_path):
    database = make_database("slvt", "slvt_heavy.v", tmp_path / "slvt_heavy.odb")
    code, output = run_script("check_slvt.py", database, "--work", tmp_path)
    assert code == 1, output
    assert "SLVT share 50.00% of logic cells" in output


# MUX PULSE WIDTH
def pulse_database(tmp_path):
    env = dict(os.environ, CASE_NETLIST=str(CASES / "pulse" / "mux_gates.v"), CASE_DATABASE=str(tmp_path / "mux_gates.odb"))
    subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(CASES / "clock" / "make_db.tcl")],
                   cwd=ROOT, env=env, check=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, timeout=300)
    return tmp_path / "mux_gates.odb"


def test_mux_pulse_passes_full_phases(tmp_path):
    code, output = run_script("check_mux_pulse.py", pulse_database(tmp_path), "--modes", "func_a", "--corners", "SS,FF",
                              "--constraints", CASES / "pulse" / "good", "--work", tmp_path / "work")
    assert code == 0, output
    assert output.count("u_side_a.u_gate.u_icg/CLK pll_a") == 4
    assert output.count("u_side_b.u_gate.u_icg/CLK pll_b") == 4
    assert "MUX PULSE WIDTH PASS" in output


def test_mux_pulse_fails_on_a_runt_high_phase(tmp_path):
    code, output = run_script("check_mux_pulse.py", pulse_database(tmp_path), "--modes", "func_a", "--corners", "SS",
                              "--constraints", CASES / "pulse" / "runt", "--work", tmp_path / "work")
    assert code == 1, output
    assert "FAIL: func_a SS: high pulse at u_clock_control.u_core_mux.u_side_a.u_gate.u_icg/CLK (pll_a)" in output
    assert "u_side_b" not in output.split("FAIL:", 1)[1]


def test_mux_pulse_cannot_pass_an_unread_report_line(tmp_path):
    (tmp_path / "func_a_SS.txt").write_text("parasitics none (no wires)\npin ICGx6p67DC_ASAP7_75t_R u/CLK pll_a\ndone\n")
    code, output = run_script("check_mux_pulse.py", "--reports", tmp_path, "--modes", "func_a", "--corners", "SS")
    assert code == 2, output
    assert "report line not understood" in output
    assert "MUX PULSE WIDTH FAIL" in output


def test_mux_pulse_fails_on_a_gate_clocked_in_no_mode(tmp_path):
    (tmp_path / "func_a_SS.txt").write_text("parasitics none (no wires)\nunclocked ICGx2_ASAP7_75t_SL u/CLK\ndone\n")
    code, output = run_script("check_mux_pulse.py", "--reports", tmp_path, "--modes", "func_a", "--corners", "SS")
    assert code == 1, output
    assert "FAIL: u/CLK is clocked in no mode" in output
