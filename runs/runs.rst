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
     - Wall time
     - Peak memory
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
     -
     -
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
     -
     -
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
     -
     -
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
     -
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
     -
     -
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
     -
     -
     - r09_first_signoff.rst
   * - R10
     - a55d1a5 RTL, 61861c3 flow, signed at be653c3
     - detailed route, final, GDS, whole sign-off, own checks
     - +15.7 (sign-off, SS)
     - 0
     - +3.1 (sign-off, FF)
     - none
     - 0 router; deck 0 in sampled windows
     - 22,467 (166,353 cells)
     - 3 h 28 min detailed route
     - 47.8 GB detailed route (swap)
     - r10_second_signoff.rst
   * - R11
     - a55d1a5 RTL, flow of 77d9200 to global route, signed at fbe0c7a
     - detailed route, closure edit (passed through), final, GDS, whole sign-off (SIGNOFF PASS), own checks
     - +19.0 (sign-off, SS)
     - 0
     - +4.6 (sign-off, FF)
     - none
     - 0 router; deck 0 in sampled windows
     - 22,456 (166,289 cells)
     - 2 h 16 min of stages and 31 min of sign-off, stage by stage
     - 44.9 GB detailed route
     - r11_closure.rst
   * - R12
     - 77a6e73; route trials on R11's global-route database
     - global-route repair (stopped); first routing pass in trials
     -
     -
     - 14,401 endpoints under a 24 ps margin
     -
     - 21,703 router violations after the first pass (14-cell windows)
     -
     - 45 min (stopped)
     - 20.7 GB first routing pass (14-cell windows)
     - r12_route_windows.rst
   * - R13
     - c834e8f, one uninterrupted ``make signoff`` on 12 threads
     - closure edit (failed, DRT-1231 in its third routing pass)
     - +15.5 (extracted route, SS, before the closure edit)
     -
     - +3.7 (extracted route, FF, before the closure edit)
     - none
     - 0 router after the route stage
     -
     - 4 h 3 min to the failure; 53 min detailed route
     - 24.9 GB detailed route, 31.0 GB closure edit
     - r13_one_pass.rst
   * - R14
     - 88af123, one uninterrupted ``make signoff`` on 12 threads
     - final (failed, PSM-0069: nine eco hold buffers unflipped in flipped rows)
     - +15.5 (extracted route, SS, before the closure edit)
     -
     - +3.7 (extracted route, FF, before the closure edit); 12.0 aimed by the repair
     - none
     - 0 router after the route stage and after the closure edit
     -
     - 3 h 33 min to the failure; 1 h 8 min detailed route, 1 h 15 min closure edit
     - 24.9 GB detailed route, 24.4 GB closure edit
     - r14_row_orientation.rst
   * - R15
     - 8c187b8, closure edit and later stages on R14's route, 12 threads
     - sign-off, ``SIGNOFF PASS``
     - +16.4
     - 0
     - +5.7 (FF)
     - none
     - 0 router; 0 in 111 of 551 windows
     - 22,462
     - 1 h 9 min closure edit, 9 min final, 35 min sign-off
     - 24.3 GB closure edit
     - r15_resumed_signoff.rst
   * - R16
     - 212c48f, one uninterrupted ``make signoff`` from an empty build folder on 12 threads
     - sign-off, ``SIGNOFF PASS``
     - +15.1
     - 0
     - +11.5 (FF)
     - none
     - 0 router; 0 in 111 of 551 windows
     - 22,480
     - 2 h 54 min flow (54 min detailed route, 54 min closure edit), 3 h 25 min with sign-off
     - 24.9 GB detailed route, 24.4 GB closure edit
     - r16_one_pass.rst
   * - R16 release
     - d4f6f10 on R16's database, ``make compare-views`` and ``signoff run --release``
     - views built; ``--release`` ``SIGNOFF PASS``, 29 checks
     - +15.1
     - 0
     - +11.5 (FF)
     - none
     - 0 in 111 of 551 windows
     - 22,480
     - 42 min release run beside 16 min of views and comparison
     -
     - r16_one_pass.rst
   * - R17
     - 7c74a92 and this record's commit, ECO 1's stage on R16's database, 12 threads
     - ECO 1 routed and signed off twice; second patch fails ``equiv`` and ``rtl`` only; third patch passes ``equiv`` on its edit, routed database not signed off
     - +15.1 (second patch)
     - 0
     - +11.5 (FF, second patch)
     - none
     - 0 router; 0 in 111 of 551 windows (second patch)
     - 22,482
     - 2 min 37 s patch, 1 min 17 s edit, 15 min 7 s route, 7 min 34 s final
     - 24.4 GB route (43.4 GB with 7-cell windows, first patch)
     - r17_eco1.rst
   * - R18
     - 6c55f3b, one uninterrupted ``make signoff`` from an empty build folder on 12 threads; then ``signoff run`` of ECO 1 alone, 8 jobs
     - release 1.0 rebuilt (netlist and DEF equal R16's), ``comber_dwu`` ``SIGNOFF PASS``; ECO 1 made, every own check passing; ECO 1's sign-off in the make stopped for want of memory; ECO 1's sign-off run alone afterwards ``SIGNOFF PASS``, 29 checks
     - +15.1
     - 0
     - +11.5 (FF)
     - none
     - 0 router; 0 in the sampled windows
     - 22,480 (release 1.0)
     - 3 h 18 min release flow, 40 min ECO 1, 4 h 53 min make in all
     - 24.8 GB detailed route, 24.3 GB ECO route
     - r18_release_1_1.rst
   * - R19
     - 1eb9cc7, one uninterrupted ``make signoff`` from an empty build folder on 12 threads
     - release 1.0 rebuilt (netlist and DEF equal R16's), ECO 1 made (netlist and DEF equal R18's), ``SIGNOFF PASS`` for ``comber_dwu`` and ``comber_dwu_eco1``, every own check passing on both databases
     - +15.1
     - 0
     - +11.5 (FF)
     - none
     - 0 router; 0 in the sampled windows
     - 22,480 (release 1.0), 22,482 (release 1.1)
     - 3 h 42 min release flow, 48 min ECO 1, 1 h 52 min both sign-offs, 6 h 22 min make in all (over 6 h)
     - 24.9 GB detailed route, 24.3 GB ECO route
     - r19_release_1_1.rst
   * - R20
     - 1eb9cc7 (R20a), 9e7fcfb (R20b), R19's databases
     - R20a: both sign-off runs side by side, stopped at 14 min; R20b: ``make signoff`` in four steps from ECO 1's edit, ECO 1 made again (netlist and DEF equal R19's), ``SIGNOFF PASS`` for ``comber_dwu`` and ``comber_dwu_eco1``, every own check passing; R20c: both syntheses side by side, netlists equal R19's
     - +15.1
     - 0
     - +11.5 (FF)
     - none
     - 0 router; 0 in the sampled windows
     - 22,480 (release 1.0), 22,482 (release 1.1)
     - R20b: 2 h 19 min 5 s from ECO 1's edit to the end (R19: 2 h 31 min)
     - R20a: 44.7 GB in use at 10 min; R20b: 31.2 GB in use
     - r20_signoff_steps.rst
   * - R21
     - a688b3e, one ``make signoff`` in four steps from an empty build folder on 12 threads, stopped after step 3
     - release 1.0 rebuilt (netlist and DEF equal R16's), ECO 1 made (netlist and DEF equal R18's), ``comber_dwu`` ``SIGNOFF PASS``, every own check passing on both databases; ECO 1's sign-off run not started
     - +15.1
     - 0
     - +11.5 (FF)
     - none
     - 0 router; 0 in the sampled windows
     - 22,480 (release 1.0), 22,482 (release 1.1)
     - 4 h 18 min release flow, 27 min step 2, 54 min step 3, stopped at 5 h 38 min 41 s
     - 24.8 GB detailed route, 31.1 GB in use in step 3
     - r21_whole_run.rst
   * - R22
     - 3498e98, one ``make signoff`` from an empty build folder on 12 threads; the sign-off command again alone with ``--record`` on 10 jobs
     - GDS; own checks pass but clock-skew (117.3 ps at SS) and the RTL four-state check (stopped at load); ``SIGNOFF FAIL``, 27 passed, electrical failed (slew)
     - +13.7
     - 0
     - +10.9 (FF)
     - none
     - 0 router; 0 in the sampled windows
     - 22,475
     - 3 h 10 min 38 s flow, 3 h 24 min 47 s make, 34 min 50 s sign-off alone
     - 24.8 GB detailed route
     - r22_mended_sources.rst
   * - R23
     - 17ae9fa (26d0a8e from the closure edit's route on), one ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` from an empty build folder
     - GDS; all eight own checks pass; ``SIGNOFF PASS``, 28 passed
     - +20.6
     - 0
     - +10.3 (FF)
     - none
     - 0 router; 0 in the sampled windows
     - 22,495
     - 3 h 17 min 37 s flow, 4 h 4 min 28 s make
     - 24.9 GB detailed route
     - r23_signed_off.rst
   * - R23 release
     - 341f8f0, ``signoff run --release`` alone on R23's database on 12 jobs, and ``make compare-views`` on 3 threads
     - ``SIGNOFF PASS``, 29 passed, record 25 of 25; models within 4 ps at every port group
     - +20.6
     - 0
     - +10.3 (FF)
     -
     -
     - 22,495
     - 46 min 9 s
     - 18.7 GB
     - r23_signed_off.rst
   * - R24
     - 9ab1101, one ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` from an empty build folder
     - GDS; all nine own checks pass; ``SIGNOFF PASS``, 27 passed (lock not applicable in the clone)
     - +20.6
     - 0
     - +10.3 (FF)
     - none
     - 0 router; 0 in the sampled windows
     - 22,495
     - 2 h 56 min 12 s flow, 3 h 34 min 30 s make
     - 24.8 GB detailed route
     - r24_signed_off.rst
   * - R24 release
     - 0a4dd0b, ``signoff run --release`` alone on R24's database on 14 jobs, and ``make compare-views`` on 1 thread
     - ``SIGNOFF PASS``, 29 passed, record 25 of 25; models within 4 ps at every port group
     - +20.6
     - 0
     - +10.3 (FF)
     -
     -
     - 22,495
     - 37 min 53 s
     - 18.4 GB
     - r24_signed_off.rst
   * - R15 views
     - R15's final database, views and comparison as of this record, 3 threads
     - ``make views`` and ``make compare-views``, all 40 checks within 4 ps
     -
     -
     -
     -
     -
     -
     - arcs session about 3 min a corner
     -
     - r15_views.rst

``runs/signoff.csv`` is generated by the sign-off command
(``signoff run signoff/comber_dwu.toml --record``). It holds run R24's
figures for ``comber_dwu`` and run R19's for ``comber_dwu_eco1``, which
equal R18's.
Wall time and peak memory are given for runs from R10 on. From R11 on they
come from GNU time beside each stage's stamp, and the record gives them by
stage.
