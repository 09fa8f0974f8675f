.. ===========================================================================
.. signoff_05_regional_clock.rst  Run 19, clock regions for the sparse groups
.. ===========================================================================

======================================================
Run 19: clock regions for the sparse register groups
======================================================

1 The north port registers of run 18
====================================

1.1 Where they stood
--------------------

Run 18's north port registers lay 37.2 ps from the mean clock arrival
over all ``core_clk`` registers at SS (``make measure-clocks`` on the final
database with its SS parasitics), over the specification's 30 ps. The
mean was 398.9 ps, and the north registers ran from 373.8 to 436.1 ps.
Grouped by the gate or buffer above them, as the latency balance groups
them:

============================ ============ ========== ================== ===========
Group                        North regs   All regs   Arrival (ps)       Mean (ps)
============================ ============ ========== ================== ===========
ungated (``clk_free_buf``)   31           110        395.7 to 437.1     415.6
squash tag gate              153          153        388.5 to 430.5     408.6
search gate                  90           116        407.2 to 414.6     410.0
pointer gate                 15           166        393.6 to 413.7     404.9
allocation gate              404          404        391.2 to 400.2     395.0
retire gate                  416          485        372.7 to 385.4     379.1
============================ ============ ========== ================== ===========

The latest north registers were ``retire_resp_valid[0..3]_reg`` (430.4 to
436.1 ps) and ``retire_advance[0..2]_reg``, all ungated, and the squash
tag copies of groups 5 and 6 (up to 430.5 ps). Each of the two groups
spread over about 42 ps inside itself, while the balance levels only the
means of the groups. The same database measured on the global routes of
run 18's ``grt.odb`` gave the retire response register at 453.3 ps against
a mean of 411.1 ps, so the spread was there before detailed routing.

1.2 Cause
---------

Both groups are sparse. The 110 ungated registers sit all over the core
(x from 15 to 183 um, y from 5 to 122 um), and the squash tag gate's 153
registers, the copies of the tag beside each group of entries, over 167 by
29 um. The tree builder gave each group one tree. Its level-one nets ran
far with many loads: on the final database, the ungated tree's
``clkbuf_1_1_0_clk_free`` drove 25 ``BUFx12`` over 196 um of half-perimeter,
21 of them copies made by the slew split below the tree, and the squash
tag tree's two level-one nets drove 15 and 10 leaf buffers over 93 and
77 um. The far leaf buffers saw the slow end of those nets: the leaf above
``retire_resp_valid[2]_reg``, 92 um (Manhattan) from its driver, put out
its edge at 433.3 ps against 407.5 ps for one 14 um away, and the squash tag
leaf at the west end at 427.8 ps against 395.4 ps for one of the same net
18 um from its driver. Options of the tree
builder did not change these two trees: with ``-sink_clustering_size 8``
and ``-sink_clustering_max_diameter 20``, with ``-balance_levels`` and with
``-distance_between_buffers 40`` on run 18's stitched placement, the
ungated group spread over 53.4 ps and the squash tag group over 25.7 ps on
placement estimates in every case, as without them.

2 Fix
=====

Commit 44bfd05 splits the sparse groups by region before the tree is
built. The six branch points of the drawn trunk cut the core into six
regions.

- The ungated registers hang, by region, on six ``BUFx12`` of their own
  (``clk_free_buf_0`` to ``_5``), each at the centre of its registers and
  on the trunk like a gate.
- A gate with under 200 registers spread over more than 150 um of
  half-perimeter drives a ``BUFx12`` beside it, which drives one
  ``BUFx12`` per region at the centre of that region's registers
  (``clk_region_*``). This takes the pointer gate (166 registers over
  159 um, five regions) and the squash tag gate (153 over 196 um, six).
  These two gates sit in the root row, and because of the added level
  they take the trunk's root net rather than a branch.
- The tree builder builds a tree below each regional buffer, and each
  regional buffer is a group of the latency balance, so that delay cells
  in front of the near regions level them with the far ones.

On run 18's stitched placement, with the tree, the tree stage's balance
and a global route, measured on global-route parasitics before the
global-route stage's own balance (the same procedure for both trees):

================================== ===================== =====================
Figure, SS                         Tree of run 18        Regional tree
================================== ===================== =====================
north port registers from the mean 58.8 ps               36.1 ps
west port registers from the mean  45.0 ps               22.5 ps
north port registers, FF           43.1 ps               21.4 ps
spread inside the ungated group(s) 56.6 ps               1.0 to 13.2 ps
spread inside the squash tag group 27.4 ps               0.7 to 7.0 ps
spread inside the pointer group    19.3 ps               0.0 to 5.9 ps
nets split for slew                57                    27
delay cells of the tree stage      186                   264
================================== ===================== =====================

The remaining north offset there comes from group means that the
global-route stage's balance then levels: the squash tag regions came
386.7 to 408.7 ps on the global routes, against a mean of 374.3 ps, while
on placement estimates they had been level. The tree stage's target rose
from 360.8 to 365.4 ps.

3 Run 19
========

3.1 Stages
----------

Run 19 is one ``make THREADS=14 SIGNOFF_FLAGS=--record signoff`` in a
fresh clone of commit 44bfd05 with ``build/`` linked to an empty folder,
started at 16:03 UTC. It ran alone on the machine, at 14 threads rather
than 8, to end within the session; the flow repeats at a fixed thread
count, so a run that repeats it uses 14. It ran through uninterrupted.
Synthesis, placement and the stitched database came out byte for byte
equal to run 18's.

============ ============ ==========================================================
Stage        Time (s)     Note
============ ============ ==========================================================
placement    310          equal to run 18's database
clock tree   2,321        27 nets split for slew; setup +18.3 ps, hold +10.0 ps
global route 3,280        setup +13.5 ps, hold +7.5 ps after repair
routing      2,521        0 router markers
ECO          1,850        setup -29.0 to +10.8 ps, hold -3.1 to +5.3 ps; 26 swaps
                          to SLVT, 10 hold buffers; first routing attempt stopped
                          on DRT-1231 at ``u_entry_array.entry_line[1654]_reg/SE``,
                          the second (that net taken up) was clean
final        197
views        500          one corner a session
============ ============ ==========================================================

The tree stage's balance ran as on run 18's placement in section 2 (four
rounds, 264 delay cells, target 365.4 ps). Its repair met setup with
18.3 ps to spare, against its 40 ps margin: the pointer gate's enable was
the worst endpoint, at -279.0 ps before repair (run 18: the search gate's
enable, -150.6 ps), because the sparse gates now take the clock from the
root net and see it about 170 ps earlier (50 ps against 221 ps at the
pointer gate). Global routing's balance added 127 delay cells in three
rounds and left the groups between 379.6 and 447.8 ps around a target of
408.1 ps (section 4).

3.2 Sign-off
------------

The make target's sign-off run, at commit 44bfd05, whose committed views
were run 18's:

.. code-block:: text

   FAIL  rebuilt      1 of 4 items passed, 3 s
   PASS  slack        45 of 45 items passed, 441 s
   PASS  clocks       16 of 16 items passed, 1404 s
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL hanover_lq (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

Rebuilt failed on the three Liberty models, which the new tree changed;
the LEF came out equal. Run 19's models (commit f7e39e4) and its
``runs/signoff.csv`` (b400074) were then committed, and the sign-off
command with ``--release`` ran from a fresh clone at b400074 whose
``build/`` was linked to run 19's:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  slack        45 of 45 items passed, 407 s
   PASS  clocks       16 of 16 items passed, 1490 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS hanover_lq: 30 passed; not applicable: frozen, antenna, levels, faults

This sign-off stands on a build that the make command made at commit
44bfd05; the commits up to b400074 change no flow input, only the
committed views, the record and the picture.

=============================== ============================ ============================
Figure                          Run 18                       Run 19
=============================== ============================ ============================
setup, func, SS                 +11.3 ps                     +10.8 ps
setup, shift, SS                +550.4 ps                    +569.2 ps
hold, FF                        +5.2 ps                      +5.3 ps
port register skew, SS          36.4 ps (limit 55.6 ps)      30.9 ps
clock pin slew at TT            30.4 ps                      29.4 ps
IR drop VSS                     2.09%                        2.09% (limit 2.4%)
power at the power virus, TT    76.3 mW                      76.4 mW
clock power at the virus, TT    \-                           9.8 mW
=============================== ============================ ============================

3.3 Own checks
--------------

From the make target's run, on run 19's final database:

.. code-block:: text

   scan_shift: PASS, 16 chains, 8271 flops
   reset-sim: PASS (32 s)
   FIGURE slvt_logic_pct                  1.88  PASS  (1526 of 81054 logic cells, at most 25%)
   FIGURE utilization_pct                50.44  PASS  (cells and macros over the core, 46% at the start, at most 60%)
   FIGURE core_clk_north_ss_offset_ps            31.1  FAIL  (at most 30 ps)
   FIGURE core_clk_west_ss_offset_ps             20.4  PASS  (at most 30 ps)
   FIGURE core_clk_north_ff_offset_ps            28.0  PASS  (at most 30 ps)
   FIGURE core_clk_west_ff_offset_ps             18.6  PASS  (at most 30 ps)
   FIGURE core_clk_sram_ss_lateness_ps            0.0  PASS  (at most 20 ps)
   FIGURE core_clk_sram_ff_lateness_ps            0.0  PASS  (at most 20 ps)
   measure-clocks FAILED

.. code-block:: text

   FIGURE idle_power_ratio_pct             5.99  PASS  (at most 15%)
   FIGURE ir_drop_vdd_pct  1.950  PASS  (13.65 mV of 0.700 V, at most 2.4%)
   FIGURE ir_drop_vss_pct  2.094  PASS  (14.66 mV of 0.700 V, at most 2.4%)
   check_model: PASS 18 figures within 2.0 ps      (SS, TT and FF)
   check_model: FAIL 1 of 18 figures differ by more than 2.0 ps   (the model with a wrong arc, as it must)
   signoff: 2 failed

The two failures of the make target are sign-off's rebuilt check and the
north port registers of measure-clocks. Idle power is 1.64 mW against
27.3 mW sustained at TT. The make command ran from 16:03 to 20:08 UTC,
4 h 5 min.

The north port registers moved from 37.2 to 31.1 ps from the mean at SS
and the west ones from 28.7 to 20.4 ps, but the north budget is still
missed, by 1.1 ps. The latest north registers are now the squash tag
copies of groups 4 and 7 below region 0 of the squash tag gate, at
426.3 ps against a mean of 395.2 ps; inside each regional group the
registers lie within a few ps of each other. Section 4 gives the cause.

Hold buffers: 4,638 after the tree, 5,550 after global routing, 10 from
the ECO, 5,560 in the final database, and 391 clock delay cells (run 18:
4,683, 5,187, 34, 5,221 and 248).

4 Global routing's balance on M2 and M3
=======================================

Global routing's balance (``flow/clock_balance.tcl``) routed each round's
changed nets with the incremental global router. In run 19 the region
of the squash tag gate that set the target, and received no delay cell,
moved from 408.1 to 441.1 ps after the first round, and the pointer
gate's regions rose by about 30 ps in a round that gave them none. On
run 19's ``grt.odb`` the sparse gates' nets to their regions carried
106.6 and 110.6 um of their 254 and 290 um on M2 and M3, and
``clk_branch_1`` 96.9 of 148.8 um, while the clock layers are M4 to M7
and an unchanged clock net carries 16 to 19 um there, its pin access.
Routed again in full on that database, the three nets came to 6.8, 8.0
and 16.0 um on M2 and M3, and the sparse regions' arrivals fell by 19 to
33 ps. The incremental router evidently does not hold the changed clock
nets to the clock layers; this was read from the guides, not from the
router's source.

Two changes follow, both in ``flow/clock_balance.tcl`` after run 19:

- On global routes, each round routes the design again in full instead
  of incrementally.
- The delay cells that every region of a sparse gate needs go in front of
  the gate, not in front of each region, so that the gate, which takes
  the clock early from the root net, gets the time back for its enable.

The first was judged on run 19's clock-tree database with the whole
global-route stage (balance and repairs), measured on global-route
parasitics at the stage's end:

================================== ======================= =======================
Figure                             Run 19's stage          full route each round
================================== ======================= =======================
north port registers, SS           41.7 ps                 17.0 ps
north port registers, FF           35.3 ps                 17.2 ps
west port registers, SS            16.3 ps                 22.5 ps
SRAM clock lateness, SS and FF     0.0 and 0.0 ps          5.4 and 6.1 ps
balance, last round                379.6 to 447.8 ps       376.7 to 424.7 ps
setup after repair                 +13.5 ps                -1.7 ps (pointer gate's
                                                           enable)
hold after repair                  +7.5 ps                 +10.0 ps
================================== ======================= =======================

The second was judged only at the tree stage's balance and a global route
on run 18's placement (section 2's procedure): the pointer gate's clock
came at 168 ps instead of 56 ps at SS, its enable's slack before repair
went from -292.7 to -192.2 ps and the squash tag gate's from -20.2 to
+36.3 ps, and the tree stage placed 228 delay cells instead of 264. The
two changes have not been run together through a whole flow.
