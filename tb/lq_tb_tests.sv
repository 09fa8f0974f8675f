// ============================================================================
// lq_tb_tests.sv  Runs of the Hanover-LQ testbench
// ============================================================================

module lq_tb_tests;

  import lq_tb_pkg::*;
  import lq_ref_pkg::*;
  import lq_core_pkg::*;
  import lq_pipe_pkg::*;

  localparam int WORKLOAD_CYCLES = 8000;
  localparam int VIRUS_CYCLES    = 4000;
  localparam int IDLE_CYCLES     = 2000;
  localparam int RANDOM_CYCLES   = 15000;
  localparam int L1_CYCLES       = 10000;
  localparam int STALE_BEFORE    = 10;
  localparam int STALE_AFTER     = 50;

  // Shortest core_rst_n pulse, in cfg_clk cycles. A read and a write taken at
  // the last READY edge put the bank's reset up to 16.5 cycles after the
  // fall, which a pulse of 15.5 still covers here. Each of the eight
  // crossings on that path can resolve one edge later in silicon.
  localparam int CORE_RESET_MIN_CYCLES = 24;

  localparam logic [41:0] LINE_A = 42'h0A0_0000_0A0A;
  localparam logic [41:0] LINE_B = 42'h0B0_0000_0B0B;
  localparam logic [41:0] LINE_C = 42'h0C0_0000_0C0C;
  localparam logic [41:0] LINE_D = 42'h0D0_0000_0D0D;

  localparam int DISTANCES [9] = '{1, 2, 5, 16, 31, 47, 64, 69, 80};

  lq_reference    reference;
  lq_core_model   core;
  lq_load_pipes   pipes;
  lq_snoop_source snoops;
  logic [8:0]     next_tag;
  bit             register_reads;
  bit             reader_running;
  real            phase_step;

  initial begin
    next_tag       = '0;
    register_reads = 1'b0;
    reader_running = 1'b0;
    phase_step     = 0.25;
  end

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Design review findings and the runs that cover them:
  //
  //   DR-1   bankfull (ready falls, snoop in the window, L1 rules asserted),
  //          workload (ld_bank_ready stays high)
  //   DR-2   retire (fences in entries of squashed faulting loads), parity
  //   DR-3   squash (a squash at each stage of the flush pipeline)
  //   DR-4   squash (squash with full allocation), every run (credits back)
  //   DR-5   core_reset (core_rst_n at each phase of an AXI read and write,
  //          with read and write responses held through it, and with a read
  //          and a write taken at the last READY edge of a minimum pulse)
  //   DR-6   squash (completion at the squash edge, wrong tag)
  //   DR-7   latency (same-line pairs, no flush, counters read back)
  //   DR-8   fence, workload (report lag bound)
  //   DR-9   virus gives the activity of the SRAM power figure
  //   DR-10  floorplan finding, not seen by a testbench
  //   DR-11  area finding, not seen by a testbench
  //   DR-12  idle gives the activity of the idle power figure
  //   DR-13  virus prints its lowest occupancy
  //
  // Counterexamples of the protocol models and the cases that repeat them:
  //
  //   RENAME_TAIL_LITERAL     squash, squash that covers only its own slots
  //   PIPES_IGNORE_SQUASH     squash, load read before the squash that covers it
  //   ROB_DROPS_REPORTS       squash, flush on the port during an unrelated squash
  //   ARBITER_KEEPS_RECORD    squash, violation again after a covering squash
  //   ARBITER_RECORDS_KILLED  squash, the same with the squash at the filter stage
  //   FLUSH_OUT_UNQUALIFIED   squash, squash at V+3
  //   L1_FILL_WITHOUT_INSTALL latency (fill buffer released without install, store to a line
  //                           in a fill buffer, eviction after install) and random (L1 model)
  //   L1_SNOOP_OVERTAKES      bankfull and random, with the L1 model asserting the order
  //   SNOOP_CHECK off         latency, snoop check off
  //   ROB_IGNORES_IN_FLIGHT   retire, with the launches in flight limiting retirement
  //   ROB_STRICT_FENCE        fence, report of a fence that the ROB has retired

  task automatic run(string test);
    reference = hanover_lq_tb.reference;
    core      = hanover_lq_tb.core;
    pipes     = hanover_lq_tb.pipes;
    snoops    = hanover_lq_tb.snoops;

    // Breaks L1 rule 6 on purpose, to show that the bench notices
    if ($test$plusargs("l1_fill_without_install"))
      pipes.l1.release_snoop = 1'b0;
    case (test)
      "workload":   workload();
      "virus":      virus();
      "idle":       idle();
      "latency":    latency();
      "bankfull":   bankfull();
      "fence":      fence();
      "squash":     squash();
      "retire":     retire();
      "parity":     parity();
      "core_reset": core_reset();
      "cfg_reset":  cfg_reset();
      "random":     random_traffic();
      default:      hanover_lq_tb.error({"unknown test ", test});
    endcase
  endtask

  // ==========================================================================
  // Directed scenario helpers
  // ==========================================================================

  function automatic longint now();
    return hanover_lq_tb.edge_count;
  endfunction

  task automatic wait_edges(int count);
    hanover_lq_tb.wait_edges(count);
  endtask

  task automatic wait_until(longint at);
    while (now() < at)
      wait_edges(1);
  endtask

  task automatic fail(string text);
    hanover_lq_tb.error(text);
  endtask

  // Only directed allocation and reads, quick retirement and flush answers
  task automatic directed_mode();
    hanover_lq_tb.traffic_off();
    pipes.reads_enabled  = 1'b0;
    pipes.order          = ORDER_OLDEST;
    pipes.latency_min    = 1;
    pipes.latency_max    = 1;
    core.retire_mode     = RETIRE_MAX;
    core.retire_cap      = 4;
    core.fence_gating    = 1'b1;
    core.flush_delay_min = 3;
    core.flush_delay_max = 3;
    next_tag             = core.next_tag;
  endtask

  function automatic logic [8:0] slot(logic [1:0] kind, logic [41:0] line = '0, bit group_end = 1'b0,
                                      logic [5:0] fault = '0, bit hold = 1'b1);
    alloc_spec_t spec;
    spec           = '0;
    spec.kind      = kind;
    spec.hold      = hold;
    spec.group_end = group_end;
    spec.fixed_tag = 1'b1;
    spec.tag       = next_tag;
    spec.pc        = {$urandom(), $urandom()};
    spec.dest      = 8'($urandom());
    spec.op        = {$urandom(), 4'($urandom())};
    spec.line      = line;
    spec.va        = {$urandom(), $urandom()};
    spec.fault     = fault;
    core.directed.push_back(spec);
    next_tag++;
    return spec.tag;
  endfunction

  // Fences that retire at once move the tail of an empty queue to an entry
  task automatic move_tail_to(int entry);
    int count;
    count = (entry - core.tail + hanover_lq_tb.num_entries) % hanover_lq_tb.num_entries;
    for (int k = 0; k < count; k++)
      void'(slot(KIND_FENCE, '0, k % 4 == 3 || k == count - 1));
    if (count > 0)
      settle();
  endtask

  // Tags of the next directed slots, with the queue empty
  function automatic void set_tag(logic [8:0] tag);
    core.next_tag = tag;
    next_tag      = tag;
  endfunction

  task automatic wait_allocated();
    while (core.directed.size() > 0)
      wait_edges(1);
    wait_edges(1);
  endtask

  function automatic lq_record load(logic [8:0] tag);
    lq_record record;
    record = core.find(tag);
    if (record == null) begin
      $display("ERROR %0.3f ns: tag %03h is not held by the ROB", $realtime, tag);
      hanover_lq_tb.errors++;
    end
    return record;
  endfunction

  // The completion is presented at the given edge, read one cycle before it
  task automatic complete_at(logic [8:0] tag, longint at);
    lq_record record;
    record = core.find(tag);
    if (record == null) begin
      fail($sformatf("directed completion for tag %03h, which the ROB does not hold", tag));
      return;
    end
    if (at < now() + 2)
      fail($sformatf("directed completion for tag %03h at edge %0d is too soon", tag, at));
    record.present_at = at;
  endtask

  function automatic int lq_id(logic [8:0] tag);
    lq_record record;
    record = core.find(tag);
    return record == null ? -1 : record.lq_id;
  endfunction

  function automatic longint flush_edge(logic [8:0] tag, longint after);
    foreach (core.flush_log[i])
      if (core.flush_log[i].tag == tag && core.flush_log[i].at > after)
        return core.flush_log[i].at;
    return -1;
  endfunction

  task automatic expect_flush(string scenario, logic [8:0] tag, longint at);
    longint seen;
    seen = flush_edge(tag, at - 1);
    if (seen != at)
      fail($sformatf("%s: flush for tag %03h expected at edge %0d, seen at %0d", scenario, tag, at, seen));
  endtask

  task automatic expect_no_flush(string scenario, logic [8:0] tag, longint after);
    if (flush_edge(tag, after) >= 0)
      fail($sformatf("%s: unexpected flush for tag %03h", scenario, tag));
  endtask

  // Let every held load complete and the queue empty
  task automatic settle();
    bit reads;
    while (core.directed.size() > 0)
      wait_edges(1);
    reads = pipes.reads_enabled;
    foreach (core.rob[i])
      core.rob[i].hold = 1'b0;
    pipes.reads_enabled = 1'b1;
    pipes.bank_mask     = 4'hF;
    hanover_lq_tb.wait_idle(1000);
    wait_edges(6);
    pipes.reads_enabled = reads;
    next_tag            = core.next_tag;
  endtask

  // Register write that changes the model once the queue is quiet
  task automatic write_ctrl(logic [31:0] data, logic [3:0] strobe);
    logic [1:0] value;
    hanover_lq_tb.write_register(ADDR_CTRL, data, strobe);
    wait_edges(8);
    value = strobe[0] ? data[1:0] : {reference.snoop_check, reference.completion_check};
    reference.completion_check = value[0];
    reference.snoop_check      = value[1];
  endtask

  task automatic write_ctrl_at(logic [11:0] address, logic [31:0] data);
    hanover_lq_tb.write_register(address, data, 4'hF);
    wait_edges(8);
    reference.completion_check = data[0];
    reference.snoop_check      = data[1];
  endtask

  task automatic clear_register(logic [11:0] address, logic [31:0] data);
    hanover_lq_tb.write_register(address, data, 4'hF);
    wait_edges(8);
    if (reference.counter_of(address) >= 0)
      reference.clear_counter(reference.counter_of(address));
    if (address == ADDR_PAR_STATUS)
      reference.clear_status(data[11:0]);
  endtask

  task automatic read_check(logic [11:0] address);
    logic [31:0] data;
    hanover_lq_tb.read_register(address, data);
  endtask

  // ==========================================================================
  // test=workload: the sustained rate
  // ==========================================================================

  // Two loads and two fences every cycle, with the load slots rotating so
  // that every bank takes half a completion a cycle, loads completing in
  // order one cycle after their read and a snoop every cycle. ld_bank_ready
  // must stay high and the fence report may trail a ready fence by at most
  // FENCE_LAG cycles.
  task automatic workload();
    hanover_lq_tb.watchdog_ns = 40000.0;
    core.alloc_mode           = ALLOC_STREAM;
    core.lock_percent         = 10;
    core.line_mode    = LINES_UNIQUE;
    core.retire_mode  = RETIRE_MAX;
    pipes.order       = ORDER_OLDEST;
    pipes.latency_min = 1;
    pipes.latency_max = 1;
    snoops.mode       = SNOOP_EVERY;
    snoops.lines      = SNOOP_LINES_RECENT;
    hanover_lq_tb.ready_watch = 1'b1;

    wait_edges(300);
    hanover_lq_tb.window_open();
    wait_edges(WORKLOAD_CYCLES);
    hanover_lq_tb.window_close();
    report_rates("sustained");
    hanover_lq_tb.ready_watch = 1'b0;

    $display("Fence report lag at most %0d cycles, bound %0d", reference.max_fence_lag, FENCE_LAG);
    if (reference.max_fence_lag > FENCE_LAG)
      fail($sformatf("fence report lagged %0d cycles", reference.max_fence_lag));
    if (reference.total_flush != 0)
      fail($sformatf("%0d flushes in the sustained run", reference.total_flush));
  endtask

  task automatic report_rates(string run);
    string names [4] = '{"alloc_per_kcycle", "complete_per_kcycle", "snoop_per_kcycle", "retire_per_kcycle"};
    real   bounds [4] = '{4000.0, 2000.0, 1000.0, 4000.0};
    for (int i = 0; i < 4; i++) begin
      hanover_lq_tb.figure(names[i], hanover_lq_tb.per_kcycle(i));
      if (hanover_lq_tb.per_kcycle(i) < bounds[i])
        fail($sformatf("%s %s is %0.1f, below %0.0f", run, names[i], hanover_lq_tb.per_kcycle(i), bounds[i]));
    end
  endtask

  // ==========================================================================
  // test=virus: every port busy, all entries outside the credit loop valid
  // ==========================================================================

  task automatic register_traffic();
    logic [31:0] data;
    logic [11:0] addresses [8] = '{ADDR_FLUSH, ADDR_COMP_HIT, ADDR_SNOOP_HIT, ADDR_EVICT_HIT,
                                   ADDR_STALE, ADDR_PAR_STATUS, ADDR_PAR_COUNT, ADDR_CTRL};
    int          index;
    index          = 0;
    reader_running = 1'b1;
    while (register_reads) begin
      hanover_lq_tb.read_register(addresses[index], data);
      index = (index + 1) % 8;
    end
    reader_running = 1'b0;
  endtask

  task automatic registers_busy();
    register_reads = 1'b1;
    fork
      register_traffic();
    join_none
  endtask

  task automatic registers_quiet();
    register_reads = 1'b0;
    while (reader_running)
      @(posedge hanover_lq_tb.cfg_clk);
  endtask

  // The entries retired at the last three edges are out of the queue until
  // their credits are spent, twelve at four a cycle
  localparam int CREDIT_LOOP = 12;

  task automatic virus();
    hanover_lq_tb.watchdog_ns = 30000.0;

    // Fill the queue, then retire and allocate four a cycle. The squash port
    // stays idle, because a squash drops the allocation of its edge.
    core.alloc_mode   = ALLOC_STREAM;
    core.lock_percent = 0;
    core.line_mode    = LINES_ALTERNATE;
    core.retire_mode  = RETIRE_HOLD;
    pipes.order       = ORDER_OLDEST;
    pipes.latency_min = 1;
    pipes.latency_max = 1;
    snoops.mode       = SNOOP_EVERY;
    snoops.lines      = SNOOP_LINES_ALTERNATE;
    registers_busy();

    while (core.credits > 0 || reference.valid_count < hanover_lq_tb.num_entries)
      wait_edges(1);
    wait_edges(8);
    core.retire_mode = RETIRE_MAX;
    wait_edges(40);

    hanover_lq_tb.window_open();
    hanover_lq_tb.figure("virus_start_ns", $realtime);
    wait_edges(VIRUS_CYCLES);
    hanover_lq_tb.figure("virus_end_ns", $realtime);
    hanover_lq_tb.window_close();
    hanover_lq_tb.figure("virus_min_occupancy", real'(hanover_lq_tb.window_min_occupancy));
    if (hanover_lq_tb.window_min_occupancy != hanover_lq_tb.num_entries - CREDIT_LOOP)
      fail($sformatf("lowest occupancy %0d in the power window, expected %0d",
                     hanover_lq_tb.window_min_occupancy, hanover_lq_tb.num_entries - CREDIT_LOOP));
    report_rates("virus");
    registers_quiet();
  endtask

  // ==========================================================================
  // test=idle: an empty queue snooped every eighth cycle
  // ==========================================================================

  task automatic idle();
    hanover_lq_tb.watchdog_ns = 10000.0;
    hanover_lq_tb.traffic_off();
    snoops.mode   = SNOOP_PERIOD;
    snoops.lines  = SNOOP_LINES_POOL;
    snoops.period = 8;
    for (int i = 0; i < 8; i++)
      snoops.pool.push_back({$urandom(), 10'($urandom())});
    wait_edges(20);
    hanover_lq_tb.figure("idle_start_ns", $realtime);
    wait_edges(IDLE_CYCLES);
    hanover_lq_tb.figure("idle_end_ns", $realtime);
    snoops.mode = SNOOP_OFF;
    if (snoops.sent < IDLE_CYCLES / 8)
      fail($sformatf("%0d snoops in the idle window", snoops.sent));
  endtask

  // ==========================================================================
  // test=latency: searches, snoop to flush latency and the check enables
  // ==========================================================================

  task automatic latency();
    logic [8:0] older;
    logic [8:0] younger;
    logic [8:0] first;
    logic [8:0] second;
    logic [8:0] faulted;
    logic [1:0] read_resp;
    logic [1:0] write_resp;
    logic [31:0] data;
    longint     at;
    longint     seen;

    hanover_lq_tb.watchdog_ns = 20000.0;
    directed_mode();

    // Snoop to flush without contention, on a line that the load missed on
    older   = slot(KIND_LOAD, LINE_A);
    younger = slot(KIND_LOAD, LINE_B, 1'b1);
    wait_allocated();
    complete_at(younger, now() + 3);
    at = now() + 8;
    snoops.plan(at, LINE_B, 1'b0);
    wait_until(at + 10);
    seen = flush_edge(younger, at);
    if (seen < 0)
      fail("snoop latency: no flush for the snooped load");
    else
      hanover_lq_tb.figure("snoop_flush_cycles", real'(seen - at));
    settle();

    // The same through an eviction
    older   = slot(KIND_LOAD, LINE_A);
    younger = slot(KIND_LOAD, LINE_C, 1'b1);
    wait_allocated();
    complete_at(younger, now() + 2);
    at = now() + 5;
    snoops.plan(at, LINE_C, 1'b1);
    wait_until(at + 8);
    expect_flush("eviction", younger, at + 5);
    settle();

    // Completion search: the older load completes after the younger one
    older   = slot(KIND_LOAD, LINE_C);
    younger = slot(KIND_LOAD, LINE_C, 1'b1);
    wait_allocated();
    complete_at(younger, now() + 3);
    at = now() + 6;
    complete_at(older, at);
    wait_until(at + 8);
    expect_flush("completion search", younger, at + 5);
    settle();

    // Two loads of one line completing together are not compared (DR-7)
    first  = slot(KIND_LOAD, LINE_D);
    second = slot(KIND_LOAD, LINE_D, 1'b1);
    wait_allocated();
    at = now() + 3;
    complete_at(first, at);
    complete_at(second, at);
    wait_until(at + 10);
    expect_no_flush("same-line pair", second, at);
    settle();

    // A snoop of the same edge searches both, completion first
    older  = slot(KIND_LOAD, LINE_A);
    first  = slot(KIND_LOAD, LINE_D);
    second = slot(KIND_LOAD, LINE_D, 1'b1);
    wait_allocated();
    at = now() + 3;
    complete_at(first, at);
    complete_at(second, at);
    snoops.plan(at, LINE_D, 1'b0);
    wait_until(at + 8);
    expect_flush("pair and snoop", first, at + 5);
    settle();

    // Two completion searches of one edge that both mark count twice
    older   = slot(KIND_LOAD, LINE_A);
    first   = slot(KIND_LOAD, LINE_B);
    younger = slot(KIND_LOAD, LINE_A);
    second  = slot(KIND_LOAD, LINE_B, 1'b1);
    wait_allocated();
    complete_at(younger, now() + 2);
    complete_at(second, now() + 2);
    at = now() + 5;
    complete_at(older, at);
    complete_at(first, at);
    wait_until(at + 12);
    expect_flush("two searches", younger, at + 5);
    read_check(ADDR_COMP_HIT);
    settle();

    // A faulted load is not searched, and a faulted completion does not search
    older   = slot(KIND_LOAD, LINE_C);
    faulted = slot(KIND_LOAD, LINE_C, 1'b0, 6'h2A);
    younger = slot(KIND_LOAD, LINE_C, 1'b1);
    wait_allocated();
    complete_at(faulted, now() + 3);
    complete_at(younger, now() + 3);
    at                = now() + 6;
    load(older).fault = 6'h11;
    complete_at(older, at);
    wait_until(at + 8);
    expect_no_flush("faulted completion", younger, at);
    settle();

    older   = slot(KIND_LOAD, LINE_A);
    first   = slot(KIND_LOAD, LINE_B, 1'b0, 6'h05);
    younger = slot(KIND_LOAD, LINE_B, 1'b1);
    wait_allocated();
    complete_at(first, now() + 2);
    at = now() + 5;
    snoops.plan(at, LINE_B, 1'b0);
    complete_at(younger, at);
    wait_until(at + 8);
    expect_flush("snoop skips the faulted load", younger, at + 5);
    expect_no_flush("snoop skips the faulted load", first, at);
    settle();

    // The outstanding older load at every distance from the snooped one,
    // starting at two entries
    for (int start = 0; start < 2; start++) begin
      foreach (DISTANCES[i]) begin
        if (DISTANCES[i] > hanover_lq_tb.num_entries - 8)
          continue;
        move_tail_to(2 * hanover_lq_tb.num_entries / 3 + 4 * start);
        older = slot(KIND_LOAD, LINE_A);
        for (int k = 1; k < DISTANCES[i]; k++)
          void'(slot(k[0] ? KIND_FENCE : KIND_SPARE));
        younger = slot(KIND_LOAD, LINE_D, 1'b1);
        wait_allocated();
        violate(younger, LINE_D, at);
        wait_until(at + 8);
        expect_flush($sformatf("older load %0d entries before the snooped one", DISTANCES[i]), younger, at + 5);
        settle();
      end
    end

    // Violations on both sides of the wrap point, the older one requested
    move_tail_to(hanover_lq_tb.num_entries - 36);
    older = slot(KIND_LOAD, LINE_A);
    first = slot(KIND_LOAD, LINE_C);
    for (int k = 0; k < hanover_lq_tb.num_entries - 13; k++)
      void'(slot(KIND_FENCE));
    second = slot(KIND_LOAD, LINE_C, 1'b1);
    wait_allocated();
    complete_at(first, now() + 2);
    complete_at(second, now() + 2);
    at = now() + 4;
    snoops.plan(at, LINE_C, 1'b0);
    wait_until(at + 8);
    expect_flush("violations across the wrap point", first, at + 5);
    settle();

    // The same with the younger violation at every entry below the head,
    // and with the older one at every entry at or after the head
    for (int entry = 0; entry < hanover_lq_tb.num_entries - 2; entry++)
      wrap_violations(hanover_lq_tb.num_entries - 2, hanover_lq_tb.num_entries - 1, entry);
    for (int entry = 2; entry < hanover_lq_tb.num_entries; entry++)
      wrap_violations(entry - 1, entry, 0);

    l1_departures();
    burst_reads();

    // Completion check off, then snoop check off
    write_ctrl(32'h0000_0002, 4'hF);
    read_check(ADDR_CTRL);
    older   = slot(KIND_LOAD, LINE_C);
    younger = slot(KIND_LOAD, LINE_C, 1'b1);
    wait_allocated();
    complete_at(younger, now() + 3);
    at = now() + 6;
    complete_at(older, at);
    wait_until(at + 8);
    expect_no_flush("completion check off", younger, at);
    settle();

    write_ctrl(32'h0000_0001, 4'hF);
    read_check(ADDR_CTRL);
    older   = slot(KIND_LOAD, LINE_A);
    younger = slot(KIND_LOAD, LINE_B, 1'b1);
    wait_allocated();
    complete_at(younger, now() + 3);
    at = now() + 6;
    snoops.plan(at, LINE_B, 1'b0);
    wait_until(at + 8);
    expect_no_flush("snoop check off", younger, at);
    settle();

    // Strobes on CTRL
    write_ctrl(32'h0000_0000, 4'b1110);
    read_check(ADDR_CTRL);
    write_ctrl(32'hFFFF_FFFF, 4'b0001);
    read_check(ADDR_CTRL);

    // Counters, read-only and unmapped addresses. Every register is read
    // after each clear, so that a clear that reaches another counter shows.
    hanover_lq_tb.check_registers();
    clear_register(ADDR_EVICT_HIT, 32'h0000_0001);
    hanover_lq_tb.check_registers();
    clear_register(ADDR_STALE, 32'h8000_0000);
    hanover_lq_tb.check_registers();
    clear_register(ADDR_PAR_COUNT, 32'h0000_0100);
    hanover_lq_tb.check_registers();
    clear_register(ADDR_FLUSH, 32'hDEAD_BEEF);
    hanover_lq_tb.check_registers();
    clear_register(ADDR_COMP_HIT, 32'h0000_0000);
    hanover_lq_tb.check_registers();
    clear_register(ADDR_SNOOP_HIT, 32'h1234_5678);
    hanover_lq_tb.check_registers();
    clear_register(ADDR_PAR_STATUS, 32'hFFFF_FFFF);
    hanover_lq_tb.write_register(ADDR_CONFIG, 32'h0000_0010, 4'hF);
    hanover_lq_tb.write_register(12'h040, 32'hFFFF_FFFF, 4'hF);
    wait_edges(8);
    hanover_lq_tb.check_registers();
    read_check(12'h040);

    // A read and a write waiting together, the read served first
    hanover_lq_tb.axi.read_and_write(ADDR_CTRL, ADDR_CTRL, 32'h0000_0001, data, read_resp, write_resp);
    if (read_resp != 2'b00 || write_resp != 2'b00 || data != 32'h0000_0003)
      fail($sformatf("read and write of CTRL together: read %08h (%02b), write %02b", data, read_resp, write_resp));
    wait_edges(8);
    reference.completion_check = 1'b1;
    reference.snoop_check      = 1'b0;
    read_check(ADDR_CTRL);

    // Address bits 1:0 are ignored
    write_ctrl_at(12'h003, 32'h0000_0003);
    read_check(12'h002);
    read_check(12'h007);
    read_check(12'h013);
  endtask

  // An outstanding load at the head, then violations of one snoop in the
  // entries given, the younger one past the wrap point
  task automatic wrap_violations(int head_entry, int older_entry, int younger_entry);
    logic [8:0] older;
    logic [8:0] younger;
    longint     at;
    int         entries;

    entries = hanover_lq_tb.num_entries;
    move_tail_to(head_entry);
    void'(slot(KIND_LOAD, LINE_A));
    for (int k = head_entry + 1; k < older_entry; k++)
      void'(slot(KIND_FENCE));
    older = slot(KIND_LOAD, LINE_C);
    for (int k = older_entry + 1; k < younger_entry + entries; k++)
      void'(slot(KIND_FENCE));
    younger = slot(KIND_LOAD, LINE_C, 1'b1);
    wait_allocated();
    if (lq_id(older) != older_entry || lq_id(younger) != younger_entry)
      fail($sformatf("wrap violations: loads in entries %0d and %0d, not %0d and %0d", lq_id(older),
                     lq_id(younger), older_entry, younger_entry));
    complete_at(older, now() + 2);
    complete_at(younger, now() + 2);
    at = now() + 4;
    snoops.plan(at, LINE_C, 1'b0);
    wait_until(at + 8);
    expect_flush($sformatf("violations in entries %0d and %0d, head %0d", older_entry, younger_entry, head_entry),
                 older, at + 5);
    settle();
  endtask

  // L1 rule 6: a younger load served from the L1 while an older one is
  // outstanding is flushed when the copy that it read leaves the L1, whether
  // a fill buffer releases it without installing it, a remote store
  // invalidates it in the fill buffer, or an install evicts it from the cache
  typedef enum int {
    DEPART_RELEASE,
    DEPART_STORE,
    DEPART_EVICTION
  } departure_e;

  task automatic l1_departure(string scenario, logic [41:0] line, departure_e departure);
    logic [8:0] older;
    logic [8:0] younger;
    logic [8:0] other;
    lq_record   record;

    older   = slot(KIND_LOAD, LINE_A);
    younger = slot(KIND_LOAD, line);
    other   = slot(KIND_LOAD, LINE_B, 1'b1);
    wait_allocated();
    record = load(younger);
    case (departure)
      DEPART_RELEASE: pipes.l1.plan_fill(line, 1'b0, 4);
      DEPART_STORE:   pipes.l1.plan_fill(line, 1'b1, 30);
      default: begin
        pipes.l1.cache_size = 1;
        pipes.l1.plan_fill(line, 1'b1, 2);
        pipes.l1.plan_fill(LINE_B, 1'b1, 6);
      end
    endcase
    complete_at(younger, now() + 2);
    if (departure == DEPART_STORE)
      pipes.l1.plan_store(now() + 6, line);
    if (departure == DEPART_EVICTION)
      complete_at(other, now() + 3);
    wait_edges(16);
    if (record != null) begin
      if (!record.must_flush)
        fail($sformatf("%s: the copy that tag %03h read did not leave the L1", scenario, younger));
      else
        expect_flush(scenario, younger, record.departure_edge + 5);
    end
    pipes.l1.cache_size = 3;
    settle();
  endtask

  task automatic l1_departures();
    pipes.l1.reset();
    pipes.l1.store_percent = 0;
    pipes.l1.on            = 1'b1;
    l1_departure("fill buffer released without install", LINE_C, DEPART_RELEASE);
    l1_departure("remote store to a line in a fill buffer", LINE_D, DEPART_STORE);
    l1_departure("cache eviction by an install", LINE_C, DEPART_EVICTION);
    pipes.l1.on = 1'b0;
    pipes.l1.reset();
  endtask

  // ==========================================================================
  // Counter reads inside a burst of marking searches
  // ==========================================================================

  localparam int BURST_CYCLES = 24;
  localparam int BURST_READ   = 2;

  realtime core_rise;

  always @(posedge hanover_lq_tb.core_clk)
    core_rise = $realtime;

  // Wait for a cfg_clk edge in the middle third of a core_clk cycle. The
  // phase drifts by about 8 ps a cfg_clk cycle, so a read started a few
  // cycles later crosses into core_clk at the same edge of each burst.
  task automatic align_phase();
    real phase;
    int  tries;
    tries = 0;
    do begin
      @(posedge hanover_lq_tb.cfg_clk);
      #0.001;
      phase = ($realtime - core_rise) / hanover_lq_tb.core_period;
      tries++;
    end while ((phase < 0.33 || phase > 0.67) && tries < 400);
    if (tries >= 400)
      fail("burst reads: cfg_clk never reached the middle of a core_clk cycle");
    wait_edges(1);
  endtask

  // One marking search a cycle for BURST_CYCLES cycles, by snoops on a done
  // load behind an outstanding one, or by completions of older loads of the
  // line of a done load. Every search after the first marks an entry that is
  // already violated, which still counts. The flush is answered after the
  // burst, so that its squash does not end the burst early.
  task automatic hit_burst(bit by_snoop, output logic [31:0] during, output logic [31:0] after);
    logic [11:0] address;
    logic [8:0]  younger;
    logic [8:0]  olders [BURST_CYCLES];
    longint      first;

    address = by_snoop ? ADDR_SNOOP_HIT : ADDR_COMP_HIT;
    clear_register(address, 32'h0000_0000);
    core.flush_delay_min = BURST_CYCLES + 20;
    core.flush_delay_max = BURST_CYCLES + 20;

    if (by_snoop) begin
      void'(slot(KIND_LOAD, LINE_A));
      younger = slot(KIND_LOAD, LINE_B, 1'b1);
    end else begin
      for (int k = 0; k < BURST_CYCLES; k++)
        olders[k] = slot(KIND_LOAD, LINE_C);
      younger = slot(KIND_LOAD, LINE_C, 1'b1);
    end
    wait_allocated();
    complete_at(younger, now() + 2);
    wait_edges(4);

    align_phase();
    first = now() + 3;
    for (int k = 0; k < BURST_CYCLES; k++) begin
      if (by_snoop)
        snoops.plan(first + k, LINE_B, 1'b0);
      else
        complete_at(olders[k], first + k);
    end
    wait_until(first + BURST_READ);
    hanover_lq_tb.read_register(address, during);

    wait_until(first + BURST_CYCLES + 4);
    core.flush_delay_min = 3;
    core.flush_delay_max = 3;
    settle();
    hanover_lq_tb.read_register(address, after);
  endtask

  // Completion and snoop searches of one edge reach the counters in the same
  // cycle, so reads started at the same point of a burst must count the same
  // number of its searches, and the whole burst once it is over
  task automatic burst_reads();
    logic [31:0] snoop_during;
    logic [31:0] snoop_after;
    logic [31:0] completion_during;
    logic [31:0] completion_after;

    hit_burst(1'b1, snoop_during, snoop_after);
    hit_burst(1'b0, completion_during, completion_after);
    $display("Burst reads: snoop hits %0d of %0d, completion hits %0d of %0d",
             snoop_during, snoop_after, completion_during, completion_after);

    if (snoop_after != BURST_CYCLES || completion_after != BURST_CYCLES)
      fail($sformatf("burst reads: %0d snoop and %0d completion hits after a burst of %0d",
                     snoop_after, completion_after, BURST_CYCLES));
    if (snoop_during == 0 || snoop_during >= BURST_CYCLES)
      fail($sformatf("burst reads: the snoop read counted %0d hits, outside the burst", snoop_during));
    if (completion_during != snoop_during)
      fail($sformatf("burst reads: a read of COMPLETION_HIT_COUNT counted %0d hits where SNOOP_HIT_COUNT counted %0d",
                     completion_during, snoop_during));
  endtask

  // ==========================================================================
  // test=bankfull: both pipes into one bank until ld_bank_ready falls (DR-1)
  // ==========================================================================

  // An older load that stays outstanding in another bank, then loads of one
  // bank behind fences in the other three, read two a cycle until the bit
  // of that bank falls
  task automatic fill_bank(int bank, int latency_min, int latency_max, bit release_older,
                           output logic [8:0] older, output bit fell);
    int         position;
    logic [5:0] fault;

    pipes.reads_enabled = 1'b0;
    if (core.tail % 4 == bank)
      void'(slot(KIND_FENCE));
    older = slot(KIND_LOAD, LINE_A, 1'b1);
    wait_allocated();
    position = core.tail;
    for (int k = 0; k < hanover_lq_tb.num_entries - 16; k++) begin
      if ((position + k) % 4 == bank) begin
        fault = $urandom_range(99) < 25 ? 6'($urandom_range(63, 1)) : 6'h00;
        void'(slot(KIND_LOAD, {10'h2B1, 8'(bank), 24'(k)}, (position + k) % 4 == 3, fault, 1'b0));
      end else begin
        void'(slot(k[0] ? KIND_SPARE : KIND_FENCE, '0, (position + k) % 4 == 3));
      end
    end
    wait_allocated();

    if (release_older)
      complete_at(older, now() + 2);
    pipes.bank_mask     = 4'b0001 << bank;
    pipes.latency_min   = latency_min;
    pipes.latency_max   = latency_max;
    pipes.reads_enabled = 1'b1;
    fell                = 1'b0;
    for (int cycle = 0; cycle < 40 && !fell; cycle++) begin
      wait_edges(1);
      fell = !hanover_lq_tb.ld_bank_ready[bank];
    end
    if (!fell)
      fail($sformatf("ld_bank_ready[%0d] never fell with two completions a cycle into the bank", bank));
  endtask

  task automatic bankfull();
    logic [8:0] older;
    logic [8:0] victim;
    lq_flight   chosen;
    longint     at;
    bit         fell;

    hanover_lq_tb.watchdog_ns = 20000.0;
    directed_mode();

    // Snoop while the bit of bank 1 is low, on the line of the last read
    // presented by the snoop edge. Two cycles from read to completion keep the
    // reads in order, so the snoop has a place between them.
    fill_bank(1, 2, 2, 1'b0, older, fell);
    if (fell) begin
      at     = now() + 1;
      chosen = null;
      foreach (pipes.history[i])
        if (pipes.history[i].present_edge <= at && !pipes.history[i].dropped
            && (chosen == null || pipes.history[i].read_edge >= chosen.read_edge))
          chosen = pipes.history[i];
      if (chosen == null) begin
        fail("bank full: no completion to snoop");
      end else begin
        victim = chosen.load.tag;
        snoops.plan(at, chosen.load.line, 1'b0);
        $display("Bank 1 ready low at edge %0d, snoop of tag %03h at edge %0d", now(), victim, at);
        wait_until(at + 8);
        expect_flush("bank full", victim, at + 5);
        if (pipes.ready_stalls == 0)
          fail("bank full: no read waited for ld_bank_ready");
      end
    end
    settle();

    // Every bank without a snoop and with the older load done, so that loads
    // retire while their words wait in the write queue, and every word is
    // checked when its load retires
    for (int bank = 0; bank < 4; bank++) begin
      fill_bank(bank, 1, 3, 1'b1, older, fell);
      settle();
    end
    pipes.latency_min = 1;
    pipes.latency_max = 1;

    // Retirement reads that find their word at each depth of the queue
    core.exact_safe = 1'b1;
    for (int bank = 0; bank < 4; bank++)
      for (int position = 4; position < 10; position++)
        deep_queue_retire(bank, position);
    core.exact_safe = 1'b0;
  endtask

  // The load at the head and nine younger loads of its bank read the L1 two
  // an edge while the bank is ready, each presented three cycles after its
  // read. This is the most that ld_bank_ready lets into a write queue. The
  // head load reads at the given place in that order and retires at the
  // first edge that the safe count allows, so its retirement read finds its
  // own word at a depth that follows from that place.
  task automatic deep_queue_retire(int bank, int position);
    logic [8:0] head_load;
    logic [8:0] younger [9];
    int         entry;

    entry = core.tail + (bank - core.tail % 4 + 4) % 4;
    move_tail_to(entry % hanover_lq_tb.num_entries);
    head_load = slot(KIND_LOAD, {10'h1D5, 8'(bank), 8'(position), 16'hFFFF});
    for (int k = 0; k < 9; k++) begin
      void'(slot(KIND_FENCE));
      void'(slot(KIND_SPARE));
      void'(slot(KIND_FENCE));
      younger[k] = slot(KIND_LOAD, {10'h1D5, 8'(bank), 8'(position), 16'(k)}, k == 8);
    end
    wait_allocated();
    if (bank_of(lq_id(head_load)) != bank || core.rob[0].tag != head_load)
      fail($sformatf("deep queue: head load in entry %0d, not at the head of bank %0d", lq_id(head_load), bank));

    for (int k = 0; k < 9; k++) begin
      if (k == position)
        pipes.burst.push_back(load(head_load));
      pipes.burst.push_back(load(younger[k]));
    end
    if (position >= 9)
      pipes.burst.push_back(load(head_load));
    pipes.burst_latency = 3;
    while (pipes.burst.size() > 0)
      wait_edges(1);
    wait_edges(12);
    settle();
  endtask

  // ==========================================================================
  // test=fence: fence and lock-acquire reports (DR-8)
  // ==========================================================================

  task automatic expect_fence(string scenario, bit valid, logic [8:0] tag);
    if (hanover_lq_tb.fence_valid != valid || (valid && hanover_lq_tb.fence_rob_tag != tag))
      fail($sformatf("%s: fence report valid %0d tag %03h, expected valid %0d tag %03h", scenario,
                     hanover_lq_tb.fence_valid, hanover_lq_tb.fence_rob_tag, valid, tag));
  endtask

  task automatic fence();
    logic [8:0] first_load;
    logic [8:0] second_load;
    logic [8:0] lock;
    logic [8:0] last_fence;
    logic [8:0] older_fence;
    longint     at;
    longint     retired;

    hanover_lq_tb.watchdog_ns = 20000.0;
    directed_mode();

    // Reports follow the loads, and a lock-acquire is reported before it completes
    first_load  = slot(KIND_LOAD, LINE_A);
    void'(slot(KIND_FENCE));
    second_load = slot(KIND_LOAD, LINE_B);
    void'(slot(KIND_SPARE, '0, 1'b1));
    lock       = slot(KIND_LOCK, LINE_C);
    last_fence = slot(KIND_FENCE, '0, 1'b1);
    wait_allocated();
    complete_at(second_load, now() + 2);
    wait_edges(6);
    expect_fence("older load outstanding", 1'b0, '0);
    complete_at(first_load, now() + 2);
    wait_edges(12);
    expect_fence("lock-acquire outstanding", 1'b1, lock);
    complete_at(lock, now() + 2);
    wait_edges(12);
    if (core.rob.size() != 0)
      fail($sformatf("fence run: %0d entries left after the lock-acquire completed", core.rob.size()));
    settle();

    // Twelve fences behind one load finish together and one report covers them
    first_load = slot(KIND_LOAD, LINE_D, 1'b1);
    for (int i = 0; i < 12; i++)
      void'(slot(i % 2 ? KIND_SPARE : KIND_FENCE, '0, i % 4 == 3));
    wait_allocated();
    retired = reference.total_retire;
    at      = now() + 2;
    complete_at(first_load, at);
    wait_until(at + 10);
    if (reference.total_retire - retired != 13)
      fail($sformatf("fence run: %0d of 13 entries retired within 10 cycles of the load completing",
                     reference.total_retire - retired));
    settle();

    // The report still names a fence that the ROB has retired
    void'(slot(KIND_FENCE, '0, 1'b1));
    wait_allocated();
    wait_edges(10);
    settle();

    // A squash that covers the reported fence leaves the older one
    core.retire_mode = RETIRE_HOLD;
    set_tag(9'h1FE);
    older_fence = slot(KIND_FENCE);
    next_tag++;
    last_fence  = slot(KIND_FENCE, '0, 1'b1);
    wait_allocated();
    wait_edges(4);
    expect_fence("two fences ready", 1'b1, last_fence);
    core.plan_squash(now() + 1, last_fence - 9'd1, 0);
    wait_edges(5);
    expect_fence("after the squash", 1'b1, older_fence);
    core.plan_squash(now() + 1, older_fence, 0);
    wait_edges(5);
    expect_fence("after the second squash", 1'b0, '0);
    core.retire_mode = RETIRE_MAX;
    settle();
  endtask

  // ==========================================================================
  // test=squash: squash against allocation, completion, flush and refetch
  // ==========================================================================

  // The younger load completes and a snoop of its line follows while the
  // older load is outstanding, so the younger one is marked at the snoop
  // edge plus one
  task automatic violate(logic [8:0] younger, logic [41:0] line, output longint snoop_edge, input bit eviction = 1'b0);
    complete_at(younger, now() + 2);
    snoop_edge = now() + 4;
    snoops.plan(snoop_edge, line, eviction);
  endtask

  task automatic squash();
    logic [8:0] older;
    logic [8:0] younger;
    logic [8:0] after;
    logic [8:0] refetched;
    lq_record   record;
    longint     at;
    longint     snoop_edge;
    int         entry;

    hanover_lq_tb.watchdog_ns = 40000.0;
    directed_mode();

    // A squash at each stage of the flush pipeline (DR-3). A violation marked
    // at V is requested at V+4, and nothing covered may be sampled after the
    // squash edge. The tags straddle the wrap point.
    core.flush_delay_min = 20;
    core.flush_delay_max = 20;
    for (int stage = 0; stage <= 4; stage++) begin
      set_tag(stage[0] ? 9'h0FE : 9'h1FE);
      older   = slot(KIND_LOAD, LINE_A);
      next_tag++;
      younger = slot(KIND_LOAD, LINE_B, 1'b1);
      wait_allocated();
      violate(younger, LINE_B, snoop_edge);
      core.plan_squash(snoop_edge + 1 + stage, younger - 9'd1, 0);
      wait_until(snoop_edge + 10);
      expect_no_flush($sformatf("squash at V+%0d", stage), younger, snoop_edge + 1 + stage);
      if (stage == 4)
        expect_flush("squash at V+4", younger, snoop_edge + 5);
      settle();
    end

    // A squash that does not cover the request leaves it alone
    set_tag(9'h0FE);
    older   = slot(KIND_LOAD, LINE_A);
    younger = slot(KIND_LOAD, LINE_B);
    after   = slot(KIND_LOAD, LINE_C, 1'b1);
    wait_allocated();
    violate(younger, LINE_B, snoop_edge);
    core.plan_squash(snoop_edge + 3, after, 0);
    wait_until(snoop_edge + 8);
    expect_flush("younger squash in the pipeline", younger, snoop_edge + 5);
    core.flush_delay_min = 3;
    core.flush_delay_max = 3;
    settle();

    // Flush on the port during an unrelated squash at the edges around it,
    // which the ROB keeps and answers later
    for (int offset = -1; offset <= 1; offset++) begin
      older   = slot(KIND_LOAD, LINE_A);
      younger = slot(KIND_LOAD, LINE_B);
      after   = slot(KIND_LOAD, LINE_C, 1'b1);
      wait_allocated();
      violate(younger, LINE_B, snoop_edge);
      core.plan_squash(snoop_edge + 5 + offset, after, 0);
      wait_until(snoop_edge + 14);
      expect_flush("unrelated squash", younger, snoop_edge + 5);
      if (core.find(younger) != null)
        fail($sformatf("unrelated squash at F offset %0d: the flush for tag %03h was not answered", offset, younger));
      settle();
    end

    // A violation again in an entry after a covering squash is requested
    // again, also when the squash killed the request at the filter stage
    for (int stage = 2; stage <= 6; stage += 4) begin
      older   = slot(KIND_LOAD, LINE_A);
      younger = slot(KIND_LOAD, LINE_B, 1'b1);
      wait_allocated();
      entry = lq_id(younger);
      violate(younger, LINE_B, snoop_edge, stage > 2);
      core.plan_squash(snoop_edge + 1 + stage, younger, 0);
      wait_until(snoop_edge + 3 + stage);
      next_tag  = core.next_tag;
      refetched = slot(KIND_LOAD, LINE_B, 1'b1);
      wait_allocated();
      if (refetched != younger || lq_id(refetched) != entry)
        fail($sformatf("refetch got tag %03h entry %0d, expected %03h entry %0d", refetched, lq_id(refetched),
                       younger, entry));
      violate(refetched, LINE_B, snoop_edge);
      wait_until(snoop_edge + 8);
      expect_flush("violation again after a covering squash", refetched, snoop_edge + 5);
      settle();
    end

    // A completion at the squash edge is dropped, and the refetched load with
    // the same LQ id and ROB tag completes normally (DR-6)
    older   = slot(KIND_LOAD, LINE_A);
    younger = slot(KIND_LOAD, LINE_B, 1'b1);
    wait_allocated();
    entry = lq_id(younger);
    at    = now() + 3;
    complete_at(younger, at);
    core.plan_squash(at, younger, 0);
    wait_until(at + 1);
    next_tag  = core.next_tag;
    refetched = slot(KIND_LOAD, LINE_C, 1'b1);
    wait_allocated();
    if (refetched != younger || lq_id(refetched) != entry)
      fail("refetch after a squash at the completion edge did not reuse the LQ id and tag");
    complete_at(refetched, now() + 2);
    wait_edges(4);
    settle();

    // A load read before a squash that covers it is never presented
    pipes.latency_min = 3;
    pipes.latency_max = 3;
    older             = slot(KIND_LOAD, LINE_A);
    younger           = slot(KIND_LOAD, LINE_B, 1'b1, 6'h00, 1'b0);
    wait_allocated();
    record              = load(younger);
    pipes.reads_enabled = 1'b1;
    pipes.bank_mask     = 4'b0001 << bank_of(record.lq_id);
    while (!record.read)
      wait_edges(1);
    pipes.reads_enabled = 1'b0;
    pipes.bank_mask     = 4'hF;
    core.plan_squash(now() + 1, younger, 0);
    next_tag  = younger;
    refetched = slot(KIND_LOAD, LINE_B, 1'b1);
    wait_edges(6);
    if (record.presented)
      fail("a load covered by a squash was presented after the squash edge");
    complete_at(refetched, now() + 2);
    wait_edges(4);
    pipes.latency_min = 1;
    pipes.latency_max = 1;
    settle();

    stale_completions();
    squash_with_allocation();
    squash_at_boundaries();
  endtask

  // A squash leaves 61 older entries behind an outstanding load at the
  // head, up to 255 tags below the squash tag, which is as far as the ROB
  // goes. With squash index 0xFF the older tags on its own lap differ first
  // in every bit position, and with index 0x00 those on the other lap do.
  // The queue lands three entries earlier each time, so over 64 squashes of
  // each kind every entry holds every one of the 61 distances once.
  task automatic squash_at_boundaries();
    logic [8:0] boundary;
    int         distances [$];

    distances = '{255, 253, 249, 241, 225, 193, 129, 128, 64, 32, 16, 8, 4, 2, 1};
    for (int distance = 250; distances.size() < 61; distance -= 5)
      if (!(distance inside {distances}))
        distances.push_back(distance);
    distances.rsort();

    core.tag_span = 256;
    for (int step = 0; step < 128; step++) begin
      boundary = {step[0], step < 64 ? 8'hFF : 8'h00};
      set_tag(boundary - 9'(distances[0]));
      foreach (distances[k]) begin
        next_tag = boundary - 9'(distances[k]);
        void'(slot(k == 0 ? KIND_LOAD : k[0] ? KIND_FENCE : KIND_SPARE, LINE_A));
      end
      next_tag = boundary;
      void'(slot(KIND_LOAD, LINE_B, 1'b1));
      wait_allocated();
      core.plan_squash(now() + 1, boundary, 0);
      wait_edges(4);
      if (core.rob.size() != 61)
        fail($sformatf("squash at %03h: the ROB holds %0d entries, expected 61", boundary, core.rob.size()));
      settle();
    end
    core.tag_span = MAX_TAG_SPAN;
  endtask

  // Completions that the queue must drop and count (STALE_COUNT)
  task automatic stale_completions();
    logic [8:0] older;
    logic [8:0] fence_tag;
    logic [8:0] done_load;
    lq_record   record;
    longint     at;

    older     = slot(KIND_LOAD, LINE_A);
    fence_tag = slot(KIND_FENCE);
    done_load = slot(KIND_LOAD, LINE_B, 1'b1);
    wait_allocated();
    complete_at(done_load, now() + 2);
    wait_edges(4);
    at     = now() + 2;
    record = load(older);
    pipes.add_raw(at, 0, record.lq_id, record.tag ^ 9'h001, LINE_A, 44'h123_4567_89AB, '0);
    pipes.add_raw(at, 1, (core.tail + 7) % hanover_lq_tb.num_entries, record.tag, LINE_A, 44'h0, '0);
    record = load(fence_tag);
    pipes.add_raw(at + 1, 0, record.lq_id, record.tag, LINE_C, 44'h0, '0);
    record = load(done_load);
    pipes.add_raw(at + 1, 1, record.lq_id, record.tag, LINE_C, 44'h0, '0);
    wait_edges(12);
    read_check(ADDR_STALE);
    settle();
  endtask

  // Slots sampled with a squash are dropped and their credits returned
  // (DR-4). Thirty such squashes would run rename dry if any credit leaked.
  task automatic squash_with_allocation();
    logic [8:0] younger;
    logic [8:0] target;

    pipes.reads_enabled = 1'b1;
    for (int round = 0; round < 30; round++) begin
      void'(slot(KIND_LOAD, LINE_A, 1'b0, 6'h00, 1'b0));
      void'(slot(KIND_FENCE));
      younger = slot(KIND_LOAD, LINE_B, 1'b0, 6'h00, 1'b0);
      void'(slot(KIND_FENCE, '0, 1'b1));
      wait_allocated();
      target = round % 2 ? younger : core.next_tag;
      core.plan_squash(now() + 1 + round % 3, target, 4);
      wait_edges(3 + round % 3);
      next_tag = core.next_tag;
    end
    pipes.reads_enabled = 1'b0;
    settle();
    if (core.credits != hanover_lq_tb.num_entries)
      fail($sformatf("%0d credits after 30 squashes with full allocation", core.credits));
  endtask

  // ==========================================================================
  // test=retire: retire-safe accounting and retirement responses
  // ==========================================================================

  task automatic random_mix(int alloc_rate, int snoop_percent, int branch_percent);
    core.alloc_mode         = ALLOC_RANDOM;
    core.alloc_rate         = alloc_rate;
    core.fence_percent      = 25;
    core.lock_percent       = 10;
    core.fault_percent      = 8;
    core.line_mode          = LINES_POOL;
    core.retire_mode        = RETIRE_MAX;
    core.branch_percent     = branch_percent;
    core.wrong_path_percent = 25;
    core.flush_delay_min    = 1;
    core.flush_delay_max    = 8;
    core.line_pool.delete();
    for (int i = 0; i < 6; i++)
      core.line_pool.push_back({10'h3C5, 32'(i * 32'h0101_0101)});
    pipes.reads_enabled = 1'b1;
    pipes.order         = ORDER_RANDOM;
    pipes.latency_min   = 1;
    pipes.latency_max   = 3;
    pipes.read_percent  = 80;
    snoops.mode         = snoop_percent > 0 ? SNOOP_RANDOM : SNOOP_OFF;
    snoops.percent      = snoop_percent;
    snoops.lines        = SNOOP_LINES_POOL;
    snoops.pool         = core.line_pool;
  endtask

  task automatic retire();
    logic [8:0] older;
    logic [8:0] faulting [8];
    longint     retired;

    hanover_lq_tb.watchdog_ns = 30000.0;

    // Out-of-order completions and violations keep the safe run short, and
    // the ROB retires up to the count less its launches in flight, on the
    // count of the same edge
    random_mix(70, 10, 1);
    core.exact_safe = 1'b1;
    wait_edges(4000);
    core.exact_safe = 1'b0;
    $display("Retirement limited by the safe count in %0d cycles, by the launches in flight in %0d",
             core.safe_bound_cycles, core.flight_bound_cycles);
    if (core.flight_bound_cycles == 0)
      fail("the launches in flight never limited retirement");
    hanover_lq_tb.drain();

    // Four a cycle, sustained
    core.alloc_mode   = ALLOC_STREAM;
    core.line_mode    = LINES_UNIQUE;
    pipes.order       = ORDER_OLDEST;
    pipes.latency_min = 1;
    pipes.latency_max = 1;
    wait_edges(200);
    retired = reference.total_retire;
    wait_edges(500);
    if (reference.total_retire - retired != 2000)
      fail($sformatf("%0d retirements in 500 cycles of the sustained mix", reference.total_retire - retired));
    hanover_lq_tb.drain();

    // Fences in entries that held squashed faulting loads (DR-2)
    directed_mode();
    older = slot(KIND_LOAD, LINE_A, 1'b1);
    for (int i = 0; i < 8; i++)
      faulting[i] = slot(KIND_LOAD, LINE_B, i % 4 == 3, 6'h30 + 6'(i));
    wait_allocated();
    for (int i = 0; i < 8; i++)
      complete_at(faulting[i], now() + 2 + i / 2);
    wait_edges(12);
    core.plan_squash(now() + 1, faulting[0], 0);
    wait_edges(3);
    next_tag = core.next_tag;
    for (int i = 0; i < 8; i++)
      void'(slot(i % 2 ? KIND_SPARE : KIND_FENCE, '0, i % 4 == 3));
    wait_allocated();
    complete_at(older, now() + 2);
    wait_edges(12);
    settle();
  endtask

  // ==========================================================================
  // test=parity: errors injected into each SRAM kind
  // ==========================================================================

  // Arm the SRAM model and the queue model for the same word
  task automatic arm(int sram, logic [43:0] payload, logic [45:0] flip);
    fakeregfile_fault_pkg::match_mask  = {2'b00, {44{1'b1}}};
    fakeregfile_fault_pkg::match_value = {2'b00, payload};
    fakeregfile_fault_pkg::flip_mask   = flip;
    fakeregfile_fault_pkg::armed       = 1'b1;
    reference.arm_injection(sram, payload, flip);
  endtask

  task automatic expect_injected(string scenario, int prior_hits);
    if (fakeregfile_fault_pkg::hits != prior_hits + 1 || fakeregfile_fault_pkg::armed)
      fail($sformatf("%s: no SRAM write matched the expected payload packing", scenario));
    if (reference.inject_hits != fakeregfile_fault_pkg::hits)
      fail($sformatf("%s: the queue model did not see the corrupted write", scenario));
  endtask

  task automatic clear_parity_registers();
    clear_register(ADDR_PAR_STATUS, 32'h0000_0FFF);
    clear_register(ADDR_PAR_COUNT, 32'h0000_0000);
    read_check(ADDR_PAR_STATUS);
    read_check(ADDR_PAR_COUNT);
  endtask

  task automatic parity();
    logic [8:0]  older;
    logic [8:0]  younger;
    logic [8:0]  victim;
    logic [43:0] value;
    logic [45:0] flips [3] = '{46'h0000_0000_0008, 46'h2000_0000_0000, 46'h0000_0010_0000};
    longint      snoop_edge;
    int          prior_hits;

    hanover_lq_tb.watchdog_ns = 30000.0;
    directed_mode();

    // PC word, read by the flush
    for (int i = 0; i < 3; i++) begin
      value      = 44'hC0F_FEE0_0000 + 44'(i);
      prior_hits = fakeregfile_fault_pkg::hits;
      arm(SRAM_PC, value, flips[i]);
      older               = slot(KIND_LOAD, LINE_A);
      younger             = slot(KIND_LOAD, LINE_B, 1'b1);
      core.directed[1].pc = value;
      wait_allocated();
      wait_edges(2);
      expect_injected("PC word", prior_hits);
      violate(younger, LINE_B, snoop_edge);
      wait_until(snoop_edge + 8);
      expect_flush("PC parity", younger, snoop_edge + 5);
      settle();
      read_check(ADDR_PAR_STATUS);
      read_check(ADDR_PAR_COUNT);
    end
    clear_parity_registers();

    // Destination/op word, read at retirement
    for (int i = 0; i < 3; i++) begin
      value      = {34'h2_BAD0_0000 + 34'(i), 2'b00, 8'h5A};
      prior_hits = fakeregfile_fault_pkg::hits;
      arm(SRAM_DESTOP, value, flips[i]);
      victim                = slot(KIND_LOAD, LINE_C, 1'b1);
      core.directed[0].op   = value[43:8];
      core.directed[0].dest = value[7:0];
      wait_allocated();
      wait_edges(2);
      expect_injected("destination/op word", prior_hits);
      complete_at(victim, now() + 2);
      wait_edges(10);
      settle();
      read_check(ADDR_PAR_STATUS);
      read_check(ADDR_PAR_COUNT);
    end

    // A fence flags its own destination/op word
    value      = {34'h3_FEED_0000, KIND_FENCE, 8'hA5};
    prior_hits = fakeregfile_fault_pkg::hits;
    arm(SRAM_DESTOP, value, flips[0]);
    victim                = slot(KIND_FENCE, '0, 1'b1);
    core.directed[0].op   = value[43:8];
    core.directed[0].dest = value[7:0];
    wait_allocated();
    wait_edges(10);
    expect_injected("destination/op word of a fence", prior_hits);
    settle();
    read_check(ADDR_PAR_STATUS);
    read_check(ADDR_PAR_COUNT);
    clear_parity_registers();

    // VA/fault word, written by the completion and read at retirement long
    // after its write queue has drained
    for (int i = 0; i < 3; i++) begin
      older               = slot(KIND_LOAD, LINE_A);
      victim              = slot(KIND_LOAD, LINE_D, 1'b1, 6'(i));
      core.directed[1].va = {38'h1F_ACE0_0000 + 38'(i), 6'h15};
      value               = vaf_payload(6'(i), core.directed[1].va);
      wait_allocated();
      prior_hits = fakeregfile_fault_pkg::hits;
      arm(SRAM_VAF, value, flips[i]);
      complete_at(victim, now() + 2);
      wait_edges(10);
      expect_injected("VA/fault word", prior_hits);
      complete_at(older, now() + 2);
      wait_edges(10);
      settle();
      read_check(ADDR_PAR_STATUS);
      read_check(ADDR_PAR_COUNT);
    end

    // A fence in the entry of a squashed load with a corrupted VA/fault word
    // never flags
    older               = slot(KIND_LOAD, LINE_A);
    victim              = slot(KIND_LOAD, LINE_B, 1'b1, 6'h3F);
    core.directed[1].va = 44'hABC_DEF0_1234;
    value               = vaf_payload(6'h3F, core.directed[1].va);
    wait_allocated();
    prior_hits = fakeregfile_fault_pkg::hits;
    arm(SRAM_VAF, value, flips[0]);
    complete_at(victim, now() + 2);
    wait_edges(8);
    expect_injected("VA/fault word of a squashed load", prior_hits);
    core.plan_squash(now() + 1, victim, 0);
    wait_edges(3);
    next_tag = core.next_tag;
    void'(slot(KIND_FENCE, '0, 1'b1));
    wait_allocated();
    complete_at(older, now() + 2);
    wait_edges(10);
    settle();
    read_check(ADDR_PAR_STATUS);
    read_check(ADDR_PAR_COUNT);
    clear_parity_registers();
  endtask

  // ==========================================================================
  // test=core_reset: core_rst_n alone, in traffic and at each AXI phase
  // ==========================================================================

  task automatic assert_core_reset(real offset);
    @(posedge hanover_lq_tb.cfg_clk);
    #(offset);
    hanover_lq_tb.clear_of_edges();
    hanover_lq_tb.core_rst_n = 1'b0;
  endtask

  // Low for about two cfg_clk cycles more than the minimum
  task automatic release_core_reset(real offset);
    repeat (CORE_RESET_MIN_CYCLES + 2) @(posedge hanover_lq_tb.cfg_clk);
    #(offset);
    hanover_lq_tb.clear_of_edges();
    hanover_lq_tb.core_rst_n = 1'b1;
    while (!hanover_lq_tb.queue_live)
      @(posedge hanover_lq_tb.core_clk);
  endtask

  // Two assertions of one reset are at least 16 cfg_clk cycles apart
  task automatic reset_spacing();
    repeat (16) @(posedge hanover_lq_tb.cfg_clk);
  endtask

  task automatic read_value(logic [11:0] address, output logic [31:0] data);
    logic [1:0] resp;
    longint     from_edge;
    longint     to_edge;
    hanover_lq_tb.axi.read(address, data, resp, from_edge, to_edge);
    if (resp != 2'b00)
      fail($sformatf("read of %03h answered %02b", address, resp));
  endtask

  // CTRL tells whether the register bank was reset after the transfer
  task automatic expect_ctrl(string scenario, logic [1:0] first, logic [1:0] second);
    logic [31:0] data;
    read_value(ADDR_CTRL, data);
    if (data != {30'd0, first} && data != {30'd0, second})
      fail($sformatf("%s: CTRL reads %08h, expected %0d or %0d", scenario, data, first, second));
    reference.completion_check = data[0];
    reference.snoop_check      = data[1];
    write_ctrl(32'h3, 4'hF);
  endtask

  function automatic bit core_phase_reached(int phase);
    case (phase)
      0:       return hanover_lq_tb.axi.ar_pending;
      1:       return hanover_lq_tb.axi.r_open;
      2:       return hanover_lq_tb.axi.r_open && hanover_lq_tb.axi_rvalid;
      3:       return hanover_lq_tb.axi.aw_pending;
      4:       return hanover_lq_tb.axi.aw_taken;
      5:       return hanover_lq_tb.axi.w_taken;
      default: return hanover_lq_tb.axi_bvalid;
    endcase
  endfunction

  task automatic core_reset_in_transfer(int phase, real offset);
    logic [31:0] data;
    logic [1:0]  resp;
    longint      from_edge;
    longint      to_edge;
    bit          early;
    realtime     completed;
    string       scenario;

    scenario = $sformatf("core_rst_n in AXI phase %0d", phase);
    write_ctrl(32'h0, 4'hF);
    fork
      begin
        case (phase)
          0, 1: hanover_lq_tb.axi.read(ADDR_CTRL, data, resp, from_edge, to_edge);
          2:    hanover_lq_tb.axi.read(ADDR_CTRL, data, resp, from_edge, to_edge, 0, 40);
          3:    hanover_lq_tb.axi.write(ADDR_CTRL, 32'h1, 4'hF, resp);
          4:    hanover_lq_tb.axi.write(ADDR_CTRL, 32'h1, 4'hF, resp, 0, 40, 0);
          5:    hanover_lq_tb.axi.write(ADDR_CTRL, 32'h1, 4'hF, resp, 40, 0, 0);
          default: hanover_lq_tb.axi.write(ADDR_CTRL, 32'h1, 4'hF, resp, 0, 0, 40);
        endcase
      end
      begin
        while (!core_phase_reached(phase))
          @(hanover_lq_tb.cfg_clk);
        #(offset);
        hanover_lq_tb.clear_of_edges();
        hanover_lq_tb.core_rst_n = 1'b0;
        release_core_reset(0.05 + offset);
        reset_spacing();
      end
    join
    if (resp != 2'b00)
      fail($sformatf("%s: the open transfer was answered %02b", scenario, resp));
    $display("%s: reset %0.3f ns, address accepted %0.3f ns, queue live at edge %0d",
             scenario, hanover_lq_tb.core_fall_time, phase <= 2 ? hanover_lq_tb.axi.ar_time : hanover_lq_tb.axi.aw_time,
             hanover_lq_tb.live_edge);

    // A transfer accepted before the reset returns the old register or is
    // undone by the reset, and one completed after it meets the reset bank
    if (phase <= 2) begin
      early = hanover_lq_tb.axi.ar_time < hanover_lq_tb.core_fall_time + 4.0 * hanover_lq_tb.cfg_period;
      if (data != (early ? 32'h0 : 32'h3))
        fail($sformatf("%s: read %08h, accepted %s the reset", scenario, data, early ? "before" : "after"));
      expect_ctrl(scenario, 2'd3, 2'd3);
    end else begin
      completed = hanover_lq_tb.axi.aw_time > hanover_lq_tb.axi.w_time ? hanover_lq_tb.axi.aw_time
                                                                       : hanover_lq_tb.axi.w_time;
      early     = completed < hanover_lq_tb.core_fall_time + 4.0 * hanover_lq_tb.cfg_period;
      expect_ctrl(scenario, early ? 2'd3 : 2'd1, early ? 2'd3 : 2'd1);
    end
  endtask

  // Stale completions, one a cycle from edge at, on free entries of an
  // empty queue
  function automatic void stale_run(longint at, int count);
    for (int k = 0; k < count; k++)
      pipes.add_raw(at + k, k % 2, (3 * k + 1) % hanover_lq_tb.num_entries, 9'(9'h1C3 + k), LINE_D,
                    44'h0, '0);
  endfunction

  task automatic expect_stale(string scenario, longint expected);
    logic [31:0] data;
    read_value(ADDR_STALE, data);
    if (data != 32'(expected))
      fail($sformatf("%s: STALE_COUNT reads %0d, expected %0d", scenario, data, expected));
  endtask

  // CTRL 1, STALE_COUNT 10
  task automatic registers_before_reset(string scenario);
    longint at;
    write_ctrl(32'h1, 4'hF);
    clear_register(ADDR_STALE, 32'h0);
    at = now() + 2;
    stale_run(at, STALE_BEFORE);
    wait_until(at + STALE_BEFORE + 12);
    expect_stale({scenario, ", before the reset"}, STALE_BEFORE);
  endtask

  // Release after the minimum pulse, counted from the fall, and stale
  // completions from the first edge that takes inputs
  task automatic end_minimum_pulse(output longint at);
    #(real'(CORE_RESET_MIN_CYCLES) * hanover_lq_tb.cfg_period + 0.05);
    hanover_lq_tb.clear_of_edges();
    hanover_lq_tb.core_rst_n = 1'b1;
    at = now() + 3;
    stale_run(at, STALE_AFTER);
  endtask

  // The bank was reset, so CTRL reads 3 and STALE_COUNT counts only the
  // completions after the restart
  task automatic expect_bank_reset(string scenario, longint at);
    logic [31:0] ctrl;
    logic [31:0] stale;
    wait_until(at + STALE_AFTER + 12);
    if (hanover_lq_tb.live_edge != at)
      fail($sformatf("%s: queue live at edge %0d, expected %0d", scenario, hanover_lq_tb.live_edge, at));
    read_value(ADDR_CTRL, ctrl);
    read_value(ADDR_STALE, stale);
    if (ctrl != 32'h3 || stale != STALE_AFTER)
      fail($sformatf("%s: CTRL reads %08h and STALE_COUNT %0d after the restart, expected 00000003 and %0d",
                     scenario, ctrl, stale, STALE_AFTER));
    reference.completion_check = ctrl[0];
    reference.snoop_check      = ctrl[1];
  endtask

  // A read and a write taken at one edge, both responses held until hold
  // cfg_clk cycles after core_rst_n falls. The bank must be reset whatever
  // the hold, so CTRL reads 3 and STALE_COUNT counts only the completions
  // after the restart.
  task automatic core_reset_held_responses(real hold, real offset);
    logic [31:0] data;
    logic [1:0]  read_resp;
    logic [1:0]  write_resp;
    longint      at;
    string       scenario;

    scenario = $sformatf("responses held %0.1f cfg_clk cycles into core_rst_n", hold);
    registers_before_reset(scenario);

    // Read of CONFIG and write of an unused address at one edge. Both are
    // presented only once every READY is high, because a read that waits
    // for READY keeps the write channels closed.
    while (!(hanover_lq_tb.axi_arready && hanover_lq_tb.axi_awready && hanover_lq_tb.axi_wready))
      @(posedge hanover_lq_tb.cfg_clk);
    hanover_lq_tb.axi.responses_held = 1'b1;
    fork
      hanover_lq_tb.axi.read_and_write(ADDR_CONFIG, 12'h300, 32'h0, data, read_resp, write_resp);
      begin
        while (!hanover_lq_tb.axi.r_open)
          @(posedge hanover_lq_tb.cfg_clk);
        repeat (30) @(posedge hanover_lq_tb.cfg_clk);
        #(offset);
        hanover_lq_tb.clear_of_edges();
        if (!hanover_lq_tb.axi_rvalid)
          fail($sformatf("%s: no read response waiting at the reset", scenario));
        hanover_lq_tb.core_rst_n = 1'b0;
        fork
          begin
            #(hold * hanover_lq_tb.cfg_period);
            hanover_lq_tb.clear_of_edges();
            hanover_lq_tb.axi.release_responses();
          end
          end_minimum_pulse(at);
        join
      end
    join

    if (hanover_lq_tb.axi.aw_time != hanover_lq_tb.axi.ar_time
        || hanover_lq_tb.axi.w_time != hanover_lq_tb.axi.ar_time)
      fail($sformatf("%s: read taken at %0.3f ns, write address at %0.3f ns and data at %0.3f ns", scenario,
                     hanover_lq_tb.axi.ar_time, hanover_lq_tb.axi.aw_time, hanover_lq_tb.axi.w_time));
    if (read_resp != 2'b00 || write_resp != 2'b00 || data != 32'(hanover_lq_tb.num_entries))
      fail($sformatf("%s: CONFIG read %08h (%02b), write answered %02b", scenario, data, read_resp, write_resp));
    expect_bank_reset(scenario, at);
  endtask

  // A read and a write taken together at the third cfg_clk edge after
  // core_rst_n falls, the last at which READY is high. The bank is handed
  // the read, then the write, before reg_quiet rises, which is the longest
  // wait for its reset. With held set, RREADY and BREADY stay low until
  // well after the release.
  task automatic core_reset_last_ready(real offset, bit held);
    logic [31:0] data;
    logic [1:0]  read_resp;
    logic [1:0]  write_resp;
    longint      at;
    realtime     last_ready;
    string       scenario;

    scenario = $sformatf("read and write at the last READY edge, core_rst_n %0.3f ns after a cfg_clk edge, responses %s",
                         offset, held ? "held" : "prompt");
    registers_before_reset(scenario);

    // Read of CONFIG and write of an unused address
    hanover_lq_tb.axi.responses_held = held;
    assert_core_reset(offset);
    fork
      // Started after the first edge, so the master raises the VALIDs after
      // the second and the port takes them at the third
      begin
        @(posedge hanover_lq_tb.cfg_clk);
        hanover_lq_tb.axi.read_and_write(ADDR_CONFIG, 12'h300, 32'h0, data, read_resp, write_resp);
      end
      begin
        repeat (3) @(posedge hanover_lq_tb.cfg_clk);
        last_ready = $realtime;
      end
      end_minimum_pulse(at);
      if (held) begin
        #(real'(CORE_RESET_MIN_CYCLES + 10) * hanover_lq_tb.cfg_period);
        hanover_lq_tb.clear_of_edges();
        hanover_lq_tb.axi.release_responses();
      end
    join

    // The master samples 20 ps before the edge
    if (hanover_lq_tb.axi.aw_time != hanover_lq_tb.axi.ar_time || hanover_lq_tb.axi.w_time != hanover_lq_tb.axi.ar_time
        || last_ready - hanover_lq_tb.axi.ar_time > 0.1 || last_ready < hanover_lq_tb.axi.ar_time)
      fail($sformatf("%s: read taken at %0.3f ns, write address at %0.3f ns and data at %0.3f ns, last READY edge at %0.3f ns",
                     scenario, hanover_lq_tb.axi.ar_time, hanover_lq_tb.axi.aw_time, hanover_lq_tb.axi.w_time, last_ready));
    if (read_resp != 2'b00 || write_resp != 2'b00 || data != 32'(hanover_lq_tb.num_entries))
      fail($sformatf("%s: CONFIG read %08h (%02b), write answered %02b", scenario, data, read_resp, write_resp));
    expect_bank_reset(scenario, at);
  endtask

  task automatic core_reset();
    logic [8:0]  first;
    logic [31:0] data;
    longint      at;

    hanover_lq_tb.watchdog_ns = 60000.0;
    phase_step = hanover_lq_tb.cfg_period / 8.0;

    // In traffic, then an allocation and a completion at the first edge that
    // takes inputs. Slots and a completion in the two edges before it are
    // ignored.
    random_mix(60, 20, 1);
    wait_edges(400);
    hanover_lq_tb.traffic_off();
    assert_core_reset(0.37);
    wait_edges(3);
    hanover_lq_tb.probe_ignored = 1'b1;
    directed_mode();
    first = slot(KIND_LOAD, LINE_A, 1'b1);
    repeat (CORE_RESET_MIN_CYCLES + 2) @(posedge hanover_lq_tb.cfg_clk);
    @(negedge hanover_lq_tb.core_clk);
    hanover_lq_tb.core_rst_n = 1'b1;
    at                       = hanover_lq_tb.edge_count + 3;
    pipes.add_raw(at, 1, 5, 9'h0AB, LINE_B, 44'h0, '0);
    wait_until(at);
    hanover_lq_tb.probe_ignored = 1'b0;
    if (load(first) == null || load(first).alloc_edge != at)
      fail($sformatf("the slot after the reset was not allocated at edge %0d", at));
    complete_at(first, at + 2);
    wait_edges(8);
    read_check(ADDR_STALE);
    read_check(ADDR_CTRL);
    settle();
    random_mix(60, 20, 1);
    wait_edges(300);
    hanover_lq_tb.drain();

    // At each phase of an AXI read and write
    for (int phase = 0; phase <= 6; phase++)
      core_reset_in_transfer(phase, 0.13 + phase_step * real'(phase));

    // A read and a write waiting through the reset go at the first READY
    write_ctrl(32'h0, 4'hF);
    assert_core_reset(0.29);
    repeat (6) @(posedge hanover_lq_tb.cfg_clk);
    fork
      read_value(ADDR_CTRL, data);
      release_core_reset(0.41);
    join
    reset_spacing();
    if (data != 32'h3)
      fail($sformatf("read waiting through the reset returned CTRL %08h", data));
    reference.completion_check = 1'b1;
    reference.snoop_check      = 1'b1;
    write_ctrl(32'h2, 4'hF);
    read_check(ADDR_CTRL);
    write_ctrl(32'h3, 4'hF);

    // A read and a write taken together, their responses held from just
    // inside the pulse to well after it
    for (int step = 0; step <= 116; step++)
      core_reset_held_responses(2.0 + 0.5 * real'(step), 0.09 + phase_step * real'((3 * step) % 8));

    // A read and a write taken at the last READY edge, eight assertion
    // phases with prompt responses and eight with held ones
    for (int step = 0; step < 16; step++)
      core_reset_last_ready(0.011 + phase_step * real'(step % 8), step >= 8);
    clear_register(ADDR_STALE, 32'h0);
    write_ctrl(32'h3, 4'hF);

    // Near every phase of cfg_clk, with a little traffic after each
    for (int step = 0; step < 8; step++) begin
      write_ctrl(32'h1, 4'hF);
      assert_core_reset(0.011 + phase_step * real'(step));
      release_core_reset(0.017 + phase_step * real'((3 * step + 5) % 8));
      reset_spacing();
      read_check(ADDR_CTRL);
      read_check(ADDR_FLUSH);
      random_mix(60, 20, 1);
      wait_edges(60);
      hanover_lq_tb.drain();
    end

    // Both resets again, test_mode passing them from the pins while they
    // are low, and traffic after the release
    write_ctrl(32'h2, 4'hF);
    @(posedge hanover_lq_tb.cfg_clk);
    #0.19;
    hanover_lq_tb.clear_of_edges();
    hanover_lq_tb.power_on_reset(1'b1);
    reference.completion_check = 1'b1;
    reference.snoop_check      = 1'b1;
    read_check(ADDR_CTRL);
    random_mix(60, 20, 1);
    wait_edges(100);
    hanover_lq_tb.drain();
  endtask

  // ==========================================================================
  // test=cfg_reset: cfg_rst_n alone, in traffic and at each AXI phase
  // ==========================================================================

  // Low for six cfg_clk cycles, at least four cycles of each clock
  task automatic pulse_cfg_reset(real assert_offset, real release_offset);
    @(posedge hanover_lq_tb.core_clk);
    #(assert_offset);
    hanover_lq_tb.clear_of_edges();
    hanover_lq_tb.cfg_rst_n = 1'b0;
    repeat (6) @(posedge hanover_lq_tb.cfg_clk);
    @(posedge hanover_lq_tb.core_clk);
    #(release_offset);
    hanover_lq_tb.clear_of_edges();
    hanover_lq_tb.cfg_rst_n = 1'b1;
    fork
      reset_spacing();
    join_none
  endtask

  // Read and write presented in the first cycle after the reset
  task automatic first_access(string scenario);
    logic [31:0] data;
    logic [1:0]  read_resp;
    logic [1:0]  write_resp;
    hanover_lq_tb.axi.read_and_write(ADDR_CTRL, ADDR_CTRL, 32'h3, data, read_resp, write_resp);
    if (read_resp != 2'b00 || write_resp != 2'b00 || data != 32'h3)
      fail($sformatf("%s: first access read CTRL %08h (%02b), write %02b", scenario, data, read_resp, write_resp));
    read_check(ADDR_FLUSH);
    read_check(ADDR_STALE);
  endtask

  function automatic bit cfg_phase_reached(int phase);
    case (phase)
      0:       return hanover_lq_tb.axi.r_open && hanover_lq_tb.axi_rvalid;
      1:       return hanover_lq_tb.axi.aw_taken;
      2:       return hanover_lq_tb.axi_bvalid;
      default: return hanover_lq_tb.axi.ar_pending;
    endcase
  endfunction

  task automatic cfg_reset_in_transfer(int phase, real offset);
    logic [31:0] data;
    logic [1:0]  resp;
    longint      from_edge;
    longint      to_edge;
    fork
      begin
        case (phase)
          0: hanover_lq_tb.axi.read(ADDR_FLUSH, data, resp, from_edge, to_edge, 0, 40);
          1: hanover_lq_tb.axi.write(ADDR_CTRL, 32'h3, 4'hF, resp, 0, 40, 0);
          2: hanover_lq_tb.axi.write(ADDR_CTRL, 32'h3, 4'hF, resp, 0, 0, 40);
          default: hanover_lq_tb.axi.read(ADDR_STALE, data, resp, from_edge, to_edge, 3, 0);
        endcase
      end
      begin
        while (!cfg_phase_reached(phase))
          @(hanover_lq_tb.cfg_clk);
        pulse_cfg_reset(offset, 0.23 + offset);
      end
    join
    if (resp != 2'b11 && resp != 2'b00)
      fail($sformatf("cfg_rst_n in AXI phase %0d: transfer answered %02b", phase, resp));
    first_access($sformatf("cfg_rst_n in AXI phase %0d", phase));
  endtask

  task automatic cfg_reset();
    real step_ns;

    hanover_lq_tb.watchdog_ns = 30000.0;
    step_ns = hanover_lq_tb.core_period / 8.0;

    // In traffic with reads in flight, the queue and the registers working on
    random_mix(60, 20, 1);
    registers_busy();
    wait_edges(300);
    pulse_cfg_reset(0.21, 0.43);
    registers_quiet();
    first_access("cfg_rst_n in traffic");
    wait_edges(200);

    // At each phase of an AXI read and write, traffic still running
    for (int phase = 0; phase <= 3; phase++)
      cfg_reset_in_transfer(phase, 0.07 + step_ns * real'(phase * 2));

    // Near every phase of core_clk
    for (int step = 0; step < 8; step++) begin
      pulse_cfg_reset(0.011 + step_ns * real'(step), 0.019 + step_ns * real'((5 * step + 3) % 8));
      first_access($sformatf("cfg_rst_n at phase %0d", step));
      wait_edges(20);
    end
    hanover_lq_tb.drain();
  endtask

  // ==========================================================================
  // test=random: constrained-random traffic against the reference model
  // ==========================================================================

  // Three settings in turn: a mixed flow, a full queue with slow retirement
  // and slow flush answers so that violations and fences pile up across the
  // wrap point, and a fence-heavy flow with loads completing out of order
  task automatic random_traffic();
    hanover_lq_tb.watchdog_ns = 80000.0;
    registers_busy();

    random_mix(75, 35, 2);
    wait_edges(RANDOM_CYCLES);

    random_mix(95, 50, 1);
    core.exact_safe      = 1'b1;
    core.retire_mode     = RETIRE_RANDOM;
    core.retire_cap      = 2;
    core.flush_delay_min = 5;
    core.flush_delay_max = 24;
    wait_edges(RANDOM_CYCLES);

    random_mix(85, 25, 2);
    core.exact_safe    = 1'b0;
    core.fence_percent = 45;
    core.lock_percent  = 15;
    pipes.read_percent = 60;
    wait_edges(RANDOM_CYCLES);

    // Snoops only from an L1 with three cache lines and two fill buffers,
    // for every copy that a store invalidates or that leaves the L1
    random_mix(85, 0, 2);
    pipes.l1.reset();
    pipes.l1.store_percent = 15;
    pipes.l1.on            = 1'b1;
    wait_edges(L1_CYCLES);
    pipes.l1.on = 1'b0;
    $display("L1: %0d cache reads, %0d fill buffer reads, %0d installs, %0d evictions, %0d releases without install, %0d invalidations, %0d flushes due",
             pipes.l1.cache_reads, pipes.l1.fill_reads, pipes.l1.installs, pipes.l1.evictions, pipes.l1.releases,
             pipes.l1.invalidations, pipes.flushes_due);
    if (pipes.l1.releases == 0 || pipes.flushes_due == 0)
      fail("L1: no fill buffer left without install, or no departure that the queue had to flush");

    registers_quiet();
    $display("Random run: %0d allocations, %0d completions, %0d snoops, %0d violations, %0d flushes, %0d squashes",
             reference.total_alloc, reference.total_complete, reference.total_snoop, reference.total_violations,
             reference.total_flush, core.squashes_sent);
    $display("Snoops held back by L1 rules 2 and 3: %0d, reads held back by ld_bank_ready: %0d, reports discarded: %0d",
             snoops.delayed, pipes.ready_stalls, core.reports_discarded);
  endtask

endmodule
