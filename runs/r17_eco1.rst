=====================================================================
R17: ECO 1 on R16's database
=====================================================================

1 Run
=====

R17 develops the scripted stage of ECO 1 (Comber-DWU ECO 1) on the routed
database of run R16, which is release 1.0's. Release 1.0's results were
read from R16's build folder, and the stages of ECO 1 ran from the working
tree of this commit's parent and of this commit: the patched copy
(``make eco1-source``), its synthesis (``make eco1_synth``), the patch,
edit and route (``make eco1``), the final stage and the GDS (``make
eco1_gds``), then ``signoff run signoff/comber_dwu_eco1.toml`` and the own
checks on the ECO's database. It is not the uninterrupted ``make signoff``
from an empty build folder that release 1.1 needs.

2 Synthesis and patch
=====================

The patched RTL synthesized in 9 min 27 s on 4 cores. Its netlist differs
from release 1.0's beyond the ECO, because ABC maps the whole flat design
again, so the patch is found by simulation and not by names. Three of the
new netlist's registers are unnamed and were matched by their data inputs.

The first patch simulated 16,384 patterns with densities of 1/16, 1/2 and
15/16 and found 444 endpoints that differ, all in the staging set and the
START request. It gave new functions to three nets (the START term, its
inverse, and the request's data input) and copied 20 gates, of which two
``AND5x1`` and one ``NAND2x1`` drove the nets in place of an ``AND3x4``, a
``NAND3x2`` and an ``OA21x2``. Register by register the patch would have
copied 1,127 multiplexers.

.. code-block:: text

   eco1_patch: 444 endpoints differ (31 s)
   eco1_patch: _134822_ takes _133737_, 1 patterns apart
   eco1_patch: _134817_ takes ~_133737_, 1 patterns apart
   eco1_patch: _027736_ takes _027736_, 1 patterns apart
   eco1_patch: every endpoint equal with values 'eco1'
   eco1_patch: every endpoint equal with values 'check'
   eco1_patch: 20 cells added, 4 cells removed, 3 nets driven anew, 17 nets added

3 Placement and routing
=======================

The 20 cells were placed at the centres of their pins, between 129 and
150 um in x and 130 and 160 um in y, with every other cell locked. 399 fill
and decap cells were taken out around them, and 377 of them put back under
their own names. The global router marked 81 nets for routing: the 48
``SIZE`` register outputs, the 17 new nets and the nets whose pins changed.

The first detailed route kept the fill and decap cells in place and found
647 violations across the die in its first pass. 546 of them were spacing
between the clock nets, which keep the tree's non-default rules of double
spacing, and the M1 and M2 rails, far from the edit. With the fill set
aside the count was the same. With the rules of the routed nets set aside
for the session and put back afterwards, the first pass left 116
violations, all on the touched nets, and two more passes cleared them:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 116.
   [INFO DRT-0199]   Number of violations = 0.
   eco1: 3 passes, 0 violations
   eco1: 195857 fill and decap cells restored, 43 placed in the gaps

The route took about 20 minutes on 12 threads. Its second pass, in windows
of 7 cells, peaked at 43.4 GB, above the 40 GB allowed to a stage, so every
pass now uses windows of 14 cells, whose first pass peaked at 23.7 GB.

4 Sign-off of the first patch
=============================

The sign-off command found three faults, listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - Check
     - Finding
     - Cause and fix
   * - ``equiv``
     - 1,130 registers' next states differ from the new netlist
       (``u_cdc.start_req`` and the staging set).
     - The ERROR decision of the bus state machine was missed. The
       patterns exercised the changed START term in one of 16,384, which
       left the state machine's change unseen. The patterns now include
       densities of 0 and 1 and number 32,768; the same run then found
       1,111 differing endpoints and a fourth point, ``_132953_``. A
       directed simulation with whole size fields forced to zero had
       shown the two ``state`` registers differing.
   * - ``electrical``
     - 32 pins over the 320 ps slew limit at SS (worst 455.8 ps at
       ``_196206_/A2``).
     - The copied ``AND5x1`` drives the START term's 32 direct loads and
       its buffer tree in place of an ``AND3x4``. Each gate that drives a
       point net is now the strongest allowed cell of its function.
   * - ``electrical``
     - ``ahb_hwdata[0]`` meets logic without a buffer.
     - The copy read the port net, which matched the input buffer's
       output. Port nets are now the last choice of a match.
   * - ``frozen``
     - placement: four release cells removed.
     - The gates that the patch replaces. They are listed under
       ``except``.

Every other check that ran before the run was stopped passed, among them
bench, coverage, mutants (30 of 30 and 19 of 20), crossings, placement,
slack (48 of 48) and LVS. The own checks passed on the ECO's database:
scan chains, clock skew, Vt share, scan shift, and reset simulation on the
patched RTL and on the final netlist.

5 Second patch
==============

With patterns of densities 0 to 1, the strongest cells at the point nets and
ports matched last, the patch gave new functions to four nets, added 23
cells and removed 8. It was routed in three passes of 14-cell windows to 0
violations (peak 24.4 GB), finished and streamed. The sign-off command then
passed every check but one on it, among them frozen (with the eight removed
gates excepted), electrical (13 of 13), slack (48 of 48), gatesim (24 of
24), IR drop, power and LVS:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 850 s
           fail registers: 1128 of 18600 registers' next states differ from
           the synthesised netlist: u_cdc.start_req, u_regs.stage_base[0], ...

The two ``state`` registers now agreed. The cause of the rest was the
patch's own simulation, which held ``test_mode`` at 0 as well as
``scan_en``, while the equivalence check leaves ``test_mode`` free. With
``test_mode`` at 0 the fabric reset synchronizer's flop and the output of
its bypass multiplexer carry the same values, so the copied START term read
the flop where the new netlist reads the multiplexer. In test mode, with
the reset pin passed straight through, the two differ.

``eco1_patch.py`` now holds ``scan_en`` only, as the equivalence check
does. The third patch is the second's in size (23 cells added, 8 removed, 4
nets driven anew), reading ``_105265_``, the multiplexer's output, and the
equivalence check passed on its edited database:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 82 s
           note: compared only with scan_en = 0

A simulation of the patch outside the stage, with each 12-bit size field
forced to zero in half the patterns, had found the two ``state`` registers
of the first patch differing in 6 of 4,096 patterns, the unpatched database
differing at 1,122 endpoints, and no difference after the second patch.

The second patch's sign-off ended as follows, with setup +15.1 ps at SS,
hold +11.5 ps at FF, 104.62 mW and 22,482 um2 of cells, the figures of R16
within 2 um2, since the edit sits on fab_clk paths with about 650 ps of
setup slack:

.. code-block:: text

   FAIL  goals        7 of 8 items passed, 0 s
           fail nets_rerouted: 373 (at most 120)
   SIGNOFF FAIL comber_dwu_eco1 (not signed off): 26 passed; failed: equiv, rtl, goals, record;
   not applicable: antenna, rebuilt, levels, faults

``rtl`` failed on the same 1,128 registers as ``equiv``. ``record`` fails
because no figures of ``comber_dwu_eco1`` are recorded yet. 373 nets were
routed again against the plan's 120: the 88 that the edit touched, and
neighbours that the later passes ripped up at their faults. ``make
eco1-views`` built the views of this database and compared them with flat
timing: all 40 group checks passed, within 2.9 ps at SS and 0.6 ps at FF.
The paths through every touched net, from ``make eco1-paths``, keep at
least 677 ps of setup slack at SS before and after, and the worst hold
through them is +14.2 ps at FF before and after.

6 Time and memory
=================

The stages of the second patch took the times in the following table, from
GNU time's records (the synthesis is the first patch's).

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak memory
   * - synthesis of the patched RTL, 4 cores
     - 9 min 27 s
     - 0.8 GB
   * - patch
     - 2 min 37 s
     - 3.2 GB
   * - edit and placement
     - 1 min 17 s
     - 2.9 GB
   * - detailed route, 12 threads
     - 15 min 7 s
     - 24.4 GB
   * - final stage
     - 7 min 34 s
     - 5.1 GB
   * - GDS
     - 19 s
     - 1.1 GB
   * - sign-off command, 8 jobs
     - 36 min
     -

7 Not checked
=============

* The third patch was not routed and signed off in this run, so release
  1.1 has no signed-off database yet. Its equivalence check passed on the
  edited database only.
* The one uninterrupted ``make signoff`` of both configurations from an
  empty build folder has not run, nor has ``signoff run
  signoff/comber_dwu_eco1.toml --release``.
* The patch's simulation is a search, not a proof. The first two patches
  passed it and failed the sign-off's equivalence check, which remains the
  proof of every patch.
* The route schedule with 14-cell windows in every pass ran on the second
  patch; the 40 GB limit of a stage has not yet been checked in a full run.
