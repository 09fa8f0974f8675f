.. ===========================================================================
.. design_review.rst  Hanover-LQ review findings and their cover
.. ===========================================================================

==========================
Hanover-LQ design review
==========================

1 Findings
==========

The plan of Hanover-LQ was reviewed against the requirements by working
concrete cases through it, and its faults were fixed before design work (DR-1
to DR-13). The architecture was reviewed again once the Hanover-LQ interface
was written (R2-1 to R2-5), and the protocol models of Hanover-LQ
specification, section 13 found four more (R3-1 to R3-4). Each finding is
listed below with the failing case, its severity, the fix and the testbench
run that covers it. Where no run covers a finding, the table says so.

+-------+----------------------------------------+----------+----------------------------------------+--------------------------------------------+
| ID    | Failing case                           | Severity | Fix                                    | Covered by                                 |
+=======+========================================+==========+========================================+============================================+
| DR-1  | Bank 1's write queue fills and a       | high     | ``ld_bank_ready`` acts before the L1   | ``+test=bankfull`` reads two loads a cycle |
|       | completion of line X is held after its |          | read, and each bank queue keeps room   | into one bank until its ready bit falls,   |
|       | L1 read. An invalidation of X is       |          | for all loads already past it. The L1  | snoops the line of the last presented read |
|       | searched before the held completion    |          | presents a completion no later than a  | while the bit is low and expects the flush |
|       | arrives and hits nothing, and a        |          | snoop that follows its read            | at S+5. It fails when no read waited for   |
|       | load-load reordering retires without a |          | (Hanover-LQ interface, section 5.1,    | the bit. The L1 model of the testbench     |
|       | flush. A fixed load and fence pattern  |          | rules 1 and 2). The sustained workload | flags rule 1. ``+test=workload`` fails if  |
|       | fills two banks in normal traffic.     |          | varies the fence positions.            | ``ld_bank_ready`` falls.                   |
+-------+----------------------------------------+----------+----------------------------------------+--------------------------------------------+
| DR-2  | A fence never writes its VA/fault      | high     | The VA/fault word is read and checked  | ``+test=retire`` puts fences into the      |
|       | word, and retirement returned stale or |          | only for loads. A fence returns zero   | entries of eight squashed faulting loads.  |
|       | unknown data, a false parity error, or |          | VA and fault and no parity error.      | ``+test=parity`` puts a fence into the     |
|       | the fault code of a squashed load that |          |                                        | entry of a squashed load whose VA/fault    |
|       | held the entry before.                 |          |                                        | word was corrupted. No gate-level run from |
|       |                                        |          |                                        | random or all-ones SRAM contents is part   |
|       |                                        |          |                                        | of the testbench.                          |
+-------+----------------------------------------+----------+----------------------------------------+--------------------------------------------+
| DR-3  | A flush for tag 0x25 is in the         | high     | All flush stages, the output flops     | ``+test=squash`` squashes at each edge     |
|       | pipeline when the ROB squashes from    |          | included, apply the squash of the same | from V to V+4, with tags across the wrap   |
|       | 0x20 at edge 10, and the ROB samples   |          | edge, and a covered request is not     | point, and fails on any flush after the    |
|       | it at edges 12 and 13 after its tail   |          | sampled after the squash edge. The ROB | squash edge.                               |
|       | has moved back.                        |          | side is settled by R2-2.               |                                            |
+-------+----------------------------------------+----------+----------------------------------------+--------------------------------------------+
| DR-4  | A squash and four allocation slots are | high     | Slots sampled with a squash are        | ``+test=squash`` sends 30 squashes, each   |
|       | sampled together. Written, the slots   |          | dropped and their credits returned.    | with four slots at its edge. Every run     |
|       | sit behind the restored tail and block |          |                                        | ends by draining the queue and checking    |
|       | retirement. Dropped silently, they     |          |                                        | that rename holds all ``NUM_ENTRIES``      |
|       | leak four credits, and rename runs dry |          |                                        | credits.                                   |
|       | after 16 such squashes.                |          |                                        |                                            |
+-------+----------------------------------------+----------+----------------------------------------+--------------------------------------------+
| DR-5  | ``core_rst_n`` asserts just after an   | high     | READY falls within three ``cfg_clk``   | ``+test=core_reset`` resets at seven       |
|       | AR is accepted. The core side loses    |          | edges, a transfer already accepted     | phases of an AXI read and write, with a    |
|       | the request and RVALID never rises,    |          | completes normally, and the register   | read waiting through the reset, and        |
|       | and READY stays high long enough to    |          | bank is reset only after the front end | expects OKAY and the old or reset          |
|       | accept a transfer into logic in reset. |          | has stopped accepting (Hanover-LQ      | ``CTRL``. It also holds the responses of a |
|       |                                        |          | interface, section 6). The earlier     | read and a write taken at one edge from 2  |
|       |                                        |          | fix, an SLVERR answer to the open      | to 60 ``cfg_clk`` cycles into the reset    |
|       |                                        |          | transfer, was replaced under R2-4.     | and expects ``CTRL`` at 3 and              |
|       |                                        |          |                                        | ``STALE_COUNT`` to count only completions  |
|       |                                        |          |                                        | after the restart. The same is expected    |
|       |                                        |          |                                        | when a read and a write are taken at the   |
|       |                                        |          |                                        | last edge at which READY is high, with the |
|       |                                        |          |                                        | pulse at its minimum length, at eight      |
|       |                                        |          |                                        | phases of ``cfg_clk``. ``+test=cfg_reset`` |
|       |                                        |          |                                        | resets at four phases, then presents a     |
|       |                                        |          |                                        | read and a write together in the first     |
|       |                                        |          |                                        | cycle after the reset.                     |
+-------+----------------------------------------+----------+----------------------------------------+--------------------------------------------+
| DR-6  | A squash frees entry 15 and a new load | high     | The pipes see the squash and present   | ``+test=squash`` presents a completion at  |
|       | takes it. The fill of the squashed     |          | no completion for a covered load after | the squash edge of its load, then          |
|       | load then returns, and its completion  |          | the squash edge. Completions carry the | completions with a wrong tag, for a free   |
|       | marks the new load done with the wrong |          | ROB tag, and a completion whose tag    | entry, for a fence and for a done load,    |
|       | line.                                  |          | differs, or that a squash of the same  | and reads ``STALE_COUNT``.                 |
|       |                                        |          | edge covers, is dropped and counted in |                                            |
|       |                                        |          | ``STALE_COUNT``.                       |                                            |
+-------+----------------------------------------+----------+----------------------------------------+--------------------------------------------+
| DR-7  | Two loads of one line complete in the  | medium   | Completions of one cycle are not       | ``+test=latency`` completes a same-line    |
|       | same cycle, the pair compare marks the |          | compared with each other. A snoop of   | pair with no flush, then the pair with a   |
|       | younger one violated, and a loop over  |          | that edge still searches both.         | snoop of that edge, which flushes. The hit |
|       | one line retires about one load per    |          |                                        | counters are read back.                    |
|       | flush.                                 |          |                                        |                                            |
+-------+----------------------------------------+----------+----------------------------------------+--------------------------------------------+
| DR-8  | The sustained mix finishes about two   | medium   | ``fence_rob_tag`` names the youngest   | ``+test=fence`` expects twelve fences      |
|       | fences a cycle, and a report of one    |          | ready fence or lock-acquire load and   | behind one load to retire with it within   |
|       | fence a cycle caps retirement at two a |          | covers all older ones.                 | ten cycles. ``+test=workload`` fails if a  |
|       | cycle.                                 |          |                                        | report trails a ready fence by more than   |
|       |                                        |          |                                        | two cycles.                                |
+-------+----------------------------------------+----------+----------------------------------------+--------------------------------------------+
| DR-9  | The kit's view of                      | high     | The read and write clocks of each SRAM | ``+test=virus`` gives the activity that    |
|       | ``fakeregfile_32x46`` charges 1.345 pJ |          | are gated by its enables. Power and IR | sign-off power and IR read. No testbench   |
|       | on each clock edge, 2.4 mW per running |          | read a copy of the view without        | run checks the power itself.               |
|       | clock pin at 900 MHz, about 58 mW for  |          | internal and leakage power and charge  |                                            |
|       | twelve macros in the virus run, on top |          | 2.5 mW an instance. The north-band     |                                            |
|       | of the 2.5 mW per macro that sign-off  |          | grid is sized for 1.25 times that,     |                                            |
|       | adds.                                  |          | with a bump row over the band.         |                                            |
+-------+----------------------------------------+----------+----------------------------------------+--------------------------------------------+
| DR-10 | All 152 signal pins of                 | medium   | Mirrored pairs (MY beside R0) around   | No testbench run. The floorplan check in   |
|       | ``fakeregfile_32x46`` lie on one edge  |          | six shared vertical channels in the    | CI (orientation and keep-outs) and the     |
|       | on M4, which is 16.8 um long. Twelve   |          | north band. Each channel holds the     | placed layout picture.                     |
|       | macros facing south need 202 um of a   |          | wires and hold buffers of its pair.    |                                            |
|       | 160 um edge, and side by side some     |          |                                        |                                            |
|       | pins face the back of a neighbour.     |          |                                        |                                            |
+-------+----------------------------------------+----------+----------------------------------------+--------------------------------------------+
| DR-11 | The first estimate at 96 entries made  | medium   | The core is set from the first         | No testbench run. The cell count and area  |
|       | the plan's 160 x 100 um core too       |          | synthesis at 46%, which gives 187.76 x | of the first synthesis (runs/size.rst) and |
|       | small. At 64 entries the synthesized   |          | 117.45 um (Hanover-LQ specification,   | the utilization script on the placed       |
|       | cells (9,363 um2), their scan swap     |          | section 9.1).                          | design.                                    |
|       | (522 um2) and the macros (1,226 um2)   |          |                                        |                                            |
|       | would fill it to 69%.                  |          |                                        |                                            |
+-------+----------------------------------------+----------+----------------------------------------+--------------------------------------------+
| DR-12 | The plan clocked all port input flops  | medium   | Only the port valid flops and the gate | ``+test=idle`` gives the activity of the   |
|       | free, about 660 flops along the north  |          | enables run free, next to the clock    | idle state. No testbench run checks the    |
|       | and west edges that toggle in idle.    |          | pin. The data flops of each port are   | power itself.                              |
|       |                                        |          | gated by its valid.                    |                                            |
+-------+----------------------------------------+----------+----------------------------------------+--------------------------------------------+
| DR-13 | Credits return a few cycles after      | low      | The virus holds all entries valid      | ``+test=virus`` fails unless its lowest    |
|       | retirement, and at four allocations a  |          | except the 12 in the credit loop, 52   | occupancy over the power window is         |
|       | cycle some entries are always free.    |          | of 64 (Hanover-LQ specification,       | ``NUM_ENTRIES`` less 12. It measured 52.   |
|       | The power virus cannot hold all        |          | section 5.4).                          |                                            |
|       | entries valid.                         |          |                                        |                                            |
+-------+----------------------------------------+----------+----------------------------------------+--------------------------------------------+
| R2-1  | A squashed load completes late for a   | high     | None needed. The pipes present no      | ``+test=squash`` drops a completion at the |
|       | refetched load that got the same LQ id |          | completion for a covered load after    | squash edge and completes the refetch with |
|       | and ROB tag, and the tag check cannot  |          | the squash edge (Hanover-LQ interface, | the same LQ id and tag. It also squashes a |
|       | tell them apart.                       |          | section 5.1, rule 4), and a completion | load after its read and fails if the pipes |
|       |                                        |          | covered by a squash of the same edge   | present it.                                |
|       |                                        |          | is dropped (section 3.7).              |                                            |
+-------+----------------------------------------+----------+----------------------------------------+--------------------------------------------+
| R2-2  | The ROB discards a flush request       | high     | The ROB discards a report only when    | ``+test=squash`` puts a flush on the port  |
|       | during a squash that does not cover    |          | its squash covers the tag of the       | one edge before, at and after an unrelated |
|       | it. The arbiter still holds that entry |          | report (Hanover-LQ interface, section  | squash and checks that the ROB answers it. |
|       | as its last request and does not send  |          | 5.2, rule 2). The arbiter forgets its  | It violates a refetched load again after a |
|       | it again, and the core hangs.          |          | last request when a squash covers that | squash at V+6 and expects a new request.   |
|       |                                        |          | entry.                                 |                                            |
+-------+----------------------------------------+----------+----------------------------------------+--------------------------------------------+
| R2-3  | The retire-safe count did not say who  | high     | The count sampled at edge E is         | ``+test=retire`` runs a ROB model that     |
|       | subtracts the retirements in flight,   |          | computed from the entries after E-2,   | subtracts its launches in flight and fails |
|       | and the ROB could retire past the safe |          | the ROB subtracts its launches at E-3, | if they never limited retirement. The      |
|       | run.                                   |          | E-2 and E-1, and the range is 0 to 31  | reference model flags any retired entry    |
|       |                                        |          | (Hanover-LQ interface, section 3.3).   | that was not safe. The run then expects    |
|       |                                        |          | An entry inside the safe run cannot    | 2,000 retirements in 500 cycles.           |
|       |                                        |          | become unsafe, because a violation     |                                            |
|       |                                        |          | needs an older load that is not done.  |                                            |
+-------+----------------------------------------+----------+----------------------------------------+--------------------------------------------+
| R2-4  | Each reset asserted asynchronously     | high     | Both edges of each reset are           | ``+test=core_reset`` and                   |
|       | into the synchronous logic of the      |          | synchronized into the other domain,    | ``+test=cfg_reset`` assert and release     |
|       | other domain, which keeps running, and |          | and the reset of the register bank     | each reset near eight phases of the other  |
|       | flops there could see it at different  |          | waits until the AXI front end has      | clock, with traffic after each.            |
|       | edges.                                 |          | stopped accepting transfers            | ``+test=core_reset`` also expects the      |
|       |                                        |          | (Hanover-LQ interface, section 6).     | register bank reset while RREADY and       |
|       |                                        |          |                                        | BREADY are held low for up to 60           |
|       |                                        |          |                                        | ``cfg_clk`` cycles. The reset crossings    |
|       |                                        |          |                                        | are listed for the sign-off crossings      |
|       |                                        |          |                                        | check.                                     |
+-------+----------------------------------------+----------+----------------------------------------+--------------------------------------------+
| R2-5  | The snoop of an invalidation of X      | high     | The L1 presents the snoop at an        | ``+test=random`` and ``+test=bankfull``.   |
|       | arrives after the completion of an     |          | earlier edge than any completion whose | The L1 model of the testbench places each  |
|       | older load that read Y after the       |          | cache read followed the invalidation,  | snoop only where rules 2 and 3 allow, and  |
|       | invalidation. That load is then done,  |          | and before it acknowledges the         | flags a planned snoop that has no such     |
|       | and a younger load that read the old X |          | invalidation (Hanover-LQ interface,    | place.                                     |
|       | is not marked.                         |          | section 5.1, rule 3).                  |                                            |
+-------+----------------------------------------+----------+----------------------------------------+--------------------------------------------+
| R3-1  | A squash covers only the slots sampled | high     | Slots sampled with the squash count as | ``+test=squash`` squashes from the tag of  |
|       | at its own edge. Rename, which had     |          | covered, and rename's tail returns to  | the next allocation, with four slots at    |
|       | advanced its tail over them, keeps     |          | the LQ id of the first dropped slot    | the squash edge, in 15 of its 30 rounds.   |
|       | that tail, and rename and the queue    |          | (Hanover-LQ interface, section 3.2).   | The reference model flags any later slot   |
|       | then disagree on the LQ ids of later   |          |                                        | whose LQ id from rename differs from the   |
|       | loads.                                 |          |                                        | tail of the queue.                         |
+-------+----------------------------------------+----------+----------------------------------------+--------------------------------------------+
| R3-2  | A load misses and is served from a     | high     | Every line from which a load in the    | ``+test=latency`` reads a line through the |
|       | fill buffer without the line being     |          | queue has read, through the cache or a | L1 and lets it leave by each of the three  |
|       | installed. A later invalidation of     |          | fill buffer, produces a snoop when it  | ways (fill buffer released without         |
|       | that line produces no snoop, and a     |          | is invalidated or leaves the L1        | install, remote store to a line in a fill  |
|       | younger load that read the old value   |          | (Hanover-LQ interface, section 5.1,    | buffer, eviction after install), and       |
|       | is not marked.                         |          | rule 6).                               | expects the flush. ``+test=random`` runs   |
|       |                                        |          |                                        | an L1 model with three lines and two fill  |
|       |                                        |          |                                        | buffers that flags rule 6, and fails if no |
|       |                                        |          |                                        | fill buffer was released without install.  |
|       |                                        |          |                                        | With ``+l1_fill_without_install`` the      |
|       |                                        |          |                                        | model breaks rule 6, and both runs fail on |
|       |                                        |          |                                        | it.                                        |
+-------+----------------------------------------+----------+----------------------------------------+--------------------------------------------+
| R3-3  | The fence report sampled at E is       | medium   | A report may name an entry already     | ``+test=fence`` lets the ROB retire a      |
|       | computed from the entries after E-2    |          | retired, and it is not a commit point, | fence while the report still names it. No  |
|       | and names a fence that the ROB retired |          | because a violated older load flushes  | run directs a report while an older done   |
|       | in the last three cycles. A ROB that   |          | the reported entry with it (Hanover-LQ | load is violated.                          |
|       | rejects such a report sees an          |          | interface, section 3.6).               |                                            |
|       | unexpected report.                     |          |                                        |                                            |
+-------+----------------------------------------+----------+----------------------------------------+--------------------------------------------+
| R3-4  | A squash kills a flush request in S3,  | high     | A request that a squash removes before | ``+test=squash`` squashes at V+2, violates |
|       | before the port, and the arbiter       |          | it reaches the port is never recorded  | the refetched load in the same entry and   |
|       | records the entry as requested. The    |          | as requested (Hanover-LQ interface,    | expects its request at S+5.                |
|       | refetched load takes the same entry    |          | section 3.5).                          |                                            |
|       | and is violated again, and its flush   |          |                                        |                                            |
|       | is never sent.                         |          |                                        |                                            |
+-------+----------------------------------------+----------+----------------------------------------+--------------------------------------------+

2 Bench runs
============

The testbench has the twelve runs listed below by their plusargs. Each run
ends by draining the queue and checking that rename holds all its credits.

==================== ====================================================================================
Run                  Contents
==================== ====================================================================================
``+test=workload``   sustained rate, throughput figures and the activity for power
``+test=virus``      all ports busy, all entries outside the credit loop valid, alternating search lines
``+test=idle``       empty queue snooped every eighth cycle
``+test=latency``    directed searches, the snoop to flush latency, check enables and registers
``+test=bankfull``   both pipes into one bank until ``ld_bank_ready`` falls
``+test=fence``      fence and lock-acquire reports
``+test=squash``     squashes against allocation, completion, flush and refetch, and stale completions
``+test=retire``     retirement responses and the retire-safe count
``+test=parity``     errors injected into PC, destination/op and VA/fault words
``+test=core_reset`` ``core_rst_n`` alone in traffic, at each AXI phase and near each ``cfg_clk`` phase
``+test=cfg_reset``  ``cfg_rst_n`` alone in traffic, at each AXI phase and near each ``core_clk`` phase
``+test=random``     random traffic against the reference model, seed 1
==================== ====================================================================================

Parity errors are injected through the fault package of the SRAM simulation
model (``tb/fakeregfile_32x46.sv``). It inverts chosen bits of the next write
whose data matches a given word, and the reference model is told of the same
write. ``+test=parity`` corrupts three words of each SRAM kind, and it also
checks that a fence in the entry of a squashed load with a corrupted VA/fault
word reports no error.
