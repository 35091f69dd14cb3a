============================================
Comber-DWU ECO 1: Camera Size Check at START
============================================

1 Change
========

Release 1.0 takes a START whatever the camera ``SIZE`` registers hold. With a
width or height of zero the clamp range of the Comber-DWU Specification,
section 5.1.4, is empty. The lens mapper then clamps the coordinate to 0, and
the neighbour column ``x1 = min(x0 + 1, W - 1)`` of the tile fetch
(Specification, section 7.1) wraps to 1 instead of 0, so the block reads and
fetches a pixel that lies outside that camera's image. A mistaken register
write can therefore make the block fetch memory outside the camera's frame
buffer.

ECO 1 refuses such a START. A ``CTRL`` write with ``START`` set ends with an
ERROR response and changes nothing when either camera's ``SIZE`` holds a
width or a height below the minimum. Nothing else in the block changes. The
ECO closes the empty clamp range only. Other camera settings that read past
a frame buffer, such as a line pitch below 4 x width bytes, remain the
software's rules (Comber-DWU Interface Specification, section 4.4).

This change is now part of the block's sources, so a layout built from them
needs no ECO. The ECO's patch, scripts and sign-off
configuration stay in ``eco/`` and ``signoff/comber_dwu_eco1.toml`` as they
ran, outside the build and the landing checks. They run at commit 414fd6c,
whose ``make signoff`` builds release 1.0 and then ECO 1.

1.1 Minimum image
-----------------

The sampler reads the pixels ``x0``, ``x1``, ``y0`` and ``y1`` with
``x1 = min(x0 + 1, W - 1)`` and ``y1 = min(y0 + 1, H - 1)``, and the source
coordinate is clamped to ``[0, (W - 1) * 32]`` and ``[0, (H - 1) * 32]``.
For ``W`` = 1 the clamp range is the single point 0, ``x0`` = 0 and
``x1`` = 0, so all four pixels of the neighbourhood lie inside the image and
repeat one pixel with weights that add up to 1. A one-pixel line is one
burst of the pixels 0 to 15, which lie inside the line pitch when the pitch
is at least 64 bytes, as the rule of 4 x width bytes rounded up to 64
requires. The smallest legal image is therefore 1 x 1 pixels, and zero is
the only width or height that is refused.

1.2 Decision
------------

The check uses the live ``SIZE`` registers of both cameras in the wait state
of the ``CTRL`` write, the cycle in which the existing refusal for
``START_PENDING`` and ``CORE_IN_RESET`` is decided. A ``SIZE`` write in the
transfer just before the START takes effect at the end of its data phase,
which is the edge that samples the START's address phase, so the decision
one cycle later sees the new value. A refused START gives the same response
as the existing refusal: one wait state with ``ahb_hresp`` low, then the two
ERROR cycles. It sets no ``START_PENDING``, copies nothing into the staging
set and sends no request to the core, so a frame that is running or pending
goes on unchanged. A reset of either domain during the refusal acts as in
release 1.0, because the check adds no state.

2 RTL and tests
===============

The RTL change is one term in ``dwu_ahb_regs``: a flag that is set while any
of the four 12-bit size fields is zero, ORed into the refusal and cleared out
of the START acceptance. The frozen RTL, testbench, model and flow scripts of
release 1.0 do not change. The RTL, model, testbench and case changes stand
as one patch, ``eco/eco1.patch``, which make applies to a copy in the build
folder.

The bench gets one run, ``+test=size_check``, on the patched copy, since
the bench already holds eleven of its twelve runs. It checks the following:

* a refused START for each camera and each dimension at zero, with the
  response of section 1.2, and every register read back, ``START_PENDING``,
  ``IRQ_STATUS``, ``FRAME_COUNT``, ``irq`` and the AXI and pixel ports
  unchanged, also during a running frame, which ends bit-exact,
* a ``CTRL`` write of 0 with a zero size, which ends OKAY,
* a ``SIZE`` write just before START for each camera and field, zero then
  START (refused) and legal then START (taken, and the frame uses the new
  size),
* a fabric, core and combined reset starting in each cycle of a refusal,
  each at the minimum length, then the first transfer after it and a legal
  START,
* bit-exact frames with images of 1 x 1, 1 x 40 and 200 x 1, and with every
  size field at each power of two from 2 to 2048.

The reference model decides which STARTs are refused, and the case
generator writes that into the case files. Mutants and coverage run on the
patched design, and the release's eleven bench runs run on it unchanged.

3 Physical ECO
==============

The ECO is a scripted stage on release 1.0's routed and filled database. The
patched RTL is synthesized with the block's own synthesis settings. Every
net of the new netlist and of the database's netlist is simulated with
``scan_en`` held at 0, as the sign-off's equivalence check holds it, on the
same 32,768 random patterns of register, macro and port values. They come
in chunks of 64 in which each register vector or port bus has a density of
ones of 0, 1/16, 1/2, 15/16 or 1, so that a 12-bit zero test and the
single-bit conditions of the START decision are exercised together. Nets
are matched by their values, up to inversion, a net driven by a gate ahead
of a buffered copy and a port last.

Endpoints (register data pins, clock-gate enables, macro inputs and output
ports) whose nets differ are mended by giving new functions to database
nets. The candidates are the nets of their fan-in that no longer exist in
the new netlist, each paired with the new net, or its inverse, whose values
differ least from its own. A pair is taken when it mends endpoints and
breaks none, one or two at a time, widest fan-out first, so that the root
of a buffer tree is taken ahead of its leaves. Register by register, the
staging set's 1,127 multiplexers would all be copied, because their select
is the changed START term. The copied gates drive each chosen net in place
of its old driver, so the net keeps its wires and loads, and gates left
without loads are removed. The gate that drives a chosen net is the
strongest allowed cell of its function, because it takes over the old
driver's loads and buffer tree. Every endpoint is simulated again, with the same
and with new values, before the database is touched.

The new cells are placed at the centre of the pins on their nets. Only the
fill and decap cells under them are removed, every other cell is locked
while the legaliser places them, and the touched nets are routed again
incrementally. The release's wires were routed before its fill and decap
cells were placed, so those are set aside for the route and put back under
their own names, and the non-default rules of the clock nets are set aside
for the route session only, because the router reads their routed wires
back as faults against the rails. The gaps are filled, and the result is finished and streamed
as the flow variant ``eco1``. The equivalence check of the sign-off then
compares the new layout with the new netlist, register by register.

The change is expected to add about 20 cells: four 12-input zero tests, an
OR and the gates that join the flag to the START decision, which sits on
fab_clk with 2.5 ns of period. Hold repair is allowed on the new paths where
they need it.

3.1 Frozen items
----------------

The sign-off configuration ``signoff/comber_dwu_eco1.toml`` includes the
block's locked limits and compares the ECO's final layout with release 1.0's
final database. It keeps the ports, the pin order and shapes, the outline,
the clock tree and the placement. Its exceptions are the gates that the edit
removes and the fill and decap cells that the new cells replace. Its goals,
from this plan, are at most 60 cells added, at most 30 removed, none moved
and at most 250 nets routed again, fill and decap cells left out.

The plan's first bound on nets routed again was 120, counting only the nets
that the edit touches (88 in run R17). It was not met, and it was raised to
250 before run R18 for two causes that R17 and a trial route on the third
patch showed:

* The router writes the clock nets, whose non-default rules the route
  session sets aside, back without the rule's marks on their segments, so
  that 189 of them read as routed again in R17 with every point unchanged.
  eco/eco1_route.tcl now keeps each such net's wire and puts it back where
  the routed wire has the same points, vias and patches (192 of 192 in the
  trial).
* The first pass routes the touched nets around the release's wires and
  leaves faults against them (126 in R17, 144 in the trial); the passes
  after it rip up the nets at each fault, the release's neighbours too.
  The trial moved 113 such neighbours, and the figure came to about 205
  nets (69 touched, 19 new, 4 removed, 113 neighbours).

Fewer neighbours would need the router to treat the release's wires as
fixed, which its passes do not offer; this was not tried.

4 Runs
======

Run R17 developed the stage on the database of run R16, which is release
1.0's. Its record gives each step. The patch gave new functions to four
nets of the database (the START term and its inverse at the roots of their
buffer trees, the START request's data input and the bus state's ERROR
decision), added 23 cells and removed 8, with 30 fill and decap cells left
out under the new cells. The global router marked 88 nets for routing, and
the detailed router reached 0 violations in three passes. The sign-off
command passed every check on the second patch but the equivalence check,
whose fault the third patch mends, and the equivalence check passed on the
third patch's edited database.

Run R18 was the first uninterrupted ``make signoff`` that rebuilds release
1.0 and then ECO 1 from an empty build folder. It rebuilt release 1.0's
final netlist and DEF identical to R16's, made the third patch on it (23
cells added, 8 removed, 88 nets marked, 0 violations after three passes,
the 192 clock nets' wires put back), passed every own check on both
databases and ended ``SIGNOFF PASS`` for ``comber_dwu``. The kernel stopped
the sign-off run of ``comber_dwu_eco1``, which ran beside the release's and
the own checks, for want of memory, so the make ended with an error.
Run alone afterwards on R18's database, the ECO's sign-off run ended
``SIGNOFF PASS`` with 29 checks, 202 nets routed again among its goals.

Run R19, with the two sign-off runs one after the other, built the same
databases as R18 (same SHA-1 sums of the final netlists and DEFs) and ended
``SIGNOFF PASS`` for both configurations with every own check passing, in
6 h 22 min against the 6 hours allowed. The ECO is released as release 1.1
(Comber-DWU Release 1.1).

Two sign-off runs side by side held 44.7 GB of the 47 GB after 10 minutes
(run R20a), so ``make signoff`` now keeps its large processes apart in four
steps: release 1.0's flow with the ECO's synthesis beside it, the ECO's
edit and route beside release 1.0's views and own checks, release 1.0's
sign-off run beside the ECO's final stage and own checks, and the ECO's
sign-off run alone. Run R20b made these steps from the ECO's edit on
R19's release 1.0 database in 2 h 19 min, against 2 h 31 min for the same work
in R19, built the same ECO database and ended ``SIGNOFF PASS`` for both
configurations. Run R21 made the four steps from an empty build folder.
Release 1.0's frozen flow took 4 h 18 min that day, against 3 h 18 min in
R18, so the run was stopped after its third step at 5 h 38 min 41 s, with both
final databases equal to R19's and release 1.0's sign-off run at
``SIGNOFF PASS``. The steps after the flow need at least 2 h 10 min,
because the ECO's route and each sign-off run each need about half of the
machine's 47 GB, so one rebuild of both configurations ends within 6 hours
only when the frozen flow takes at most about 3 h 50 min. After three
attempts (R18, R19 and R21) that target stands as missed, with R19's
6 h 22 min as the best figure.
