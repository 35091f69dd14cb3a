# Comber-DWU

`comber_dwu` is the fisheye dewarp and photometric matching block of a
360-degree camera processor. It turns two back-to-back fisheye frames in
memory into one 7680 x 3840 equirectangular frame, with bilinear sampling,
per-camera gain grids and a blend across the two seam bands, and an exposure
loop that steps both gain grids between frames. It is hardened as one flat
block on ASAP7: `core_clk` at 1.1 GHz (909 ps), `fab_clk` at 400 MHz for the
AHB-Lite configuration port, one mapping lane (the only `LANES` value that
elaborates), ten SRAM macros.

![comber_dwu after detailed routing and fill, run R16](runs/images/final_r16_small.png)

![ECO 1: the 23 new cells and the nets on their pins highlighted over the placement, x 121 to 159 um and y 122 to 165 um, run R18](runs/images/eco1_r18.png)

`comber_dwu` is signed off as **release 1.0** (commit 58fe6af). Run R16,
one uninterrupted `make signoff NUM_CORES=12 SIGNOFF_ARGS=--record` from an
empty build folder of a clean clone of 212c48f, ended **`SIGNOFF PASS`** for
`comber_dwu` with every own check passing, in 3 h 25 min and at most
24.9 GB in any stage, and `signoff run signoff/comber_dwu.toml --release`
passed on its database at d4f6f10 (29 checks). The figures below are R16's,
from [runs/r16_one_pass.rst](runs/r16_one_pass.rst) and
[runs/signoff.csv](runs/signoff.csv). [doc/release.rst](doc/release.rst) is
its release note. Run R18 rebuilt release 1.0 from an empty build folder of
6c55f3b: its netlist and DEF equal R16's, and its sign-off figures are R16's
to the last digit.

**Release 1.1** is release 1.0 with ECO 1, which refuses a START while
either camera's `SIZE` holds a zero width or height, a case that left the
sampler's clamp range empty ([doc/eco1.rst](doc/eco1.rst)). Release 1.0's
RTL, bench and flow scripts stay as they are. The change is
`eco/eco1.patch`, applied to a copy in the build folder, and a scripted
stage (`make eco1`) that patches release 1.0's routed database, signed off
by [signoff/comber_dwu_eco1.toml](signoff/comber_dwu_eco1.toml). Run R19
([runs/r19_release_1_1.rst](runs/r19_release_1_1.rst)), one uninterrupted
`make signoff NUM_CORES=12 SIGNOFF_ARGS=--record` from an empty build folder
of a clean clone of 1eb9cc7, rebuilt release 1.0 bit for bit, made ECO 1
and ended **`SIGNOFF PASS`** for `comber_dwu` (28 passed) and
for `comber_dwu_eco1` (29 passed), with every own check passing
on both databases, in 6 h 22 min 12 s (22 minutes over the 6 hours allowed) and at most 24.9 GB in any stage. ECO 1
added 23 cells, removed 8, moved none and routed 202 nets
again; setup is +15.1 ps at SS and hold +11.5 ps at FF, as in release 1.0.
`signoff run signoff/comber_dwu_eco1.toml --release` passed (30 checks) on
the ECO database of run R18 at 1eb9cc7, whose final netlist and DEF R19
built again with the same SHA-1 sums, and again on R19's own database, from
R19's checkout of 1eb9cc7 with the pending list of 7adfc41 (30 checks, 52 min on 12 jobs). [doc/release_1_1.rst](doc/release_1_1.rst) is
its release note. Run R21
([runs/r21_whole_run.rst](runs/r21_whole_run.rst)) made the four steps of
`make signoff` from an empty build folder of a688b3e and was stopped after
its third step, since release 1.0's flow alone took 4 h 18 min that day.
Release 1.1 is therefore not signed off against the 6 hours of one rebuild
(see What is open).

RTL freeze is declared at commit a55d1a5. The RTL of R05 to R09 (02e9bc2) was
frozen first; a55d1a5 is the one change that the rtl check of R09 called
for, and every later RTL change needs a reason from a report, a review or a
failing test. The outline at freeze is the die of 281.07 x 187.38 um (core
276.75 x 183.06 um), which gives 53.83% utilization with scan after
placement on the frozen RTL (runs R10 and R11).

## Targets and results

All figures come from the sign-off run and own checks of R16 unless a row
says otherwise; runs are recorded in [runs/runs.rst](runs/runs.rst).

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Bit-exact output | equal to the reference model | 15 of 15 bench runs pass, also on the synthesized and final netlists | R16, signoff bench and gatesim | met |
| Throughput, sustained workload | at least 0.80 pixels a cycle | 0.8524 | R16, bench `+test=workload` | met |
| Latency, ray to pixel | at most 72 cycles | 58 | R16, bench `+test=workload` | met |
| Setup at SS, 909 ps, 5% OCV | slack at least 0 | +15.1 ps | R16, signoff slack | met |
| Hold at SS, TT and FF | slack at least 0 | +11.5 ps (FF), +20.7 ps (TT), +29.2 ps (SS) | R16, signoff slack | met |
| Hold margin handed off | 10 ps at FF and SS (integration notes) | +11.5 ps at FF, ending at an SRAM input (estimate); +12.5 ps beyond the SRAMs | R16, signoff slack | met |
| Skew within core_clk | at most 80 ps | 73.4 ps spread at SS, 41.5 ps at FF | R16, `scripts/clock_skew.tcl` on the final SPEF | met |
| Clock-pin slew at TT | at most 60 ps | 45.9 ps | R16, signoff clocks | met |
| Slew and capacitance | Liberty's limits | within the limits | R16, signoff electrical | met |
| Size | about 50,000 placed cells in the requirements, plan corrected to 150,000 synthesized cells (one lane) | 151,311 synthesized, 166,622 final | R16, signoff size and `scripts/vt_share.tcl` | plan corrected to the measured size |
| Utilization | 53% at placement, scan in | 53.83% placed | R16, `make check-floorplan` | met |
| Outline | 3:2, south edge long | 281.07 x 187.38 um die | `flow/config.mk` | met |
| Signal layers | M1 to M7 | M2 to M7 | R16, signoff routing | met |
| Routing rules | no violation | none | R16, router and signoff routing | met |
| Static IR drop | at most 3% per rail | 1.45% VDD (10.1 mV), 1.56% VSS (10.9 mV) | R16, signoff ir | met |
| Power at TT on the workload | (recorded) | 104.6 mW, 56.9 mW of it in the SRAMs (estimate) | R16, signoff power | recorded |
| SLVT share | at most 35% of cells | 3.70% of the final cells | R16, `scripts/vt_share.tcl` | met |
| Scan chains | 16, shifting in shift mode | 16 chains shift intact on the final netlist | R16, `scripts/scan_shift_sim.tcl` | met |
| Control outputs after reset | never unknown | known in all three reset orders, RTL and final netlist | R16, `scripts/reset_x_sim.tcl` | met |
| Equivalence, structure, crossings | proved, clean | pass on the final netlist | R16 | met |
| Netlist against RTL | proved or matched over random runs | pass | R16, signoff rtl | met |
| DRC | no error beyond a stock block's | 0 in the 111 of 551 windows that the deck ran on | R16, signoff drc | met (sampled) |
| LVS | every pin on its net | pass, traced from the GDS | R16, signoff lvs | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | R16, signoff mutants | met |
| Coverage | 90% of lines and branches | 97.8% and 96.7% | R16, signoff coverage | met |
| Rebuild in one session | one `make signoff` in at most 6 h, no step above 40 GB | 3 h 25 min, 24.9 GB | R16, `scripts/stage_times.py` | met |
| Rebuild of release 1.0 and ECO 1 in one session | one `make signoff` of both in at most 6 h, no step above 40 GB | 6 h 22 min, 24.9 GB in R19; R21 in four steps stopped after step 3 at 5 h 38 min 41 s, its release flow alone 4 h 18 min | R19 and R21, GNU time of the make and its stages | missed, not signed off |
| Liberty models against flat timing | within 4 ps at every port group (integration notes) | within 2.9 ps at SS and 0.6 ps at FF | R16 database, `make compare-views` at d4f6f10 | met |

The SRAM timing views are typical-only abstracts, so every timing figure that
passes through a macro is an estimate.

## What is open

- One `make signoff` of both configurations has not ended within 6 hours in
  three attempts, so release 1.1 is not signed off against that target. In
  run R18 the two sign-off runs side by side ran out of memory. Run R19
  ran them one after the other and took 6 h 22 min, the best figure. Run
  R21 made the four steps of 9e7fcfb (see the table of commands) from an
  empty build folder, and release 1.0's frozen flow alone took 4 h 18 min
  that day, against 3 h 18 min in R18 and 3 h 42 min in R19. It was
  stopped after its third step, at 5 h 38 min 41 s, when it could no
  longer end within 6 hours. Both final netlists and DEFs were equal to
  R19's, and release 1.0's sign-off run ended `SIGNOFF PASS`. The steps after
  the flow need 2 h 10 to 2 h 19 min (runs R20b and R21), because
  the ECO's detailed route (24.4 GB) and each sign-off run (20 to 24 GB
  for most of its time) fit in the 47 GB only one at a time. The bound
  therefore holds only when the frozen flow takes at most about 3 h 40 to
  3 h 50 min, which depends on the machine's pace on the day.
  The miss stands in
  [signoff/pending](signoff/pending) as `rebuild_hours`. Nothing else
  stands there. The items below are limits of what was checked, not
  misses, except the landing checks' time.
- ECO 1's plan first bounded the nets routed again at 120, counting only
  the nets that the edit touches; that bound was not met (run R17: 373, of
  which 189 clock nets that the router wrote back unchanged but for their
  rule marks). The route now puts those wires back, and the plan bounds the
  figure at 250 for the neighbours that the router moves to clear its
  faults (R18 and R19: 202). See [doc/eco1.rst](doc/eco1.rst), section 3.1.
- ECO 1 closes the empty clamp range only. A line pitch below 4 x width
  bytes, a frame buffer that ends past 2^40, and `KEEP_TILES` after a
  change of height still read outside the frame or its filled rows; they
  stay the software's rules (Interface Specification, sections 4.2 and 4.4).
  Frames of 1 x 17, 17 x 1 and 2 x 2 pixels were not run.
- ECO 1's patch is found by simulation, and the sign-off's equivalence check
  is its proof. Its `frozen` exceptions name eight release gates and rest on
  release 1.0 rebuilding bit for bit, as R18 and R19 showed.
- Every path through an SRAM rests on its typical-only view, so those timing
  figures are estimates. R16's worst hold path at FF ends at an SRAM input
  (+11.5 ps); beyond the SRAMs the worst is +12.5 ps.
- DRC ran on the sample of windows that the command chose.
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
- The landing checks miss their aim of 20 minutes. From a clean clone of
  58fe6af on an otherwise idle machine they took 1354 s (the flow through
  placement 1199 s, the function checks 341 s beside it) on the default
  6 and 8 cores. With ECO 1's function checks after the release's, a clean
  clone of 7c74a92 took 1312 s on 3 and 4 cores, beside a detailed route of
  12 threads (the flow through placement 1149 s, the function checks 484 s
  and 508 s one after the other). CI took 1276 s for the landing of
  129d5c1, 1544 s for that of 1eb9cc7 and 1961 s for that of 3cf39ef,
  which ran the same checks, so the last landings were slower than the
  1354 s of release 1.0. Between the first two landings only a layout bound
  of the ECO's sign-off configuration changed among the files that the
  landing checks read, and the third changed documents only, so the
  difference lies with the machine, whose load during CI is not known. A
  clean clone of a412368 took 1922 s on an otherwise idle machine in the
  session of run R20, with the flow through placement at 1703 s. Its
  synthesis, on one thread, took 11 min 10 s there, against 7 min 40 s for
  the same synthesis in R18, so the landing checks' time follows the
  machine's pace. The flow
  through placement sets the time. The two
  timing-driven passes of global placement take about five minutes, and
  placement with one, virtual or no passes failed the 53% +- 1%
  utilization target in trials, so both passes stay.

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
| `eco/` | ECO 1: the patch of RTL, model, bench and cases, its design description, and the scripts of its stage |

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | the landing checks: `signoff run --only lock,design,bench,coverage,mutants` on release 1.0 and then on ECO 1's patched copy, on 6 cores beside `make place` on 8, then `make check-floorplan`, `make check-scan` and `signoff run --early` on the placed database. `CI_FUNCTION_JOBS` and `CI_PLACE_CORES` set other core counts. |
| `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds` | the flow into `build/flow`, each stage rerun when the content of its inputs changes. `make eco` repairs timing on the extracted routed database and passes it through unchanged when there is nothing to repair |
| `make eco-test` | runs the eco stage on the kit's stock gcd design in `build/eco_test`: pass-through, two repairs and a run that must fail |
| `make views` | the hand-off views (GDS, LEF, Liberty for setup and for hold at SS and FF, netlist, SPEF, SDC) in `build/flow/views` |
| `make compare-views` | times the Liberty models against flat timing of the final netlist and SPEF at each port group, at SS and FF, into `build/flow/compare_views` |
| `make signoff` | builds every stage to GDS and runs `signoff run` and the project's own checks on release 1.0 and on ECO 1, in four steps that keep one large process at a time: release 1.0 to its final stage with ECO 1's synthesis beside it, ECO 1's edit and route beside release 1.0's GDS, views and own checks, release 1.0's sign-off run beside ECO 1's final stage, GDS and own checks, and ECO 1's sign-off run alone on every core (`SIGNOFF_ARGS=--record` rewrites `runs/signoff.csv`) |
| `make check-floorplan`, `make check-scan` | hold the placed design to the floorplan and scan chain targets |
| `make clock-skew`, `make vt-share`, `make scan-sim`, `make reset-x-sim` | the own checks on the final layout and the RTL |
| `python3 scripts/stage_times.py` | each flow stage's wall time and peak memory from GNU time's records in `build/flow/stamps`, failing where a stage is missing or exited with an error |
| `python3 tests/make_cases.py` | regenerates the expected data from the model |
| `make eco1-source`, `make eco1_synth`, `make eco1`, `make eco1_final`, `make eco1_gds` | ECO 1: the patched copy in `build/eco1/src`, its synthesis, the patch, edit and route of release 1.0's database, and the final stage and GDS of the flow variant `eco1` |
| `make eco1-paths`, `make eco1-views`, `make eco1-clock-skew` (and the other `eco1-` checks) | the own checks on the ECO's database: timing through every touched net before and after, the views and their comparison, and the release's own checks |
| `python3 tests/read_bounds.py` | runs the reference model over camera, window and seam settings and reports reads outside an image or frame buffer (11 minutes) |
