===================================================================
R21: One make signoff in four steps from an empty build folder
===================================================================

1 Run
=====

R21 is the first ``make signoff`` in the four steps of 9e7fcfb from an
empty build folder. It was started on a clean clone of a688b3e and ran
``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` with nothing else on
the machine. It began at 08:03:31. Release 1.0's flow took 4 h 17 min 33 s
to its final stage, 1 h 0 min longer than in R18 and 36 min longer than in
R19, so the run could not end within the 6 hours that one rebuild of both
configurations may take. The run was stopped at 13:42:12, 5 h 38 min 41 s after its start and
10 s into step 4, since step 4 alone had taken 48 min 34 s in R20b. Its
steps 1 to 3 ended as in R19 and R20b.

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

2 Release 1.0 rebuilt
=====================

Release 1.0's ``6_final.v`` and ``6_final.def`` have the SHA-1 sums of
R16's and R19's files (a7497c38 and 20fbf606), and the detailed route's
first pass found 21,703 violations, as in R16 to R19. The synthesized
netlists of both configurations differ from R19's only in the path of the
clone, which Yosys writes into each ``src`` attribute, so a clone at
another path writes other synthesized netlists but the same final
database.

3 Time by stage
===============

The wall time and peak resident memory of release 1.0's stages, from
``scripts/stage_times.py``, are given in the following table against R18
and R19. In R19 a release check ran beside the stages up to the clock tree,
and in R18 little ran beside them. In R21 only ECO 1's synthesis, on one
thread, ran beside release 1.0's synthesis.

.. list-table::
   :header-rows: 1

   * - Stage
     - R21 wall time
     - R19 wall time
     - R18 wall time
     - R21 peak memory
   * - synth
     - 10 min 10 s
     - 9 min 21 s
     - 7 min 40 s
     - 0.8 GB
   * - floorplan
     - 1 min 49 s
     - 1 min 46 s
     - 1 min 19 s
     - 1.3 GB
   * - place
     - 15 min 14 s
     - 15 min 49 s
     - 10 min 40 s
     - 2.6 GB
   * - cts
     - 13 min 40 s
     - 15 min 48 s
     - 11 min 43 s
     - 3.0 GB
   * - grt
     - 40 min 3 s
     - 33 min 24 s
     - 30 min 30 s
     - 4.7 GB
   * - route
     - 1 h 19 min 5 s
     - 1 h 7 min 12 s
     - 1 h 0 min 15 s
     - 24.8 GB
   * - eco (closure edit, three commands)
     - 1 h 24 min 58 s
     - 1 h 7 min 58 s
     - 1 h 5 min 39 s
     - 24.4 GB
   * - final
     - 12 min 32 s
     - 10 min 12 s
     - 9 min 48 s
     - 5.0 GB
   * - gds
     - 26 s
     - 28 s
     - 28 s
     - 1.1 GB
   * - release 1.0 in all
     - 4 h 17 min 57 s
     - 3 h 41 min 58 s
     - 3 h 18 min 2 s
     - 24.8 GB

The global route, the detailed route and the closure edit, which had
nothing beside them in R19 either, took 20%, 18% and 25% longer than in
R19, and synthesis and the final stage 9% and 23% longer. Placement and
the clock tree, beside which R19 ran a release check, were faster. The
commands and their results were those of R16 to R19, so the machine's pace
on the day set the time of step 1.

4 Steps 2 and 3
===============

The steps after release 1.0's flow are given in the following table with
R20b's, which made the same work on R19's databases, and the memory in use
(total less available) sampled every 5 s.

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - R21 wall time
     - R21 peak in use
     - R20b wall time
   * - 1, release 1.0 to its final stage, ECO 1's synthesis (9 min 58 s) beside it
     - 08:03:31
     - 4 h 17 min 33 s
     - 24.4 GB
     - (up to date)
   * - 2, ECO patch 3 min 38 s, edit 1 min 54 s, route 21 min 49 s; GDS, views and own checks ended at 25 min 52 s
     - 12:21:04
     - 27 min 22 s
     - 27.8 GB
     - 29 min 55 s
   * - 3, release 1.0's sign-off run (6 jobs), beside ECO final stage 13 min 4 s, GDS 32 s, own checks ended at 47 min 34 s
     - 12:48:26
     - 53 min 36 s
     - 31.1 GB
     - 1 h 0 min 36 s
   * - 4, ECO 1's sign-off run alone
     - 13:42:02
     - stopped after 10 s
     -
     - 48 min 34 s

The ECO's patch, edit and route repeated R18's to R20b's line for line:

.. code-block:: text

   eco1_patch: 23 cells added, 8 cells removed, 4 nets driven anew, 19 nets added
   [INFO DRT-0199]   Number of violations = 144.
   [INFO DRT-0199]   Number of violations = 59.
   [INFO DRT-0199]   Number of violations = 0.
   eco1: 3 passes, 0 violations
   eco1: 192 nets with non-default rules got their wires back, 0 were routed again

ECO 1's ``6_final.v`` and ``6_final.def`` have the SHA-1 sums of R18's to
R20b's files (42af80bc and 1172adeb). In step 3 release 1.0's sign-off run
took 53 min 36 s, its routing check 3,213 s and its mutant check 2,182 s,
and ``--record`` wrote ``runs/signoff.csv`` again unchanged. The peak of
31.1 GB in use came 12 minutes into step 3, when the sign-off command's own
process held 17.8 GB and its OpenROAD sessions 9.9 GB beside the ECO's
final stage. No stage came near 40 GB (24.8 GB at most, release 1.0's
detailed route).


5 Time of a whole run
=====================

Steps 2 to 4 took 2 h 19 min in R20b, and R21's steps 2 and 3 with R20b's
step 4 add up to 2 h 10 min. They cannot be shortened much, since the ECO's
detailed route (24.4 GB) and each sign-off run, which holds 20 to 24 GB for
most of its 48 to 54 minutes (samples of R20b's step 4), each need about
half of the 47 GB and so run one after the other. One rebuild of both
configurations can therefore end within 6 hours only when release 1.0's
frozen flow takes at most about 3 h 40 to 3 h 50 min. It did in R18 (3 h 18
min), but not in R19 (3 h 42 min, with a release check beside it) or in R21
(4 h 18 min). With R20b's step 4, R21 would have ended after about 6 h 27
min.

6 Not checked
=============

* Step 4, ECO 1's sign-off run, was not run in R21. The ECO database that
  it would have judged has the final netlist and DEF of R19's and R20b's,
  on which the same run ended ``SIGNOFF PASS`` (29 passed), but R21 made no
  verdict on it.
* No whole ``make signoff`` in four steps has ended. Its time in R21 would
  have been about 6 h 27 min with R20b's step 4.
* DRC ran on the windows that the sign-off command chose, and every path
  through an SRAM rests on its typical-only view.

