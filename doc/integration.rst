==============================
Comber-DWU Integration Notes
==============================

1 Block
=======

``comber_dwu`` is a hard macro for ASAP7, one per chip, placed with its south
edge against the image fabric router. It reads two fisheye frames over an
AXI4 read port, writes the equirectangular frame on a pixel stream, and is
configured over AHB-Lite. Its function, registers and ports are given in the
Comber-DWU Specification and the Comber-DWU Interface Specification, and the
reasons for its outline, pins and grid in the Comber-DWU Floorplan.

The main figures are listed in the following table with the run that made
each. Figures that rest on the SRAMs' typical-only views are marked as
estimates.

.. list-table::
   :header-rows: 1
   :widths: 36 30 14 20

   * - Figure
     - Value
     - Run
     - Note
   * - Throughput, sustained workload
     - 0.8524 pixels a cycle
     - R24
     - testbench
   * - Latency, ray to pixel
     - 58 core_clk cycles
     - R24
     - testbench
   * - Setup slack at SS, 909 ps
     - +20.6 ps
     - R24
     - estimate
   * - Hold slack at FF
     - +10.3 ps
     - R24
     - estimate
   * - Power at TT, workload
     - 104.8 mW
     - R24
     - estimate
   * - Static IR drop
     - 1.43% VDD, 1.54% VSS
     - R24
     - estimate
   * - Cells
     - 166,711
     - R24
     -

Run R24 is the sign-off run of release 1.3 (Comber-DWU Release 1.3): one
uninterrupted ``make signoff`` from an empty build folder of commit
9ab1101, which ended ``SIGNOFF PASS``. The figures of this section and of
sections 3, 5 to 8 are its own, and the views of section 9 are built from
its database. Its final DEF, netlist and SPEF equal those of run R23,
release 1.2's sign-off run, line for line apart from their dates.

2 Outline and pins
==================

2.1 Outline
-----------

The die is 281.07 x 187.38 um, with the long edge south. The core is set
2.16 um inside each die edge (276.75 x 183.06 um), so no standard cell of the
block lies within 2.16 um of its outline. The origin is the south-west
corner. The chip places the block unrotated and unmirrored, so that its
south pins face the router's port in order.

2.2 South edge
--------------

The south pins abut the router's port in its order: the AXI read address
channel, then the read data channel, then the pixel stream, west to east,
each bus with its least significant bit first. The 224 pins lie on M5 at a
pitch of 0.48 um, each 0.024 x 0.48 um on the die edge. Their positions are
given in the following table as pin centres, from the pin script's spacing
rule. The LEF view gives the drawn shapes.

.. list-table::
   :header-rows: 1
   :widths: 30 10 20 20 20

   * - Port
     - Pins
     - First x (um)
     - Last x (um)
     - Group
   * - ``axi_arvalid``
     - 1
     - 87.04
     -
     - AR channel
   * - ``axi_arready``
     - 1
     - 87.52
     -
     -
   * - ``axi_araddr[0:39]``
     - 40
     - 88.00
     - 106.72
     -
   * - ``axi_arlen[0:7]``
     - 8
     - 107.20
     - 110.56
     -
   * - ``axi_arsize[0:2]``
     - 3
     - 111.04
     - 112.00
     -
   * - ``axi_arburst[0:1]``
     - 2
     - 112.48
     - 112.96
     -
   * - ``axi_rvalid``
     - 1
     - 113.44
     -
     - R channel
   * - ``axi_rready``
     - 1
     - 113.92
     -
     -
   * - ``axi_rdata[0:127]``
     - 128
     - 114.40
     - 175.36
     -
   * - ``axi_rresp[0:1]``
     - 2
     - 175.84
     - 176.32
     -
   * - ``axi_rlast``
     - 1
     - 176.80
     -
     -
   * - ``px_data[0:31]``
     - 32
     - 177.28
     - 192.16
     - Pixel stream
   * - ``px_valid``
     - 1
     - 192.64
     -
     -
   * - ``px_ready``
     - 1
     - 193.12
     -
     -
   * - ``px_sof``
     - 1
     - 193.60
     -
     -
   * - ``px_eof``
     - 1
     - 194.08
     -
     -

The pin field lies between the two groups of tile macros, which fill the
south edge from x = 2.16 to 85.04 um and from 196.03 to 278.91 um. The
router's port must use the same order and pitch, so that the wires between
the two run straight north to south. Some of these pins carry constants
(``axi_araddr[5:0]``, ``axi_arlen``, ``axi_arsize``, ``axi_arburst``,
``px_data[31:30]``) or are not read (the top two bits of each 32-bit word of
``axi_rdata``). They are connected like the others.

2.3 North edge
--------------

The north edge carries 126 pins on M5 at a pitch of 1.296 um, in the order
of the following table, west to east. The west and east edges carry no pins.

.. list-table::
   :header-rows: 1
   :widths: 34 10 20 20

   * - Port
     - Pins
     - First x (um)
     - Last x (um)
   * - ``ahb_hsel``
     - 1
     - 59.53
     -
   * - ``ahb_haddr[0:12]``
     - 13
     - 60.83
     - 76.38
   * - ``ahb_htrans[0:1]``
     - 2
     - 77.67
     - 78.97
   * - ``ahb_hwrite``
     - 1
     - 80.27
     -
   * - ``ahb_hsize[0:2]``
     - 3
     - 81.56
     - 84.15
   * - ``ahb_hwdata[0:31]``
     - 32
     - 85.45
     - 125.63
   * - ``ahb_hready``
     - 1
     - 126.92
     -
   * - ``ahb_hreadyout``
     - 1
     - 128.22
     -
   * - ``ahb_hresp``
     - 1
     - 129.51
     -
   * - ``ahb_hrdata[0:31]``
     - 32
     - 130.81
     - 170.99
   * - ``irq``
     - 1
     - 172.28
     -
   * - ``core_clk``
     - 1
     - 173.58
     -
   * - ``fab_clk``
     - 1
     - 174.87
     -
   * - ``core_rst_n``
     - 1
     - 176.17
     -
   * - ``fab_rst_n``
     - 1
     - 177.47
     -
   * - ``scan_en``
     - 1
     - 178.76
     -
   * - ``test_mode``
     - 1
     - 180.06
     -
   * - ``scan_in[0:15]``
     - 16
     - 181.35
     - 200.79
   * - ``scan_out[0:15]``
     - 16
     - 202.09
     - 221.53

Every data input drives a BUFx2 next to its pin, and every output is driven
by one. Each clock pin drives a BUFx12, so that the chip's driver sees only
the pin's own wire and that buffer.

2.4 Keep-outs
-------------

The LEF abstract blocks every layer that the block uses, M1 to M9, over the
whole outline. The chip therefore routes no signal over the block and places
no cell inside its outline. Signal pins are reached from outside the die
edge on M5. The supply pins are the block's M9 straps (section 6), which the
chip grid lands on from above. Inside the block, the tile macros carry a
halo of 1.08 um and soft blockages keep logic out of the mouths of their
channels. Neither reaches the outline.

3 Clocks
========

The block has two clock pins, listed in the following table. They are
asynchronous to each other, and every path between them passes a
synchronizer or a held handshake inside the block.

.. list-table::
   :header-rows: 1
   :widths: 14 18 14 54

   * - Pin
     - Functional
     - Shift
     - Serves
   * - ``core_clk``
     - 909 ps (1.1 GHz)
     - 10 ns
     - AXI4 read port, pixel stream, the whole datapath
   * - ``fab_clk``
     - 2.5 ns (400 MHz)
     - 10 ns
     - AHB-Lite slave, registers, ``irq``

The port budgets count from the mean arrival of each clock at the block's
registers, not from the clock pin. The chip must therefore clock the
router's AXI and stream registers, and the AHB master's, later than the
block's clock pin by the block's insertion delay, within the budgets of
section 3.2. The insertion delay is the arrival, from the clock pin driven
by the SDC's ``BUFx2_ASAP7_75t_R``, at the register that the port delays
count from (the one nearest the mean). ``make compare-views`` writes it to
``build/flow/compare_views/clock_reference_CORNER.csv``, and it is given for
each clock in the following table, from run R24.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Clock
     - Insertion at SS, early and late
     - Insertion at FF, early and late
   * - ``core_clk``
     - 324.4 and 374.9 ps
     - 193.1 and 221.7 ps
   * - ``fab_clk``
     - 184.8 and 213.3 ps
     - 106.3 and 121.8 ps

The skew within core_clk is the spread of the rising arrival over every
register and SRAM clock pin, each arrival taken midway between its early and
late value. It was 66.2 ps at SS and 51.1 ps at FF in run R24, against 80 ps
allowed. The sign-off clocks check holds the registers on port paths near
the mean arrival at every corner, and it passed in run R24 (port skew
18.1 ps). The Liberty
models carry each clock's insertion delay inside their arcs, so a chip timed
on them needs no latency of its own for the block.

Inside the block, the paths from the registers of the START acknowledge and
the two busy levels to their synchronizers carry a bound of their own in the
functional constraints, 300 ps without clock latency, on which the order of
the ``STATUS`` bits rests (Comber-DWU Specification, section 10.2). The
bound's budget also counts 80 ps of spread within fab_clk, which was 8.6 ps
at SS and 8.1 ps at FF in run R24, and the three paths took at most 95.7 ps
at SS. A chip that times the block flat must keep that line of the block's
SDC.

3.1 Modes
---------

In the functional mode ``scan_en`` and ``test_mode`` are low. In shift mode
both are high and both clocks run at 100 MHz. The SDC of each mode is among
the views (section 9).

3.2 Port budgets
----------------

The following table gives the budget outside the block for each port group,
counted from the mean arrival of the group's clock at the block's registers.
An input arrives at the pin at most this long after the clock edge, and an
output must reach the outside register within this time before the next
edge. The block uses the rest of the period. Each input is timed as driven
by a ``BUFx2_ASAP7_75t_R`` and each output as loading 4 fF. The minimum
input and output delay is 0 ps, so an input must hold until the clock edge
has reached the block's registers.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 30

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
   * - ``ahb_*``, ``irq``, ``fab_rst_n``
     - fab_clk
     - 2.5 ns
     - 1.1 ns
     - 1.4 ns, less uncertainty
   * - ``scan_in[14:0]``, ``scan_out[14:0]`` (functional)
     - core_clk
     - 909 ps
     - 455 ps
     - 454 ps, less uncertainty
   * - ``scan_in[15]``, ``scan_out[15]`` (functional)
     - fab_clk
     - 2.5 ns
     - 1.25 ns
     - 1.25 ns, less uncertainty
   * - ``scan_in``, ``scan_out`` (shift)
     - both
     - 10 ns
     - 5 ns
     - 5 ns, less uncertainty

The uncertainty is 27 ps for setup and 8 ps for hold. ``core_rst_n`` has no
budget of its own. It may change at any time, and every path from it inside
the block is bounded to one core_clk period. ``scan_en`` and ``test_mode``
are static in each mode.

4 Resets
========

``core_rst_n`` resets the core_clk domain and is also the ARESETn of the
router's AXI port that faces the block, so that the router and the block
forget outstanding bursts together. ``fab_rst_n`` is the AHB HRESETn of the
block's slave. Both are active low and may be asserted at any time, with or
without a clock. The minimum length and release of each reset are given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - Reset
     - Minimum length
     - Release
   * - ``core_rst_n``
     - 16 fab_clk cycles (40 ns), both clocks running
     - at any time. The core leaves reset two core_clk edges after the pin
       rises, through its synchronizer.
   * - ``fab_rst_n``
     - 16 fab_clk cycles (40 ns), both clocks running
     - on a rising edge of fab_clk, within the AHB input budget. The first
       AHB transfer after the release is taken.

The length covers the longest chain of handshakes between the domains that a
reset must return to idle, 13.6 ns, nearly three times over (Comber-DWU
Specification, section 3.2). The resets may be asserted and released in any
order, alone or together.

A power-on sequence asserts both resets, starts both clocks, holds the resets
for at least 40 ns and releases them. While ``core_rst_n`` is low,
``axi_arvalid``, ``axi_rready`` and ``px_valid`` are low from the moment it
falls, with or without a clock, and AHB accesses that need the core end with
an ERROR response. After a reset of ``core_rst_n`` alone, software reads
``STATUS.CORE_IN_RESET`` low before it writes ``START`` again, since a frame
in progress is abandoned and raises no interrupt. A frame whose last pixel
was accepted before the reset, and an AXI error beat taken before it, are
still reported. After ``fab_rst_n`` alone,
the registers hold their reset values and software programs the block again.
A frame in progress then finishes, but its interrupt is lost if it ends
during the reset.

In test mode (``test_mode`` high) both reset pins reach the flops directly,
without the synchronizers, and the tester controls them in capture.

5 Scan
======

The block is full scan with 16 chains, built per clock domain so that no
chain needs a lockup latch. Its scan ports are listed in the following
table.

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

The chains of run R24 are given in the following table. They are stitched
by location after global placement, and the core_clk flops are shared
evenly among chains 0 to 14. The chain order is written by the flow to
``scan_chains.txt`` in its reports. The synchronizer flops are on no chain.

.. list-table::
   :header-rows: 1
   :widths: 20 16 32 32

   * - Chains
     - Clock
     - Flops
     - Length
   * - 0 to 14
     - core_clk
     - 16,200
     - 1,080 each
   * - 15
     - fab_clk
     - 2,373
     - 2,373
   * - all
     -
     - 18,573
     -

Shift runs at 100 MHz on both clocks, with ``scan_en`` and ``test_mode``
high. The fab_clk chain sets the shift length, 2,373 cycles (23.7 us) for a
load. The tester's budget is 5 ns on each scan input and output in shift
mode, counted as in section 3.2. The kit's scan flop has only an inverted
output, so every stage inverts, and a bit reaches ``scan_out[i]`` after N
shifts, inverted when the chain length N is odd. A pattern shifted through
every chain of the run R24 netlist came out intact.

6 Power
=======

The block has two supply nets, VDD and VSS. Their pins are the block's M9
straps, which run north to south over the core, 1.6 um wide, alternating
between the nets 1.6 um apart, each net repeating every 10.8 um. M9 is the
kit's top routing layer, so the chip grid lands on the straps from the Pad
layer through V9, or continues them on M9. The chip grid should reach every
strap.

The block's static IR drop is measured from its M9 pins, each held at the
supply along its whole length, so the drop assumed at the pins is zero. The
limit is 3% per rail at TT (21 mV at 0.70 V). Run R24 measured 1.43% on VDD
and 1.54% on VSS, at the workload's power of 104.8 mW with 3 mW for each tile
macro and 1 mW for each gain macro assumed. Both figures are estimates,
because the macro power is assumed. The chip's own drop up to the pins comes
on top, so the chip budget must leave the block its 3%. For a chip budget of
5%, for example, the chip grid may drop at most 2% up to the block's pins.

7 Liberty models against flat timing
====================================

Each corner has two models, ``comber_dwu_CORNER.lib`` for setup and
``comber_dwu_CORNER_min.lib`` for hold. A chip reads the first with
``read_liberty -max`` and the second with ``-min``. They differ only in the
clock-to-output arcs, which give the latest path in the first and the
earliest in the second. The setup and hold constraints at the inputs are
the same in both.

The models are built in three sessions a corner (``make views``,
``scripts/write_views.tcl``). The first records the input slews that the
SDC's drivers give, and the second writes the model with OpenSTA's
``write_timing_model`` at those slews. That command leaves the SDC's
derates out of the setup and hold constraints, and writes one
clock-to-output arc for each output, from the latest path. On run R11's
views the models therefore read 7.6 to 39.3 ps more slack than flat timing
at the input groups and up to 134.7 ps more hold at the outputs. The third
session times the block flat at zero port delay and without uncertainty,
and sets the arcs from that timing as follows.

* Each setup and hold constraint takes its flat value with the SDC's
  derates, because a chip derates no constraint.
* Each clock-to-output table is shifted so that at the SDC's load of 4 fF
  it gives the flat arrival without derates, the latest in the setup model
  and the earliest in the hold model. A chip derates these arcs itself.
  The slope over load stays as ``write_timing_model`` wrote it.
* ``scan_en`` has constraints against both clocks, and each is timed with
  only that clock's delay at the port.

``make compare-views`` times each pair of models in a wrapper under the
functional SDC and compares it with flat timing of the final netlist and
SPEF, at SS and at FF, each in a session of its own. Both use the same
clocks, port delays, drivers and loads. The port delays of the SDC count
from a register inside the block, so that register's early and late arrival
from the flat run is added to the delays that the model is timed with. The
reset's maximum delay ignores clock latency, and with it the arrival that
was added to an output's delay, so each path from ``core_rst_n`` to such an
output gets its own maximum delay, shortened by that arrival. The worst
slack of each port group is compared, and the check fails where a group has
no path in either view or the model differs from flat timing by more than
4 ps.

The following table gives the flat slack of each group in ps, with the
model's difference in parentheses, from the views of run R24's database.
A positive difference means that the model reads more slack. Every group
agrees within 3.7 ps at SS and 2.8 ps at FF. The models as
``write_timing_model`` wrote them failed the same check on R15's database,
by up to 415 ps at the reset's setup and 133 ps at the AXI outputs' hold
(run record R15 views).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Ports
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``axi_*`` inputs
     - 75.6 (+0.9)
     - 44.4 (+0.3)
     - 242.6 (+0.4)
     - 13.3 (+0.1)
   * - ``px_ready``
     - 112.4 (+0.8)
     - 41.3 (+0.5)
     - 300.3 (+0.2)
     - 13.6 (+0.3)
   * - ``ahb_*`` inputs
     - 698.8 (+0.9)
     - 44.2 (+0.4)
     - 937.7 (+0.4)
     - 15.9 (+0.2)
   * - ``core_rst_n``, ``fab_rst_n``
     - 101.1 (-3.6)
     - 42.8 (+0.4)
     - 250.1 (-2.8)
     - 17.1 (+0.1)
   * - ``scan_in``, ``scan_en``
     - 79.1 (+0.9)
     - 37.7 (+0.3)
     - 298.5 (+0.4)
     - 16.6 (+0.1)
   * - ``axi_*`` outputs
     - 100.6 (-3.1)
     - 135.0 (+0.7)
     - 233.8 (-0.4)
     - 63.4 (+0.2)
   * - ``px_*`` outputs
     - 184.6 (-0.9)
     - 105.9 (+0.5)
     - 329.8 (+1.0)
     - 55.1 (+0.2)
   * - ``ahb_*`` outputs
     - 414.4 (+0.2)
     - 122.5 (+0.4)
     - 842.2 (+0.2)
     - 60.6 (-0.2)
   * - ``irq``
     - 1247.1 (+0.3)
     - 99.1 (+0.7)
     - 1308.6 (+0.2)
     - 48.0 (+0.1)
   * - ``scan_out``
     - 156.0 (+0.2)
     - 108.5 (+0.7)
     - 277.8 (+0.2)
     - 49.9 (+0.2)

The models have the following limits.

* The arcs are scalar in the input slew. A chip clock edge sharper or
  slower than the SDC driver's moves every arc of that clock.
* The clock-to-output tables are matched at 4 fF only.
* The constraint from ``core_rst_n`` is written under the SDC's maximum
  delay, which ignores clock latency. It holds only where the chip bounds
  that path in the same way. Its combinational arcs to the valid outputs
  are ``write_timing_model``'s, from the latest path, in both models.
* A chip that derates the clock-to-output arcs derates the block's clock
  and data path with one factor, while flat timing derates the SRAM arcs
  by 10%. An output path through an SRAM would read differently. Which
  output paths pass an SRAM was not checked.

8 Hold margin handed off
========================

The block is handed off with at least 10 ps of hold slack at FF, and at SS,
beyond the SDC's 8 ps of hold uncertainty, on every path inside it and at
every port. The uncertainty stays in the chip's own SDC and is no part of the
margin. The margin covers what a chip can lose that the block's own sign-off
does not see, as derived below.

* Flat timing at the chip. Timed flat, the block's boundary nets are
  extracted next to the chip's wires, its clock pin is driven by the chip's
  tree with its own slew, and the chip's derates act on the clock path to
  the block's pin and to the router's registers, which share only the
  chip's part of the tree. The sign-off command's notes on timing closure
  for this kit report hold inside a block 4 to 6 ps worse when timed flat at
  its top than alone. The margin keeps 6 ps for it.
* The model at the ports. A chip that times the block on its Liberty model
  at the ports takes the model's error on top of the first term, since the
  port paths also see the chip's context. ``make compare-views`` fails where
  the model differs from flat timing by more than 4 ps, which is the rest
  of the margin.

The margin is therefore 6 + 4 = 10 ps. Paths inside the block need only the
first term, so they have 4 ps to spare. On the views of run R24's database
every port group of the models agrees with flat timing within 3.7 ps
(section 7), so a chip may time the block's ports on its models.

Run R15 reached +5.7 ps of hold slack at FF, short of the margin. The
closure-edit stage had repaired hold to 12.0 ps on the resizer's own
estimate, which times the nets beside its edits on placement estimates, and
sign-off found the scan path from ``u_ray_gen.ray_y_6[3]`` to
``u_ray_gen.sin_lon[13]`` at +5.7 ps, with no buffer on it. From commit
212c48f the stage reads the extraction again after the resizer, buffers
each endpoint still under its aim of 14 ps, and keeps 4 ps of the aim for
the reroute that follows. Run R24 reached +10.3 ps at FF, on a scan path
between two flops of the tile directory. Removal at FF was +17.1 ps and
the worst output hold +48.0 ps, so the margin holds at every port too.

9 Views
=======

``make views`` builds the hand-off views from the final routed database into
``build/flow/views``, as listed in the following table. None is committed.
The Liberty models are written one corner a session, because with several
corners loaded the fast model takes the slow corner's clock-to-output.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - View
     - Use
     - Caveats
   * - ``comber_dwu.gds``
     - layout for the chip's stream-out
     - The kit has no layout for the SRAM macros, so the GDS holds each as
       an empty cell of its name, to be replaced at the chip.
   * - ``comber_dwu.lef``
     - placement and routing of the chip
     - Abstract with the outline, signal pins on M5, supply pins on M9 and
       obstructions over M1 to M9. It has no antenna data, so the chip must
       check antennas on the nets into the block in its own GDS.
   * - ``comber_dwu_slow.lib``, ``comber_dwu_fast.lib``
     - chip setup timing at SS (0.63 V, 100 C) and FF, read with
       ``read_liberty -max``
     - Written from the functional SDC without its drivers and loads, with
       the clock source latency at zero and ``scan_en`` left free, so they
       carry shift paths too and the chip sets ``scan_en`` by case
       analysis. Port arcs are set to flat timing (section 7, which gives
       their limits). Arcs through an SRAM are estimates.
   * - ``comber_dwu_slow_min.lib``, ``comber_dwu_fast_min.lib``
     - chip hold timing at SS and FF, read with ``read_liberty -min``
     - As the setup models, with each clock-to-output arc from the earliest
       path.
   * - ``comber_dwu.v``
     - simulation, equivalence and flat timing
     - Final netlist with scan stitched and physical-only cells removed.
       The SRAMs need the project's overwrite models, since the kit's models
       OR each write into the stored word.
   * - ``comber_dwu.spef``
     - flat timing at the chip
     - Extracted from the final layout by the flow's extractor. The kit has
       one set of extraction rules, so the same file serves both corners.
   * - ``comber_dwu_func.sdc``, ``comber_dwu_shift.sdc``
     - timing the block alone, or flat at the chip
     - They source the sign-off command's ``sdc.tcl`` for
       ``at_mean_arrival``, which picks the register that the port delays
       count from. Without the command, that register's clock pin goes into
       ``-reference_pin`` by name. ``make compare-views`` writes the
       functional constraints with the names filled in
       (``build/flow/compare_views/flat_CORNER.sdc``).

The SRAM macros have only typical-corner abstracts with a typical Liberty
view. Every figure that rests on them is an estimate: timing through the
macros at SS and FF (taken from the typical view with a 10% derate), the
macro power (3 mW and 1 mW a macro, assumed), and the static IR drop that
follows from it.

10 ECO 1
========

ECO 1 (Comber-DWU ECO 1) makes a ``CTRL`` write with ``START`` set end with an
ERROR response while either camera's ``SIZE`` holds a zero width or height
(Comber-DWU Interface Specification, sections 3.2 and 4.4). Software that
programs legal sizes sees no difference. The ID register is unchanged.

The ECO changes no port, pin, outline, supply or clock. It adds 23 cells and
removes 8 on the fab_clk side of the register file, in the core near the
AHB slave, with every other cell in its place, so the LEF is the release's
and the chip needs no new floorplan. ``make eco1-views`` builds the views
of the ECO's database into ``build/flow/views_eco1`` and compares its
Liberty models with flat timing into ``build/flow/compare_views_eco1``, as
section 7 describes for the release.

ECO 1 is released as release 1.1 (Comber-DWU Release 1.1), built in run
R19. Its views are built by ``make eco1-views`` from the ECO's final
database and have the names of release 1.0's. The LEF and the functional
SDC are the same files as release 1.0's. The ECO's figures that the chip
reads are given in the following table beside release 1.0's. R19 gave the
same databases as R18, so the figures are those of both runs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (R18 and R19)
     - Release 1.0
     - Release 1.1
   * - Setup slack at SS, 909 ps
     - +15.1 ps
     - +15.1 ps
   * - Hold slack at FF
     - +11.5 ps
     - +11.5 ps
   * - Hold slack at TT
     - +20.7 ps
     - +20.7 ps
   * - Hold slack at SS
     - +29.2 ps
     - +29.2 ps
   * - Power at TT, workload
     - 104.62 mW
     - 104.62 mW
   * - Static IR drop, worst rail
     - 1.56%
     - 1.56%
   * - Placed cells
     - 166,724
     - 166,739
   * - Cell area
     - 22,480 um2
     - 22,482 um2
   * - Wire length
     - 733,286 um
     - 733,657 um
   * - Vias
     - 1,496,238
     - 1,496,762
   * - Mutants killed, all and control
     - 96.7% and 95.0%
     - 100.0% and 95.0%
   * - Lines and branches covered
     - 97.8% and 96.7%
     - 98.0% and 96.9%

The ECO's cells sit on fab_clk paths with at least 530 ps of setup slack at
SS after the edit, so the insertion delays of section 3 and the port
budgets of section 3.2 hold for the ECO as they stand, and the hold margin
handed off stays 10 ps.

11 Release 1.2
==============

Release 1.2 (Comber-DWU Release 1.2) is a new layout of the block from
sources that keep a frame done or AXI error raised just before a core reset,
and that never show ``FRAME_BUSY`` and ``EXPOSURE_BUSY`` clear together
while a frame or its exposure rewrite runs. It holds ECO 1's size check in
its RTL. The outline, pins, macro places, power grid and constraints are
those of release 1.0, and the LEF's 352 pins equal those of run R22, which
was built by the same pin script. The chip therefore needs no new
floorplan, but every view is a new file.

12 Release 1.3
==============

Release 1.3 (Comber-DWU Release 1.3) adds one constraint to the functional
SDC, the 300 ps bound on the three status crossing paths of section 3, so
that ``FRAME_BUSY`` and ``EXPOSURE_BUSY`` keep their order in every layout
that meets the constraints. The RTL, outline, pins, macro places and power
grid are release 1.2's, and run R24 built a layout whose DEF, netlist and
SPEF equal release 1.2's. The chip needs the new ``comber_dwu_func.sdc``
only. The figures of sections 1, 3 and 5 to 8 are those of release 1.3.
