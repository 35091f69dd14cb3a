==========================
Comber-DWU Design Review
==========================

1 Findings
==========

Before design work the architecture plan was reviewed against the
requirements alone. Each finding is a concrete case worked through the plan,
and the plan carries each fix. Findings R1 to R12 come from the review of the
plan, and S1 to S6 from a second review. The following
table gives each case, its severity, the fix or the reason for none, and the
bench run or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A stall registers in the cycle that a sample's bank reads are
       clocked. A prefetch word written to the same macro during the stall
       changes the macro outputs, and the sample resumes with another tile's
       pixels.
     - Serious
     - A read hold register captures the selected pixels of every read in the
       cycle after the read, stalled or not.
     - ``+test=backpressure``, ``+test=refill``
   * - R2
     - The kit's SRAM models OR each write into the stored word, so a refilled
       slot reads back the old bits and an exposure down-step stores the
       wrong gain.
     - Serious
     - Own overwrite models with the macros' module and pin names, used by
       every simulation and named in the sign-off configuration.
     - ``+test=workload``, ``+test=refill``
   * - R3
     - With one gain corner set per camera, a block that straddles a grid
       cell edge replaces the corners while earlier samples still need
       them, and the output is no longer bit-exact.
     - Serious
     - Four tagged corner sets per camera, each sample carrying its set
       index, refills only into a free set, a gain miss stall when none is
       free, and AHB and exposure writes updating cached corners.
     - ``+test=workload``, ``+test=gain_access``, ``+test=gain_corner``
   * - R4
     - The frame-start copy reads registers that AHB can still write, so a
       write right after START mixes old and new matrix words.
     - Serious
     - START copies the frame registers into a staging set, the core copies
       that set and acknowledges, and a fabric reset before the copy drops
       the start.
     - ``+test=start_rewrite``, ``+test=fab_reset``
   * - R5
     - Port handshakes follow the synchronized reset, so the first AHB write
       after reset is dropped with an OKAY response, and ``axi_arvalid`` and
       ``px_valid`` stay high after reset while no clock runs.
     - Serious
     - The AHB slave's address phase is released by the pin, and
       ``axi_arvalid``, ``axi_rready`` and ``px_valid`` are gated by the raw
       ``core_rst_n``.
     - ``+test=core_reset``, ``+test=fab_reset``, ``+test=both_resets``
   * - R6
     - A demand miss on a tile whose prefetch is still queued allocates the
       tile a second time (two matching tags) or waits for bursts that
       never issue.
     - Serious
     - Tags are invalid, pending or valid, a tile is never allocated twice,
       and a demand match on a pending tag waits and moves that fill's
       bursts ahead of every prefetch.
     - ``+test=pending_hit``
   * - R7
     - A bank's write buffer, hold registers and select fill 294 of the
       336 um2 of an 8 um channel, and at the plan's outline 13 um channels
       leave too little of the south edge for 224 pins.
     - Serious
     - The write buffers sit north of the macro row at each channel's
       mouth, and the channels keep address, select and hold logic only.
     - ``make place``, ``make check-floorplan`` (channels, soft blockages)
   * - R8
     - 16 outstanding bursts and prefetch by extrapolation give 0.78 to 0.80
       pixels a cycle on the workload, with no margin.
     - Serious
     - 32 outstanding bursts, probe samples for the block three ahead
       (camera B before a seam band), and slots protected until their block
       has passed. The target needs two probes a block
       (``MODE.TWO_PROBES``).
     - ``+test=workload`` (``FIGURE pixels_per_cycle`` with fill, probe and
       stall counts)
   * - R9
     - With ``LANES`` = 2 a bank conflict has no fill beat to end it, lanes
       split across A and B collide in half the samples, and the one-pixel
       stream caps two lanes at 1.0.
     - Minor
     - A conflict ends with a re-read in the next cycle, both lanes take one
       camera, and the cap is stated. ``LANES`` = 2 is not built.
     - none, since ``LANES`` = 2 is not built
   * - R10
     - Per-sample counters run during a stall, so a seam sample held for 164
       cycles is added to its exposure sum 164 times.
     - Minor
     - FIFO write, exposure sums and prefetch history change only when their
       stage advances with a valid sample.
     - ``+test=backpressure``, ``+test=refill``
   * - R11
     - M6 and M8 both run horizontally, so the lower grid meets the M8 and
       M9 mesh only by chance.
     - Minor
     - Sparse M7 straps join M6 to M8.
     - sign-off checks ``grid`` and ``ir`` (``make signoff``)
   * - R12
     - The outline arithmetic gave (7,000 + 6,318) / (192 x 128) = 54.2%,
       not 53%.
     - Minor
     - Utilization is defined at placement with scan in and the outline is
       derived from it at RTL freeze.
     - ``make check-floorplan`` on the placement at RTL freeze
   * - S1
     - Tiles kept from the previous frame are served as the new frame's
       pixels after the source frames change.
     - Serious
     - Tags are invalidated at every frame start unless
       ``MODE.KEEP_TILES`` is set.
     - ``+test=new_image``
   * - S2
     - A demand miss can find all 16 slots protected by prefetches and
       the pipeline, and the block hangs.
     - Serious
     - A demand miss may take any slot with no fill in flight that neither
       the held sample nor the sample at the directory uses (at most 8
       tiles), slots protected only by prefetch last.
     - ``+test=pending_hit``
   * - S3
     - The gain miss stall freezes the samples whose corner sets it waits
       for, so no set ever becomes free.
     - Serious
     - A gain miss holds only the walker to the gain lookup. Later stages
       drain with bubbles.
     - ``+test=gain_corner``
   * - S4
     - A fabric reset at frame start clears the staging registers while the
       core copies them, loading a cleared configuration.
     - Serious
     - Staging data registers have no reset, and the core drops a start if
       it sees the fabric reset before its copy.
     - ``+test=fab_reset``, ``+test=both_resets``
   * - S5
     - The first AHB write after reset is accepted while the registers are
       still in reset, and the raw reset pin feeding synchronous logic has
       no input delay.
     - Serious
     - The data phase of that transfer is held with ``ahb_hreadyout`` low
       until the registers leave reset, and ``fab_rst_n`` gets the AHB input
       delay.
     - ``+test=fab_reset``, sign-off checks ``sdc`` and ``constrained``
   * - S6
     - A START written while one is pending holds the AHB bus for up to a
       frame, or for ever while the core is in reset.
     - Serious
     - The second START ends with an ERROR response and changes nothing.
       Software polls ``STATUS.START_PENDING``.
     - ``+test=start_rewrite``

2 ECO 1
=======

The plan of ECO 1 (Comber-DWU ECO 1, section 1) was reviewed against the
Specification and the Interface Specification alone, before its RTL was
written, by working concrete cases through it cycle by cycle. The reference
model was then run over the camera registers to find other legal settings
that read outside an image. The following table gives each finding, with
E1 to E11 from the review and M1 to M3 from the model. The bench run named
is the patched bench's (``eco/design.json``).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Matching the new netlist register by register reaches every staging
       register's multiplexer, because its select is the changed START
       term, so about 1,130 multiplexers would be copied and as many
       removed, against a plan of 20 cells.
     - Serious
     - The patch gives new functions to the database nets that carry the
       changed terms, at the roots of their buffer trees, and drives each
       root from the copied logic. Every endpoint is then simulated again
       before the layout is touched.
     - ``make eco1`` (patch report), sign-off checks ``goals``, ``frozen``
       and ``equiv`` of ``comber_dwu_eco1``
   * - E2
     - The Interface Specification still said that a START with a zero size
       is taken (sections 3.2, 5.1 and 9.3), and the ID register does not
       change, so software cannot tell release 1.1 from 1.0.
     - Serious
     - The Interface Specification (sections 3.2, 4.4, 5.1, 9.3) and the
       Specification (section 10.1) state the refusal and the 1 x 1
       minimum. ID stays as it is, because the ECO changes nothing else.
     - ``+test=size_check``
   * - E3
     - A zero test that leaves out one bit of a field still passes every
       planned run, and then refuses a legal size such as 1024.
     - Minor
     - none needed in the design
     - ``+test=size_check``: every field at each power of two from 1 to
       2048
   * - E4
     - A refusal term not tied to START would refuse a ``CTRL`` write of 0
       while a size is zero.
     - Minor
     - The term is ``START`` and (``START_PENDING`` or ``CORE_IN_RESET`` or
       a zero size).
     - ``+test=size_check`` (``CTRL`` = 0 with a zero size ends OKAY)
   * - E5
     - No run resets either domain during a size refusal.
     - Minor
     - none needed in the design
     - ``+test=size_check``: fabric, core and both resets from each cycle
       of the refusal, then the first transfer and a legal START
   * - E6
     - A size flag taken one cycle late passes a test that writes one
       field in one direction only.
     - Minor
     - none needed in the design
     - ``+test=size_check``: each camera and field, zero then START and
       legal then START, back to back
   * - E7
     - The default cameras never reach the image edge, so the edge cases
       ``x1 = x0`` and ``y1 = y0`` run only at 1 x 1.
     - Minor
     - none needed in the design
     - ``+test=size_check``: 1 x 1, 1 x 40, 200 x 1 and every power of two
       from 2 to 2048, bit-exact; 1 x 17, 17 x 1 and 2 x 2 are not run
   * - E8
     - ``PITCH`` may legally be below 4 x width bytes (even 0), and a burst
       then crosses into the next line and reads past the frame buffer.
       The ECO closes only the empty clamp range.
     - Minor
     - Not fixed in ECO 1. The Interface Specification, section 4.4, states
       the rule and that the block does not check it.
     - none
   * - E9
     - The gain scale rule divides by zero for a width of 1 and does not
       fit its field below 16 pixels.
     - Minor
     - Not fixed in ECO 1. Any scale serves for a width of 1, because the
       grid coordinate is then 0.
     - ``+test=size_check`` (1 x 1 frame)
   * - E10
     - With ``MODE.KEEP_TILES`` set, a frame with a larger height reads rows
       of kept tiles that the earlier frame never filled (release 1.0
       behaviour).
     - Minor
     - Not fixed in ECO 1. The Interface Specification, section 4.2, states
       that tiles may be kept only while each camera's ``BASE``, ``PITCH``
       and ``SIZE`` are unchanged.
     - none
   * - E11
     - The removed-cell goal did not say whether fill cells count, and a
       legaliser would move unlocked neighbours of new cells.
     - Minor
     - Fill and decap cells are left out of the goals and listed apart.
       Every release 1.0 cell is locked while the new cells are legalised.
     - sign-off checks ``frozen`` and ``goals`` of ``comber_dwu_eco1``
   * - M1
     - With a frame buffer that passes the top of the 40-bit address space,
       the burst address wraps to zero.
     - Minor
     - Not fixed in ECO 1. The Interface Specification, section 4.4,
       states the rule.
     - none
   * - M2
     - A width that is not a multiple of 16 fetches up to 15 pixels past
       the last column of each line, inside the line pitch.
     - Minor
     - none, by design: those pixels are never sampled
     - model study of the camera registers
   * - M3
     - With a zero width the model reads column -1 and the RTL column 1,
       and with a zero height the RTL fetches 16 lines per tile.
     - Minor
     - Unreachable from release 1.1, since such a START is refused.
     - ``+test=size_check``
