=====================================================================
R15: Closure edit again on R14's route, SIGNOFF PASS
=====================================================================

1 Run
=====

R15 resumed R14's build folder after the orientation fix. ``make signoff
NUM_CORES=12 SIGNOFF_ARGS=--record`` at 8c187b8 found the closure-edit
stage's inputs changed and ran it again from R14's routed database, then
the final stage, the GDS, the sign-off command and the own checks, all on
12 threads. The stages up to detailed routing are R14's, so R15 is not one
uninterrupted run from an empty build folder.

2 Closure-edit stage
====================

The repair was R14's, and nine cells were flipped to their rows'
orientation before global routing.

.. code-block:: text

   eco: before fast  setup    211.8 ps   hold      3.7 ps
   eco: 9 cells flipped to their rows' orientation
   eco: 88 cells added, 197 nets with new global routes
   route_steps: pass 0, windows of 14 cells, offset 0, rip-up mode 1
   [INFO DRT-0199]   Number of violations = 21873.
   [INFO DRT-0267] cpu time = 03:33:13, elapsed time = 00:19:07, memory = 3821.45 (MB), peak = 23668.37 (MB)
   route_steps: 7 passes, 0 violations

The stage took 1 h 9 min (extraction 1 min 20 s, repair 3 min 52 s,
detailed route 1 h 4 min) and peaked at 24.3 GB. The final stage's power
check found every shape of VDD and VSS connected.

3 Sign-off
==========

The command ended as follows, and every own check passed (views,
check-floorplan, check-scan-final, clock-skew, vt-share, scan-sim,
reset-x-sim on the RTL and the final netlist).

.. code-block:: text

   PASS  slack        48 of 48 items passed, 944 s
   PASS  lvs          7 of 7 items passed, 629 s
   SIGNOFF PASS comber_dwu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures are compared with R11 in the following table.

.. list-table::
   :header-rows: 1

   * - Figure
     - R11
     - R15
   * - setup slack at SS
     - +19.0 ps
     - +16.4 ps
   * - hold slack at FF
     - +4.6 ps
     - +5.7 ps
   * - hold slack at TT and SS
     - +14.5 and +24.4 ps
     - +15.3 and +25.6 ps
   * - core_clk spread (own check)
     - 73.1 ps SS, 41.4 ps FF
     - 73.0 ps SS, 41.0 ps FF
   * - IR drop, VDD and VSS
     - 1.44%, 1.56%
     - 1.45%, 1.56%
   * - power at TT, workload
     - 104.6 mW
     - 104.6 mW
   * - cell area
     - 22,456 um2
     - 22,462 um2
   * - wire
     - 735,710 um
     - 732,960 um
   * - SLVT share
     - 3.70%
     - 3.70%
   * - DRC
     - 0 in 111 of 551 windows
     - 0 in 111 of 551 windows

The worst hold path at FF is the same scan path as R11's second worst.

.. code-block:: text

   hold/func/FF   0.005698 ns, u_ray_gen.ray_y_6[3]$_DFF_P_/QN to u_ray_gen.sin_lon[13]$_DFF_P_/SI
   setup/func/SS  0.016439 ns, u_tile.u_dir.d1_x0[4]$_DFF_P_/QN to u_tile.u_dir.pfq_count[1]$_SDFF_PP0_/D

The closure edit repaired hold at FF to 12.0 ps on the parasitics of R14's
route, and then every signal net was routed again, so the repair's
estimate no longer held. Sign-off found +5.7 ps, 2.0 ps better than before
the edit, and the 10 ps margin is still missed.

4 Not checked
=============

R15 reuses R14's stages up to detailed routing, so it is not the one
uninterrupted ``make signoff`` from an empty build folder that the sign-off
needs, and its hold at FF misses the margin. ``make compare-views`` and
``signoff run --release`` were not run on it. DRC ran on the 111 windows
that the command chose.
