.. ===========================================================================
.. signoff_06_full_route_balance.rst  Run 20, full global routes in the balance
.. ===========================================================================

==================================================================
Run 20: full global routes in the balance, shared delay cells
==================================================================

1 What ran
==========

Run 20 is one ``make THREADS=14 SIGNOFF_FLAGS=--record signoff`` in a
fresh clone of commit bf4cc86 with ``build/`` linked to an empty folder,
started at 20:36 UTC and ended at 00:14 UTC (3 h 38 min), alone on the
machine and uninterrupted. Commit bf4cc86 carries the two changes to
``flow/clock_balance.tcl`` that section 4 of run 19's record derives
(commit ddda89d): every balance round on global routes routes the design
again in full, and the delay cells that all regions of a sparse gate need
go in front of the gate. The two had not run together through a whole
flow before.

Synthesis, placement and the stitched database came out byte for byte
equal to run 19's.

============ ============ ==========================================================
Stage        Time (s)     Note
============ ============ ==========================================================
placement    332          equal to run 19's database
clock tree   1,891        27 nets split for slew; pointer gate's enable -169.2 ps
                          before repair (run 19: -279.0 ps); setup +22.6 ps and
                          hold +10.0 ps after repair (run 19: +18.3 and +10.0 ps)
global route 2,953        overflow 0; setup +10.9 ps, hold +7.2 ps after repair
                          (run 19: +13.5 and +7.5 ps)
routing      2,177        0 router markers
ECO          2,001        setup -22.2 to +10.1 ps, hold -7.0 to +4.0 ps (its own
                          extraction); 43 swaps to SLVT, 13 hold buffers; first
                          routing attempt stopped on DRT-1231 at
                          ``u_entry_array.entry_line[368]_reg/SE``, the second (that
                          net taken up) ended with 0 router markers
final        191
views        431          one corner a session
============ ============ ==========================================================

The ECO time adds its extraction (81 s), the repair (444 s) and the two
routing attempts (479 and 997 s).

2 The clock tree
================

2.1 Tree stage
--------------

The tree stage's balance ran five rounds on placement estimates and placed
228 delay cells (run 19: 264) around a target of 365.4 ps, the same target
as run 19's. The shared cells in front of the sparse gates gave the
pointer gate's enable 110 ps back before repair (-169.2 against
-279.0 ps), and the repair ended at +22.6 ps against its 40 ps margin, with
803 cells resized (757 of them threshold-voltage swaps).

2.2 Global-route stage
----------------------

Global routing's balance ran four rounds, each ending in a full global
route:

.. code-block:: text

   grt: round  1  target  406.7  groups  328.1 to  406.7  SRAM lateness  -5.7  delay cells added  78
   grt: round  2  target  406.7  groups  343.0 to  438.3  SRAM lateness  23.4  delay cells added   7
   grt: round  3  target  406.7  groups  350.6 to  425.0  SRAM lateness  -4.0  delay cells added  54
   grt: round  4  target  406.7  groups  371.0 to  438.2  SRAM lateness  12.4  delay cells added   0

The group means still moved by up to about 30 ps between rounds without
delay cells of their own, now through the full routes: every round routes
every net again, the clock nets with them. The balance only adds delay, so
a group that a new route makes late stays late; after the stage the
groups' means ran from 395.8 ps (partition 5) to 437.8 ps (pointer gate,
region 3) against the target of 406.7 ps, measured on the stage's
database with global-route parasitics. The round-4 minimum of 371.0 ps is
an SRAM clock, which aims at its launching registers, not at the target.

The same measurement, on ``grt.odb`` with global-route parasitics, a copy of
``scripts/measure_clocks.tcl`` with the placement estimate swapped for
the global-route one:

================================== ===================== =====================
Figure at the global-route stage   Judgement on run 19's Run 20
                                   tree (run 19 record,
                                   section 4)
================================== ===================== =====================
north port registers, SS           17.0 ps               23.5 ps
west port registers, SS            22.5 ps               24.6 ps
north port registers, FF           17.2 ps               16.6 ps
west port registers, FF            \-                    23.9 ps
SRAM clock lateness, SS and FF     5.4 and 6.1 ps        11.8 and 13.5 ps
setup after repair                 -1.7 ps               +10.9 ps
hold after repair                  +10.0 ps              +7.2 ps
================================== ===================== =====================

The global-route stage inserted 1,493 hold buffers (run 19: 426), from
-28.4 ps at 1,324 endpoints.

3 Sign-off
==========

3.1 The make target's run
-------------------------

At commit bf4cc86, whose committed views were run 19's:

.. code-block:: text

   FAIL  rebuilt      1 of 4 items passed, 2 s
   PASS  slack        45 of 45 items passed, 299 s
   PASS  clocks       16 of 16 items passed, 1035 s
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL hanover_lq (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

Rebuilt failed on the three Liberty models, which the changed tree
changed; the LEF came out equal. Run 20's models (commit 35eadde), its
``runs/signoff.csv``, routed picture and IR map (536c6b8) were then
committed, and the sign-off command with ``--release`` ran from a fresh
clone at 536c6b8 whose ``build/`` was linked to run 20's:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  slack        45 of 45 items passed, 355 s
   PASS  clocks       16 of 16 items passed, 1332 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS hanover_lq: 30 passed; not applicable: frozen, antenna, levels, faults

The commits from bf4cc86 to 536c6b8 change no flow input: the scan shift
script (section 4), the committed views, the record and the pictures.

3.2 Figures
-----------

=============================== ============================ ============================
Figure                          Run 19                       Run 20
=============================== ============================ ============================
setup, func, SS                 +10.8 ps                     +10.4 ps
setup, shift, SS                +569.2 ps                    +598.4 ps
hold, func, FF                  +5.3 ps (a scan input)       +4.9 ps (``ld0_fault[0]`` to
                                                             ``complete_fault[0]_reg``)
output hold, FF                 +8.5 ps                      +4.2 ps (``axi_rdata[6]_reg``
                                                             to ``scan_out[15]``)
port register skew, SS          30.9 ps (limit 55.6 ps)      24.3 ps
port register skew, FF          27.6 ps                      27.7 ps
clock pin slew at TT            29.4 ps                      27.3 ps
IR drop VDD, VSS                1.95%, 2.09%                 1.96%, 2.11% (limit 2.4%)
power at the power virus, TT    76.4 mW                      76.8 mW
clock power at the virus, TT    9.8 mW                       9.8 mW
standard-cell area              10,677 um2                   10,714 um2
=============================== ============================ ============================

The clock power is the sum over the instances that the sign-off power run
groups as clock, from its per-instance table.

4 Own checks
============

4.1 Results
-----------

From the make target's run, on run 20's final database:

.. code-block:: text

   scan_shift: FAIL, 7 of 16 chains do not return their pattern
   reset-sim: PASS (20 s)
   FIGURE slvt_logic_pct                  1.83  PASS  (1488 of 81534 logic cells, at most 25%)
   FIGURE utilization_pct                50.59  PASS  (cells and macros over the core, 46% at the start, at most 60%)
   FIGURE core_clk_north_ss_offset_ps            25.4  PASS  (at most 30 ps)
   FIGURE core_clk_west_ss_offset_ps             25.1  PASS  (at most 30 ps)
   FIGURE core_clk_north_ff_offset_ps            19.2  PASS  (at most 30 ps)
   FIGURE core_clk_west_ff_offset_ps             24.3  PASS  (at most 30 ps)
   FIGURE core_clk_sram_ss_lateness_ps            5.9  PASS  (at most 20 ps)
   FIGURE core_clk_sram_ff_lateness_ps           10.0  PASS  (at most 20 ps)
   FIGURE idle_power_ratio_pct             6.06  PASS  (at most 15%)
   FIGURE ir_drop_vdd_pct  1.958  PASS  (13.71 mV of 0.700 V, at most 2.4%)
   FIGURE ir_drop_vss_pct  2.111  PASS  (14.78 mV of 0.700 V, at most 2.4%)
   check_model: PASS 18 figures within 2.0 ps      (SS, TT and FF)
   check_model: FAIL 1 of 18 figures differ by more than 2.0 ps   (the model with a wrong arc, as it must)
   signoff: 2 failed

Every clock budget of the specification is met, for the first time in
a run of this project: the
north port registers lie 25.4 ps from the mean at SS (run 19: 31.1 ps),
the west ones 25.1 ps (20.4 ps), and the SRAM clocks 5.9 and 10.0 ps after
their launching registers at SS and FF (0.0 and 0.0 ps). Idle power is
1.67 mW against 27.6 mW sustained at TT.

4.2 The scan shift failure
--------------------------

The scan shift simulation of the final netlist failed chains 1, 3, 4, 5,
6, 7 and 9, each from one flop onwards (chain 3 from
``entry_tag[206]_reg``, order 147, whose scan input comes from
``at_or_after_head[24]_reg`` through a hold buffer). The simulation runs the
kit's cell models, which have no delays, so the order of a clock edge and
of the data that it launches is only the simulator's event order. The
first failing flops sit at a different depth of the clock tree from the
flop before them in the chain. ``entry_tag[206]_reg`` is 10 cells below
the clock root and ``at_or_after_head[24]_reg``, a pointer gate register,
15 (the trunk's root buffer, eight delay cells, the gate, its root
buffer, one delay cell, the region buffer and two tree levels); in chain
1, ``complete_va[13]_reg`` (a load-port register, 9 cells) follows
``snoop_evicting_reg`` (a snoop register, 11 cells). Why run 19's netlist,
with the same chain order, passed the same simulation was not traced.

With the sequential models copied into the work folder and a 10 ps delay
on the output buffer of each of the 17 flip-flop models, the same final
netlist returned the pattern through all 16 chains (8,271 flops), and so
did run 19's. Commit 34ee665 makes this the script's method: the clock
tree, which still has no delay, settles before any register changes, and
shift timing stays with the sign-off's shift mode at every corner (hold
+4.9 ps at FF, output hold +44.6 ps). The script fails if any flip-flop
model is left without the delay; it was seen to fail on a model copy with
one output line altered, and on run 20's netlist with one scan input of
chain 3 tied to 0 (chain 3 failed, the others passed).

From a clean clone at 536c6b8 on run 20's build:

.. code-block:: text

   scan_shift: 1093 cycles, compile 14 s, simulation 239 s
   scan_shift: PASS, 16 chains, 8271 flops

This pass is on the script of commit 34ee665, not on the make target's run
at bf4cc86, which failed as shown above.

5 Hold buffers
==============

``hold*`` cells: 4,548 after the tree, 6,041 after global routing, 13
``eco_hold*`` cells from the ECO, 6,054 in all in the final database, and
367 clock delay cells (run 19: 4,638, 5,550, 10, 5,560 and 391).

6 What was not checked
======================

- Run 20's own ``make signoff`` failed rebuilt and scan shift at its
  commit; run 21 (section 7) is the end-to-end pass of this flow.
- The route, ECO and later stages were not compared across thread
  counts.
- The global-route balance's noise (group means moving by up to 30 ps
  between rounds) and the extra 1,067 hold buffers that came with it were
  measured, not traced further.
- The sign-off DRC deck ran on 52 of 260 windows, as in earlier runs.

7 Run 21: the make target at 536c6b8
====================================

Run 21 is one ``make THREADS=14 signoff`` (without ``--record``, so the
record check compares) in a fresh clone of commit 536c6b8 with ``build/``
linked to an empty folder, started at 00:23 UTC and ended at 04:24 UTC
(4 h 1 min), uninterrupted. Commit 536c6b8 holds run 20's views,
``runs/signoff.csv`` and the scan shift script of 34ee665, and no flow
input differs from bf4cc86.

It repeated run 20. Synthesis, placement and the stitched database came
out byte for byte equal. The clock tree databases differ in 55 bytes, but
their DEF, netlist and report are equal, and so are the global-route
report, the Liberty models, the final netlist and the final DEF. The
sign-off run ended in SIGNOFF PASS with 30 checks (rebuilt 4 of 4, record
26 of 26 against run 20's figures), the scan shift simulation returned the
pattern through all 16 chains, and every own check passed with run 20's
figures (section 4.1, scan shift aside). The make target ended with:

.. code-block:: text

   signoff: 0 failed

Run 21's build folder and log were on a machine that was later replaced,
so no report lines beyond these were kept.
