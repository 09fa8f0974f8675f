.. ===========================================================================
.. signoff_04_release.rst  Runs 14 to 18, release 1.0 and the SRAM clock aim
.. ===========================================================================

====================================================
Runs 14 to 18: release 1.0 and the SRAM clock aim
====================================================

1 Runs
======

Each run below started as one ``make THREADS=8 SIGNOFF_FLAGS=--record
signoff`` in a fresh clone with ``build/`` linked to an empty folder, at the
commit given. Runs 14 and 16 ran side by side on the 15 cores.

======= ======== =========================================================================
Run     Commit   Outcome
======= ======== =========================================================================
14      0d8d089  ran through uninterrupted in 3 h 14 min: SIGNOFF PASS, 29 checks; the
                 own checks then failed once (SRAM clock lateness 20.6 ps at SS). The
                 sign-off command with ``--release`` on its database gave SIGNOFF PASS,
                 30 checks. Release 1.0 (tag ``v1.0``)
15      42cb45a  stopped by hand in the clock tree stage: the new SRAM aim took SRAM
                 clock pins as launching registers (section 3.2)
16      0518886  ran through routing; the ECO stage stopped twice, on DRT-1231 and on a
                 fault of its retry, and the same make command was given again in the
                 clone at a169e8d and at 5afb45b (section 4)
17      5afb45b  stopped by hand in detailed routing, to leave the cores to run 18
                 (section 5)
18      83029a9  restarted once at the same commit after a stop by mistake in global
                 routing; ran through its ECO (two routing attempts), SIGNOFF FAIL on
                 rebuilt alone (the committed views were the release's); with its views
                 and record committed, ``--release`` at 0b31bc2 (section 5)
======= ======== =========================================================================

2 Run 14, the release run
=========================

2.1 Reproduction of run 12
--------------------------

Commit 0d8d089 has run 12's flow: the stages up to routing of commit
924cc7d and the ECO script of commit 491a221, at which run 12 was resumed.
At eight threads run 14 repeated run 12 stage for stage. The synthesis
netlist, the scan, grid and clock tree databases are byte for byte equal to
run 12's, the ECO report is the same line for line, and the four committed
views (LEF and Liberty at SS, TT and FF) came out equal to the bytes, as
did ``runs/signoff.csv`` and the IR picture. The figures of run 12's record
(``signoff_03_balanced_clock.rst``, sections 4 to 6) therefore stand for
run 14 unchanged.

================ ============ ==========================================
Stage            Time         Notes
================ ============ ==========================================
synthesis        88 s         69,835 cells
place            264 s        +14.0 ps
cts              1,485 s      +25.2 ps, hold +9.2 ps
grt              1,911 s      +30.4 ps, hold +10.0 ps, no overflow
route            2,962 s      0 router markers, 15.5 GB
eco              1,529 s      -36.2 to +10.8 ps, hold -8.2 to +0.1 ps
final, GDS       224 s
views            523 s        six sessions, one corner and mode each
sign-off         about 1,000 s
own checks       about 1,150 s
================ ============ ==========================================

The run started at 04:38 and ended at 07:52 (3 h 14 min), with run 16
beside it from 05:16.

2.2 Sign-off
------------

These lines are the tool's own, from the make target's run.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  slack        45 of 45 items passed, 311 s
   PASS  gatesim      24 of 24 items passed, 466 s
   PASS  drc          3 of 3 items passed, 652 s
   PASS  ir           2 of 2 items passed, 699 s
   PASS  clocks       16 of 16 items passed, 992 s
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hanover_lq: 29 passed; not applicable: frozen, antenna, levels, faults, record

The sign-off command was then run on the same build with ``--release``
(its own output folder), which compares ``runs/signoff.csv`` as well:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS hanover_lq: 30 passed; not applicable: frozen, antenna, levels, faults

2.3 Own checks
--------------

Every own check passed except the SRAM clock lateness, with run 12's
figures: scan shift through 16 chains (8,271 flops), the four-state reset
simulation, SLVT 1.53% of logic cells, utilization 50.3%, idle power 6.16%
of the sustained run, IR 1.95% and 2.09%, north and west port registers
27.2 and 17.9 ps from the mean at SS, and the timing models within 2 ps of
flat timing on 18 figures per corner, with the planted wrong arc found.

.. code-block:: text

   FIGURE core_clk_sram_ss_lateness_ps           20.6  FAIL  (at most 20 ps)
   FIGURE core_clk_sram_ff_lateness_ps            5.1  PASS  (at most 20 ps)
   signoff: 1 failed

Release 1.0 is therefore signed off by the sign-off command, and misses
one budget of the specification that the project's own clock script
measures: one SRAM write clock 0.6 ps over its 20 ps.

3 The SRAM clock aim
====================

3.1 Cause
---------

On run 12's final database (extracted, SS) only one of the 24 SRAM clock
pins is over the budget: the write clock of bank 1's PC SRAM arrives at
403.9 ps, and the earliest of its 195 launching registers at 383.3 ps (mean
386.4 ps). The latency balance aimed every SRAM clock 10 ps ahead of the
target, the latest group's mean, whatever its launching registers did. This
pin's gate also took one delay cell more than its neighbours (head at 330.7
against 312 to 319 ps), and the write-side launching registers sit in groups
that the balance leaves up to its 8 ps tolerance below the target.

3.2 Fix
-------

The balance now aims each SRAM clock at 10 ps ahead of the target or at
5 ps after the earliest register that launches into its port, whichever is
earlier, and rounds its delay cells down (commit 42cb45a, specification,
clock gating section). On run 12's clock tree database the estimated worst
lateness went from 24.9 to 5.9 ps in three rounds.

Run 15 showed a fault of it at its clock tree stage: the SRAM clock pins are
timed as register clock pins too, so they stood among the launching
registers. The first round read a worst lateness of exactly 0.0 ps, and the
SRAM groups stayed up to 120 ps ahead of the 360.8 ps target, each aimed at
an early SRAM pin. Run 15 was stopped, and the SRAM pins were left out of the
register groups and the launchers (commit 0518886). Run 16's balance:

.. code-block:: text

   cts: round  1  target  360.8  groups  247.7 to  360.8  SRAM lateness -22.0  delay cells added  83
   cts: round  2  target  360.8  groups  261.8 to  371.3  SRAM lateness -11.8  delay cells added  90
   cts: round  3  target  360.8  groups  308.6 to  376.8  SRAM lateness   4.8  delay cells added  13
   cts: round  4  target  360.8  groups  335.1 to  376.8  SRAM lateness   5.3  delay cells added   0
   grt: round  1  target  412.7  groups  352.9 to  412.7  SRAM lateness   8.4  delay cells added  30
   grt: round  2  target  412.7  groups  357.8 to  416.7  SRAM lateness  -8.2  delay cells added  28
   grt: round  3  target  412.7  groups  377.1 to  427.9  SRAM lateness  11.6  delay cells added   3
   grt: round  4  target  412.7  groups  377.2 to  428.1  SRAM lateness  -5.4  delay cells added   1
   grt: round  5  target  412.7  groups  383.8 to  428.1  SRAM lateness  -5.4  delay cells added   0

4 Run 16
========

Run 16 ran the flow of commit 0518886 from a clean clone through routing
in one make command. Its stage figures, from the flow's reports:

================ ============ ==============================================
Stage            Time         Notes
================ ============ ==============================================
cts              1,340 s      +22.1 ps, hold +9.1 ps
grt              2,068 s      -61.4 ps before repair (run 14: -73.0 ps),
                              +29.4 ps and hold +9.7 ps after it
route            3,042 s      0 router markers
================ ============ ==============================================

The ECO stage read setup at -6.6 ps (4 endpoints) and hold at -5.1 ps
before it. Its first pass of threshold-voltage swaps took 19 cells to SLVT
and setup to +1.3 ps; hold buffers followed, one of them on the net of
``scan_out[15]``. The detailed route of the buffers' nets then stopped on
DRT-1231, a pin without an access point, at
``u_entry_array.entry_line[24]_reg/SE``, a pin of a net that the ECO had
not touched. It stopped at the same pin with the buffers padded by a site
on each side (commit a169e8d). At commit 5afb45b the ECO script took up
that net's wires (``net24143``, 44 pins) and ran the router again in the
same session; that second attempt showed 22,042 violations at 90% of its
first iteration when the machine was shut down, which ended the run. Its
build folder did not survive, so no later figure of run 16 exists.

The retry has since been moved out of the session (commit 83029a9): each
routing attempt of the ECO is a fresh OpenROAD session that reads the
repair session's database, and a DRT-1231 stop exits with code 3 so that
the make recipe records the named pins and starts the next attempt, which
first takes up those nets' wires.
5 Runs 17 and 18, the closing run
=================================

Runs 17 (commit 5afb45b, the ECO retry inside the session) and 18 (commit
83029a9, each routing attempt of the ECO in a fresh session) started from
clean clones two minutes apart on a new machine, whose 2.0 GHz cores took
about 1.7 times run 14's time for each stage. At 09:33 the make command of
run 18 was stopped by mistake, four minutes into its global routing, and
the same make command was given again in the clone at the same commit; the
stages before global routing were kept, since their inputs had not
changed. Run 17 was stopped by hand at 11:03 in detailed routing, to give
run 18 the cores: the first iteration of run 17's full detailed route
showed 22,026 violations at 80%, the figure that run 16's in-session retry
had shown, so that retry had been a second full detailed route, not an
incremental one.

5.1 Stages of run 18
--------------------

The stages up to routing repeat run 16 figure for figure (the clock tree
database is byte for byte that of run 17 as well).

================ ============ ==============================================
Stage            Time         Notes
================ ============ ==============================================
synthesis        145 s        69,835 cells
place            417 s        +14.0 ps
cts              2,410 s      +22.1 ps, hold +9.1 ps; 4,683 hold buffers,
                              186 delay cells
grt              3,718 s      -61.4 ps before repair, +29.4 ps and hold
                              +9.7 ps after it, no overflow; 5,187 hold
                              buffers, 248 delay cells
route            5,316 s      0 router markers, 15.3 GB
eco              3,633 s      extraction 120 s, repair 447 s, routing
                              attempts of 1,095 s and 1,971 s
final, GDS       369 s
================ ============ ==============================================

5.2 The ECO
-----------

.. code-block:: text

   Figure                             Before        After
   Setup WNS (ps)                       -6.6         11.3
   Setup TNS (ps)                       -9.5          0.0
   Setup failing endpoints                 4            0
   Hold WNS (ps)                        -5.1          4.9
   Hold TNS (ps)                        -6.4          0.0
   Hold failing endpoints                  4            0
   Router markers                          0            0
   Vt swaps to SL                         19
   Hold buffers                           34

The 19 swaps came in one pass, at the 10 ps aim. The 34 buffers hold every
endpoint that was under 5 ps, one of them on the net of ``scan_out[15]``.
The first routing attempt stopped on DRT-1231 at
``u_entry_array.entry_line[24]_reg/SE``, the pin of runs 16's stops, after
its pin access and most of its first iteration (58 to 68 violations, so
the route was incremental). The second attempt, a fresh session, took up
the wires of that pin's net (``net24143``) and routed clean: 110
violations after its first iteration, 39 at 90% of the second, 6 after it
and 0 after the third.

5.3 Sign-off of run 18
----------------------

These lines are the tool's own, from the make target's run at commit
83029a9, whose committed Liberty models were still release 1.0's:

.. code-block:: text

   FAIL  rebuilt      1 of 4 items passed, 4 s
         fail views/hanover_lq_ss.lib: 4815 entries differ from build/hanover_lq/views/hanover_lq_ss.lib:
         hanover_lq/axi_arready/timing/cell_rise/values (307.23517 against 300.21973), ...
   PASS  slack        45 of 45 items passed, 478 s
   PASS  gatesim      24 of 24 items passed, 558 s
   PASS  ir           2 of 2 items passed, 1160 s
   PASS  drc          3 of 3 items passed, 1167 s
   PASS  routing      6 of 6 items passed, 1338 s
   PASS  clocks       16 of 16 items passed, 1796 s
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL hanover_lq (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

The LEF came out equal to the byte; the three Liberty models differ, since
the clock tree and the ECO changed the port arcs by up to a few percent.
Sign-off's figures: setup +11.3 ps at SS (``u_core_reset_sync.second_stage_reg``
to the retire gate's enable), hold +5.2 ps at FF (a scan input), output
hold +12.3 ps at FF (``scan_out[15]``), port-register skew 36.4 ps at SS
against 55.6 ps, clock pin slew 30.4 ps at TT, IR drop 1.95% on VDD and
2.09% on VSS, 76.3 mW at the power virus (TT).

The three Liberty models and ``runs/signoff.csv`` of run 18 were then
committed (commits e2a2daf and 0b31bc2), and the sign-off command was run
with ``--release`` on run 18's build from a clean clone at commit 0b31bc2,
in an output folder of its own:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 4 s
   PASS  slack        45 of 45 items passed, 500 s
   PASS  clocks       16 of 16 items passed, 2021 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS hanover_lq: 30 passed; not applicable: frozen, antenna, levels, faults

This sign-off stands on a build that the make command made at commit
83029a9, restarted once; the commits after it change no flow input, only
the committed views, the record and the documents. A clean
``make signoff`` at commit 0b31bc2 or later has not been run.

5.4 Own checks of run 18
------------------------

From the make target's run, on run 18's final database:

.. code-block:: text

   scan_shift: PASS, 16 chains, 8271 flops
   reset-sim: PASS (45 s)
   FIGURE slvt_logic_pct                  1.68  PASS  (1351 of 80569 logic cells, at most 25%)
   FIGURE utilization_pct                50.28  PASS  (cells and macros over the core, 46% at the start, at most 60%)
   FIGURE core_clk_north_ss_offset_ps            37.2  FAIL  (at most 30 ps)
   FIGURE core_clk_west_ss_offset_ps             28.7  PASS  (at most 30 ps)
   FIGURE core_clk_north_ff_offset_ps            23.2  PASS  (at most 30 ps)
   FIGURE core_clk_west_ff_offset_ps             18.6  PASS  (at most 30 ps)
   FIGURE core_clk_sram_ss_lateness_ps            0.0  PASS  (at most 20 ps)
   FIGURE core_clk_sram_ff_lateness_ps            3.5  PASS  (at most 20 ps)
   measure-clocks FAILED

The SRAM aim closed the SRAM budget (20.6 ps in the release, 0.0 ps here),
and the north port registers at SS moved from 27.2 ps to 37.2 ps from
their mean, over the specification's 30 ps; sign-off's worst port register
is ``retire_resp_valid[2]_reg``, 408.2 ps against a mean of 371.8 ps. The
global-route balance left its groups between 383.8 and 428.1 ps around a
target of 412.7 ps, as in run 16; why the north port registers spread
further than in the release has not been traced. Run 18 is therefore not
released, and release 1.0 stays run 14.

.. code-block:: text

   FIGURE idle_power_ratio_pct             6.11  PASS  (at most 15%)
   FIGURE ir_drop_vdd_pct  1.950  PASS  (13.65 mV of 0.700 V, at most 2.4%)
   FIGURE ir_drop_vss_pct  2.091  PASS  (14.64 mV of 0.700 V, at most 2.4%)
   check_model: PASS 18 figures within 2.0 ps      (SS, TT and FF)
   check_model: FAIL 1 of 18 figures differ by more than 2.0 ps   (the model with a wrong arc, as it must)
   signoff: 2 failed

The two failures of the make target are sign-off's rebuilt check (section
5.3) and the north port registers of measure-clocks. Idle power is 1.67 mW
against 27.3 mW sustained at TT.
