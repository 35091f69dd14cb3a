=====================================
Comber-DWU Verification
=====================================

1 Testbench
===========

``comber_dwu`` is verified at its ports by one self-checking testbench,
``comber_dwu_tb`` (``tb/comber_dwu_tb.sv``), built with Verilator
(``--binary --timing``). The testbench instantiates the block once with its
default parameters, drives both clocks and resets, acts as AHB-Lite master,
serves the AXI4 read port from a memory model (``tb/dwu_tb_axi_memory.sv``)
and compares every output pixel with the reference model. It reads nothing
inside the block. A run is selected with ``+test=NAME``, and every run ends
with ``BENCH PASS`` only after every scheduled frame has been checked pixel
for pixel. Any failed check prints a line starting with ``BENCH FAIL``, and
the run ends after 20 of them or at the first hang.

1.1 Clocks and resets
---------------------

``core_clk`` has the period given by ``+period_ns`` (909 ps by default), split
at a whole picosecond so that the period is exact at 1 ps resolution.
``fab_clk`` has a period of 2.5 ns and starts 0.3 ns late, so the two clocks
pass through every phase relation during a run. Every run starts with both
resets low for 40 ns, the minimum length of 16 fab_clk cycles given in the
Comber-DWU Interface Specification, section 8.2. Every later reset is also
held for at least that length, and is asserted and released between clock
edges.

1.2 AHB-Lite master
-------------------

The master issues word transfers with the usual AHB pipeline, so that the
address phase of one transfer overlaps the data phase of the one before. It
holds ``ahb_hwdata`` through wait states and drops a transfer that is in
progress when ``fab_rst_n`` falls. Responses are taken from values captured
at the fab_clk edge. Where a run needs an access in the first cycle after a
reset, the address phase is driven as the reset pin rises, so that the first
rising edge samples it.

1.3 Memory model
----------------

The memory model serves the AXI4 read port as listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Behaviour
   * - Image word
     - the 32-bit word at byte address ``a`` with seed ``s`` is
       ``h & 0x3FFF_FFFF``, where ``h = ((a >> 2) ^ s) * 0x9E37_79B1``
       modulo 2^32 and then ``h = h ^ (h >> 15)``
   * - Beat
     - four consecutive words, the lowest address in bits 31:0
   * - First beat
     - 100 core_clk cycles after the address handshake (the workload); other
       runs set 100 or 300 cycles
   * - Later beats
     - one a cycle, in order of the addresses, for as long as
       ``axi_rready`` is high
   * - Outstanding bursts
     - at most 32, with ``axi_arready`` low beyond that
   * - ``axi_arready``
     - high, or low at random in a given share of cycles in some runs
   * - ``axi_rresp``
     - OKAY, except one SLVERR beat in the first frame of the ``gain_corner``
       run and one SLVERR or DECERR beat in 25 frames of its core reset sweep
   * - Reset
     - ``core_rst_n`` is the port's ARESETn, so outstanding bursts are
       forgotten and ``axi_rvalid`` falls at once

1.4 Checks
----------

The checks are listed in the following table. Each one runs in every run.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - Rule
   * - Pixel data
     - every accepted ``px_data`` equals the next expected word, and bits
       31:30 are zero
   * - Frame marks
     - ``px_sof`` is high on the first pixel of each frame only, and
       ``px_eof`` on the last only
   * - Stream handshake
     - ``px_valid``, ``px_data``, ``px_sof`` and ``px_eof`` hold while
       ``px_ready`` is low, and no pixel arrives without a frame expected
   * - Burst legality
     - ``axi_arlen`` = 3, ``axi_arsize`` = 4, ``axi_arburst`` = INCR, the
       address 64-byte aligned, and the address and control stable from
       ``axi_arvalid`` to ``axi_arready``
   * - Burst address
     - the burst starts inside the configured image of camera A or B of the
       last two STARTs, in a row below the image height and a column below
       its width, and ends inside the line pitch
   * - Single fill
     - no burst address is requested again while it is outstanding
   * - AHB responses
     - no wait state or ERROR without a transfer in its data phase, ERROR
       responses of exactly two cycles, and ``ahb_hreadyout`` high and
       ``ahb_hresp`` low from the first edge of a fabric reset
   * - Core reset
     - ``axi_arvalid``, ``axi_rready`` and ``px_valid`` low 1 ps after
       ``core_rst_n`` falls, before any clock edge, and low at every edge
       of the reset
   * - Interrupt
     - ``irq`` rises after each checked frame, ``IRQ_STATUS`` and
       ``FRAME_COUNT`` agree, a write of 1 clears the flag, ``irq`` falls
       during a fabric reset
   * - Register and gain read-back
     - reads listed by the case files return the listed values
   * - Resident tiles
     - a frame whose case gives its pixel span (section 2) issues no burst,
       and the core_clk cycles from its first pixel to its last, both
       included, equal that span
   * - Unknown values
     - no unknown bit on ``axi_arvalid``, ``axi_rready``, ``px_valid``,
       ``ahb_hreadyout``, ``ahb_hresp`` or ``irq`` after reset, nor on
       ``axi_araddr`` or the pixel while valid (four-state simulators only)
   * - Progress
     - a frame that makes no progress for 40,000 core_clk cycles, an AHB
       transfer held for 2,000 fab_clk cycles and a run longer than 400 us
       of simulated time each fail the run

2 Expected data
===============

The expected data is generated by ``tests/make_cases.py`` from the reference
model (``model/geometry.py``, ``model/photometric.py`` and ``model/frame.py``).
The script chooses every register set, window, seed and memory latency, and
writes them with the expected output into ``tests/cases``. The testbench
holds no configuration of its own. After a change of the model, the files are
regenerated with ``python3 tests/make_cases.py``, which takes about 15 s.
Every generated file begins with a comment line saying so, and the files are
never edited by hand.

The following table lists the files.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``gains.hex``
     - the 512 gain words (camera A, then camera B) written before every
       run's first frame
   * - ``NAME_steps.hex``
     - the run's steps, one 64-bit word each
   * - ``NAME_pixels.hex``
     - the expected output words of every frame of the run, in order
   * - ``gain_access_alternate.hex``
     - the expected words with one gain point rewritten during the first
       frame

The gain table rises from 1.0 at the grid centre to about 1.55 at its
corners, with random offsets, and holds exactly 1.0 (0x200) in every seam
cell. An exposure down-step from there stores 0x1FC, which a macro model that
ORs its writes would turn into 0x3FC.

Each step word holds a code in bits 63:56, an address in bits 55:32 and a
value in bits 31:0. The codes are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Code
     - Step
     - Action
   * - 1
     - write
     - AHB write of the value to the address, expecting OKAY
   * - 2
     - check
     - AHB read of the address, expecting OKAY and the value
   * - 3
     - seed
     - new image seed, taken once no burst is outstanding
   * - 4
     - frame
     - end of a frame's configuration, with its pixel count as the value
   * - 5
     - latency
     - memory latency in core_clk cycles
   * - 6
     - mark
     - end of a group of steps that a run issues at a chosen time
   * - 7
     - count
     - sample (1), probe (2) or tile (3) count, or pixel span (4), of the
       next frame
   * - 0
     - end
     - end of the run

Every frame is preceded by writes of all frame registers (0x020 to 0x13C)
and seam cells (0x200 to 0x27C), so that each frame is fully defined by its
own steps. The pixel span is given for frames whose tiles are all resident.
It is the number of samples and probes in the model's issue order from the
sample that yields the first pixel to the one that yields the last, because
each takes one cycle when nothing stalls. When ``MODE.EXPOSURE_EN`` is set,
the model's rewritten gains carry into the next frame and the seam cells are
read back after the rewrite.

3 Runs
======

The runs are listed in the following table with the review findings that
they cover. The findings are numbered as in the Comber-DWU Design Review.

.. list-table::
   :header-rows: 1
   :widths: 15 65 20

   * - Run
     - What it checks
     - Findings
   * - ``workload``
     - The sustained workload (3840 x 8 pixels across the seam band at
       column 5760, 277 tile fills, 14 gain cell edges) with exposure, then
       a 64 x 8 window twice, the second with ``MODE.KEEP_TILES`` set.
       Measures throughput and latency (section 4). The kept frame is
       checked against its pixel span.
     - R2, R3, R8
   * - ``backpressure``
     - Three frames in the seam band. In the first (64 x 8), ``px_ready``
       stays low except for short pulses every 120 to 300 cycles and one
       cycle just after each tile's last row arrives, so that a miss stall
       ends with one free FIFO entry and the FIFO fills again at once. In
       the second (256 x 8, one probe a block), ``px_ready`` falls at an
       offset after each last beat that moves by one cycle each time (0 to
       23) for 3 to 39 cycles. In the third, ``px_ready`` is random (60%
       high).
     - R1, R10
   * - ``core_reset``
     - A core reset in mid-frame with ``axi_arvalid`` and a burst active,
       the port checked 1 ps after assertion, ``CORE_IN_RESET`` and an ERROR
       on a gain read during the reset, registers kept, a gain read in the
       first fab_clk cycle after the reset. A kept-tiles frame that must
       not use the abandoned fills. A second reset with ``core_clk``
       stopped at assertion, and a START in the first cycle after it. A
       last reset released in the high phase of ``core_clk``, with a
       fab_clk edge between the first two core_clk edges after the pin
       rises, and ``STATUS`` read in every fab_clk cycle. ``CORE_IN_RESET``
       must read as set up to the second fab_clk edge after the second
       core_clk edge, where the core leaves reset, and as clear after it.
       Then 27 frames of 16 x 8 pixels with a memory latency of 4 cycles,
       each followed by a core reset 0.1 to 15.1 ns after the edge that
       takes its last pixel (0.2 ns steps up to 3.9 ns, then 1.6 ns steps).
       After each reset ``FRAME_COUNT`` must have grown by exactly one and
       ``IRQ_STATUS`` must read 0x1.
     - R5
   * - ``fab_reset``
     - A fabric reset in mid-frame while a gain read waits on the core. The
       frame finishes exactly, the first AHB write after the reset is
       taken, and every frame register reads its reset value. Then a
       fabric reset swept across a START transfer and the core's load in
       0.6 ns steps (10 positions): each START runs its frame in full or is
       dropped.
     - R4, R5, S4, S5
   * - ``both_resets``
     - Both resets from power-up (with a random start state when the run
       has ``+verilator+rand+reset+2``), then in each fab_clk cycle of a
       gain write crossing (the word holds its old or new value), in each
       of 12 cycles after a START (no frame, no burst, idle status), and at
       6 points after a frame's last pixel (no frame done counted). A last
       frame checked in full.
     - R5
   * - ``start_rewrite``
     - A first frame across the high edge of band 1, with two STARTs back
       to back (OKAY then ERROR). The next frame's matrix, polynomial, base
       addresses, window and seam columns written at once and started while
       the first frame runs, so that its band 1 edge differs from the
       running one. While that START is pending, the gain scales, window
       origin and seam columns of the frame after are written and a START
       is refused (ERROR). Neither may reach the pending frame. That third
       frame has an odd origin (6403, 2117) and a camera B image of 1600
       rows, so that some samples clamp to its last row, and a fourth frame
       uses the full image on the same window. All frames exact. Unmapped,
       misaligned, halfword and read-only accesses end with ERROR, and
       address bits 5:0 of ``BASE_LO`` and ``PITCH`` read as zero.
     - R4, S6
   * - ``gain_access``
     - Gain reads of both grids during a frame, writes to unused grid
       points, and a write to a grid point that every pixel of the frame
       uses, issued half way through. The output must switch once from the
       old to the new expected stream and stay there. Gain reads and writes
       during the exposure rewrite, then a frame with the rewritten and
       written gains. Every point written in one grid reads back unchanged
       from the other.
     - R3
   * - ``refill``
     - Two 512 x 8 frames needing more than 16 tiles, with exposure and
       long stalls (``px_ready`` low for 300 of every 900 cycles, random
       otherwise). The exposure steps the seam cells down from 0x200, and
       the second frame uses the rewritten gains.
     - R1, R2, R10
   * - ``pending_hit``
     - A window whose first neighbourhood spans two tiles, with a memory
       latency of 300 cycles, then a seam band window near the fisheye edge
       with ``axi_arready`` low in 30% of cycles.
     - R6, S2
   * - ``new_image``
     - The same window with a new image seed between frames, then kept
       tiles with the new seed, with two probes a block and with one. A
       window in camera B only, then kept tiles there with one probe,
       started while the frame before runs. Its first pixel must leave
       exactly 63 core_clk cycles after the last pixel of that frame, a
       count that includes the two idle cycles of the frame start.
     - S1
   * - ``gain_corner``
     - A window whose block straddles a gain grid cell corner, and a seam
       band window straddling a cell edge in camera B with random
       ``px_ready``. One SLVERR beat sets ``IRQ_STATUS.AXI_ERROR`` and
       leaves the pixels exact. Then 27 frames of 32 x 16 pixels, each
       abandoned by a core reset after one of its beats 5 to 12. In 25 of
       them that beat is SLVERR or DECERR, the reset falls 0.1 to 9.9 ns
       after it (0.2 ns steps up to 3.9 ns, then 1.2 ns steps), and
       ``IRQ_STATUS`` must read 0x2. In the last two the beat is OKAY and
       ``IRQ_STATUS`` must read 0. ``FRAME_COUNT`` must not change.
     - R3, S3

Finding R9 concerns ``LANES`` = 2, which is not built, and R7, R11 and R12
are covered by flow runs.

The size check of ECO 1 has a run of its own. Its checks are also listed
in the Comber-DWU ECO 1 document, section 2, and the review findings that it
covers are E2 to E7 and M3 of the Design Review, section 2.

.. list-table::
   :header-rows: 1
   :widths: 15 65 20

   * - Run
     - What it checks
     - Findings
   * - ``size_check``
     - STARTs refused for each camera and dimension at zero, during a
       running frame and with the core idle, with every register and port
       unchanged; ``CTRL`` = 0 with a zero size; a ``SIZE`` write just before
       START for each camera and field in both directions; each reset from
       each cycle of a refusal; bit-exact frames at 1 x 1, 1 x 40, 200 x 1
       and every power of two from 2 to 2048.
     - E2 to E7, M3

4 Measurements
==============

The workload run prints the figures listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Figure
     - Definition
   * - ``pixels_per_cycle``
     - output pixels of the workload over the core_clk cycles from the frame
       start seen at core_clk to the last pixel
   * - ``cycles``
     - the core_clk cycles of that span
   * - ``tile_fills``
     - bursts of the workload frame over 16
   * - ``probe_samples``
     - probe samples of the workload frame, from the model
   * - ``source_tiles``
     - distinct source tiles that the workload frame reads, from the model
   * - ``stall_cycles``
     - cycles of the span not taken by a sample or a probe, which includes
       the pipeline fill at the start
   * - ``latency_cycles``
     - core_clk cycles from the frame start seen at core_clk to the first
       pixel of the kept-tiles frame
   * - ``workload_start_ns``, ``workload_end_ns``
     - the span of the workload frame, for the power window

The frame start seen at core_clk is taken as the second core_clk edge after
the fab_clk edge that completes the START write, which is where the output of
the request synchronizer changes. The figure therefore includes the core's
wait for idle and its load, and is an upper bound of the latency from the
first ray. The run fails below 0.80 pixels a cycle or above 72 cycles.

The workload runs with ``MODE.TWO_PROBES`` set. The measured results are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - One probe
     - Two probes
     - Target
   * - ``pixels_per_cycle``
     - 0.793
     - 0.852
     - at least 0.80
   * - ``cycles``
     - 38,734
     - 36,041
     - at most 38,400
   * - ``tile_fills``
     - 277
     - 277
     -
   * - ``probe_samples``
     - 267
     - 534
     -
   * - ``stall_cycles``
     - 4,067
     - 1,107
     -
   * - ``latency_cycles``
     - 58
     - 58
     - at most 72

5 Running
=========

The testbench is built and run from the project's root as follows.

.. code-block:: sh

   verilator --binary --timing --timescale 1ns/1ps --top-module comber_dwu_tb \
       rtl/*.v tests/models/*.v tb/*.sv -o comber_dwu_tb
   obj_dir/comber_dwu_tb +test=workload +period_ns=0.909

The run names are ``workload``, ``backpressure``, ``core_reset``,
``fab_reset``, ``both_resets``, ``start_rewrite``, ``gain_access``,
``refill``, ``pending_hit``, ``new_image``, ``gain_corner`` and
``size_check``. The ``both_resets`` run is given
``+verilator+rand+reset+2 +verilator+seed+7`` so that its first reset starts
from a random state. All twelve runs take about 9 s together on RTL, and the
build about 50 s.

The assertion ``status_one_change`` in ``dwu_cfg_cdc`` holds in every run.
It fails when a core_clk edge outside reset changes more than one of
``start_ack``, ``frame_running`` and ``exposure_running``, the core levels
that cross to ``STATUS`` and ``START_PENDING``. The bench cannot see that
fault at the ports, since both synchronizers sample on the same fab_clk edge
in simulation. The RTL leaves the assertion out under Icarus
Verilog, which has no ``$past``. The crossings of those three levels with
their paths set apart are run on ``dwu_cfg_cdc`` alone by
``make status-skew-sim``, in the table below.

The same testbench runs in Icarus Verilog, where the unknown-value check of
section 1.4 takes effect. The ``new_image`` run takes about 21 minutes there,
most of it in the carry-save multipliers of the mapping lane:

.. code-block:: sh

   iverilog -g2012 -s comber_dwu_tb -o comber_dwu_tb.vvp \
       tb/*.sv rtl/*.v tests/models/*.v
   vvp -n comber_dwu_tb.vvp +test=new_image

The project's own checks beside the sign-off command are listed in the
following table. ``make signoff`` runs all of them on the final database,
beside the sign-off command, and each one fails on a missing input file or a run that does not
reach its end.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Input
     - Passes when
   * - ``check-floorplan``
     - ``scripts/check_floorplan.tcl``
     - placed database
     - outline, 53% +- 1% utilization with scan, macros, keep-outs, pins and
       layers are as the floorplan document states
   * - ``check-scan-final``
     - ``scripts/check_scan.tcl``
     - final database
     - 16 chains trace from ``scan_in`` to ``scan_out`` on one clock each,
       every scan flop is on one chain, and no chain holds a synchronizer flop
   * - ``clock-skew``
     - ``scripts/clock_skew.tcl``
     - final database and SPEF
     - the arrival of core_clk, and of fab_clk, over every register and SRAM
       clock pin of that clock spreads by at most 80 ps at SS and at FF
   * - ``vt-share``
     - ``scripts/vt_share.tcl``
     - final database
     - SLVT cells are at most 35% of the standard cells, physical-only cells
       aside
   * - ``scan-sim``
     - ``scripts/scan_shift_sim.tcl``
     - final netlist
     - a pattern shifted through every chain in shift mode comes out intact
       after exactly as many cycles as the chain has flops
   * - ``reset-x-sim``, ``reset-x-sim-netlist``
     - ``scripts/reset_x_sim.tcl``
     - RTL, final netlist
     - in Icarus, with both resets applied for their minimum length together
       and in either order, no control output is unknown at any clock edge
       after the reset, and the address, pixel and read data are known
       whenever they are valid
   * - ``status-skew-sim``
     - ``scripts/status_skew_sim.py``, ``tb/dwu_status_skew_tb.sv``
     - RTL of ``dwu_cfg_cdc``, the functional constraints, the clock-skew
       limits
     - in Icarus, with the START acknowledge, ``frame_running`` or
       ``exposure_running`` late against the other two, or the other two
       late against it, by its path bound from the constraints plus both
       clocks' skew limits plus 150 ps (610 ps), every one of 250 fab_clk
       phases of 10 ps runs a frame with its rewrite in which the fabric
       reads only combinations that the core held, never both busy levels
       clear inside the frame, ``START_PENDING`` clear only after
       ``FRAME_BUSY`` set, and ``FRAME_BUSY`` clear by the edge that sets
       ``FRAME_DONE``. It also runs in the landing checks.

6 Limits
========

The testbench observes the ports only, so some conditions are made likely
rather than proved to occur:

* The case of R1 in which the FIFO's almost-full flag rises in the cycle
  that a miss stall falls cannot occur in this RTL, because the flag rises
  only with a FIFO write and a tile miss blocks every write. The nearest
  case, the flag rising one edge after the release while the re-read data
  is held, is aimed at by the first ``backpressure`` frame. Whether it
  occurred is not visible at the ports. A probe of the two flags, run
  outside the testbench, counted one such release in that frame and one
  with the flag rising two edges after it.
* A demand hit on a pending tile (R6) and slot pressure (S2) are provoked by
  slow and throttled memory. The outcome is checked, not the path taken.
* A gain write during a frame is checked for one switch from old to new
  gains, since the Interface Specification, section 9.1, leaves the first
  pixel that uses it open.
* Verilator simulates two states, so the unknown-value check acts only in the
  Icarus run of section 5.
* Gain-miss stalls are seen only in the pixel span of frames on resident
  tiles. A corner set that never became free would change no pixel, only
  the refills and stalls of windows that use four grid cells of one camera
  within a few samples. No run has such a window, because a grid cell is
  far wider than a block at the usual scales, and a large scale saturates
  the grid coordinate a few source pixels from the image edge.
* Two safeguards cannot be reached from the ports. The flush mark of a
  pending tile slot (Comber-DWU Specification, section 7.5) is never set,
  because a frame starts only after the fills have drained. The fill unit
  never picks from an empty prefetch order, because every prefetch fill
  with rows left has an entry in it.
* A START with a camera width or height of zero is refused, and
  ``size_check`` checks the refusal. Bit-exact frames at 1 x 17, 17 x 1 and
  2 x 2 are not run.
* ``tests/read_bounds.py`` runs the reference model over 35 settings of the
  camera, window and seam registers and reports how far the sampled pixels
  and the fill bursts reach against each camera's image and frame buffer.
  It was run once on release 1.1 (11 minutes) and is not part of the bench.
  It finds zero sizes reading outside the image, and a line pitch below
  4 x width bytes or a frame buffer past the top of the address space
  reading outside the frame buffer, which the Interface Specification,
  section 4.4, leaves to software.
* Two of the mutants that the sign-off command draws survive every run.
  One holds bit 11 of camera A's width at 1 in the lens mapper's zero-width
  guard (``dwu_lens_map``, the ``limit_x0`` load). No input reaches that
  guard with a width of zero, because a START with a zero size is refused
  before the core loads its shadow registers. The other holds bit 1 of a
  camera B corner set's in-flight count at 1 when it counts down
  (``dwu_gain_lookup``), so that the set never becomes free again. That
  changes only gain-miss stalls, which the bullet above on corner sets
  explains.
* ``LANES`` = 2 is not built and has no run.
