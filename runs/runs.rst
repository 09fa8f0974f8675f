.. ===========================================================================
.. runs.rst  Table of Hanover-LQ flow runs
.. ===========================================================================

=====================
Hanover-LQ flow runs
=====================

1 Runs
======

Each run below reached the stage given, at SS with the functional SDC and
5% OCV. Hold, global-route overflow and DRC are not judged before the clock
tree and routing, so those columns stay empty until then. Hold is at FF. Area is the placed
standard-cell and macro area. The records give the causes and fixes.

======= ================================ ========= =========== ============== ====== ======== ===== ============ ==================================
Run     Netlist                          Stage     WNS (ps)    TNS (ps)       Hold   Overflow DRC   Area (um2)   Record
======= ================================ ========= =========== ============== ====== ======== ===== ============ ==================================
1       77,016 cells                     placement -1081.0     -3,253,215     \-     \-       \-    13,215       ``place_01_first_netlist.rst``
2a      83,596 cells                     placement -597.6      -2,387,976     \-     \-       \-    13,816       ``place_02_timing_driven_steps.rst``
2b      83,596 cells                     placement -653.7      -2,273,966     \-     \-       \-    13,851       ``place_02_timing_driven_steps.rst``
3       83,596 cells                     grid      \-          \-             \-     \-       \-    \-           ``place_03_supply_pins.rst``
4a      89,553 cells                     placement -616.2      -586,410       \-     \-       \-    14,246       ``place_04_synthesis_buffers.rst``
4b      89,553 cells                     placement -449.8      -546,023       \-     \-       \-    14,067       ``place_04_synthesis_buffers.rst``
5       66,043 cells, 64 entries         placement -508.9      -357,830       \-     \-       \-    10,742       ``place_05_64_entries.rst``
6       71,965 cells, RTL timing changes placement +16.2       0              \-     \-       \-    11,389       ``place_06_rtl_timing.rst``
7       71,953 cells, 46% outline        sign-off  -99.1       -12,340        -2.7   0        0     11,114       ``signoff_01_first_full_run.rst``
8       69,835 cells, frozen RTL         sign-off  -62.8       -1,599         +0.5   0        0     10,690       ``signoff_02_frozen_rtl.rst``
9       69,835 cells, frozen RTL         final     -24.0       -110           -2.0   0        0     \-           ``signoff_03_balanced_clock.rst``
12      69,835 cells, frozen RTL         sign-off  +10.8       0              +0.1   0        0     10,646       ``signoff_03_balanced_clock.rst``
14      69,835 cells, frozen RTL         sign-off  +10.8       0              +0.1   0        0     10,646       ``signoff_04_release.rst``
16      69,835 cells, frozen RTL         routing   \-          \-             \-     0        0     \-           ``signoff_04_release.rst``
18      69,835 cells, frozen RTL         sign-off  +11.3       0              +5.2   0        0     10,640       ``signoff_04_release.rst``
19      69,835 cells, frozen RTL         sign-off  +10.8       0              +5.3   0        0     10,677       ``signoff_05_regional_clock.rst``
20      69,835 cells, frozen RTL         sign-off  +10.4       0              +4.2   0        0     10,714       ``signoff_06_full_route_balance.rst``
21      69,835 cells, frozen RTL         sign-off  +10.4       0              +4.2   0        0     10,714       ``signoff_06_full_route_balance.rst``
22      70,404 cells, reset mend         sign-off  +9.3        0              +5.0   0        0     11,318       ``signoff_07_register_reset.rst``
23      70,404 cells, reset mend         sign-off  -10.5       -10            -5.8   0        0     11,157       ``signoff_08_centre_trunk.rst``
24      70,404 cells, reset mend         sign-off  +8.1        0              +4.9   0        0     11,211       ``signoff_09_port_clock_trim.rst``
25      70,404 cells, reset mend         sign-off  +8.1        0              +4.9   0        0     11,211       ``signoff_10_closing_run.rst``
======= ================================ ========= =========== ============== ====== ======== ===== ============ ==================================

Runs 1 to 4 are at 96 entries, runs 5 to 7 at 64. Run 6 is the RTL of
commit f1df3ad with the placement script of commit a4afe2b. Run 7 is the
same RTL through every stage and the whole sign-off run, with the scripts of
commit 883a0b7. Run 8 is the frozen RTL of commit b8a6644 from a clean clone
by ``make signoff``, resumed at later commits after its stops, with the
scripts of commit f500e19 and the ECO off. Run 9 is the drawn clock trunk
without the ECO (commit 6eabb6b), whose sign-off could not read the final
netlist, so its figures are the final stage's. Runs 10, 11 and 13 were
stopped by hand before routing. Run 12 is commit 924cc7d from a clean
clone, resumed at its ECO stage at commit 491a221, and ended in SIGNOFF
PASS. Run 14 is commit 0d8d089 from a clean clone in one uninterrupted
make command: it repeated run 12 byte for byte and is release 1.0. Run 15
was stopped by hand at its clock tree stage. Run 16 (commit 0518886)
reached routing; its ECO stage stopped on the router's DRT-1231 and the
run ended with the machine, so it has no sign-off figures. Run 17 (commit
5afb45b) was stopped by hand in detailed routing. Run 18 is commit 83029a9
from a clean clone, restarted once at the same commit; its own figures are
in section 5 of its record. Run 19 is commit 44bfd05 (the sparse clock
groups split by region) from a clean clone in one uninterrupted make
command at 14 threads; its sign-off failed on rebuilt alone, because the
committed views were run 18's, and its own figures are in section 3 of
its record. Run 20 is commit bf4cc86 (full global routes in the balance,
shared delay cells in front of the sparse gates) from a clean clone in
one uninterrupted make command at 14 threads; its sign-off failed rebuilt
alone, for the same reason, and its scan shift failed on the script of
its commit (section 4 of its record). Run 21 is commit 536c6b8 (run 20's
views and figures committed, no flow change) from a clean clone in one
uninterrupted make command at 14 threads: it repeated run 20 and ended in
SIGNOFF PASS with every own check passing (section 7 of the same record).
Run 22 is commit e080314 (the register-bank reset mend) from a clean
clone at 14 threads, stopped by its ECO verdict and resumed from the ECO
stage at commit c77b110; its sign-off failed on slew, clock pin slew and
rebuilt, and its own clock figures missed three budgets.
Run 23 is commit 84f01df (the trunk's centre buffer, the cfg_clk balance,
far registers' own leaf buffers and the ECO's slew buffers) from a clean
clone in one uninterrupted make command at 14 threads with ``--record``;
its final netlist named one instance and one net alike, which failed every
check that reads it, and the sparse squash gate's regions came out late
once extracted, which failed setup and hold at one endpoint each and the
port skew.
Run 24 is the tree of commit 8bdb27f (sparse gates on their nearest
branch) built at 14 threads up to routing from stage inputs equal to
those of commit 8a67fb6, and resumed at the ECO stage at 8a67fb6 (the
port registers' clock trimmed by threshold-voltage swaps); its sign-off
failed only on the committed run-20 models and on pending rows with
nothing left under them, and every own check passed.
Run 25 is commit 498efc4 (run 24's views and figures committed, the
pending list empty, no flow change) from a clean clone in one
uninterrupted make command at 14 threads: it repeated run 24 and ended in
SIGNOFF PASS with 30 checks and every own check passing.
For runs 7 and 8 the WNS, TNS and hold are sign-off's (extracted, SS and
FF), the overflow is global routing's, DRC counts the router's markers and
the deck's judged markers, and the area is the standard-cell area at
sign-off.

2 RTL freeze
============

The RTL is frozen at commit b8a6644, which is the RTL of run 7 with the reset
of the LQ-id decode that run 7's gate-level simulation called for. The
outline is frozen with it: a core of 195.21 x 121.77 um and a die of
199.53 x 126.09 um, on which the frozen RTL's synthesis (69,835 cells) starts
at 45.7% with scan flops and taps. Later RTL changes need a reason from a report, a review
or a failing test. Commit e080314 is the one change since, for the failing
``+test=core_reset`` case of a read and a write taken at one edge with
their responses held through ``core_rst_n``; it keeps the outline.

3 Hold buffers by stage
=======================

The table below counts the cells named ``hold*`` in each stage's database,
which are the buffers of the resizer's hold repair, and the clock delay
cells of the latency balance. The ECO column counts the buffers that the
ECO stage added.

=== ========== ============== =========== ===== =========== ========================================
Run Clock tree Global routing ECO         Final Delay cells Note
=== ========== ============== =========== ===== =========== ========================================
7   5,316      6,938          298 (trial) 6,938 \-          ECO trial not in the final database
8   5,516      5,988          \-          5,988 \-          ECO off
9   4,737      5,303          \-          5,303 197         ECO off, sign-off stopped on names
12  4,718      5,297          4           5,301 269         ECO on, SIGNOFF PASS
14  4,718      5,297          4           5,301 269         run 12 repeated, release 1.0
18  4,683      5,187          34          5,221 248         ECO margin 5 ps, SRAM clock aim
19  4,638      5,550          10          5,560 391         regional clock groups
20  4,548      6,041          13          6,054 367         full global routes in the balance
21  4,548      6,041          13          6,054 367         run 20 repeated, SIGNOFF PASS
22  5,738      9,015          133         9,148 462         remapped netlist, clock groups 59 ps apart
23  5,631      6,696          310         7,006 503         centre trunk buffer, squash regions late
24  5,875      7,301          415         7,716 621         sparse gates on a branch, ECO clock trim
25  5,875      7,301          415         7,716 621         run 24 repeated, SIGNOFF PASS
=== ========== ============== =========== ===== =========== ========================================

The clock tree stages of runs 7 and 8 logged 56 and 2,792 inserted hold
buffers (RSZ-0032), but their databases hold 5,316 and 5,516 cells named
``hold*``, so the two logs do not compare the stages. In run 8's final
database the hold buffers drive 2,254 scan inputs (shift paths between
neighbours of a chain), 794 flop data pins, 360 register-file inputs and
the logic in front of them. Before repair, run 9's tree had 2,334 hold
endpoints within the 10 ps margin: 1,515 scan inputs, 677 data pins and 141
register-file inputs. The data pins below -20 ps are the port registers of
the allocation, load and snoop inputs (``slot_pc``, ``slot_op``, ``line``,
``complete_va``, ``snoop_line_q``), whose 0 ps minimum input delay counts
from the mean clock arrival. In run 8 those registers were clocked up to
50 ps before the mean, which met their hold without buffers and cost setup.
The balanced tree of run 9 removed about 700 hold buffers, and the rest
follows from the specification's 0 ps minimum input delay and from the
scan order by location, which was not changed.
