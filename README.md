# Hanover-LQ

Hanover-LQ is the load queue of a TSO server core. It holds 64 loads and
fences in program order, lets loads complete out of order, and makes other
cores see them in order: each completion and each L1 snoop is compared with
every entry in one cycle, and the oldest load that broke the order is sent to
the ROB as a flush request. It is built in ASAP7 for 900 MHz (1111 ps) as one
flat block, `hanover_lq`, with twelve `fakeregfile_32x46` SRAMs (three per
bank, four banks) for the fields that no search reads.

![Routed layout](runs/hanover_lq_final.png)

**Release 1.0** is commit 0d8d089 (tag `v1.0`), signed off by run 14:
one uninterrupted `make THREADS=8 SIGNOFF_FLAGS=--record signoff` from a
clean clone at that commit, with `build/` empty. It ended in **SIGNOFF
PASS** with 29 checks passed and none open, and the sign-off command with
`--release` on the same build gave SIGNOFF PASS with 30 checks, rebuilt
(4 of 4) and record (26 of 26) among them. Setup is +10.8 ps at SS and hold
+0.1 ps at FF. Run 14 repeated run 12 byte for byte (the synthesis
netlist, the scan, grid and clock tree databases, the ECO report, the four
committed views and `runs/signoff.csv`), so the figures below are run 12's
and run 14's alike. The project's own checks passed in run 14 except one:
the SRAM clock lateness at SS is 20.6 ps against the specification's
20 ps. The record is `runs/signoff_04_release.rst`; run 12's causes and
fixes are in `runs/signoff_03_balanced_clock.rst`.

The flow after the release aims each SRAM clock at its own launching
registers, buffers every hold endpoint under 5 ps in the ECO, routes the
ECO in a fresh session for each attempt, and, from commit 44bfd05, splits
the sparse clock groups (the 110 ungated registers, and the pointer and
squash tag gates' registers) by region, each region a balance group of its
own. Run 19 built commit 44bfd05 from a clean clone in one uninterrupted
`make THREADS=14 SIGNOFF_FLAGS=--record signoff`. Its sign-off passed 28
checks and failed one, rebuilt, because the committed Liberty models were
still run 18's; its models and `runs/signoff.csv` were then committed
(f7e39e4, b400074), and the sign-off command with `--release` on run 19's
build, from a clean clone at b400074, gave SIGNOFF PASS with 30 checks
(rebuilt 4 of 4, record 26 of 26). Run 19 meets the SRAM
clock budget (0.0 ps) and brings the west port registers from 28.7 to
20.4 ps, but its north port registers lie 31.1 ps from their mean at SS,
over the specification's 30 ps by 1.1 ps, so it is not released either.
Record: `runs/signoff_05_regional_clock.rst`.

The cause of that last 1.1 ps was found after run 19: global routing's
balance routed each round's changed clock nets with the incremental
router, which ran them partly on M2 and M3, and the sparse regions came
20 to 33 ps later than aimed. Commit ddda89d routes each round in full
and puts the delay cells that all regions of a sparse gate need in front
of the gate. Run 20 built these changes at commit bf4cc86 from a clean
clone in one uninterrupted `make THREADS=14 SIGNOFF_FLAGS=--record
signoff` (3 h 38 min). It meets every clock budget of the specification:
north port registers 25.4 ps and west 25.1 ps from the mean at SS, SRAM
clocks 5.9 ps (SS) and 10.0 ps (FF) after their launching registers.
Its sign-off passed 28 checks and failed rebuilt alone, as run 19's did,
and its scan shift simulation failed 7 of 16 chains: the simulation had
no delays, so a clock edge and the data that it launches were ordered
only by the simulator's events, and chains broke where neighbours sit at
different depths of the clock tree. From commit 34ee665 the simulation gives
the flip-flop models a 10 ps output delay, and run 20's final netlist
passes all 16 chains. With run 20's views, `runs/signoff.csv` and
pictures committed (35eadde, 536c6b8), the sign-off command with
`--release` on run 20's build from a clean clone at 536c6b8 gave
SIGNOFF PASS with 30 checks
(rebuilt 4 of 4, record 26 of 26). Record: `runs/signoff_06_full_route_balance.rst`.

Since run 8 the flow draws its own clock trunk, balances the gated branches
to one latency at the clock tree and again on the global routes, lets the
repairs size scan flops, and closes the last setup and hold misses in an ECO
stage on extracted parasitics, which `make signoff` runs by default.

## Targets and results

The table gives each target against the release run's measurement and
against run 20's. The release figures come from run 14 at commit 0d8d089
(equal to run 12's), run 20's from its final database at commit bf4cc86
(the flow of the latest commits), each judged by `signoff` and by the
project's own checks on the same final database; run 20's scan shift
figure is from the script of commit 34ee665.

| Target | Limit | Release 1.0 (run 14) | Run 20 | Source |
|---|---|---|---|---|
| Sustained allocations per 1000 cycles | at least 4000 | 4000 | 4000 | signoff bench, `+test=workload` |
| Sustained completions per 1000 cycles | at least 2000 | 2000 | 2000 | signoff bench, `+test=workload` |
| Sustained snoops per 1000 cycles | at least 1000 | 1000 | 1000 | signoff bench, `+test=workload` |
| Sustained retirements per 1000 cycles | at least 4000 | 4000 | 4000 | signoff bench, `+test=workload` |
| Snoop to flush request, no contention | at most 6 cycles | 5 | 5 | signoff bench, `+test=latency` |
| One-cycle search of every entry | every entry, one cycle | by design; checked by the bench's reference model | the same | `+test=random` and directed runs |
| Setup, func, SS, placed | WNS no worse than -55 ps | +14.0 ps | +14.0 ps | `make place`, flow report |
| Setup, both modes, SS, signed off | met | func +10.8 ps, shift +557.7 ps | func +10.4 ps, shift +598.4 ps | signoff slack |
| Hold, both modes, FF, signed off | met | +0.1 ps (a scan input), output hold +2.7 ps | +4.9 ps (an input port), output hold +4.2 ps | signoff slack |
| Clock at port registers | within 5% of the period of the mean | 27.1 ps against 55.6 ps | 24.3 ps (SS), 27.7 ps (FF) against 55.6 ps | signoff clocks |
| Clock pin slew at TT | at most 60 ps | 30.8 ps | 27.3 ps | signoff clocks |
| Port registers and SRAM clocks, specification's own budgets | port registers within 30 ps of the mean, SRAM clocks at most 20 ps later than their source registers | north 27.2 ps and west 17.9 ps at SS (16.9 and 14.6 ps at FF); SRAM 20.6 ps at SS (**miss by 0.6 ps**) and 5.1 ps at FF | north 25.4 ps and west 25.1 ps at SS (19.2 and 24.3 ps at FF); SRAM 5.9 ps at SS and 10.0 ps at FF | `make measure-clocks` |
| SLVT share of cells | at most 25% | 1.53% of logic cells | 1.83% of logic cells | `make measure-cells` |
| Static IR drop at the power virus | at most 2.4% (3% at 1.25 times) | VDD 1.95%, VSS 2.09% | VDD 1.96%, VSS 2.11% | signoff ir, `runs/hanover_lq_ir.png` |
| Idle standard-cell power | at most 15% of the sustained run | 6.16% (idle 1.68 mW, sustained 27.3 mW, at TT with extracted parasitics) | 6.06% (idle 1.67 mW, sustained 27.6 mW) | `make measure-power` on the final netlist, `+test=idle` and `+test=workload` activity |
| Power at the power virus | none | 76.4 mW (TT) | 76.8 mW (TT) | signoff power |
| Cell count | about 50,000 planned | 69,835 synthesized, 80,656 logic cells final | 81,534 logic cells final | signoff size, `make measure-cells` |
| Utilization | 46% at the start | 45.7% at the start, 50.3% final | 50.6% final | `make measure-cells` |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.5% of branches | 99.6% of lines, 99.5% of branches | signoff coverage |
| Mutants | 85% of all, 70% of control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | signoff mutants |
| DRC, LVS, routing | clean | pass (DRC on 52 of 260 windows) | pass (DRC on 52 of 260 windows) | signoff drc, lvs, routing |
| Gate-level simulation | every run passes | 24 of 24 | 24 of 24 | signoff gatesim |
| Scan shift, every chain | pattern returned | pass, 16 chains, 8,271 flops | pass, 16 chains, 8,271 flops, with the script of 34ee665 (the make target's run at bf4cc86 failed 7 chains on the zero-delay script) | `make scan-shift` on the final netlist |
| Four-state reset simulation | no control output unknown | pass | pass | `make reset-sim` on the final netlist |

The routed picture above and the IR map `runs/hanover_lq_ir.png` are run
20's; its worst drops are within 0.02 points of the release's.

In the release, clock insertion at SS averages 393 ps at the north port registers and 404 ps
at the west ones for core_clk, and 174 ps for cfg_clk, and 97.5% of the
clock sinks sit behind a clock gate (`make measure-clocks`). The timing
models agree with flat timing of the final netlist within 2 ps at SS, TT and
FF on 18 port figures (`make check-model`, rerun after the run at commit
11e5563, see below). The SRAM and power figures rest on the register files'
typical-only timing view and their stated power, so they are estimates.

## RTL freeze

The RTL is frozen at commit b8a6644: the RTL of run 7 (commit f1df3ad) with
the reset of the LQ-id decode that gate-level simulation called for. The
outline is frozen with it: a core of 195.21 x 121.77 um (3,615 sites by 451
rows) in a die of 199.53 x 126.09 um, on which the frozen RTL's synthesis
(69,835 cells) starts at 45.7% with scan flops and taps. A later RTL change
needs a reason from a report, a review or a failing test. Runs 8 to 12
build the frozen RTL. Since run 8 only the comment above `u_regs` in
`hanover_lq.sv` was corrected, to say that both pipes' completion hits of a
cycle are counted, as `lq_regs` does. Synthesis gives the same 69,835 cells.

## What is closed and what is open

Closed at release 1.0:

- The specification (`doc/spec.rst`), the port and register specification
  (`doc/interface.rst`) and the review table (`doc/design_review.rst`).
- The Python reference model and two Murphi protocol models (`make model`).
- The RTL at 64 entries, frozen, with the timing changes of run 6
  (`runs/place_06_rtl_timing.rst`).
- The self-checking testbench: coverage at 99.6% of lines and 99.5% of
  branches, and gate-level runs of the final netlist pass. One mutant
  survives: the reset of one entry's fence bit, which no output can show,
  because every reader of the bit also needs the entry valid.
- Scan: 16 chains stitched by location per clock domain, and a shift
  simulation through every chain on the final netlist.
- The flow from synthesis to the GDS and the hand-off views, with
  content-hashed stages, a drawn clock trunk with balanced branches, and an
  ECO stage on extracted parasitics.
- One uninterrupted `make signoff` from a clean checkout at one commit
  (run 14): SIGNOFF PASS, with setup, hold, slew, clock slew, port skew and
  IR drop met, and `--release` passing as well.
- The port-register budgets of the specification (north 27.2 ps, west
  17.9 ps at SS against 30 ps).
- The LEF and Liberty views in `views/`, held by sign-off's rebuilt check
  (4 of 4 items in run 14 at the release commit), and `runs/signoff.csv`,
  recorded by run 12 and equal in run 14. Both were renewed from runs 18,
  19 and 20 after the release.

Open:

- One uninterrupted `make signoff` of the flow after the release that
  ends in SIGNOFF PASS with every own check passing. Run 20 ran
  uninterrupted and meets every figure, but at its commit (bf4cc86) the
  committed views were run 19's (rebuilt failed) and the scan shift
  simulation had no delays (7 of 16 chains failed, section 4 of its
  record). At 536c6b8 the views, `runs/signoff.csv` and the script are in
  place with no flow change, so a run there at 14 threads should repeat
  run 20; no such run has been recorded yet.
- The specification's clock budgets in the release: the SRAM clock
  lateness at SS is 20.6 ps against 20 ps (bank 1's PC SRAM write clock).
  Runs 18 and 19 missed the north port registers (37.2 and 31.1 ps); run
  20 meets every budget (section 4 of its record).
- Hold at FF has 0.1 ps of margin in the release, on a scan input; run 20
  has 4.9 ps on an input port and 4.2 ps of output hold.
- Global routing's balance: with full routes in every round the group
  means still move by up to 30 ps between rounds, and the balance, which
  only adds delay, leaves them from 395.8 to 437.8 ps around a target of
  406.7 ps in run 20. The global-route stage then inserted 1,493 hold
  buffers (run 19: 426); run 20's final database holds 6,054 (release
  5,301), most on scan shift paths and on the input ports, whose 0 ps
  minimum input delay counts from the mean clock arrival (`runs/runs.rst`,
  section 3).
- The enable of the pointer gate, which takes the clock from the trunk's
  root net: -169.2 ps before the tree stage's repair in run 20 (run 19:
  -279.0 ps), met after it (+22.6 ps) and at sign-off. It rests on the
  repairs.
- The integration notes (`doc/integration.rst`) carry the release's
  figures, except two driver allowances measured on run 8. The views
  committed at later commits are run 20's; release 1.0's are those at
  commit 0d8d089.

## Building

The project needs these tools on the path: `signoff` (the sign-off command:
only its SIGNOFF PASS counts as signed off), `yosys` (with `read_slang`),
`openroad`, `verilator`, `iverilog`, `python3` with `pytest`, KLayout's Python
module in `$PYTHON_EXE` for the GDS, ImageMagick's `convert` for the layout
pictures, and `rumur` for the protocol models. The ASAP7 platform is read
from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what is missing, then runs `make ci` (12 minutes from a clean clone at commit a5828bc with an empty HOME, 6 passed, 0 failed; later commits change only documents) |
| `make ci` | sign-off's lock, design, bench, coverage and mutant checks, the model tests, the flow through placement, the early sign-off check and the floorplan check |
| `make synth` | synthesis (`NUM_ENTRIES=N` for another size) |
| `make place` | floorplan, scan-flop swap, power grid and placement |
| `make stitch` | scan chains stitched by location |
| `make cts grt route` | clock tree, global route with repair, local supply straps and detailed route (`THREADS=8` was used for runs 12 and 14, which then repeat exactly, and `THREADS=14` for runs 19 and 20) |
| `make eco` | threshold-voltage swaps and hold buffers on the routed database with extracted parasitics; on by default (`ECO=0` skips it) |
| `make final gds views` | fill, final database, netlist, SPEF and SDC, the GDS, and the hand-off views in `build/hanover_lq/views/` (`doc/integration.rst`); the LEF and Liberty models are also committed in `views/` |
| `make signoff` | everything above, the sign-off command, and the own checks: scan shift, reset simulation, SLVT share and utilization, clock arrivals, idle power ratio, IR picture, timing model against flat timing (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make model` | both Murphi models and the model tests (about ten minutes, not in CI) |

Results go to `build/`, which may be a link to a cache folder. A stage is
redone when the content of its inputs changes. Run 14 took 3 h 14 min
from a clean clone at eight threads; run 19 took 4 h 5 min and run 20 3 h 38 min at
14 threads on a machine whose 2.0 GHz cores take about 1.7 times as long
per stage. In run 12 the stages from synthesis
to routing took about 1.7 hours, most of it in
detailed routing (45 minutes, 15.6 GB), global routing with repair (29
minutes) and the clock tree (24 minutes). The ECO took 23 minutes (17.8 GB),
the views 8 minutes, the sign-off run 18 minutes and the own checks about
25 minutes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/` | the testbench and the SRAM simulation model |
| `model/` | the Python reference model and the Murphi models |
| `constraints/` | the func and shift SDC |
| `flow/` | synthesis, OpenROAD and KLayout scripts, make fragments of the later stages |
| `scripts/` | small scripts: bump map, floorplan check, Liberty copy, scan shift, reset simulation, own measurements |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, review table |
| `runs/` | run table, run records, the layout pictures and the IR map |
