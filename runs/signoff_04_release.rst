.. ===========================================================================
.. signoff_04_release.rst  Runs 14 to 16, release 1.0 and the SRAM clock aim
.. ===========================================================================

====================================================
Runs 14 to 16: release 1.0 and the SRAM clock aim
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
