.. ===========================================================================
.. signoff_10_closing_run.rst  Run 25, the closing run of the reset mend
.. ===========================================================================

=================================================
Run 25: the register-bank reset mend signed off
=================================================

1 What ran
==========

Run 25 is one ``make THREADS=14 signoff`` (without ``--record``, so the
record check compares) in a fresh clone of commit 498efc4 with ``build/``
linked to an empty folder, started at 05:44 UTC and ended at 08:52 UTC
(3 h 9 min), uninterrupted. Commit 498efc4 holds run 24's Liberty models,
``runs/signoff.csv`` and pictures, and an empty pending list; no flow input
differs from 8a67fb6, the flow of run 24 (record "Run 24: port register
clocks trimmed in the ECO").

============ ============ ==========================================================
Stage        Time (s)     Note
============ ============ ==========================================================
synthesis    78
placement    392          floorplan 9, scan swap 7, grid 58, placement 218, stitch
                          31 s; placement database equal to run 24's
clock tree   2,830        report and log equal to run 24's
global route 2,291        report and log equal to run 24's
routing      1,468        0 router markers, log equal to run 24's
ECO          2,078        report and eco lines equal to run 24's; DRT-1231 at
                          the same two pins, routed on the third attempt
final        466          final 148 s, GDS 11 s, seven view sessions 307 s
============ ============ ==========================================================

The tree stage took longer than run 24's while a CI run from a fresh clone
shared the machine (05:53 to 06:01 UTC), and global routing was slower
with the machine otherwise idle; the thread count was 14 throughout.

2 Against run 24
================

Synthesis, placement and the stitched database came out byte for byte
equal to run 24's. The clock tree, global-route and routed databases
differ from run 24's in a few bytes (58 in the tree database), as in run
21, while every instance's name, master, location, orientation and status
and every net's pins in the tree database are equal, and the stage logs
and reports are equal apart from run times. From the ECO on the two runs
agree: its report is the same (setup -69.2 to +8.1 ps, hold -16.7 to +4.9
ps, 21 clock buffers swapped, 136 SLVT swaps, 415 hold buffers, 5 slew
buffers), and the final DEF and netlist, the LEF and the three Liberty
models are equal to run 24's byte for byte.

3 Sign-off
==========

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  slack        45 of 45 items passed, 202 s
   PASS  clocks       16 of 16 items passed, 759 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS hanover_lq: 30 passed; not applicable: frozen, antenna, levels, faults

Sign-off's figures equal run 24's: setup +8.1 ps at SS, hold +4.9 ps at
FF, port skew 48.0 ps at SS against 55.6 ps, clock pin slew 40.1 ps at TT,
IR drop 1.96% (VDD) and 2.16% (VSS). The own checks, from the make log
(the measure-clocks SS lines from its own log):

.. code-block:: text

   scan_shift: PASS, 16 chains, 8271 flops
   reset-sim: PASS (13 s)
   FIGURE slvt_logic_pct                  3.24  PASS  (2786 of 85963 logic cells, at most 25%)
   FIGURE utilization_pct                52.68  PASS  (cells and macros over the core, 46% at the start, at most 60%)
   FIGURE core_clk_north_ss_offset_ps            24.4  PASS  (at most 30 ps)
   FIGURE core_clk_west_ss_offset_ps             23.8  PASS  (at most 30 ps)
   FIGURE cfg_clk_south_ss_offset_ps             12.7  PASS  (at most 30 ps)
   FIGURE core_clk_north_ff_offset_ps            19.3  PASS  (at most 30 ps)
   FIGURE core_clk_west_ff_offset_ps             21.0  PASS  (at most 30 ps)
   FIGURE cfg_clk_south_ff_offset_ps             16.4  PASS  (at most 30 ps)
   FIGURE core_clk_sram_ss_lateness_ps            0.3  PASS  (at most 20 ps)
   FIGURE core_clk_sram_ff_lateness_ps            3.6  PASS  (at most 20 ps)
   FIGURE ss_idle_power_ratio_pct              9.63  PASS  (at most 15% at SS)
   FIGURE ir_drop_vdd_pct  1.963  PASS  (13.74 mV of 0.700 V, at most 2.4%)
   FIGURE ir_drop_vss_pct  2.156  PASS  (15.09 mV of 0.700 V, at most 2.4%)
   check_model: PASS 18 figures within 2.0 ps
   signoff: 0 failed

4 Not checked
=============

The DRC deck ran on 52 of the die's 260 windows. No ``--release`` run was
made on this build.
