=============================
Comber-DWU Release 1.2
=============================

1 Release
=========

Release 1.2 is a new layout of ``comber_dwu`` from sources that mend two
faults in how the core's status reaches fab_clk, and that hold ECO 1's
size check in the RTL. It is built from the database of run R23, one
``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` from an empty build
folder of a clean clone of commit 17ae9fa, whose checkout moved to 26d0a8e
(a change of the pending list only) before its sign-off phase. The run
ended ``SIGNOFF PASS comber_dwu: 28 passed`` with every own check passing,
in 4 h 4 min 28 s and at most 24.9 GB in any process (run record R23).
``signoff run signoff/comber_dwu.toml --release`` then passed on
that database from R23's checkout of 341f8f0, with the pending list empty,
29 checks passed and the record check matching all 25 figures of
``runs/signoff.csv`` (46 min 9 s on 12 jobs). ``make compare-views`` on
the same database found the Liberty models within 4 ps of flat timing at
every port group. Release 1.2 is the commit that carries this note, which
changes only documents and run records after 341f8f0.

Release 1.0's note (Comber-DWU Release 1.0) stands for everything that
this note does not change, and release 1.1's note (Comber-DWU Release 1.1)
for the size check.

2 Changes against release 1.1
=============================

2.1 Function
------------

The changes that software and the chip can see are given in the following
table. The ID register is unchanged (0x4457_0100).

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Case
     - Release 1.0 and 1.1
     - Release 1.2
   * - Core reset asserted up to about 3 ns after the last pixel's
       handshake, or after an error beat on the AXI read port
     - ``FRAME_DONE``, ``FRAME_COUNT`` or ``AXI_ERROR`` can miss the event
     - every event raised before the reset is reported once
       (Comber-DWU Interface Specification, sections 5.2 and 8.1)
   * - ``STATUS`` read as a frame with ``MODE.EXPOSURE_EN`` ends
     - ``FRAME_BUSY`` and ``EXPOSURE_BUSY`` can both read 0 on one
       fab_clk edge while the rewrite is pending
     - at least one of the two reads 1 from the frame's start to the end of
       its rewrite (Comber-DWU Interface Specification, section 4.2)
   * - ``CTRL`` write with ``START`` while a camera's ``SIZE`` holds a zero
       width or height
     - release 1.0 starts the frame, release 1.1 refuses it
     - refused, as in release 1.1

Frame timing is unchanged. In the core, ``FRAME_BUSY`` now rises one
core_clk cycle before the START is acknowledged and falls one cycle after
``EXPOSURE_BUSY`` rises.

2.2 Layout
----------

Release 1.2 is not an ECO. Every stage of the flow ran again on the
present sources, with the outline, pins, macro places, power grid and
constraints of release 1.0. Two stages differ from release 1.0's flow.
The clock tree stage also moves gates whose registers end late one buffer
up the tree and delays lone early registers (Comber-DWU Floorplan, section
5), and the closure edit after routing repairs slew on the extracted wires
(same document, section 8).

2.3 Views
---------

``make views`` builds the views from R23's final database, with the names
and contents that Comber-DWU Release 1.0, section 2, lists. They are new
files, since the layout is new. The pins are placed by the same script as
release 1.0's, and the LEF's 352 pins equal those of run R22. ``make compare-views`` on R23's database found every port group of the
models within 3.65 ps of flat timing at SS (the reset inputs' setup) and
2.79 ps at FF (the same group), against the 4 ps of the Comber-DWU
Integration Notes, section 7.

3 Figures
=========

The figures of release 1.2 are given in the following table beside those of
release 1.1. Slack, power and drop are estimates, because paths through the
SRAMs and the macro power rest on their typical-only views.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Target
     - Release 1.1, R19
     - Release 1.2, R23
   * - Sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks passed
     - SIGNOFF PASS, 28 checks passed
   * - Throughput, sustained workload
     - at least 0.80 pixels a cycle
     - 0.8524
     - 0.8524
   * - Latency, ray to pixel
     - at most 72 cycles
     - 58
     - 58
   * - Setup slack at SS, 909 ps, 5% OCV
     - at least 0
     - +15.1 ps
     - +20.6 ps
   * - Hold slack at FF
     - at least 0, and 10 ps handed off
     - +11.5 ps
     - +10.3 ps
   * - Hold slack at TT and SS
     - at least 0
     - +20.7 ps and +29.2 ps
     - +17.6 ps and +28.4 ps
   * - Skew within core_clk
     - at most 80 ps
     - 73.4 ps at SS
     - 66.2 ps at SS, 51.1 ps at FF
   * - Worst signal slew at SS
     - at most 320 ps
     - within
     - 251 ps
   * - Static IR drop, worst rail
     - at most 3% per rail
     - 1.56%
     - 1.54%
   * - Power at TT, workload
     - recorded
     - 104.62 mW
     - 104.79 mW
   * - SLVT share
     - at most 35% of cells
     - 3.70%
     - 3.99%
   * - Placed cells, final
     - 150,000 synthesized planned
     - 166,739
     - 166,711
   * - Scan
     - 16 chains
     - 16 chains shift intact
     - 16 chains shift intact
   * - Mutants killed, all and control
     - 26 of 30, 14 of 20
     - 30 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Lines and branches covered
     - 90%
     - 98.0% and 96.9%
     - 98.1% and 97.0%
   * - DRC
     - no error beyond a stock block's
     - 0 in the sampled windows
     - 0 in the sampled windows
   * - Rebuild
     - one ``make signoff`` within 6 h and 40 GB
     - 6 h 22 min 12 s for release 1.0 and the ECO (missed)
     - 4 h 4 min 28 s, 24.9 GB
   * - Models against flat timing
     - within 4 ps at every port group
     - within 2.89 ps at SS and 0.62 ps at FF
     - within 3.65 ps at SS and 2.79 ps at FF

Release 1.1's mutant draw ran on the ECO's patched bench. Two mutants of
release 1.2's draw survive, a zero-width guard in the lens mapper that no
START can load since the size check, and a corner set's count that changes
only gain-miss stalls (Comber-DWU Verification, section 6).

4 Not checked
=============

The following was not checked, or was checked only in part, in run R23 and
the views built from it.

* DRC ran on 111 of the die's 551 windows, which the sign-off command
  chose.
* The SRAM macros have typical-only timing views, so every path through a
  macro is an estimate, and their power is assumed.
* The testbench cannot see the two busy levels read apart at ``STATUS``,
  since both synchronizers sample on the same fab_clk edge in simulation.
  The assertion ``status_one_change`` checks the core side in every bench
  run, on RTL only.
* A line pitch below 4 x width bytes, a frame buffer that ends past 2^40,
  and ``KEEP_TILES`` after a change of height still make the block read
  outside the frame buffer or its filled rows (Comber-DWU Interface
  Specification, sections 4.2 and 4.4). These stay the software's rules,
  and no run covers them. Frames of 1 x 17, 17 x 1 and 2 x 2 pixels were
  not run.
* The hold slack at FF is 0.3 ps above the 10 ps handed off.
