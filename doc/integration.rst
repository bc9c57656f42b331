Integration notes
=================

The chip places four copies of Nilgiri-XC, one for each set of eight members.
Every copy is the same hardened block, so whatever differs between them comes
in through pins that the chip ties off.

Ring address
------------

Each copy compares the destination of every ring request with its
``ring_node_id`` input. Tie the six bits to a different constant in each copy,
and keep them static while ``rst_ring_n`` is high. A request for a node that
is not on the ring travels round it unchanged.

Boundary clock
--------------

The port budgets count from the mean arrival of the core clock at the block's
own port registers, not from the PLL pin. The receive driver and the transmit
gearbox must therefore be clocked by a tree whose latency at their registers
matches the block's port-register latency. The figures per mode and corner
are measured from the routed database and published here with the release.
They are given in `Port register clock latency <port_latency.rst>`_, which
``make port-latency`` writes from the routed database of the named run.
The tolerance is that of the block's own port registers, which sit within
30 ps of their mean arrival.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget outside the block, ``func_a``
     - ``func_b``
   * - receive data and valid
     - 400 ps of 888.889 ps, at least 30 ps hold
     - 720 ps of 1,600 ps
   * - pull
     - 578 ps, at least 30 ps hold
     - 1,040 ps
   * - transmit data and valid
     - 578 ps for the gearbox's capture
     - 1,040 ps
   * - ring, against ``clk_ring``
     - 2.0 ns in and out of 4 ns
     - same

Clocks, resets and modes
------------------------

- ``clk_sel`` is static. Change it only with traffic stopped, and switch to
  PLL B before stopping PLL A. Start PLL A again before switching back.
- Hold ``test_mode`` and ``scan_en`` low in both functional modes.
- A chip reset asserts both reset pins. The core clock stops during it and
  restarts from the selected PLL after both pins rise, so the selected PLL
  must be running then.
- A reset of one domain alone leaves the core clock running and the other
  domain's traffic untouched, as ``doc/interface.rst`` describes.

Supplies
--------

VDD and VSS are block pins on M9. The block's static drop is held to 3% of
the supply with the feed points placed as the chip's bumps are. The chip's own
drop to those points adds to it.
