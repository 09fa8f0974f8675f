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
BREADY. The current design is **not signed off**.

Run 23 laid that RTL out with the flow of commit 84f01df, one
uninterrupted `make THREADS=14 SIGNOFF_FLAGS=--record signoff` from a clean
clone (2 h 21 min). It mends run 22's misses on slew (met at every
corner), on clock pin slew (49.1 ps against 60 ps at TT), on the cfg_clk
port registers (11.9 ps against 30 ps) and on the SRAM clock lateness (6.5
ps against 20 ps), but fails sign-off for two causes:

- The trunk's new centre buffer and its net shared the name
  `clk_trunk_mid`, so Yosys, Icarus and Verilator refused the final
  netlist and every check that reads it failed (equivalence, gate-level
  simulation, power, IR, crossings, scan shift, reset simulation, idle
  power). Commit 1460945 renames the net and stops a stage on any such
  clash; it has not been laid out yet.
- The six regions of the sparse squash tag gate came out 35 to 100 ps
  after the other clock groups once extracted, because the balance on
  global routes sees the trunk's centre and branch nets up to 45 ps slower
  than extraction does, and the sparse gates skip those nets. Setup misses
  by 10.5 ps and hold by 5.8 ps, at one endpoint each, and the port skew is
  72.0 ps against 55.6 ps.

The committed Liberty models and `runs/signoff.csv` are still run 20's,
for the RTL before the mend. Records: `runs/signoff_08_centre_trunk.rst`
(run 23) and `runs/signoff_07_register_reset.rst` (run 22).

**Release 1.0** is commit 0d8d089 (tag `v1.0`), signed off by run 14 with
one uninterrupted `make THREADS=8 SIGNOFF_FLAGS=--record signoff` (SIGNOFF
PASS, and SIGNOFF PASS with `--release`; record
`runs/signoff_04_release.rst`). It misses the specification's SRAM clock
lateness by 0.6 ps (20.6 against 20 ps at SS), its idle power ratio was
measured at TT only (6.16%), and its RTL carries the register-bank reset
fault that e080314 mends. Run 21 (commit 536c6b8, the RTL before the mend)
is the last run to pass `make signoff` end to end: SIGNOFF PASS with 30
checks and every own check passing, the idle power ratio then still
judged at TT (`runs/signoff_06_full_route_balance.rst`, section 7).

The flow draws its own clock trunk, balances the gated branches to one
latency at the clock tree and again on full global routes, lets the repairs
size scan flops, and closes the last setup, hold and slew misses in an ECO
stage on extracted parasitics, which `make signoff` runs by default.

## Targets and results

The table gives each target against run 23 (the current RTL, the flow of
commit 84f01df), run 22 (the current RTL, the flow before it) and run 21
(commit 536c6b8, the RTL before the mend, the last run to pass `make
signoff`). Each is judged by `signoff` and by the project's own checks on
its final database; "name clash" marks a figure that run 23 could not
give because its final netlist could not be read.

| Target | Limit | Run 23 | Run 22 | Run 21 (RTL before the mend) | Source |
|---|---|---|---|---|---|
| Sustained allocations, completions, snoops, retirements per 1000 cycles | at least 4000, 2000, 1000, 4000 | 4000, 2000, 1000, 4000 | the same | the same | signoff bench, `+test=workload` |
| Snoop to flush request, no contention | at most 6 cycles | 5 | 5 | 5 | signoff bench, `+test=latency` |
| One-cycle search of every entry | every entry, one cycle | by design; checked by the bench's reference model | the same | the same | `+test=random` and directed runs |
| Register bank reset by `core_rst_n` | whatever the master does with RREADY and BREADY | met (`+test=core_reset`) | met | **missed** for responses held 10 cycles or more | signoff bench |
| Setup, func, SS, placed | WNS no worse than -55 ps | +2.5 ps | +2.5 ps | +14.0 ps | `make place`, flow report |
| Setup, both modes, SS, signed off | met | **-10.5 ps** (one endpoint) | +9.3 ps | +10.4 ps | signoff slack |
| Hold, both modes, FF, signed off | met | **-5.8 ps** (one endpoint) | +5.0 ps | +4.9 ps | signoff slack |
| Clock at port registers | within 5% of the period of the mean | **72.0 ps** (SS), **61.6 ps** (TT) against 55.6 ps | 42.2 ps (SS), 34.1 ps (FF) | 24.3 ps (SS), 27.7 ps (FF) | signoff clocks |
| Clock pin slew at TT | at most 60 ps | 49.1 ps | **88.5 ps** | 27.3 ps | signoff clocks |
| Slew and capacitance | library limits | met | **7 pins over 320 ps at SS** | met | signoff electrical |
| Port registers and SRAM clocks, specification's own budgets | port registers within 30 ps of the mean, SRAM clocks at most 20 ps after their source registers | **north 75.3 ps**, **west 31.5 ps**, cfg_clk 11.9 ps at SS (**53.2**, 19.0 and 9.9 ps at FF); SRAM 6.5 and 3.0 ps | north 29.4 ps, **west 42.5 ps**, **cfg_clk 46.4 ps** at SS; **SRAM 33.5 ps** | north 25.4 ps, west 25.1 ps; SRAM 5.9 and 10.0 ps | `make measure-clocks` |
| SLVT share of cells | at most 25% | 3.28% of logic cells | 3.32% | 1.83% | `make measure-cells` |
| Static IR drop at the power virus | at most 2.4% (3% at 1.25 times) | not measured (name clash) | VDD 1.97%, VSS 2.18% | VDD 1.96%, VSS 2.11% | signoff ir |
| Idle standard-cell power at SS | at most 15% of the sustained run | not measured (name clash) | 9.14% (idle 2.31 mW, sustained 25.3 mW) | not measured at SS | `make measure-power` |
| Idle standard-cell power at TT (information) | none | not measured | 6.34% | 6.06% | the same run of `make measure-power` |
| Power at the power virus | none | not measured (name clash) | 82.1 mW (TT) | 76.8 mW (TT) | signoff power |
| Cell count | about 50,000 planned | 70,404 synthesized, 85,163 logic cells final | 70,404, 87,294 | 69,835, 81,534 | synthesis, `make measure-cells` |
| Utilization, cells and macros over the core | 46% at the start | 52.5% final | 53.1% | 50.6% | `make measure-cells` |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.5% of branches | the same | the same | signoff coverage |
| Mutants | 85% of all, 70% of control | 29 of 30, 20 of 20 | the same | the same | signoff mutants |
| DRC, LVS, routing | clean | pass (DRC on 52 of 260 windows) | the same | the same | signoff drc, lvs, routing |
| Gate-level simulation | every run passes | RTL runs pass; the final netlist could not be built (name clash) | 24 of 24 | 24 of 24 | signoff gatesim |
| Scan shift, every chain | pattern returned | not run (name clash) | pass, 16 chains, 8,271 flops | the same | `make scan-shift` on the final netlist |
| Four-state reset simulation | no control output unknown | not run (name clash) | pass (24-cycle `core_rst_n` pulse) | pass (16 cycles) | `make reset-sim` on the final netlist |

The routed picture above is run 23's; the IR map `runs/hanover_lq_ir.png`
is run 22's. The SRAM and power figures rest on the register files'
typical-only timing view and their stated power, so they are estimates.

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
  branches, and gate-level runs of run 22's final netlist pass (run 23's
  netlist could not be read). One mutant
  survives: the reset of one entry's fence bit, which no output can show,
  because every reader of the bit also needs the entry valid.
- Scan: 16 chains stitched by location per clock domain, and a shift
  simulation through every chain on run 22's final netlist.
- The flow from synthesis to the GDS and the hand-off views, with
  content-hashed stages, a drawn clock trunk with balanced branches, and an
  ECO stage on extracted parasitics.
- Release 1.0 (run 14) and run 21: each one uninterrupted `make signoff`
  from a clean checkout at one commit that ended in SIGNOFF PASS, on the
  RTL before the mend.

Open:

- Sign-off of the current RTL. Run 23 fails on a name clash in its final
  netlist (mended in commit 1460945, not yet laid out) and on the sparse
  squash gate's regions, which the balance on global routes leaves late
  once extracted (see the table and `signoff/pending`). The flow now hangs
  the sparse gates on a branch like every other gate; tried on run 23's
  placement through detailed routing only, it put the squash regions inside
  the other groups' range once extracted (record of run 23, section 5), and
  has not been through an ECO or sign-off. A balance on extracted
  parasitics would be the lasting answer. Then one run with `--record` renews
  the views and `runs/signoff.csv`, and one uninterrupted `make
  THREADS=14 signoff` from a clean clone at the commit that holds them is
  the closing run.
- The committed Liberty models and `runs/signoff.csv` are run 20's, for the
  RTL before the mend, so sign-off's rebuilt check fails on any build of
  the current RTL until they are renewed.
- The release carries the register-bank reset fault and misses the SRAM
  clock lateness by 0.6 ps; its idle power ratio was measured at TT only.
- The integration notes (`doc/integration.rst`) carry release 1.0's
  figures.

## Building

The project needs these tools on the path: `signoff` (the sign-off command:
only its SIGNOFF PASS counts as signed off), `yosys` (with `read_slang`),
`openroad`, `verilator`, `iverilog`, `python3` with `pytest`, KLayout's Python
module in `$PYTHON_EXE` for the GDS, ImageMagick's `convert` for the layout
pictures, and `rumur` for the protocol models. The ASAP7 platform is read
from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what is missing, then runs `make ci` (7 minutes from a clean clone at commit 184b17b with an empty HOME, 6 passed, 0 failed) |
| `make ci` | sign-off's lock, design, bench, coverage and mutant checks, the model tests, the flow through placement, the early sign-off check and the floorplan check |
| `make synth` | synthesis (`NUM_ENTRIES=N` for another size) |
| `make place` | floorplan, scan-flop swap, power grid and placement |
| `make stitch` | scan chains stitched by location |
| `make cts grt route` | clock tree, global route with repair, local supply straps and detailed route (`THREADS=14` for runs 19 to 23, which repeat exactly at one thread count) |
| `make eco` | threshold-voltage swaps, slew buffers and hold buffers on the routed database with extracted parasitics; on by default (`ECO=0` skips it) |
| `make final gds views` | fill, final database, netlist, SPEF and SDC, the GDS, and the hand-off views in `build/hanover_lq/views/` (`doc/integration.rst`); the LEF and Liberty models are also committed in `views/` |
| `make signoff` | everything above, the sign-off command, and the own checks: scan shift, reset simulation, SLVT share and utilization, clock arrivals, idle power ratio at SS, IR picture, timing model against flat timing (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make model` | both Murphi models and the model tests (about ten minutes, not in CI) |

Results go to `build/`, which may be a link to a cache folder. A stage is
redone when the content of its inputs changes. At 14 threads run 23 took
2 h 21 min from a clean clone to the end of the own checks, most of it in
the clock tree (38 minutes), the ECO (26 minutes), global routing with
repair (25 minutes) and detailed routing (23 minutes); run 21 took 4 h 1
min.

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
