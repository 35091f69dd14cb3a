=====================================================================
R07: Clock tree, global route and the logic checks
=====================================================================

1 Run
=====

``make cts`` and ``make grt`` on 8 threads from the R05 placement, with the
R06 tree settings and hooks, then the sign-off checks that need only a
netlist, run early on the globally routed database (``signoff run ... --only
size,structure,equiv,rtl -D layout=5_1_grt`` and ``--only gatesim``).

2 Clock tree and repair
=======================

The clock tree stage took 14 minutes, most of it in hold repair. Before
repair, with the SRAM and port buffers in, the worst setup slack at SS was
-74.3 ps and the worst hold slack -55.9 ps. Setup repair cleared 357
endpoints. Hold repair, with a 15 ps margin, worked on 8,828 endpoints, most
of them the scan inputs of flops stitched to a neighbour on another branch,
and inserted about 14,700 buffers (3.9% more cell area).

.. code-block:: text

   worst slack max -0.4
   worst slack min -10.5
   vt_share: pass SLVT 4.20 % of cells, limit 35 %    (164,933 cells)
   slow   spread      92.8 ps  (limit 80 ps)
   slow   latest     458.3 ps  u_photo.u_gain_arb.g_camera[0].u_ram.u_macro/clk

The latest core_clk sink is now the west gain macro's clock pin, behind its
own leaf buffer, and the earliest is a corrector register behind a clock
gate.

3 Global route
==============

Global routing found no overflow. Repair on global-route parasitics then
took setup to +0.02 ps and inserted 1,181 more hold buffers. No antenna
violation was found.

.. code-block:: text

   Layer   Usage
   M2      40.73%
   M3      27.58%
   M4      20.53%
   M5       2.93%
   M6       6.56%
   M7       0.05%
   Total   17.98%    overflow 0 / 0 / 0

4 Logic checks on the routed netlist
====================================

The results are given in the following table.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Note
   * - size
     - pass
     - 151,520 synthesized cells
   * - structure
     - pass after the allowances
     - 21 constant outputs and 9 unread inputs, each listed with its reason
   * - equiv
     - pass, 128 s
     - compared with ``scan_en`` = 0
   * - rtl
     - open, 1,685 s
     - 2 registers differ, 67 unmatched, 24 undecided
   * - gatesim
     - pass, 1,019 s
     - every bench run on both netlists from four start states

The two registers that differ (``u_lens_map.theta_rho_10[16:15]``) and most
of the unmatched ones lie behind carry-save multipliers. Their registered
sum and carry words hold low bits that are constant in operation, which
synthesis removes (199 RTL register bits have no partner in the netlist).
The check starts those RTL bits at random values, and a carry from them can
reach the upper bits that the next stage keeps. The fix is in the RTL: the
multiplier wrapper must register only the bits that can change. The bench
on both netlists and the proof against the synthesized netlist pass.

The configuration then listed those register buses under ``[[retimed]]``,
and a second run of ``rtl`` found 48 differing registers instead of 69.

5 Detailed route
================

``make route`` on 8 threads from the global route reached 45 GB (with swap
added outside the flow) and converged as follows. The session ended before
the run finished, so no routed database was saved.

.. code-block:: text

   iteration 0    37,777 violations   60 min
   iteration 1     4,151              67 min
   iteration 2     2,493              35 min
   iteration 3        75              15 min
   iteration 4        16
   iteration 6         2
   iteration 57        2              still running

6 Not checked
=============

These checks ran on the globally routed database, before detailed routing
and fill. Timing, skew and electrical figures here rest on estimated
parasitics.
