# Comber-DWU

`comber_dwu` is the fisheye dewarp and photometric matching block of a
360-degree camera processor. It turns two back-to-back fisheye frames in
memory into one 7680 x 3840 equirectangular frame, with bilinear sampling,
per-camera gain grids and a blend across the two seam bands, and an exposure
loop that steps both gain grids between frames. It is hardened as one flat
block on ASAP7: `core_clk` at 1.1 GHz (909 ps), `fab_clk` at 400 MHz for the
AHB-Lite configuration port, one mapping lane (the only `LANES` value that
elaborates), ten SRAM macros.

![comber_dwu after detailed routing and fill, run R24](runs/images/final_r24_small.png)

The present sources are **signed off** as **release 1.3**
([doc/release_1_3.rst](doc/release_1_3.rst)). They hold ECO 1's size
check (a START is refused while either camera's `SIZE` holds a zero width
or height) and two mends of the status crossings: a frame done or AXI
error raised before a core reset is still reported, and `STATUS` never
reads `FRAME_BUSY` and `EXPOSURE_BUSY` clear together from the start of a
frame with the exposure loop to the end of its rewrite. The second rests
on a 300 ps bound on the three status crossing paths in the functional
constraints, new in release 1.3. Run R24
([runs/r24_signed_off.rst](runs/r24_signed_off.rst)), one `make signoff
NUM_CORES=12 SIGNOFF_ARGS=--record` from an empty build folder of a clean
clone of 9ab1101, built them to GDS in 2 h 56 min 12 s and ended with
`SIGNOFF PASS comber_dwu: 27 passed` and all nine own checks passing,
after 3 h 34 min 30 s and at most 24.8 GB in any process. Its clone had no
locked limits beside it, so the lock check read not applicable there.
`signoff run signoff/comber_dwu.toml --release`, run on its own on R24's
database from the checkout of 0a4dd0b with the limits beside it, gave
`SIGNOFF PASS comber_dwu: 29 passed`, the record check matching all 25
figures, and `make compare-views` found the Liberty models within 4 ps of
flat timing at every port group. Its final DEF, netlist and SPEF equal those of
run R23, release 1.2's, line for line apart from their dates. The figures
below are R24's unless a row says otherwise. The commits after 9ab1101
change the status bench's further orders, documents, run records, pictures
and `runs/signoff.csv` only; none of them is read by the flow.

Release 1.0 (commit 58fe6af, run R16, [doc/release.rst](doc/release.rst)),
release 1.1, which is release 1.0 with ECO 1 (run R19,
[doc/release_1_1.rst](doc/release_1_1.rst)) and missed the 6 hours for one
rebuild of both configurations (6 h 22 min), and release 1.2 (run R23,
[doc/release_1_2.rst](doc/release_1_2.rst)) precede it. Releases 1.0 and
1.1 carry the two status-crossing faults that release 1.2 mends, and
release 1.2's constraints do not hold the busy levels' order, though its
layout does. ECO 1's patch, scripts and
sign-off configuration (`eco/`, `signoff/comber_dwu_eco1.toml`) are kept as
they ran and are not used by the build or the landing checks. They run at
commit 414fd6c ([doc/eco1.rst](doc/eco1.rst)).

RTL freeze is declared at commit a55d1a5. The RTL of R05 to R09 (02e9bc2) was
frozen first; a55d1a5 is the one change that the rtl check of R09 called
for, and every later RTL change needs a reason from a report, a review or a
failing test. ECO 1's size check and the status-crossing mends
are such changes: the first from the ECO's plan, the second from
core-reset sweeps of the bench and an assertion on the status levels, which
failed on release 1.1's RTL. Release 1.3 changes one RTL comment only. The outline at freeze is the die of 281.07 x 187.38 um (core
276.75 x 183.06 um), which gives 53.83% utilization with scan after
placement on the frozen RTL (runs R10 and R11).

## Targets and results

All figures come from the sign-off run and own checks of R24 on the
present sources unless a row says otherwise; runs are recorded in
[runs/runs.rst](runs/runs.rst).

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Bit-exact output | equal to the reference model | 12 of 12 bench runs pass, also on the synthesized and final netlists from four starts each | R24, signoff bench and gatesim | met |
| Throughput, sustained workload | at least 0.80 pixels a cycle | 0.8524 | R24, bench `+test=workload` | met |
| Latency, ray to pixel | at most 72 cycles | 58 | R24, bench `+test=workload` | met |
| Setup at SS, 909 ps, 5% OCV | slack at least 0 | +20.6 ps | R24, signoff slack | met |
| Hold at SS, TT and FF | slack at least 0 | +10.3 ps (FF), +17.6 ps (TT), +28.4 ps (SS) | R24, signoff slack | met |
| Hold margin handed off | 10 ps at FF and SS (integration notes) | +10.3 ps at FF, on a scan path between two tile directory flops | R24, signoff slack | met |
| Skew within core_clk | at most 80 ps | 66.2 ps spread at SS, 51.1 ps at FF | R24, `scripts/clock_skew.tcl` on the final SPEF | met |
| Skew within fab_clk | at most 80 ps, counted by the status crossing bound | 8.6 ps spread at SS, 8.1 ps at FF | R24, `scripts/clock_skew.tcl` on the final SPEF | met |
| Status crossing order | `STATUS` reads only combinations that the core held, never both busy levels clear inside a frame | paths at most 95.7 ps at SS against 300 ps; every one of 1500 phases passes with the paths 610 ps apart | R24 run record, section 3, and `make status-skew-sim` | met |
| Clock-pin slew at TT | at most 60 ps | 37.1 ps | R24, signoff clocks | met |
| Slew and capacitance | Liberty's limits | no pin over; worst slew 251 ps at SS against 320 ps | R24, signoff electrical | met |
| Size | about 50,000 placed cells in the requirements, plan corrected to 150,000 synthesized cells (one lane) | 150,472 synthesized, 166,711 final | R24, signoff size and `scripts/vt_share.tcl` | plan corrected to the measured size |
| Utilization | 53% at placement, scan in | 53.70% placed | R24, `make check-floorplan` | met |
| Outline | 3:2, south edge long | 281.07 x 187.38 um die | `flow/config.mk` | met |
| Signal layers | M1 to M7 | M2 to M7 | R24, signoff routing | met |
| Routing rules | no violation | none | R24, router and signoff routing | met |
| Static IR drop | at most 3% per rail | 1.43% VDD (10.0 mV), 1.54% VSS (10.8 mV) | R24, signoff ir | met |
| Power at TT on the workload | (recorded) | 104.8 mW, 56.9 mW of it in the SRAMs (estimate) | R24, signoff power | recorded |
| SLVT share | at most 35% of cells | 3.99% of the final cells | R24, `scripts/vt_share.tcl` | met |
| Scan chains | 16, shifting in shift mode | 16 chains of 18,573 flops shift intact on the final netlist | R24, `scripts/scan_shift_sim.tcl` | met |
| Control outputs after reset | never unknown | known in all three reset orders on the RTL and on the final netlist | R24, `scripts/reset_x_sim.tcl` | met |
| Equivalence, structure, crossings | proved, clean | pass on the final netlist | R24 | met |
| Netlist against RTL | proved or matched over random runs | pass, 19 of 56,865 compare points on random cycles | R24, signoff rtl | met |
| DRC | no error beyond a stock block's | 0 in the 111 of 551 windows that the deck ran on | R24, signoff drc | met (sampled) |
| LVS | every pin on its net | pass, traced from the GDS | R24, signoff lvs | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | R24, signoff mutants | met |
| Coverage | 90% of lines and branches | 98.1% and 97.0% | R24, signoff coverage | met |
| Rebuild in one session | one `make signoff` in at most 6 h, no step above 40 GB | flow 2 h 56 min 12 s, make with sign-off and own checks 3 h 34 min 30 s, 24.8 GB | R24, GNU time and `scripts/stage_times.py` | met |
| Liberty models against flat timing | within 4 ps at every port group (integration notes) | within 3.65 ps at SS and 2.79 ps at FF, both at the reset inputs' setup | R24 database, `make compare-views` | met |

The SRAM timing views are typical-only abstracts, so every timing figure that
passes through a macro is an estimate.

## What is open

Nothing stands in [signoff/pending](signoff/pending). Every target is met
at sign-off, and the items below are what the run left to note.

- R24's make ran in a clone without the locked limits beside it, so its
  sign-off read the lock check as not applicable (27 passed, against 28
  for R23). The separate release run on its database had them.
- The worst hold slack at FF, +10.3 ps, is 0.3 ps above the 10 ps that the
  integration notes hand off.
- The closure edit's slew margin of 20% rests on two routed databases. It
  routes every net again after its repair, and in R22 that moved the worst
  net from 327 to 345 ps.

The items below are limits of what was checked, not misses, except the
landing checks' time.

- Every path through an SRAM rests on its typical-only view, so those timing
  figures are estimates. R24's worst hold path at FF runs between two flops, and
  its worst setup path does not pass an SRAM either.
- DRC ran on the sample of windows that the command chose.
- The full testbench cannot see the two busy levels read apart at
  `STATUS`, since both synchronizers sample on the same fab_clk edge in
  simulation. The assertion `status_one_change` checks the core side in
  every bench run, on RTL only, and `make status-skew-sim` runs the
  crossing alone with its paths set apart. Its flops have no setup and
  hold window, so the 150 ps of the bound's budget for the window and the
  clocks' variation rests on the Liberty tables, not on a simulation.
- Two mutants of the sign-off draw survive: a zero-width guard in the lens
  mapper that no START can load, and a corner set's count that changes only
  gain-miss stalls ([doc/verification.rst](doc/verification.rst),
  section 6).
- A line pitch below 4 x width bytes, a frame buffer that ends past 2^40,
  and `KEEP_TILES` after a change of height still read outside the frame
  or its filled rows; they stay the software's rules (Interface
  Specification, sections 4.2 and 4.4). Frames of 1 x 17, 17 x 1 and 2 x 2
  pixels were not run.
- The RTL is about three times the size that the requirements estimated,
  mainly in the ray generator, the lens mapper and the corrector's corner
  caches. The plan was corrected to the measured size.
- The workload meets 0.80 pixels a cycle only with two probe samples a block
  (`MODE.TWO_PROBES = 1`, the reset value); with one it measured 0.793.
- The skew check uses the same arrival method as the tree balancing that it
  judges, from one shared file (`flow/clock_walk.tcl`).
- The Liberty models' clock-to-output tables are matched to flat timing at
  the SDC's 4 fF load only, and the reset's constraint holds only under the
  SDC's maximum delay (integration notes, section 7).
- A hold margin of 24 ps at global route was tried in R12 and dropped: it
  found 14,401 endpoints under it against 980 at 15 ps. The closure edit
  reaches the margin after routing instead.
- The landing checks miss their aim of 20 minutes. A clean clone of 2742f40
  took 1337 s (5 of 5 passed) on the default 6 and 8 cores on an otherwise
  idle machine: the flow through placement 1169 s, the function checks
  331 s beside it. A clean clone of 17ae9fa took 1287 s beside R23's first
  three stages on 12 threads, a clean clone of 07bf585 1557 s (5 of 5
  passed) with nothing else running, a clean clone of 9ab1101 1240 s
  (6 of 6 passed) beside R24's first three stages, and a clean clone of
  ea07bba 1297 s (6 of 6 passed) with nothing else running. Earlier landings took 1276 to 1961 s with
  the machine's pace. The flow through placement sets the
  time. The two timing-driven passes of global placement take about five
  minutes, and placement with one, virtual or no passes failed the
  53% +- 1% utilization target in trials, so both passes stay.

## Tools

The project needs the installed `signoff` command (the project's sign-off:
only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with OpenROAD and
Yosys, Verilator, Icarus Verilog, Python 3, tclsh and GNU time
(`/usr/bin/time`, which writes each stage's wall time and peak memory) and
jemalloc (Debian's `libjemalloc2`, preloaded for detailed routing).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the block, one module per file |
| `model/` | the bit-exact reference model in Python |
| `tb/`, `tests/` | the testbench, the reset and scan benches, the generated cases and the macro simulation models |
| `flow/` | constraints by mode, floorplan, pins, power grid, scan, clock tree, timing repair after routing and flow settings |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, floorplan, integration, verification, design review |
| `runs/` | run table, run records and layout pictures |
| `eco/` | ECO 1 of release 1.0 as it ran at commit 414fd6c: the patch of RTL, model, bench and cases and the scripts of its stage, not used by the build |

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | the landing checks: `signoff run --only lock,design,bench,coverage,mutants` on 6 cores beside `make status-skew-sim` and `make place` on 8, then `make check-floorplan`, `make check-scan` and `signoff run --early` on the placed database. `CI_FUNCTION_JOBS` and `CI_PLACE_CORES` set other core counts. |
| `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds` | the flow into `build/flow`, each stage rerun when the content of its inputs changes. `make eco` repairs timing on the extracted routed database and passes it through unchanged when there is nothing to repair |
| `make eco-test` | runs the eco stage on the kit's stock gcd design in `build/eco_test`: pass-through, two repairs and a run that must fail |
| `make views` | the hand-off views (GDS, LEF, Liberty for setup and for hold at SS and FF, netlist, SPEF, SDC) in `build/flow/views` |
| `make compare-views` | times the Liberty models against flat timing of the final netlist and SPEF at each port group, at SS and FF, into `build/flow/compare_views` |
| `make signoff` | builds every stage to GDS, then runs `signoff run signoff/comber_dwu.toml` beside `make views` and the project's own checks on the final database, and fails if any of them fails. `SIGNOFF_ARGS` passes options to the command: `--record` rewrites `runs/signoff.csv`, and `--release`, which applies the release bars, takes a run of its own |
| `make check-floorplan`, `make check-scan` | hold the placed design to the floorplan and scan chain targets |
| `make clock-skew`, `make vt-share`, `make scan-sim`, `make reset-x-sim` | the own checks on the final layout and the RTL |
| `make status-skew-sim` | runs the status crossings of `dwu_cfg_cdc` in Icarus with their paths set apart by the bound of the constraints and the skew limits, over 250 fab_clk phases |
| `python3 scripts/stage_times.py` | each flow stage's wall time and peak memory from GNU time's records in `build/flow/stamps`, failing where a stage is missing or exited with an error |
| `python3 tests/make_cases.py` | regenerates the expected data from the model |
| `python3 tests/read_bounds.py` | runs the reference model over camera, window and seam settings and reports reads outside an image or frame buffer (11 minutes) |
