==============================
Comber-DWU Integration Notes
==============================

1 Block
=======

``comber_dwu`` is a hard macro for ASAP7, one per chip, placed with its south
edge against the image fabric router. It reads two fisheye frames over an
AXI4 read port, writes the equirectangular frame on a pixel stream, and is
configured over AHB-Lite. Its function, registers and ports are given in the
Comber-DWU Specification and the Comber-DWU Interface Specification, and its
outline and pins in the Comber-DWU Floorplan.

2 Clocks
========

The block has two clock pins, listed in the following table. They are
asynchronous to each other, and the block handles each crossing between them
inside.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Pin
     - Functional
     - Scan shift
     - Serves
   * - ``core_clk``
     - 909 ps (1.1 GHz)
     - 10 ns
     - AXI4 read port, pixel stream, the whole datapath
   * - ``fab_clk``
     - 2.5 ns (400 MHz)
     - 10 ns
     - AHB-Lite slave, registers, ``irq``

Both pins are on the north edge. The block's own tree balances core_clk to
within 80 ps at its registers and macros. Port timing counts from the mean
arrival of each clock at the block's registers. The Liberty view is to give
every port's timing from the clock pin, with the block's insertion delay
included.
The chip must clock the router's AXI and stream ports so that their registers
see core_clk at the same time as the block's port registers, within the
budgets of section 4.

3 Resets
========

``core_rst_n`` resets the core_clk domain and is also the ARESETn of the
router's AXI port that faces the block. The router and the block then forget
outstanding bursts together. ``fab_rst_n`` is the AHB HRESETn of the block's
slave. Both are active low and may be asserted at any time, with or without a
clock. The rules for the chip are:

* Each reset is held low for at least 16 fab_clk cycles (40 ns), with both
  clocks running throughout.
* ``core_rst_n`` may be released at any time. The block releases its logic
  through its own synchronizer.
* ``fab_rst_n`` must be released on a rising edge of fab_clk, as HRESETn is,
  and arrive within the AHB input budget. It feeds synchronous logic of the
  AHB slave directly, and the first transfer after the release is taken.
* The resets may be asserted and released in any order, alone or together.

A power-on sequence asserts both resets, starts both clocks, holds the resets
for the minimum length and releases them. After a reset of ``core_rst_n``
alone, software reads ``STATUS.CORE_IN_RESET`` low before it writes ``START``
again, since a frame in progress is abandoned and raises no interrupt. After
``fab_rst_n`` alone, the registers hold their reset values and software
programs the block again. A frame in progress finishes, but its interrupt is
lost if it ends during the reset.

In test mode (``test_mode`` high) both reset pins reach the flops directly,
without the synchronizers.

4 Port timing
=============

The following table gives the budget outside the block for each port group,
counted from the mean arrival of the group's clock at the block's registers.
An input arrives at the pin at most this long after the clock edge, and an
output must reach the outside register within this time before the next edge.
The block uses the rest of the period.

.. list-table::
   :header-rows: 1
   :widths: 24 14 16 16 30

   * - Ports
     - Clock
     - Period
     - Outside
     - Block
   * - ``axi_*``
     - core_clk
     - 909 ps
     - 455 ps
     - 454 ps, less uncertainty
   * - ``px_*``
     - core_clk
     - 909 ps
     - 364 ps
     - 545 ps, less uncertainty
   * - ``ahb_*``, ``irq``
     - fab_clk
     - 2.5 ns
     - 1.1 ns
     - 1.4 ns, less uncertainty
   * - ``fab_rst_n`` (release)
     - fab_clk
     - 2.5 ns
     - 1.1 ns
     - 1.4 ns, less uncertainty
   * - ``scan_in``, ``scan_out`` (shift)
     - both
     - 10 ns
     - 5 ns
     - 5 ns, less uncertainty

The AXI budget is the larger because memory lies beyond the router, while
the pixel stream ends on a registered router port. Each input is timed as
driven by a ``BUFx2_ASAP7_75t_R`` and each output as loading 4 fF. The
minimum input and output delay is 0 ps. An input must therefore hold until the
clock edge has reached the block's registers. Each port has a buffer next to
its pin.

``core_rst_n`` has no budget of its own. It may change at any time, and the
block bounds each path from it to one core_clk period inside. ``scan_en`` and
``test_mode`` are static in each mode.

5 South pins
============

The south pins abut the router's port in its order: the AR channel, then the
R channel, then the pixel stream, west to east, each bus with its least
significant bit first. The Comber-DWU Floorplan, section 3.1, lists the 224
pins in order. They lie on M5 at a pitch of 0.48 um, from x = 87.04 to
194.08 um on the south edge of the 281.07 x 187.38 um die, between the two
groups of tile macros. The
router's port must use the same order and pitch, to let the wires between
the two run straight north to south.

6 Power
=======

The block has two supply nets, VDD and VSS, with pins on M9 along the vertical
straps of its mesh. The chip grid connects to all M9 pins. The block's static
IR drop, measured from its M9 pins at the workload's power, is at most 3% per
rail. The chip's grid adds its own drop up to those pins, and the two add up.
The chip budget must therefore leave the block its 3%. For a chip budget of
5%, for example, the chip grid may drop at most 2% up to the block's pins.

The power used for the block's figure assumes 3 mW for each tile macro and
1 mW for each gain macro, on top of the standard cells' power from the
sustained workload.

7 Scan
======

The scan ports are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Port
     - Dir
     - Use
   * - ``scan_en``
     - in
     - shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - high for all scan patterns, bypasses the reset synchronizers
   * - ``scan_in[15:0]``
     - in
     - chain inputs
   * - ``scan_out[15:0]``
     - out
     - chain outputs

Chains 0 to 14 are clocked by core_clk and chain 15 by fab_clk, and no chain
crosses a clock. Shift runs at 100 MHz on both clocks with ``scan_en`` and
``test_mode`` high. The chains are stitched by location after global
placement, 1,070 or 1,071 flops on each core_clk chain and about 2,373 on the
fab_clk chain, which therefore sets the shift length. The kit's scan flop has
only an inverted output, so every stage inverts: a bit reaches
``scan_out[i]`` after N shifts, inverted when the chain length N is odd. The
chain order is written by the flow to ``scan_chains.txt`` in its reports. The
synchronizer flops are on no chain. Each ``scan_in`` pin drives a BUFx2 just
inside the core, as every other input does, and each ``scan_out`` pin is
driven by a BUFx2.

8 Hand-off
==========

The hand-off views are built from the final routed database by ``make
views`` into ``build/flow/views``, as listed in the following table. The
Liberty models are written by ``scripts/write_views.tcl`` with the port
drivers removed, so that the integrator's own drivers are not counted twice,
and with the clock source latency at zero.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Contents
   * - GDS
     - layout of the block, kit cells as instances
   * - LEF
     - abstract with the outline, signal pins on M5, power pins on M9 and
       routing blockages up to M9
   * - Liberty
     - timing model at SS (0.63 V, 100 C) and FF, each written in a session
       of its own
   * - Netlist
     - final Verilog netlist with scan stitched
   * - SPEF
     - parasitics extracted from the final layout by the flow's extractor
       (the kit has one set of extraction rules)
   * - SDC
     - constraints of the ``func`` and ``shift`` modes

The kit offers the SRAM macros only as abstracts with a typical-corner
Liberty view. The figures that rest on them are estimates: timing through
the macros at SS and FF (taken from the typical view with a 10% derate), the
macro power (3 mW and 1 mW per macro, assumed), and the static IR drop that
follows from it.
