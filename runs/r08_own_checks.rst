=====================================================================
R08: The project's own checks, passing and failing
=====================================================================

1 Run
=====

Each own check that ``make signoff`` runs after the sign-off command was run
once on a good input and once on a damaged one, to see it fail. The layout
checks ran on the databases of run R07, since the final database does not
exist yet. The damaged inputs were made in scratch folders outside the
repository and are not kept.

2 Results
=========

The results are given in the following table.

.. list-table::
   :header-rows: 1

   * - Check
     - Good input
     - Damaged input
     - Result on the damaged input
   * - ``scripts/vt_share.tcl``
     - clock tree database: SLVT 4.20% of 164,933 cells, pass
     - same database with every second LVT cell swapped to its SLVT twin
     - ``vt_share: FAIL SLVT 52.15 % of cells, limit 35 %``, exit 1
   * - ``scripts/clock_skew.tcl``
     - (none passes yet)
     - clock tree database: 92.8 ps spread at SS
     - ``clock_skew: FAIL spread over 80.0 ps at 1 corners``, exit 1
   * - ``scripts/scan_shift_sim.tcl``
     - placed netlist and global-route netlist: 16 chains, 18,580 flops, pass
     - placed netlist with the SI pins of two flops of chain 3 swapped
     - ``chain 3 ... expected 1080 ... simulated 580 ... FAIL``, exit 1
   * - ``scripts/scan_shift_sim.tcl``
     -
     - placed netlist with the SE pin of the clock gate of 610 flops tied low
     - ``chain 0 ... simulated marker lost ... FAIL`` on chains 0 to 4, exit 1
   * - ``scripts/reset_x_sim.tcl``
     - RTL and synthesized netlist, three reset orders, pass
     - RTL copy without the reset of the AR request counter in the fill unit
     - ``axi_arvalid X from 47.268 ns``, FAIL in all three orders, exit 1
   * - ``scripts/reset_x_sim.tcl``
     -
     - RTL with the resets never asserted (``-orders none``)
     - ``axi_arvalid``, ``axi_rready`` and ``irq`` unknown, FAIL, exit 1

A missing input file, a compile error and a time-out each gave a failure
with exit 1 in the two simulation scripts, and ``clock_skew.tcl`` fails when
the SPEF it is given does not exist.

3 Figures
=========

The shift simulation built the 150,000-cell netlist in Verilator in 310 s
(without its DFG pass and with the C++ at -O0) and shifted 9,876 cycles on
each clock in 16 s, at 4.1 GB. Icarus compiled the same netlist in 33 s but
had not finished the shift after 46 minutes. The reset simulation takes about
45 s on RTL and 110 s on the synthesized netlist.

4 Not checked
=============

``clock_skew.tcl`` has not passed on any input yet, so its pass path is seen
only in its report lines. The shift simulation is zero-delay and two-state,
so shift timing is left to the ``shift`` mode of the timing sign-off. The
reset simulation starts from all-unknown state only, with one stagger of
200 ns between the resets.
