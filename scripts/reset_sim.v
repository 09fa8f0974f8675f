// ============================================================================
// reset_sim.v  Four-state reset testbench of the gate-level netlist
// ============================================================================

`timescale 1ns/1ps

module reset_sim;

  localparam real CORE_PERIOD = 1.111;
  localparam real CFG_PERIOD  = 2.222;

  // Minimum pulses: core_rst_n 24 cfg_clk cycles, cfg_rst_n four cycles of
  // each clock
  localparam int CORE_RESET_CFG_CYCLES = 24;
  localparam int CFG_RESET_CFG_CYCLES  = 4;

  // Idle time after the release, more than the three core_clk edges before
  // the queue takes inputs and the five cfg_clk edges before READY rises
  localparam int IDLE_CORE_CYCLES = 40;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  reg core_clk   = 1'b0;
  reg cfg_clk    = 1'b0;
  reg core_rst_n = 1'b0;
  reg cfg_rst_n  = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #0.317;
    forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
  end

  // ==========================================================================
  // Netlist with idle inputs
  // ==========================================================================

  wire [15:0]  scan_out;
  wire [6:0]   alloc_credit_count;
  wire [4:0]   retire_safe_count;
  wire [3:0]   retire_resp_valid;
  wire [35:0]  retire_resp_rob_tag;
  wire [31:0]  retire_resp_dest;
  wire [143:0] retire_resp_op;
  wire [175:0] retire_resp_va;
  wire [23:0]  retire_resp_fault;
  wire [3:0]   retire_resp_parity_error;
  wire         flush_valid;
  wire [8:0]   flush_rob_tag;
  wire [43:0]  flush_pc;
  wire         flush_parity_error;
  wire         fence_valid;
  wire [8:0]   fence_rob_tag;
  wire [3:0]   ld_bank_ready;
  wire         axi_awready;
  wire         axi_wready;
  wire         axi_bvalid;
  wire [1:0]   axi_bresp;
  wire         axi_arready;
  wire         axi_rvalid;
  wire [31:0]  axi_rdata;
  wire [1:0]   axi_rresp;

  hanover_lq dut (
    .core_clk                 (core_clk),
    .core_rst_n               (core_rst_n),
    .cfg_clk                  (cfg_clk),
    .cfg_rst_n                (cfg_rst_n),
    .scan_en                  (1'b0),
    .test_mode                (1'b0),
    .scan_in                  (16'h0000),
    .scan_out                 (scan_out),
    .alloc_valid              (4'h0),
    .alloc_rob_tag            (36'h0),
    .alloc_pc                 (176'h0),
    .alloc_dest               (32'h0),
    .alloc_op                 (144'h0),
    .alloc_credit_count       (alloc_credit_count),
    .retire_count             (3'h0),
    .retire_safe_count        (retire_safe_count),
    .retire_resp_valid        (retire_resp_valid),
    .retire_resp_rob_tag      (retire_resp_rob_tag),
    .retire_resp_dest         (retire_resp_dest),
    .retire_resp_op           (retire_resp_op),
    .retire_resp_va           (retire_resp_va),
    .retire_resp_fault        (retire_resp_fault),
    .retire_resp_parity_error (retire_resp_parity_error),
    .squash_valid             (1'b0),
    .squash_rob_tag           (9'h0),
    .flush_valid              (flush_valid),
    .flush_rob_tag            (flush_rob_tag),
    .flush_pc                 (flush_pc),
    .flush_parity_error       (flush_parity_error),
    .fence_valid              (fence_valid),
    .fence_rob_tag            (fence_rob_tag),
    .ld0_valid                (1'b0),
    .ld0_lq_id                (7'h0),
    .ld0_rob_tag              (9'h0),
    .ld0_line                 (42'h0),
    .ld0_offset               (6'h0),
    .ld0_va                   (44'h0),
    .ld0_fault                (6'h0),
    .ld1_valid                (1'b0),
    .ld1_lq_id                (7'h0),
    .ld1_rob_tag              (9'h0),
    .ld1_line                 (42'h0),
    .ld1_offset               (6'h0),
    .ld1_va                   (44'h0),
    .ld1_fault                (6'h0),
    .ld_bank_ready            (ld_bank_ready),
    .snoop_valid              (1'b0),
    .snoop_line               (42'h0),
    .snoop_eviction           (1'b0),
    .axi_awvalid              (1'b0),
    .axi_awready              (axi_awready),
    .axi_awaddr               (12'h0),
    .axi_wvalid               (1'b0),
    .axi_wready               (axi_wready),
    .axi_wdata                (32'h0),
    .axi_wstrb                (4'h0),
    .axi_bvalid               (axi_bvalid),
    .axi_bready               (1'b0),
    .axi_bresp                (axi_bresp),
    .axi_arvalid              (1'b0),
    .axi_arready              (axi_arready),
    .axi_araddr               (12'h0),
    .axi_rvalid               (axi_rvalid),
    .axi_rready               (1'b0),
    .axi_rdata                (axi_rdata),
    .axi_rresp                (axi_rresp)
  );

  // ==========================================================================
  // Output check
  // ==========================================================================

  // Each checked output, its value in reset and its value once idle after
  // the release. axi_rdata and scan_out have no defined reset value.
  localparam int OUTPUTS = 20;

  reg  [175:0] value    [0:OUTPUTS-1];
  reg  [175:0] in_reset [0:OUTPUTS-1];
  reg  [175:0] idle     [0:OUTPUTS-1];
  reg  [8*32:1] name    [0:OUTPUTS-1];
  reg  [OUTPUTS-1:0] failed;
  integer      index;
  integer      failures;

  always @* begin
    value[0]  = alloc_credit_count;
    value[1]  = retire_safe_count;
    value[2]  = retire_resp_valid;
    value[3]  = retire_resp_rob_tag;
    value[4]  = retire_resp_dest;
    value[5]  = retire_resp_op;
    value[6]  = retire_resp_va;
    value[7]  = retire_resp_fault;
    value[8]  = retire_resp_parity_error;
    value[9]  = {flush_valid, flush_parity_error};
    value[10] = {flush_rob_tag, flush_pc};
    value[11] = fence_valid;
    value[12] = fence_rob_tag;
    value[13] = ld_bank_ready;
    value[14] = axi_awready;
    value[15] = axi_wready;
    value[16] = axi_arready;
    value[17] = axi_bvalid;
    value[18] = axi_rvalid;
    value[19] = {axi_bresp, axi_rresp};
  end

  initial begin
    name[0]  = "alloc_credit_count";
    name[1]  = "retire_safe_count";
    name[2]  = "retire_resp_valid";
    name[3]  = "retire_resp_rob_tag";
    name[4]  = "retire_resp_dest";
    name[5]  = "retire_resp_op";
    name[6]  = "retire_resp_va";
    name[7]  = "retire_resp_fault";
    name[8]  = "retire_resp_parity_error";
    name[9]  = "flush_valid,flush_parity_error";
    name[10] = "flush_rob_tag,flush_pc";
    name[11] = "fence_valid";
    name[12] = "fence_rob_tag";
    name[13] = "ld_bank_ready";
    name[14] = "axi_awready";
    name[15] = "axi_wready";
    name[16] = "axi_arready";
    name[17] = "axi_bvalid";
    name[18] = "axi_rvalid";
    name[19] = "axi_bresp,axi_rresp";
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      in_reset[index] = 176'h0;
      idle[index]     = 176'h0;
    end
    idle[13] = 176'hF;
    idle[14] = 176'h1;
    idle[15] = 176'h1;
    idle[16] = 176'h1;
    failed   = {OUTPUTS{1'b0}};
    failures = 0;
  end

  // The first miss of each output is printed
  task check;
    input [8*8:1] phase;
    input integer which;
    input [175:0] expected;
    begin
      if (value[which] !== expected && !failed[which]) begin
        failed[which] = 1'b1;
        failures      = failures + 1;
        $display("RESET_SIM MISS %0s %0s %0.3f %h %h", phase, name[which], $realtime, value[which], expected);
      end
    end
  endtask

  // Between the two check points every output must be 0 or 1, and only
  // the ready bits may move
  reg     watching = 1'b0;
  integer output_index;

  always @(negedge core_clk)
    if (watching)
      for (output_index = 0; output_index < OUTPUTS; output_index = output_index + 1)
        if (^value[output_index] === 1'bx && !failed[output_index]) begin
          failed[output_index] = 1'b1;
          failures             = failures + 1;
          $display("RESET_SIM MISS between %0s %0.3f %h known", name[output_index], $realtime, value[output_index]);
        end else if (idle[output_index] == in_reset[output_index]) begin
          check("between", output_index, in_reset[output_index]);
        end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    repeat (CFG_RESET_CFG_CYCLES) @(posedge cfg_clk);
    #0.4;
    cfg_rst_n = 1'b1;
    $display("RESET_SIM EVENT cfg_rst_n_release %0.3f", $realtime);

    repeat (CORE_RESET_CFG_CYCLES - CFG_RESET_CFG_CYCLES) @(posedge cfg_clk);
    @(negedge core_clk);
    for (index = 0; index < OUTPUTS; index = index + 1)
      check("reset", index, in_reset[index]);
    $display("RESET_SIM EVENT in_reset_checked %0.3f", $realtime);
    watching = 1'b1;

    #0.1;
    core_rst_n = 1'b1;
    $display("RESET_SIM EVENT core_rst_n_release %0.3f", $realtime);

    repeat (IDLE_CORE_CYCLES) @(negedge core_clk);
    watching = 1'b0;
    for (index = 0; index < OUTPUTS; index = index + 1)
      check("idle", index, idle[index]);
    $display("RESET_SIM EVENT idle_checked %0.3f", $realtime);

    $display("RESET_SIM DONE %0d", failures);
    $finish;
  end

endmodule
