=========================
Comber-DWU Specification
=========================

1 Design
========

``comber_dwu`` is the fisheye dewarp and photometric matching block of the
360-degree camera processor. It reads two back-to-back fisheye frames from
memory and writes one equirectangular frame of 7680 x 3840 pixels at 30 frames
a second. It is hardened as one flat block on ASAP7, with the core at 1.1 GHz
and the configuration port at 400 MHz.

Each output pixel passes, in this order, a frame walker, a ray generator, a
lens mapper, a gain lookup, the tile directory, the tile buffer, a bilinear
sampler, a photometric corrector, a seam blender and an output FIFO. The ray
generator builds the unit ray from latitude and longitude and turns it by the
active camera's 3 x 3 matrix. The lens mapper turns the ray into a source
coordinate in that camera's fisheye image by an odd four-coefficient radial
polynomial. The directory checks the 2 x 2 neighbourhood of that coordinate
against the 16 tiles held in the tile buffer and fetches missing tiles over
AXI4. The corrector applies each camera's gain grid, and the blender mixes
the two cameras across the seam bands. An exposure loop beside the corrector
sums luma along the seams and steps both gain grids between frames.

Pixels are 10-bit YCbCr 4:4:4 held in 32-bit words (Y in bits 9:0, Cb in bits
19:10, Cr in bits 29:20, bits 31:30 zero). All arithmetic is fixed point,
rounds half up and saturates. The reference model in ``model/`` defines each
width and rounding point, and the RTL output must equal it bit for bit.

1.1 Output window and order
---------------------------

Output pixels are produced in blocks of 16 columns by 8 rows. Blocks go left
to right across a block row, block rows go top to bottom, and the pixels
inside a block go in raster order. In this order one 16 x 16 source tile
serves a whole block row, which a raster walk cannot achieve with 16 tiles.

The output window is programmable by its origin, its width (a multiple of 16)
and its height (a multiple of 8). The reset value is the full frame. The first
pixel of the window carries ``px_sof`` and the last carries ``px_eof``.

1.2 Cameras and seam bands
--------------------------

Column ``c`` of the output frame is taken from camera A when
``seam0 <= c < seam1`` and from camera B otherwise. The seam columns are
programmable, with reset values 1920 and 5760. Each seam column is the centre
of a seam band of 460 columns (6% of 7680, rounded to an even count). Band
``k`` holds the columns ``seam_k - 230 <= c < seam_k + 230``.

Outside the bands a pixel takes one sample, and one cycle. Inside a band the
pixel takes two samples in consecutive cycles, A first and B second, and the
output is produced with the B sample. The blend weight of camera B runs from 0
to 32 across the band and is defined in section 5.1.2.

2 Interfaces
============

The block has five port groups, listed in the following table. The ports,
registers and transfer rules are specified in the Comber-DWU Interface
Specification, and the placement of the pins in the Comber-DWU Floorplan.

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Group
     - Edge
     - Clock
     - Ports
   * - AXI4 read master
     - South
     - core_clk
     - ``axi_ar*``, ``axi_r*`` (128-bit data, 40-bit address, INCR bursts
       of 4 beats)
   * - Output pixel stream
     - South
     - core_clk
     - ``px_data[31:0]``, ``px_valid``, ``px_ready``, ``px_sof``, ``px_eof``
   * - AHB-Lite slave
     - North
     - fab_clk
     - ``ahb_*`` (registers and both gain grids)
   * - Interrupt
     - North
     - fab_clk
     - ``irq``
   * - Clocks, resets and test
     - North
     -
     - ``core_clk``, ``core_rst_n``, ``fab_clk``, ``fab_rst_n``, ``scan_en``,
       ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``

The AXI port has one ID and takes responses in order. Up to 32 bursts are
outstanding. ``core_rst_n`` is also the ARESETn of the router's AXI port, and
``fab_rst_n`` is the AHB HRESETn.

3 Clocks, modes and resets
==========================

3.1 Clocks and modes
--------------------

The two clocks are asynchronous to each other. The block has two modes, whose
names the constraints and the sign-off configuration use as given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - Mode
     - core_clk
     - fab_clk
     - Case analysis
   * - ``func``
     - 909 ps (1.1 GHz)
     - 2.5 ns (400 MHz)
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - 10 ns (100 MHz)
     - 10 ns (100 MHz)
     - ``scan_en`` = 1, ``test_mode`` = 1

Setup is closed at the SS corner (0.63 V, 100 C) with 5% derates on cells and
nets, 27 ps of setup uncertainty and 8 ps of hold uncertainty. The SRAM
macros have only a typical timing view and carry 10% derates instead. Hold is
closed at SS and FF. Each path between the clocks is bounded by
``set_max_delay -ignore_clock_latency`` of one destination period, with
``set_false_path -hold``. No clock group is used.

3.2 Resets
----------

Both resets are active low and asserted asynchronously. Each is released
through a two-flop reset synchronizer (``dwu_reset_sync``) in its own domain,
two edges of that domain's clock after the pin rises. Every other flop with a
reset has a synchronous one and runs on the free clock. The first edge of its
domain's clock after assertion clears it. The effect of each reset at the
ports and in the registers, and the first transfer after it, are given in the
Comber-DWU Interface Specification, sections 3.3 and 8.

A reset of one domain alone returns both sides of each handshake between the
domains to idle, with no spurious transfer. Each side sees the synchronized
reset of the other through a two-flop synchronizer (``dwu_sync_cell``), and
while it sees that reset it holds its own half of each handshake idle. The
fabric side withdraws a pending START and fails a gain access. The core side
drops a START that it has not yet loaded and raises no event toward the
fabric. The core side of the two event handshakes is the exception to a core
reset. It is cleared only while the core sees the fabric reset, so a frame
done or AXI error raised before a core reset reaches the fabric during that
reset, and its handshake returns to idle on its own.

Each reset must be held low for at least 16 fab_clk cycles (40 ns), with both
clocks running, whether it is asserted alone or with the other. The length
covers the longest chain of events that must end before the reset does, which
is one handshake returning to idle on both sides. The chain of each reset is
given in the following table, with the worst-case phase of the clocks.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Step
     - Core reset
     - Fabric reset
   * - Own flops clear (first edge of own clock)
     - 0.9 ns
     - 2.5 ns
   * - Other side sees the reset or the cleared signal through its
       synchronizer and answers on the next edge (4 of its cycles)
     - 10.0 ns
     - 3.6 ns
   * - The answer passes the reset side's synchronizer (3 of its cycles)
     - 2.7 ns
     - 7.5 ns
   * - Total
     - 13.6 ns
     - 13.6 ns

The longest chain is 13.6 ns, about 5.5 fab_clk cycles, and 16 cycles leave
nearly three times that. The synchronizers themselves have no reset. They are
clocked throughout the reset and settle to the idle value of their input long
before it ends. The core side of a gain access that has already reached the
gain arbiter is the one exception. It finishes its macro access after a
fabric reset, which can take up to one exposure rewrite (80 core_clk
cycles), and is never acknowledged. A request made after the reset waits for
it and is then served normally. The reset therefore need not cover it.

The resets may be asserted and released in any order. A side released first
sees the other still in reset and behaves as for a reset of the other alone.

3.3 Scan
--------

The design is full scan, with 16 chains built per clock domain, 15 on core_clk
and one on fab_clk. A chain that changed clock would need a lockup latch.
Chains are stitched in the back end, and the RTL ties ``scan_out`` low. The
flow replaces every plain flop by its scan twin after the floorplan and
stitches the chains by location after global placement. The kit's scan flops have no asynchronous
reset, which is why every flop outside the reset synchronizers has a
synchronous reset. The two flops of each reset synchronizer keep their
asynchronous reset and stay off the chains.

Each clock gate is an ``ICGx1_ASAP7_75t_L`` inside ``dwu_clock_gate``, with
its test enable (SE) driven by ``scan_en``. The gates therefore pass the
clock during shift. While ``test_mode`` is high, each reset synchronizer
passes its reset pin straight through, and the tester controls both resets
directly in capture.

4 Pipeline
==========

4.1 Cycle budget
----------------

Each unit is one module or a few, one module per file. The cycle count of each
unit on the sample path is given in the following table. The sum is 57 cycles
of the 72 allowed from ray to output pixel, which leaves 15 cycles for later
changes.

.. list-table::
   :header-rows: 1
   :widths: 20 20 48 12

   * - Unit
     - Module
     - Work
     - Cycles
   * - Frame walker
     - ``dwu_walker``
     - block order, seam band test, sample sequence, probe samples, camera tag
     - 1
   * - Ray generator
     - ``dwu_ray_gen``
     - phases, interpolated sine lookups, world ray, rotation
     - 10
   * - Lens mapper
     - ``dwu_lens_map``
     - unit ray, angle from the optical axis, radial polynomial, source x and y
     - 22
   * - Gain lookup
     - ``dwu_gain_lookup``
     - grid cell and fractions, corner set lookup and allocation, gain miss
     - 4
   * - Tile directory
     - ``dwu_tile_dir``
     - neighbour coordinates, tag compare of four tiles, miss register
     - 2
   * - Tile buffer
     - ``dwu_tile_buf``
     - bank addressing, macro read, pixel select, read hold register
     - 2
   * - Sampler
     - ``dwu_sampler``
     - bilinear weights in 1/32 steps, three channels
     - 4
   * - Corrector
     - ``dwu_photo_corr``
     - corner select, gain interpolation, gain apply
     - 7
   * - Seam blender
     - ``dwu_seam_blend``
     - A and B blend across the band
     - 3
   * - Output
     - ``dwu_out_fifo``
     - 8-entry FIFO and the stream port
     - 2
   * - Total
     -
     -
     - 57

The tile fill (``dwu_tile_fill``), exposure loop (``dwu_exposure``) and
configuration (``dwu_ahb_regs``, ``dwu_cfg_cdc``) are outside the sample path
and take no cycles from the budget. Every sample carries a valid bit and the
16-bit ``info`` field of section 5.1.2, with the same layout in every stage.
The tile path carries the gain lookup's side band (section 8.1.3) from its
input to its output without change.

4.2 Stall
---------

The pipeline has three stall sources, listed in the following table. Each is
a register in its own unit. Each unit receives the three registered signals
and forms its own hold from them. Each copy of the hold then drives only the
clock gates and valid bits of one unit.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Source
     - Set in
     - Condition
   * - ``tile_miss``
     - ``dwu_tile_dir``
     - a tile of the sample's neighbourhood is not valid in the buffer
   * - ``gain_miss``
     - ``dwu_gain_lookup``
     - the sample's grid cell is not cached and no corner set is free
   * - ``fifo_afull``
     - ``dwu_out_fifo``
     - every entry of the output FIFO is in use

The stall has two scopes:

* ``hold_all = tile_miss | fifo_afull`` holds all pipeline stages.
* ``hold_front = hold_all | gain_miss`` holds the walker, ray generator, lens
  mapper and the first three stages of the gain lookup.

On a gain miss alone the stages from the tile directory onward keep advancing,
and the gain lookup sends bubbles (valid low) while ``gain_miss`` is set. The
samples already past the lookup drain, and the corner sets that they use
become free. A stall that held all stages would freeze the very samples
whose sets the lookup waits for, and would not end.

Each stage's data registers are clocked through ``dwu_clock_gate`` with the
stage's advance as the enable. Valid bits and the other flops with a reset
run on the free clock with an explicit enable. The directory tags, fill unit,
AXI port, FIFO, configuration and exposure state are not pipeline registers
and run on the free clock. A stall source is registered and its hold reaches
every stage on the next edge without a timing exception.

4.3 Replay rules
----------------

The following rules keep the output exact across stalls. Sections 7.4,
8.1.3 and 8.1.9 give the exact cycles.

* A sample whose tiles are not all valid is held in the directory's second
  stage, and its buffer read is issued only when the last of its tiles has
  been written. No read is discarded.
* The sample in the directory's first stage is compared again in every cycle
  of a stall, to avoid using a stale hit.
* The macro outputs are valid only in the cycle after a read. The selected
  pixels of every read are captured in a read hold register in that cycle,
  stalled or not, and a stage held after the read takes its pixels from that
  register. A fill write during a stall therefore cannot reach a sample.
* A sample that finds no corner set is looked up again in each cycle until
  it gets one.
* Registers that count or accumulate per sample (FIFO write, exposure sums,
  block history and prefetch queue) change only when their stage advances
  with a valid sample. A held sample is counted once.
* Probe samples end at the directory and produce no output.

5 Ray generation and lens mapping
=================================

The ray generator and lens mapper take the output column and row from the
walker and produce the source coordinate in the active camera's image, with 5
fraction bits, clamped to keep the 2 x 2 neighbourhood inside the image.

.. include:: spec_geometry.rst

6 Memories
==========

The ten SRAMs are the kit's macros, each behind a wrapper, as listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 10 22 20 18 30

   * - Count
     - Macro
     - Wrapper
     - Size (um)
     - Use
   * - 8
     - ``fakeram_256x64``
     - ``dwu_tile_ram``
     - 16.72 x 42.0
     - tile buffer, four parity banks of two macros (section 7.2)
   * - 2
     - ``fakeram7_256x32``
     - ``dwu_gain_ram``
     - 8.36 x 42.0
     - gain grid, one for each camera (section 8.1.2)

A parity bank holds the pixels whose x and y parities match the bank. Any
2 x 2 neighbourhood therefore reads one pixel from each bank. Each bank's two
macros hold its even and odd words, and each bank has a write buffer of 8
words. Sample reads have priority over fill writes on the tile macros, and the
corner fetch has priority over the exposure rewrite and AHB on the gain
macros.

A macro's read data is valid only in the cycle after the read, and the design
uses it in no other cycle. The kit's behavioural models of both macros OR
each write into the stored word. The project therefore keeps its own
overwrite models, with the macros' module and pin names, in ``tests/models``.
All RTL and netlist simulations use them, and the sign-off configuration
names them as the macro models. Like the kit's models, they give an unknown
read output in a cycle after no read.

7 Tile fetch and prefetch
=========================

The source frames are raster images in memory, with 32 bits a pixel and a
programmable base address, line pitch (a multiple of 64 bytes) and size for
each camera. A tile fill is one burst of 4 beats for each tile row, issued
back to back. Coordinates outside the image are clamped to its edge pixels,
and no fill reads outside it.

Each tag is invalid, pending (fill in flight) or valid, and a tile is never
allocated twice. The tags are invalidated at every frame start unless
``MODE.KEEP_TILES`` is set, to avoid serving tiles of the previous frame as
pixels of a new one. A demand miss may replace any slot that has no
fill in flight and that neither the held sample nor the sample behind it
uses. These two use at most 8 of the 16 slots. A demand miss therefore
finds a slot at the latest when the fills in flight to other slots have
completed, and the block cannot hang.

A demand miss costs about 100 cycles of memory latency plus 64 beats, so
throughput rests on prefetch. Up to 32 bursts are outstanding, since 26 are
needed to stream one beat a cycle against a 104-cycle round trip. For each
block the walker inserts one or two probe samples (``MODE.TWO_PROBES``) at
the right-hand corners of the block three ahead, for each camera that block
uses (section 5.1.1). A probe runs through the mapping lane to the
directory's prefetch port and produces no output. Prefetches do not stall the
pipeline and yield to demand fills.

.. include:: spec_tiles.rst

8 Photometric correction and exposure
=====================================

Each camera's gain grid is interpolated at the source coordinate from four
corners held in flops. In block order a block that straddles a grid cell edge
changes cell twice in each row. Each camera therefore keeps four tagged corner
sets, and each sample carries the index of its set. A sample that finds no
free set raises the gain miss, which holds only the front of the pipeline
(section 4.2). The exposure loop sums the corrected luma of the seam-band
samples in 16 segments for each camera and, after the last pixel of a frame,
steps the exposure gain of each segment's seam cell in both grids toward the
other camera. The next frame start waits until that rewrite has ended.

.. include:: spec_photometric.rst

9 Throughput and latency
========================

9.1 Clock rate
--------------

The full frame of 7680 x 3840 pixels at 30 frames a second is 884.7 Mpixel/s.
The seam bands cover 2 x 460 of 7680 columns, 12% of the frame, and their
pixels take two cycles. Allowing a further 10% of cycles for miss stalls
gives 884.7 x 1.12 x 1.10 = 1,090 MHz, which the 1.1 GHz clock covers.

One lane without misses gives 1 / (0.88 + 2 x 0.12) = 0.893 pixels a cycle.
Misses may therefore take at most 10% of the cycles for the target of 0.80
pixels a cycle. Note that 0.80 pixels a cycle at 1.1 GHz is 880 Mpixel/s,
0.5% short of 884.7 Mpixel/s.

Each probe sample also takes a cycle. A full frame has 230,400 blocks and
about 259,200 uses of a camera by a block, so one probe for each adds 0.8% to
the frame's cycles and two probes add 1.6%. With two probes a full frame
takes 33.54 million cycles without misses, of the 36.67 million that 1.1 GHz
gives in a thirtieth of a second. Misses and gain stalls may then take 8.5%
of the cycles.

9.2 Sustained workload
----------------------

The sustained workload is the output window of columns 3840 to 7679 and rows
1912 to 1919, one block row of 240 blocks across the seam band at column 5760.
Both cameras are 2880 x 2880 pixels with a 210-degree equidistant lens, and
camera B is tilted 1 degree against camera A. The memory model returns the
first beat 100 core cycles after the address, then one beat a cycle, in order,
with up to 32 bursts outstanding. ``px_ready`` is always high.

The following table derives the workload's cycle budget. Camera A is used by
135 blocks and camera B by 135, and the first three blocks of the window are
not the target of any probe, which leaves 267 probe groups.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - One probe
     - Two probes
   * - Output pixels (3840 x 8)
     - 30,720
     - 30,720
   * - Second samples in the band (460 x 8)
     - 3,680
     - 3,680
   * - Probe samples
     - 267
     - 534
   * - Cycles without stalls
     - 34,667
     - 34,934
   * - Cycles allowed at 0.80 pixels a cycle
     - 38,400
     - 38,400
   * - Left for miss and gain stalls
     - 3,733 (9.7%)
     - 3,466 (9.0%)

The second probe costs 267 cycles and removes far more miss stall than that,
so the workload runs with ``MODE.TWO_PROBES`` set. With one probe the
workload misses the target. The measured figures are given in the
Comber-DWU Verification, section 4.

9.3 Latency
-----------

The latency from ray to output pixel is the cycle budget of section 4.1, 57
cycles of the allowed 72. It is measured on a small window run twice, the
second time with ``MODE.KEEP_TILES`` set. All its tiles are then resident and
no stall occurs. The count starts at the frame start seen at core_clk and so
also includes the core's wait for idle and its load of the staging set.

10 Configuration and crossings
==============================

The registers live on fab_clk. The core uses only its own shadow copies,
loaded at frame start, and no register that software can write is read across
the crossing while it may change. The frame start as software sees it is
given in the Comber-DWU Interface Specification, section 5.1.

10.1 Frame start
----------------

A START copies all frame registers into a staging set on fab_clk in one
cycle and raises the request of a four-phase handshake. From release 1.1 a
START is refused with an ERROR response, before anything is copied, while
either camera's width or height is zero (Comber-DWU Interface Specification,
section 4.4). The staging data
registers have no reset, and only the handshake state is reset. A fabric
reset during the copy therefore cannot hand the core a cleared
configuration.

``dwu_cfg_cdc`` sees the request through a synchronizer and waits until the
core has been idle for two cycles (walker done, pipeline empty, fills drained,
exposure rewrite ended). It then drives the following core_clk pulses:

* ``cfg_load`` for one cycle, on which every unit copies the fields it needs
  from the staging set into its own shadow registers. Units use the ``cfg_*``
  signals on no other cycle.
* ``tile_flush`` with ``cfg_load``, unless ``MODE.KEEP_TILES`` is set, which
  invalidates every tile tag.
* ``gain_flush`` with ``cfg_load``, which invalidates every corner set.
* ``frame_go`` in the next cycle, which starts the walker.

The acknowledge follows ``frame_go``. If the core sees the fabric reset before
``cfg_load``, it drops the start. A START written while another is pending
ends with an ERROR response, which keeps the AHB bus from being held for a
frame.

Each camera's matrix, polynomial and centre are shadowed next to the
multipliers that use them, and the camera tag travels with the sample
(section 5.1.6).

10.2 Crossings
--------------

Each signal between the domains crosses by one of the schemes in the
following table. All of them are in ``dwu_cfg_cdc`` and ``dwu_cfg_event``.

.. list-table::
   :header-rows: 1
   :widths: 32 14 54

   * - Signal
     - Direction
     - Scheme
   * - START request and acknowledge
     - both
     - four-phase handshake, each side through a two-flop synchronizer
   * - Staging set (``cfg_*``)
     - fab to core
     - qualified, stable from START to the acknowledge, copied on
       ``cfg_load``
   * - Gain access request and acknowledge
     - both
     - four-phase handshake, each side through a two-flop synchronizer
   * - Gain access address, data and read data
     - both
     - qualified, held by the sending side while its request or
       acknowledge is up
   * - Frame done, AXI error
     - core to fab
     - event on a four-phase handshake, events within one handshake merged,
       core side kept through a core reset
   * - ``FRAME_BUSY``, ``EXPOSURE_BUSY``
     - core to fab
     - level through a two-flop synchronizer each. Outside reset no
       core_clk edge changes more than one of these two levels and the START
       acknowledge, so the fabric never reads a combination that the core did
       not hold. ``FRAME_BUSY`` rises one cycle ahead of the acknowledge and
       clears one cycle after ``EXPOSURE_BUSY`` is set.
   * - Synchronized reset of each side
     - both
     - level through a two-flop synchronizer
   * - ``core_rst_n``, ``fab_rst_n``
     - pin to domain
     - reset synchronizer, asserted at once, released after two edges

The order of ``start_ack``, ``frame_running`` and ``exposure_running`` at
the fabric rests on a bound of the functional constraints. Each of the three
paths, from its core_clk register to the first flop of its synchronizer, is
at most 300 ps without clock latency. With at most 80 ps of skew within
each clock, which the project's clock-skew check holds for core_clk and
fab_clk on the final layout, and 150 ps for that flop's setup and hold window
and the clocks' on-chip variation, the three arrivals differ by at most
610 ps, less than the core_clk cycle between two changes.
``make status-skew-sim`` runs ``dwu_cfg_cdc`` with one level, or the two
others, that much late, over 250 fab_clk phases of 10 ps.

Every other path from core_clk to fab_clk is bounded to one fab_clk period,
and every path from fab_clk to core_clk to one core_clk period, both without
clock latency. The other orders that the documents give hold under those
bounds:

* The staging set is launched no later than the START request and copied on
  ``cfg_load``, at least four core_clk cycles after the request reaches its
  synchronizer.
* The gain access fields are launched with their request and copied two
  core_clk cycles after it reaches its synchronizer, and the read data is
  launched with the acknowledge and taken two fab_clk cycles after that
  reaches its synchronizer.
* ``IRQ_STATUS.FRAME_DONE`` is set on the third fab_clk edge after the one
  that first samples the frame done flag, which rises one core_clk cycle
  before ``frame_running`` falls, so ``FRAME_BUSY`` reads clear by then.
* ``START_PENDING`` clears only after the acknowledge has crossed to
  fab_clk, the request's fall back to core_clk and the acknowledge's fall
  to fab_clk again, long after ``FRAME_BUSY``, which rises a cycle ahead of
  the acknowledge, reads set.

``make status-skew-sim`` checks the last two orders as well. With
``frame_running`` 4.5 ns late it reads ``FRAME_BUSY`` set on the edge that
sets ``FRAME_DONE``, and with 12 ns late ``START_PENDING`` clear before
``FRAME_BUSY`` set (25 phases of 100 ps each), so it sees both faults.

11 Size and lane count
======================

11.1 Planned size
-----------------

The requirements estimated about 50,000 placed cells. The frozen RTL (commit
a55d1a5) with one lane is three times that, and no smaller lane count
exists, so the planned size is corrected to 150,000 synthesized cells. The
cell ceiling of the locked sign-off limits is twice the corrected plan. No
logic is added or removed to move the count, and area recovery on the same
function is later work.

The following table gives the synthesized cells and area of each unit. It is
written by ``python3 scripts/unit_size.py``, which runs the flow's synthesis
(the same Yosys commands, the LVT and SLVT libraries at SS, the settings of
``flow/config.mk`` and the dont-use list of the Makefile) with the hierarchy
kept. Each unit is thus counted with its submodules before flattening.
Clock gates, buffers and tie cells count as combinational cells, and areas
are the Liberty cell areas. The ten SRAM macros are counted apart, and their
area is given in the Comber-DWU Floorplan, section 1.1.

.. include:: spec_unit_size.rst

The ray generator and lens mapper hold half of the cells, about seven tenths
of each in its multipliers, and the corrector with its corner caches holds
another eighth. The sum of the units lies about a tenth above the flat
netlist that the flow synthesizes from the same RTL, because flattening lets
constants and unused outputs cross module boundaries. A multiplier whose
parent reads only the upper product bits loses the logic behind the lower
ones, and each instance of a shared module is reduced to what its own
connections use. Register bits that are constant in the flat netlist go as
well, which is why the flat netlist has fewer flops than the table.

11.2 Placed cells
-----------------

The placed count grows from the synthesized one in the steps of the
following table, all from run R10. The flow's own synthesis report counts
151,321 cells, which include the ten macros. Steps whose count the run did
not record are listed together and given only as the remainder.

.. list-table::
   :header-rows: 1
   :widths: 56 14 30

   * - Step
     - Cells
     - Source (run R10)
   * - Synthesized standard cells
     - 151,311
     - sign-off size check
   * - Scan replacement, 18,572 flops by their scan twins, one for one
     - 0
     - ``make check-scan``
   * - Leaf nets split and delay buffers ahead of clock gates, after the tree
     - 126
     - run record, section 3 (119 and 7)
   * - Hold buffers, clock tree stage
     - 8,455
     - run record, section 3
   * - Hold buffers, global route stage
     - 1,175
     - run record, section 4
   * - Buffers removed at the floorplan, placement repair, clock tree
       buffers, setup repair and scan input buffers, not recorded apart
     - 5,286
     - remainder
   * - Final standard cells, taps, fill and macros excluded
     - 166,353
     - ``scripts/vt_share.tcl`` on the final database

The taps were not counted in run R10. Run R03, on the same die, placed
5,745.

11.3 Lane count
---------------

``LANES`` is the top module's parameter and sets the number of mapping
lanes. One lane is built and signed off. It is the smallest lane count, it
already gives three times the size estimate of the requirements, and it
meets the throughput target, with 0.8524 pixels a cycle on the sustained
workload in run R10.

For any other value the top instantiates ``dwu_lanes_not_supported`` in the
generate block ``g_lanes_unsupported``. No such module exists, so
elaboration stops with an error and no netlist is produced. Elaborated with
``LANES`` = 2, the tools stop as follows (Verilator with ``-GLANES=2``,
Yosys ``read_verilog`` with ``chparam -set LANES 2`` as the flow reads the
RTL, and Yosys ``read_slang -G LANES=2``).

.. code-block:: text

   %Error-MODMISSING: rtl/comber_dwu.v:65:13: Cannot find file containing module: 'dwu_lanes_not_supported'
   ERROR: Module `\dwu_lanes_not_supported' referenced in module `\comber_dwu' in cell `\g_lanes_unsupported.u_lanes_not_supported' is not part of the design.
   rtl/comber_dwu.v:65:13: error: unknown module 'dwu_lanes_not_supported'

A second lane would add a ray generator, lens mapper, gain lookup, directory
port, sampler and corrector. Both lanes would take adjacent columns of one
camera, and in a seam band an A pair would be followed by the B pair, with a
two-deep buffer in the blender. Adjacent neighbourhoods read adjacent words,
which the even and odd macros serve in one cycle. A bank conflict would stall
like a miss and end with the re-read in the next cycle. The pixel stream
carries one pixel a cycle, so two lanes could raise throughput from 0.893 to
at most 1.0 pixels a cycle, and only where fills keep up.
