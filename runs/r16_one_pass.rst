=====================================================================
R16: One uninterrupted make signoff, SIGNOFF PASS
=====================================================================

1 Run
=====

R16 is the sign-off run. It was started on a clean clone of 212c48f with an
empty build folder and ran ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record``
without a stop, from synthesis through the closure edit, the final stage,
the GDS, the sign-off command and the own checks. It began at 20:35 and
printed its verdict 3 h 24 min 43 s later.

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

2 Time and memory by stage
==========================

``scripts/stage_times.py`` gave the wall time and peak resident memory of
each stage in the following table, from GNU time's records. The closure
edit is three commands: extraction, repair and its detailed route. The
sign-off command and the own checks ran for 30 min after the GDS.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak memory
   * - synth
     - 6 min 33 s
     - 0.8 GB
   * - floorplan
     - 1 min 7 s
     - 1.3 GB
   * - place
     - 9 min 20 s
     - 2.6 GB
   * - cts
     - 10 min 34 s
     - 3.0 GB
   * - grt
     - 30 min 16 s
     - 4.7 GB
   * - route
     - 54 min 33 s
     - 24.9 GB
   * - eco
     - 54 min 8 s
     - 24.4 GB
   * - final
     - 7 min 23 s
     - 5.0 GB
   * - gds
     - 20 s
     - 1.1 GB
   * - flow in all
     - 2 h 54 min 14 s
     - 24.9 GB

Every stage ran 15 to 25% faster than in R14 on the same commands, and the
route stage's database was the same as R14's: the closure edit read the
same slack before its repair and found the same endpoints. Detailed routing
went from 21,703 violations after its first pass to 0 after eight, and the
closure edit's route from 21,414 to 0 after eight.

3 Closure edit
==============

This was the first run of the stage as of 212c48f, which reads the
extraction again after the resizer and buffers what is still under the aim
of 14 ps.

.. code-block:: text

   eco: before fast  setup    211.8 ps   hold      3.7 ps
   [INFO RSZ-0046] Found 313 endpoints with hold violations.
       final |       0 |      32 |            0 |    +0.1% |  14.002 |   0.000 | ...
   eco: extracted fast  setup    211.8 ps   hold      7.1 ps
   eco: round1 fast  setup    211.8 ps   hold     14.0 ps
   eco: round 1, 12 hold buffers at 12 endpoints
   eco: 25 cells flipped to their rows' orientation
   eco: 333 cells added, 735 nets with new global routes
   eco:   routing violations          0

The resizer's table counts buffers by pass and RSZ-0032 gives only the last
pass, so "Inserted 32 hold buffers" stands for the 321 that the stage
added before its own 12. This also accounts for the 88 cells against 34
buffers that R13 to R15 reported.

4 Sign-off
==========

Every check of the command passed, in both modes. Its figures are compared
with R15's in the following table. R15 had R14's database up to detailed
routing and the closure edit of 8c187b8.

.. list-table::
   :header-rows: 1

   * - Figure
     - R15
     - R16
   * - setup slack at SS
     - +16.4 ps
     - +15.1 ps
   * - hold slack at FF
     - +5.7 ps
     - +11.5 ps
   * - hold slack at TT and SS
     - +15.3 and +25.6 ps
     - +20.7 and +29.2 ps
   * - removal at FF, output hold at FF
     - +21.9 and +40.8 ps
     - +21.2 and +41.1 ps
   * - core_clk spread (own check)
     - 73.0 ps SS, 41.0 ps FF
     - 73.4 ps SS, 41.5 ps FF
   * - registers' spread at the ports (core_clk, SS)
     - 24.3 ps
     - 23.9 ps
   * - IR drop, VDD and VSS
     - 1.45%, 1.56%
     - 1.45%, 1.56%
   * - power at TT, workload
     - 104.6 mW
     - 104.6 mW
   * - cells (own check), cell area
     - 166,377, 22,462 um2
     - 166,622, 22,480 um2
   * - wire
     - 732,960 um
     - 733,286 um
   * - SLVT share
     - 3.70%
     - 3.70%
   * - DRC
     - 0 in 111 of 551 windows
     - 0 in 111 of 551 windows

5 Timing by mode
================

The worst slack of each mode and corner from the sign-off's figures, over
register and output checks, is given in the following table, in ps. No endpoint fails, so the total
negative slack is 0 in every cell. The command timed 75,967 endpoints, 6,898
of them under the SDC's 16 exceptions.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - func
     - +15.1
     - +29.2
     - +213.7
     - +11.5
   * - shift
     - +4,692.8
     - +29.2
     - +4,817.7
     - +11.5

.. code-block:: text

   setup/func/SS | 0.015141 ns (at least 0), u_tile.u_dir.d1_x0[4]$_DFF_P_/QN to u_tile.u_dir.pfq_count[1]$_SDFF_PP0_/D
   hold/func/FF | 0.0115 ns (at least 0), u_tile.u_buf.g_bank[2].u_even.g_entry[1].addr[3]$_DFF_P_/QN to u_tile.u_buf.g_bank[2].u_even.u_ram.u_macro/addr_in[3]
   removal/func/FF | 0.021201 ns (at least 0), fab_rst_n to u_fab_reset_sync.u_stable/SETN
   output_hold/func/FF | 0.041126 ns (at least 0), u_lens_map.u_horner1.carry_high[41]$_DFF_P_/QN to scan_out[11]
   setup/shift/SS | 4.7325 ns (at least 0), scan_in[0] to u_ray_gen.world_y[10]$_DFF_P_/SI
   output_setup/shift/SS | 4.6928 ns (at least 0), u_ray_gen.axis[1].row_save[33]$_DFF_P_/QN to scan_out[1]

6 Worst paths
=============

The five worst setup paths at SS and hold paths at FF in the sign-off's
reports of the functional mode are listed in the following tables. A path
that ends at an SRAM rests on its typical-only view and is an estimate.
Beyond the SRAM input, the worst hold at FF is 12.5 ps.

.. list-table::
   :header-rows: 1

   * - Setup at SS, start point
     - End point
     - Slack (ps)
   * - ``u_tile.u_dir.d1_x0[4]``
     - ``u_tile.u_dir.pfq_count[1]``
     - 15.1
   * - ``u_tile.u_dir.d1_x0[4]``
     - ``u_tile.u_dir.pfq_count[2]``
     - 19.7
   * - ``u_tile.u_buf.out_fx[2]``
     - ``u_photo.u_sampler.g_channel[2].s1_p11[14]``
     - 22.1
   * - ``u_tile.u_buf.out_fx[2]``
     - ``u_photo.u_sampler.g_channel[2].s1_p01[13]``
     - 22.3
   * - ``u_tile.u_buf.out_fx[2]``
     - ``u_photo.u_sampler.g_channel[2].s1_p11[13]``
     - 24.0

.. list-table::
   :header-rows: 1

   * - Hold at FF, start point
     - End point
     - Slack (ps)
   * - ``u_tile.u_buf.g_bank[2].u_even.g_entry[1].addr[3]``
     - ``u_tile.u_buf.g_bank[2].u_even.u_ram.u_macro`` (estimate)
     - 11.5
   * - ``u_tile.u_buf.g_bank[0].u_even.g_entry[2].data[33]``
     - ``u_tile.u_buf.g_bank[0].u_odd.g_entry[1].data[35]``
     - 12.5
   * - ``u_tile.u_fill.beat_data[0]``
     - ``u_tile.u_buf.g_bank[2].u_even.g_entry[3].data[0]``
     - 12.9
   * - ``u_tile.u_buf.g_bank[0].u_even.g_entry[1].data[39]``
     - ``u_tile.u_buf.g_bank[0].u_odd.g_entry[3].data[39]``
     - 13.0
   * - ``u_tile.u_buf.g_bank[1].u_even.count[2]``
     - ``u_tile.u_buf.g_bank[1].u_even.g_entry[2].addr[6]``
     - 13.0

The scan path from ``u_ray_gen.ray_y_6[3]`` to ``u_ray_gen.sin_lon[13]``,
R15's worst at +5.7 ps, is no longer among them: it has one of the closure
edit's 12 buffers. The signed wire by layer is M2 168,923 um, M3 231,536,
M4 201,260, M5 40,918, M6 72,738 and M7 17,911.

7 Views and release run
=======================

After the run, the checkout was brought to d4f6f10, which changes no stage
input, and ``make compare-views NUM_CORES=4`` built the views from R16's
database with the models' port arcs set to flat timing and compared them
(all 40 checks within 2.9 ps, integration notes, section 7). Beside it,
``signoff run signoff/comber_dwu.toml --release --out build/signoff_release
-j 8`` ran on the same database with signoff/pending empty.

.. code-block:: text

   compare_views: slow within 4 ps, table in .../compare_views_slow.csv
   compare_views: fast within 4 ps, table in .../compare_views_fast.csv
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS comber_dwu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

8 Not checked
=============

DRC ran on the 111 windows that the command chose. Timing through the SRAMs,
the macro power and the drop rest on typical-only views and assumed power,
so those figures are estimates. The ``views`` own check of this run built
the views as of 212c48f; the views of the release and their comparison with
flat timing were built afterwards from this database at a later commit
(section 7 of the integration notes).
