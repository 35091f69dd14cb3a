=====================================
Comber-DWU Interface Specification
=====================================

1 Interface
===========

``comber_dwu`` is configured over a 32-bit AHB-Lite slave on ``fab_clk``,
reads source tiles over a 128-bit AXI4 read master on ``core_clk`` and writes
output pixels on a 32-bit valid/ready stream on ``core_clk``. A level
interrupt on ``fab_clk`` reports the end of each frame and AXI read errors.
The two clocks are asynchronous. Every transfer between them is made inside
the block, so each port is timed against its own clock only. Cycle counts
between the domains hold at the rated clocks, core_clk 909 ps and fab_clk
2.5 ns.

Software programs the frame registers, writes ``CTRL.START`` and waits for
the frame done interrupt. START copies the frame registers into a staging set
on fab_clk, and the core loads its own copy of that set when it is idle. The
registers can therefore be rewritten for the next frame while a frame runs.
Both gain grids are mapped into the AHB address space and are reached through
the core clock domain.

This document gives everything that is visible at the ports and in the
registers. The function of the datapath is given in the Comber-DWU
Specification, and the pin placement in the Comber-DWU Floorplan, section 3.

2 Ports
=======

The ports are listed in the following table. Directions are seen from the
block. Every output is driven by the block at all times.

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.1 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low, also ARESETn of the AXI port
   * - ``fab_clk``
     - in
     - 1
     -
     - fabric clock, 400 MHz
   * - ``fab_rst_n``
     - in
     - 1
     - fab_clk
     - fabric reset (HRESETn), active low, asserted at any time, released on
       a fab_clk edge
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     -
     - scan test, passes both reset pins straight to the flops
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs (low in the RTL, chains are stitched in the back end)
   * - ``axi_arvalid``
     - out
     - 1
     - core_clk
     - AR valid
   * - ``axi_arready``
     - in
     - 1
     - core_clk
     - AR ready
   * - ``axi_araddr``
     - out
     - 40
     - core_clk
     - burst byte address, 64-byte aligned
   * - ``axi_arlen``
     - out
     - 8
     - core_clk
     - always 3 (4 beats)
   * - ``axi_arsize``
     - out
     - 3
     - core_clk
     - always 4 (16 bytes a beat)
   * - ``axi_arburst``
     - out
     - 2
     - core_clk
     - always 1 (INCR)
   * - ``axi_rvalid``
     - in
     - 1
     - core_clk
     - R valid
   * - ``axi_rready``
     - out
     - 1
     - core_clk
     - R ready
   * - ``axi_rdata``
     - in
     - 128
     - core_clk
     - R data, four pixels, lowest address in bits 31:0
   * - ``axi_rresp``
     - in
     - 2
     - core_clk
     - R response, anything but OKAY sets ``IRQ_STATUS.AXI_ERROR``
   * - ``axi_rlast``
     - in
     - 1
     - core_clk
     - last beat of a burst
   * - ``px_data``
     - out
     - 32
     - core_clk
     - output pixel, Y in bits 9:0, Cb in 19:10, Cr in 29:20, bits 31:30 zero
   * - ``px_valid``
     - out
     - 1
     - core_clk
     - pixel valid
   * - ``px_ready``
     - in
     - 1
     - core_clk
     - pixel ready
   * - ``px_sof``
     - out
     - 1
     - core_clk
     - first pixel of the window, low while ``px_valid`` is low
   * - ``px_eof``
     - out
     - 1
     - core_clk
     - last pixel of the window, low while ``px_valid`` is low
   * - ``ahb_hsel``
     - in
     - 1
     - fab_clk
     - slave select
   * - ``ahb_haddr``
     - in
     - 13
     - fab_clk
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - fab_clk
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - fab_clk
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - fab_clk
     - transfer size, only 2 (word) is legal
   * - ``ahb_hwdata``
     - in
     - 32
     - fab_clk
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - fab_clk
     - bus ready, qualifies the address phase
   * - ``ahb_hreadyout``
     - out
     - 1
     - fab_clk
     - slave ready
   * - ``ahb_hresp``
     - out
     - 1
     - fab_clk
     - response, 0 OKAY, 1 ERROR
   * - ``ahb_hrdata``
     - out
     - 32
     - fab_clk
     - read data, valid in the last cycle of a read data phase
   * - ``irq``
     - out
     - 1
     - fab_clk
     - interrupt, active high level, from a register

The AHB port has no HPROT, HBURST or HMASTLOCK. A burst is served as a
sequence of single transfers, and SEQ is treated as NONSEQ. The AXI port has
no ID signals, because every burst uses one ID and responses return in order.

3 AHB-Lite slave
================

3.1 Transfers
-------------

A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]``
are high at a fab_clk edge. IDLE and BUSY transfers get a zero-wait OKAY.
Every legal transfer is a word transfer (``ahb_hsize`` = 2) to a word-aligned
address that the register map of section 4 lists. The data phase of each
kind of transfer is given in the following table, counted in fab_clk cycles
with ``ahb_hreadyout`` low.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Transfer
     - Wait states
     - Response
   * - register read or write
     - 0
     - OKAY
   * - write to ``CTRL``
     - 1
     - OKAY, or ERROR after the wait state when START is refused
   * - read or write of a gain grid word
     - 6 to 7, or 7 to 9 when its address phase is sampled on the edge
       that ends another gain access and 6 to 8 on the edge after it, plus
       the gain macro wait of section 9.1
     - OKAY, or ERROR while the core is in reset
   * - illegal transfer (section 3.2)
     - none before the ERROR
     - ERROR

An ERROR response takes two cycles, with ``ahb_hresp`` high in both and
``ahb_hreadyout`` low in the first. A refused START therefore shows one cycle
with ``ahb_hreadyout`` low and ``ahb_hresp`` low, then the two ERROR cycles.
A transfer that ends with ERROR changes no register, staging word or gain
word. ``ahb_hrdata`` is valid only in the last cycle of a read data phase. At
other times its value is not defined.

Back-to-back transfers follow the usual AHB pipeline: a register write takes
effect at the end of its data phase, and a read in the next data phase
returns the new value.

3.2 Errors
----------

The following transfers end with an ERROR response:

* a transfer with ``ahb_hsize`` other than 2, or with ``ahb_haddr[1:0]`` not
  zero,
* an address that section 4 does not list, including every address from
  0x1000 up,
* a write to a read-only register (``ID``, ``STATUS``, ``FRAME_COUNT``),
* a ``CTRL`` write with ``START`` set while ``STATUS.START_PENDING`` or
  ``STATUS.CORE_IN_RESET`` is set, or while either camera's ``SIZE`` holds a
  width or height of zero (from release 1.1, section 4.4),
* a gain grid access while ``STATUS.CORE_IN_RESET`` is set, or one during
  which the core enters reset.

Reserved bits of a listed register read as zero, and writes to them are
ignored.

3.3 First transfer after a reset
--------------------------------

The address phase and the response logic of the slave are reset by
``fab_rst_n`` itself, while the register file is reset by the output of a
two-flop reset synchronizer. A transfer whose address phase is sampled on the
first fab_clk edge with ``fab_rst_n`` high is therefore taken. Its data phase
is held with ``ahb_hreadyout`` low until the register file has left reset,
which adds 2 wait states to a register transfer sampled on that first edge
and 1 to one sampled on the second. A CTRL write sampled on those edges takes
2 or 1 wait states in all, and a gain grid access 7 to 8 or 6 to 7, plus the
gain macro wait. The transfer then completes as in the table of section 3.1.

While ``fab_rst_n`` is low, no transfer is taken, ``ahb_hreadyout`` is high
and ``ahb_hresp`` is low from the first fab_clk edge of the reset.

4 Registers
===========

4.1 Register map
----------------

The registers are listed in the following table. Addresses are byte addresses
on ``ahb_haddr``. Access RW is read and write, RO read only, W1C read and
write one to clear. The frame registers (from 0x020) and the camera registers
are copied into the staging set by START and take effect from the frame that
START begins.

.. list-table::
   :header-rows: 1
   :widths: 18 20 8 18 36

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x4457_0100
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_0000
     - bit 0 ``START``, reads as zero
   * - 0x008
     - ``STATUS``
     - RO
     - see 4.2
     - frame and handshake state
   * - 0x00C
     - ``IRQ_STATUS``
     - W1C
     - 0x0000_0000
     - interrupt events
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0x0000_0000
     - interrupt enables
   * - 0x014
     - ``FRAME_COUNT``
     - RO
     - 0x0000_0000
     - frames completed, bits 15:0, wraps
   * - 0x020
     - ``MODE``
     - RW
     - 0x0000_0004
     - frame options
   * - 0x024
     - ``WIN_ORIGIN``
     - RW
     - 0x0000_0000
     - output window origin
   * - 0x028
     - ``WIN_SIZE``
     - RW
     - 0x0F00_1E00
     - output window size, 7680 x 3840
   * - 0x02C
     - ``SEAM_COLS``
     - RW
     - 0x1680_0780
     - seam columns, 1920 and 5760
   * - 0x030
     - ``EXP_STEP``
     - RW
     - 0x0000_0004
     - exposure step
   * - 0x040 to 0x0BC
     - camera A
     - RW
     - see 4.4
     - camera A geometry
   * - 0x0C0 to 0x13C
     - camera B
     - RW
     - see 4.4
     - camera B geometry
   * - 0x200 to 0x27C
     - ``EXP_CELL[0..31]``
     - RW
     - see 4.4
     - seam cell of each exposure segment
   * - 0x800 to 0xBFC
     - ``GAIN_A[0..255]``
     - RW
     - not reset
     - camera A gain grid
   * - 0xC00 to 0xFFC
     - ``GAIN_B[0..255]``
     - RW
     - not reset
     - camera B gain grid

4.2 Control and status
----------------------

The fields of the control and status registers are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Register
     - Bits
     - Field
   * - ``CTRL``
     - 0
     - ``START``: writing 1 starts a frame (section 5.1). Writing 0 has no
       effect.
   * - ``STATUS``
     - 0
     - ``FRAME_BUSY``: a frame runs in the core, from its start until one
       core_clk cycle after its last pixel has been accepted at the stream
       port. In a frame with ``MODE.EXPOSURE_EN``, ``EXPOSURE_BUSY`` is set
       before ``FRAME_BUSY`` clears, so the two never read clear together
       from the start of the frame to the end of its rewrite.
   * -
     - 1
     - ``START_PENDING``: a START has been taken and its handshake with the
       core has not yet returned to idle.
   * -
     - 2
     - ``CORE_IN_RESET``: the core clock domain is in reset.
   * -
     - 3
     - ``EXPOSURE_BUSY``: an exposure rewrite is pending or running.
   * - ``IRQ_STATUS``
     - 0
     - ``FRAME_DONE``: set when a frame's last pixel is accepted.
   * -
     - 1
     - ``AXI_ERROR``: set when an R beat arrives with ``axi_rresp`` not OKAY.
   * - ``IRQ_ENABLE``
     - 1:0
     - enable of the ``IRQ_STATUS`` bit of the same number
   * - ``FRAME_COUNT``
     - 15:0
     - incremented with each ``FRAME_DONE`` event
   * - ``MODE``
     - 0
     - ``KEEP_TILES``: 1 keeps the tile buffer's contents at frame start, 0
       invalidates every tile. Tiles may be kept only while each camera's
       ``BASE``, ``PITCH`` and ``SIZE`` are unchanged since they were filled,
       because a fill holds only the rows inside the image of its frame.
   * -
     - 1
     - ``EXPOSURE_EN``: 1 runs the exposure rewrite after the frame.
   * -
     - 2
     - ``TWO_PROBES``: 1 issues two prefetch probe samples per camera and
       block, 0 one. The reset value is 1, because one probe leaves the
       sustained workload below 0.80 pixels a cycle.
   * - ``WIN_ORIGIN``
     - 12:0
     - first output column of the window
   * -
     - 27:16
     - first output row of the window
   * - ``WIN_SIZE``
     - 13:0
     - window width in columns, a multiple of 16, at least 16
   * -
     - 28:16
     - window height in rows, a multiple of 8, at least 8
   * - ``SEAM_COLS``
     - 12:0
     - seam column 0, centre of the first seam band
   * -
     - 28:16
     - seam column 1, centre of the second seam band
   * - ``EXP_STEP``
     - 9:0
     - exposure gain step, in units of the gain's last bit
   * - ``EXP_CELL[n]``
     - 7:0
     - gain grid index of the seam cell of camera ``n / 16``, segment
       ``n % 16``

``STATUS`` bits 0, 2 and 3 are taken from the core through synchronizers, so
they follow the core by two to three fab_clk cycles. ``STATUS`` reads 0x4
while the core is in reset and the fabric side is not. ``irq`` is the OR of
``IRQ_STATUS & IRQ_ENABLE``, registered, and follows either register by one
fab_clk cycle. An event that arrives in the cycle of a clearing write to
``IRQ_STATUS`` stays set.

4.3 Window and seam values
--------------------------

The window must lie inside the output frame (origin plus size at most 7680
columns and 3840 rows), and each seam band must lie inside the frame. The
block does not check these rules. The seam bands are ``seam0 - 230 <= c <
seam0 + 230`` and ``seam1 - 230 <= c < seam1 + 230``, and a column ``c`` with
``seam0 <= c < seam1`` is taken from camera A.

4.4 Camera registers
--------------------

Each camera has a block of registers at 0x040 (camera A) or 0x0C0 (camera B).
The offsets within the block are given in the following table. Offsets that
the table does not list end with ERROR. Reset values describe the default
back-to-back pair: 2880 x 2880 pixel images with the centre at
(1439.5, 1439.5), an equidistant lens of 210 degrees, camera A looking along
the frame's forward axis and camera B turned 180 degrees about the vertical
axis.

.. list-table::
   :header-rows: 1
   :widths: 12 14 24 16 34

   * - Offset
     - Name
     - Fields
     - Reset
     - Meaning
   * - +0x00
     - ``BASE_LO``
     - 31:6 (5:0 read 0)
     - 0
     - byte address bits 31:0 of source pixel (0, 0)
   * - +0x04
     - ``BASE_HI``
     - 7:0
     - 0
     - byte address bits 39:32
   * - +0x08
     - ``PITCH``
     - 15:6 (5:0 read 0)
     - 11520
     - line pitch in bytes, a multiple of 64
   * - +0x0C
     - ``SIZE``
     - width 11:0, height 27:16
     - 2880, 2880
     - image size in pixels
   * - +0x10
     - ``CENTRE``
     - x 15:0, y 31:16
     - 0x59F8, 0x59F8
     - optical centre, unsigned with 4 fraction bits
   * - +0x14
     - ``GAIN_SCALE``
     - x 15:0, y 31:16
     - 341, 341
     - grid coordinate = pixel coordinate x scale / 2^16
   * - +0x20 to +0x40
     - ``MATRIX``
     - 17:0 each
     - identity (A), diag(-1, 1, -1) (B)
     - r00, r01, r02, r10, r11, r12, r20, r21, r22, signed, 16 fraction bits
   * - +0x50 to +0x5C
     - ``K1``, ``K3``, ``K5``, ``K7``
     - 23:0 each
     - K1 0x31_1C55, others 0
     - lens polynomial, pixels per radian to the power n, signed, 12
       fraction bits

The smallest legal image is 1 x 1 pixels. The sampler's neighbour is
clamped to the last column and row (``x1 = min(x0 + 1, W - 1)``, Comber-DWU
Specification, section 7.1), so a one-pixel image keeps the whole 2 x 2
neighbourhood inside it, while a width or height of zero leaves the clamp
range of section 5.1.4 of the Specification empty and makes the block read
outside the image. From release 1.1, a START with a zero width or height in
either camera is refused with ERROR (section 3.2), so no frame runs on such
an image. The other camera rules are not checked by the block. ``PITCH`` must
be at least 4 x width bytes, because the last burst of a line reads the
pixels up to the next multiple of 16, and the frame buffer (``BASE`` plus
``PITCH`` x height) must not pass the top of the 40-bit address space, where
the burst address wraps to zero.

The matrix and polynomial words read back as written, with the bits above
the field as zero. A matrix entry of 1.0 is 0x1_0000 and -1.0 is 0x3_0000. The reset K1 is
1440 / (105 degrees in radians) = 785.7707 pixels per radian, rounded half
up to 12 fraction bits. The geometry that these registers drive is given in
the Comber-DWU Specification, section 5.

The reset value of each ``EXP_CELL`` word is the grid index of the seam cell
of that segment for the default cameras. The values, in
decimal, are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Words
     - Reset values, segment 0 to 7 of the band
   * - 0 to 7 (camera A, band 0)
     - 22, 35, 50, 97, 129, 178, 195, 214
   * - 8 to 15 (camera A, band 1)
     - 24, 43, 60, 109, 141, 188, 203, 216
   * - 16 to 23 (camera B, band 0)
     - 24, 43, 60, 109, 141, 188, 203, 216
   * - 24 to 31 (camera B, band 1)
     - 22, 35, 50, 97, 129, 178, 195, 214

4.5 Gain grids
--------------

Each gain grid holds 256 words, one for each of 16 x 16 grid points. Word
``16 y + x`` holds grid point (x, y) as ``{2'b00, gCr[29:20], gCb[19:10],
gY[9:0]}``, each gain unsigned with 9 fraction bits (1.0 is 0x200). Bits 31:30
read as zero and are ignored on write. The grids are not reset, so software
writes every word before the first frame that uses them. A gain grid access
crosses to core_clk and waits for the gain macro (section 9.1).

5 Frame control
===============

5.1 START
---------

A frame starts in these steps:

1. Software writes ``CTRL`` with ``START`` set while ``START_PENDING`` and
   ``CORE_IN_RESET`` are clear and both cameras' sizes are legal. In the cycle that the write is decided, every
   frame and camera register and every ``EXP_CELL`` is copied into the staging
   set, and ``START_PENDING`` is set.
2. The core sees the request through a synchronizer and waits until it is
   idle: no frame running, walker done, pipeline empty, fills drained and no
   exposure rewrite pending or running. The idle state must hold for two
   core_clk cycles.
3. The core loads the staging set into its own registers in one cycle, and
   ``FRAME_BUSY`` is set. In the same cycle the tile buffer is invalidated
   unless ``MODE.KEEP_TILES`` is set, and the gain corner caches are
   invalidated.
4. The walker starts in the next cycle. The core acknowledges the request,
   and ``START_PENDING`` clears when the handshake has returned to idle on
   both sides.

With the core idle, the core loads the staging set 3 to 4 core_clk cycles
after the START decision, and ``START_PENDING`` clears 5 to 7 fab_clk cycles
after the START transfer completes. A START written while a frame runs waits
in step 2 until that frame, and its exposure rewrite when ``EXPOSURE_EN`` is
set, have ended. Registers written after START go to the live registers only
and apply from the next START. Software that writes frame registers right
after START therefore never changes the frame that START began.

A START refused with ERROR (section 3.2) changes nothing. Software polls
``START_PENDING`` before the next START.

5.2 Frame done and interrupts
-----------------------------

A frame ends when its last pixel (``px_eof``) is accepted at the stream port.
The core then clears ``FRAME_BUSY``, and the event crosses to fab_clk, where it
sets ``IRQ_STATUS.FRAME_DONE`` and increments ``FRAME_COUNT`` 8.4 to 10.9 ns
after the handshake of that pixel. ``AXI_ERROR`` events cross in the same
way and set ``IRQ_STATUS.AXI_ERROR`` 9.3 to 11.8 ns after the beat is taken.
An event raised before a core reset is still delivered (section 8.1). Events closer together than
one crossing handshake (about 10 ns) are merged into one. The exposure
rewrite, when enabled, starts after the frame's last pixel has been accepted
and sets ``EXPOSURE_BUSY`` until it ends.

6 AXI4 read port
================

The block issues only INCR bursts of 4 beats of 16 bytes, each 64-byte
aligned, one source tile row each, with up to 32 bursts outstanding. It
holds ``axi_arvalid`` and the address stable until ``axi_arready``, as AXI4
requires. ``axi_rready`` may fall in any cycle, when the write buffers of the
tile buffer are full. A beat with ``axi_rresp`` other than OKAY still counts
toward its burst, its data is written to the tile buffer, and it sets
``IRQ_STATUS.AXI_ERROR``. A burst ends with the beat that has ``axi_rlast``
high, so the memory must return exactly 4 beats for each burst.
No burst crosses a source line, and no burst is issued for a coordinate
outside a source image, because coordinates are clamped to the image edge.

7 Output pixel stream
=====================

A pixel moves on each core_clk edge with ``px_valid`` and ``px_ready`` both
high. ``px_data``, ``px_sof`` and ``px_eof`` stay stable while ``px_valid`` is
high and ``px_ready`` is low. ``px_ready`` may be held low for any time. The
pixels of a frame are sent in block order (Comber-DWU Specification, section
1.1), the first with ``px_sof`` and the last with ``px_eof``.

8 Resets
========

8.1 Effect of each reset
------------------------

Each reset pin is asserted asynchronously and released through a two-flop
reset synchronizer of its own domain, two edges after the pin rises. The
effect of each reset on the ports and registers is given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Core ports and state
     - AHB port, registers, ``irq``
   * - ``core_rst_n``
     - ``axi_arvalid``, ``axi_rready`` and ``px_valid`` fall at once, with or
       without a clock, and stay low until two core_clk edges after the pin
       rises. Outstanding bursts are forgotten. A running frame is abandoned
       without a frame done, and a running exposure rewrite stops.
     - Registers, the staging set and ``IRQ_STATUS`` keep their values. A
       frame done or AXI error raised before the pin fell still sets
       ``IRQ_STATUS`` and ``FRAME_COUNT``. ``CORE_IN_RESET`` is set within
       3 fab_clk cycles. A pending START is
       withdrawn (``START_PENDING`` clears) and is never served. Gain grid
       accesses and START end with ERROR.
   * - ``fab_rst_n``
     - A running frame and its exposure rewrite finish with the loaded
       configuration. A START that the core has not yet loaded is dropped.
       A gain access that the core has begun is completed on the macro.
     - Every register returns to its reset value, ``irq`` falls and a
       transfer in progress is abandoned. The staging set keeps its contents.
       Frame done and AXI error events during the reset are lost.
   * - both
     - as for ``core_rst_n``
     - as for ``fab_rst_n``

Neither reset clears the tile or gain macros. After a core reset the tiles
are unreachable, because their tags are invalid. The gain grids keep their
words, and an exposure rewrite cut short leaves some seam cells stepped.

8.2 Minimum length
------------------

Each reset pin must be held low for at least 16 fab_clk cycles (40 ns), with
both clocks running, whether it is asserted alone or together with the other.
The resets may be asserted and released in any order and at any time relative
to a transfer. Within that length every handshake between the domains
returns to idle on both sides, so the first START or gain access after the
reset is served normally. The derivation is given in the Comber-DWU
Specification, section 3.2.

9 Requests that meet
====================

9.1 Gain macro
--------------

Each gain macro has one port and three requesters, served in this order of
priority:

1. the corner fetch of the corrector (four reads that refill a corner set),
2. the exposure rewrite (a read, then a write, of one seam cell in each grid,
   16 times),
3. an AHB access.

An AHB access waits, with ``ahb_hreadyout`` low, until neither higher
requester holds its macro. During a frame this adds at most 4 core_clk
cycles, and after a frame at most the 80 core_clk cycles of one exposure
rewrite.

Every write to a gain macro, by AHB or by the exposure rewrite, also updates
every corner set that holds a copy of that grid point, on the same core_clk
edge E. A sample whose corners are selected after E uses the new value, and
one selected at or before E uses the old value. A write on the same edge as a
corner fetch's read data for that point wins, because that read was made
before the write. Since an AHB write crosses from fab_clk, the first output
pixel that uses a gain written during a frame is not fixed by the bus
transfer. A test that checks pixels therefore writes the grids between frames
or drains the pipeline before the write.

An AHB write to a seam cell that the exposure rewrite has read but not yet
written is replaced by the rewrite's value. Software that writes gains while
``EXPOSURE_BUSY`` is set must expect this.

9.2 Tile buffer
---------------

Reads of the tile buffer for samples have priority over fill writes. A beat
is written in any cycle that its macro is not read, and ``axi_rready`` falls
while a write buffer is full. A sample never reads a tile before the last
beat of that tile's fill has been written, and a tile is never filled twice
at once. Output pixels therefore do not depend on the timing of
``axi_rvalid``, ``axi_arready`` or ``px_ready``.

9.3 START and a running frame
-----------------------------

START may be written at any time that no START is pending and both camera
sizes are legal. The staging set
then holds the new configuration, and the running frame keeps the
configuration that it loaded. The core loads the new set only after the
running frame and its exposure rewrite have ended, so the next frame uses
the rewritten seam cells. A second START before the first is loaded ends
with ERROR.

9.4 Accesses while the other domain is in reset
-----------------------------------------------

The following table gives the outcome of each request made on one side while
the other side is in reset, or enters reset during the request.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Request
     - Outcome
   * - register read or write, core in reset
     - served normally
   * - START, core in reset
     - ERROR
   * - START taken, core enters reset before loading it
     - dropped, ``START_PENDING`` clears, no frame starts after the reset
   * - gain access, core in reset or entering reset
     - ERROR, the write may or may not have reached the macro
   * - START taken, fabric enters reset before the core loads it
     - dropped
   * - frame running, fabric in reset
     - the frame finishes, its frame done is lost if it ends during the
       reset and counted if it ends after
   * - gain access begun by the core, fabric enters reset
     - completed on the macro, never acknowledged, and the next access after
       the reset is served normally
