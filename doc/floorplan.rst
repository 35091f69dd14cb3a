======================
Comber-DWU Floorplan
======================

1 Outline
=========

``comber_dwu`` is one flat block whose die has a 3:2 aspect ratio with the
long edge south, at 53% utilization. The data enters from the north
(configuration) and from the south (tile fills), and leaves at the south. The
floorplan therefore places the tile macros and the fill and output logic
along the south edge and lets the mapping lane flow from north to south. The
outline is fixed at RTL freeze and does not change afterwards.

Utilization is the area of the standard cells and macros over the core area.
It is measured by the project's own script (``make utilization``) on the
placed database, after global placement and repair, with scan inserted. A
flop that is not yet a scan flop counts with the area of its scan twin, and
taps count as cells. The floorplan check accepts 53% within one point. The
final utilization after the clock tree and repair is reported beside it and
is expected to be higher.

1.1 Core size
-------------

The core area follows from the cell and macro areas in the following table.
The plan estimated 7,000 um2 of standard cells with scan. The first synthesis
of the full RTL gave about 149,000 cells, three times the estimate of 50,000
in the requirements, and the outline is therefore derived from the area
measured on that netlist's first placement. The macro areas are those of the
kit's abstracts.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Item
     - Count
     - Each (um2)
     - Total (um2)
   * - Standard cells and taps, placed and repaired
     -
     -
     - 19,193
   * - Scan, flops counted at their scan twin (0.0729 um2 each)
     - 18,457
     -
     - 1,346
   * - ``fakeram_256x64`` (16.72 x 42.0 um)
     - 8
     - 702.24
     - 5,617.9
   * - ``fakeram7_256x32`` (8.36 x 42.0 um)
     - 2
     - 351.12
     - 702.2
   * - Total
     -
     -
     - 26,859

At 53% the core needs 26,859 / 0.53 = 50,677 um2. The core is set 2.16 um
inside the die on each side, a multiple of both the row height and the M4
pitch, so that macros flush with the core edge have their pins on M4 tracks.
A die of width ``W`` and height ``W / 1.5`` then gives a core of
``(W - 4.32) x (W / 1.5 - 4.32)``, which holds 50,677 um2 at ``W`` = 281.1 um.
On the placement grid (rows of 0.270 um, sites of 0.054 um) the die is
281.07 x 187.38 um, and its core of 276.75 x 183.06 um holds 50,662 um2. The
placement measures 50.36% without scan and 53.02% with scan counted, which
the floorplan check accepts.

The frozen RTL is slightly larger than that first netlist. Run R10
synthesized it to 151,311 standard cells and finished with 166,353, which
the Comber-DWU Specification, section 11, counts by unit and by flow step.
It placed at 53.83% with scan in, which the floorplan check accepts.

The plan's own figure of 192 x 128 um did not give 53%, since
(7,000 + 6,318) / 24,576 = 54.2%, and it also took the macro area as 6,318
um2 where the abstracts give 6,320 um2. The derivation above replaces it. At
a fixed outline, 100 um2 of cells more or less moves the utilization by 0.2
points.

2 Macro placement
=================

2.1 Tile row
------------

The eight tile macros form one row flush with the south core edge, in two
groups of two banks at the west and east ends. Each bank is a facing pair with
a channel of 8 um between its macros for the bank's address, select and read
hold logic. The macros' pins are all on their west edge in M4. The west
macro of each pair is mirrored about the y axis (MY) to face its pins east,
and the east macro is unmirrored (R0). No macro is turned by 90 degrees,
which would lay the M4 pins across the routing direction. The placement
script places each macro by query of its master and checks the count.

The following table gives the x positions, west to east, for the die of
281.07 um (core from x = 2.16 to 278.91 um).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Object
     - From x (um)
     - To x (um)
     - Orientation
   * - Bank 0 west macro
     - 2.16
     - 18.88
     - MY
   * - Bank 0 channel
     - 18.88
     - 26.88
     -
   * - Bank 0 east macro
     - 26.88
     - 43.60
     - R0
   * - Bank 1 west macro
     - 43.60
     - 60.32
     - MY
   * - Bank 1 channel
     - 60.32
     - 68.32
     -
   * - Bank 1 east macro
     - 68.32
     - 85.04
     - R0
   * - South pin field
     - 85.04
     - 196.03
     -
   * - Bank 2 west macro
     - 196.03
     - 212.75
     - MY
   * - Bank 2 channel
     - 212.75
     - 220.75
     -
   * - Bank 2 east macro
     - 220.75
     - 237.47
     - R0
   * - Bank 3 west macro
     - 237.47
     - 254.19
     - MY
   * - Bank 3 channel
     - 254.19
     - 262.19
     -
   * - Bank 3 east macro
     - 262.19
     - 278.91
     - R0

The row is 42.0 um high. The macros take 133.76 um and the channels 32 um of
the 276.75 um core width, which leaves 110.99 um between the groups for the
south pins (section 3).

2.2 Channels and write buffers
------------------------------

A channel of 8 x 42 um holds 336 um2. An 8-word write buffer of 64 data and 9
address bits is 584 scan flops, 213 um2 at 0.3645 um2 a flop
(``SDFHx1_ASAP7_75t``). With the read hold registers and the write select
the bank logic comes to about 294 um2, 87% of the channel before any repair.
Each bank's write buffer is therefore placed north of the macro row at its
channel's mouth, and the channel keeps only the address, select and read
hold logic, about 81 um2 (24%). Widening the channels to 13 um was no option
at the plan's outline, where it would have left 194 - 133.76 - 52 = 8.2 um of
the south edge, less than the 10.75 um that 224 pins need even on every M5
track. At the final outline it would leave 91 um, but the channels are kept
at 8 um with the buffers outside, which keeps the row compact.

A soft blockage 6 um deep over each channel's mouth keeps the global placer
from packing it and lets the channel's wires leave north. Repair and
legalization may still use it. Each macro has a halo of 1.08 um in which no
standard cell row is placed.

2.3 Gain macros and logic regions
---------------------------------

The two gain-grid macros sit flush with the west and east core edges,
2.16 um north of the tile row, with their pins facing the centre: camera A's
in the west (MY), camera B's in the east (R0). The gap keeps the wire from
the lowest gain macro pin, 48 nm above the macro's edge, clear of the tile
macro's M4 blockage, which it broke when the macros touched (run R09). The logic has no fences. The timing-
and routability-driven global placer is expected to draw it into the
following regions along the data flow:

* The fill unit and the output FIFO sit directly north of the south pin field.
* The tile directory, tile buffer logic, write buffers, sampler, corrector
  and blender fill the band above the macro row.
* The mapping lane (walker, ray generator, lens mapper, gain lookup) fills
  the middle and north of the core, flowing south.
* The AHB slave, registers, staging set and the rest of the fab_clk domain sit
  at the north edge.

3 Pins
======

3.1 South edge
--------------

The south pins abut the image fabric router and follow its port order. They
are placed in the pin field between the two macro groups, west to east in the
order of the following table, each bus with its least significant bit first.

.. list-table::
   :header-rows: 1
   :widths: 8 40 12 40

   * - Order
     - Port
     - Pins
     - Group
   * - 1
     - ``axi_arvalid``
     - 1
     - AR channel (55 pins)
   * - 2
     - ``axi_arready``
     - 1
     -
   * - 3
     - ``axi_araddr[0]`` to ``axi_araddr[39]``
     - 40
     -
   * - 4
     - ``axi_arlen[0]`` to ``axi_arlen[7]``
     - 8
     -
   * - 5
     - ``axi_arsize[0]`` to ``axi_arsize[2]``
     - 3
     -
   * - 6
     - ``axi_arburst[0]`` to ``axi_arburst[1]``
     - 2
     -
   * - 7
     - ``axi_rvalid``
     - 1
     - R channel (133 pins)
   * - 8
     - ``axi_rready``
     - 1
     -
   * - 9
     - ``axi_rdata[0]`` to ``axi_rdata[127]``
     - 128
     -
   * - 10
     - ``axi_rresp[0]`` to ``axi_rresp[1]``
     - 2
     -
   * - 11
     - ``axi_rlast``
     - 1
     -
   * - 12
     - ``px_data[0]`` to ``px_data[31]``
     - 32
     - Pixel stream (36 pins)
   * - 13
     - ``px_valid``
     - 1
     -
   * - 14
     - ``px_ready``
     - 1
     -
   * - 15
     - ``px_sof``
     - 1
     -
   * - 16
     - ``px_eof``
     - 1
     -

The 224 pins are on M5, the vertical pin layer, each 0.024 x 0.48 um on the
die edge. They keep 1 um from each macro group and are spread evenly on whole
M5 tracks over the 108.99 um left, which gives every tenth track (0.48 um).
They take 223 x 0.48 = 107.04 um of edge, from x = 87.04 to 194.08 um,
centred on the middle of the die. At the minimum of two tracks a pin the
same pins would need 21.41 um.

3.2 North edge
--------------

The north edge carries, west to east, the AHB-Lite slave (87 pins), ``irq``,
``core_clk``, ``fab_clk``, ``core_rst_n``, ``fab_rst_n``, ``scan_en``,
``test_mode``, ``scan_in`` and ``scan_out``, 126 pins in all. They are spread
on M5 over the middle three fifths of the edge, from x = 59.53 to 221.53 um,
every 27th track (1.296 um). The clocks enter at x = 173.6 and 174.9 um,
about 33 um east of the middle of the edge. The west and east edges carry no
pins.

4 Power grid
============

The grid has the layers in the following table. Signals route on M2 to M7,
and M8 and M9 carry only power. The widths and pitches are those set in the
flow.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 14 46

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - followpin rails of the standard cell rows
   * - M5
     - vertical
     - 0.12
     - 5.4
     - straps over the core and the macros, joined to the macros' M4 power
       pins
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - straps over the core
   * - M7
     - vertical
     - 0.544
     - 21.6
     - sparse straps joining M6 to M8
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - mesh
   * - M9
     - vertical
     - 1.6
     - 10.8
     - mesh and the block's power pins

M6 and M8 both run horizontally and do not cross. Without M7 straps the
lower grid would meet the mesh only where some other shape happened to join
them. The sparse M7 straps make that joint at a known pitch. The vias from M6
to M7 and from M8 to M9 use a cut pitch of 0.078 um and 0.114 um, since the
default via arrays break the kit's spacing rules there.

The static IR drop is at most 3% per rail, at the workload's power with 3 mW
for each tile macro and 1 mW for each gain macro added. At the typical corner
(0.70 V), where the drop is judged, 3% is 21 mV on VDD and 21 mV on VSS. The
macros alone draw 26 mW, or 37 mA. The drop is measured from the M9 pins,
where the chip grid feeds the block, and the chip's own drop up to those pins
comes on top (Comber-DWU Integration Notes, section 6). The kit gives M8 and
M9 no resistance, and the flow sets them to the extraction rules' values
before the drop is analysed.

5 Clock
=======

Both clock pins enter at the north edge (section 3.2). A BUFx12 stands
at each clock pin, so that the outside BUFx2 drives only the pin's own wire,
and the flow's tree builder grows each tree from it with LVT buffers (BUFx4,
BUFx8, BUFx12). Clock wires are estimated on M5 before routing, because the
platform's default clock wire resistance is that of the lowest layers.

The 88 clock gates of the pipeline stages are the leaves of a gate tree of
their own, and each gate drives a subtree of 35 to 650 flops. Gates are
clustered ten at a time within 100 um, and leaf clusters hold up to 30 sinks
within 60 um. These two settings took the spread of the core_clk arrival at
SS from 133 ps to 91 ps before repair (run R06).

The ten SRAM clock pins are taken off the clock before the tree is built,
because the tree builder would otherwise give them a macro tree with an
earlier arrival than the flops. After the tree, each SRAM gets a leaf buffer
of its own beside its clock pin, fed from the net that feeds the nearest leaf
buffer, so the macros are clocked with the flops that talk to them.

Leaf buffers behind the tile buffer's entry gates drive 8 to 15 flops
spread over up to 40 x 28 um around the tile banks. Routed, their clock-pin
slew reached 77 ps at TT in run R09, against 60 ps allowed. After the tree,
each leaf net whose estimated sink slew at SS exceeds 40 ps is therefore
split in two along its longer side, and a copy of its buffer drives the far
half. Up to two passes are made.

The tree builder balances the gated branches against each other only
coarsely. In the routed run R09 the mean arrivals of the 88 branches at SS
lay 70 ps apart, and the earliest gated registers came 87 ps before the
latest sink. Before timing repair the branches are therefore moved into a
68 ps window in three steps, each judged on placement estimates at SS:

* A gate whose latest register lies more than 68 ps after the earliest
  core_clk sink beyond the first 16 has its clock pin moved to the input of
  the buffer that drives it, one stage up the tree, provided that its
  earliest register stays after that sink. Up to three passes are made.
* A BUFx2 is inserted ahead of the clock pin of each gate whose earliest
  register lies more than 68 ps before the latest core_clk sink, provided
  that its latest register stays 20 ps inside. Up to three passes are made.
* A register that still lies more than 68 ps before the latest sink, on a
  net that a buffer drives, gets a BUFx2 ahead of its clock pin, as long as
  there are at most 16 of them.

Tried on the tree of run R07 with placement estimates, the leaf splitting
and the second step split 95 leaf nets and added nine delay buffers, the
worst clock-pin slew at SS fell from 85.5 ps to 43.7 ps, and the spread
from 92.8 ps to 68.0 ps. The first and third steps were added after run
R22, whose routed spread was 117.3 ps at SS. There, three entries of one
tile-buffer bank ended 40 ps late behind their gates, and one register hung
on a trunk buffer beside four leaf buffers came 30 ps early, which the
second step cannot mend. Repeated on R22's placement, the tree stage moved
six gates up the tree and delayed three gates and that register, and the
spread on placement estimates fell from 124.0 ps to 72.0 ps at SS and from
91.3 ps to 60.5 ps at FF. In run R23, the first routed run with all three
steps, the tree stage made the same moves, its estimate read 71.9 ps at SS,
and the routed spread was 66.2 ps at SS and 51.1 ps at FF.

The skew within core_clk is at most 80 ps. It is measured by
``scripts/clock_skew.tcl`` as the spread of the rising arrival over every
register and SRAM clock pin of core_clk, each arrival taken midway between
its early and late value, at each corner. The port budgets count from the
mean clock arrival at the registers, and the SDC is read again once the tree
is built (and again before global routing), to reference each port delay to
that mean before timing repair.

6 Threshold voltage
===================

Flops, clock buffers, ties and fill are LVT, the first threshold voltage named
to the flow. SLVT is used only where a path needs it, on at most 35% of the
cells. LVT is otherwise unrestricted, and RVT cells are not used except as the
port driver that the constraints assume.

7 Detailed routing
==================

The detailed router works the die in windows of global-route cells (0.57 um
here), in four interleaved sets, and keeps every window of a set in memory
until the set ends. Each window is read with 2 um of its surroundings on
every side. With the router's 7-cell windows of 4 um, a window holds four
times its own area, and the first passes of run R11 peaked at 44.9 GB, more
than the 40 GB that a rebuild may use on a 48 GB machine.

``flow/route.tcl`` takes the place of the flow's detailed-routing script with
the same options, and ``flow/route_steps.tcl`` runs the router's schedule of
passes one at a time. The three passes that rip up every net use 14-cell
windows, which hold about twice their own area, and every later pass
follows the router's schedule with its costs. The trials of run R12 and the
route of run R13 gave the figures in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Route
     - Peak memory
     - Violations after the first pass
     - Route stage
   * - R11, 7-cell windows
     - 44.9 GB
     - 30,498
     - 1 h 8 min on 10 threads
   * - R13, 14-cell windows
     - 24.9 GB
     - 21,703
     - 53 min on 12 threads

Stepped from Tcl, the router cannot widen the windows of a pass after a
congested one, as its own loop does. The route stage runs with jemalloc
preloaded, because glibc keeps each thread's freed memory in an arena of its
own.

8 Timing repair after routing
=============================

The routed database is timed with extracted parasitics and repaired before
the final stage (``make eco``, ``flow/eco.tcl``). The route stage's own
result, ``5_3_fillcell.odb``, is read and never written. Its copy
``5_route.odb``, which the final stage reads, is removed at the start and
written again at the end, so a rerun starts from the routed database and a
failed run leaves no database for the final stage.

The database is extracted with OpenRCX in a session of its own
(``flow/extract.tcl``). The extraction rewrites the wires of the nets that it
reads, and a detailed router run afterwards in the same session finds pins
that those nets no longer reach. The kit's rules hold one process corner, so
the one SPEF is read at SS and at FF, and the project's constraints are read
over it as before global routing.

The repair aims at the margins in the following table, in ps. Either can be
set in ``flow/config.mk``. Neither is set there yet, so the defaults apply.

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - Setting
     - Default
     - Use
   * - ``ECO_SETUP_MARGIN``
     - ``SETUP_SLACK_MARGIN`` (10)
     - setup slack aimed at, at every corner
   * - ``ECO_HOLD_MARGIN``
     - 14
     - hold slack aimed at, at every corner, 4 ps above the margin handed
       off

Slew is held to the Liberty limit with placement's margin (``SLEW_MARGIN``,
20%). When the worst setup and hold slack at every corner are within their
margins and no pin's slew comes within 20% of its limit, the routed
database is copied to ``5_route.odb`` unchanged and the stage prints
``eco: nothing to repair, database passed through unchanged``. The same
happens when the repair finds nothing to change.

Otherwise slew is repaired first, by ``repair_design`` on the extracted
wires. Placement's repair judges a net on estimated wires only. In run R22
a ``BUFx10`` that it inserted drove 88 loads, and after routing 14 of them
read up to 327 ps at SS against 320 ps. Routed again by this stage, the
net reached 345 ps at SS and 368 ps at FF at sign-off. On R22's routed
database the repair at 20% buffers that net and one other, with the worst
setup and hold slack unchanged. In run R23 it found 30 pins over the limit
(worst 7% over) and buffered two nets, and sign-off read at most 251 ps.

Setup is then repaired by sizing and pin swaps, and hold by buffers.
Buffering, buffer removal and cloning are not used for setup, because they
rebuild a net from its global route, which a routed database holds only in
part, and they stop with RSZ-0074. The global router records each net that
the repair touches.

The resizer times the nets next to its edits on placement estimates, and
it does so again in every later round. On R14's route it estimated the
unchanged net from ``u_ray_gen.ray_y_6[3]`` (5.2 fF extracted, 57 um long)
with 8 ps more clock-to-output than the extraction gave, counted the scan
path to ``u_ray_gen.sin_lon[13]`` at 18.4 ps as repaired, and sign-off of
R15 read it at +5.7 ps. The SPEF is therefore read again after the resizer,
and each endpoint still under the aim gets a ``BUFx2_ASAP7_75t_L`` in front
of its pin, placed at the pin, in up to three rounds. An endpoint whose
setup slack at SS is under the setup margin plus 30 ps, or a port, is left
as it is and listed. The new buffer's own net has no parasitics until it is
routed, which errs towards less delay. On R14's route the resizer found 313
endpoints under 14 ps, and the SPEF then showed 12 of them still under it
(worst 7.1 ps). The 12 buffers took the worst to 14.0 ps with setup at SS
unchanged at 15.5 ps.

The aim of 14 ps is set by the reroute that follows. Routing every net
again from its guides moved FF hold by more than 2 ps on 103 of 21,410
endpoints between 12 and 30 ps, by more than 4 ps on 8 and by at most
6.9 ps (R14's route against R15's, both extracted). The aim keeps the 4 ps
above the margin. A higher aim would buffer far more paths: on R14's route 3,950 endpoints
were under 17 ps at FF, against 309 under 14 ps. New and resized cells are legalised together with the
cells in their way, or every cell is legalised where the rows are too full
for that. Each standard cell then takes its row's orientation, because
incremental legalisation leaves a new cell that already stands on a free
site as the resizer placed it, and in run R14 nine hold buffers stood
unflipped in flipped rows with their supply pins on the other rail. The
touched nets are then routed globally. The wires of every
signal net are then removed and the global routes kept as guides, and the
database is written as ``5_4_eco_repaired.odb``. ``flow/eco_route.tcl``
routes it in detail in a process of its own, with jemalloc preloaded and
the route stage's passes, options and antenna rounds, places the filler
cells again and writes ``5_route.odb``. It fails when routing ends with a
violation or an unrouted net, and then writes ``5_4_eco-failed.odb``. With
nothing repaired, it finds no ``5_4_eco_repaired.odb`` and leaves the copied
database as it is. The two scripts' last lines give the cells added, the
nets with new global routes, the worst setup and hold slack before the
repair, and the routing and antenna violations. Slack after the repair is
read in the final stage's report and in sign-off. The leaf split and branch
balance of section 5 are not repeated, because they move clock buffers
whose wires routing has already laid.

Every net is routed again, not only the touched ones, for the reasons in the
following table. An incremental route keeps the other nets' wires, but on
this die each of its passes still built windows over the whole die.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Detailed routing of the edits
   * - R11
     - incremental, in the router's own 7-cell windows: passed 41 GB
       within minutes and was stopped
   * - R13
     - incremental, in 14-cell windows: 30 and 31 min for the first two
       passes (a pass from guides takes 13 to 15), 609 and then 515
       violations left, and the third pass stopped with ``[ERROR DRT-1231]
       Pin u_lens_map.u_info.stage[20].value[0]$_DFF_P_/D does not have
       access point``, on a flop that the repair had not touched

``make eco-test`` runs the stage on the kit's stock gcd design, routed by
the flow with its own settings and timed with a 1,800 ps clock at SS and FF.
Its four cases gave the results in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Case
     - Margins (ps)
     - Result
   * - pass
     - setup 0, hold 0
     - copied unchanged (byte for byte)
   * - repair
     - setup 450, hold 70
     - 13 hold buffers, 57 nets with new global routes, all 387 signal
       nets routed again in 4 passes, 0 violations
   * - dense
     - setup 450, hold 80
     - 42 hold buffers, every cell legalised, 0 violations
   * - cut
     - setup 450, hold 80, one routing iteration
     - fails with routing violations left

On comber_dwu (run R11) the stage found +4.6 ps of hold at FF against its
12 ps aim. In run R13 it found +3.7 ps, added 88 cells and gave 197 nets new
global routes before its incremental route stopped. In runs R14 and R15 the
same repair was routed from guides in seven passes to no violation, in
1 h 4 min to 1 h 10 min and 24.4 GB on 12 threads, and sign-off of R15
then read +5.7 ps at FF on a path that the resizer had taken as repaired.
In run R16 the stage as of 212c48f added 333 cells, 12 of them on the
extraction's account, routed in eight passes to no violation in 49 min, and
sign-off read +11.5 ps at FF.
