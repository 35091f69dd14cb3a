# Comber-DWU

`comber_dwu` is the fisheye dewarp and photometric matching block of a
360-degree camera processor. It turns two back-to-back fisheye frames in
memory into one 7680 x 3840 equirectangular frame, with bilinear sampling,
per-camera gain grids and a blend across the two seam bands, and an exposure
loop that steps both gain grids between frames. It is hardened as one flat
block on ASAP7: `core_clk` at 1.1 GHz (909 ps), `fab_clk` at 400 MHz for the
AHB-Lite configuration port, one mapping lane (the only `LANES` value that
elaborates), ten SRAM macros.

![comber_dwu after detailed routing and fill, run R11](runs/images/final_r11_small.png)

Run R11 ended **`SIGNOFF PASS`** for `comber_dwu` in both modes, with every
own check passing, by `make signoff NUM_CORES=14 SIGNOFF_ARGS=--record` at
commit fbe0c7a. The figures below are R11's, from
[runs/r11_closure.rst](runs/r11_closure.rst) and
[runs/signoff.csv](runs/signoff.csv). The block is not yet signed off,
because the sign-off must come from one uninterrupted `make signoff` on a
clean checkout, and R11 was built stage by stage within one session. Its
hold at FF is +4.6 ps against the 10 ps margin that the block is handed off
with. Run R13, one uninterrupted `make signoff` of c834e8f from an empty
build folder, failed after 4 h 3 min in the closure-edit stage, so neither
is settled yet; [signoff/pending](signoff/pending) lists what is open.

RTL freeze is declared at commit a55d1a5. The RTL of R05 to R09 (02e9bc2) was
frozen first; a55d1a5 is the one change that the rtl check of R09 called
for, and every later RTL change needs a reason from a report, a review or a
failing test. The outline at freeze is the die of 281.07 x 187.38 um (core
276.75 x 183.06 um), which gives 53.83% utilization with scan after
placement on the frozen RTL (runs R10 and R11).

## Targets and results

All figures come from the sign-off run and own checks of R11 unless a row
says otherwise; runs are recorded in [runs/runs.rst](runs/runs.rst).

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Bit-exact output | equal to the reference model | 15 of 15 bench runs pass, also on the synthesized and final netlists | R11, signoff bench and gatesim | met |
| Throughput, sustained workload | at least 0.80 pixels a cycle | 0.8524 | R11, bench `+test=workload` | met |
| Latency, ray to pixel | at most 72 cycles | 58 | R11, bench `+test=workload` | met |
| Setup at SS, 909 ps, 5% OCV | slack at least 0 | +19.0 ps | R11, signoff slack | met |
| Hold at SS, TT and FF | slack at least 0 | +4.6 ps (FF), +14.5 ps (TT), +24.4 ps (SS) | R11, signoff slack | met |
| Hold margin handed off | 10 ps at FF (integration notes) | +4.6 ps | R11, signoff slack | missed |
| Skew within core_clk | at most 80 ps | 73.1 ps spread at SS, 41.4 ps at FF | R11, `scripts/clock_skew.tcl` on the final SPEF | met |
| Clock-pin slew at TT | at most 60 ps | within the limit | R11, signoff clocks | met |
| Slew and capacitance | Liberty's limits | within the limits | R11, signoff electrical | met |
| Size | about 50,000 placed cells in the requirements, plan corrected to 150,000 synthesized cells (one lane) | 151,311 synthesized, 166,289 final | R11, signoff size and `scripts/vt_share.tcl` | plan corrected to the measured size |
| Utilization | 53% at placement, scan in | 53.83% placed | R11, `make check-floorplan` | met |
| Outline | 3:2, south edge long | 281.07 x 187.38 um die | `flow/config.mk` | met |
| Signal layers | M1 to M7 | M2 to M7 | R11, signoff routing | met |
| Routing rules | no violation | none | R11, router and signoff routing | met |
| Static IR drop | at most 3% per rail | 1.44% VDD (10.1 mV), 1.56% VSS (10.9 mV) | R11, signoff ir | met |
| Power at TT on the workload | (recorded) | 104.6 mW, 57.0 mW of it in the SRAMs (estimate) | R11, signoff power | recorded |
| SLVT share | at most 35% of cells | 3.70% of 166,289 | R11, `scripts/vt_share.tcl` | met |
| Scan chains | 16, shifting in shift mode | 16 chains shift intact on the final netlist | R11, `scripts/scan_shift_sim.tcl` | met |
| Control outputs after reset | never unknown | known in all three reset orders, RTL and final netlist | R11, `scripts/reset_x_sim.tcl` | met |
| Equivalence, structure, crossings | proved, clean | pass on the final netlist | R11 | met |
| Netlist against RTL | proved or matched over random runs | pass | R11, signoff rtl | met |
| DRC | no error beyond a stock block's | 0 in the 111 of 551 windows that the deck ran on | R11, signoff drc | met (sampled) |
| LVS | every pin on its net | pass, traced from the GDS | R11, signoff lvs | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | R11, signoff mutants | met |
| Coverage | 90% of lines and branches | 97.8% and 96.7% | R11, signoff coverage | met |

The SRAM timing views are typical-only abstracts, so every timing figure that
passes through a macro is an estimate.

## What is open

- The sign-off must come from one uninterrupted `make signoff` on a clean
  checkout. Run R13 is the first such run, from an empty build folder of a
  clean clone of c834e8f on 12 threads
  ([runs/r13_one_pass.rst](runs/r13_one_pass.rst)). It ran every stage up
  to the closure edit under 40 GB, and then failed there after 4 h 3 min:
  the stage's incremental detailed route stopped with DRT-1231, a pin
  without an access point on a flop that the repair had not touched. The
  sign-off command's closure notes for this kit describe the same stop and
  mend it by removing those nets' wires too and routing again, which
  `flow/eco.tcl` does not do yet. That is the next change, and then one
  more pass.
- Detailed routing memory is mended in R13. The router keeps every window
  of a set until the set ends, and each window carries 2 um of margin on
  every side, so R11's 7-cell windows peaked at 44.9 GB against the 40 GB
  bound. `flow/route_steps.tcl` runs the router's schedule pass by pass and
  gives the passes that rip up every net 14-cell windows. R13's route
  stage peaked at 24.9 GB and took 53 minutes (R11: 44.9 GB, 1 h 8 min),
  with fewer violations after the first pass (21,703 against 30,498). The
  trials are in [runs/r12_route_windows.rst](runs/r12_route_windows.rst).
- The closure-edit stage routes the same way. In R13 it found +3.7 ps of
  hold at FF, added 88 cells and peaked at 31.0 GB, where R11's stage had
  passed 41 GB within minutes. R13 held glibc to two arenas there, which made
  the router's pin access take 1 h 6 min instead of minutes; main no longer
  does.
- A hold margin of 24 ps at global route was tried in R12 and dropped: it
  found 14,401 endpoints under it against 980 at 15 ps.
- `make compare-views` fails. On R11's views the Liberty models read 7.6 to
  39.3 ps more slack than flat timing at the input groups and up to
  134.7 ps more hold at the outputs, against a 4 ps tolerance. Output setup
  agrees within 1.1 ps. A single-corner model has one clock latency for each
  constraint and one arc for each output, so the chip should time the
  block's ports flat.
- Release 1.0 is not made, and `signoff run --release` has not been run.
- The RTL is about three times the size that the requirements estimated,
  mainly in the ray generator, the lens mapper and the corrector's corner
  caches. The plan was corrected to the measured size.
- Every path through an SRAM rests on its typical-only view, so those timing
  figures are estimates. The worst hold path at FF ends at an SRAM input.
- DRC ran on the sample of windows that the command chose.
- The workload meets 0.80 pixels a cycle only with two probe samples a block
  (`MODE.TWO_PROBES = 1`, the reset value); with one it measured 0.793.
- The skew check uses the same arrival method as the tree balancing that it
  judges, now from one shared file (`flow/clock_walk.tcl`).
- The landing checks miss their aim of 20 minutes. The landing before this
  work took 3169 s with the function checks ahead of the flow. With them
  beside the flow, a run from a clean clone took 1296 s on 5 threads beside
  a full build, so that is not an idle-machine figure. The flow sets the
  time: synthesis 6.7 minutes, floorplan 1.6, placement 9.4 and the early
  sign-off 3.6, while the function checks ended after 11. The two
  timing-driven passes of global placement take about five minutes, and
  placement with one, virtual or no passes failed the 53% +- 1% utilization
  target in trials, so both passes stay.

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

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | the landing checks: `signoff run signoff/comber_dwu.toml --only lock,design,bench,coverage,mutants` on 6 cores beside `make place` on 8, then `make check-floorplan`, `make check-scan` and `signoff run --early` on the placed database. `CI_FUNCTION_JOBS` and `CI_PLACE_CORES` set other core counts. |
| `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds` | the flow into `build/flow`, each stage rerun when the content of its inputs changes. `make eco` repairs timing on the extracted routed database and passes it through unchanged when there is nothing to repair |
| `make eco-test` | runs the eco stage on the kit's stock gcd design in `build/eco_test`: pass-through, two repairs and a run that must fail |
| `make views` | the hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC) in `build/flow/views` |
| `make compare-views` | times the Liberty models against flat timing of the final netlist and SPEF at each port group, at SS and FF, into `build/flow/compare_views` |
| `make signoff` | builds every stage to GDS, runs `signoff run signoff/comber_dwu.toml` with the project's own checks beside it, each to its verdict (`SIGNOFF_ARGS=--record` rewrites `runs/signoff.csv`) |
| `make check-floorplan`, `make check-scan` | hold the placed design to the floorplan and scan chain targets |
| `make clock-skew`, `make vt-share`, `make scan-sim`, `make reset-x-sim` | the own checks on the final layout and the RTL |
| `python3 scripts/stage_times.py` | each flow stage's wall time and peak memory from GNU time's records in `build/flow/stamps`, failing where a stage is missing or exited with an error |
| `python3 tests/make_cases.py` | regenerates the expected data from the model |
