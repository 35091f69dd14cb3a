=====================================================================
R13: One uninterrupted make signoff
=====================================================================

1 Run
=====

R13 is the first run of the whole flow in one uninterrupted ``make signoff
NUM_CORES=12 SIGNOFF_ARGS=--record``, from an empty build folder of a clean
clone of c834e8f, on a machine of 15 cores and 48 GB with no swap. Every
stage ran on 12 threads. It started at 08:32 and failed after 4 h 3 min in
the closure-edit stage (section 3), so it reached neither the final stage
nor the sign-off command. For part of the
global-route and detailed-route stages, the route trials of run R12 and a
closure-edit trial on R11's database ran beside it on 4 threads, so those
stages' wall times are somewhat long.

Against R11 it brings two changes to the flow: detailed routing runs pass by
pass with 14-cell windows in the passes that rip up every net
(``flow/route_steps.tcl``, run R12), and the global-route hold margin is
15 ps again, as in R11. The stages up to global route are R11's, and the
global-route stage found the same 980 hold endpoints and placed the same
1,182 hold buffers.

2 Detailed route
================

The route's passes are compared with R11's in the following table.

.. list-table::
   :header-rows: 1

   * - Pass
     - R11 windows
     - R11 violations after
     - R13 windows
     - R13 violations after
     - R13 time
   * - 0, rip up all
     - 7
     - 30,498
     - 14
     - 21,703
     - 13 min 8 s
   * - 1, rip up all
     - 7
     - 2,961
     - 14
     - 3,341
     - 14 min 55 s
   * - 2, rip up all
     - 7
     - 1,729
     - 14
     - 2,910
     - 13 min 33 s
   * - 3, violations
     - 7 or wider
     - 36
     - 7
     - 69
     - 6 min 14 s
   * - 4 to 7
     - 7 or wider
     - 3, 3, 0 (7 passes)
     - 7
     - 6, 1, 1, 0
     - under 1 min

The router's own lines for the first and last passes read:

.. code-block:: text

   route_steps: pass 0, windows of 14 cells, offset 0, rip-up mode 1
   [INFO DRT-0199]   Number of violations = 21703.
   [INFO DRT-0267] cpu time = 02:25:02, elapsed time = 00:13:08, memory = 4658.52 (MB), peak = 24251.18 (MB)
   ...
   [INFO DRT-0195] Start 7th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   route_steps: 8 passes, 0 violations

The route stage, with fill, took 53 min 12 s and peaked at 24.9 GB (GNU
time), against R11's 1 h 8 min and 44.9 GB. One M3 spacing violation stood
through passes 5 and 6, and the router's stubborn-tile flow cleared it in
pass 7. The routed wire is 732,949 um (R11: 735,710 um before the eco):
M2 168,307, M3 230,973, M4 201,674, M5 41,220, M6 72,815 and M7 17,957.

3 Closure-edit stage
====================

After extraction of the routed database, the stage read these slacks and
repaired hold:

.. code-block:: text

   eco: margins setup 10 ps, hold 12 ps
   eco: before slow  setup     15.5 ps   hold     24.4 ps
   eco: before fast  setup    211.8 ps   hold      3.7 ps
   eco: 88 cells added, 197 nets to route
Each of the three incremental passes took about 30 minutes and left 609
and then 515 violations around the new cells, and the third pass stopped
the stage:

.. code-block:: text

   route_steps: pass 2, windows of 14 cells, offset -10, rip-up mode 3
   [ERROR DRT-1231] Pin u_lens_map.u_info.stage\[20\].value\[0\]$_DFF_P_/D does not have access point
   Error: eco.tcl, 146 DRT-1231
   make: *** [Makefile:104: /work/r13/build/flow/stamps/eco.done] Error 2

The pin belongs to a flop that the repair did not touch. The sign-off
command's notes on timing closure for this kit describe the same stop in an
ECO's detailed route, on nets that were not touched, and mend it by
destroying those nets' wires too and routing again. ``flow/eco.tcl`` does
not do that yet, and that is the next change.

The stage ran with glibc held to two arenas, and the router's pin access
took 1 h 6 min on 12 threads (7 h of processor time), against 3 min 45 s on
14 threads with glibc as it comes in R11's stage. With the passes, the stage
ran 2 h 15 min and peaked at 31.0 GB, under the 40 GB bound, where R11's
stage with 7-cell windows had passed 41 GB within minutes. A trial of the
stage on R11's database with glibc as it comes took 9 min 37 s for pin
access on 6 threads, and its first incremental pass 17 min 47 s and 28.5 GB.
Main no longer holds glibc to two arenas.

4 Time and memory by stage
==========================

Each stage's wall time and the peak resident memory of its largest process
were written by GNU time beside its stamp, as given in the following table.
Every stage ran on 12 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak memory
     - R11 wall time
   * - synthesis
     - 5 min 39 s
     - 0.8 GB
     - 7 min 19 s
   * - floorplan
     - 1 min 3 s
     - 1.3 GB
     - 1 min 32 s
   * - placement
     - 9 min 11 s
     - 2.6 GB
     - 10 min 18 s
   * - clock tree
     - 9 min 17 s
     - 3.0 GB
     - 11 min 38 s
   * - global route
     - 28 min 56 s
     - 4.7 GB
     - 25 min 20 s
   * - detailed route and fill
     - 53 min 12 s
     - 24.9 GB
     - 1 h 8 min 38 s
   * - closure edit, with extraction (failed)
     - 2 h 15 min 4 s
     - 31.0 GB
     - 2 min 1 s, passed through

No stage passed 40 GB. Up to global route the stages took 54 minutes.

5 Not checked
=============

R13 stopped in the closure-edit stage, so the final stage, the GDS, the
sign-off command and the own checks did not run, and no slack, drop, power
or DRC figure comes from it. Its setup slack at SS (+15.5 ps) and hold slack
at FF (+3.7 ps) are the stage's own reading of the extracted routed
database, before repair. The hold margin of 10 ps, the views from a
signed-off database, ``make compare-views`` on them and ``signoff run
--release`` remain to be done. The stage's routing memory with glibc as it
comes is seen only in the trial's first pass.
