=====================================================================
R22: One make signoff of the mended sources, skew and slew missed
=====================================================================

1 Cause
=======

Two faults in how the core's status reaches fab_clk were found in releases
1.0 and 1.1 (ECO 1 changes only the START decision).

* An event raised just before a core reset was lost. Every flop on the
  event's path was cleared by the synchronized core reset on the first
  core_clk edge after assertion, before the fab_clk synchronizer had
  sampled the request: the request flag and pending bit of
  ``dwu_cfg_event`` and the AXI error pulse register of ``dwu_tile_fill``.
  For a reset in the cycle after the eof handshake, the flag's reset won
  over the frame done pulse of ``dwu_out_fifo`` on the edge that samples it.
* ``FRAME_BUSY`` and ``EXPOSURE_BUSY`` changed on one core_clk edge at the
  end of a frame with the exposure loop, one falling and one rising, and
  cross through separate synchronizers. A fab_clk edge that sees the two
  apart reads both clear while the rewrite is pending. ``FRAME_BUSY`` and the
  START acknowledge rose on one edge at a frame start in the same way.

2 Tests before the mend
=======================

Two bench sweeps and an assertion were written first and run on the RTL of
414fd6c with ECO 1's size check applied (the sources of 40b9925 with
``dwu_cfg_event.v``, ``dwu_tile_fill.v`` and ``dwu_cfg_cdc.v`` of 414fd6c).

* ``core_reset``: 27 frames of 16 x 8, each followed by a core reset that
  falls 0.1 to 15.1 ns after the core_clk edge of the last pixel's
  handshake. 8 of 27 frames were not counted, at resets 0.1 to 2.1 ns
  after that edge.
* ``gain_corner``: 25 error beats (SLVERR and DECERR), each followed by a
  core reset 0.1 to 9.9 ns later, and 2 OKAY beats as controls. 12 of 25
  errors left ``AXI_ERROR`` clear, at resets 0.1 to 2.7 ns after the beat.
* ``status_one_change`` in ``dwu_cfg_cdc`` failed in all 12 runs at the
  first frame start, where ``start_ack`` and ``frame_running`` rose on one
  edge. With the START acknowledge left out, the same check on the two busy
  levels failed at the end of each frame with ``MODE.EXPOSURE_EN`` (workload
  at 43,273 ns, backpressure at 62,223 ns, gain_access at 14,929 ns, refill
  at 22,587 ns).

.. code-block:: text

   BENCH FAIL 23609.150 ns core_reset: core reset 0.1 ns after the last pixel (fab_clk edge 0.720 ns after it): FRAME_COUNT 2, expected 3, IRQ_STATUS 00000000, expected 1
   BENCH FAIL 14919.150 ns gain_corner: core reset 0.1 ns after error beat 5 (fab_clk edge 1.215 ns after it): IRQ_STATUS 00000000, expected 00000002, FRAME_COUNT 2, expected 2

The sign-off command's bench check passed 14 of its 16 items on that RTL.

3 Mend
======

The request flag and pending bit of ``dwu_cfg_event`` are cleared only by
the handshake and while the core sees the fabric reset, and the AXI error
pulse register has no reset. A raised event therefore reaches fab_clk within
the 16 fab_clk cycles of the shortest core reset. ``frame_running`` now
rises on the load edge, one core_clk cycle ahead of ``start_ack``, and falls
one cycle after ``exposure_running`` rises, so no edge changes two of the
three crossing levels. The START decision reads the frame's end as before,
so frame timing is unchanged (the ``new_image`` run's frame gap of 63 cycles
still passes). With the mend the bench check passed 16 of 16 items,
every assertion held, coverage reached 98.1% of lines and 97.0% of branches, and
29 of 30 and 19 of 20 mutants were caught.

4 Run
=====

R22 was started at 21:52 on a clean clone of 3498e98 with an empty build
folder, as ``make signoff NUM_CORES=12 SIGNOFF_ARGS="--record --release"``.
The flow ran to the GDS without a stop in 3 h 10 min 38 s, and the make
ended after 3 h 24 min 47 s, at most 24.8 GB in any stage.

.. code-block:: text

   views: pass
   check-floorplan: pass
   check-scan-final: pass
   clock-skew: FAIL (build/checks/clock-skew.log)
   vt-share: pass
   scan-sim: pass
   reset-x-sim: FAIL (build/checks/reset-x-sim.log)
   reset-x-sim-netlist: pass
   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The command does not take ``--record`` and ``--release`` together, so it
stopped before any check. It was then run alone on the same database with
``--record`` on 10 jobs (34 min 50 s):

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 794 s
   SIGNOFF FAIL comber_dwu (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` holds the figures that this run recorded for
``comber_dwu``.

4.1 Time and memory by stage
----------------------------

``scripts/stage_times.py`` gave the following table.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak memory
   * - synth
     - 7 min 57 s
     - 0.8 GB
   * - floorplan
     - 1 min 37 s
     - 1.3 GB
   * - place
     - 10 min 25 s
     - 2.5 GB
   * - cts
     - 12 min 45 s
     - 3.0 GB
   * - grt
     - 28 min 48 s
     - 4.7 GB
   * - route
     - 59 min 50 s
     - 24.8 GB
   * - eco
     - 1 h 1 min 59 s
     - 24.3 GB
   * - final
     - 6 min 54 s
     - 5.0 GB
   * - gds
     - 22 s
     - 1.1 GB
   * - flow in all
     - 3 h 10 min 38 s
     - 24.8 GB

Detailed routing went from 20,996 violations after its first pass to 0,
and the closure edit's route from 20,976 to 0. The closure edit read hold
+3.0 ps at FF before its repair and +9.3 ps on its extraction, and added 7
hold buffers to reach its aim of 14 ps. Setup stayed at +14.3 ps at SS.

5 Results
=========

The sign-off figures are compared with release 1.0's run R16 in the
following table.

.. list-table::
   :header-rows: 1

   * - Figure
     - R16
     - R22
   * - setup slack at SS
     - +15.1 ps
     - +13.7 ps
   * - hold slack at FF, TT and SS
     - +11.5, +20.7 and +29.2 ps
     - +10.9, +19.6 and +31.3 ps
   * - core_clk arrival spread, SS and FF
     - 73.4 and 41.5 ps
     - 117.3 and 83.1 ps (over 80)
   * - pins over the slew limit, SS and FF
     - 0 and 0
     - 33 and 40
   * - static IR drop, VDD and VSS
     - 1.45% and 1.56%
     - 1.43% and 1.54%
   * - power at TT, workload
     - 104.6 mW
     - 104.8 mW
   * - SLVT share
     - 3.70%
     - 4.10%
   * - cells, synthesized and final
     - 151,311 and 166,622
     - 150,472 and 166,440
   * - utilization placed
     - 53.83%
     - 53.70%

5.1 Skew
--------

The own check read the spread over every core_clk register and SRAM
clock pin:

.. code-block:: text

   slow   earliest   297.5 ps  u_lens_map.poly1[12]$_DFFE_PP_/CLK
   slow   latest     414.8 ps  u_tile.u_buf.g_bank[0].u_even.g_entry[3].data[18]$_DFF_P_/CLK
   slow   spread     117.3 ps  (limit 80 ps)

At SS, 128 sinks lie above 395 ps, all in entries 0, 2 and 3 of bank 0's
even write buffer, and the next-earliest sink after poly1[12] is at
327.2 ps. The latest entry's clock runs through its gate, a BUFx12 that
drives 26 loads (60.6 ps slew), 37.5 ps of wire to a leaf buffer that the
hook's leaf splitting made (122 ps slew at its input), and that buffer, so
the branch takes 131 ps after the gate where others take about 70.
poly1[12] hangs on a level-4 trunk buffer beside four leaf buffers, so it
skips a leaf stage. The same dump on the clock tree stage's database, with
placement estimates, gave 334.7 to 458.7 ps (124 ps) with the same sinks at
both ends, so the tree stage can judge a fix. The hook's balancing delays
gated branches that are early against the latest sink. It cannot advance a
late branch or delay an ungated register, so it inserted 14 delay buffers
and left the spread where it was.

5.2 Slew
--------

The worst pins are loads of net16033:

.. code-block:: text

   slew/func/SS  33 pins over; worst _178577_/C 0.3448 ns (at most 0.32)
   slew/func/FF  40 pins over; worst _178577_/C 0.3684 ns (at most 0.32)

   Net net16033
    Wire capacitance: 17.4-17.4
    Total capacitance: 58.6-71.9
    Number of loads: 88
   driver place16034 BUFx10_ASAP7_75t_L loads 89 origin TIMING

At SS all 33 pins lie on this net (a probe on the flow's SPEF). At FF the
pins beyond those 33 were not looked up. The net carries a u_ray_gen longitude bit to 88 gates. The
closure edit repairs setup by sizing and hold on the extraction, not slew,
which only the placement's repair judged, on estimates.

6 Not checked and next
======================

* The four-state check on the RTL failed in R22 because Icarus has no
  ``$past``, which the assertion added at 620552a uses. The run stopped at
  load and the check reported no verdict, as it should. The RTL now
  leaves the assertion out under Icarus, and the check passed by hand at
  the landing commit, not inside a ``make signoff``.
* ``make compare-views`` was not run on R22's database.
* ``--release`` was not run, since the verdict is not a pass.
* The tree stage was extended after this run (Comber-DWU Floorplan,
  section 5). Repeated on R22's placement, it moved six gates up the tree
  and delayed three gates and u_lens_map.poly1[12]. The spread that
  ``scripts/clock_skew.tcl``'s method gives on the tree stage's database
  with placement estimates fell from 124.0 ps to 72.0 ps at SS and from
  91.3 ps to 60.5 ps at FF. Setup after the stage's repair stayed at
  +2.5 ps on estimates, and the repair added 16,378 hold buffers against
  R22's 16,075. It has not been routed.
* A probe outside the flow read R22's final database with its SPEF: all
  33 pins over the limit at SS lie on net16033, and ``repair_design``
  found that one net and inserted one buffer, after which no pin read over
  at SS. The new buffer's wires were not routed.
* Next: a slew repair on the extraction in the closure edit, then one
  ``make signoff`` with ``--record`` only, then ``--release``.
