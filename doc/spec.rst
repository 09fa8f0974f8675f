.. ===========================================================================
.. spec.rst  Hanover-LQ design specification
.. ===========================================================================

==========================
Hanover-LQ specification
==========================

1 Design
========

Hanover-LQ is the load queue of a TSO server core. Rename allocates loads and
fences into it in program order, two load pipes complete the loads out of
order, and the ROB retires them in order from the head. Each completion is
searched against the younger loads that completed earlier, and each L1 snoop
against the completed loads that still have an older load outstanding. A hit
marks the entry violated, and the queue asks the ROB to flush from the oldest
violated load. Other cores then see the loads of this core in program order.
The ports, registers and protocol rules are those of the Hanover-LQ interface.

The main figures of the block are listed below.

====================== ========================================================================
Item                   Value
====================== ========================================================================
Entries                64 (``NUM_ENTRIES``, 64 to 112 in steps of four)
Standard cells         71,965 (66,056 at first synthesis), placed flat as ``hanover_lq``
SRAMs                  12 ``fakeregfile_32x46``, three per bank in four banks
``core_clk``           900 MHz (1111 ps)
``cfg_clk``            450 MHz (2222 ps), asynchronous, AXI4-Lite registers only
Sustained rate         4 allocations, 2 searched completions, 1 snoop and 4 retirements a cycle
Snoop to flush request 5 cycles without contention (limit 6), measured in ``+test=latency``
Sign-off               ASAP7, setup at SS (0.63 V, 100 C), hold at SS and FF, 5% OCV
Core                   195.21 x 121.77 um at 46% starting utilization
====================== ========================================================================

The plan allowed about 50,000 cells. The first synthesis gave the counts
below (runs/size.rst), and ``NUM_ENTRIES`` is set to 64, the smallest size
accepted and the nearest to that plan.

=========== ======
Entries     Cells
=========== ======
64          66,056
80          77,497
96          88,694
=========== ======

Each entry keeps the state that searches and ordering need in flip-flops:
valid, kind, done, faulted, violated, the 42-bit line, the 6-bit offset and
the 9-bit ROB tag. Fields that no search reads are kept in SRAM. Entry ``i``
lives in bank ``i mod 4``, row ``i div 4``, and four consecutive entries
therefore fall in four different banks. Each bank has three
``fakeregfile_32x46`` macros (PC, destination/op and VA/fault), whose words
and parity are given in Hanover-LQ interface, section 8. At 64 entries rows 0
to 15 are used, 16 of the 32 rows of each bank.

2 Units
=======

The RTL has one module per unit. The units are listed below, hardest first.

================== ===== =========================================================================================================
Unit               Clock Function
================== ===== =========================================================================================================
``lq_entry_array`` core  state flops of every entry, the two completion searches and the snoop search with their age qualification
``lq_age``         core  head, tail and oldest-incomplete pointers, and the age masks derived from them
``lq_select``      core  oldest set bit of a vector, counted from the head
``lq_flush_arb``   core  oldest violation, request filter, PC read and the flush port
``lq_fence``       core  youngest fence or lock-acquire load whose older loads are done
``lq_alloc``       core  allocation slots, tail and credit count
``lq_retire``      core  retire-safe count, retirement reads and the retirement response
``lq_squash``      core  cover vector by ROB tag, tail restore and count of freed entries
``lq_bank``        core  one bank with its three SRAM wrappers, parity and completion write queue (four instances)
``lq_sram_32x46``  core  ``fakeregfile_32x46`` with its read and write clock gates (twelve instances)
``lq_axi``         cfg   AXI4-Lite slave front end and its half of the register handshake
``lq_regs``        core  ``CTRL``, counters, parity status and the core half of the handshake
``lq_sync``        both  two-flop synchronizer
``lq_reset_sync``  both  reset synchronizer, asserted asynchronously and released synchronously, set by ``test_mode``
``lq_clock_gate``  both  wrapper of an ASAP7 ICG cell, with ``scan_en`` as its test enable
================== ===== =========================================================================================================

3 Pipeline
==========

3.1 Stages
----------

Edges are named after the request that the queue samples at them: C for a
completion, S for a snoop, A for allocation, R for retirement and Q for a
squash. V is the edge at which a search marks a violation. The stages and the
edge at which each one registers its result are listed below.

+--------+---------------+--------------------------------------------------------------+
| Stage  | Registered at | Work                                                         |
+========+===============+==============================================================+
| C0     | C             | Completion captured in the west band, LQ id decoded, valid   |
|        |               | bit and ROB tag copied once for each partition.              |
+--------+---------------+--------------------------------------------------------------+
| C1     | C+1           | Take check and search of every entry. The entry is marked    |
|        |               | done and gets its line and offset, hits are marked violated  |
|        |               | (V = C+1), and the VA/fault word enters the staging register |
|        |               | of its bank.                                                 |
+--------+---------------+--------------------------------------------------------------+
| C2     | C+2           | VA/fault word moved from the staging register into the write |
|        |               | queue.                                                       |
+--------+---------------+--------------------------------------------------------------+
| S0     | S             | Snoop captured in the west band.                             |
+--------+---------------+--------------------------------------------------------------+
| S1     | S+1           | Search of every done load and of the two C1 completions.     |
|        |               | Hits are marked violated (V = S+1).                          |
+--------+---------------+--------------------------------------------------------------+
| S2     | V+1           | Oldest violated entry selected from the head.                |
+--------+---------------+--------------------------------------------------------------+
| S3     | V+2           | Request filter and squash check. The PC SRAM captures the    |
|        |               | read address.                                                |
+--------+---------------+--------------------------------------------------------------+
| S4     | V+3           | PC word read and checked, flush flops loaded. The ROB        |
|        |               | samples the request at V+4.                                  |
+--------+---------------+--------------------------------------------------------------+
| A0     | A             | Allocation slots captured at the north edge.                 |
+--------+---------------+--------------------------------------------------------------+
| A1     | A+1           | Entries written and tail advanced, or slots dropped after a  |
|        |               | squash sampled at A. PC and destination/op words written.    |
+--------+---------------+--------------------------------------------------------------+
| R0     | R             | ``retire_count`` captured.                                   |
+--------+---------------+--------------------------------------------------------------+
| R1     | R+1           | Head advanced and entries freed. SRAM read addresses         |
|        |               | captured, ROB tags and offsets of the slots registered,      |
|        |               | credit count loaded.                                         |
+--------+---------------+--------------------------------------------------------------+
| R2     | R+2           | Words read, write-queue bypass, parity check and rotation    |
|        |               | into slots. The ROB samples the response at R+3.             |
+--------+---------------+--------------------------------------------------------------+
| Q0     | Q             | Squash registered, slots sampled at Q dropped, covered       |
|        |               | reports removed from the flush and fence flops.              |
+--------+---------------+--------------------------------------------------------------+
| Q1     | Q+1           | Covered entries freed, after a cycle in which every reader   |
|        |               | of the entries masks them. Tail moved back to the oldest     |
|        |               | covered entry.                                               |
+--------+---------------+--------------------------------------------------------------+
| Q2     | Q+2           | Freed entries added to the credit count, which rename        |
|        |               | samples at Q+3. Rename samples the dropped slots at Q+2.     |
+--------+---------------+--------------------------------------------------------------+

``retire_safe_count``, the fence report and ``ld_bank_ready`` are computed
from the entries and queues as they stand after edge E-2, and registered at
E-1 for sampling at E.

3.2 Searches
------------

A completion is taken in C1 when its entry is valid, is a load, is not done,
holds the same ROB tag and is not covered by a squash sampled at C (Hanover-LQ
interface, section 3.7). The tag check reads the stored tag by LQ id and runs
in parallel with the search. The line of a taken completion is compared with
all 64 entries, and a match counts when the entry is younger than the
completing load, was done before C, is not faulted, and
``CTRL.COMPLETION_CHECK`` is set. The two completions of one cycle are not
compared with each other, because both loads read the L1 in the same cycle. A
completion with a fault neither searches nor is searched.

The snoop of S1 is compared with each done, unfaulted load that has an older
load outstanding. A completion sampled at the same edge counts as done for
both conditions, which orders the completion ahead of the snoop. Its line is
not yet in its entry, and S1 therefore also compares the snoop line with the
two C1 completions directly and merges those hits into the entries. The
outstanding loads come from a prefix in ``lq_age`` over the loads that are not
done, leaving out the two entries that the pipes address. Each of those two
is added back where it is older, not done and not taken, so the take check
gates only a few terms at the end of the snoop path.

Both searches mark their hits at the end of their cycle. A violated or
incomplete entry is not counted as safe, and a violation cannot retire before
its flush request reaches the ROB.

The snoop search can only find a load whose line the L1 later snoops. Every
line from which a load in the queue has read, through the cache or a fill
buffer, must produce a snoop when it is invalidated or leaves the L1 (rule 6
of Hanover-LQ interface, section 5.1). A load served from a fill buffer
without the line being installed would otherwise never be searched when
another core writes that line.

3.3 Flush
---------

S2 selects the oldest violated entry, counted from the head. S3 sends a
request only when that entry differs from the one that it last requested, and
drives the PC SRAM read address. S4 checks the parity of the PC word and loads
the flush flops at V+3, and the ROB samples the request at V+4. A snoop
sampled at S therefore reaches the ROB at S+5, one cycle inside the limit of
six, and a completion search at C+5. A younger violation marked while an older
one is pending is not requested, because the squash that answers the older
request covers it.

When a squash covers the entry that the arbiter last requested, the arbiter
forgets that entry, and a new violation there is requested again. A request
that a squash removes in S3 or S4, before it reaches the port, is never
recorded as requested. The refetched load can take the same entry and be
violated again, and a recorded request would then never be sent. The flush
and fence flops take the squash straight from the pins (section 3.5), because
a report that a squash sampled at Q covers must not be loaded at Q.

3.4 Allocation, retirement and fences
-------------------------------------

A1 writes slot ``k`` into entry ``tail+k``, which lies in bank
``(tail+k) mod 4``. The four PC writes and four destination/op writes of a
cycle therefore go to four different banks. A retirement sampled at R frees
its entries at R+1 and returns them in the credit count that rename samples at
R+2.

``retire_safe_count`` is the run of valid, done, unviolated entries from the
head, saturated at 31. The ROB counts its retirements in flight on the
assumption that R1 frees the entries at R+1, and the head must not advance
later than that. R1 sends the destination/op read addresses and, for loads
only, the VA/fault read addresses. R2 takes any word still in the write queue
of a bank, checks parity, rotates the four banks into slots 0 to n-1 with slot
0 at the old head, and loads the response flops. A fence returns zero VA and
fault and no parity error.

``lq_fence`` reports the youngest valid fence or lock-acquire load whose older
loads are all done. One report a cycle covers all older fences and
lock-acquire loads, and fences that finish together are reported together.
The report sampled at E is computed from the entries after E-2, so it can
still name an entry that the ROB retired in the last three cycles. It is not
a commit point. A done load older than the reported entry may still be
violated, and its flush then removes the reported entry as well.

3.5 Squash
----------

A squash sampled at Q covers every valid entry whose ROB tag is at or younger
than ``squash_rob_tag`` (Hanover-LQ interface, section 2.1). At the ports it
acts at the edge that samples it. Inside the queue, ``lq_squash`` registers
the squash at Q, and in the following cycle compares the registered tag with
all 64 entry tags. This cover vector masks the readers of the entries in that
cycle: both searches, the retire-safe count, the fence report, the tail
recovery and the freed count. The oldest-violation select compares the
registered tag with the tag that it selects, and the take check with the tag
of the completion, because the covered entries are the youngest run of the
queue. The covered entries are cleared at Q+1. The ports therefore see the entries
freed at Q, and allocation slots sampled at Q are dropped. A completion of a
covered entry sampled at Q is dropped and counted in ``STALE_COUNT``.

Slots that A1 writes at Q are written as valid, and the cover vector of the
next cycle covers them like any other entry. Q1 moves the tail back to the
first free entry after the head, which is the oldest covered entry. A squash
that covers only the slots sampled at Q frees no entry, and the tail stays at
the LQ id that the first dropped slot would have taken. Rename moves its own
tail back to the same LQ id (Hanover-LQ interface, section 3.2). The dropped
slots are registered at Q and reach the count that rename samples at Q+2. Q2
counts the freed entries into the credit count, which rename samples at Q+3.

Besides the squash register, the squash tag pins reach only the five tag
compares of the flush and fence pipelines, which must act at Q itself. Each group of four
entries has its own copy of the squash register, so that one copy drives four
compares.

4 Banks and write queues
========================

4.1 SRAM accesses
-----------------

The accesses to the SRAMs of one bank at the sustained rate are listed below.

============== ================================================= ===========================================
SRAM           Write port                                        Read port
============== ================================================= ===========================================
PC             allocation, 1 a cycle                             flush, 1 per request
destination/op allocation, 1 a cycle                             retirement, 1 a cycle
VA/fault       completions, 0.5 a cycle on average and 2 at most retirement of loads, 0.5 a cycle on average
============== ================================================= ===========================================

Only the VA/fault SRAM can be asked for two writes in one cycle, and only it
has a write queue. Read data is used only in the cycle after an enabled read,
because the kit's model does not hold read data through a disabled read.

4.2 Write queue depth
---------------------

The VA/fault word of every completion for a bank is loaded into the staging
register of that bank at C+1, with a write flag that the take check sets. A
flagged word enters the write queue at C+2, and the queue writes its oldest
word to the SRAM at each later edge while it holds one. The staging register
keeps the take check off the 49-bit queue slots.

The bit follows the occupancy N of a queue without the staging register,
which would take each word at C+1. The real queue obeys the same rule with
every word one edge later, so its count after edge E equals N after edge E-1,
and both peak at the same depth. N after an edge is the queue count less the
word that drains at the next edge, plus the staged words.
``ld_bank_ready[b]``, sampled at edge E, is loaded at E-1 from N after that
edge, and is high while N is at most 1.

The bit must fall early enough for the queue to absorb all completions that
rule 1 of Hanover-LQ interface, section 5.1 still allows. Let L be the first
edge at which the pipes sample the bit low. The occupancy after L-2 was then
at most 1, and after L-1 at most 2. Loads that sampled the bit high at L-4 to
L-1 may already have read the L1, and their completions enter the queue at L
to L+3, two at most an edge. That is eight words against four writes, and the
queue peaks at 2 + 8 - 4 = 6 words. A threshold of 0 gives the same peak,
because two words that enter an empty queue at L-1 are not written before L.
Six words is therefore the least depth, and 1 the highest threshold that it
allows.

Each queue holds six words of 49 bits (fault, va[43:6] and row), and each
staging register two more. The four queues take about 1,200 flops, which are
counted in the 7,159 flops of the first synthesis (section 9.1), and the
staging registers about 400.
Two completions for one bank in one cycle lower the bit for at least one
cycle.

A retirement read takes the youngest queued word for its row, because the word
of a squashed load can still be queued ahead of the word of the next load in
the same entry. A staged word is never read, because its load was not done in
the safe count that allowed the retirement. A word that is written at the
edge that captures a read of the same row is passed to the read as well,
because the macro does not define a read during a write.

5 Sustained rate
================

5.1 Loads and fences
--------------------

The sustained rate is four allocations, two searched completions, one snoop
and four retirements in each cycle, with no internal stall. Two completions a
cycle make at most two loads done a cycle, and four retirements a cycle
therefore need at least two fences in four entries. A fence needs no
completion and is done when it is allocated. The sustained workload therefore
allocates two loads and two fences a cycle on average.

5.2 Spread over banks
---------------------

With four allocations a cycle the tail advances by four, and slot ``k`` always
lands in the same bank. A fixed pattern such as load, fence, load, fence would
put all loads in two banks, which would then take one completion a cycle each,
the full rate of their VA/fault write port. A cycle with two completions for
one of those banks would leave a word that never drains, and the ready bit
would soon fall. The sustained workload varies the fence positions so that
each bank takes half a completion a cycle on average. It also puts the two
completions of a cycle in two different banks, and ``ld_bank_ready`` then
stays high (section 4.2).

5.3 Retire-safe count range
---------------------------

At edge E the ROB may launch no more than the count sampled at E, less its
launches at E-3, E-2 and E-1 (Hanover-LQ interface, section 3.3). These three
cycles are in flight because a retirement launched at E-3 is sampled at E-2
and frees its entries at E-1, after the state from which the count for E was
computed. At four retirements a cycle 12 entries are in flight, and the count
must read at least 16 for the ROB to launch four more. A 4-bit count would
saturate at 15 and hold retirement to three a cycle. The 5-bit count saturates
at 31 and leaves 15 entries of margin.

5.4 Credit loop and power-virus occupancy
-----------------------------------------

An entry retired at edge R is freed at R+1, returned in the count sampled at
R+2, and can be allocated again by a slot sampled at R+3. At four retirements
a cycle the entries retired at the last three edges are out of the queue,
which is 12 entries. The power virus therefore holds at most 52 of the 64
entries valid (``NUM_ENTRIES`` less 12), when rename spends each credit at
the first edge that allows it. ``+test=virus`` measured a lowest occupancy
of 52 over its power window.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

The two clocks are listed below. Setup uncertainty is 30 ps and hold
uncertainty 8 ps in both modes.

============ =============================== ===== ===================================
Clock        func                            shift Domain
============ =============================== ===== ===================================
``core_clk`` 1111 ps (900 MHz)               10 ns everything except the AXI front end
``cfg_clk``  2222 ps (450 MHz), asynchronous 10 ns ``lq_axi`` and its synchronizers
============ =============================== ===== ===================================

Only synchronized signals and held data cross between the domains. The
register handshake carries one request at a time. Its request and acknowledge
pass through ``lq_sync``. The address and data are held from request to
acknowledge and settle before the far side samples them, provided that their
delay stays within their maximum-delay constraints. The held direction,
address, data and strobes are bounded at two ``core_clk`` periods (2222 ps)
into ``core_clk``, and the read data at 1111 ps into ``cfg_clk``.

READY is driven from a register in ``lq_axi``, and the front end can take a
read and a write at the same edge. The register bank serves one request at
a time, the read first, and every response is OKAY.

6.2 Modes
---------

The two modes are set by case analysis on ``scan_en`` and ``test_mode``, as
listed below.

===== =========== ============= ====================================
Mode  ``scan_en`` ``test_mode`` Use
===== =========== ============= ====================================
func  0           0             functional operation
shift 1           1             scan shift at 100 MHz on both clocks
===== =========== ============= ====================================

In shift all clock gates are open, because the test enable of each ICG is
``scan_en``. ``test_mode`` sets the second stage of each reset synchronizer
through its set pin, so that the synchronized resets stay released while the
chains shift.

6.3 Resets
----------

``core_rst_n`` and ``cfg_rst_n`` are active low and asynchronous. Each is
synchronized into its domain by ``lq_reset_sync``, asserted asynchronously and
released synchronously. The other flops have a synchronous reset or none,
because the ASAP7 scan flops have no asynchronous reset. Each reset also
reaches the other domain, which keeps running, through a two-flop ``lq_sync``
that synchronizes both edges. An asynchronous assertion there could reach the
flops of the running domain at different edges and leave it partly reset.

The effect of each reset alone is listed below with its reason.

+----------------+------------------------------------------------+------------------------------------------+
| Reset          | Effect                                         | Reason                                   |
+================+================================================+==========================================+
| ``core_rst_n`` | The queue is cleared. Credits, the safe count  | The front end sees the reset after its   |
|                | and ``ld_bank_ready`` read zero, and no flush, | two-flop synchronizer and lowers READY   |
|                | fence or retirement response is sent. The AXI  | at the next edge. The register bank      |
|                | READY signals fall within three ``cfg_clk``    | answers the open transfer before its own |
|                | edges, a transfer already accepted completes   | reset, which waits for the front end's   |
|                | normally, and the register bank is reset after | quiet signal (``reg_quiet``).            |
|                | that. A write of which only the address or the |                                          |
|                | data was taken completes into the reset bank   |                                          |
|                | once its other half is taken.                  |                                          |
+----------------+------------------------------------------------+------------------------------------------+
| ``cfg_rst_n``  | The front end and the core half of the         | A write accepted just before the reset   |
|                | handshake are cleared, READY is low and no     | may already have crossed to the core     |
|                | response is sent. The queue and the register   | side, so it may or may not take effect.  |
|                | contents keep working.                         |                                          |
+----------------+------------------------------------------------+------------------------------------------+

A ``core_rst_n`` sequence with one open transfer takes up to 8.5 ``cfg_clk``
cycles in RTL simulation. A transfer can still be taken at the third edge,
it crosses both ways and is answered within four more, and ``reg_quiet``
reaches the register bank about 1.5 cycles later. A read and a write taken
at the same edge are handed over one after the other, which takes the
sequence to 16.5 cycles, and the bank must be cleared before the
synchronized reset falls, about one cycle after ``core_rst_n`` rises. Each
of the eight crossings on that path can resolve one destination edge later
in silicon, which adds up to six cycles, so the minimum pulse is 24
``cfg_clk`` cycles (Hanover-LQ interface, section 6). After ``core_rst_n`` rises the queue takes
inputs from the third ``core_clk`` edge that sees it high, because its
synchronizer has two stages.

7 Scan
======

Scan is full scan with the ASAP7 SDFH flops. These have only a QN output. Each
stage inverts, and a chain of odd length returns its input inverted. There are
16 chains, from ``scan_in[i]`` to ``scan_out[i]``, shifted at 100 MHz. A chain
does not mix the two clocks. The ``cfg_clk`` flops form one chain and the
``core_clk`` flops the other 15. The 8,269 scan flops of the netlist give
``core_clk`` chains of 521 to 549 flops and a ``cfg_clk`` chain of 92, which
take about 5.5 us to load. No chain ends on the first stage of a synchronizer,
because that flop must drive only the second stage to keep its full resolution
time. The reset synchronizer flops have an asynchronous reset and no scan.
They stay out of the chains and are bypassed by ``test_mode``.

In shift both clocks run in phase at 100 MHz, and the two domains are timed
together. The tester launches and strobes the scan ports at mid-cycle, which
gives them an input and output delay of 5.0 ns with the driver and load of the
other ports. In shift mode the case analysis holds the flops' SE pins at 1
rather than the ``scan_en`` port, because a constant on the clock gates' test
enable would remove their clock arcs and leave most SI pins untimed.
``scan_en`` itself is timed with the same 5.0 ns budgets as the scan ports.

8 Clock gating
==============

The idle state is an empty queue snooped every eighth cycle, and the idle
budget cannot carry a free-running trunk. The root clock gates (pointers,
searches, events, register bank and retirement) therefore sit next to the
``core_clk`` pin, where a closed gate stops its trunk with all its buffers.
The partition, port and SRAM gates sit beside their loads. The gates are
listed below.

================ ============ =============================================================================
Gate             Count        Enable
================ ============ =============================================================================
Entry partition  8            the partition holds a valid entry or is being written
Port data flops  one per port that port's valid (``alloc_valid``, ``ld0_valid``, ``snoop_valid`` and so on)
Search pipelines 1            a search, violation or flush request in flight
Pointers         1            allocation, retirement or squash in flight
Register bank    1            a register access or a counted event
Completion stage 4            a completion for that bank at the port registers
Write queue      4            a staged word or a word still to drain in that bank
Retire bypass    4            a retirement read of that bank's VA/fault SRAM
Squash tag       1            ``squash_valid``
SRAM read clock  12           read enable of that SRAM
SRAM write clock 12           write enable of that SRAM
================ ============ =============================================================================

A partition holds eight consecutive entries, which is eight partitions at 64
entries. The partition gates follow the partitioned queue of Ponomarev, Kucuk
and Ghose [PKG02]_, a multi-ported associative queue split so that empty
partitions draw no power, but not its resizing policy, domino comparators or
zero-byte encoding. The valid flops of the ports, the enable flops of the
gates, the squash and staging control flops and the synchronizers run on the
free clock.
``lq_axi`` is small and runs on ``cfg_clk`` without a gate.

The tree builder builds only the trees below the gates, below ``cfg_clk`` and
below the regional buffers of the sparse groups. The 110 ungated
``core_clk`` registers sit all over the core; they are split by region, the
six regions of the branch buffers below, each under a ``BUFx12`` at the
centre of its registers (``clk_free_buf_N``) that hangs on the trunk like a
gate. A gate with under 200 registers spread over more than 150 um of
half-perimeter (the pointer gate and the squash tag gate) drives a
``BUFx12`` beside it, which drives one ``BUFx12`` for each region at the
centre of that region's registers (``clk_region_*``). Up to run 23 the
gate took the trunk's root net rather than a branch, because of that added
level; it now hangs on its nearest branch like every other gate, because
global-route parasitics overestimate the centre and branch nets, and a
balance on global routes left the regions of a gate that skipped them 35
to 100 ps late once extracted (run 23).
Under one buffer for all ungated registers, the tree builder ran a
level-one net 196 um to 25 leaf buffers, and the registers at its far
ends came 41 ps after the near ones at SS (run 18): the retire response
registers on the north edge lay 37.2 ps after the mean over all
registers, over the 30 ps port budget, and the squash tag registers
31.6 ps. The
trunk above them is drawn by the flow. A root ``BUFx12`` under the ``core_clk``
pin drives one ``BUFx12`` at the centre of the core, which drives six
``BUFx12`` branch buffers at a quarter and three quarters of the
core height and at a sixth, a half and five sixths of its width, and every gate
except the sparse ones hangs on the nearest branch. Up to run 22 the root
drove the branches itself over 367 um of wire, 156 um of it to the
farthest branch, and the two western branch buffers saw 331 and 343 ps of
slew at SS against the library's 320 ps; from the centre the farthest
branch is 94 um away. The root net crosses the row of SRAMs in the 2 um
gap between two of them. The clock nets are given M4 to M7, but a global
route of run 22's tree database with the flow's layer adjustment put 63 um
of the root net on M2 and M3 after five passes against overflow, and none
when stopped before those passes (with 1,042 gcells then over capacity):
the router's overflow passes do not hold the clock layers. The tree builder's own trunk reached the gates
between 204 and 367 ps at SS through a root buffer at the centre of the core
(run 8), and left the means of the gated branches 84 ps apart. Each gate's
registers, and the registers of each regional buffer, then form a group,
and ``BUFx2`` delay cells are put in front of every gate or regional buffer
whose group is earlier than the target at SS, the latest mean among the
groups that have no delay cell yet. The target is taken again in each
round and only rises, since a padded group can overshoot by half a cell:
in run 22 the target stayed at the first round's value, a full route then
made every group about 50 ps later, and the groups ended 473 to 532 ps
around a target of 473 ps with nothing left below it to pad. The
``cfg_clk`` tree has no gates; the registers of each of its leaf buffers
form a group with a target of its own, and its delay cells go in front of
the leaf buffer. In run 22 the register bank's reset synchronizer, placed
35 um apart at the western edge, came 40 ps after the mean of the other
``cfg_clk`` registers at the tree stage; on the same placement the balance
took that offset to 10.1 ps at SS. They are
added a few at a time and legalized before the groups are timed again, until
each mean lies within about 10 ps of the target. Each SRAM clock pin aims
10 ps ahead of the target, and no later than 5 ps after the earliest register
that launches into its port, because a macro clocked after the flops that feed
it loses part of its 50 ps hold (section 11.4), and the budget of that lateness
is 20 ps. Its delay cells are rounded down, so that it never overshoots. Run 12
aimed at the target alone: one write clock, whose 195 launching registers
stood 15 ps early, came out 20.6 ps after the earliest of them. On run 8's placement this took
about 190 delay cells and gave 35.5 ps of skew at SS over all registers,
against 77.7 ps with the tree builder's trunk. Global routing balances the
groups again on its routes before its repairs, because the routed clock nets
moved the group means by 0 to 37 ps in run 9 and spread them over 62 ps.
Each of its rounds routes the design again in full: routed incrementally,
the clock nets that a round had changed ran partly on M2 and M3, below the
clock layers (M4 to M7), and came up to 33 ps later than the round had aimed
(run 19). The delay cells that every region of a sparse gate needs stand in
front of the gate rather than in front of each region, so that the gate,
which takes the clock early from the root net, gives its enable that time
back: before the tree stage's repair its slack was -279.0 ps in run 19 and
-169.2 ps in run 20. In run 20 the full routes still moved the group means
by up to 30 ps from round to round, and because the balance only adds
delay, the groups ended from 395.8 to 437.8 ps around a target of
406.7 ps; on the final database the north and west port registers lay
25.4 and 25.1 ps from the mean at SS, inside the 30 ps budget.

Each SRAM gate drives its macro's clock pin through a ``BUFx8`` beside it. Once
the tree is built, a register that the tree builder left on a net of an upper
level is moved to the nearest leaf buffer below that net, because it would be
clocked early and see a slow edge. Where that leaf buffer is more than 30 um
away, the register gets a leaf buffer of its own beside it, a copy of the
leaf's driver fed from the same net: in run 22 one register went to a leaf
125 um off, and its clock pin reached 88.5 ps of slew at TT after routing. The registers of a net whose clock edge is
estimated over 25 ps at SS are split into two groups or more of at most
eight, each driven by a copy of the net's buffer fed from the same input, so
that their insertion delay stays the same. The split is repeated up to three
times while such nets remain.

The data flops of a port must capture at the same edge as its valid bit, and
the enable of a port data gate therefore comes straight from the valid pin.
For the west ports this path crosses about 140 um to the gate at the middle of
the north edge, and the gate sees the clock before the registers do. The path
has 1111 ps less the 560 ps input delay, the 30 ps uncertainty, about 60 ps of
ICG setup and the time by which the mean register arrival follows the clock at
the gate. With 250 ps of difference about 210 ps remain, which makes these
three enables the tightest inputs of the west edge.

9 Floorplan
===========

9.1 Outline
-----------

The outline is a wide 1.6:1 rectangle, so that the north edge, which carries
902 signal pins, is a long edge. It is sized so that cells and macros fill 46%
of the core, which is kept low for the wire-bound CAM, and it is fixed at RTL
freeze. The areas of the 64-entry netlist, taken from the cells' LEF sizes
(the Liberty areas of the synthesis report differ), are listed below.

====================================== ====== ==========
Item                                   Count  Area (um2)
====================================== ====== ==========
synthesized cells                      71,953 9,084.0
DFFHQNx1 flops among them              8,269
scan swap to SDFHx1 and scan ties      8,269  625.5
``fakeregfile_32x46`` (6.08 x 16.8 um) 12     1,225.7
cells and macros                              10,935.2
====================================== ====== ==========

At 46% the cells and macros need 23,772 um2, which is 195.03 x 121.89 um at
1.6:1. The core is rounded to 3,615 sites of 0.054 um by 451 rows of 0.27 um,
which gives 195.21 x 121.77 um. With a margin of 2.16 um on each side the die
measures 199.53 x 126.09 um. The cell counts are those of the netlist after
the timing changes of placement run 6, whose own run started on the outline
of run 5 at 50.0%. The three searches use 8,064 line comparator
bits (64 x 42 x 3).

9.2 Bands
---------

The floorplan follows the data flow from the west edge to the north edge. The
bands are listed below.

===================== =======================================================================================================
Band                  Contents
===================== =======================================================================================================
West                  completion and snoop input flops, drivers of the three search buses, ``ld_bank_ready`` flops
Middle                entry array in eight partitions of eight entries, crossed by the search buses from the west
North of array centre ``lq_select`` and ``lq_flush_arb``, where the match vectors converge
North                 twelve macros in mirrored pairs, then allocation, retirement, squash, flush and fence flops by the pins
South                 ``lq_axi``, ``lq_regs`` and the scan ports
===================== =======================================================================================================

9.3 Macros
----------

All 152 signal pins of a ``fakeregfile_32x46`` lie on one 16.8 um edge on M4.
The macros stand in six mirrored pairs, MY beside R0, with their pin edges
facing a shared vertical channel that opens north to the flop strip and south
to the array. A pair sends about 208 signals through its channel (46 write
data, 46 read data and 12 address and enable signals per macro, with the write
mask tied), which fill about 4.3 um of M3 and M5 tracks. Each pair is placed
in one sixth of the core width (31.29 um), with a 1.08 um halo at the backs
of the macros. That leaves a channel of about 17.0 um (16.95 to 17.00 um in
placement run 5), wide enough for the
wires and the hold buffers of section 11.4, and spreads the 30 mW of the
macros along the whole north edge. The band is centred on the bump row at
y = 100 um, from 91.58 to 108.38 um above the bottom of the die.
The clock pins of the macros hang on the register tree, because a separate
macro tree can clock them well ahead of their flops and multiply the hold
buffers.

9.4 Pins
--------

Pins are grouped by interface on their edges, as listed below.

============= ============================================================ =========== ======================
Edge          Interfaces                                                   Signal pins Input and output delay
============= ============================================================ =========== ======================
North         ``alloc_``, ``retire_``, ``squash_``, ``flush_``, ``fence_`` 902         450 ps
North, middle ``core_clk``, ``core_rst_n``                                 2           \-
West          ``ld0_``, ``ld1_``, ``ld_bank_ready``, ``snoop_``            278         560 ps
South         ``axi_``                                                     106         1.1 ns
South         ``cfg_clk``, ``cfg_rst_n``                                   2           \-
South         ``scan_in``, ``scan_out``                                    32          5.0 ns in shift
South         ``scan_en``, ``test_mode``                                   2           5.0 ns in shift, 0 in func
============= ============================================================ =========== ======================

Ports are driven by ``BUFx2_ASAP7_75t_R`` and load 4 fF. Budgets count from
the mean clock arrival at the registers. The 902 north pins need about 87 um
of edge at one pin on every second M5 track, and each group can stay close to
its flops.

10 Power grid and bumps
=======================

Signals use M1 to M7. The supply uses the layers listed below.

========== ====================================
Layers     Use
========== ====================================
M1, M2     rails along the standard-cell rows
M5, M6, M7 straps that carry the rails up to M8
M8, M9     grid fed from the C4 bumps
========== ====================================

The C4 bumps stand at 40 um pitch from (20, 20) um of the lower-left corner of
the die. The bump in column ``i`` and row ``j`` is VDD when ``i + j`` is even
and VSS otherwise. The 15 bumps of the 199.53 x 126.09 um die are listed
below.

====== ====== ====== ======= ======= =======
y (um) x = 20 x = 60 x = 100 x = 140 x = 180
====== ====== ====== ======= ======= =======
100    VDD    VSS    VDD     VSS     VDD
60     VSS    VDD    VSS     VDD     VSS
20     VDD    VSS    VDD     VSS     VDD
====== ====== ====== ======= ======= =======

The macro band is centred on the row at y = 100 um, and the twelve SRAMs draw
30 mW (2.5 mW each) under it. The core keeps its 2.16 um margin, because
61 rows remain above the band for the north port flops, more than the 30
that the floorplan requires.

The IR analysis feeds each rail at the footprints of its bumps on M9. The
limit is a static drop of 3% per rail at 1.25 times the power-virus power. The
drop is proportional to power, and the limit at the power virus itself is
therefore 2.4%. Hot spots in the CAM and the macro band are cleared locally
with straps, vias and spread clock buffers, and the base grid stays as
floorplanned. Note that a strap added in the CAM takes tracks from the search
buses.

Two VSS hot spots lie beyond the last VSS bumps: the north-west corner and the
SRAM at the east end of the macro band. No VSS strap of M7 crosses that SRAM,
so its current runs west along the 0.288 um M6 straps, which held about half
of its drop. The local straps listed below are drawn before detailed routing.
M8 and M9 stay within their 2.0 um width limit.

=============================================== ====== ===============================================
Place (um of the die)                           Layer  Strap
=============================================== ====== ===============================================
x below 44 and above 164, y above 48            M9     VSS straps widened from 1.6 to 2.0 um
x below 72 and above 128, y above 84            M8     VSS straps widened from 1.6 to 2.0 um
x 1.6 to 3.6 and 196.8 to 198.8, y above 48     M9     2.0 um VSS edge straps, joined by the VSS M8 straps
x 193.99 to 194.53, y 88.9 to 110.8             M7     VSS strap over the east SRAM, joined to M6 and M8
=============================================== ====== ===============================================

11 Timing budgets
=================

The budgets below are estimates from the ASAP7 Liberty at SS (RVT, 0.63 V, 100
C), with estimated net loads and no wire resistance. What a budget leaves is
for wires and clock skew.

11.1 One-cycle search
---------------------

C1 and S1 each compare and qualify all 64 entries in one cycle. The compare
path is listed below. The bus drive was estimated for a fan-out to 96
entries and is kept as an upper bound for 64.

================================================ ====
Step                                             ps
================================================ ====
launch, SDFHx1 clock to QN                       75
bus drive to 64 comparators, three buffer levels 125
compare, XNOR2xp5                                63
42-bit match, four gate levels                   283
qualify and set violated                         58
cell delay                                       604
OCV, 5%                                          30
setup, SDFHx1                                    42
setup uncertainty                                30
left for wires and skew                          405
period                                           1111
================================================ ====

The take check and the age masks run beside the compare and must reach the
final gate of each entry about 550 ps after the edge. The take check reads a
stored tag by LQ id, compares nine bits and applies the squash cover, which
makes it the first candidate for SLVT.

11.2 West inputs
----------------

The west ports have 560 ps of input and output delay. The time left inside the
block is listed below.

================================================= ====
Item                                              ps
================================================= ====
period                                            1111
input delay, from the mean clock arrival          560
setup uncertainty                                 30
setup, SDFHx1                                     42
port register skew from the mean arrival, allowed 30
left for the input path                           449
================================================= ====

The input flops sit next to their pins, and the data inputs use little of
this. For ``ld_bank_ready`` the output delay, uncertainty and register skew
leave 491 ps, which is 416 ps for the path to the pin after 75 ps of clock to
output. The port gate enables of section 8 are the tight west paths.

11.3 Flush SRAM read
--------------------

S4 reads the PC word, selects the bank and checks parity before the flush
flops. The path is listed below.

=========================================== ====
Step                                        ps
=========================================== ====
macro clock to data, 218 ps with 10% derate 240
bank select, AO222x2                        74
parity over 22 bits, five XOR2xp5 levels    384
error OR                                    49
cell delay                                  747
OCV on standard cells, 5%                   25
setup, SDFHx1                               41
setup uncertainty                           30
left for wires and skew                     268
period                                      1111
=========================================== ====

The PC itself reaches the flush flops in about 320 ps, and parity is the long
path. R2 has the same macro and parity delay with the slot rotation after it,
which leaves about 250 ps. Both figures rest on the typical-only macro view.

11.4 Macro hold
---------------

The macro inputs need 50 ps of hold at all corners. The delay that each input
needs at FF is listed below.

============================================= =========
Item                                          ps
============================================= =========
macro hold time, typical view                 50
hold uncertainty                              8
skew allowed between launching flop and macro 20
data delay required                           78
SDFHx1 clock to QN at FF, less 5%             28
delay to add                                  50
HB1xp67 at FF, less 5%                        11 each
buffers per input                             5 (55 ps)
============================================= =========

Each macro has 58 timed inputs (read and write addresses, enables and write
data, with the write mask tied). The twelve macros need about 3,500 hold
buffers (200 um2), 580 in each channel.

11.5 Repair margins
-------------------

Each setup repair aims above zero by what the later stages lost, so that
the routed block keeps its slack. The worst setup slack at SS of runs 8
and 12 is listed below for each stage.

=============================== ============ ============ ======
Stage                           Run 8 (ps)   Run 12 (ps)  Margin
=============================== ============ ============ ======
placement, after repair         +14.0        +14.0        20
clock tree, after repair        -1.2         +25.2        40
global route, before repair     ..           -73.0        ..
global route, after repair      -32.9        +30.4        30
detailed route, extracted       -62.8        -36.2        ..
ECO, extracted                  ..           +10.8        10
=============================== ============ ============ ======

The clock tree stage repairs to a margin of 40 ps, the loss from the tree
to global routing in run 8 (31.7 ps) rounded up, and global routing to
30 ps, the loss to extracted parasitics in run 8 (29.9 ps). In run 12 the
routes lost more: 98 ps from the tree to global routing before its repair,
with the second latency balance in between, and 67 ps from global to
detailed routing. The margins therefore do not carry the block
to sign-off alone, and the ECO stage closes the rest with threshold-voltage
swaps on extracted parasitics, aiming at 10 ps.

Hold is repaired to 10 ps after the tree and after global routing. Routing
took 30 scan inputs of run 12 below 5 ps at FF (the worst 0.1 ps), and the
ECO stage puts a delay buffer in front of every endpoint under 5 ps, not only
the failing ones.

The ECO stage first trims the clock of the port registers on the
extracted wires. The tree and global-route stages balance on estimated
parasitics, and the leaf nets below one gate can end up to 70 ps apart
once extracted. A port register more than 25 ps from the mean arrival of
its clock at SS or FF gets its leaf buffer swapped one threshold-voltage
flavor faster (RVT, LVT, SLVT) when it is late and one slower when it is
early. A swap keeps the outline, pins and wires, so nothing is routed
again. A leaf with no flavor left in its direction passes the swap to the
buffer above it, never to the trunk, and a round is kept only if the worst
offset falls. On the routed database of run 23's placement with the
present tree, one round swapped 21 leaf buffers (15 slower in the
allocation gate and the squash tag region, 6 faster in the second load
port) and took the largest offset of a port register from the mean from
32.4 to 24.3 ps, against the 30 ps budget.

Placement and the tree stage repair slew on estimated wires only. The ECO
stage therefore gives every signal net with a load over 300 ps of slew at
SS on the extracted wires a ``BUFx8`` beside its driver, which takes the
loads over that level. In run 22 a ``BUFx3`` inserted by placement drove
eight loads up to 118 um away at 363 to 383 ps, its nearest load only 20 ps
better than its farthest, so the driver and not the wire was short. On
run 22's routed database the stage put eight such buffers and left the
two slew violations of the old trunk's clock pins, which it does not touch.

The ECO's buffers send their nets, and only those, through the detailed
router again. The router can stop on a pin without an access point
(DRT-1231) on a net that the ECO did not touch, as in run 16. Each routing
attempt is therefore a session of its own on the repair session's database,
three at most, and each later attempt first takes up the wires of the nets
whose pins stopped an earlier one, so that the router draws them anew.

12 Libraries
============

12.1 Threshold voltages
-----------------------

Cells are LVT and RVT. SLVT is used only where a path needs it, and on at most
25% of the cells. The budgets of section 11 close in RVT before wires, and
SLVT is kept for the take check and for what the routed design shows.

12.2 SRAM model
---------------

The ``fakeregfile_32x46`` of the kit has only a typical Liberty view (0.7 V,
25 C). Every figure that rests on its timing is an estimate, and its instances
carry a 10% derate. Its power tables are placeholders, which charge 1.345 pJ
on every edge of ``rclk`` and ``wclk`` (2.4 mW per running clock pin at 900
MHz) and 128.9 uW of leakage. The specification takes 2.5 mW per SRAM instead.
Power and IR therefore read a run-time copy of the view without internal and
leakage power, and sign-off adds 2.5 mW for each instance. The timing tables
are used as the kit has them.

13 Protocol models
==================

The protocol of the queue and its neighbours is checked by two Murphi models
in ``model/``. ``lq_messages.m`` takes each completion, snoop, squash,
retirement and report as one atomic step. ``lq_pipeline.m`` steps the same
protocol edge by edge with the stage timing of section 3. Both run a program
of two loads and a fence against a remote core that stores two lines in
order, with one eviction and one branch squash. The message model has three
entries. The pipeline model has two entries, so that the fence waits for a
credit, and one bank. ``lq_model.py`` is the cycle-level reference model of
the queue in Python, with its own tests.

The properties of the models are listed below.

============ ===================================================================================
Property     Fails when
============ ===================================================================================
TSO          two loads return values against the order of the remote stores
coherence    a younger load returns an older value of a line than an older load of that line
data         a load retires with a value read by a squashed instance of it
ownership    a completion is taken by another instance of its load, or rename and the queue
             disagree on an LQ id
credits      credits, entries and returns in flight do not add up
retire       the ROB retires an entry that is not safe (pipeline model only)
deadlock     some load can no longer retire
============ ===================================================================================

Faults, lock-acquire loads, the registers, parity, reset and the write queue
are not modelled. The pipeline model keeps ``ld_bank_ready`` high, because
two loads cannot fill a write queue. Its deadlock proof runs without
evictions, because with them its 1.1 million states take about an hour at
about 300 states a second. Its safety run keeps the eviction.

Each model is also run with one rule of a neighbour or of the queue relaxed,
and that run must fail on the property named. Four such runs made the
interface tighten its rules. They are listed below.

=========================== ======== ============== ===================================================
Relaxed rule                Model    Fails on       Rule of the Hanover-LQ interface
=========================== ======== ============== ===================================================
``RENAME_TAIL_LITERAL``     both     ownership      after a squash that covers only the slots of its
                                                    own edge, rename's tail returns to the first
                                                    dropped slot (section 3.2)
``L1_FILL_WITHOUT_INSTALL`` messages coherence, TSO every line that a load read produces a snoop when
                                                    it is invalidated or leaves the L1 (section 5.1,
                                                    rule 6)
``ROB_STRICT_FENCE``        pipeline fence report   a fence report may name an entry already retired,
                                                    and it is not a commit point (section 3.6)
``ARBITER_RECORDS_KILLED``  pipeline deadlock       a request that a squash removes before the port is
                                                    never recorded (section 3.5)
=========================== ======== ============== ===================================================

The other relaxed runs (squash ignored by the pipes, reports dropped by the
ROB, a record kept across a covering squash, a snoop overtaking a
completion, the launches in flight ignored, an unqualified flush flop and
the snoop check off) break rules that the interface already had. The fault
runs and the reference model tests are made by ``make model``.

14 References
=============

.. [PKG02] D. Ponomarev, G. Kucuk and K. Ghose, "Energy-Efficient Design of
   the Reorder Buffer", PATMOS 2002.
