=============================
Comber-DWU Release 1.3
=============================

1 Release
=========

Release 1.3 is release 1.2 with one more line in the functional
constraints. The three paths that carry the START acknowledge,
``FRAME_BUSY`` and ``EXPOSURE_BUSY`` from their core_clk registers to their
synchronizers are each bounded to 300 ps, so that the levels, which change
one core_clk cycle apart, reach the fabric in the order that the core gave
them in every layout that meets the constraints (Comber-DWU Specification,
section 10.2). Release 1.2's constraints bounded each of those paths only to
one fab_clk period, which let a layout read both busy levels clear as the
exposure rewrite starts.

The release is built from the database of run R24, one ``make signoff
NUM_CORES=12 SIGNOFF_ARGS=--record`` from an empty build folder of a clean
clone of commit 9ab1101. The run ended ``SIGNOFF PASS comber_dwu: 27
passed`` with every own check passing, in 3 h 34 min 30 s and at most
24.8 GB in any process (run record R24). ``signoff run
signoff/comber_dwu.toml --release`` then passed on that database from the
checkout of 0a4dd0b, which adds the record and the bench's two further
orders, with 29 checks passed and the record check matching all 25 figures
of ``runs/signoff.csv`` (37 min 53 s on 14 jobs). ``make compare-views`` on
the same database found the Liberty models within 4 ps of flat timing at
every port group. Release 1.3 is the commit that carries this note, which
changes only documents, run records and pictures after 0a4dd0b.

Release 1.2's note (Comber-DWU Release 1.2) stands for everything that this
note does not change.

2 Changes against release 1.2
=============================

The RTL is unchanged apart from one comment, and so are the outline, pins,
macro places, power grid and every flow script. The changes are the
following.

* ``flow/constraints/func.sdc`` bounds the three status crossing paths to
  300 ps without clock latency, with the budget of 610 ps against the
  909 ps between two changes written beside it.
* ``scripts/clock_skew.tcl`` holds the spread within fab_clk to 80 ps as
  well, since that budget counts it.
* ``make status-skew-sim`` runs ``dwu_cfg_cdc`` in Icarus with each level,
  or the two others, late by that budget over 250 fab_clk phases of 10 ps.
  It runs in ``make signoff`` and in the landing checks. With release 1.2's
  constraints it fails 652 of its 1500 phases.

The bound changed nothing in the layout. Run R24's final DEF, netlist and
SPEF equal those of run R23, release 1.2's, line for line apart from their
dates, and the three paths take at most 95.7 ps at SS (81.3 to 95.7 ps),
so release 1.2's layout already met the bound. Of the views that ``make
views`` wrote, the LEF, the four Liberty models, the netlist, the SPEF and
the shift SDC equal release 1.2's apart from their date lines, and the
functional SDC carries the new bound. The two GDS files differ in their
checksums, which was not looked into further. ``make compare-views`` gave
the same table as on release 1.2's database, every port group within
3.65 ps at SS and 2.79 ps at FF.

3 Figures
=========

Every layout figure of release 1.2 stands (Comber-DWU Release 1.2,
section 3). The figures that changed or are new are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Target
     - Release 1.2, R23
     - Release 1.3, R24
   * - Sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 checks passed
     - SIGNOFF PASS, 27 checks passed
   * - Timing exceptions
     - each with a written reason
     - 16, 6,890 endpoints
     - 17, 6,893 endpoints
   * - Status crossing paths at SS
     - at most 300 ps
     - not bounded, 95.7 ps
     - 95.7 ps
   * - Spread within fab_clk
     - at most 80 ps
     - not checked, 8.6 ps at SS
     - 8.6 ps at SS, 8.1 ps at FF
   * - Rebuild
     - one ``make signoff`` within 6 h and 40 GB
     - 4 h 4 min 28 s, 24.9 GB
     - 3 h 34 min 30 s, 24.8 GB

R24's make ran without the locked limits beside its clone, so its sign-off
reports the lock check as not applicable, and counts one check fewer than
R23's. The release run, which had them, passed the lock check. R23's
status path and fab_clk figures were measured on its database with the
present constraints and clock-skew script.

4 Not checked
=============

Release 1.2's list (Comber-DWU Release 1.2, section 4) stands, except its
third item. The busy levels read apart at ``STATUS`` are now run on
``dwu_cfg_cdc`` alone by ``make status-skew-sim``. The full testbench still
samples both synchronizers on the same fab_clk edge, and the bench's flops
have no setup and hold window, so the 150 ps that the budget keeps for the
window and the clocks' variation rests on the Liberty tables, not on a
simulation.
