R15 Skew ECO
============

R15 is ``make check-clock ECO_SKEW=1`` at 8 threads on R14's folder: R14
(the clock ECO and the Vt swap stage) with one more stage,
``flow/eco_skew.tcl``, on the routed database, and the ECO stage's route
loop (``flow/eco_route.tcl``) for the nets it changed. It was built from
commit 8fa6acd with the stage of commit 4e3ba26 in the working tree.

Cause
-----

R14's routed tree spread over 92.0 / 79.2 / 81.8 ps at SS / TT / FF
(``make check-clock``, ``func_a``) against 80 ps. Its sinks at SS, read from
``build/flow/checks/clock/func_a_SS.txt``:

- earliest: ``u_tx_port.tx_data_n[582]`` at 312.0 ps;
- more than 80 ps after it: 16 of 25,838 sinks, member 3's RAM ``u_high``
  clock pin at 404.1 ps and the 15 write registers
  ``g_member[3].u_member.u_write.word_blocks[...]`` of one leaf at 393.9 to
  394.9 ps;
- next: member 4's write registers at 382.8 ps.

At FF the same RAM pin was latest (284.3 ps) and member 5's write registers
earliest (202.5 ps), so the one RAM pin set the FF skew too.

Both late groups hang on member 3's root 4, a BUFx24 at (55.8, 263.8) um
with 23 loads and 82.5 fF on its output, through the RAM's clock buffer and
leaf 21. These two stand together at (92.8, 270.2) um, 37 um east of the
root, while its other 21 leaves lie within 15 um of it. The timer's clock
path at SS (rising edge, late) gives the stage from the root's output to the
leaf's output as 79 ps for leaf 21 and about 83 ps for the RAM buffer,
against 44 ps for leaf 7 beside the root: they sit at the far end of the
root's slow, heavily loaded net (57.6 ps slew at the root's output).

Edit
----

The stage finds the sinks later than the earliest plus 75 ps at SS (the
flow timer's arrivals, with the mode's derates), their drivers, and those
drivers' roots. Where every sink below a driver is late and the late drivers
are at most a quarter of a root's loads, they move to a new root, a
BUFx12f placed at their centre and fed from the net that feeds the old root.
Every other cell stays locked. From ``build/flow/logs/eco_skew.log``::

    Skew ECO before: 25838 sinks from 327.6 to 424.3 ps at SS, spread 96.6 ps
    Skew ECO: window ends at 402.6 ps
    Skew ECO: clock_ram_buffer_u_egress_g_member_3_u_member_u_buffer_u_ram_u_high under clock_member_3_4_root, 1 sinks, 1 late up to 424.3 ps, 0 on time
    Skew ECO: clock_member_3_4_leaf_21 under clock_member_3_4_root, 15 sinks, 15 late up to 414.6 ps, 0 on time
    Skew ECO: ... moves to a root of its own at (93.26, 270.40), 44.0 um from clock_member_3_4_root at (55.84, 263.79), fed from clock_repeater_16_net
    Skew ECO: 1 roots added, 3 nets changed, 2 of them with their wires taken out
    Skew ECO: 3 nets to route: clock_repeater_16_net, clock_member_3_4_net, clock_skew_root_0_net
    ECO route attempt 1: 0 violations, 29 min
    worst slack max 2.22
    worst slack min 4.24
    ECO route: clean after 1 attempts, 33 min

Only the three changed nets were routed again (member 3's hub net, root 4's
net and the new root's net), clean in one attempt. The flow timer's worst
setup after the route is +2.22 ps at SS and its worst hold +4.24 ps at FF
(R14: +5.40 and +7.88 ps).

The moved sinks came much earlier than the window needs: the 15 write
registers from 394.9 to 316.5 ps at SS (278.0 to 210.2 ps at FF) and the
RAM clock pin from 404.1 to 324.4 ps (284.3 to 215.1 ps at FF). The
rerouted hub net moved member 3's other sinks by -13.7 to +7.8 ps at SS
(+0.9 ps on average). The earlier sinks cost hold where they launch into a
later register:

- The 15 write registers are consecutive in their scan chain, entered from
  ``sequence_bad_seen`` and left into ``word_blocks[146]``. At FF the exit
  hop now launches at 210.2 ps and captures at 232.6 ps, 22.4 ps later,
  where R14 launched 46.2 ps after the capture, so that hop's shift hold
  loses 68.6 ps. Sign-off's ``shift`` hold is the check.
- The RAM's read data leaves 218 ps after its clock (its Liberty), so the
  read registers behind it keep a wide hold margin.

``make check-clock``
--------------------

::

    mode    corner from          rise    fall macros  buffered insertion ps   skew ps earliest ps
    func_a  SS     clk_pll_a    23414    2408     16     25838        382.8      70.7       312.1
    func_a  TT     clk_pll_a    23414    2408     16     25838        301.4      55.7       245.7
    func_a  FF     clk_pll_a    23414    2408     16     25838        260.2      57.7       202.5
    func_b  SS     clk_pll_b    23414    2408     16     25838        378.5      70.7       307.7
    func_b  TT     clk_pll_b    23414    2408     16     25838        297.7      56.0       241.7
    func_b  FF     clk_pll_b    23414    2408     16     25838        256.7      58.3       198.4
    FAIL: func_a SS: insertion 382.8 ps at u_egress.g_member[4].u_member.u_write.word_blocks[73]$_DFFE_PP_/CLK
    FAIL: func_b SS: insertion 378.5 ps at u_egress.g_member[4].u_member.u_write.word_blocks[73]$_DFFE_PP_/CLK
    CLOCK TREE FAIL

The skew is within 80 ps in both modes at every corner, for the first time
on a routed tree. Insertion at SS still misses, by 32.8 ps: the latest sink
is now member 4's write register at 382.8 ps, whose tree R15 did not touch.

Own checks
----------

``make -k checks check-views port-latency-SS port-latency-TT
port-latency-FF ECO_SKEW=1`` on the same folder (``doc/port_latency.rst``
stays R14's, the release):

.. list-table::
   :header-rows: 1

   * - Check
     - R14
     - R15
   * - ``check-clock``, insertion SS / TT / FF (``func_a``)
     - 404.1 / 324.9 / 284.3 ps
     - 382.8 / 301.4 / 260.2 ps
   * - ``check-clock``, skew SS / TT / FF (``func_a``)
     - 92.0 / 79.2 / 81.8 ps
     - 70.7 / 55.7 / 57.7 ps
   * - ``check-switch``, shortest phase SS / TT / FF
     - 444.3 / 444.1 / 444.3 ps
     - 444.3 / 444.1 / 444.3 ps
   * - ``check-mux-pulse``, least margin
     - 373.6 ps
     - 373.6 ps
   * - ``check-slvt``
     - 2.47%
     - 2.47%
   * - ``check-scan``, ``check-reset``, ``check-floorplan``, ``check-views``
     - pass
     - pass
   * - port register reference arrival, ``func_a`` core, SS / TT / FF
     - 331.9 / 259.1 / 220.8 ps
     - 331.9 / 259.2 / 220.9 ps

The view check's worst receive and transmit figures lie within 0.1 ps of
R14's (``func_a`` at SS: receive 575.7 / -267.1 ps, transmit -266.8 /
418.5 ps), since the edit touched none of the port registers' tree.

Weaknesses
----------

- The moved group landed 78 ps earlier than before, far more than the
  12 ps the window asked for, because the new root skips a whole buffer
  stage. It is within the spread, but it takes 68.6 ps of hold from the
  scan hop out of the group (above), and ``shift`` hold at FF ends at
  +1.0 ps in sign-off. A stage that also balanced the new root, for
  example by a smaller cell or a placement nearer the old root, was not
  tried.
- The rerouted hub net made member 3's other sinks up to 7.8 ps later at
  SS, and the worst ``func_a`` hold at FF fell from +7.0 to +3.6 ps, at
  member 3's write input registers.
- ``flow/eco_skew.tcl`` repeats ten lines of ``flow/eco.tcl`` (locking the
  placed cells and starting the incremental global route). Moving them into
  a shared procedure would change the ECO stage's inputs and make every
  stage from it run again, so it is left for the next full rebuild.
- Insertion at SS still misses (382.8 ps against 350 ps).

Whole sign-off run
------------------

``signoff run signoff/nilgiri_xc.toml -D flow=build/flow_r15 -j 6 --record
--out build/signoff_r15`` on a frozen copy of the folder (``final.odb``
``2bb836d3...``), from a clean worktree at 8fa6acd, whose constraints, RTL,
benches and sign-off configuration equal this commit's, from 00:16 to 03:25
UTC beside R14's release run::

    PASS  slack        72 of 72 items passed, 4608 s
    PASS  clocks       24 of 24 items passed, 10276 s
    PASS  ir           2 of 2 items passed, 10757 s
    PASS  routing      5 of 5 items passed, 11316 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=180.57 period_ns=0.88889 setup_slack_ns=0.002219 hold_slack_ns=0.000973 ...
    SIGNOFF PASS nilgiri_xc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - R14
     - R15
   * - Setup, SS, ``func_a`` / ``func_b`` / ``shift``
     - +5.4 / +273.1 / +474.2 ps
     - +2.2 / +274.3 / +474.2 ps
   * - Hold, FF, ``func_a`` / ``func_b`` / ``shift``
     - +7.0 / +7.0 / +7.0 ps
     - +3.6 / +3.6 / +1.0 ps
   * - Hold, SS, ``func_a`` / ``func_b`` / ``shift``
     - +30.0 / +28.7 / +23.5 ps
     - +30.1 / +30.0 / +21.7 ps
   * - Clock pin slew, TT
     - 56.1 ps
     - 56.1 ps
   * - Clock skew as sign-off reports it (``clock_skew_ns``)
     - 81.1 ps
     - 70.6 ps
   * - Port skew as sign-off reports it (``port_skew_ns``)
     - 32.3 ps
     - 32.3 ps
   * - IR drop
     - 2.27%
     - 2.27%
   * - Power
     - 180.6 mW
     - 180.6 mW
   * - Mutants, whole run
     - 29 of 30
     - 29 of 30

The worst hold is the scan hop out of the moved group
(``word_blocks[161]`` to ``word_blocks[146]``, +1.0 ps in ``shift`` at FF),
and in ``func_a`` member 3's write input registers from the crossbar
(+3.6 ps at FF). The figures that ``--record`` wrote are in
``runs/r15_signoff.csv``, a copy of the worktree's ``runs/signoff.csv``
written by the command; ``runs/signoff.csv`` stays R14's, the release.

Decision
--------

R15 passes sign-off and is the first routed tree within 80 ps of skew in
both modes at every corner, but R14 stays the release of this commit: R15
has had no release run (about 3 h 10 min), and ``make check-clock`` fails on
both, on insertion at SS. R15 is built by ``make final ECO_SKEW=1``. Its
thinner hold (+1.0 ps in ``shift`` at FF) is the price of the edit; a
release of R15 would copy ``runs/r15_signoff.csv`` to ``runs/signoff.csv``,
make ``ECO_SKEW=1`` the default and run ``--release`` on its frozen folder.

.. image:: ../doc/images/r15_final.png
   :width: 420

*R15's final database, drawn by ``scripts/layout_picture.tcl``.*
