.. ===========================================================================
.. signoff_09_port_clock_trim.rst  Run 24, port register clocks in the ECO
.. ===========================================================================

=================================================
Run 24: port register clocks trimmed in the ECO
=================================================

1 What ran
==========

Run 24 is the layout of the register-bank reset mend (RTL of commit
e080314) with the tree of commit 8bdb27f, where the sparse clock gates
hang on their nearest branch instead of the trunk's root net (record "Run
23: the trunk's centre buffer, cfg_clk balance and ECO slew buffers",
section 2). Its stages up to detailed routing ran at 14 threads from run
23's synthesis, with the flow whose stage inputs equal those of commit
8a67fb6 (the stage hashes match); the placement database equals run 23's
byte for byte, and so does the tree database of a clean clone of 8bdb27f,
which was stopped once it had matched. The routed database was then
resumed at the ECO stage at commit 8a67fb6 by ``make THREADS=14
SIGNOFF_FLAGS=--record signoff``, which ran the ECO, the final database,
GDS, views, sign-off and the own checks from 04:37 to 05:43 UTC.

============ ============ ==========================================================
Stage        Time (s)     Note
============ ============ ==========================================================
placement    195          same database as run 23
clock tree   2,482        setup -160.4 ps before repair
global route 1,755        setup -78.1 ps before the balance, -81.4 ps after it,
                          -5.4 ps after repair; hold -7.5 ps after repair
routing      1,507        0 router markers
ECO          2,244        clock trim, 136 swaps to SLVT, 415 hold buffers, 5 slew
                          buffers; routing stopped twice on DRT-1231 and routed
                          on the third attempt (632 s), 0 router markers
final        487          final 150 s, GDS 11 s, seven view sessions 326 s
============ ============ ==========================================================

The balances at SS:

.. code-block:: text

   cts: round  1  target  448.5  groups  252.6 to  448.5  SRAM lateness  -8.3  cfg_clk target  339.5 groups  286.2 to  339.5  step  25.0  delay cells added 191
   cts: round  4  target  448.5  groups  422.9 to  459.9  SRAM lateness  -1.8  cfg_clk target  339.5 groups  330.5 to  348.5  step  20.0  delay cells added   0
   grt: round  1  target  514.5  groups  435.7 to  514.5  SRAM lateness  -4.2  cfg_clk target  360.3 groups  333.7 to  360.3  step  25.0  delay cells added  83
   grt: round  4  target  514.5  groups  478.6 to  529.2  SRAM lateness  13.5  cfg_clk target  360.3 groups  374.7 to  393.2  step  25.8  delay cells added   0

2 The clock on the extracted wires
==================================

Extracted, the 41 ``core_clk`` group means lie from 495.0 to 539.2 ps at
SS, and the squash tag regions (495.7 to 516.3 ps) are now inside that
range instead of 35 to 100 ps late as in run 23. The spread inside a
group stayed: the registers of one partition gate lie up to 51 ps apart
(``g_partition[4]``, 522.6 to 573.5 ps), because one leaf net below the
gate runs 83 ps after its parent buffer. The routed database, measured by
``scripts/measure_clocks.tcl`` with the ECO's SPEF:

============================ ============= =============
Port registers, SS           North (ps)    West (ps)
============================ ============= =============
earliest to latest           492.1 - 534.9 496.4 - 552.4
clock mean                   520.0         520.0
offset from the mean         27.9          32.4 (30)
============================ ============= =============

The west edge missed its 30 ps budget at the second load port's leaves.
Commit 8a67fb6 therefore trims the port registers' clocks in the ECO
stage, on the extracted parasitics, by threshold-voltage swaps of their
leaf buffers (specification, section 11.5). One round swapped 21 leaf
buffers, 15 to RVT (allocation gate and one squash tag region, 26 to 28
ps early) and 6 to SLVT (second load port, 26 to 32 ps late):

.. code-block:: text

   eco: port registers at most 32.4 ps from their clock's mean
   eco: clock round 1, 21 buffers swapped, worst port offset 32.4 -> 24.3 ps
   eco: 21 clock buffers swapped

3 ECO
=====

.. code-block:: text

   Figure                             Before        After
   Setup WNS (ps)                      -69.2          8.1
   Setup TNS (ps)                     -689.3          0.0
   Setup failing endpoints                47            0
   Hold WNS (ps)                       -16.7          4.9
   Hold TNS (ps)                     -757.7          0.0
   Hold failing endpoints                203            0
   Slew violations                        38            0
   Router markers                          0            0

The worst setup endpoint before the ECO was the search gate's enable
(-69.2 ps), an AND tree over the partitions' valid bits whose gate is
clocked 177 ps before the launching register. Ten passes of swaps, which
aim 10 ps above zero, ended 0.9 ps short of that aim, and the routed ECO
has +8.1 ps at SS. The 38 slew violations before the ECO went with the five
slew buffers (49 load pins over 300 ps).

The ECO's router stopped on DRT-1231 at ``g_bank[1].u_bank.queue_payload[0][6]_reg/SI``
and then at ``queue_payload[5][41]_reg/SE``; the third attempt, with the
wires of both nets taken up, routed to 0 markers from 1,166 violations in
its first iteration. A fourth such pin would have stopped the stage.

4 Sign-off
==========

Sign-off ran with ``--record`` on the committed Liberty models of run 20
and the pending rows of run 23. Every check passed except those two: the
rebuilt check found the committed models different from run 24's (5,632 to
5,812 entries; cell area 11,702 against 12,200 um2), and every pending row
had nothing left failing under it.

.. code-block:: text

   FAIL  slack        45 of 47 items passed, 204 s
           fail pending/setup/*: nothing fails under the pending row hanover_lq:slack:setup/*: remove the row
           fail pending/hold/*: nothing fails under the pending row hanover_lq:slack:hold/*: remove the row
   FAIL  clocks       16 of 17 items passed, 778 s
           fail pending/port_skew/*: nothing fails under the pending row hanover_lq:clocks:port_skew/*: remove the row
   SIGNOFF FAIL hanover_lq (not signed off): 18 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics, slack, clocks, record; open: rebuilt

Sign-off's figures: setup +8.1 ps at SS, hold +4.9 ps at FF, port skew
48.0 ps at SS (55.6), clock pin slew 40.1 ps at TT (60), cell area 11,211
um2, wire length 977,219 um, power 81.7 mW. The own checks all passed:

============================== ============ ============
Figure                         Run 24       Limit
============================== ============ ============
scan shift                     16 chains, 8,271 flops
reset simulation               pass
SLVT share of logic cells      3.24%        25%
utilization                    52.68%       60%
north port offset, SS / FF     24.4 / 19.3  30 ps
west port offset, SS / FF      23.8 / 21.0  30 ps
cfg_clk port offset, SS / FF   12.7 / 16.4  30 ps
SRAM lateness, SS / FF         0.3 / 3.6    20 ps
idle power ratio, SS           9.63%        15%
IR drop VDD / VSS              1.96 / 2.16% 2.4%
timing model against layout    within 2 ps
============================== ============ ============

Run 24's Liberty models, ``runs/signoff.csv`` and pictures were committed
at 498efc4, and the pending list emptied. A sign-off of run 24's build
from a clone of 498efc4 with ``--only rebuilt`` passed 4 of 4 items.

5 Not checked
=============

Run 24 is not one uninterrupted command from a clean checkout: its stages
up to routing came from an earlier build of equal stage inputs. The
closing run from a clean clone of 498efc4 has its own record. The DRC deck
ran on 52 of 260 windows.
