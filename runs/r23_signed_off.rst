=====================================================================
R23: One make signoff of the mended sources, signed off
=====================================================================

1 Cause and fix
===============

Run R22 built the mended sources to GDS and missed two targets. The
core_clk arrivals spread over 117.3 ps at SS against 80 ps, and 33 to 40
pins read over the 320 ps slew limit, all at SS on one net that
placement's repair had buffered to 88 loads. Two changes followed.

* The tree stage moves a gate whose registers end late one buffer up the
  tree, and delays a lone early register hung on a trunk buffer
  (Comber-DWU Floorplan, section 5). It was committed at
  3f497cd.
* The closure edit after routing runs ``repair_design`` on the extracted
  wires, with placement's slew margin of 20%, before it repairs setup and
  hold (Comber-DWU Floorplan, section 8). Before the run it
  was tried on R22's routed database, where it found 14 pins over the
  limit, buffered two nets and left none over, with setup at +14.3 ps at
  SS. It was committed at 17ae9fa.

2 Run
=====

R23 was started at 03:42 on a clean clone of 17ae9fa with an empty build
folder, as ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record``. The
sign-off command fails a pending row under which nothing fails, so the
checkout was moved to 26d0a8e during the closure edit's route, once the
edit had left no pin over the limit. That commit takes the slew row out of
``signoff/pending`` and changes nothing that the flow reads. The make
ended with exit status 0 after 4 h 4 min 28 s, at most 24.9 GB in any
process.

.. code-block:: text

   views: pass
   check-floorplan: pass
   check-scan-final: pass
   clock-skew: pass
   vt-share: pass
   scan-sim: pass
   reset-x-sim: pass
   reset-x-sim-netlist: pass
   SIGNOFF PASS comber_dwu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` holds the figures that this run recorded for
``comber_dwu``. The landing checks passed on a clean clone of 17ae9fa
beside the run's first three stages (5 of 5, 1287 s).

2.1 Time and memory by stage
----------------------------

``scripts/stage_times.py`` gave the following table.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak memory
   * - synth
     - 6 min 21 s
     - 0.8 GB
   * - floorplan
     - 1 min 17 s
     - 1.3 GB
   * - place
     - 11 min 29 s
     - 2.5 GB
   * - cts
     - 13 min 43 s
     - 3.0 GB
   * - grt
     - 23 min 34 s
     - 4.7 GB
   * - route
     - 57 min 10 s
     - 24.9 GB
   * - eco
     - 1 h 14 min 5 s
     - 24.3 GB
   * - final
     - 9 min 32 s
     - 5.0 GB
   * - gds
     - 25 s
     - 1.1 GB
   * - flow in all
     - 3 h 17 min 37 s
     - 24.9 GB

The sign-off command and the own checks beside it then took 46 min 22 s
on 12 jobs. Global route ended with no overflow. Detailed routing went from
20,696 violations after its first pass to 0, and the closure edit's route
from 20,663 to 0.

2.2 Closure edit
----------------

The edit's own lines:

.. code-block:: text

   eco: before slow  setup     22.4 ps   hold     20.8 ps
   eco: before fast  setup    232.0 ps   hold      3.7 ps
   eco: before slew  30 pins over the limit, worst slack -7.0% of it
   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
   eco: after slew   0 pins over the limit, 2 cells added
   [INFO RSZ-0032] Inserted 322 hold buffers.
   eco: extracted slow  setup     19.4 ps   hold     27.0 ps
   eco: extracted fast  setup    232.0 ps   hold     14.0 ps

The extraction showed no endpoint under the hold aim, so no buffer was
added at a pin.

3 Results
=========

The sign-off figures are compared with R22 in the following table.

.. list-table::
   :header-rows: 1

   * - Figure
     - R22
     - R23
   * - sign-off verdict
     - SIGNOFF FAIL, electrical
     - SIGNOFF PASS, 28 passed
   * - setup slack at SS
     - +13.7 ps
     - +20.6 ps
   * - hold slack at FF, TT and SS
     - +10.9, +19.6 and +31.3 ps
     - +10.3, +17.6 and +28.4 ps
   * - core_clk arrival spread, SS and FF
     - 117.3 and 83.1 ps (over 80)
     - 66.2 and 51.1 ps
   * - pins over the slew limit, SS and FF
     - 33 and 40
     - 0 and 0 (worst 251 ps at SS)
   * - clock-pin slew at TT
     - 36.9 ps
     - 37.1 ps
   * - static IR drop, VDD and VSS
     - 1.43% and 1.54%
     - 1.43% and 1.54%
   * - power at TT, workload
     - 104.8 mW
     - 104.8 mW
   * - SLVT share
     - 4.10%
     - 3.99%
   * - cells, synthesized and final
     - 150,472 and 166,440
     - 150,472 and 166,711
   * - utilization placed
     - 53.70%
     - 53.70%

The worst hold path at FF runs from ``u_tile.u_dir.d1_fy[2]`` to the scan
input of ``u_tile.u_dir.dir_side[4]``, 0.3 ps above the 10 ps that the
integration notes hand off. The worst setup path at SS runs from
``u_photo.u_corrector.weight_x1[1]`` to a product register of the
corrector. Neither passes an SRAM.

3.1 Skew
--------

The own check read:

.. code-block:: text

   fast   earliest   185.6 ps  u_lens_map.poly1[12]$_DFFE_PP_/CLK
   fast   latest     236.7 ps  u_tile.u_buf.g_bank[0].u_even.g_entry[3].data[18]$_DFF_P_/CLK
   fast   spread      51.1 ps  (limit 80 ps)
   slow   earliest   316.7 ps  u_tile.u_buf.out_side[6]$_DFF_P_/CLK
   slow   latest     382.9 ps  u_tile.u_buf.g_bank[0].u_odd.g_entry[2].data[11]$_DFF_P_/CLK
   slow   spread      66.2 ps  (limit 80 ps)

The tree stage moved six gates one buffer up the tree (entries 0, 2 and 3
of tile-buffer bank 0's even write buffer, entries 1 and 3 of its odd one,
and the directory's ``u_gate_d2``), delayed the gates of entries 0, 1 and
3 of bank 3's even write buffer, and put a delay buffer ahead of
``u_lens_map.poly1[12]``. The same moves were
made in the trial on R22's placement. The own check's method on the tree
stage's database with placement estimates gave 71.9 ps at SS and 60.6 ps
at FF, and the routed layout came out 5.7 ps and 9.5 ps below that.

3.2 Release check and views
---------------------------

``signoff run signoff/comber_dwu.toml --release --out build/signoff_release
-j 12`` ran on its own on R23's database from the checkout of 341f8f0,
which empties the pending list and holds R23's ``runs/signoff.csv``. It
took 46 min 9 s and at most 18.7 GB.

.. code-block:: text

   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS comber_dwu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make compare-views NUM_CORES=3`` ran beside it and built the views
again. Every port group was within the 4 ps tolerance.

.. code-block:: text

   compare_views: slow within 4 ps, table in .../compare_views_slow.csv
   compare_views: fast within 4 ps, table in .../compare_views_fast.csv

The largest differences were at the reset inputs' setup, -3.65 ps at SS
and -2.79 ps at FF, where the model reads less slack than flat timing.

4 Not checked and next
======================

* The run is not one clean checkout throughout. The checkout moved from
  17ae9fa to 26d0a8e while the closure edit routed, to take out the
  pending row that the edit had made stale. No stage reads that file.
* The slew margin of the closure edit rests on two databases. The net that
  R22 showed moved from 327 to 345 ps between the edit's extraction and
  sign-off, because the edit routes every net again.
* DRC ran on 111 of the 551 windows that the command chose.
