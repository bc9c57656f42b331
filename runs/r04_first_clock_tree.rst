R04 First clock tree and global route on the R03 placement
==========================================================

The clock tree stage (``flow/cts.tcl``) was run on the R03 placement, then
the routing stage (``flow/route.tcl``) through global routing and its
repairs. The run is ``make cts`` at eight threads and ``make route`` at 14
threads on the R03 netlist, with the flow of this commit except the supply
net step in ``flow/route.tcl``, which was added after the run stopped.

The tree follows the plan: the glitch-free mux, a trunk of two repeaters to
the middle of the die with the double-width rule on M6 and M7, one branch
buffer per member gate and one for the shared logic, and each RAM clock pin
hung on a buffer of its own beside the nearest leaf buffer of its member.
Global routing finished with no overflow in 1 minute 49 seconds. The
detailed router then stopped at once::

    [ERROR DRT-0305] Net VSS of signal type GROUND is not routable by TritonRoute. Move to special nets.

VSS had lost its special flag after the repairs. The routing stage now marks
every supply net special before the detailed router. It has not been run
again, so there is no routed database, GDS or whole sign-off run yet.

Clock tree report (``flow/cts_report.tcl`` on ``6_cts.odb``, placement
estimate, SS)::

    segment                                           min      max   budget
    clk_pll_a pin to mux gate                                 20.7       80
    mux gate and OR3                                          51.1       60
    trunk to the member gates                       112.2    124.5      110
    member gate and leaf tree                       136.1    229.2      100
    trunk and leaves to the shared logic            298.6    354.3      210
    insertion from clk_pll_a, 25162 sinks           332.4    426.1      350
    skew                                                      93.7       80

``func_b`` gives 424.9 ps of insertion from ``clk_pll_b`` and the same
93.7 ps of skew. The member leaf trees are again the segment over budget.
They carry 136 to 229 ps against 100 ps, because the tree builder puts four
to five levels under each member gate, which sits in the middle of the die,
far from its member's flops beside the RAM rows.

.. list-table::
   :header-rows: 1

   * - Figure
     - after the tree
     - after global route and repair
   * - func_a setup WNS / TNS at SS
     - -3.39 / -3.77 ps
     - -10.59 / -15.16 ps
   * - hold WNS at FF
     - +10.05 ps
     - +9.66 ps
   * - global route overflow
     - not routed
     - 0 (M2 to M7, 22.65% used)
   * - wirelength
     - not routed
     - 1,766 mm
   * - design area with the RAMs
     - 44,724 um2, 48%
     - 44,960 um2, 49%

Before repair, global routing read -77.31 ps of setup and -81.20 ps of hold.
Hold repair in the routing stage added 1,019 buffers, and the scan hold
repair 16 more, with some scan hops left short of the 10 ps margin
(RSZ-0064).

Next steps: run the routing stage again with the supply net fix, and move
each member gate out to its member's flops so that its leaf tree is shorter.
