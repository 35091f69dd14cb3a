=====================================================================
R18: Release 1.0 rebuilt and ECO 1 made, one make signoff
=====================================================================

1 Run
=====

R18 was to be the sign-off run of release 1.1. It was started on a clean clone of
6c55f3b with an empty build folder and ran ``make signoff NUM_CORES=12
SIGNOFF_ARGS=--record`` without a stop: release 1.0 from synthesis through
the closure edit, the final stage and the GDS, then ECO 1's patched copy,
its synthesis, the patch, edit and route of release 1.0's final database,
its final stage and GDS, then both sign-off runs side by side (6 jobs
each) with the own checks of both databases one after the other. It began
at 13:15:39 and ended 4 h 53 min 2 s later with an error: every own check
passed on both databases and ``comber_dwu`` ended ``SIGNOFF PASS``, but the
kernel had stopped the sign-off run of ``comber_dwu_eco1`` for want of
memory 22 minutes into it, so that its log ends after the ``corners``
check and has no verdict (section 5).

.. code-block:: text

   views: pass
   check-floorplan: pass
   check-scan-final: pass
   clock-skew: pass
   vt-share: pass
   scan-sim: pass
   reset-x-sim: pass
   reset-x-sim-netlist: pass
   eco1-views: pass
   eco1-paths: pass
   eco1-check-scan-final: pass
   eco1-clock-skew: pass
   eco1-vt-share: pass
   eco1-scan-sim: pass
   eco1-reset-x-sim: pass
   eco1-reset-x-sim-netlist: pass
   SIGNOFF PASS comber_dwu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
           note: one set of RC rules serves the slow and the fast corner
   make: *** [Makefile:286: signoff] Error 1

2 Release 1.0 rebuilt
=====================

Release 1.0's stages ran on the same commands as in R16, 12 threads, and
their results were compared with R16's files:

* ``1_2_yosys.v`` differs only in the source paths of its ``src``
  attributes (the clone's folder), and the placed databases written as DEF
  are identical;
* ``6_final.v`` and ``6_final.def`` are identical (same SHA-1);
* ``6_final.spef`` differs only in its ``*DATE`` line;
* ``6_final.gds`` has the same length and record structure, and differs
  only in the time stamps of 170 library and structure headers.

The detailed route's first pass found 21,703 violations, as in R16, and
ended at 0. The sign-off figures of ``comber_dwu`` equal R16's
(section 5).

3 ECO 1
=======

3.1 Patch and edit
------------------

The patched RTL synthesized to the netlist of the trials (equal to it but
for source paths). The patch is the third patch of run R17:

.. code-block:: text

   eco1_patch: _134822_ takes _133737_, 9 patterns apart
   eco1_patch: _134817_ takes ~_133737_, 9 patterns apart
   eco1_patch: 1123 endpoints mended, 3 left
   eco1_patch: _132953_ takes _131856_, 19 patterns apart
   eco1_patch: _027736_ takes _027736_, 9 patterns apart
   eco1_patch: 3 endpoints mended, 0 left
   eco1_patch: every endpoint equal with values 'eco1'
   eco1_patch: every endpoint equal with values 'check'
   eco1_patch: 23 cells added, 8 cells removed, 4 nets driven anew, 19 nets added

The four nets driven anew are the START term and its inverse at the roots of
their buffer trees, the START request's data input and the bus state's
ERROR decision. The edit removed 539 fill and decap cells around the new
cells, put back 510 under their own names and left 29 out under the new
cells. The global router marked 88 nets for routing: the 48 ``SIZE``
register outputs, the 19 new nets and the nets whose pins changed.

The route set aside the non-default rules of the 192 routed clock nets for
its session and kept their wires (Comber-DWU ECO 1: Camera Size Check at
START, section 3.1). Its first pass routed the touched nets around the
release's wires and left 144 violations; the two passes after it ripped up
the nets at each fault and ended at 0:

.. code-block:: text

   eco1: pass 0, windows of 14 cells, rip-up mode 3
   [INFO DRT-0199]   Number of violations = 144.
   eco1: pass 1, windows of 14 cells, rip-up mode 0
   [INFO DRT-0199]   Number of violations = 59.
   eco1: pass 2, windows of 14 cells, rip-up mode 0
   [INFO DRT-0199]   Number of violations = 0.
   eco1: 3 passes, 0 violations
   eco1: 192 nets with non-default rules got their wires back, 0 were routed again:
   eco1: 195850 fill and decap cells restored, 51 placed in the gaps
   eco1:   routing violations          0
   eco1:   antenna violations          0

The patch, the edit and the route repeated the trial route on R16's
database of this session step for step (same patch, same violation counts),
as release 1.0's database was the same.

3.2 Frozen figures
------------------

The sign-off command's ``frozen`` check compared the ECO's final layout
with release 1.0's final database of this run, keeping ports, pin order,
pin shapes, outline, clock tree and placement, with the eight removed gates
excepted:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 8 changes
   PASS  goals        (cells_added 23 of at most 60, cells_removed 8 of at most 30,
                       cells_moved 0 of at most 0, nets_rerouted 202 of at most 250)

cells_resized is 0. The 202 nets routed again are about the trial's count
(69 touched nets whose wires changed, 19 new, 4 removed, and the release's
neighbours that the later passes ripped up); no clock net is among them.

3.3 Paths through the edit
--------------------------

``make eco1-paths`` (in the own checks) timed every net that the patch
names on release 1.0's and on the ECO's final database, each with its own
extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (release 1.0)
     - After (ECO 1)
   * - nets timed
     - 63 (those that exist before the edit)
     - 82
   * - worst setup slack at SS through them
     - +677.3 ps (``_134822_``, the START term)
     - +530.0 ps (``_134822_``)
   * - worst hold slack at FF through them
     - +14.2 ps (``_008152_``, a ``SIZE`` register output)
     - +16.6 ps (``_008142_``, a ``SIZE`` register output)
   * - worst hold slack at SS through them
     - +39.1 ps
     - +43.5 ps

The START term lost 147 ps of its setup slack to the copied gates that now
drive it, and keeps over half the fab_clk period. No path through the edit
comes near the block's worst slack (+15.1 ps setup at SS, +11.5 ps hold at
FF). The reports are ``eco1_paths_before.rpt`` and ``eco1_paths_after.rpt``
in the ECO's results folder; they are not committed.

4 Picture
=========

``runs/images/eco1_r18.png`` shows the area around the 23 new cells on the
ECO's final database, with the new cells and the nets on their pins
highlighted and the release's wires left out. It is generated by
``eco/eco1_image.tcl`` and scaled to 700 pixels of width in 64 colours with
ImageMagick's ``convert``.

5 Sign-off
==========

The make ran both sign-off runs side by side with 6 jobs each, beside the
own checks. ``comber_dwu`` passed 28 checks in 49 min (2,932 s), its
figures equal to R16's to the last digit, and wrote the same figures to
``runs/signoff.csv``. The run of ``comber_dwu_eco1`` stopped 22 minutes in,
after 17 checks had passed (among them equiv, frozen, lvs, electrical and
slack); the kernel log names its command, then holding 14 GB, as the
process it stopped for want of memory, while the release's command held
11 GB, four of the tools' OpenROAD sessions 2.6 GB each, an own check's
OpenROAD 10 GB, and the DRC and gate simulations the rest of the 47 GB.

The ECO's sign-off was then run alone on the same database, 8 jobs, with
``--record``, and ended as follows in 46 min:

.. code-block:: text

   SIGNOFF PASS comber_dwu_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures beside the release's are given in the following table.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``comber_dwu``
     - ``comber_dwu_eco1``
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

The mutant score of the patched design (30 of 30, 19 of 20 in control) is
the draw on the patched RTL, as in R17's bench runs. ``make signoff`` now
runs the two sign-off runs one after the other, each beside its own
database's checks, as R16's single run did; that recipe has not yet run.

6 Time and memory by stage
==========================

The wall time and peak resident memory of each stage, from GNU time's
records beside the stamps, are given in the following table. Release 1.0's
stages are from ``scripts/stage_times.py``; ECO 1's from the records
``eco1_synth.time``, ``eco1.time`` (patch, edit and route),
``eco1_final.time`` and ``eco1_gds.time``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak memory
   * - synth
     - 7 min 40 s
     - 0.8 GB
   * - floorplan
     - 1 min 19 s
     - 1.3 GB
   * - place
     - 10 min 40 s
     - 2.6 GB
   * - cts
     - 11 min 43 s
     - 3.0 GB
   * - grt
     - 30 min 30 s
     - 4.7 GB
   * - route
     - 1 h 0 min 15 s
     - 24.8 GB
   * - eco (closure edit, three commands)
     - 1 h 5 min 39 s
     - 24.3 GB
   * - final
     - 9 min 48 s
     - 5.0 GB
   * - gds
     - 28 s
     - 1.1 GB
   * - release 1.0 in all
     - 3 h 18 min 2 s
     - 24.8 GB
   * - ECO 1 synthesis of the patched copy
     - 7 min 46 s
     - 0.8 GB
   * - ECO 1 patch
     - 2 min 58 s
     - 3.2 GB
   * - ECO 1 edit and placement
     - 1 min 35 s
     - 2.9 GB
   * - ECO 1 detailed route, 12 threads
     - 18 min 8 s
     - 24.3 GB
   * - ECO 1 final stage
     - 9 min 5 s
     - 5.0 GB
   * - ECO 1 GDS
     - 22 s
     - 1.1 GB
   * - ECO 1 in all (16:33:42 to 17:13:35)
     - 39 min 53 s
     - 24.3 GB
   * - both sign-off runs and the own checks of both databases
     - 55 min 6 s (17:13:35 to 18:08:41), and 46 min for the ECO's sign-off run alone afterwards
     -

Release 1.0's flow took 24 min longer than in R16 (2 h 54 min) on the same
commands and gave the same files; its route and closure edit took 6 and
11 minutes longer. In its first 30 minutes the final stage, a partial
sign-off and pictures of the trial database ran beside it on up to 3
threads, and the file comparisons of section 2 and the picture of section 4
ran beside the ECO's stages. No stage came near 40 GB.

7 Not checked
=============

* DRC ran on the windows that the sign-off command chose.
* Every path through an SRAM rests on its typical-only view, so those timing
  figures are estimates.
* The ECO's route moved release nets near the new wires (section 3.1); each
  of them is judged again by the sign-off, and no other comparison of them
  was made.
* The comparison of section 2 is of files; the sign-off command judged both
  databases in full.
* The ECO's ``SIGNOFF PASS`` comes from a sign-off run made after the
  make, on the database that the make built; the uninterrupted run that
  release 1.1 needs did not end ``SIGNOFF PASS`` for both configurations.
* ``signoff run signoff/comber_dwu_eco1.toml --release`` has not run, and
  release 1.1's note is not written.
* ``make compare-views`` for release 1.0 was not run in R18 (the ``views``
  own check builds the views only); R16's comparison stands for it.
