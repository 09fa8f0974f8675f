.. ===========================================================================
.. signoff_08_centre_trunk.rst  Run 23, the trunk's centre buffer
.. ===========================================================================

=======================================================================
Run 23: the trunk's centre buffer, cfg_clk balance and ECO slew buffers
=======================================================================

1 What ran
==========

Commit 84f01df answers run 22's misses (record "Run 22: the register-bank
reset mend on the outline", section 6) in the flow alone; the RTL is that
of e080314:

- the trunk's root buffer drives one ``BUFx12`` at the core's centre
  (``clk_trunk_mid``), which drives the six branch buffers;
- a register moved down from an upper tree level gets a leaf buffer of its
  own when the nearest leaf's driver is over 30 um away;
- the latency balance re-takes its target in every round from the latest
  group without delay cells, and balances the ``cfg_clk`` leaf groups to a
  target of their own;
- the ECO stage puts a ``BUFx8`` beside the driver of every signal net
  with a load over 300 ps of slew on the extracted wires.

Before the run, the tree stage was tried on run 22's placement (the same
netlist) at 6 threads, and the ECO stage on run 22's routed database at
4 threads (slew violations 7 to 2, setup +10.0 ps, hold +4.8 ps, 0 router
markers). Run 23 is a fresh clone of 84f01df with ``build/`` linked to an
empty folder, built by ``make THREADS=14 SIGNOFF_FLAGS=--record signoff``
from 22:42 to 01:03 UTC (8,471 s) without a stop. Its placement database
equals run 22's byte for byte.

============ ============ ==========================================================
Stage        Time (s)     Note
============ ============ ==========================================================
placement    234          setup +2.5 ps
clock tree   2,267        setup -158.1 to +4.5 ps, hold -69.3 to +9.5 ps by repair
global route 1,514        setup -46.6 ps before the balance, -79.7 ps after it,
                          +2.9 ps after repair; hold +9.5 ps
routing      1,367        0 router markers
ECO          1,573        setup -58.9 to -10.5 ps (one endpoint), hold -36.4 to
                          -6.4 ps (one endpoint); 172 swaps to SLVT, 310 hold
                          buffers, 4 slew buffers; no slew violation before or
                          after
final        445          final 143 s, GDS 12 s, seven view sessions 290 s
============ ============ ==========================================================

2 The clock tree
================

The tree stage's balance (placement estimates, SS):

.. code-block:: text

   cts: round  1  target  424.4  groups  256.6 to  424.4  SRAM lateness  -6.8  cfg_clk target  339.5 groups  286.2 to  339.5  step  25.0  delay cells added 157
   cts: round  2  target  424.4  groups  264.5 to  418.1  SRAM lateness -79.7  cfg_clk target  339.5 groups  323.3 to  337.9  step  18.4  delay cells added 192
   cts: round  3  target  424.4  groups  369.8 to  435.3  SRAM lateness -17.6  cfg_clk target  339.5 groups  330.5 to  349.6  step  18.0  delay cells added  37
   cts: round  4  target  424.4  groups  402.0 to  435.3  SRAM lateness  -1.1  cfg_clk target  339.5 groups  330.6 to  349.6  step  20.0  delay cells added   0

and global routing's (global-route estimates, SS):

.. code-block:: text

   grt: round  1  target  471.7  groups  413.8 to  471.7  SRAM lateness   7.2  cfg_clk target  369.6 groups  345.7 to  369.6  step  25.0  delay cells added  43
   grt: round  2  target  471.7  groups  411.2 to  481.8  SRAM lateness -15.2  cfg_clk target  369.6 groups  354.9 to  373.2  step  16.3  delay cells added  70
   grt: round  3  target  471.7  groups  441.0 to  488.3  SRAM lateness  11.7  cfg_clk target  369.6 groups  365.0 to  382.0  step  20.7  delay cells added   4
   grt: round  4  target  471.7  groups  442.7 to  493.3  SRAM lateness  10.4  cfg_clk target  370.9 groups  367.0 to  387.1  step  29.5  delay cells added   0

The ``cfg_clk`` registers' offset from their mean went from 40.1 ps (run
22, tree stage, SS) to 10.1 ps, and 11.9 ps at SS on the final database.
The trunk's root net now runs 73 um, none of it on M2 and 0.2 um on M3.
The eight registers moved down from upper levels include three that got a
leaf buffer of their own (``clklow_buf_1`` to ``_3``), among them
``entry_line[2410]_reg`` of run 22's 88.5 ps clock slew; the worst clock
pin slew at TT is now 49.1 ps.

The core_clk groups did not hold on the extracted wires. For every
register clock pin, the arrival at SS on run 23's global-routing database
(estimated from a fresh global route, and from placement) was compared
with the arrival on the routed database with its extracted SPEF (the ECO
does not touch the clock):

============================== =================== =====================
Group means, 41 core_clk       Extracted minus     Extracted minus
groups                         global route (ps)   placement estimate (ps)
============================== =================== =====================
mean                           -67.5               -38.0
standard deviation             14.6                24.0
range                          -89.1 to -34.3      -61.5 to +22.2
the six squash tag regions     -44.3 to -34.3      +3.1 to +22.2
============================== =================== =====================

Extracted, the groups lie from 386.9 to 487.6 ps, and the six regions of
the sparse squash tag gate are the six latest (463.0 to 487.6 ps). The
sparse gates take the trunk's root net, while every other gate hangs on a
branch below the centre buffer, and global routing overestimates exactly
those two levels: on the capture path of the worst setup endpoint the
centre buffer took 46.5 ps on global-route parasitics against 37.4 ps
extracted, and branch buffer ``clk_branch_buf_1`` 65.9 against 29.4 ps,
although the global route of ``clk_branch_1`` (67.7 um on M4, 79.2 um on
M5) is as long as the routed net (64.1 and 76.7 um, 3.4 um below M4). The
cause of that difference in the estimate was not traced. A balance on
global routes therefore leaves the sparse gates' regions late once
extracted.

3 Sign-off
==========

.. code-block:: text

   OPEN  rebuilt      1 of 4 items passed, 1 s
   ERROR rtl          0 of 1 items passed, 12 s
           error run: yosys exited with 1: .../layout/final.v:294874: ERROR: Cannot add cell `\clk_trunk_mid' because a signal with the same name was already created ...
   FAIL  electrical   13 of 14 items passed
           fail pending/slew/*: nothing fails under the pending row hanover_lq:electrical:slew/*: remove the row
   FAIL  parasitics   0 of 3 items passed
           fail SS: 1 of 85412 loaded nets have no or partial parasitics (unrouted or open?): clk_trunk_mid
   FAIL  slack        38 of 45 items passed
           fail setup/func/SS: -0.010476 ns (at least 0), u_squash.g_group[8].copy_tag[7]_reg/QN to fence_valid_reg/D; 1 of 17289 endpoints miss
           fail hold/func/FF: -0.005841 ns (at least 0), squash_rob_tag[4] to u_squash.g_group[1].copy_tag[4]_reg/D; 1 of 17282 endpoints miss
   FAIL  clocks       14 of 17 items passed
           fail port_skew/func/SS/core_clk: 0.071992 ns (at most 0.05555), u_squash.g_group[6].copy_tag[6]_reg/CLK at 0.4587, mean 0.3867; 70 of 1799 port registers over
           fail port_skew/func/TT/core_clk: 0.061604 ns (at most 0.05555), ...; 24 of 1799 port registers over
           fail pending/slew/*: nothing fails under the pending row hanover_lq:clocks:slew/*: remove the row
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row hanover_lq:record:*: remove the row
   SIGNOFF FAIL hanover_lq (not signed off): 17 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics, slack, clocks, electrical, record; open: rebuilt

The items structure, crossings, equiv, power and ir stopped with the same
Yosys error, as did the gate-level simulation's final/build item (12 of 13
items passed). Two causes:

- The centre buffer and its output net were both named ``clk_trunk_mid``.
  Yosys and Icarus refuse such a netlist, the SPEF left the net without
  parasitics, and every check that reads the netlist failed. Commit
  1460945 names the net ``clk_trunk_mid_net`` and stops the tree,
  global-route, ECO and final stages on any instance that shares a net's
  name (the check fails on run 23's final database and passes on run
  22's). It was not run through a layout.
- The squash tag regions are late (section 2). The one setup miss is
  launched there (471.1 ps) and captured by a free-running register
  (362.0 ps), and the one hold miss is an input port captured there; 70
  port registers lie over the 55.6 ps port skew at SS.

Slew is met at every corner (the rows of run 22's misses are now empty),
so are the clock pin slews (49.1 ps at TT), and the remaining checks pass:
size, placement, design, grid, macros, bench, coverage, corners, LVS, DRC
(52 of 260 windows), mutants, routing, constrained, exceptions, SDC and
goals.

=============================== ============================ ============================
Figure                          Run 22                       Run 23
=============================== ============================ ============================
setup, func, SS                 +9.3 ps                      -10.5 ps (**fail**, 1 endpoint)
hold, func, FF                  +5.0 ps                      -5.8 ps (**fail**, 1 endpoint)
port register skew, SS          42.2 ps (limit 55.6 ps)      72.0 ps (**fail**)
clock pin slew at TT            88.5 ps (**fail**, 60 ps)    49.1 ps
max slew, SS                    383.3 ps (**fail**, 320 ps)  met
standard-cell area              11,318 um2                   11,157 um2
wire length                     983,980 um                   976,819 um
hold* cells (tree, route)       5,738, 9,015                 5,631, 6,696
ECO hold buffers                133                          310
clock delay cells, final        462                          503
=============================== ============================ ============================

4 Own checks
============

.. code-block:: text

   scan_shift: FAIL, iverilog exited with 1        (the netlist's name clash)
   reset-sim: FAIL: iverilog returned 1            (the same)
   FIGURE slvt_logic_pct                  3.28  PASS  (2794 of 85163 logic cells, at most 25%)
   FIGURE utilization_pct                52.45  PASS  (cells and macros over the core, 46% at the start, at most 60%)
   FIGURE core_clk_north_ss_offset_ps            75.3  FAIL  (at most 30 ps)
   FIGURE core_clk_west_ss_offset_ps             31.5  FAIL  (at most 30 ps)
   FIGURE cfg_clk_south_ss_offset_ps             11.9  PASS  (at most 30 ps)
   FIGURE core_clk_north_ff_offset_ps            53.2  FAIL  (at most 30 ps)
   FIGURE core_clk_west_ff_offset_ps             19.0  PASS  (at most 30 ps)
   FIGURE cfg_clk_south_ff_offset_ps              9.9  PASS  (at most 30 ps)
   FIGURE core_clk_sram_ss_lateness_ps            6.5  PASS  (at most 20 ps)
   FIGURE core_clk_sram_ff_lateness_ps            3.0  PASS  (at most 20 ps)
   measure_power: verilator failed                 (the same name clash)
   measure_ir: no drop map                         (sign-off's ir check did not run)
   check_model: PASS 18 figures within 2.0 ps      (three views), and FAIL on the model with a wrong arc, as it must
   signoff: 6 failed

Run 22's own-check misses on ``cfg_clk`` (46.4 and 33.6 ps) and on the
SRAM clocks (33.5 and 22.7 ps) are met; the north and west port registers
miss because of the squash tag regions.

5 What follows
==============

- A layout of commit 1460945 or later: the name clash is mended there but
  untried.
- The squash regions: balancing on global-route estimates does not hold
  once extracted (section 2). A tree stage on run 23's placement with the
  sparse gates on their nearest branch, so that every group passes the
  centre and a branch net, ran after this run (end of this section). The
  lasting answer is a balance on extracted parasitics, in the ECO stage
  before its swaps and hold buffers.
- Views and ``runs/signoff.csv`` stay run 20's; run 23's are not
  committed, since its layout fails.

After run 23 the tree stage with the sparse gates on their nearest branch
(``flow/cts.tcl``, the commit after 319ac4a) ran on run 23's placement at
14 threads through global and detailed routing, without ECO, final stage
or sign-off. Its balances aimed at 448.5 ps (tree stage) and 514.5 ps
(global routes), 24 and 43 ps above run 23's, with 445 and 176 delay
cells. Global routing ended at setup -5.4 ps and hold -7.5 ps after
repair (run 23: +2.9 and +9.5 ps), and detailed routing left 0 markers.
On the extracted routed database the 41 core_clk group means lie from
495.0 to 539.2 ps (run 23: 386.9 to 487.6 ps), the squash regions at
495.7 to 516.3 ps inside that range, and the latest register is 53.4 ps
after the mean over all registers (run 23: 75.1 ps); setup before any ECO
is -69.2 ps at SS (run 23: -58.9 ps, worst of SS and FF). The insertion
delay rose by about 105 ps. It is the flow of the next layout, which has
not run.

6 What was not checked
======================

- Why global-route parasitics make the centre and branch buffers 9 and
  36 ps slower than extraction on nets of the same length.
- The centre buffer net's 25.5 um on M2 and 12.3 um on M3 in the final
  DEF, of 352 um.
- The routed picture ``runs/hanover_lq_final.png`` is run 23's; the IR
  map stays run 22's, since sign-off's ir check did not run.
