# Hanover-LQ

Hanover-LQ is the load queue of a TSO server core. It holds 64 loads and
fences in program order, lets loads complete out of order, and makes other
cores see them in order: each completion and each L1 snoop is compared with
every entry in one cycle, and the oldest load that broke the order is sent to
the ROB as a flush request. It is built in ASAP7 for 900 MHz (1111 ps) as one
flat block, `hanover_lq`, with twelve `fakeregfile_32x46` SRAMs (three per
bank, four banks) for the fields that no search reads.

![Routed layout](runs/hanover_lq_final.png)

## Status

The RTL is that of commit e080314, in which the AXI front end hands a held
write to the register bank while a read response waits, so that a core
reset clears the register bank whatever the AXI master does with RREADY and
BREADY. The current design is **signed off**: run 25, one uninterrupted
`make THREADS=14 signoff` from a clean clone of commit 498efc4, ended in
SIGNOFF PASS with every own check passing (run record "Run 25: the
register-bank reset mend signed off").

Run 24 laid the mended RTL out with the flow of commit 8a67fb6 and renewed
the committed Liberty models and `runs/signoff.csv` (run record "Run 24:
port register clocks trimmed in the ECO"). Since run 23 the sparse clock
gates hang on their nearest branch of the trunk, and the ECO stage trims
the clocks of the port registers on extracted parasitics by swapping the
threshold voltage of their leaf buffers, which took the west port
registers from 32.4 to 23.8 ps from the mean at SS against the 30 ps
budget.

**Release 1.0** is commit 0d8d089 (tag `v1.0`), signed off by run 14 with
one uninterrupted `make THREADS=8 SIGNOFF_FLAGS=--record signoff` (SIGNOFF
PASS, and SIGNOFF PASS with `--release`). It misses the specification's
SRAM clock lateness by 0.6 ps (20.6 against 20 ps at SS), its idle power
ratio was measured at TT only (6.16%), and its RTL carries the
register-bank reset fault that e080314 mends.

The flow draws its own clock trunk, balances the gated branches to one
latency at the clock tree and again on full global routes, lets the repairs
size scan flops, and closes the last setup, hold, slew and port-register
clock misses in an ECO stage on extracted parasitics, which `make signoff`
runs by default.

## Targets and results

The table gives each target against run 25 (commit 498efc4, the current
RTL and flow) and run 21 (commit 536c6b8, the RTL before the mend, the
previous run to pass `make signoff`). Each is judged by `signoff` and by
the project's own checks on its final database.

| Target | Limit | Run 25 | Run 21 (RTL before the mend) | Source |
|---|---|---|---|---|
| Sustained allocations, completions, snoops, retirements per 1000 cycles | at least 4000, 2000, 1000, 4000 | 4000, 2000, 1000, 4000 | the same | signoff bench, `+test=workload` |
| Snoop to flush request, no contention | at most 6 cycles | 5 | 5 | signoff bench, `+test=latency` |
| One-cycle search of every entry | every entry, one cycle | by design; checked by the bench's reference model | the same | `+test=random` and directed runs |
| Register bank reset by `core_rst_n` | whatever the master does with RREADY and BREADY | met (`+test=core_reset`) | **missed** for responses held 10 cycles or more | signoff bench |
| Setup, func, SS, placed | WNS no worse than -55 ps | +2.5 ps | +14.0 ps | `make place`, flow report |
| Setup, both modes, SS, signed off | met | +8.1 ps | +10.4 ps | signoff slack |
| Hold, both modes, FF, signed off | met | +4.9 ps | +4.9 ps | signoff slack |
| Clock at port registers | within 5% of the period of the mean | 48.0 ps (SS), 41.7 ps (FF) against 55.6 ps | 24.3 ps (SS), 27.7 ps (FF) | signoff clocks |
| Clock pin slew at TT | at most 60 ps | 40.1 ps | 27.3 ps | signoff clocks |
| Slew and capacitance | library limits | met | met | signoff electrical |
| Port registers and SRAM clocks, specification's own budgets | port registers within 30 ps of the mean, SRAM clocks at most 20 ps after their source registers | north 24.4 ps, west 23.8 ps, cfg_clk 12.7 ps at SS (19.3, 21.0 and 16.4 ps at FF); SRAM 0.3 and 3.6 ps | north 25.4 ps, west 25.1 ps; SRAM 5.9 and 10.0 ps | `make measure-clocks` |
| SLVT share of cells | at most 25% | 3.24% of logic cells | 1.83% | `make measure-cells` |
| Static IR drop at the power virus | at most 2.4% (3% at 1.25 times) | VDD 1.96%, VSS 2.16% | VDD 1.96%, VSS 2.11% | signoff ir |
| Idle standard-cell power at SS | at most 15% of the sustained run | 9.63% (idle 2.42 mW, sustained 25.1 mW) | not measured at SS | `make measure-power` |
| Idle standard-cell power at TT (information) | none | 6.88% | 6.06% | the same run of `make measure-power` |
| Power at the power virus | none | 81.7 mW (TT) | 76.8 mW (TT) | signoff power |
| Cell count | about 50,000 planned | 70,404 synthesized, 85,963 logic cells final | 69,835, 81,534 | synthesis, `make measure-cells` |
| Utilization, cells and macros over the core | 46% at the start | 52.7% final | 50.6% | `make measure-cells` |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.5% of branches | the same | signoff coverage |
| Mutants | 85% of all, 70% of control | 29 of 30, 20 of 20 | the same | signoff mutants |
| DRC, LVS, routing | clean | pass (DRC on 52 of 260 windows) | the same | signoff drc, lvs, routing |
| Gate-level simulation | every run passes | 24 of 24 | 24 of 24 | signoff gatesim |
| Scan shift, every chain | pattern returned | pass, 16 chains, 8,271 flops | the same | `make scan-shift` on the final netlist |
| Four-state reset simulation | no control output unknown | pass (24-cycle `core_rst_n` pulse) | pass (16 cycles) | `make reset-sim` on the final netlist |

The routed picture above and the IR map `runs/hanover_lq_ir.png` are run
24's, whose final database equals run 25's. The SRAM and power figures
rest on the register files' typical-only timing view and their stated
power, so they are estimates.

## RTL and outline

The RTL was frozen at commit b8a6644 with the outline: a core of 195.21 x
121.77 um (3,615 sites by 451 rows) in a die of 199.53 x 126.09 um, on
which that RTL's synthesis (69,835 cells) starts at 45.7% with scan flops
and taps. Since then one RTL change was made, for a failing test: commit
e080314 hands a held write to the register bank while a response waits
(`+test=core_reset`). It keeps the outline and gives 70,404 cells.

## What is closed and what is open

Closed:

- The specification (`doc/spec.rst`), the port and register specification
  (`doc/interface.rst`) and the review table (`doc/design_review.rst`).
- The Python reference model and two Murphi protocol models (`make model`).
- The RTL at 64 entries, with the register-bank reset mend of e080314.
- The self-checking testbench: coverage at 99.6% of lines and 99.5% of
  branches, and gate-level runs of run 25's final netlist pass. One mutant
  survives: the reset of one entry's fence bit, which no output can show,
  because every reader of the bit also needs the entry valid.
- Scan: 16 chains stitched by location per clock domain, and a shift
  simulation through every chain on run 25's final netlist.
- The flow from synthesis to the GDS and the hand-off views, with
  content-hashed stages, a drawn clock trunk with balanced branches, and an
  ECO stage on extracted parasitics.
- Sign-off of the current RTL: run 25, one uninterrupted `make signoff`
  from a clean checkout of 498efc4, SIGNOFF PASS with every own check
  passing. Release 1.0 (run 14) and run 21 did the same for the RTL before
  the mend.

Open:

- The release carries the register-bank reset fault and misses the SRAM
  clock lateness by 0.6 ps; its idle power ratio was measured at TT only.
  No release of the mended RTL has been made, and sign-off with
  `--release` has not been run on run 25's build.
- The integration notes (`doc/integration.rst`) carry release 1.0's
  figures, not those of the committed views.
- The ECO's detailed route stopped twice on a pin without an access point
  (DRT-1231) in runs 24 and 25 and routed on its third and last attempt.

## Building

The project needs these tools on the path: `signoff` (the sign-off command:
only its SIGNOFF PASS counts as signed off), `yosys` (with `read_slang`),
`openroad`, `verilator`, `iverilog`, `python3` with `pytest`, KLayout's Python
module in `$PYTHON_EXE` for the GDS, ImageMagick's `convert` for the layout
pictures, and `rumur` for the protocol models. The ASAP7 platform is read
from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what is missing, then runs `make ci` (8 minutes from a clean clone at commit 16bb8dc with an empty HOME, 6 passed, 0 failed) |
| `make ci` | sign-off's lock, design, bench, coverage and mutant checks, the model tests, the flow through placement, the early sign-off check and the floorplan check |
| `make synth` | synthesis (`NUM_ENTRIES=N` for another size) |
| `make place` | floorplan, scan-flop swap, power grid and placement |
| `make stitch` | scan chains stitched by location |
| `make cts grt route` | clock tree, global route with repair, local supply straps and detailed route (`THREADS=14` for runs 19 to 25, which repeat exactly at one thread count) |
| `make eco` | port-register clock trim, threshold-voltage swaps, slew buffers and hold buffers on the routed database with extracted parasitics; on by default (`ECO=0` skips it) |
| `make final gds views` | fill, final database, netlist, SPEF and SDC, the GDS, and the hand-off views in `build/hanover_lq/views/` (`doc/integration.rst`); the LEF and Liberty models are also committed in `views/` |
| `make signoff` | everything above, the sign-off command, and the own checks: scan shift, reset simulation, SLVT share and utilization, clock arrivals, idle power ratio at SS, IR picture, timing model against flat timing (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make model` | both Murphi models and the model tests (about ten minutes, not in CI) |

Results go to `build/`, which may be a link to a cache folder. A stage is
redone when the content of its inputs changes. At 14 threads run 25 took
3 h 9 min from a clean clone to the end of the own checks, most of it in
the clock tree (47 minutes), global routing with repair (38 minutes), the
ECO (35 minutes) and detailed routing (24 minutes); run 23 took 2 h 21 min.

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
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table, run records, the layout pictures and the IR map |
