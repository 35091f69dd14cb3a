=====================================================================
R09: Detailed route, final layout and the first whole sign-off
=====================================================================

1 Run
=====

The detailed route started from the R07 global route ran to its end on 8
threads. ``make final``, ``make gds`` and then ``make signoff`` followed on
a clean tree at commit faba61d, whose RTL and flow are those of 92943f5.
The build folder held the R07 stages, which the content stamps found up to
date, so only the final stage, the GDS and the checks ran. A rebuild from an
empty build folder was not run in this session. Its parts took 15 minutes
(synthesis), 40 (placement), 14 (tree), 40 (global route), 218 (detailed
route), 17 (final) and 80 (sign-off) here, about 7 hours in all.

``make signoff`` ran the sign-off command in both modes, wrote the hand-off
views and then ran every own check, each to its own verdict.

2 Detailed route and final stage
================================

The router converged in six iterations and then kept two violations
through iteration 64. It took 3 h 38 min at a peak of 46.5 GB.

.. code-block:: text

   iteration 0    37,777 violations
   iteration 1     4,151
   iteration 2     2,493
   iteration 3        75
   iteration 4        16
   iteration 6         2
   iteration 64        2     3:38:19 elapsed, peak 46,466 MB

Both violations are M4 spacing against a tile macro's blockage, at the
lowest pin of each gain macro (``rd_out[0]``, 48 nm above the macro's lower
edge). The gain macros sat flush on the tile row, so the wire leaving that
pin ran along the tile macro's M4 blockage. No route can clear it, which
is why the router stalled at two. The same net carries the worst setup path
(section 3), since its 39.7 fF detour slows the SRAM's read.

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:u_tile.u_buf.g_bank[0].u_even.u_ram.u_macro
           net:u_photo.u_gain_arb.g_camera[0].u_ram.rdata[0]
     bbox = (10.4960, 44.1600) - (10.5470, 44.2080) on Layer M4
   violation type: Metal Spacing
     srcs: net:u_photo.u_gain_arb.g_camera[1].u_ram.rdata[0]
           inst:u_tile.u_buf.g_bank[3].u_odd.u_ram.u_macro
     bbox = (270.5170, 44.1600) - (270.5740, 44.2080) on Layer M4

The final stage took 17 minutes. Its own static drop analysis, fed over all
M9 pins, gave 4.11% on VDD, and sign-off's analysis gave 1.44% (section 3).
The final layout is shown in ``images/final_r09_small.png``, its clock
nets in ``images/final_r09_clocks.png`` and the flow's drop map in
``images/final_r09_ir_drop.png``, taken from the final stage's report
images.

3 Sign-off
==========

The command ended ``SIGNOFF FAIL``. The results are given in the following
table. Eleven checks failed only because their pending rows had nothing left
to cover, and these rows were removed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or finding
   * - lock, design, bench, coverage, mutants, goals
     - pass
     - 0.8524 pixels per cycle, latency 58 cycles, 97.8% lines, 96.7% branches, 29 of 30 and 19 of 20 mutants
   * - size, structure, equiv, crossings, gatesim
     - pass
     - 151,523 synthesized cells; gatesim from four start states on both netlists
   * - placement, macros
     - pass
     - 166,270 placed cells, 57.1% of the core
   * - grid, ir
     - pass
     - static drop 1.44% on VDD and 1.56% on VSS (limit 3%), fed at the 26 M9 pin shapes of each rail
   * - power
     - pass
     - 104.7 mW at TT on the workload, of which 56.9 mW macros (by the specification's allowance) and 14.0 mW clock
   * - drc
     - pass, sampled
     - 0 violations in the 111 of 551 windows that the deck ran on; 52,370 markers in 17 rules that stock blocks break too
   * - lvs
     - pass
     - 0 shorts and 0 opens in 166,468 nets, traced from the GDS (the kit has no LVS deck)
   * - antenna
     - pass
     - the kit has no antenna rules
   * - corners, parasitics, sdc, constrained, exceptions
     - pass
     - 76,001 timed endpoints, 16 exceptions
   * - rtl
     - open
     - 48 of 19,013 registers differ; 220 RTL registers have no partner
   * - routing
     - open
     - 2 M4 spacing violations (section 2)
   * - slack
     - open
     - setup -2.6 ps at SS, 5 endpoints, TNS -6.3 ps; hold +3.5 ps at FF
   * - clocks
     - open
     - clock-pin slew 76.5 ps at TT (limit 60), 118 of 18,608 pins
   * - electrical
     - open
     - 5 pins at FF with slew up to 325.8 ps (limit 320); ``scan_in[1]`` reaches logic with no buffer
   * - record
     - open
     - runs/signoff.csv not yet written

The worst setup path runs from the west gain macro's ``rd_out[0]`` into the
exposure unit's rewrite adder.

.. code-block:: text

   clkbuf_sram_0/Y (BUFx12)             0.0788   0.4498 ^
   u_macro/rd_out[0] (fakeram7_256x32)  0.2398   0.6921 v   39.7 fF
   place16792/Y (BUFx12f)               0.1445   0.8366 v
   ... 9 MAJx2 carry stages ...
   new_word[4]/D                                 1.2542 v
   data required time                            1.2516
   slack (VIOLATED)                             -0.0026

The clock-pin slew misses are all on leaf buffers behind the tile buffer's
entry gates, which drive 8 to 15 flops spread over up to 40 x 28 um around
the west and east tile banks. The five FF slew misses are loads of one
SLVT BUFx10 that drives 36 pins. ``scan_in[1]`` meets the first flop of
its chain directly, because the chains are stitched after the flow's port
buffers are inserted, and only the other scan inputs later gained a repair
or hold buffer.

The rtl check fails as in R07: synthesis removes register bits that are
constant or unused after the first clock, and the check starts their RTL
copies at zero.

4 Own checks
============

The results are given in the following table.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - views
     - pass
     - Liberty at slow and fast, LEF, GDS, netlist, SPEF and both SDCs
   * - check-floorplan
     - pass
     - 53.79% at placement (R05 database)
   * - check-scan-final
     - pass
     - 16 chains, 18,580 flops, 28 synchronizer flops outside
   * - clock-skew
     - fail
     - 86.9 ps at SS (limit 80), 50.0 ps at FF
   * - vt-share
     - pass
     - SLVT 4.26% of cells (limit 35%)
   * - scan-sim
     - pass
     - every chain shifts intact on the final netlist
   * - reset-x-sim, reset-x-sim-netlist
     - pass
     - no control output unknown after reset, three reset orders, RTL and final netlist

The spread of the core_clk arrival at SS runs from 337.9 ps (registers
behind the corrector's fifth clock gate) to 424.8 ps (the west gain macro).
Grouped by clock gate, the branch means lie 70 ps apart, from 348.9 ps for
the corrector's gate to 419.2 ps for the tile entries of bank 2. The
sign-off command's own skew figure was 85.8 ps.

5 Changes for the next run
==========================

Each finding above has a change that needs a new layout. They are given in
the following table.

.. list-table::
   :header-rows: 1

   * - Finding
     - Change
   * - rtl: constant register bits
     - the multiplier registers only the carry bits that its tree can set and the sum bits that the next stage reads; the blend, phase and row sums keep only bits that change
   * - routing: M4 spacing at ``rd_out[0]``
     - the gain macros stand 2.16 um above the tile row
   * - slack and FF slew
     - repair with a setup margin of 10 ps and a slew margin of 20%
   * - clocks: leaf slew
     - after the tree, each leaf net whose estimated sink slew at SS exceeds 40 ps is split in two
   * - skew
     - after the tree, a BUFx2 goes ahead of each clock gate whose branch starts more than 68 ps before the latest sink
   * - electrical: ``scan_in[1]``
     - each scan input gets a BUFx2 just inside its pin when the chains are stitched

On the R07 tree, with placement estimates, the last two clock changes split
95 leaf nets, added nine delay buffers, brought the worst estimated clock-pin
slew at SS from 85.5 ps to 43.7 ps and the spread from 92.8 ps to 68.0 ps.

6 Not checked
=============

The DRC deck ran on a sample of the die's windows, as the command chooses.
The timing of paths through the SRAMs rests on their typical-only views. No
rebuild from an empty build folder was run, and ``--record`` was not used,
so runs/signoff.csv does not exist yet.
