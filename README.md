# Nilgiri-XC

Nilgiri-XC is the member cross-connect and deskew buffer of a packet transport
switch chip's FlexE-unaware path layer. Eight member ports take 66-bit block
streams in on the west edge, two blocks per cycle, a crossbar maps each egress
member to any ingress member, and each egress member queues its stream in a
1,024-block SRAM buffer until the transmit gearbox pulls it out on the east
edge. The queue keeps each member in a fill window by whole idle blocks, and a
group aligner sets read offsets so that the members of a FlexE group leave
aligned on the overhead multiframe. Configuration and status sit on a register
ring. The block is one flat level, `nilgiri_xc`, with 16 SRAM macros, on ASAP7
at 1.125 GHz (SS, 0.63 V, 100 C), in modes `func_a`, `func_b` and `shift`.

![Routed layout](doc/images/r19d_final.png)

*Routed layout of run R19d, the layout of the current RTL, drawn by
`scripts/layout_picture.tcl` from its `final.odb`: macro rows on the north
and south edges, receive port on the west, transmit port on the east.*

**Status: R19d, the layout of the current RTL, gives SIGNOFF PASS in its
whole sign-off run at 7032a1f (28 checks); its release run at e22dd20 gives SIGNOFF PASS too (29 checks, the record compared). The block is
not signed off on the core clock tree's insertion at SS, an own target
(`make check-clock`, below).** Commits 798ec0e and
0708ef5 mend five group-edit bugs in the RTL (readiness at low fill and with
many overhead blocks queued, edit events at a hunt's flush, orders while
members pulled in different cycles straddle an overhead block, readiness
with ten or more overhead blocks queued), and da59de0 bounds the transmit
port's reset synchronizer. R19d lays them out (`runs/r19_pulls_and_deep_queues.rst`
to the route, `runs/r19c_slew_and_mux_trim.rst` and
`runs/r19d_clock_slew_eco.rst` after it):

- R19 (0708ef5 to a846bbb): synthesis to 82,706 cells, global route with no
  overflow, detailed route with no violations (1,832,254 um).
- R19b (6edb41c): the ECO stage again, whose slew step from 95b7817 takes a
  faster threshold voltage for a driver that has no larger size; that took
  R19's two pins over the 320 ps slew limit at SS (333.1 and 344.5 ps) to
  286.3 and 299.8 ps. Then the Vt swap, skew ECO and hold ECO stages
  (setup +0.54 ps at SS in `func_a`, hold +8.72 ps at FF).
- R19c (5405a54): the mux trim stage (`flow/eco_mux.tcl`, `make eco-mux`),
  because R19b's `make check-switch` read a high phase of 443.9 ps at TT
  against 444 ps. It swapped the PLL A port buffer to `BUFx10_ASAP7_75t_SL`
  and the side A clock gate to `ICGx4DC_ASAP7_75t_L`: the routed phases are
  444.66 / 444.19 / 444.30 ps at SS / TT / FF, and setup (+0.54 ps) and hold
  (+8.72 ps) did not move.
- R19d (dfa7e6c): the clock slew stage (`flow/eco_clock_slew.tcl`, `make
  eco-clock-slew`, default `ECO_CLOCK_SLEW=1`), because R19c's whole
  sign-off run (at fd4140e) gave SIGNOFF FAIL on `clocks` alone: clock pin
  slew 64.1 ps at TT against 60 ps at `u_ring_node.request_data[27]`, 3 of
  26,347 pins over, on a ring clock leaf whose wire reaches two clock slew
  buffers 47 um south of its driver. One `BUFx12f` takes six loads off that
  leaf; setup (+0.54 ps) and hold (+8.72 ps) did not move.

R19d's whole sign-off run (`signoff run signoff/nilgiri_xc.toml -D
flow=build/flow_r19d -j 8 --record`, at 7032a1f, 2 h 34 min) gave SIGNOFF
PASS with 28 checks passed: setup +0.5 ps at SS in `func_a`, hold +8.7 ps
at FF, worst clock pin slew 54.5 ps at TT, port registers within tolerance
in all 12 cases, IR 2.07% on VDD, 181.8 mW. Its release run (`--release`, at e22dd20, `-j 12`, 2 h 57 min) gave SIGNOFF PASS with 29 checks passed, the record among them (its figures within 2% of `runs/signoff.csv`). On R19d,
`make check-scan`, `check-reset`, `check-switch` (444.2 / 444.2 / 444.3 ps
at SS / TT / FF), `check-mux-pulse`, `check-slvt` and `check-floorplan`
pass, `make check-views` passes on its hand-off views, and `make
port-latency RUN=R19d` wrote `doc/port_latency.rst`; `make check-clock`
fails on insertion alone.

Open items, in `signoff/pending`:

- **Core clock tree insertion (own target).** `make check-clock` fails on
  insertion alone: 390.6 ps at SS in `func_a` on R19d (skew 71.0 ps), against
  350 ps, as on R19c, where the mux trim added 3.9 ps. The farthest sinks lie about 450 um of wire from the PLL pins,
  which puts the floor near 340 ps at SS; the attempts are listed in the
  pending row.
- **Pulse width at the mux's clock gates (tool item).** Sign-off's timer
  checks no pulse width at a clock gate's clock pin (seen again on
  2026-12-27 with signoff 1.6d). `make check-mux-pulse` stands in.

Known limits of the RTL, stated in the interface specification (Group
alignment): a member whose queue holds more than nine overhead blocks, or
more than 63 blocks between two of them, can hold an allowed idle further
than eleven blocks ahead that it does not report until the idle comes within
reach; an exact report at every depth needs a mark for every queue place of
every member, some 15,000 to 25,000 cells by our estimate, against 17,294
left under the 100,000-cell ceiling. A deletion can stay unmade past an
overhead block at full input and pull rates, and a group inserts only while
every member holds at least eight blocks. The rate difference that a group
follows is lower at short overhead spacings and with deep queues, and a group
is not supported on streams whose overhead blocks are less than 20 blocks
apart (Group alignment, Hold).

Thin margins on R19d: setup +0.54 ps at SS (member 7's `out_data[5]` from
`fill_below`, the flow's report) and PLL A's high phase at TT, 0.2 ps over
444 ps (444.2 ps, `make check-switch`).

Earlier layouts, on the RTL frozen at a5f54bb: R15 (`runs/r15_skew_eco.rst`)
was the release of that RTL, with SIGNOFF PASS in its whole run and its release run
at 2524eb4 (`runs/r15_release.rst`); R17 (`runs/r17_hold_eco.rst`) is the
last whole sign-off run of that RTL, SIGNOFF PASS at ac97a2d. The hand-off
views and the integration notes are R19d's.

**Rebuild.** Every stage reruns only when the content of its inputs
changes. R19d's stages were built at a846bbb (to the route), 6edb41c (ECO to
hold ECO), 5405a54 (mux trim) and dfa7e6c (clock slew ECO and final), and
none of their inputs changed after, so `make final` at this commit reaches
R19d's stages; the place stage
repeats by SHA-256 (`runs/r16_repeatable_place.rst`). The setup ECO stage
(`flow/eco_setup.tcl`, `ECO_SETUP=1`), which lost setup once routed on R18c
and R19, stays in the tree outside the default build and CI.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Bench on RTL | every run passes | 18 of 18 bench items pass (signoff `bench`), the pair bench among them | R19d whole sign-off run |
| Coverage | 90% of lines and of branches | 100% of lines, 99.7% of branches, one exclusion | R19d whole sign-off run |
| Throughput | 2.0 blocks per cycle per member | 2.0 (`bench_blocks_per_cycle`) | bench `workload`, 34c04da |
| Pull to data | at most 3 cycles | exactly 3, checked on every pull | every bench run |
| Fill threshold to idle edit | within 4 cycles | held by the bench's window rule | bench `fill` |
| Mutants caught | 26 of 30, 14 of 20 control | current RTL: 93.3% (28 of 30), 95% of control (19 of 20), main bench alone; survivors are member 3's `idle_first` counting a pair that is not kept (control), which no supported input shows, and the member enable's reset hold, both argued in `doc/design_review.rst`; R19d's release run drew member 0's clock gate `test_enable` stuck at 1 (survivor 18), which the main bench does not catch and no test yet targets, a listed miss. Frozen RTL: 96.7% (29 of 30) in R15's whole run, 28 of 30 in its release runs | R19d whole sign-off run and release run; R15 |
| Cells | about 80,000 planned at synthesis (corrected from 50,000), at most 100,000 | 82,706 at synthesis with `N_GROUPS` = 2, the lowest legal value; 108,135 logic cells in the final layout (R19c: 108,134; R15: 80,140 and 104,702 on the frozen RTL) | R19d whole sign-off run (`size`), `make check-slvt` |
| Setup, SS, `func_a` | 0 at sign-off | R19d: +0.5 ps (member 7's `out_data[5]` from `fill_below`, as on R19c); R17: +4.8 ps, R15: +2.2 ps on the frozen RTL | R19d whole sign-off run, 7032a1f |
| Setup, SS, `func_b` | 0 | +254.8 ps at sign-off | R19d whole sign-off run |
| Setup, SS, `shift` | 0 | +474.7 ps at sign-off | R19d whole sign-off run |
| Hold | 0 | R19d: met in every mode at SS, TT and FF: `func_a` +39.3 / +22.4 / +8.7 ps, `func_b` +38.7 / +22.4 / +8.7 ps, `shift` +39.4 / +21.9 / +8.7 ps at SS / TT / FF, removal at the reset synchronizers +36.7 / +19.1 / +9.6 ps (R17: +5.1 ps at worst, R15: +1.0 ps in `shift` at FF, frozen RTL) | R19d whole sign-off run, 7032a1f |
| Core skew, insertion | 80 ps, 350 ps | R19d: skew 71.0 / 65.2 / 65.7 ps at SS / TT / FF in `func_a` and `func_b`, met; insertion 390.6 / 310.4 / 268.9 ps in `func_a` (`func_b` 384.8 / 306.0 / 265.5 ps), open at SS; routed and extracted, RAM clock pins counted (R17: 76.6 ps, 384.3 ps at SS; R15: 70.7 ps, 382.8 ps; R06: 144.9 ps, 457.0 ps) | R19d, `make check-clock` (`runs/r19d_clock_slew_eco.rst`) |
| SLVT share | at most 25% of cells | R19d: 2.86% of the logic cells in the final database (R15: 2.47%) | R19d, `make check-slvt` |
| Outline | rectangle 1:1.4, 46% at start, die at most 93,950 um2 | fixed at die 259.092 x 362.610 um (93,949 um2), core 253.692 x 355.050 um (90,073 um2), 1:1.3995; 46.38% at start on the current netlist (46.02% on the frozen one) | R06; R19d, `make check-floorplan` |
| Signal layers | M1 to M7 | routing layers M2 to M7 set in the database | R03 |
| Static IR | 3% per rail | 2.07% (14.5 mV) on VDD, 1.99% (13.9 mV) on VSS, signoff `ir`, static, supplies at the M9 pins, at 181.8 mW (`power_mw`) | R19d whole sign-off run |
| Scan | 16 chains | R19d: 26,316 scan flops in 16 chains of 1,644 or 1,645 with 9 lock-up latches, shifted through all 16 on the final netlist in 1,773 cycles at 10 ns (R15: 26,028 flops) | R19d, `make check-scan` |
| Member clock gates | one per member | 8 ICG cells behind `xc_clock_gate` | RTL |
| Clock switch | no phase under 444 ps, within 8 slower cycles | routed SDF, 9 PLL B offsets each way: R19d 444.2 / 444.2 / 444.3 ps at SS / TT / FF, as on R19c after the mux trim stage, switches within 6.69 ns (R19b before the trim: 443.9 ps at TT, failed; R15: 444.3 / 444.1 / 444.3 ps; R06 with the OR3 root: 418.8 ps) | R19d, `make check-switch` |
| Mux pulse width | clean pulse-width checks on the mux cells, every mode | sign-off's timer checks none at a clock gate's clock pin (tool item); `make check-mux-pulse` stands in and passes in `func_a`, `func_b` and `shift` at SS, TT and FF, least margin 358.8 ps on R19d (R15: 373.6 ps) | R19d, `make check-mux-pulse` |
| Slew, capacitance | Liberty's and the SDC's limits | no pin over, every mode and corner; worst 303.2 ps at SS against 320 ps (R19: two pins over at SS, 344.5 ps; R09: 19 pins) | R19d whole sign-off run, `electrical` |
| Clock pin slew | 60 ps at TT | R19d: met, 54.5 ps at `u_ring_node.in_data[12]`, 0 of 26,347 pins over, in every mode (R19c: missed, 64.1 ps at `u_ring_node.request_data[27]`, 3 pins over; R15: 56.1 ps) | R19d whole sign-off run, `clocks` |
| Port registers | within 5% of the period of the clock mean | held in all 12 mode, clock and corner cases (furthest core port register 30.8 ps from the clock mean at SS, tolerance 44.4 ps; ring 43.4 ps, tolerance 200 ps) | R19d whole sign-off run, `clocks`; R19d's `make port-latency` (`doc/port_latency.rst`) |
| Layout rules | the kit's deck | `drc` passes, `lvs` passes (R09: M6.W.3 and M7.W.3 on the trunk's double-width wires) | R19d whole sign-off run |
| Release run | SIGNOFF PASS with `--release` | R19d: SIGNOFF PASS, 29 checks, the record compared; mutants 28 of 30 with the main bench alone (R15 at 2524eb4, R14 and R11 passed too, on the frozen RTL) | R19d release run, e22dd20 |

Every figure above comes from the run named beside it, recorded in `runs/`.

## RTL freeze

The RTL is frozen as of commit a5f54bb. Commits 798ec0e and 0708ef5 change
it, for the failing bench tests that their messages and
`runs/r18_group_edits.rst` and `runs/r19_pulls_and_deep_queues.rst` name. Runs R05, R06 and R07 were built from the
same RTL (R05 from branch point f2548c4, whose `rtl/` is identical). After the freeze an RTL
change needs a reason from a sign-off report, a review finding or a failing
test, given in its commit message and in the record of the first run that
uses it.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/`, `tests/` | Python reference model, its tests, check tests and cases |
| `constraints/` | one SDC per mode (`func_a.sdc`, `func_b.sdc`, `shift.sdc`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `config.mk` |
| `scripts/` | stage runner and the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | plan, interface, design review and integration notes |
| `runs/` | the run table and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command (the sign-off, configured in
`signoff/nilgiri_xc.toml`), Yosys with its built-in `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Running

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model and check tests, `signoff run signoff/nilgiri_xc.toml --only
lock,design,bench,coverage,mutants`, and the flow through global placement
with `scripts/check_floorplan.py` and `signoff run --early` on the placed
database. The flow stages are `make synth scan floorplan pdn gpl place cts
grt grt-shift route eco eco-vt eco-skew eco-setup eco-hold eco-mux eco-clock-slew final`, each rerun only when the content of its inputs
changes. `grt` routes globally and repairs in `func_a`, `grt-shift` repairs
hold in `shift` on the same global route, `route` routes in detail and
fills, and `eco` repairs what is left on extracted wires (setup by sizing,
slew and clock pin slew, hold in `func_a` with an allowance for the ring
inputs in `shift`, scan hold), moves the trunk to a legal width rule, and
routes only the nets it changed, each route attempt in an OpenROAD session
of its own. `make final` takes the ECO database (`ECO=0` takes the routed
one). `ECO_CLOCK=1` adds the clock ECO of `flow/eco_clock.tcl` (delay
buffers out where their sinks are late, falling hubs moved, and, from R19
on, a leaf buffer of its own for a register that launches a setup miss from
behind a delay buffer), and
`ECO_VT=1` adds `make eco-vt`, a setup repair on the routed and extracted
database that only swaps cells to a faster threshold voltage of the same
footprint, so no wire changes. Both together built R14 (`ECO_CLOCK=0
ECO_VT=0` built R11). `ECO_SKEW=1` adds `make eco-skew` after them, which
gives the latest outlying loads of a clock root a root of their own and
routes the changed nets with the ECO stage's route loop. All three are the
defaults, and with them the flow built R15 on R14's folder. `ECO_SETUP=1`
adds `make eco-setup` after them: a setup repair in `func_a`, with
buffering, in a session that loads the slow corner alone and reads the
wires before the SDC, followed by the ECO route loop; it passes the
database on unchanged where every setup endpoint has 5 ps. It lost setup
once routed on R18c and R19, so the default is `ECO_SETUP=0` from R19 on.
`ECO_HOLD=1`,
also a default, adds `make eco-hold`: a hold repair in a session that
loads the fast corner alone and reads the wires before the SDC, as sign-off
times it, followed by the ECO route loop (R17). After it, `make eco-mux`
(`ECO_MUX=1`, R19c) trims the core clock mux's PLL A port buffer and side A gate for the
clock switch's phases, and `make eco-clock-slew` (`ECO_CLOCK_SLEW=1`, R19d)
splits a clock net whose register clock pins read over 57 ps at TT on the
routed wires; both run by default. Results go to `build/flow/`;
`signoff run ... -D flow=FOLDER` judges a database built in another folder.

`make signoff` builds the final database, runs `signoff run
signoff/nilgiri_xc.toml` and then the project's own checks (`make checks`),
and fails if either fails. Each check writes its log to `build/flow/logs/`.
The whole sign-off run of R19d took 2 h 34 min at `-j 8` beside the own
checks, that of R14 3 h at `-j 6` beside another sign-off run, and R15's release run 2 h 39 min beside two flow runs (R11 alone: 2 h 40 min; R06: 4 h 40 min at `-j 8`), most of it in the nine timing sessions and the three constraint
audits, which run one after another.

| Target | Own check on the final netlist and database |
|---|---|
| `check-scan` | shift through all 16 chains of `final.v` |
| `check-reset` | four-state simulation of `final.v`, no control output unknown after each reset |
| `check-switch` | core clock switch on `final.v` with the routed SDF of SS, TT and FF |
| `check-mux-pulse` | high and low pulse at the clock pins of the mux's clock gates, from the timer's arrivals, against the kit's `min_pulse_width` arcs, every mode and corner; it stands in for the sign-off timer, which checks no pulse width at a clock gate's clock pin |
| `check-clock` | core skew and insertion at SS, TT and FF, RAM clock pins included, from the extracted SPEF |
| `check-slvt` | SLVT share of the cells |
| `check-floorplan` | utilization, outline, macros, pins, chains and routing layers |

`make checks-place` runs earlier forms of these on the placed or clock tree
database, and the reset simulation on the RTL.

`make handoff` writes the views for chip integration to `build/flow/handoff/`:
the GDS, the netlist, an abstract LEF with the supply pins, a Liberty timing
model of `func_a` and of `func_b` for each of SS, TT and FF, the SPEF of each
corner, and the SDC of each mode as the timer read it, with the source
constraints. `make check-views` reads the LEF and each Liberty model into
OpenROAD with a wrapper of two copies of the block and times every port in
each mode and corner; it passes on R19d's views (and on R15's, R14's and R11's), and its tests build bad
copies of the views and see it fail (`make test-check-views`). The parasitics are extracted
from the routed database (`make parasitics`), and each timing view is written
in an OpenROAD session with only its corner loaded. The kit has one set of
extraction rules, so the three SPEF files hold the same wire parasitics.

`make port-latency RUN=R19d` measures the clock arrival at the port registers
of `func_a` and `func_b` at SS, TT and FF on the routed database and writes
`doc/port_latency.rst`, the latency that the integration notes publish for the
neighbours' clock trees. RUN names the run that built `build/flow/final.odb`.
