=====================================================================
R14: Second uninterrupted make signoff, stopped in the final stage
=====================================================================

1 Run
=====

R14 is the second run of the whole flow in one uninterrupted ``make signoff
NUM_CORES=12 SIGNOFF_ARGS=--record``, from an empty build folder of a clean
clone of 88af123, on a new machine of 15 cores and 48 GB with no swap. Every
stage ran on 12 threads. It started at 14:06 and stopped after 3 h 33 min in
the final stage (section 4), so the GDS, the sign-off command and the own
checks did not run. The landing checks ran beside it from a clean clone for
its first 26 minutes (synthesis, floorplan, placement and part of the tree).

Against R13 it brings one change, in the closure-edit stage. After the
repair, the wires of every signal net are removed and their global routes
kept as guides, and ``flow/eco_route.tcl`` routes the whole block again in a
process of its own with jemalloc, in the route stage's passes. R13's
incremental route had stopped there with DRT-1231.

2 Route
=======

The stages up to detailed routing are R13's. Global route found the same
617 setup and 980 hold endpoints and inserted the same 1,182 hold buffers,
and detailed routing left the same violations after each pass (21,703,
3,341, 2,910, 69, 6, 1, 1, 0). Each pass took longer on this machine, as
the following lines show against R13's 13 min 8 s for pass 0.

.. code-block:: text

   route_steps: pass 0, windows of 14 cells, offset 0, rip-up mode 1
   [INFO DRT-0199]   Number of violations = 21703.
   [INFO DRT-0267] cpu time = 03:24:10, elapsed time = 00:18:22, memory = 4231.34 (MB), peak = 24267.43 (MB)
   route_steps: 8 passes, 0 violations

3 Closure-edit stage
====================

The stage read the same slack as in R13 and repaired hold at FF to its
12 ps aim.

.. code-block:: text

   eco: before slow  setup     15.5 ps   hold     24.4 ps
   eco: before fast  setup    211.8 ps   hold      3.7 ps
   [INFO RSZ-0046] Found 88 endpoints with hold violations.
       final |       0 |      34 |            0 |    +0.0% |  12.008 |   0.000 | u_tile.u_buf.g_bank[3].u_odd.u_ram.u_macro/wd_in[55]
   eco: 88 cells added, 197 nets with new global routes
   eco: wires of 166426 signal nets removed, their guides kept

The detailed route from the guides converged in seven passes, with no
antenna violation, in 1 h 10 min and 24.4 GB.

.. code-block:: text

   route_steps: pass 0, windows of 14 cells, offset 0, rip-up mode 1
   [INFO DRT-0199]   Number of violations = 21876.
   [INFO DRT-0267] cpu time = 03:28:05, elapsed time = 00:19:33, memory = 3817.37 (MB), peak = 23763.93 (MB)
   ...
   route_steps: 7 passes, 0 violations
   eco:   routing violations          0
   eco:   antenna violations          0

4 Final stage
=============

The final stage's power report stopped the run.

.. code-block:: text

   [WARNING PSM-0038] Unconnected shape on net VDD at (65.772um, 28.611um) - (66.042um, 28.629um), layer: M1.
   [WARNING PSM-0039] Unconnected instance hold35370/VDD at location (65.907um, 28.620um).
   [ERROR PSM-0069] Check connectivity failed on VDD.
   Error: final_report.tcl, 61 PSM-0069

Nine of the stage's new hold buffers stood in R0 in rows that the kit
flips (MX), so each had its VDD pin on a VSS rail and its VSS pin on a VDD
rail. No other cell of the 368,123 on the die was out of its row's
orientation. ``detailed_placement -incremental`` moved 164 cells, and a new
cell that the resizer had already put on a free site kept the orientation
that the resizer gave it. ``check_placement`` does not judge the orientation,
and the detailed router counts no short between two fixed shapes, so only
the power check saw it.

The closure-edit stage now gives every standard cell its row's orientation
after legalisation, and fails if one is left (``flow/row_orient.tcl``). On
R14's routed database the procedure found the nine buffers, and after its
fix none:

.. code-block:: text

   row orientation: hold35370 BUFx2_ASAP7_75t_L R0 in a MX row at (65.772, 28.35) um
   ...
   found 9
   fixed 9
   left 0

5 Time and memory by stage
==========================

Each stage's wall time and the peak resident memory of its largest process
were written by GNU time beside its stamp, as given in the following table
(``scripts/stage_times.py``). Every stage ran on 12 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak memory
     - R13 wall time
   * - synthesis
     - 7 min 17 s
     - 0.8 GB
     - 5 min 39 s
   * - floorplan
     - 1 min 29 s
     - 1.3 GB
     - 1 min 3 s
   * - placement
     - 12 min 1 s
     - 2.6 GB
     - 9 min 11 s
   * - clock tree
     - 12 min 21 s
     - 3.0 GB
     - 9 min 17 s
   * - global route
     - 32 min 43 s
     - 4.7 GB
     - 28 min 56 s
   * - detailed route and fill
     - 1 h 7 min 56 s
     - 24.9 GB
     - 53 min 12 s
   * - closure edit: extraction, repair, detailed route
     - 1 min 8 s, 3 min 14 s, 1 h 10 min 28 s
     - 0.8, 4.8 and 24.4 GB
     - 2 h 15 min 4 s, failed
   * - final (failed)
     - 4 min 19 s
     - 3.0 GB
     -

No stage passed 40 GB. The stages took 3 h 33 min up to the failure.

6 Not checked
=============

R14 stopped in the final stage, so the GDS, the sign-off command and the own
checks did not run, and no slack after the repair, drop, power or DRC figure
comes from it. The closure edit was run again with the fix on R14's routed
database (run R15).
