# Comber-DWU

`comber_dwu` is the fisheye dewarp and photometric matching block of a
360-degree camera processor. It turns two back-to-back fisheye frames in
memory into one 7680 x 3840 equirectangular frame, with bilinear sampling,
per-camera gain grids and a blend across the two seam bands, and an exposure
loop that steps both gain grids between frames. It is hardened as one flat
block on ASAP7: `core_clk` at 1.1 GHz (909 ps), `fab_clk` at 400 MHz for the
AHB-Lite configuration port, one mapping lane (the only `LANES` value that
elaborates), ten SRAM macros.

![comber_dwu after detailed routing and fill, run R22 (not signed off)](runs/images/final_r22_small.png)

The present sources are **not signed off**. They hold ECO 1's size check (a
START is refused while either camera's `SIZE` holds a zero width or height)
and two mends of the status crossings: a frame done or AXI error raised
before a core reset is still reported, and `STATUS` never reads
`FRAME_BUSY` and `EXPOSURE_BUSY` clear together from the start of a frame
with the exposure loop to the end of its rewrite. Run R22
([runs/r22_mended_sources.rst](runs/r22_mended_sources.rst)), one
`make signoff NUM_CORES=12 SIGNOFF_ARGS="--record --release"` from an
empty build folder of a clean clone of 3498e98, built them to GDS in
3 h 10 min 38 s, at most 24.8 GB in any stage. Its own skew check failed:
the core_clk arrivals spread over 117.3 ps at SS and 83.1 ps at FF, against
80 ps, because three tile-buffer entry branches behind their clock gates
came 40 ps late. The sign-off command refused the two options together,
and alone with `--record` on R22's database it failed only `electrical`:
33 to 40 pins over the 320 ps slew limit. At SS all 33 are loads of one
net that placement's repair buffered. Both misses stand in
[signoff/pending](signoff/pending). The figures below are R22's unless a
row says otherwise. The commits after 3498e98 change the RTL only inside an
`ifndef __ICARUS__` that synthesis does not see, and otherwise documents,
run records and the pending list.

The last signed-off release is **release 1.0** (commit 58fe6af, run R16,
[doc/release.rst](doc/release.rst)). Release 1.1 is release 1.0 with ECO 1
(run R19, [doc/release_1_1.rst](doc/release_1_1.rst)); its one `make
signoff` of both configurations took 6 h 22 min against the 6 hours
allowed, so it was never signed off against that target. Both carry the
two status-crossing faults that the present sources mend. ECO 1's patch,
scripts and sign-off configuration (`eco/`,
`signoff/comber_dwu_eco1.toml`) are kept as they ran and are not used by the
build or the landing checks. They run at commit 414fd6c
([doc/eco1.rst](doc/eco1.rst)).

RTL freeze is declared at commit a55d1a5. The RTL of R05 to R09 (02e9bc2) was
frozen first; a55d1a5 is the one change that the rtl check of R09 called
for, and every later RTL change needs a reason from a report, a review or a
failing test. ECO 1's size check and the status-crossing mends
are such changes: the first from the ECO's plan, the second from
core-reset sweeps of the bench and an assertion on the status levels, which
failed on release 1.1's RTL. The outline at freeze is the die of 281.07 x 187.38 um (core
276.75 x 183.06 um), which gives 53.83% utilization with scan after
placement on the frozen RTL (runs R10 and R11).

## Targets and results

All figures come from the sign-off run and own checks of R22 on the
present sources unless a row says otherwise; runs are recorded in
[runs/runs.rst](runs/runs.rst). The sign-off command gave `SIGNOFF FAIL`
on R22's database with 27 checks passed and `electrical` failed.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Bit-exact output | equal to the reference model | 12 of 12 bench runs pass, also on the synthesized and final netlists from four starts each | R22, signoff bench and gatesim | met |
| Throughput, sustained workload | at least 0.80 pixels a cycle | 0.8524 | R22, bench `+test=workload` | met |
| Latency, ray to pixel | at most 72 cycles | 58 | R22, bench `+test=workload` | met |
| Setup at SS, 909 ps, 5% OCV | slack at least 0 | +13.7 ps | R22, signoff slack | met |
| Hold at SS, TT and FF | slack at least 0 | +10.9 ps (FF), +19.6 ps (TT), +31.3 ps (SS) | R22, signoff slack | met |
| Hold margin handed off | 10 ps at FF and SS (integration notes) | +10.9 ps at FF, on a scan path between two tile-buffer write-buffer flops | R22, signoff slack | met |
| Skew within core_clk | at most 80 ps | 117.3 ps spread at SS, 83.1 ps at FF | R22, `scripts/clock_skew.tcl` on the final SPEF | **missed** |
| Clock-pin slew at TT | at most 60 ps | 36.9 ps | R22, signoff clocks | met |
| Slew and capacitance | Liberty's limits | capacitance within; slew over 320 ps at 33 pins at SS (worst 345 ps) and 40 at FF (368 ps) | R22, signoff electrical | **missed** |
| Size | about 50,000 placed cells in the requirements, plan corrected to 150,000 synthesized cells (one lane) | 150,472 synthesized, 166,440 final | R22, signoff size and `scripts/vt_share.tcl` | plan corrected to the measured size |
| Utilization | 53% at placement, scan in | 53.70% placed | R22, `make check-floorplan` | met |
| Outline | 3:2, south edge long | 281.07 x 187.38 um die | `flow/config.mk` | met |
| Signal layers | M1 to M7 | M2 to M7 | R22, signoff routing | met |
| Routing rules | no violation | none | R22, router and signoff routing | met |
| Static IR drop | at most 3% per rail | 1.43% VDD (10.0 mV), 1.54% VSS (10.8 mV) | R22, signoff ir | met |
| Power at TT on the workload | (recorded) | 104.8 mW, 56.9 mW of it in the SRAMs (estimate) | R22, signoff power | recorded |
| SLVT share | at most 35% of cells | 4.10% of the final cells | R22, `scripts/vt_share.tcl` | met |
| Scan chains | 16, shifting in shift mode | 16 chains of 18,573 flops shift intact on the final netlist | R22, `scripts/scan_shift_sim.tcl` | met |
| Control outputs after reset | never unknown | known in all three reset orders on the final netlist (R22) and on the RTL (by hand at the landing commit, after R22's RTL run stopped at load) | `scripts/reset_x_sim.tcl` | met |
| Equivalence, structure, crossings | proved, clean | pass on the final netlist | R22 | met |
| Netlist against RTL | proved or matched over random runs | pass, 19 of 56,865 compare points on random cycles | R22, signoff rtl | met |
| DRC | no error beyond a stock block's | 0 in the 111 of 551 windows that the deck ran on | R22, signoff drc | met (sampled) |
| LVS | every pin on its net | pass, traced from the GDS | R22, signoff lvs | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | R22, signoff mutants | met |
| Coverage | 90% of lines and branches | 98.1% and 97.0% | R22, signoff coverage | met |
| Rebuild in one session | one `make signoff` in at most 6 h, no step above 40 GB | flow 3 h 10 min 38 s, make 3 h 24 min 47 s, 24.8 GB; the sign-off command refused `--record` with `--release` in one run and was run again alone (34 min 50 s on 10 jobs) | R22, GNU time and `scripts/stage_times.py` | not shown in one run |
| Liberty models against flat timing | within 4 ps at every port group (integration notes) | within 2.9 ps at SS and 0.6 ps at FF on release 1.0; not run on R22 | R16 database, `make compare-views` at d4f6f10 | not run on the present layout |

The SRAM timing views are typical-only abstracts, so every timing figure that
passes through a macro is an estimate.

## What is open

Two misses of run R22 stand in [signoff/pending](signoff/pending), and the
present sources are not signed off until one `make signoff` clears them.

- Skew within core_clk, 117.3 ps at SS against 80. Entries 0, 2 and 3 of
  tile-buffer bank 0's even write buffer end about 40 ps after the other
  sinks. Their flops spread far from their clock gates, and on the latest
  path the leaf splitting in `flow/post_cts.tcl` left 37.5 ps of wire ahead
  of the split buffer. One register that the tree builder hung on a trunk
  buffer comes 30 ps before the rest. The hook's balancing delayed early
  gated branches only, so neither end was mended. The tree stage now also
  moves late gates one buffer up the tree and delays lone early registers
  ([doc/floorplan.rst](doc/floorplan.rst), section 5). On R22's placement
  the estimate at the tree stage fell from 124.0 ps to 72.0 ps at SS; no
  routed run has used it yet.
- Slew at 33 to 40 pins over Liberty's 320 ps. The closure edit after
  routing repairs setup by sizing and hold, not slew, so a long net that
  placement's repair buffered (88 loads on one BUFx10) is not repaired
  against the extracted wires. A probe of `repair_design` on R22's final
  database with its SPEF buffered that one net and left no pin over at SS,
  before routing the new wires; the closure edit does not run it yet.
- The rebuild time is not shown in one run. R22's make reached the sign-off
  command after 3 h 24 min 47 s, and the command refused `--record` with
  `--release` in one run, so it ran again alone (34 min 50 s).
- R22's four-state check on the RTL stopped at load, since Icarus has no
  `$past` for the new assertion. The RTL now leaves the assertion out under
  Icarus, and the check passed on RTL by hand at the landing commit (three
  reset orders, 22 s); it has not passed inside a `make signoff`.
- `make compare-views` has not run on R22's database, and no release note
  was written, since nothing was released.

The items below are limits of what was checked, not misses, except the
landing checks' time.

- Every path through an SRAM rests on its typical-only view, so those timing
  figures are estimates. R22's worst hold path at FF runs between two flops, and
  its worst setup path does not pass an SRAM either.
- DRC ran on the sample of windows that the command chose.
- The testbench cannot see the two busy levels read apart at `STATUS`,
  since both synchronizers sample on the same fab_clk edge in simulation.
  The assertion `status_one_change` checks the core side in every bench
  run, on RTL only.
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
  331 s beside it. A clean clone of 3498e98 took 1343 s beside R22's clock
  tree and global route on 12 threads. Earlier landings took 1276
  to 1961 s with the machine's pace. The flow through placement sets the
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
| `bash .ci/run` | the landing checks: `signoff run --only lock,design,bench,coverage,mutants` on 6 cores beside `make place` on 8, then `make check-floorplan`, `make check-scan` and `signoff run --early` on the placed database. `CI_FUNCTION_JOBS` and `CI_PLACE_CORES` set other core counts. |
| `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds` | the flow into `build/flow`, each stage rerun when the content of its inputs changes. `make eco` repairs timing on the extracted routed database and passes it through unchanged when there is nothing to repair |
| `make eco-test` | runs the eco stage on the kit's stock gcd design in `build/eco_test`: pass-through, two repairs and a run that must fail |
| `make views` | the hand-off views (GDS, LEF, Liberty for setup and for hold at SS and FF, netlist, SPEF, SDC) in `build/flow/views` |
| `make compare-views` | times the Liberty models against flat timing of the final netlist and SPEF at each port group, at SS and FF, into `build/flow/compare_views` |
| `make signoff` | builds every stage to GDS, then runs `signoff run signoff/comber_dwu.toml` beside `make views` and the project's own checks on the final database, and fails if any of them fails. `SIGNOFF_ARGS` passes options to the command: `--record` rewrites `runs/signoff.csv`, and `--release`, which applies the release bars, takes a run of its own |
| `make check-floorplan`, `make check-scan` | hold the placed design to the floorplan and scan chain targets |
| `make clock-skew`, `make vt-share`, `make scan-sim`, `make reset-x-sim` | the own checks on the final layout and the RTL |
| `python3 scripts/stage_times.py` | each flow stage's wall time and peak memory from GNU time's records in `build/flow/stamps`, failing where a stage is missing or exited with an error |
| `python3 tests/make_cases.py` | regenerates the expected data from the model |
| `python3 tests/read_bounds.py` | runs the reference model over camera, window and seam settings and reports reads outside an image or frame buffer (11 minutes) |
