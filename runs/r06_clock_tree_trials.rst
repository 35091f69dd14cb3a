=====================================================================
R06: Clock tree trials on the placed database
=====================================================================

1 Run
=====

The first ``make cts`` on the R05 placement, with the SRAM clock pins taken
off the clock before the tree (``flow/pre_cts.tcl``) and hung on the register
tree after it (``flow/post_cts.tcl``), then four scratch trials of the tree
builder's settings on the same placement, 4 threads each. Each trial was
measured with ``scripts/clock_skew.tcl`` on placement parasitics, clock wires
estimated on M5. The skew figure is the spread of the core_clk arrival over
all 16,219 register clock pins, each arrival taken midway between its early
and late value.

2 First tree
============

The tree builder put the 88 clock gates on a macro tree of their own, apart
from the 5,728 ungated flops (``CTS-0011 Clock net "core_clk" for macros has
88 sinks``). The gates' own arrivals spread from 302 to 466 ps at SS, so the
gated branches ended between 407 and 570 ps. The first SRAM hook joined each
SRAM to the nearest leaf net, which for the west gain macro was a driver
64.5 um away: the macro clock arrived 53.6 ps after its leaf buffer with a
slew of 126 ps, and the gain read path to ``u_photo.u_exposure.new_word``
lost 91 ps.

.. code-block:: text

   clock_skew: 16219 sinks of core_clk
   slow   earliest   401.7 ps  u_photo.u_corrector.info4[1]$_DFF_P_/CLK
   slow   latest     534.7 ps  u_tile.u_buf.g_bank[0].u_even.g_entry[3].data[20]$_DFF_P_/CLK
   slow   spread     133.0 ps  (limit 80 ps)

Two faults outside the tree showed in the same session. The clock ports'
outside drivers (BUFx2) drove the wire to the root buffer in the middle of
the die, 109 to 129 ps with a slew of 244 ps. The reset input carried the
mean register arrival through its reference pin, so the path from
``core_rst_n`` to ``axi_arvalid`` appeared to start 516 ps late and missed its
maximum delay by 480 ps.

3 Trials
========

The trials are given in the following table. Every trial kept
``-sink_clustering_enable -repair_clock_nets`` and the LVT buffer list.

.. list-table::
   :header-rows: 1

   * - Trial
     - Added settings
     - Spread SS (ps)
     - Spread FF (ps)
     - Latest SS (ps)
   * - first tree
     - none
     - 133.0
     - 82.8
     - 534.7
   * - e1
     - ``-balance_levels``
     - 133.0
     - 82.8
     - 534.7
   * - e2
     - e1 and gate clusters of 10 within 100 um
     - 120.3
     - 69.1
     - 437.1
   * - e3
     - e1 and leaf clusters of 30 within 60 um
     - 94.1
     - 62.5
     - 513.7
   * - e4
     - e2 and e3
     - 90.7
     - 50.1
     - 431.2

Level balancing changed nothing, since the gated branches already had equal
depth. Wider gate clusters shortened the macro tree, and larger leaf clusters
evened out the leaves, so e4 went into ``flow/config.mk`` as ``CTS_ARGS``.

4 Fixes
=======

- ``flow/post_cts.tcl`` puts a BUFx12 at each clock pin and moves the port
  net's loads to it, and gives each SRAM a leaf buffer of its own beside its
  clock pin, fed by the net that feeds the nearest leaf buffer.
- ``core_rst_n`` gets its input delay without a reference pin in both modes'
  constraints, so that only its maximum delay of one period binds.

On the e4 tree with these edits, before repair, the worst setup slack at SS
is -74.3 ps (the exposure step adder behind a gain macro read, then the
sampler's first stage at -62 ps), TNS -5,962 ps, and the worst hold slack
-69.0 ps. ``core_rst_n`` to ``axi_arvalid`` meets with 35.8 ps.

5 Not checked
=============

The spread of 91 ps is still over the 80 ps of the specification. The trials
ran on placement estimates only, and the figure after routing is in the next
record.
