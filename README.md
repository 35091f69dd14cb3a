# Comber-DWU

`comber_dwu` is the fisheye dewarp and photometric matching block of a
360-degree camera processor. It turns two back-to-back fisheye frames in
memory into one 7680 x 3840 equirectangular frame, with bilinear sampling,
per-camera gain grids and a blend across the two seam bands, and an exposure
loop that steps both gain grids between frames. It is hardened as one flat
block on ASAP7: `core_clk` at 1.1 GHz (909 ps), `fab_clk` at 400 MHz for the
AHB-Lite configuration port, one mapping lane, ten SRAM macros.

![comber_dwu after detailed routing and fill, run R09](runs/images/final_r09_small.png)

The design is **not signed off**. The first whole pass is done: the layout of
run R09 (RTL and flow of commit 92943f5, built and checked at faba61d) is
routed, filled and streamed to GDS, and `make signoff` ran the sign-off command
in both modes and every own check to a verdict. The command ended
`SIGNOFF FAIL`: 13 checks passed, 11 failed only because their pending rows
had nothing left to cover (those rows are now removed), and six are open:
rtl, routing, slack, clocks, electrical and record. The own skew check failed
at 86.9 ps, and every other own check passed. Every miss is listed in
[signoff/pending](signoff/pending) with its figure and in
[runs/r09_first_signoff.rst](runs/r09_first_signoff.rst) with its cause.
The figures in the table below are those of R09 unless a row says otherwise.

The RTL and flow on main have changed since R09 to answer its misses
(a55d1a5 for the RTL, 61861c3 for the flow). Their layout, run R10, has
reached global route with no overflow and +10.0 ps of setup slack on
global-route parasitics, and the core_clk spread estimated after the tree
is 64.6 ps. Its detailed route was left running at the end of the session.
Until R10 is finished and signed off, the R09 figures describe an older
layout than main builds.

RTL freeze is declared at commit a55d1a5. The RTL of R05 to R09 (02e9bc2) was
frozen first; a55d1a5 is the one change that the rtl check of R09 called
for, and every later RTL change needs a reason from a report, a review or a
failing test. The outline at freeze is the die of 281.07 x 187.38 um (core
276.75 x 183.06 um), which gives 53.83% utilization with scan after
placement on the frozen RTL (run R10).

## Targets and results

Bench figures come from the sign-off run of R09, layout figures from the runs
named in the table; runs are recorded in [runs/runs.rst](runs/runs.rst).

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Bit-exact output | equal to the reference model | 11 of 11 bench runs pass, also on the synthesized and final netlists from four start states | R09, signoff bench and gatesim | met |
| Throughput, sustained workload | at least 0.80 pixels a cycle | 0.8524 | R09, bench `+test=workload` | met |
| Latency, ray to pixel | at most 72 cycles | 58 | R09, bench `+test=workload` | met |
| Setup at SS, 909 ps, 5% OCV | slack at least 0 | -2.6 ps, 5 endpoints, TNS -6.3 ps | R09, signoff slack | missed |
| Hold at SS, TT and FF | slack at least 0 | +3.5 ps (FF) | R09, signoff slack | met |
| Skew within core_clk | at most 80 ps | 86.9 ps spread at SS, 50.0 ps at FF | R09, `scripts/clock_skew.tcl` on the final SPEF | missed |
| Clock-pin slew at TT | at most 60 ps | 76.5 ps, 118 of 18,608 pins | R09, signoff clocks | missed |
| Slew and capacitance | Liberty's limits | 5 pins at FF up to 325.8 ps against 320 ps | R09, signoff electrical | missed |
| Placed cells | about 50,000 | 166,270 (151,523 synthesized) | R09 | missed |
| Utilization | 53% at placement, scan in | 53.83% placed on the frozen RTL; 57.1% final on the R09 layout | R10, R09 | met at placement |
| Outline | 3:2, south edge long | 281.07 x 187.38 um die | `flow/config.mk` | met |
| Signal layers | M1 to M7 | M2 to M7, 280 um on M7 | R09, signoff routing | met |
| Routing rules | no violation | 2 M4 spacing violations at the gain macros | R09, signoff routing | missed |
| Static IR drop | at most 3% per rail | 1.44% VDD, 1.56% VSS | R09, signoff ir | met |
| Power at TT on the workload | (recorded) | 104.7 mW, 56.9 mW of it in the macros | R09, signoff power | recorded |
| SLVT share | at most 35% of cells | 4.26% | R09, `scripts/vt_share.tcl` | met |
| Scan chains | 16, shifting in shift mode | 16 chains, 18,580 flops shift intact on the final netlist | R09, `scripts/scan_shift_sim.tcl` | met |
| Control outputs after reset | never unknown | known in all three reset orders, RTL and final netlist | R09, `scripts/reset_x_sim.tcl` | met |
| Equivalence, structure, crossings | proved, clean | pass on the final netlist | R09 | met |
| Netlist against RTL | proved or matched over random runs | 48 registers differ | R09, signoff rtl | missed |
| DRC | no error beyond a stock block's | 0 in the 111 of 551 windows that the deck ran on | R09, signoff drc | met (sampled) |
| LVS | every pin on its net | 0 shorts, 0 opens, traced from the GDS | R09, signoff lvs | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | R09, signoff mutants | met |
| Coverage | 90% of lines and branches | 97.8% and 96.7% | R09, signoff coverage | met |

The SRAM timing views are typical-only abstracts, so every timing figure that
passes through a macro is an estimate.

## What is open

The misses of R09 and the changes on main that answer them (run R10, not yet
routed or signed off) are these.

- rtl: synthesis removed register bits that are constant or unused after the
  first clock, and the check starts their RTL copies at zero. The RTL now
  registers only bits that change, and the rtl check passes on the R10 tree
  database, with 19 of 56,862 points resting on random cycles.
- routing and slack: the gain macros sat flush on the tile row, and the wire
  from their lowest pin ran along the tile macro's M4 blockage. The same net
  carried the worst setup path. The gain macros now stand 2.16 um higher, and
  repair keeps a 10 ps setup margin.
- clocks and skew: the leaf nets behind the tile entry gates were too long
  for the clock slew limit, and the branches behind clock gates were
  balanced only coarsely. Long leaf nets are now split and early gated
  branches delayed after the tree (64.6 ps spread and 50.7 ps worst leaf
  slew at SS on R10's placement estimates).
- electrical: five loads of one long net missed the FF slew limit, and
  `scan_in[1]` had no port buffer. Repair now keeps a 20% slew margin, and
  each scan input gets a buffer.
- record: runs/signoff.csv is written once a layout's figures will stand.
- `make signoff` ran on a clean tree with the build folder of R07, whose
  stages were up to date. A rebuild from an empty build folder takes about
  seven hours here and was not run.
- The RTL is about three times the planned size (151,523 synthesized cells
  against about 50,000), mainly in the ray generator, the lens mapper and
  the corrector's corner caches. Sign-off's size check passes (141,259 cells
  without buffers and ties, at most 150,000), but the core area and the run
  times follow it. Detailed routing alone took 3 h 38 min at 46.5 GB.
- Hold repair on the scan shift paths added about 15,900 buffers (R07).
- `LANES = 2` is not implemented. The top has the parameter, and any value
  other than 1 stops elaboration.
- The workload meets 0.80 pixels a cycle only with two probe samples a block
  (`MODE.TWO_PROBES = 1`, the reset value); with one it measured 0.793.

## Tools

The project needs the installed `signoff` command (the project's sign-off:
only `SIGNOFF PASS` is signed off), OpenROAD-flow-scripts with OpenROAD and
Yosys, Verilator, Icarus Verilog, Python 3 and tclsh.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the block, one module per file |
| `model/` | the bit-exact reference model in Python |
| `tb/`, `tests/` | the testbench, the reset and scan benches, the generated cases and the macro simulation models |
| `flow/` | constraints by mode, floorplan, pins, power grid, scan, clock tree and flow settings |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, floorplan, integration, verification, design review |
| `runs/` | run table, run records and layout pictures |

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | the landing checks: `signoff run signoff/comber_dwu.toml --only lock,design,bench,coverage,mutants`, `make place`, `make check-floorplan`, `make check-scan` and `signoff run --early` on the placed database |
| `make place`, `make cts`, `make grt`, `make route`, `make final`, `make gds` | the flow into `build/flow`, each stage rerun when the content of its inputs changes |
| `make views` | the hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC) in `build/flow/views` |
| `make signoff` | builds every stage to GDS, runs `signoff run signoff/comber_dwu.toml` and then the project's own checks, each to its verdict |
| `make check-floorplan`, `make check-scan` | hold the placed design to the floorplan and scan chain targets |
| `make clock-skew`, `make vt-share`, `make scan-sim`, `make reset-x-sim` | the own checks on the final layout and the RTL |
| `python3 tests/make_cases.py` | regenerates the expected data from the model |
