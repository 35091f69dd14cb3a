=====================================================================
Comber-DWU run table
=====================================================================

Each run that decided something is listed in the following table, newest
last, with its record. The placement pictures in ``runs/images`` are
generated from the placed database by ``scripts/layout_images.tcl``, the
final ones are the final stage's own report images, and all are scaled down
with ImageMagick's ``convert``. Timing is at the SS corner with 5% OCV and 27 ps of
setup uncertainty; before the clock tree the clocks are ideal.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Std-cell area (um2)
     - Record
   * - R01
     - 2682b2b
     - bench
     - 
     - 
     - 
     - 
     - 
     - 
     - r01_first_bench.rst
   * - R02
     - 2682b2b, 837f9be
     - mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - r02_mutant_reference.rst
   * - R03
     - 2682b2b RTL, b34ccfb flow
     - global placement, repair
     - -81.0
     - -1358
     - -6.0 (FF)
     - 0.07% of tiles (estimate)
     - not run
     - 19,193
     - r03_first_placement.rst
   * - R04
     - e267b26
     - global placement, repair
     - -20.8
     - -175
     - -5.6 (FF)
     - none (trial global route)
     - not run
     - 19,495 (152,003 cells with taps)
     - r04_placement_tile_fix.rst
   * - R05
     - f3b2ec2 with scan hooks
     - global placement, repair, scan
     - -14.4
     - -521
     - -2.1 (FF)
     - none (trial global route)
     - not run
     - 20,933 (152,802 cells with taps)
     - r05_placement_scan.rst
   * - R06
     - 02e9bc2 with tree hooks
     - clock tree trials (scratch)
     - -74.3 before repair
     - -5,962 before repair
     - -69.0 before repair
     -
     - not run
     -
     - r06_clock_tree_trials.rst
   * - R07
     - 776a324
     - clock tree, global route, logic checks
     - +0.02 (global route)
     - 0
     - met with 15 ps margin (global route)
     - none
     - not run
     - 22,428 (166,169 cells without taps)
     - r07_tree_and_global_route.rst
   * - R08
     - 776a324
     - own checks, good and damaged inputs
     -
     -
     -
     -
     -
     -
     - r08_own_checks.rst
   * - R09
     - faba61d (RTL and flow of 92943f5)
     - detailed route, final, GDS, whole sign-off, own checks
     - -2.6 (sign-off, SS)
     - -6.3
     - +3.5 (sign-off, FF)
     - none
     - 2 router (M4 spacing); deck 0 in sampled windows
     - 22,428 (166,270 cells)
     - r09_first_signoff.rst
   * - R10
     - a55d1a5 RTL, 61861c3 flow
     - synthesis to global route, logic checks on the tree
     - +10.0 (global route)
     - 0
     - met with 15 ps margin (global route)
     - none
     - not run
     - (165,104 cells at global route)
     - r10_fixes_to_global_route.rst
