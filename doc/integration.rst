.. ===========================================================================
.. integration.rst  Hanover-LQ hand-off views and integration data
.. ===========================================================================

==============================
Hanover-LQ integration data
==============================

1 Block
=======

``hanover_lq`` is a hard block of 199.53 x 126.09 um in ASAP7, placed flat
with its twelve ``fakeregfile_32x46`` register files. It runs ``core_clk`` at
1111 ps and ``cfg_clk`` at 2222 ps, routes its signals on M2 to M7 and
carries its supply grid on M8 and M9, which the top feeds through C4 bumps
placed over the block. Every port and protocol rule is that of the
Hanover-LQ interface.

The figures come from release 1.0: commit 0d8d089, built by run 14
(Hanover-LQ flow runs, run 14) with one uninterrupted ``make signoff`` from
a clean clone, and from the views that ``flow/views.tcl`` wrote from its
final database. Run 14 repeated run 12 byte for byte, from the synthesis
netlist to the four committed views, so the figures measured on run 12's
database (the record "Runs 9 to 13: drawn clock trunk, balanced branches
and ECO") are the release's. A figure that run 12 did not renew is marked
as run 8's. The figures are kept in tables so that a later run can replace
them. The views committed now are those of run 24 (record "Run 24: port
register clocks trimmed in the ECO"), the layout of the register-bank
reset mend, which is not released; this note does not describe them.

The release passed sign-off (SIGNOFF PASS, also with ``--release``), and
misses one budget of the specification that the project's own clock script
measures: the SRAM clock lateness at SS is 20.6 ps against 20 ps. Section
10 lists it and the other open limits.

2 Views
=======

``make views`` writes every view into ``build/hanover_lq/views/`` from the
final database. It needs the GDS of ``make gds`` and redoes nothing when the
final database, the constraints and ``flow/views.tcl`` are unchanged. The
views are listed below.

================================ ===================================================================
File                             Contents
================================ ===================================================================
``hanover_lq.gds``               layout, with the register files as empty cells of their LEF size
``hanover_lq.lef``               abstract: outline, signal pins, supply pins at the bumps, obstructions
``hanover_lq.v``                 netlist without supply pins, taps, decap and fill
``hanover_lq.physical.v``        netlist with every cell and its VDD and VSS pins
``hanover_lq_ss.lib``            timing model at SS (0.63 V, 100 C)
``hanover_lq_tt.lib``            timing model at TT (0.70 V, 25 C)
``hanover_lq_ff.lib``            timing model at FF (0.77 V, 0 C)
``hanover_lq.ss.spef``           parasitics, one file per corner (ss, tt, ff)
``hanover_lq.func.ss.sdc``       constraints of one mode (func, shift) at one corner (ss, tt, ff)
================================ ===================================================================

The kit ships no layout for ``fakeregfile_32x46``, so the GDS holds an
empty cell of that name at each of the twelve places. The top must merge
the register file's own layout before it runs DRC or LVS on the chip.

The kit has one set of extraction rules, so the three SPEF files hold the
same wires. The TT file is a copy of the SS one until the flow extracts at
TT.

2.1 Timing model
----------------

Each model is written by ``write_timing_model`` in an OpenROAD session of
its own corner, because a session with two corners gives the fast model the
slow clock-to-output times. The model contains setup and hold arcs from
every timed input to its clock, clock-to-output arcs as tables of the
external load, and the clock tree's shortest and longest path at each clock
pin.

The arcs are made without derates, clock uncertainty, port delays or output
loads. The top applies its own OCV derate and uncertainty to the instance,
including the 10% that the block's own constraints place on the register
files, whose only timing view is typical. The clock pins have no driving
cell, so clock latency counts from the clock pin. Each data input keeps the
``BUFx2_ASAP7_75t_R`` driver that the block's constraints assume, so its
setup and hold arcs include that driver's delay into the pin.

``scripts/check_model.tcl`` times three setups, three holds and three
clock-to-output paths on the final netlist and its SPEF in OpenSTA, under
the same conditions, and compares them with the model of the same corner.
It fails when a figure differs by more than 2 ps or cannot be read. The
results for run 12's views are listed below. They were taken on run 12's
build after the run, once the check's wrong model was made from the model
just built (commit 11e5563). That wrong model, with one setup arc moved by
20 ps, failed on that arc alone.

====== ========= ======================= ============================
Corner Figures   Largest difference (ps) Result
====== ========= ======================= ============================
SS     18        0.04                    pass
TT     18        0.04                    pass
FF     18        0.04                    pass
====== ========= ======================= ============================

2.2 Constraints for integration
-------------------------------

The block's own constraints count each port budget from the mean clock
arrival at its registers, through a ``-reference_pin`` on a register near
that mean. The SDC in the views replaces every such delay with a number
that counts from the clock port, so that it reads in any timer without the
sign-off scripts. An input delay gets the reference register's late
arrival added for ``-max`` and its early arrival for ``-min``, and an output
delay gets them subtracted. The result times the ports exactly as the block
was timed. The files keep the clocks, uncertainty, derates, case analysis,
exceptions, loads and data-input drivers of the block's own constraints.

3 Outline and pins
==================

3.1 Outline
-----------

The die measures 199.53 x 126.09 um with its origin at the lower-left
corner. The core of 195.21 x 121.77 um sits 2.16 um inside each edge. Both
are fixed with the frozen RTL.

3.2 Signal pins
---------------

Every signal pin is a shape of 0.024 x 0.192 um that touches its edge, and
no pin lies on the east edge. The pins are listed below by edge, with their
span along the edge from the die's lower-left corner.

====== ===== =============================================== ====== =================
Edge   Layer Ports                                           Pins   Span (um)
====== ===== =============================================== ====== =================
North  M5    ``alloc_*``                                     399    x 2.27 to 96.30
North  M5    ``squash_*``                                    10     x 96.54 to 98.65
North  M5    ``core_clk``, ``core_rst_n``                    2      x 99.52 to 100.00
North  M5    ``fence_*``                                     10     x 100.86 to 102.64
North  M5    ``flush_*``                                     55     x 102.83 to 113.39
North  M5    ``retire_*``                                    428    x 113.58 to 197.29
West   M4    ``ld0_*``                                       115    y 2.32 to 38.56
West   M4    ``ld1_*``                                       115    y 38.84 to 75.08
West   M4    ``ld_bank_ready``                               4      y 75.42 to 76.38
West   M4    ``snoop_*``                                     44     y 76.67 to 90.35
South  M5    ``test_mode``                                   1      x 26.22
South  M5    ``cfg_clk``, ``cfg_rst_n``                      2      x 27.61 to 28.96
South  M5    ``axi_*``                                       106    x 30.35 to 174.68
South  M5    ``scan_in``, ``scan_out``, ``scan_en``          33     x 2.84 to 196.67
====== ===== =============================================== ====== =================

3.3 Obstructions
----------------

M1 to M7 are obstructed over the whole die, so no route of the top passes
through the block, and the signal pins are reached from outside the edge.
On M8 and M9 the obstructions are the block's own grid outside the supply
pins. The top must not route on M8 or M9 over the block.

4 Clocks
========

The two clocks are asynchronous to each other, and only synchronized
signals and held data cross between them. Both clock trees are built and
propagated inside the block. The insertion delays of run 12 are listed
below. The port-register figures are those of ``make measure-clocks`` and
the means over every register those of sign-off. Both count from a
``BUFx2_ASAP7_75t_R`` at the clock port, which added about 40 ps at SS in
run 8 (not measured again in run 12).

=========================================== ================== ======= ==================
Registers                                   SS (ps)            TT (ps) FF (ps)
=========================================== ================== ======= ==================
``core_clk``, north port registers, mean    393.2              \-      205.1
``core_clk``, north port registers, range   382.5 to 428.2     \-      195.6 to 226.2
``core_clk``, west port registers, mean     404.3              \-      213.5
``core_clk``, west port registers, range    384.5 to 418.9     \-      200.2 to 224.0
``cfg_clk``, south port registers, mean     174.3              \-      83.2
``core_clk``, every register, mean          373.7              282.8   230.6
``cfg_clk``, every register, mean           163.9              117.0   91.4
=========================================== ================== ======= ==================

Note that ``make measure-clocks`` judges the port registers against its own
mean over every ``core_clk`` register, which is 401.0 ps at SS and 209.3 ps
at FF. Against it the north port registers lie within 27.2 ps at SS and the
west ones within 17.9 ps.

The timing models count from the clock pin without a driver. Their clock
tree paths and the reference registers of section 2.2 are listed below.

=================================== =============== =============== ===============
Item (rising edge)                  SS (ps)         TT (ps)         FF (ps)
=================================== =============== =============== ===============
``core_clk`` tree, shortest/longest 338.2 / 405.1   256.9 / 306.7   206.9 / 249.8
``cfg_clk`` tree, shortest/longest  106.1 / 123.1   82.7 / 96.5     68.6 / 81.0
``core_clk`` reference, late/early  390.2 / 338.5   295.7 / 257.6   241.2 / 211.3
``cfg_clk`` reference, late/early   120.6 / 105.3   94.6 / 82.8     79.0 / 69.4
=================================== =============== =============== ===============

The block assumes 30 ps of setup and 8 ps of hold uncertainty on both
clocks in both modes, and 5% OCV on every cell and net.

5 Port budgets
==============

Ports are driven by ``BUFx2_ASAP7_75t_R`` and load 4 fF. The budgets below
are the external delays of the block's constraints, counted from the mean
clock arrival at the port registers. Each input and output has a minimum
delay of 0 unless the table says otherwise.

=================================================================== ========== ================ ======================
Ports                                                               Clock      func (ps)        shift (ps)
=================================================================== ========== ================ ======================
``alloc_*``, ``retire_*``, ``squash_*`` inputs                      core_clk   450              450
``alloc_*``, ``retire_*``, ``flush_*``, ``fence_*`` outputs         core_clk   450              450
``ld0_*``, ``ld1_*``, ``snoop_*`` inputs, ``ld_bank_ready`` outputs core_clk   560              560
``scan_in[0:14]``, ``scan_out[0:14]``                               core_clk   555              5000
``scan_in[15]``, ``scan_out[15]``                                   see right  555 on core_clk  5000 on cfg_clk
``axi_*``                                                           cfg_clk    1100             1100
``scan_en``                                                         core_clk   held at 0        5000
``test_mode``                                                       \-         held at 0        held at 1
``core_rst_n``                                                      core_clk   see below        5000, minimum 5000
``cfg_rst_n``                                                       cfg_clk    see below        5000, minimum 5000
=================================================================== ========== ================ ======================

In the SDC of the views each budget becomes a number from the clock port
(section 2.2). At SS, for example, a north input has 840.2 ps of maximum and
338.5 ps of minimum delay, and a north output 59.8 and -338.5 ps.

In func mode each raw reset has a maximum delay of 1111 ps to its own
synchronizer and no hold check. The crossings between the clocks lie inside
the block and are bounded by its constraints in both modes.

6 Resets
========

``core_rst_n`` and ``cfg_rst_n`` are active low and asynchronous. Each is
synchronized into its own domain and into the other, and a reset of one
domain leaves the other working. The effect of each reset alone is given in
Hanover-LQ interface, section 6, and summarized below.

================ ===================================================================
Reset            Effect
================ ===================================================================
``core_rst_n``   The queue is cleared, credits and the safe count read 0,
                 ``ld_bank_ready`` reads 0000 and no response is sent. The AXI
                 READY signals fall within three ``cfg_clk`` edges, an accepted
                 transfer completes, and the register bank is reset after it.
``cfg_rst_n``    The AXI front end and the core side of the register handshake are
                 cleared, and no response is sent. The queue and the registers keep
                 working, and a write accepted just before may or may not take effect.
================ ===================================================================

When each clock must run and how long each reset must stay low are given in
Hanover-LQ interface, section 6.

The resets may be released in either order. After ``core_rst_n`` rises the
queue ignores inputs at the first two ``core_clk`` edges that see it high
and takes them from the third. After ``cfg_rst_n`` rises, or once the queue
takes inputs again, READY rises within five ``cfg_clk`` edges. The
four-state reset simulation of run 12 released ``cfg_rst_n`` at 8.5 ns and
``core_rst_n`` at 35.7 ns and found no control output unknown.

7 Test
======

``scan_en`` and ``test_mode`` select the mode, as listed below. No other
combination is timed.

====== ============ ============== ====================================================
Mode   ``scan_en``  ``test_mode``  Use
====== ============ ============== ====================================================
func   0            0              functional operation
shift  1            1              scan shift, both clocks in phase at 100 MHz
====== ============ ============== ====================================================

In shift every clock gate is open and ``test_mode`` holds both synchronized
resets released, so the tester must move ``core_rst_n`` and ``cfg_rst_n``
only at mid-cycle. The tester launches and strobes the scan ports at
mid-cycle, which gives them 5 ns of input and output delay. The four reset
synchronizer flops have no scan and stay out of the chains.

The ASAP7 scan flops have only a QN output, so every stage
inverts and a chain of odd length returns its input inverted. The 16
chains of run 12 hold 8,271 flops and are listed below. Chain ``i`` runs from
``scan_in[i]`` to ``scan_out[i]``.

====== ============ ======== =========
Chain  Clock        Flops    Inverted
====== ============ ======== =========
0      ``core_clk`` 545      yes
1      ``core_clk`` 545      yes
2      ``core_clk`` 545      yes
3      ``core_clk`` 546      no
4      ``core_clk`` 545      yes
5      ``core_clk`` 545      yes
6      ``core_clk`` 545      yes
7      ``core_clk`` 546      no
8      ``core_clk`` 546      no
9      ``core_clk`` 545      yes
10     ``core_clk`` 544      no
11     ``core_clk`` 546      no
12     ``core_clk`` 545      yes
13     ``core_clk`` 545      yes
14     ``core_clk`` 546      no
15     ``cfg_clk``  92       no
====== ============ ======== =========

A shift of the longest chain takes 546 cycles (5.5 us at 100 MHz). In run 12
the shift simulation of the final netlist returned the pattern through
every chain, and sign-off found 557.7 ps of setup slack at SS in shift mode.

8 Power
=======

8.1 Grid and bumps
------------------

The block's grid is listed below. The top supplies VDD and VSS only
through C4 bumps over the block and draws no supply from its edges.

========== ==============================================================================
Layers     Use
========== ==============================================================================
M1, M2     rails along the standard-cell rows
M5 to M7   straps that carry the rails up to M8
M8         horizontal straps, 1.6 um wide, VDD and VSS alternating every 4 um
M9         vertical straps, 1.6 um wide, VDD and VSS alternating every 4 um, the
           supply pins
========== ==============================================================================

Some VSS straps are 2.0 um wide near the north-west corner and the east
SRAM, as Hanover-LQ specification, section 10 gives. The 15 bumps stand at
40 um pitch from (20, 20) um of the die, with 16 um pads, and are listed
below. The LEF's supply pins are the pieces of each net's M8 and M9 straps
under its own pads.

====== ====== ====== ======= ======= =======
y (um) x = 20 x = 60 x = 100 x = 140 x = 180
====== ====== ====== ======= ======= =======
100    VDD    VSS    VDD     VSS     VDD
60     VSS    VDD    VSS     VDD     VSS
20     VDD    VSS    VDD     VSS     VDD
====== ====== ====== ======= ======= =======

The static drop at the power virus of run 12 was 1.95% on VDD and 2.09% on
VSS of 0.70 V, against a limit of 2.4%, with every bump fed at the pad.

8.2 Power figures
-----------------

The power of run 12 at TT is listed below for one block and for the 64
instances of a chip. Standard cells are measured on the final netlist with
its parasitics and the bench's activity. The SRAM figure is the
specification's 2.5 mW for each running instance, because the kit's power
tables for the register file are placeholders.

================= ==================== ============ ============ ==================
Run               Standard cells (mW)  SRAMs (mW)   Block (mW)   64 blocks (W)
================= ==================== ============ ============ ==================
sustained         27.3                 30.0         57.3         3.67
power virus       46.0                 30.4         76.4         4.89
idle              1.68                 \-           \-           \-
================= ==================== ============ ============ ==================

Idle is an empty queue snooped every eighth cycle. Its standard-cell power
is 6.16% of the sustained figure. The idle power of the SRAMs is not
estimated, and the 64-block total of 108 mW covers the standard cells only.

9 Contracts with the neighbours
===============================

The load pipes and the L1 must keep the rules of Hanover-LQ interface,
section 5.1, and the ROB and rename those of section 5.2. The block checks
none of them at its ports.

10 Known limits
===============

The limits below hold for the views of release 1.0 (runs 12 and 14).

- SRAM clocks arrive up to 20.6 ps after their source registers at SS
  (5.1 ps at FF), against 20 ps. This is the one budget of the
  specification still open.
- Setup has 10.8 ps of margin at SS in func mode, and hold has 0.1 ps at FF
  on a scan input.
- Every SRAM figure rests on the register file's typical-only view, and the
  models carry no derate for it.
- The GDS holds no layout for the register files (section 2).
- The models' input arcs include the block's assumed input driver. A top
  whose own driver is also timed into the pin counts that delay twice,
  which is pessimistic for setup and optimistic for hold by about 11 ps at
  SS on a north input (run 8's figure).
- The SPEF of every corner holds the same wires, extracted with the kit's
  one set of rules.
- DRC was run on 52 of the die's 260 windows.
- The idle power ratio of the release (6.16%) was measured at TT. The
  specification's 15% holds at SS, where the project's check now judges
  it.
