=====================================================================
R10: The R09 fixes, from synthesis to the second sign-off
=====================================================================

1 Run
=====

``make grt`` on 8 threads from an empty build folder, with the RTL of
a55d1a5 and the flow of 61861c3. The changes answer the misses of run R09
(its section 5). Detailed routing continued on 8 threads from this global
route (``make route``), and ``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record``
then ran the final stage, GDS, the sign-off command and the own checks on a
clean checkout at be653c3, whose stage inputs are those of 61861c3.

2 RTL against netlist
=====================

The rtl check on the R09 layout reported 48 of 19,013 registers whose next
states differ from the RTL (``u_lens_map.theta_rho_10[15]``,
``u_ray_gen.colatitude[10]`` and more), with 220 RTL and 21 netlist
registers that had no partner. Yosys removes a register bit that is constant
or unused after its first clock: the low carry bits of the carry-save
multipliers that the tree can never set, the sum bits beside them, bit 0 of
the phase products and of the blend position (always one), and sum bit 29 of
the theta-over-rho product (always one for the table's contents). The check
starts a register that has no reset at zero, so the RTL copies of these bits
had no partner, and the registers they feed could not be proved. The
netlist's ``blend_upper`` and ``blend_lower`` held the constant folded in and
so no longer matched the RTL registers of those names.

The multiplier now registers only the carry bits that its tree can set, and
only the sum bits whose carries reach a bit that the next stage reads. The
blend terms, phase products, rotation row sums and ``unit_square`` keep only
bits that change, and the theta-over-rho product is formed unsigned. The
``[[retimed]]`` entry was removed.

The results are given in the following table. The new figures come from
``signoff run --only rtl -D layout=2_floorplan`` on the floorplan database
of the new RTL, in a scratch build, and from the function checks.

.. list-table::
   :header-rows: 1

   * - Check
     - R09 layout
     - New RTL
   * - rtl registers
     - 48 of 19,013 differ
     - 18,724 of 18,743 proved, the other 19 with no difference in 64 random runs of 20,000 cycles
   * - points not proved
     - 2 differ, 46 unmatched, 23 undecided
     - 19 undecided (the top two carry bits of the rotation multipliers and one of theta-over-rho)
   * - bench
     - 15 of 15, 0.8524 pixels a cycle, latency 58
     - unchanged
   * - coverage
     - 97.8% lines, 96.7% branches
     - unchanged
   * - mutants
     - 29 of 30, 19 of 20
     - unchanged
   * - synthesized cells
     - 151,533
     - 151,321

The old and new ray generator and lens mapper were also run side by side in
Verilator for 200,000 random cycles with stalls, seam columns and
configuration reloads, and 147,549 outputs agreed. With blend bit 0 forced
to zero the same comparison found 4,730 differences. That comparison is not
kept in the repository.

3 Placement and clock tree
==========================

Synthesis took 10 minutes and placement 21. The placed design checks as
follows.

.. code-block:: text

   pass  utilization 53% +- 1% with scan: 53.83%
   pass  gain macros on the west and east edges, pins to the centre: at y = 46.32 um
   18572 flops on 16 chains, lengths 1079 to 2373, 28 synchronizer flops outside
   check_scan: pass

The tree stage took 23 minutes. After the tree, 119 leaf nets were split and
seven delay buffers went ahead of clock gates. Hold repair then inserted
8,455 buffers, against about 14,700 in R07.

.. code-block:: text

   post_cts: 119 clock leaf nets split
   post_cts: 7 delay buffers ahead of clock gates
   worst slack max 9.9
   worst slack min -4.7
   slow   spread      64.6 ps  (limit 80 ps)       clock_skew.tcl, placement estimates
   fast   spread      43.4 ps

The worst estimated clock-pin slew at SS is 50.7 ps, on a lens mapper
register, and two pins lie over 40 ps; in R07 at the same point 85.5 ps was
the worst.

4 Global route
==============

The global route stage took 54 minutes, 32 of them in repair on
global-route parasitics. It found no overflow and no antenna violation.
Repair cleared 871 setup endpoints to the 10 ps margin and inserted 1,175
hold buffers to the 15 ps margin.

.. code-block:: text

   Layer   Usage
   M2      40.75%
   M3      27.80%
   M4      20.85%
   M5       3.05%
   M6       6.97%
   M7       0.05%
   Total   18.17%    overflow 0 / 0 / 0

   setup repair   final WNS 10.046 ps, 0 endpoints under the margin
   hold repair    final WNS 15.001 ps, 1,175 buffers

The size, structure, equiv, crossings and rtl checks ran on the tree
database (``-D layout=4_cts``). The first four passed. rtl passed every item
but failed as a whole only because its pending row had nothing left to
cover; 19 of 56,862 compare points rest on 20,000 random cycles.

5 Detailed route
================

Detailed routing took 3 h 28 min on 8 threads, with a peak of 47.8 GB, so
the second iteration ran partly from swap. It converged in five iterations.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 38696.
   [INFO DRT-0199]   Number of violations = 4459.
   [INFO DRT-0199]   Number of violations = 2801.
   [INFO DRT-0199]   Number of violations = 125.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

6 Sign-off
==========

The command's verdict was ``SIGNOFF FAIL`` with 23 checks passed. The six
checks that failed (rtl, routing, slack, clocks, electrical, record) failed
only because their pending rows, written for R09, had nothing left to
cover; every other item of them passed. Those rows are now removed. The
figures are compared with R09 in the following table.

.. list-table::
   :header-rows: 1

   * - Figure
     - R09
     - R10
   * - setup slack at SS
     - -2.6 ps, 5 endpoints
     - +15.7 ps
   * - hold slack (FF)
     - +3.5 ps
     - +3.1 ps
   * - clock-pin slew at TT
     - 76.5 ps, 118 pins over 60 ps
     - within 60 ps (clocks passed)
   * - slew and capacitance
     - 5 FF slews up to 325.8 ps
     - within limits (electrical passed)
   * - routing rules
     - 2 M4 spacing
     - none (routing passed)
   * - rtl registers
     - 48 differ
     - pass, 19 of 56,862 points on 20,000 random cycles
   * - core_clk spread (own check)
     - 86.9 ps SS, 50.0 ps FF
     - 73.4 ps SS, 43.5 ps FF
   * - SLVT share
     - 4.26%
     - 3.81% of 166,353 cells
   * - IR drop
     - 1.44% VDD, 1.56% VSS
     - 1.45% VDD, 1.56% VSS
   * - power at TT
     - 104.7 mW
     - 105.0 mW
   * - cell area
     - 22,428 um2
     - 22,467 um2

The own checks all passed: views, check-floorplan, check-scan-final (16
chains, 18,572 flops), clock-skew, vt-share, scan-sim (16 chains intact on
the final netlist) and reset-x-sim on the RTL and the final netlist. The
flow's own extraction of the routed database, read before the final stage,
gave +15.7 ps of setup, +3.1 ps of hold and a worst clock-pin slew of
59.7 ps at SS.

7 Not checked
=============

A run with the pending rows removed has not been made, so ``SIGNOFF PASS``
has not been printed for this layout. DRC ran on 111 of the die's 551
windows, as the command chose them. The SRAM timing views are typical-only,
so every path through a macro is an estimate. Hold at FF is only +3.1 ps.
