=====================================================================
R12: Hold margin at global route, and detailed-routing windows
=====================================================================

1 Run
=====

R12 was a one-pass ``make signoff NUM_CORES=10 SIGNOFF_ARGS=--record`` from
an empty build folder of a clean clone of 77a6e73, the first run with the
global-route hold margin of 24 ps. It was stopped during global-route
repair, 45 minutes in, for the reason in section 2. Beside it, two route
trials on R11's global-route database measured the detailed router's memory
with wider and narrower windows (section 3). Their result went into
``flow/route_steps.tcl`` at c834e8f, which run R13 builds.

2 Hold margin of 24 ps at global route
======================================

R11's route lost 10.4 ps of FF hold between global route and extraction,
and ended at +4.6 ps against the 10 ps hand-off margin. ``flow/pre_grt.tcl``
had therefore raised ``HOLD_SLACK_MARGIN`` to 24 ps for R12. The repair log
showed what that costs:

.. code-block:: text

   repair_timing -setup_margin 10 -hold_margin 24 -repair_tns 100 -verbose
   [INFO RSZ-0046] Found 14401 endpoints with hold violations.
   ...
         670 |       0 |    1602 |            0 |    +0.4% |  13.772 |   0.000 | ...

R11, at 15 ps, found 980 endpoints and ended at +15.0 ps with 1,182 hold
buffers. At 24 ps the repair had placed 1,602 buffers and raised the worst
hold slack by only 2.5 ps when the run was stopped, with more than 13,000
endpoints to go. Most of the block's register pairs lie between 15 and
24 ps, while routing takes its 10 ps from a few paths. The margin is back
at 15 ps, and the closure-edit stage adds the rest after extraction, on the
paths that need it.

3 Detailed-routing memory and window size
=========================================

The router divides the die into windows of 7 by 7 global-route cells
(0.57 um each) and runs them in four interleaved sets. Every window of a set
stays in memory until the set ends, up to 1,024 windows. Each window is read
with 2 um of its surroundings on every side, so a 4 um window holds four
times its own area. R11's first two passes, which rip up every net, peaked
at 43.8 GB.

Detailed routing was run pass by pass from Tcl (``detailed_route
-single_step_dr`` and ``drt::detailed_route_step_drt``) with the first pass
in other windows, on 6 and 4 threads beside R12, with jemalloc as in the
route stage. The results are given in the following table.

.. list-table::
   :header-rows: 1

   * - First pass
     - Windows
     - Peak memory
     - Violations after it
     - Time
   * - R11, 7 cells, 10 threads
     - 3,337
     - 43.5 GB
     - 30,498
     - 21 min (3 h 20 min of CPU)
   * - Trial, 5 cells, 6 threads
     - 6,534
     - over 38.7 GB, stopped
     - (not reached)
     - (stopped after 19 min)
   * - Trial, 14 cells, 4 threads
     - 864
     - 20.7 GB
     - 21,703
     - 33 min (2 h 10 min of CPU)

Narrower windows did not help. A set of 5-cell windows is cut at 1,024, but
each window still carries the same 2 um margins: the first 1,024 windows
peaked at 32.4 GB, and the third batch had passed 38.7 GB when the trial was
stopped to keep 5 GB free. Windows of 14 cells carry the margin on four
times the area, and the whole first pass peaked at 20.7 GB. It also took a
third less processor time and left 29% fewer violations.

``flow/route_steps.tcl`` runs the router's own schedule of passes, typed in
with its costs, and gives the passes that rip up every net 14-cell windows.
``flow/route.tcl`` takes the place of the flow's ``detail_route.tcl`` in the
route stage with the same options, and the closure-edit stage routes through
the same procedure. Stepped from Tcl, the router cannot widen the windows of
a pass after a congested one, as its own loop does. On the kit's gcd, the
route and the closure-edit cases (``make eco-test``) routed to no violation
this way.

4 Not checked
=============

R12 did not reach detailed routing, and its figures end at global-route
repair. The trials ran only the first pass, and the second pass's memory,
which was R11's peak, is first seen in R13.
