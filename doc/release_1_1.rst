=============================
Comber-DWU Release 1.1
=============================

1 Release
=========

Release 1.1 is release 1.0 with ECO 1 (Comber-DWU ECO 1: Camera Size Check
at START). It is built from the databases of run R19, one uninterrupted
``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` from an empty build
folder of a clean clone of commit 1eb9cc7. That run rebuilt release 1.0,
made ECO 1 on release 1.0's final database, and ended ``SIGNOFF PASS`` for
``comber_dwu`` and for ``comber_dwu_eco1``, with every own check passing on
both databases, in 6 h 22 min 12 s and at most 24.9 GB in any stage (run
record R19). The run took 22 minutes longer than the 6 hours that one
rebuild of both configurations may take, so that target is missed
(section 4). ``signoff run signoff/comber_dwu_eco1.toml --release`` passed, with 30 checks
passed and the record check matching every figure of ``runs/signoff.csv``,
on the ECO database of run R18 at 1eb9cc7, whose final netlist and DEF R19
built again with the same SHA-1 sums. It passed again, 30 checks, on R19's
own ECO database, from R19's checkout of 1eb9cc7 with the ``rebuild_hours`` row of section 4 in
the pending list. Release 1.1 is the commit that carries this note, which
changes only documents and the pending list after 1eb9cc7.

Release 1.0 stays as it was released. Its RTL, testbench, model, cases and
flow scripts are unchanged, and R19 rebuilt its final database with the final netlist and DEF of run R16, and its SPEF and GDS differ from
R16's in time stamps only.
Release 1.0's note (Comber-DWU Release 1.0) stands for everything that this
note does not change.

2 Changes against release 1.0
=============================

2.1 Function
------------

A ``CTRL`` write with ``START`` set ends with an ERROR response, and changes
nothing, while either camera's ``SIZE`` holds a width or a height of zero
(Comber-DWU Interface Specification, sections 3.2, 4.4 and 5.1). Such a
START is refused in the same way as one during ``START_PENDING`` or
``CORE_IN_RESET``: one wait state, then the two ERROR cycles, no
``START_PENDING``, nothing copied into the staging set and no request to the
core, so a frame that runs or is pending goes on. The smallest image is
1 x 1 pixels. Software that programs legal sizes sees no difference, and
the ID register is unchanged.

2.2 Layout
----------

The ECO changes no port, pin, outline, supply, macro or clock tree. It is a
patch of release 1.0's routed and filled database. Its figures, from the
sign-off command's ``frozen`` and ``goals`` checks in R19, are given in the
following table with the bounds of the ECO's plan.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Plan
     - R19
   * - Cells added
     - at most 60
     - 23
   * - Cells removed
     - at most 30
     - 8
   * - Release cells moved
     - none
     - 0
   * - Nets routed again
     - at most 250 (first plan: 120)
     - 202

The plan's first bound of 120 nets routed again was not met in run R17 and
was raised before R18, with its causes (Comber-DWU ECO 1: Camera Size
Check at START, section 3.1). The new cells sit on the fab_clk side of the
register file, near the AHB slave.

2.3 Views
---------

``make eco1-views`` builds the views of the ECO's database into
``build/flow/views_eco1`` and compares its Liberty models with flat timing
into ``build/flow/compare_views_eco1``, as ``make views`` and ``make
compare-views`` do for release 1.0. The views have the names and contents
that Comber-DWU Release 1.0, section 2, lists, and are not committed.
In run R19 all 40 port group checks of the ECO's models were within the
4 ps of the Comber-DWU Integration Notes, section 7: within 2.89 ps at SS
(AHB output hold) and 0.62 ps at FF (reset input setup). The LEF and the
functional SDC are the same files as release 1.0's.

3 Figures
=========

The figures of ``comber_dwu_eco1`` in run R19 are given in the following
table beside those of ``comber_dwu`` in the same run. Slack, power and drop
are estimates, because paths through the SRAMs and the macro power rest on
their typical-only views.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Target
     - Release 1.0, R19
     - Release 1.1, R19
   * - Sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 checks passed
     - SIGNOFF PASS, 29 checks passed
   * - Throughput, sustained workload
     - at least 0.80 pixels a cycle
     - 0.8524
     - 0.8524
   * - Latency, ray to pixel
     - at most 72 cycles
     - 58
     - 58
   * - Setup slack at SS, 909 ps, 5% OCV
     - at least 0
     - +15.1 ps
     - +15.1 ps
   * - Hold slack at FF
     - at least 0, and 10 ps handed off
     - +11.5 ps
     - +11.5 ps
   * - Hold slack at TT and SS
     - at least 0
     - +20.7 ps and +29.2 ps
     - +20.7 ps and +29.2 ps
   * - Skew within core_clk
     - at most 80 ps
     - 73.4 ps at SS
     - 73.4 ps at SS
   * - Static IR drop, worst rail
     - at most 3% per rail
     - 1.56%
     - 1.56%
   * - Power at TT, workload
     - recorded
     - 104.62 mW
     - 104.62 mW
   * - SLVT share
     - at most 35% of cells
     - 3.70%
     - 3.70%
   * - Placed cells, final
     - 150,000 synthesized planned
     - 166,724
     - 166,739
   * - Scan
     - 16 chains
     - 16 chains shift intact
     - 16 chains shift intact
   * - Mutants killed, all and control
     - 26 of 30, 14 of 20
     - 29 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - Lines and branches covered
     - 90%
     - 97.8% and 96.7%
     - 98.0% and 96.9%
   * - DRC
     - no error beyond a stock block's
     - 0 in the sampled windows
     - 0 in the sampled windows
   * - Rebuild
     - one ``make signoff`` of both within 6 h and 40 GB
     - 3 h 42 min for release 1.0's flow
     - 6 h 22 min 12 s for both (missed), 24.9 GB at most
   * - Models against flat timing
     - within 4 ps at every port group
     - within 2.9 ps at SS and 0.6 ps at FF (R16)
     - within 2.89 ps at SS and 0.62 ps at FF

4 Not checked
=============

The following was not checked, or was checked only in part, in run R19 and
the views built from it.

* The rebuild took 6 h 22 min against 6 h. The two sign-off runs, one
  after the other with 6 jobs each, took 55 and 57 minutes, and a release
  check on run R18's database ran beside the first hour of the flow and
  slowed it by about a quarter of an hour. No run has yet shown both
  configurations signed off within 6 hours. The miss stands in the pending
  list as ``rebuild_hours``.
* DRC ran on the windows that the sign-off command chose, not on the whole
  die.
* The SRAM macros have typical-only timing views, so every path through a
  macro is an estimate, and their power is assumed.
* ECO 1 closes the empty clamp range only. A line pitch below 4 x width
  bytes and a frame buffer that ends past 2^40 still make the block read
  outside the frame buffer, and ``KEEP_TILES`` after a change of height
  reads rows that no frame filled (Comber-DWU Interface Specification,
  sections 4.2 and 4.4). These stay the software's rules, and no run
  covers them.
* Frames of 1 x 17, 17 x 1 and 2 x 2 pixels were not run; the bench holds
  its limit of twelve runs.
* The patch is found by simulation, and the sign-off's equivalence check is
  its proof. The ``frozen`` exceptions name eight release gates, and rest on
  release 1.0 rebuilding bit for bit.
* The ECO's route moved release nets near the new wires. Each of them is
  judged again by the sign-off, and no other comparison of them was made.
* ``make compare-views`` for release 1.0 was not run in R19 (the ``views``
  own check builds the views only), so R16's comparison stands for release
  1.0's figure in section 3.
