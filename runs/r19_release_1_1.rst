========================================================================
R19: Release 1.0 rebuilt and ECO 1 made and signed off, one make signoff
========================================================================

1 Run
=====

R19 is the sign-off run of release 1.1. It was started on a clean clone of
1eb9cc7 with an empty build folder and ran ``make signoff NUM_CORES=12
SIGNOFF_ARGS=--record`` without a stop: release 1.0 from synthesis through
the closure edit, the final stage and the GDS, then ECO 1's patched copy,
its synthesis, the patch, edit and route of release 1.0's final database,
its final stage and GDS, then the sign-off run of ``comber_dwu`` (6 jobs)
beside the own checks of release 1.0's database, and after it the sign-off
run of ``comber_dwu_eco1`` (6 jobs) beside the own checks of the ECO's
database. It began at 19:26:18 and ended 6 h 22 min 12 s later with exit
status 0.

.. code-block:: text

   views: pass
   check-floorplan: pass
   check-scan-final: pass
   clock-skew: pass
   vt-share: pass
   scan-sim: pass
   reset-x-sim: pass
   reset-x-sim-netlist: pass
   SIGNOFF PASS comber_dwu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   eco1-views: pass
   eco1-paths: pass
   eco1-check-scan-final: pass
   eco1-clock-skew: pass
   eco1-vt-share: pass
   eco1-scan-sim: pass
   eco1-reset-x-sim: pass
   eco1-reset-x-sim-netlist: pass
   SIGNOFF PASS comber_dwu_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
           Elapsed (wall clock) time (h:mm:ss or m:ss): 6:22:12
           Maximum resident set size (kbytes): 24905208
           Exit status: 0

The run met every sign-off and own check, but took 22 minutes longer than
the 6 hours that one rebuild may take (section 6).

2 Release 1.0 rebuilt
=====================

Release 1.0's stages ran on the same commands as in R16 and R18, 12
threads. ``6_final.v`` and ``6_final.def`` have the SHA-1 sums of R16's and
R18's files. The detailed route's first pass found 21,703 violations, as in
R16 and R18, and ended at 0.

3 ECO 1
=======

The patch, the edit and the route repeated R18's step for step:

.. code-block:: text

   eco1: 23 cells added, 8 cells removed, 4 nets driven anew
   eco1: 539 fill and decap cells removed around the new cells
   eco1: 510 of them restored, 29 left out under the new cells
   [INFO DRT-0199]   Number of violations = 144.
   [INFO DRT-0199]   Number of violations = 59.
   [INFO DRT-0199]   Number of violations = 0.

The ECO's ``6_final.v`` and ``6_final.def`` have the SHA-1 sums of R18's
files, its ``6_final.spef`` differs from R18's only in its ``*DATE`` line,
and its ``6_final.gds`` has the same 21,195,527 records as R18's, of which
only the time stamps in the library header and in 168 structure headers
differ. Release 1.0's SPEF and GDS differ from R18's in the same way only
(170 time stamps).

The sign-off command's ``frozen`` and ``goals`` checks gave R18's figures:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 801 s
           note: placement: frozen.except allows 8 changes
   PASS  goals        8 of 8 items passed, 0 s

with 23 cells added, 8 removed, 0 moved, 0 resized and 202 nets routed
again, against the plan's bounds of 60, 30, 0 and 250.

``make eco1-paths`` timed every net that the patch names on both final
databases and gave R18's figures: the worst setup slack at SS through them
went from +677.3 ps to +530.0 ps (``_134822_``, the START term), and the
worst hold slack at FF from +14.2 ps to +16.6 ps (``SIZE`` register
outputs). ``make eco1-views`` built the ECO's views and compared its
Liberty models with flat timing at all 40 port group checks, within
2.89 ps at SS (AHB output hold) and 0.62 ps at FF (reset input setup),
the same tables as R18's. The ECO's LEF and functional SDC are the same
files as release 1.0's views.

4 Sign-off
==========

Both sign-off runs ended ``SIGNOFF PASS`` with ``--record``, and their
figures equal R18's to the last digit, so ``runs/signoff.csv`` was written
again unchanged. The figures of both are given in the following table.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``comber_dwu``
     - ``comber_dwu_eco1``
   * - Checks passed
     - 28 in 3,283 s
     - 29 in 3,420 s
   * - Setup slack at SS, 909 ps
     - +15.1 ps
     - +15.1 ps
   * - Hold slack at FF, TT and SS
     - +11.5, +20.7 and +29.2 ps
     - +11.5, +20.7 and +29.2 ps
   * - Power at TT, workload
     - 104.62 mW
     - 104.62 mW
   * - Static IR drop, worst rail
     - 1.56%
     - 1.56%
   * - Placed cells
     - 166,724
     - 166,739
   * - Wire length
     - 733,286 um
     - 733,657 um
   * - Mutants killed, all and control
     - 96.7% and 95.0%
     - 100.0% and 95.0%
   * - Lines and branches covered
     - 97.8% and 96.7%
     - 98.0% and 96.9%

The release's run took 55 minutes, its mutant check alone 3,279 s, beside
the views and its own checks. The ECO's run took 57 minutes beside its views
and own checks. In the samples taken during both phases, memory in use stayed under 30 GB.

5 Release check
===============

``signoff run signoff/comber_dwu_eco1.toml --release`` ran on R18's ECO
database at 1eb9cc7 (6 jobs, 19:34 to 20:29, beside R19's first stages),
and passed with the record check matching every figure of
``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 635 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS comber_dwu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

R19's ECO database is file for file R18's (section 3). The release check
was then run on R19's own build folder, from R19's checkout of 1eb9cc7 (12 jobs, 01:56 to 02:49),
with the ``rebuild_hours`` row in the pending list, and passed again:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 3133 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS comber_dwu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

6 Time and memory by stage
==========================

The wall time and peak resident memory of each stage, from GNU time's
records beside the stamps, are given in the following table. Release 1.0's
stages are from ``scripts/stage_times.py``, ECO 1's from the records
``eco1_synth.time``, ``eco1.time`` (patch, edit and route),
``eco1_final.time`` and ``eco1_gds.time``.

.. list-table::
   :header-rows: 1

   * - Stage
     - R19 wall time
     - R18 wall time
     - R19 peak memory
   * - synth
     - 9 min 21 s
     - 7 min 40 s
     - 0.8 GB
   * - floorplan
     - 1 min 46 s
     - 1 min 19 s
     - 1.3 GB
   * - place
     - 15 min 49 s
     - 10 min 40 s
     - 2.6 GB
   * - cts
     - 15 min 48 s
     - 11 min 43 s
     - 3.0 GB
   * - grt
     - 33 min 24 s
     - 30 min 30 s
     - 4.7 GB
   * - route
     - 1 h 7 min 12 s
     - 1 h 0 min 15 s
     - 24.9 GB
   * - eco (closure edit, three commands)
     - 1 h 7 min 58 s
     - 1 h 5 min 39 s
     - 24.4 GB
   * - final
     - 10 min 12 s
     - 9 min 48 s
     - 5.0 GB
   * - gds
     - 28 s
     - 28 s
     - 1.1 GB
   * - release 1.0 in all
     - 3 h 41 min 58 s
     - 3 h 18 min 2 s
     - 24.9 GB
   * - ECO 1 synthesis of the patched copy
     - 8 min 45 s
     - 7 min 46 s
     - 0.8 GB
   * - ECO 1 patch
     - 3 min 42 s
     - 2 min 58 s
     - 3.2 GB
   * - ECO 1 edit and placement
     - 2 min 9 s
     - 1 min 35 s
     - 2.9 GB
   * - ECO 1 detailed route, 12 threads
     - 20 min 56 s
     - 18 min 8 s
     - 24.3 GB
   * - ECO 1 final stage
     - 11 min 32 s
     - 9 min 5 s
     - 5.1 GB
   * - ECO 1 GDS
     - 31 s
     - 22 s
     - 1.1 GB
   * - ECO 1 in all (23:08 to 23:56)
     - 48 min
     - 40 min
     - 24.3 GB
   * - release sign-off run beside release 1.0's own checks
     - 54 min 40 s (23:56 to 00:50:40)
     - (side by side in R18)
     -
   * - ECO sign-off run beside ECO 1's own checks
     - 57 min 14 s (00:50:40 to 01:47:54)
     - (stopped in R18)
     -
   * - ``make signoff`` in all
     - 6 h 22 min 12 s
     - 4 h 53 min 2 s (error)
     - 24.9 GB

The sign-off run on R18's ECO database (section 5) ran beside R19's
synthesis, floorplan, placement, clock tree and the start of the global
route, on 6 more jobs, which is why those stages took 2 to 5 minutes
longer than in R18. The detailed route took 7 minutes longer with nothing
beside it. No stage came near 40 GB.

7 Not checked
=============

* DRC ran on the windows that the sign-off command chose.
* Every path through an SRAM rests on its typical-only view, so those timing
  figures are estimates.
* The ECO's route moved release nets near the new wires; each of them is
  judged again by the sign-off, and no other comparison of them was made.
* The rebuild's 6 hours were not met. A run without other work beside it
  would still take about 6 h 7 min at these sign-off times (an estimate from R18's stage times), so the sign-off
  phases need more cores or fewer minutes before the bound can hold.
