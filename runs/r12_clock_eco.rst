R12 and R13 Clock ECO on the routed tree
========================================

R12 is ``make check-clock ECO_CLOCK=1 THREADS=8`` at commit 08c8ad7: the
ECO stage of R11 on R09's routed database, with the clock ECO of
``flow/eco_clock.tcl`` ahead of the repairs. It was built in ``build/flow``
while R11's whole sign-off run read a copy of R11's folder.

On R10 and R11 the routed sinks spread over 108.0 ps at SS, and without the
falling-edge RAM wrapper registers of members 3 and 4 over 78.2 ps. Member
4's falling groups came through delay buffers in series, which had balanced
them on the tree stage's estimate, and member 3's falling hub sat at the
member gate, 85 um from one of its two roots. The clock ECO takes out a
delay buffer when every sink below it is later than the earliest sink plus
75 ps and none would come within 5 ps of the earliest, and it moves a late
hub to the centre of its loads.

ECO stage
---------

::

    Clock ECO: 25838 sinks from 330.7 to 441.3 ps, spread 110.6 ps; window ends at 405.7 ps
    Clock ECO: clock_delay_27 out (35.6 ps), its 36 sinks were latest at 441.3 ps
    Clock ECO: clock_delay_25 out (33.3 ps), its 265 sinks were latest at 422.1 ps
    Clock ECO: clock_delay_33 out (27.7 ps), its 355 sinks were latest at 406.6 ps
    Clock ECO: clock_delay_28 out (23.5 ps), its 36 sinks were latest at 405.7 ps
    Clock ECO: clock_member_3_falling_hub from (72.95, 265.95) to (89.29, 296.06), its 301 sinks latest at 428.8 ps
    Clock ECO: 4 delay buffers out, 1 hubs moved

The setup repair then reached +0.34 ps on the stage's timing, with the
edited clock nets on the incremental global route's estimate. The slew,
clock pin slew and hold steps were those of R11 (14 drivers sized for slew,
the same clock buffer beside ``u_ring_node.read_data[7]``, 409 new cells in
all). The route took two attempts, 54 min, the first stopping on DRT-1231 at
the same scan enable pin as in R10 and R11, and ended with no violation and
1,809,913 um of wire.

On the stage's extraction after the route, ``func_a`` at SS (flow timer,
5% derates, not sign-off)::

    worst slack max -7.19
    tns max -19.94
    worst slack min 7.88

Seven endpoints miss, all ``u_egress.g_member[0].u_member.u_read.out_data``
registers, and the worst is the one that bound the repair at +0.34 ps. Its
path starts at ``u_egress.g_member[0].u_member.fill_above`` (launch clock
364.1 ps, capture 307.2 ps), so it lost 7.5 ps between the estimate and the
extracted wires. That loss is why R13 keeps 10 ps of setup margin in the
ECO's repair when the clock ECO runs.

R13, the same with 10 ps of setup margin
----------------------------------------

R13 is the same stage with ``repair_timing -setup -setup_margin 10`` when
the clock ECO runs (commit c3f34a7). The repair reached +10.25 ps before the
route, with 35 cells resized (8 sized up, 27 swapped to a faster Vt) against
13 in R12. The route again took two attempts, 50 min, and ended clean, but
on the stage's extraction::

    worst slack max -26.14
    tns max -485.56
    worst slack min 7.88

Every miss is again a ``u_egress.g_member[0].u_member.u_read.out_data``
register, now with more of them. On the worst one the repair had sized
the last gate up (``_069035_``, OR3x4), which then drives 21.1 fF and a
130 ps slew with 37.8 ps of wire to the D pin. The sized-up cells move in
legalisation and their nets are routed again through the crowded member 0
area, so a larger margin only gives the router more to detour. The margin
was taken out again. The fix that follows from this is a repair that keeps
every footprint (a Vt swap needs no new routing) after the route, on the
extracted wires. It has not been tried. ``make check-clock`` was not run
on R13, whose clock ECO is R12's.

Clock tree
----------

``make check-clock`` (extracted SPEF, RAM clock pins counted):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Insertion R11
     - Insertion R12
     - Skew R11
     - Skew R12
   * - ``func_a``
     - SS
     - 420.1 ps
     - 404.1 ps
     - 108.0 ps
     - 92.0 ps
   * - ``func_a``
     - TT
     - 332.4 ps
     - 324.9 ps
     - 86.7 ps
     - 79.2 ps
   * - ``func_a``
     - FF
     - 292.5 ps
     - 284.3 ps
     - 90.0 ps
     - 81.8 ps
   * - ``func_b``
     - SS
     - 415.9 ps
     - 399.7 ps
     - 108.1 ps
     - 92.0 ps
   * - ``func_b``
     - TT
     - 328.6 ps
     - 320.8 ps
     - 87.0 ps
     - 79.1 ps
   * - ``func_b``
     - FF
     - 289.0 ps
     - 280.2 ps
     - 90.6 ps
     - 81.8 ps

The latest sink is now the clock pin of member 3's RAM
``u_egress.g_member[3].u_member.u_buffer.u_ram.u_high`` (404.1 ps at SS),
and the earliest is still the transmit launch register
``u_tx_port.tx_data_n[582]`` (312.0 ps). TT meets both limits, FF misses
skew by 1.8 ps, and SS misses both. The remaining spread at SS is the span
between the transmit flops at the east edge and the RAMs at the north and
south ends of the member columns, so taking out delay buffers cannot close
it. The transmit flops can't be made later either, because they set the
transmit output budget.

Decision
--------

R12 and R13 are not candidates, because they miss setup in the flow's
timer, and they were not judged by sign-off. R11 stays the candidate. The clock ECO's
figures are the best routed figures for the tree, and ``signoff/pending``
carries them.
