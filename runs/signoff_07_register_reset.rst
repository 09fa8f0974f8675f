.. ===========================================================================
.. signoff_07_register_reset.rst  Run 22, the register-bank reset mend
.. ===========================================================================

=====================================================
Run 22: the register-bank reset mend on the outline
=====================================================

1 What ran
==========

Commit e080314 changes one line of ``rtl/lq_axi.sv``: a write that the
AXI front end holds is handed to the register bank once the read before it
has finished its handshake, without waiting for the master to accept the
read response. Before it, a read and a write taken at one edge left the
write held until RREADY, ``reg_quiet`` waited for the write, and a
``core_rst_n`` pulse that ended before RREADY never reset the register
bank (``+test=core_reset`` shows it on the earlier RTL: CTRL reads 1 and
STALE_COUNT 60 where 3 and 50 are due, for every response delay from 10
to 60 ``cfg_clk`` cycles).

Run 22 is a fresh clone of e080314 with ``build/`` linked to an empty
folder, built by ``make THREADS=14 SIGNOFF_FLAGS=--record signoff`` from
16:55 UTC. It stopped at 19:20 UTC in the ECO's routing session (section
3), was resumed at commit c77b110 at 19:54 UTC, which redid the ECO stage
alone, and ended at 20:54 UTC (1 h 0 min for the resumed part). The outline, floorplan, grid and flow
settings are those of run 20.

============ ============ ==========================================================
Stage        Time (s)     Note
============ ============ ==========================================================
synthesis    68           70,404 cells (69,835 for the RTL before the mend on this
                          machine): the one-line change remapped the whole netlist
placement    217          setup +2.5 ps (run 20: +14.0 ps)
clock tree   2,318        setup -157.3 to +21.1 ps, hold -64.7 to +3.5 ps by repair
global route 3,072        overflow 0; setup +0.9 ps, hold -2.9 ps after repair;
                          7 slew violations left
routing      1,462        0 router markers
ECO          1,287        setup -70.4 to +10.0 ps, hold -4.6 to +5.0 ps; 119 swaps
                          to SLVT, 133 hold buffers; one routing attempt
final, views 540
============ ============ ==========================================================

2 The clock tree
================

Both balances ended far wider than in run 20. The tree stage's balance
aimed at 406.1 ps (run 20: 365.4 ps), and global routing's at 472.7 ps
(406.7 ps):

.. code-block:: text

   grt: round  1  target  472.7  groups  397.3 to  472.7  SRAM lateness   3.6  delay cells added  76
   grt: round  2  target  472.7  groups  396.9 to  482.8  SRAM lateness -16.8  delay cells added  55
   grt: round  3  target  472.7  groups  421.4 to  514.5  SRAM lateness   0.3  delay cells added   9
   grt: round  4  target  472.7  groups  473.3 to  532.2  SRAM lateness  16.7  delay cells added   0

In round 4 every group came 50 ps later than in round 3 after only nine
delay cells, so the full route of round 3 slowed a net that all groups
share. The trunk's root net ``clk_trunk``, one BUFx12 at the top edge
driving six branch buffers over the core, is the candidate: at the end of
the stage ``clk_branch_buf_3/A`` and ``clk_branch_buf_0/A`` showed 397.6
and 384.7 ps of slew at SS, and after routing 343.3 and 330.7 ps, over the
library's 320 ps. In the final DEF the trunk's 367 um of wire run 33.1 um
on M2 and 59.0 um on M3, although the clock nets are given M4 to M7, and
42.9, 167.1 and 64.8 um on M4, M5 and M6. The balance stops when no group
is early, so the groups stayed 59 ps apart.

Wire length rose from 774,742 um (run 20) to 983,980 um and cell area from
10,714 to 11,318 um2 on the remapped netlist, and the global-route stage
repaired 2,097 hold endpoints from -50.0 ps. The final database holds
9,015 ``hold*`` cells and 133 ECO hold buffers (run 20: 6,054 in all) and
462 clock delay cells (367).

3 The ECO verdict
=================

The first ECO routing session failed the stage:

.. code-block:: text

   eco: before setup_wns -70.4 setup_tns -799.3 setup_ends 67 hold_wns -4.6 hold_tns -37.1 hold_ends 24 ...
   eco: after setup_wns 10.0 setup_tns 0.0 setup_ends 0 hold_wns -11.8 hold_tns -541.8 hold_ends 113 ...
   Error: eco_route.tcl, 155 eco: worse than its input in hold_wns hold_tns hold_ends (see eco.rpt)

The SDC counts the port delays from the mean clock arrival at the moment it
is read. The repair session reads it after the extracted SPEF, but the
routing session read it before any parasitics, so its figures after the
ECO counted the input ports from a mean without wires. The 113 endpoints
were load-port and scan-input registers. The routed database before the
ECO, timed with the SDC read first, shows the same -11.9 ps on 137
endpoints, and the ECO's database with the SDC read after the SPEF gives
setup +10.0 ps, hold +5.0 ps and no failing endpoint. Commit c77b110 reads
the constraints in both sessions through one procedure after the SPEF,
and the resumed stage passed with those figures. Runs 19 to 21 passed the
same verdict because their margins were larger.

4 Sign-off
==========

At commit c77b110, whose committed views are run 20's:

.. code-block:: text

   FAIL  rebuilt      1 of 4 items passed, 1 s
   FAIL  electrical   7 of 13 items passed, 215 s
           fail slew/func/SS: 7 pins over; worst place22415/A 0.3833 ns (at most 0.32), place22414/A 0.3832 ns (at most 0.32)
           fail slew/func/FF: 1 pins over; worst clk_branch_buf_3/A 0.3291 ns (at most 0.32)
   PASS  slack        45 of 45 items passed, 217 s
   FAIL  clocks       14 of 16 items passed, 783 s
           fail slew/func/TT: 88.487 ps (at most 60), u_entry_array.entry_line[2410]_reg/CLK; 1 of 8275 pins over
   SIGNOFF FAIL hanover_lq (not signed off): 26 passed; failed: clocks, electrical, rebuilt; ...

With run 22's misses listed in ``signoff/pending`` (commit 8f373bf), the
sign-off command on run 22's build from a fresh clone gave:

.. code-block:: text

   OPEN  rebuilt      1 of 4 items passed, 1 s
   OPEN  electrical   7 of 13 items passed, 214 s
   OPEN  clocks       14 of 16 items passed, 768 s
   FAIL  record       22 of 26 items passed, 0 s
           fail cell_area_um2: 11318, recorded as 10714 (within 214)
           fail excepted_endpoints: 1150, recorded as 1148 (within 0.02)
           fail power_mw: 82.088, recorded as 76.755 (within 1.54)
           fail wire_length_um: 9.8398e+05, recorded as 7.7474e+05 (within 1.55e+04)
   SIGNOFF FAIL hanover_lq (not signed off): 26 passed; failed: record; open: clocks, electrical, rebuilt; ...

The record row was then added to the pending list as well.

Five of the seven slew pins are the loads of ``net22417``, which a
placement repair buffer (BUFx3 at x = 54 um) drives to eight sinks up to
118 um away; the other two are the trunk's branch buffers. Neither the
repairs after global routing nor the ECO left them under the limit, and the
ECO does not repair slew. Rebuilt failed because the committed Liberty
models are run 20's, for the RTL before the mend.

=============================== ============================ ============================
Figure                          Run 20                       Run 22
=============================== ============================ ============================
setup, func, SS                 +10.4 ps                     +9.3 ps
hold, func, FF                  +4.9 ps                      +5.0 ps
output hold, FF                 +4.2 ps                      +32.9 ps
port register skew, SS          24.3 ps (limit 55.6 ps)      42.2 ps
port register skew, FF          27.7 ps                      34.1 ps
clock pin slew at TT            27.3 ps                      88.5 ps (**fail**, 60 ps)
max slew, SS                    met                          383.3 ps (**fail**, 320 ps)
IR drop VDD, VSS                1.96%, 2.11%                 1.97%, 2.18% (limit 2.4%)
power at the power virus, TT    76.8 mW                      82.1 mW
standard-cell area              10,714 um2                   11,318 um2
=============================== ============================ ============================

5 Own checks
============

.. code-block:: text

   scan_shift: PASS, 16 chains, 8271 flops
   reset-sim: PASS (14 s)
   FIGURE slvt_logic_pct                  3.32  PASS  (2896 of 87294 logic cells, at most 25%)
   FIGURE utilization_pct                53.13  PASS  (cells and macros over the core, 46% at the start, at most 60%)
   FIGURE core_clk_north_ss_offset_ps            29.4  PASS  (at most 30 ps)
   FIGURE core_clk_west_ss_offset_ps             42.5  FAIL  (at most 30 ps)
   FIGURE cfg_clk_south_ss_offset_ps             46.4  FAIL  (at most 30 ps)
   FIGURE core_clk_north_ff_offset_ps            24.3  PASS  (at most 30 ps)
   FIGURE core_clk_west_ff_offset_ps             24.5  PASS  (at most 30 ps)
   FIGURE cfg_clk_south_ff_offset_ps             33.6  FAIL  (at most 30 ps)
   FIGURE core_clk_sram_ss_lateness_ps           33.5  FAIL  (at most 20 ps)
   FIGURE core_clk_sram_ff_lateness_ps           22.7  FAIL  (at most 20 ps)
   FIGURE tt_idle_power_ratio_pct              6.34  TT information, not judged
   FIGURE ss_idle_cell_power_mw              2.3127  SS
   FIGURE ss_workload_cell_power_mw         25.3062  SS
   FIGURE ss_idle_leakage_share_pct           36.05  SS
   FIGURE ss_idle_power_ratio_pct              9.14  PASS  (at most 15% at SS)
   FIGURE ir_drop_vdd_pct  1.974  PASS  (13.82 mV of 0.700 V, at most 2.4%)
   FIGURE ir_drop_vss_pct  2.183  PASS  (15.28 mV of 0.700 V, at most 2.4%)
   check_model: PASS 18 figures within 2.0 ps
   check_model: FAIL 1 of 18 figures differ by more than 2.0 ps   (the model with a wrong arc, as it must)
   signoff: 2 failed

The idle power ratio is judged at SS for the first time (commit 358d47c):
9.14%, with leakage 36% of the idle figure at SS against 5% at TT. The
reset simulation ran with the 24-cycle ``core_rst_n`` pulse of commit
3862d2f. Insertion delay at SS is about 500 ps at the port registers
(run 20: about 400 ps).

6 What follows
==============

Run 22's views and figures are not committed: its layout fails sign-off,
and the next layout of this RTL replaces them. The flow must hold on a
netlist other than the one it was tuned on:

- The trunk's root net needs a route that stays on the clock layers, or a
  driver and buffering that keep its slew and delay from moving with the
  router. A global route of run 22's ``grt.odb`` (no layer
  adjustment, one session) gave the trunk 34 guide boxes on M2 and 24 on
  M3 against 8 on M1, where a branch net has as many on M2 and M3 as on
  M1 (its pin stacks), so the global router itself does not hold the
  trunk to the clock layers. The longest of those guides is the trunk's
  vertical run on M3 from the root buffer at the top edge (x = 100 um)
  down to the northern branch row (y = 89.5 to 123.1 um); the others are
  short M2 pieces along that row. In the same route 282 of the 2,016
  clock nets have more than four M2 and M3 guides beyond their pin stacks,
  among them non-leaf nets (``clk_branch_4``, a partition clock's first
  level), so the clock layer range of ``flow/setup.tcl`` does not hold the
  clock nets in this global router. Why was not traced.
- The balance's target is fixed at round 1 and it only adds delay, so a
  round that slows every group leaves them spread.
- The stages after placement must leave no slew violation, or the ECO must
  repair the ones left.

7 What was not checked
======================

- The global-route guides of ``clk_trunk`` in each balance round.
- Why the placement gives 27% more wire on the remapped netlist.
- The cause of the 88.5 ps clock slew at ``entry_line[2410]_reg/CLK``.
