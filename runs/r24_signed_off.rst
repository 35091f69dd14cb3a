=====================================================================
R24: The status crossing bound, signed off
=====================================================================

1 Cause and fix
===============

Release 1.2 changes ``start_ack``, ``frame_running`` and
``exposure_running`` one core_clk cycle apart, but its constraints bounded
each of their crossing paths only by the core_clk to fab_clk maximum delay
of 2500 ps. A layout that met them could bring one level to its
synchronizer more than a core_clk cycle after another, and ``STATUS`` could
then read both busy levels clear as the exposure rewrite starts, or a
combination that the core never held.

Commit 9ab1101 bounds the three paths to 300 ps without clock latency and
writes the budget beside the line: 300 ps, 80 ps of spread within each
clock and 150 ps for the synchronizer's window and the clocks' variation
make 610 ps, under the 909 ps between two changes. The clock-skew check
holds fab_clk's spread to 80 ps too, and ``make status-skew-sim`` sets the
paths apart by the budget in Icarus.

``make status-skew-sim`` against the two sets of constraints, one line
for each case, failed phases of 250:

.. list-table::
   :header-rows: 1

   * - Case
     - 7c96387, paths 2810 ps apart
     - 9ab1101, paths 610 ps apart
   * - ``start_ack`` late
     - 0
     - 0
   * - ``start_ack`` early
     - 136
     - 0
   * - ``frame_running`` late
     - 136
     - 0
   * - ``frame_running`` early
     - 190
     - 0
   * - ``exposure_running`` late
     - 190
     - 0
   * - ``exposure_running`` early
     - 0
     - 0

With ``exposure_running`` alone late by 0.95, 1.2, 1.8 and 2.4 ns, the
bench failed 4, 29, 89 and 149 of 250 phases, and none at 0.9 ns or less.
On R23's database the three paths took 81.3 to 95.7 ps at SS, and fab_clk
spread over 8.6 ps at SS and 8.1 ps at FF, so release 1.2's layout already
met the bound.

2 Run
=====

R24 was started at 15:17 on a clean clone of 9ab1101 with an empty build
folder, as ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record``. The clone
had no locked limits beside it, so the lock check reads not applicable. The
landing checks ran beside its first three stages on a clean clone of
9ab1101 (6 of 6 passed, 1240 s). The make ended with exit status 0 after
3 h 34 min 30 s, at most 24.8 GB in any process.

.. code-block:: text

   views: pass
   check-floorplan: pass
   check-scan-final: pass
   clock-skew: pass
   vt-share: pass
   scan-sim: pass
   reset-x-sim: pass
   reset-x-sim-netlist: pass
   status-skew-sim: pass
   SIGNOFF PASS comber_dwu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``scripts/stage_times.py`` gave the following table.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak memory
   * - synth
     - 6 min 22 s
     - 0.8 GB
   * - floorplan
     - 1 min 16 s
     - 1.3 GB
   * - place
     - 10 min 39 s
     - 2.5 GB
   * - cts
     - 13 min 1 s
     - 3.1 GB
   * - grt
     - 24 min 33 s
     - 4.7 GB
   * - route
     - 57 min 0 s
     - 24.8 GB
   * - eco
     - 56 min 14 s
     - 24.2 GB
   * - final
     - 6 min 48 s
     - 5.0 GB
   * - gds
     - 17 s
     - 1.1 GB
   * - flow in all
     - 2 h 56 min 12 s
     - 24.8 GB

The sign-off command and the own checks took the remaining 38 minutes on
12 jobs. Global route ended with no overflow, detailed routing went from
20,696 violations to 0, and the closure edit's route from 20,663 to 0. The
closure edit printed the same lines as in R23 (2 slew buffers, 322 hold
buffers, extracted hold 14.0 ps at FF).

3 Results
=========

The final DEF, netlist and SPEF equal R23's line for line apart from their
dates. The bound is met with room: the paths' slack against 300 ps is
191.6 to 208.9 ps at SS and 247.4 to 255.1 ps at FF. The recorded figures
equal R23's except the constraint counts, given in the following table.

.. list-table::
   :header-rows: 1

   * - Figure
     - R23
     - R24
   * - sign-off verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 27 passed (lock not applicable)
   * - exceptions, excepted endpoints
     - 16, 6,890
     - 17, 6,893
   * - sum of maximum delays
     - 13.409 ns
     - 13.709 ns
   * - setup slack at SS, hold slack at FF
     - +20.6 ps, +10.3 ps
     - +20.6 ps, +10.3 ps
   * - spread within core_clk, SS and FF
     - 66.2 and 51.1 ps
     - 66.2 and 51.1 ps
   * - spread within fab_clk, SS and FF
     - not checked
     - 8.6 and 8.1 ps

4 Release run
=============

The record was committed at 0a4dd0b, the clone's checkout was moved to that
commit, which changes no input of the flow, and the locked limits were put
beside it. ``signoff run signoff/comber_dwu.toml --release --out
build/signoff/release -j 14`` then ran alone on R24's database, beside
``make compare-views NUM_CORES=1``, in 37 min 53 s and at most 18.4 GB.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS comber_dwu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make compare-views`` took 25 min 36 s and wrote the same tables as on
R23's database, every port group within 3.65 ps at SS and 2.79 ps at FF
(the reset inputs' setup at both).
