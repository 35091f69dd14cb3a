======================================================================
R20: make signoff in four steps, measured from ECO 1's edit to the end
======================================================================

1 Runs
======

One ``make signoff`` of release 1.0 and ECO 1 took 6 h 22 min in run R19,
against the 6 hours that it may take. Release 1.0's flow is frozen and took
3 h 18 min to 3 h 42 min in R18 and R19, so the time can only be won after
it: in R19 the ECO took 48 min and the two sign-off runs, one after the
other, 55 and 57 min. R20 measured two ways of shortening that part on
R19's databases.

* R20a ran the two sign-off runs side by side on R19's final databases,
  from R19's checkout of 1eb9cc7, 6 jobs each, with nothing else on the
  machine. It was stopped after 14 minutes.
* R20b ran ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` at 9e7fcfb,
  whose recipe runs in four steps, on a copy of R19's build folder in which
  ECO 1's edit, route, final stage and GDS had been removed. Release 1.0's
  stages and ECO 1's synthesis were up to date, so the run started with the
  ECO's edit. It began at 03:41:03 and ended at 06:00:08, 2 h 19 min 5 s
  later, with exit status 0.
* R20c then ran release 1.0's and ECO 1's synthesis side by side in R20b's
  build folder, as step 1 starts them, and afterwards release 1.0's alone.

2 Two sign-off runs side by side
================================

Memory in use (total less available) and the resident memory of each
command, summed over its processes, were sampled every 5 s. The sampled
values of R20a are given in the following table.

.. list-table::
   :header-rows: 1

   * - Time into the runs
     - In use
     - Both sign-off commands
     - OpenROAD sessions
     - Verilator
   * - 1 min
     - 7.2 GB
     - 4.7 GB
     - 1.3 GB
     - 0
   * - 5 min
     - 26.8 GB
     - 15.0 GB
     - 10.1 GB
     - 0
   * - 8 min
     - 37.8 GB
     - 18.6 GB
     - 14.3 GB
     - 3.7 GB
   * - 10 min
     - 44.7 GB
     - 24.5 GB
     - 13.9 GB
     - 5.7 GB
   * - 12 min
     - 43.3 GB
     - 26.9 GB
     - 9.9 GB
     - 2.3 GB

At 10 minutes 2.3 GB of the 47 GB was left, and the two commands held 13.8
and 12.3 GB by then. Each command's own process keeps its size to the end
of its run (10.4 to 10.7 GB in the last 40 minutes of R20b's first run), so
the two runs cannot share this machine with room for a peak, and the
runs were stopped. Run R18 ended the same way when its two sign-off runs ran
beside an own check.

3 Four steps
============

Since only one large process fits beside a sign-off run, ``make signoff``
now keeps the large ones apart and fills the time beside each with small
work:

#. release 1.0 to its final stage, with ECO 1's synthesis (one thread,
   0.8 GB) beside it;
#. ECO 1's patch, edit and detailed route (24.3 GB), beside release 1.0's
   GDS, views and own checks;
#. release 1.0's sign-off run (6 jobs), beside ECO 1's final stage, GDS
   and own checks;
#. ECO 1's sign-off run alone, on 12 jobs.

The steps of R20b are given in the following table, with the memory in use
sampled every 5 s.

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Wall time
     - Peak in use
     - R19, same work
   * - 1, up to date
     - 03:41:03
     - 0 min
     -
     - 3 h 41 min 30 s to the final stage, 8 min 45 s ECO synthesis
   * - 2, ECO patch 3 min 54 s, edit 2 min 7 s, route 23 min 53 s; own checks ended at 25 min 41 s
     - 03:41:03
     - 29 min 55 s
     - 29.3 GB
     - 26 min 47 s for the ECO's patch, edit and route
   * - 3, ECO final stage 12 min 57 s, GDS 32 s, own checks ended at 52 min 10 s
     - 04:10:58
     - 1 h 0 min 36 s
     - 31.2 GB
     - 12 min 3 s for the ECO's final stage and GDS, 54 min 40 s for the release's sign-off phase
   * - 4
     - 05:11:34
     - 48 min 34 s
     - 28.3 GB
     - 57 min 14 s for the ECO's sign-off phase
   * - 2 to 4
     -
     - 2 h 19 min 5 s
     - 31.2 GB
     - 2 h 30 min 44 s

The make ended as follows.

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
   SIGNOFF PASS comber_dwu_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
           Elapsed (wall clock) time (h:mm:ss or m:ss): 2:19:05
           Maximum resident set size (kbytes): 24324492
           Exit status: 0

ECO 1's final netlist and DEF have the SHA-1 sums of R18's and R19's files
(42af80bc for ``6_final.v``, 1172adeb for ``6_final.def``), and the edit
repeated theirs line for line (23 cells added, 8 removed, 144, 59 and 0
violations in the route's three passes). The figures that ``--record``
wrote to ``runs/signoff.csv`` are those already committed, so the file did not change.

4 Time of a whole run
=====================

In R20c the two syntheses side by side took 10 min 50 s (release 1.0) and
10 min 56 s (ECO 1), at 0.8 GB each, and wrote netlists with the SHA-1
sums of R19's (be1fb205 and 4a25bc66). Release 1.0's synthesis alone then
took 11 min 34 s, so the ECO's synthesis costs step 1 nothing. The same
synthesis took 7 min 40 s in R18 and 9 min 21 s in R19, so the machine's
pace differs between sessions by up to half, and that is the largest
unknown in the time of a whole run.

Step 1 is release 1.0's flow, which took 3 h 17 min 34 s to its final stage
in R18 with little beside it and 3 h 41 min 30 s in R19 with a release check
beside its first hour. With R20b's steps 2 to 4 after it, a whole
``make signoff`` would take about 5 h 37 min at R18's pace and 6 h 1 min
at R19's.

In step 3 the release's sign-off run took 6 minutes longer than in R19,
since the ECO's final stage ran on 12 threads beside it for its first 13
minutes. Its routing check is the longest: it exports the layout, writes
the nets and then checks 10 strips of the die one after the other, and
between them its own process works for about half an hour on one core. That
chain took 60 min in step 3 and 48 min in step 4, where the ECO's sign-off
run had the machine to itself on 12 jobs, so neither more jobs nor less
work beside it can shorten a sign-off run much below 50 min.

5 Not checked
=============

* No whole ``make signoff`` from an empty build folder has run at 9e7fcfb.
  Step 1 was up to date in R20b, and R20c ran only the two syntheses of
  step 1, so the time of a whole run is a projection from R18's and R19's
  stages.
* R20a was stopped after 14 minutes, so no verdict and no time of two
  sign-off runs side by side were measured.
