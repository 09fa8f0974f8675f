.. ===========================================================================
.. interface.rst  Hanover-LQ ports, registers and protocol rules
.. ===========================================================================

==========================
Hanover-LQ interface
==========================

1 Overview
==========

Hanover-LQ is the load queue of a TSO server core. It holds ``NUM_ENTRIES``
loads and fences (64 in this release) in program order, checks that loads
which completed out of order are not seen out of order by other cores, and
asks the ROB to flush from the oldest load that broke that rule. This
document gives everything that is seen at the ports and registers, in enough
detail to verify the block from it alone.

Timing is counted in ``core_clk`` rising edges. "Sampled at edge E" means
that the queue, or its neighbour, captures the value on that edge. An output
"sampled at edge E" was driven from a register that was loaded at edge E-1.
Every multi-slot bus packs slot ``i`` at bits ``[W*i+W-1:W*i]``.

2 Parameters and field widths
=============================

The widths below are fixed for this release.

============================ ======= =============================================
Field                        Bits    Note
============================ ======= =============================================
``NUM_ENTRIES``              64      multiple of four, 64 to 112 accepted
LQ id                        7       entry index, 0 to ``NUM_ENTRIES``-1
ROB tag                      9       bit 8 is the wrap bit, bits 7:0 the index
PC, virtual address          44
physical line address        42      48-bit physical address, 64-byte lines
offset                       6       equals va[5:0]
fault code                   6       zero means no fault
destination                  8       physical register
op                           36      op[1:0] is the kind, see below
============================ ======= =============================================

The kind field is decoded as follows. Bits op[35:2] are carried unchanged
from allocation to the retirement response.

============ ======================================================
op[1:0]      Kind
============ ======================================================
2'b00        load
2'b01        lock-acquire load
2'b10        fence
2'b11        fence (reserved encoding, treated as a fence)
============ ======================================================

2.1 Age of ROB tags
-------------------

Tag ``a`` is older than tag ``b`` when ``a[8] == b[8]`` and
``a[7:0] < b[7:0]``, or when ``a[8] != b[8]`` and ``a[7:0] > b[7:0]``.
The ROB never has more than 256 tags live, so the rule is exact.

2.2 Entries and banks
---------------------

Entries are allocated in program order at a circular tail and retired in
order at the head. Entry ``i`` lives in bank ``i mod 4``, row ``i div 4``.
Each bank holds three 32x46 SRAMs: PC, destination/op and VA/fault. Only
rows 0 to ``NUM_ENTRIES/4``-1 are used.

3 Ports
=======

Outputs that travel with a valid bit (``retire_resp_*``, ``flush_*`` and
``fence_rob_tag``) hold their last values while that valid bit is low, and
read zero after reset until first loaded.

3.1 Clocks, resets and test
---------------------------

The clock, reset and test pins are listed in the table below.

================= ===== ====== ====================================================
Port              Dir   Bits   Function
================= ===== ====== ====================================================
``core_clk``      in    1      queue clock, 900 MHz (1111 ps)
``core_rst_n``    in    1      queue reset, active low, asynchronous
``cfg_clk``       in    1      AXI4-Lite clock, 450 MHz, asynchronous to core_clk
``cfg_rst_n``     in    1      AXI4-Lite reset, active low, asynchronous
``scan_en``       in    1      scan shift enable; 0 in functional mode
``test_mode``     in    1      1 in test; bypasses the reset synchronizers
``scan_in``       in    16     scan chain inputs
``scan_out``      out   16     scan chain outputs
================= ===== ====== ====================================================

3.2 Allocation (north edge, core_clk)
-------------------------------------

Rename allocates up to four entries a cycle. The ports are listed below.

=========================== ===== ======= ==================================================
Port                        Dir   Bits    Function
=========================== ===== ======= ==================================================
``alloc_valid``             in    4       slot valid; only 0000, 0001, 0011, 0111, 1111
``alloc_rob_tag``           in    4x9     ROB tag of each slot
``alloc_pc``                in    4x44    PC of each slot
``alloc_dest``              in    4x8     destination register of each slot
``alloc_op``                in    4x36    op fields of each slot
``alloc_credit_count``      out   7       credits returned in this cycle, 0 to NUM_ENTRIES+4
=========================== ===== ======= ==================================================

Slot 0 is the oldest. The slots sampled at one edge take the LQ ids
``tail``, ``tail+1``, and so on, modulo ``NUM_ENTRIES``. Rename keeps its own
copy of the tail: it is 0 after reset, advances by each allocation, and after
a squash returns to the LQ id of the oldest entry that the squash covered.
Slots sampled with the squash count as covered, so a tail that rename had
already advanced over them moves back to the LQ id of the first dropped slot.
The tail is unchanged only when neither an entry nor a slot was covered. Slots in the same ROB-tag order as their
LQ ids are required.

Rename holds ``NUM_ENTRIES`` credits after reset and spends one for each
valid slot. The queue returns one credit for every entry that it frees
(retired or squashed) and for every allocation slot that it drops. A credit
returned in the count that rename samples at edge E may be spent on slots
sampled at edge E+1 or later. An entry freed by a retirement sampled at
edge R is returned in the count sampled at edge R+2. Credits for entries and slots freed by a squash
sampled at edge S are returned no later than the count sampled at edge S+3.

3.3 Retirement (north edge, core_clk)
-------------------------------------

The ROB retires loads and fences in order from the head. The ports are
listed below.

============================== ===== ======= ==================================================
Port                           Dir   Bits    Function
============================== ===== ======= ==================================================
``retire_count``               in    3       entries retired from the head, 0 to 4
``retire_safe_count``          out   5       safe entries from the head, 0 to 31 (saturates)
``retire_resp_valid``          out   4       response slot valid
``retire_resp_rob_tag``        out   4x9     ROB tag of the retired entry
``retire_resp_dest``           out   4x8     destination register
``retire_resp_op``             out   4x36    op fields as allocated
``retire_resp_va``             out   4x44    virtual address; zero for a fence
``retire_resp_fault``          out   4x6     fault code; zero for a fence
``retire_resp_parity_error``   out   4       a parity error in either SRAM word of the slot
============================== ===== ======= ==================================================

An entry is safe when it is valid, done and not violated. A load is done
once its completion has been taken, and a fence is always done. The safe
count is the number of consecutive safe entries starting at the head,
saturated at 31. The count sampled at edge E was computed from the entries
as they stood after edge E-2. Because a violation needs an older load that
is not yet done, an entry inside the safe run never becomes unsafe, so the
count is a lower bound that only retirement and squash can shrink.

The ROB must never retire past the safe run. At edge E it may launch a
``retire_count`` of at most the count that it samples at E, less every
retirement that it launched at edges E-3, E-2 and E-1. Three cycles of
retirements are in flight, so the range of 31 covers four retirements a
cycle with margin.

An entry whose slot was sampled at edge A is first counted in the count
sampled at edge A+3. Counts sampled up to edge S+2 after a squash sampled at
edge S may still include the covered entries, so the ROB applies a count only
to entries that it allocated at least three edges before sampling it.

The response to a ``retire_count`` of n sampled at edge R is sampled by the
ROB at edge R+3, in slots 0 to n-1, slot 0 being the old head. A load returns the
VA and fault of its completion, with va[5:0] from the completion's offset. A
fence returns zero VA and fault. Its VA/fault word is never read, so its
parity flag reports only its destination/op word.

3.4 Squash (north edge, core_clk)
---------------------------------

The ports are listed below.

=========================== ===== ======= ==================================================
Port                        Dir   Bits    Function
=========================== ===== ======= ==================================================
``squash_valid``            in    1       squash request
``squash_rob_tag``          in    9       squash every entry at or younger than this tag
=========================== ===== ======= ==================================================

A squash sampled at edge S frees every valid entry whose tag is at or younger
than ``squash_rob_tag``. The freed entries are never searched, completed,
reported or retired after edge S. Allocation slots sampled at edge S are
dropped and their credits returned, because they are on the wrong path.

3.5 Flush (north edge, core_clk)
--------------------------------

The ports are listed below.

=========================== ===== ======= ==================================================
Port                        Dir   Bits    Function
=========================== ===== ======= ==================================================
``flush_valid``             out   1       flush request, one cycle per request
``flush_rob_tag``           out   9       ROB tag of the oldest violated load
``flush_pc``                out   44      its PC
``flush_parity_error``      out   1       the PC word failed its parity check
=========================== ===== ======= ==================================================

The queue requests a flush from the oldest violated entry. It sends a request
when the oldest violated entry becomes a different entry than the one it last
requested. When a squash covers the entry that it last requested, it forgets
that entry, so a later violation in the same entry is requested again. A
request that a squash removes before it reaches the port is never recorded
as requested. The
ROB answers a request by squashing from ``flush_rob_tag`` (refetching the
load), which it may do at any later time.

A violation that is marked at edge V (section 4) is sampled by the ROB as a
flush request at edge V+4 when no older violation is pending. A request whose
tag is covered by a squash that the queue samples at edge S is never sampled
by the ROB after edge S.

3.6 Fence (north edge, core_clk)
--------------------------------

The ports are listed below.

=========================== ===== ======= ==================================================
Port                        Dir   Bits    Function
=========================== ===== ======= ==================================================
``fence_valid``             out   1       a fence or lock-acquire is ready
``fence_rob_tag``           out   9       the youngest such entry
=========================== ===== ======= ==================================================

``fence_rob_tag`` names the youngest valid fence or lock-acquire load whose
older loads are all done. The report is held for as long as it is true, one
report a cycle, and it covers every older fence and lock-acquire load. The
report sampled at edge E is computed from the entries after edge E-2, so it
can still name an entry that the ROB retired in the last three cycles.
A done load may still be violated and waiting for its flush, so the report
is not a commit point: a violated older load flushes the reported entry
with it. A
report whose tag is covered by a squash that the queue samples at edge S is
never sampled by the ROB after edge S. ``fence_valid`` is then low at edge
S+1.

3.7 Load pipes (west edge, core_clk)
------------------------------------

Two load pipes present completions. The ports of pipe 0 are listed below,
and pipe 1 has the same ports with the prefix ``ld1_``.

=========================== ===== ======= ==================================================
Port                        Dir   Bits    Function
=========================== ===== ======= ==================================================
``ld0_valid``               in    1       completion
``ld0_lq_id``               in    7       entry of the load
``ld0_rob_tag``             in    9       ROB tag of the load
``ld0_line``                in    42      physical line address, pa[47:6]
``ld0_offset``              in    6       byte offset, pa[5:0] and va[5:0]
``ld0_va``                  in    44      virtual address
``ld0_fault``               in    6       fault code, zero for none
``ld_bank_ready``           out   4       bank b can take completions of loads not yet started
=========================== ===== ======= ==================================================

A completion sampled at edge C is taken when its entry is valid, is a load
(not a fence), is not yet done, has the same ROB tag, and is not covered by a
squash sampled at edge C. Otherwise it is dropped and counted in
``STALE_COUNT``. A load whose slot was sampled at edge A can complete from
edge A+1. A taken completion marks its entry done at edge C+1. A completion
with a non-zero fault code marks the entry faulted. It neither searches nor
is searched.

3.8 Snoop (west edge, core_clk)
-------------------------------

The ports are listed below.

=========================== ===== ======= ==================================================
Port                        Dir   Bits    Function
=========================== ===== ======= ==================================================
``snoop_valid``             in    1       invalidation or eviction of a line in the L1
``snoop_line``              in    42      physical line address
``snoop_eviction``          in    1       1 for an eviction, 0 for an invalidation
=========================== ===== ======= ==================================================

The L1 sends at most one snoop a cycle. Invalidations and evictions search in
the same way and are counted apart.

3.9 AXI4-Lite (south edge, cfg_clk)
-----------------------------------

The register port is an AXI4-Lite slave with 32-bit data and a 12-bit byte
address. PROT is not used. The ports are listed below.

=========================== ===== ======= ==================================================
Port                        Dir   Bits    Function
=========================== ===== ======= ==================================================
``axi_awvalid``             in    1       write address valid
``axi_awready``             out   1       write address ready
``axi_awaddr``              in    12      write address
``axi_wvalid``              in    1       write data valid
``axi_wready``              out   1       write data ready
``axi_wdata``               in    32      write data
``axi_wstrb``               in    4       byte strobes
``axi_bvalid``              out   1       write response valid
``axi_bready``              in    1       write response ready
``axi_bresp``               out   2       OKAY (00) or SLVERR (10)
``axi_arvalid``             in    1       read address valid
``axi_arready``             out   1       read address ready
``axi_araddr``              in    12      read address
``axi_rvalid``              out   1       read data valid
``axi_rready``              in    1       read data ready
``axi_rdata``               out   32      read data
``axi_rresp``               out   2       OKAY (00) or SLVERR (10)
=========================== ===== ======= ==================================================

READY is driven from a register, so the front end can take one read and
one write at the same edge. A write takes its address and data in any order.
The register bank serves one request at a time, and when a read and a write
are both waiting, the read goes first. No new transfer is taken while a
transfer is open or a response waits, and while one half of a write is taken
only its other half is. A response is held until it is accepted, and the
response is always OKAY. Address bits 1:0 are ignored.

4 Searches and violations
=========================

4.1 Completion search
---------------------

A taken completion of entry x, sampled at edge C, compares its line with
every entry in the cycle after C. An entry y is marked violated at edge C+1
when all of the following hold:

- y is valid, is a load, and is younger than x;
- y was done before edge C (completed in an earlier cycle) and is not faulted;
- y has the same line;
- the completion check is enabled (``CTRL.COMPLETION_CHECK``).

The two completions of one cycle are not compared with each other, because
both loads read the L1 in the same cycle. A completion does not search when
it carries a fault.

4.2 Snoop search
----------------

A snoop sampled at edge S compares its line with every entry in the cycle
after S. An entry y is marked violated at edge S+1 when all of the following
hold:

- y is valid, is a load, is done and is not faulted, counting a completion
  of y that was sampled at edge S as done;
- some load older than y is valid and not done, counting a completion that
  was sampled at edge S as done;
- y has the same line;
- the snoop check is enabled (``CTRL.SNOOP_CHECK``).

A completion and a snoop sampled at the same edge are therefore ordered
completion first.

4.3 Outcomes where requests meet
--------------------------------

The table below gives the outcome wherever two requests of one cycle meet on
one entry, line or resource.

=========================================================== ====================================================================
Case                                                        Outcome
=========================================================== ====================================================================
completion and snoop on one line, same edge                 completion first; the completing load is searched by the snoop
two completions on one line, same edge                      not compared with each other; both searched by a snoop of that edge
two completions for one bank, same edge                     both taken; the VA/fault words wait in that bank's write queue
two completions for one entry, same edge                    not allowed
squash and allocation, same edge                            slots dropped, credits returned
squash and completion of a covered entry, same edge         completion dropped and counted
squash and completion one edge later                        the pipes never present it (load-pipe rule 3)
squash and retirement, same edge                            both done; the ROB never retires a covered entry
squash and a flush or fence report on the port              a covered report is not sampled after the squash edge
flush for an entry being retired                            cannot happen: a violated entry is never safe
stale completion (tag differs, entry free or done)          dropped and counted in STALE_COUNT
retirement of an entry whose VA/fault word is still queued  the queued word is returned
AXI read and write waiting together                         read first
=========================================================== ====================================================================

5 Contracts with the neighbours
===============================

5.1 Load pipes and L1
---------------------

The load pipes and the L1 must keep these rules.

1. ``ld_bank_ready[b]`` acts before the L1 read. A load of bank b does not
   read the L1 in the cycle after an edge at which the pipes sampled
   ``ld_bank_ready[b]`` low. Its completion is presented within two cycles
   of its L1 read (sampled by the queue no later than edge R+3, where R is
   the edge that starts the read cycle), and is never held once the load has
   read the L1.
2. The L1 presents every completion whose cache read came before a snoop no
   later than that snoop (at the same edge or earlier).
3. The L1 presents the snoop of an invalidation or eviction at an earlier
   edge than any completion whose cache read came after that invalidation or
   eviction, and before it acknowledges the invalidation.
4. The pipes sample ``squash_valid`` and ``squash_rob_tag`` as the queue
   does, and present no completion for a covered load after the squash
   edge.
5. At most one completion per entry is presented for each allocation.

6. Every line from which a load in the queue has read, through the cache or
   a fill buffer, produces a snoop when it is invalidated or leaves the L1.

Each bank's write queue holds six VA/fault words and drains one a cycle.
``ld_bank_ready[b]`` is high while bank b's queue holds at most one word
after the edge, which leaves room for every completion that rule 1 still
allows. Two completions for one bank at one edge therefore drop it for at
least a cycle. It is low during reset and is first sampled high at the
fourth core_clk edge that sees ``core_rst_n`` high.

5.2 ROB and rename
------------------

The ROB and rename must keep these rules.

1. Retire no further than the safe count allows (section 3.3).
2. Discard a flush or fence report only when its own squash covers the
   report's tag, or when the ROB has already retired that tag. A report
   that its squash does not cover stays valid.
3. Send at most one squash a cycle, and keep slots, tags and credits as in
   section 3.2.

6 Reset and clock domains
=========================

Each reset acts on its own domain, and a reset of one domain leaves the other
domain working. The table below gives the effect of each reset alone.

================== ========================================================================================
Reset              Effect
================== ========================================================================================
``core_rst_n``     Every entry, pointer, pipeline and port of the queue is cleared. Credits and the safe
                   count read 0, ``ld_bank_ready`` reads 0000, and no flush, fence or retirement response
                   is sent. The AXI READY signals fall within three cfg_clk edges, and a transfer
                   already accepted is completed normally. The register bank is then reset (CTRL
                   back to 11, counters and parity status to 0). A write whose address or data
                   alone was taken is completed, into the reset bank, once its other half is taken
                   after the reset.
``cfg_rst_n``      The AXI front end and the core side of the register handshake are cleared. VALID
                   falls at once, READY falls at the next cfg_clk edge, and no response is sent. The
                   queue and the register contents keep working.
                   A write that was accepted before the reset may or may not take effect.
================== ========================================================================================

Each reset is synchronized into its own domain (asserted asynchronously,
released synchronously) and into the other domain (both edges synchronized).
After ``core_rst_n`` rises, the queue ignores inputs sampled at the first
two core_clk edges that see it high and takes every input from the third.
After ``cfg_rst_n`` rises, or after the queue takes inputs again, the AXI
READY signals rise within five cfg_clk edges, and a transfer accepted at the
first edge at which READY is high completes normally.

Both clocks must run while a reset is low, and cfg_clk may stop while both
resets are high and no AXI transfer or response is open. ``core_rst_n`` must
stay low for at least 24 cfg_clk cycles, so that the register bank's reset,
which waits for the transfers already accepted, falls inside it. ``cfg_rst_n`` must stay low for at least four cycles of each clock. Two
assertions of one reset must be at least 16 cfg_clk cycles apart.

7 Registers
===========

The registers sit at the byte addresses below. Reads of other addresses
return zero, and writes to them are ignored, with an OKAY response. Bits not
listed read as zero.

========= ======================== ====== ======= =================================================
Address   Name                     Access Reset   Contents
========= ======================== ====== ======= =================================================
0x000     ``CTRL``                 RW     0x3     bit 0 COMPLETION_CHECK, bit 1 SNOOP_CHECK
0x004     ``CONFIG``               RO     \-      bits 7:0 NUM_ENTRIES
0x010     ``FLUSH_COUNT``          RW0C   0       flush requests sent
0x014     ``COMPLETION_HIT_COUNT`` RW0C   0       completion searches that marked an entry
0x018     ``SNOOP_HIT_COUNT``      RW0C   0       invalidation snoops that marked an entry
0x01C     ``EVICTION_HIT_COUNT``   RW0C   0       eviction snoops that marked an entry
0x020     ``STALE_COUNT``          RW0C   0       completions dropped (section 3.7)
0x030     ``PARITY_STATUS``        W1C    0       bit 3b+s: SRAM s (0 PC, 1 dest/op, 2 VA/fault) of bank b
0x034     ``PARITY_COUNT``         RW0C   0       parity errors seen on any read
========= ======================== ====== ======= =================================================

Counters are 32 bits wide and wrap. Writing any value to a counter (RW0C)
clears it, and an event in the same cycle as the write is counted after the
clear. In ``PARITY_STATUS`` a 1 written to a bit clears it, and an error
in the same cycle wins. Write strobes are honoured on ``CTRL`` and ignored
elsewhere. A ``CTRL`` write acts on every completion and snoop sampled after
its write response. A search "marked an entry" when it found at least one
entry meeting every condition of section 4, whether or not that entry was
already violated.

8 Parity
========

Each SRAM word holds a 44-bit payload and two even-parity bits:
bit 44 is the XOR of payload[21:0] and bit 45 the XOR of payload[43:22].
The payloads are packed as below.

============== ================= ============== =================================
SRAM           Written by        Read by        Payload [43:0]
============== ================= ============== =================================
PC             allocation        flush          pc[43:0]
destination/op allocation        retirement     {op[35:0], dest[7:0]}
VA/fault       completion        retirement     {fault[5:0], va[43:6]}
============== ================= ============== =================================

A parity error on a read sets the ``PARITY_STATUS`` bit of that SRAM, adds
one to ``PARITY_COUNT`` and is flagged on the port that carries the word.
The VA/fault word is read and checked only for loads.
