=============================
Comber-DWU Release 1.0
=============================

1 Release
=========

Release 1.0 hands ``comber_dwu``, the fisheye dewarp and photometric
matching block, to chip integration as a flat hard macro for ASAP7 at
1.1 GHz. It is built from the database of run R16, one uninterrupted
``make signoff`` from an empty build folder of commit 212c48f, which ended
``SIGNOFF PASS``. ``signoff run signoff/comber_dwu.toml --release`` then
passed on that database at commit d4f6f10, with 29 checks passed and the
record check matching every figure of ``runs/signoff.csv``. The views were
built from the same database by ``make compare-views`` at that commit, and
the models agreed with flat timing within 4 ps at every port group. Release
1.0 is the commit that carries this note, which changes only documents
after d4f6f10.

2 Contents
==========

The views are built from the final routed database by the make targets in
the following table, into ``build/flow``. They are not committed, and each
is rebuilt from the repository and the installed tools.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - View
     - Target
     - Contents
   * - ``views/comber_dwu.gds``
     - ``make views``
     - layout, SRAM macros as empty cells
   * - ``views/comber_dwu.lef``
     - ``make views``
     - abstract, pins on M5 and M9, obstructions on M1 to M9
   * - ``views/comber_dwu_slow.lib``, ``views/comber_dwu_slow_min.lib``
     - ``make views``
     - timing models at SS (0.63 V, 100 C) for setup and for hold,
       functional mode
   * - ``views/comber_dwu_fast.lib``, ``views/comber_dwu_fast_min.lib``
     - ``make views``
     - timing models at FF for setup and for hold, functional mode
   * - ``views/comber_dwu.v``
     - ``make views``
     - final netlist with scan
   * - ``views/comber_dwu.spef``
     - ``make views``
     - parasitics of the final layout
   * - ``views/comber_dwu_func.sdc``, ``views/comber_dwu_shift.sdc``
     - ``make views``
     - constraints of the functional and shift modes
   * - ``compare_views/compare_views_CORNER.csv``
     - ``make compare-views``
     - the models' port timing against flat timing, at SS and FF
   * - ``compare_views/clock_reference_CORNER.csv``
     - ``make compare-views``
     - each clock's insertion delay at the port registers

The documents that go with the views are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Document
     - Use at integration
   * - Comber-DWU Integration Notes
     - outline, pins, clocks, resets, scan, power, keep-outs, hold margin,
       and each view's use and caveats
   * - Comber-DWU Interface Specification
     - ports, registers, transfer rules and the effect of each reset
   * - Comber-DWU Specification
     - function, clocks and modes, reset lengths, pipeline and latency
   * - Comber-DWU Floorplan
     - derivation of the outline, macro and pin placement, grid and clock
   * - Comber-DWU Verification
     - testbench, workload, own checks and their limits

3 Figures
=========

The figures of run R16 are given in the following table. Slack, power and
drop are estimates, because paths through the SRAMs and the macro power rest
on their typical-only views.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Target
     - R16
   * - Sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 checks passed
   * - Throughput, sustained workload
     - at least 0.80 pixels a cycle
     - 0.8524
   * - Latency, ray to pixel
     - at most 72 cycles
     - 58
   * - Setup slack at SS, 909 ps, 5% OCV
     - at least 0
     - +15.1 ps
   * - Hold slack at FF
     - at least 0, and 10 ps handed off
     - +11.5 ps (+12.5 ps beyond the SRAMs)
   * - Skew within core_clk
     - at most 80 ps
     - 73.4 ps at SS, 41.5 ps at FF
   * - Registers' spread at ports
     - sign-off clocks check
     - 23.9 ps
   * - Static IR drop
     - at most 3% per rail
     - 1.45% VDD, 1.56% VSS
   * - Power at TT, workload
     - recorded
     - 104.6 mW
   * - SLVT share
     - at most 35% of cells
     - 3.70%
   * - Cells, final
     - 150,000 synthesized planned
     - 166,622 (151,311 synthesized)
   * - Scan
     - 16 chains
     - 16 chains, 18,572 flops, 1,079 to 2,373 a chain
   * - DRC
     - no error beyond a stock block's
     - 0 in 111 of 551 windows
   * - Rebuild
     - one ``make signoff`` within 6 h and 40 GB
     - 3 h 25 min, 24.9 GB at most
   * - Models against flat timing
     - within 4 ps at every port group
     - within 2.9 ps at SS and 0.6 ps at FF

Each clock's insertion delay and each model's difference from flat timing
are given in the Comber-DWU Integration Notes, sections 3 and 7.

4 Not checked
=============

The following was not checked, or was checked only in part, in run R16 and
the views built from it.

* DRC ran on 111 of the die's 551 windows, as the sign-off command chose
  them.
* The SRAM macros have typical-only timing views, so every path through a
  macro is an estimate, and their power is assumed. The worst hold path at
  FF ends at an SRAM input.
* The ``views`` own check of R16 built the views as of 212c48f. The views of
  the release were built again from R16's database at the release commit,
  with the models' port arcs set to flat timing.
* The models' clock-to-output tables are matched to flat timing at 4 fF
  only, and which output paths pass an SRAM was not checked.
* The workload meets 0.80 pixels a cycle only with two probe samples a block
  (``MODE.TWO_PROBES = 1``, the reset value). With one it measured 0.793.
* The LEF abstract carries no antenna data, and the GDS holds the SRAM
  macros as empty cells.
