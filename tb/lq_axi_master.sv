// ============================================================================
// lq_axi_master.sv  AXI4-Lite master and port monitor
// ============================================================================

module lq_axi_master (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        core_rst_n,
  input  logic        queue_live,
  input  longint      core_edge,

  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [11:0] axi_awaddr,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  output logic [31:0] axi_wdata,
  output logic [3:0]  axi_wstrb,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  input  logic [1:0]  axi_bresp,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  output logic [11:0] axi_araddr,
  input  logic        axi_rvalid,
  output logic        axi_rready,
  input  logic [31:0] axi_rdata,
  input  logic [1:0]  axi_rresp
);

  // ==========================================================================
  // Channel state
  // ==========================================================================

  bit          ar_pending;
  logic [11:0] ar_address;
  int          ar_wait;
  bit          r_open;
  int          r_hold;
  bit          r_done;
  logic [31:0] r_data;
  logic [1:0]  r_resp;
  longint      ar_edge;
  longint      r_edge;
  realtime     ar_time;

  bit          aw_pending;
  logic [11:0] aw_address;
  logic [31:0] w_data;
  logic [3:0]  w_strobe;
  int          aw_wait;
  bit          w_pending;
  int          w_wait;
  bit          aw_taken;
  bit          w_taken;
  int          b_hold;
  bit          b_done;
  logic [1:0]  b_resp;
  realtime     aw_time;
  realtime     w_time;
  bit          aborted;
  bit          busy;
  bit          responses_held;

  // Monitor
  int          errors;
  int          reported;
  realtime     posedge_time;
  realtime     half_period;
  int          edges_since_core_reset;
  int          edges_since_live;
  int          edges_in_cfg_reset;
  bit          ready_seen [3];
  bit          last_rvalid_waiting;
  logic [33:0] last_r;
  bit          last_bvalid_waiting;
  logic [1:0]  last_b;
  bit          live_before;
  bit          cfg_before;

  task automatic fail(string text);
    errors++;
    if (reported < 20)
      $display("ERROR %0.3f ns, AXI: %s", $realtime, text);
    reported++;
  endtask

  initial begin
    ar_pending             = 1'b0;
    ar_address             = '0;
    ar_wait                = 0;
    r_open                 = 1'b0;
    r_hold                 = 0;
    r_done                 = 1'b0;
    r_data                 = '0;
    r_resp                 = '0;
    ar_edge                = 0;
    r_edge                 = 0;
    ar_time                = 0;
    aw_pending             = 1'b0;
    aw_address             = '0;
    w_data                 = '0;
    w_strobe               = '0;
    aw_wait                = 0;
    w_pending              = 1'b0;
    w_wait                 = 0;
    aw_taken               = 1'b0;
    w_taken                = 1'b0;
    b_hold                 = 0;
    b_done                 = 1'b0;
    b_resp                 = '0;
    aw_time                = 0;
    w_time                 = 0;
    aborted                = 1'b0;
    busy                   = 1'b0;
    responses_held         = 1'b0;
    errors                 = 0;
    reported               = 0;
    posedge_time           = 0;
    half_period            = 1.1;
    edges_since_core_reset = 0;
    edges_since_live       = 100;
    edges_in_cfg_reset     = 0;
    ready_seen             = '{1'b1, 1'b1, 1'b1};
    last_rvalid_waiting    = 1'b0;
    last_r                 = '0;
    last_bvalid_waiting    = 1'b0;
    last_b                 = '0;
    live_before            = 1'b0;
    cfg_before             = 1'b0;
    axi_awvalid            = 1'b0;
    axi_awaddr             = '0;
    axi_wvalid             = 1'b0;
    axi_wdata              = '0;
    axi_wstrb              = '0;
    axi_bready             = 1'b0;
    axi_arvalid            = 1'b0;
    axi_araddr             = '0;
    axi_rready             = 1'b0;
  end

  function automatic bit write_open();
    return aw_taken || w_taken;
  endfunction

  // ==========================================================================
  // Drive at the falling edge, sample just before the rising edge
  // ==========================================================================

  always @(posedge cfg_clk)
    posedge_time = $realtime;

  always @(negedge cfg_clk) begin
    half_period = $realtime - posedge_time;
    if (half_period < 0.5 || half_period > 2.0)
      half_period = 1.1;

    axi_arvalid = ar_pending && ar_wait == 0;
    axi_araddr  = ar_address;
    axi_rready  = r_open && r_hold == 0 && !responses_held;
    axi_awvalid = aw_pending && aw_wait == 0;
    axi_awaddr  = aw_address;
    axi_wvalid  = w_pending && w_wait == 0;
    axi_wdata   = w_data;
    axi_wstrb   = w_strobe;
    axi_bready  = write_open() && !aw_pending && !w_pending && b_hold == 0 && !responses_held;

    #(half_period - 0.02);
    sample();
  end

  task automatic sample();
    bit ar_handshake;
    bit r_handshake;
    bit aw_handshake;
    bit w_handshake;
    bit b_handshake;
    bit was_write_open;

    ar_handshake   = axi_arvalid && axi_arready;
    r_handshake    = axi_rvalid && axi_rready;
    aw_handshake   = axi_awvalid && axi_awready;
    w_handshake    = axi_wvalid && axi_wready;
    b_handshake    = axi_bvalid && axi_bready;
    was_write_open = write_open();

    // Responses hold until accepted
    if (last_rvalid_waiting && (!axi_rvalid || {axi_rresp, axi_rdata} != last_r))
      fail($sformatf("read response changed before RREADY: %09h then valid %0d %09h",
                     last_r, axi_rvalid, {axi_rresp, axi_rdata}));
    if (last_bvalid_waiting && (!axi_bvalid || axi_bresp != last_b))
      fail("write response changed before BREADY");
    if (axi_rvalid && !r_open && cfg_rst_n)
      fail("read response without an open read");
    if (axi_bvalid && !was_write_open && cfg_rst_n)
      fail("write response without an open write");
    last_rvalid_waiting = axi_rvalid && !axi_rready;
    last_r              = {axi_rresp, axi_rdata};
    last_bvalid_waiting = axi_bvalid && !axi_bready;
    last_b              = axi_bresp;

    check_resets(ar_handshake || ((aw_handshake || w_handshake) && !was_write_open));

    // Read channel
    if (ar_handshake) begin
      ar_pending = 1'b0;
      r_open     = 1'b1;
      ar_edge    = core_edge;
      ar_time    = $realtime;
    end
    if (r_handshake && r_open) begin
      r_open = 1'b0;
      r_done = 1'b1;
      r_data = axi_rdata;
      r_resp = axi_rresp;
      r_edge = core_edge;
    end
    if (ar_pending && ar_wait > 0)
      ar_wait--;
    if (r_open && axi_rvalid && r_hold > 0)
      r_hold--;

    // Write channel
    if (aw_handshake) begin
      aw_pending = 1'b0;
      aw_taken   = 1'b1;
      aw_time    = $realtime;
    end
    if (w_handshake) begin
      w_pending = 1'b0;
      w_taken   = 1'b1;
      w_time    = $realtime;
    end
    if (b_handshake) begin
      aw_taken = 1'b0;
      w_taken  = 1'b0;
      b_done   = 1'b1;
      b_resp   = axi_bresp;
    end
    if (aw_pending && aw_wait > 0)
      aw_wait--;
    if (w_pending && w_wait > 0)
      w_wait--;
    if (write_open() && axi_bvalid && b_hold > 0)
      b_hold--;
  endtask

  // ==========================================================================
  // Reset behaviour of the port
  // ==========================================================================

  // READY falls within three edges of core_rst_n falling and stays low until
  // the queue takes inputs again. After that, or after cfg_rst_n rises, every
  // READY rises within five edges unless a transfer is open.
  task automatic check_resets(bit accepted);
    bit any_ready;
    any_ready = axi_arready || axi_awready || axi_wready;

    if (!queue_live && cfg_rst_n) begin
      edges_since_core_reset++;
      if (edges_since_core_reset > 3 && any_ready)
        fail($sformatf("READY high %0d cfg_clk edges into the queue's reset", edges_since_core_reset));
      if (edges_since_core_reset > 3 && accepted)
        fail("transfer accepted during the queue's reset");
    end else begin
      edges_since_core_reset = 0;
    end

    if (!cfg_rst_n) begin
      edges_in_cfg_reset++;
      if (edges_in_cfg_reset > 1 && (any_ready || axi_rvalid || axi_bvalid))
        fail("READY or a response while cfg_rst_n is low");
    end else begin
      edges_in_cfg_reset = 0;
    end

    if ((queue_live && !live_before && cfg_rst_n) || (cfg_rst_n && !cfg_before && queue_live)) begin
      edges_since_live = 0;
      ready_seen       = '{1'b0, 1'b0, 1'b0};
    end
    live_before = queue_live;
    cfg_before  = cfg_rst_n;

    if (edges_since_live < 5 && queue_live && cfg_rst_n) begin
      edges_since_live++;
      ready_seen[0] |= axi_arready;
      ready_seen[1] |= axi_awready;
      ready_seen[2] |= axi_wready;
      if (edges_since_live == 5 && !r_open && !write_open()
          && !(ready_seen[0] && ready_seen[1] && ready_seen[2]))
        fail($sformatf("READY not back within five edges (AR %0d AW %0d W %0d)",
                       ready_seen[0], ready_seen[1], ready_seen[2]));
    end
  endtask

  // The master is reset with the port and abandons its transfers
  always @(negedge cfg_rst_n) begin
    ar_pending          = 1'b0;
    r_open              = 1'b0;
    aw_pending          = 1'b0;
    w_pending           = 1'b0;
    aw_taken            = 1'b0;
    w_taken             = 1'b0;
    aborted             = 1'b1;
    axi_arvalid         = 1'b0;
    axi_rready          = 1'b0;
    axi_awvalid         = 1'b0;
    axi_wvalid          = 1'b0;
    axi_bready          = 1'b0;
    last_rvalid_waiting = 1'b0;
    last_bvalid_waiting = 1'b0;
  end

  // ==========================================================================
  // Transfers
  // ==========================================================================

  // One caller at a time, starting at a rising edge with the port idle and
  // out of reset
  task automatic acquire();
    @(posedge cfg_clk);
    while (busy || !idle() || !cfg_rst_n)
      @(posedge cfg_clk);
    busy = 1'b1;
  endtask

  // The response fields read 2'b11 when a cfg_rst_n abandoned the transfer
  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp,
                      output longint from_edge, output longint to_edge,
                      input int address_delay = 0, input int ready_delay = 0);
    acquire();
    ar_address = address;
    ar_wait    = address_delay;
    r_hold     = ready_delay;
    r_done     = 1'b0;
    aborted    = 1'b0;
    ar_pending = 1'b1;
    while (!r_done && !aborted)
      @(posedge cfg_clk);
    data      = aborted ? '0 : r_data;
    resp      = aborted ? 2'b11 : r_resp;
    from_edge = ar_edge;
    to_edge   = r_edge;
    busy      = 1'b0;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] resp, input int address_delay = 0, input int data_delay = 0,
                       input int ready_delay = 0);
    acquire();
    aw_address = address;
    w_data     = data;
    w_strobe   = strobe;
    aw_wait    = address_delay;
    w_wait     = data_delay;
    b_hold     = ready_delay;
    b_done     = 1'b0;
    aborted    = 1'b0;
    aw_pending = 1'b1;
    w_pending  = 1'b1;
    while (!b_done && !aborted)
      @(posedge cfg_clk);
    resp = aborted ? 2'b11 : b_resp;
    busy = 1'b0;
  endtask

  // A read and a write that wait at the same edge
  task automatic read_and_write(input logic [11:0] read_address, input logic [11:0] write_address,
                                input logic [31:0] data, output logic [31:0] read_data,
                                output logic [1:0] read_resp, output logic [1:0] write_resp);
    acquire();
    ar_address = read_address;
    ar_wait    = 0;
    r_hold     = 0;
    r_done     = 1'b0;
    aw_address = write_address;
    w_data     = data;
    w_strobe   = 4'hF;
    aw_wait    = 0;
    w_wait     = 0;
    b_hold     = 0;
    b_done     = 1'b0;
    aborted    = 1'b0;
    ar_pending = 1'b1;
    aw_pending = 1'b1;
    w_pending  = 1'b1;
    while (!(r_done && b_done) && !aborted)
      @(posedge cfg_clk);
    read_data  = r_data;
    read_resp  = aborted ? 2'b11 : r_resp;
    write_resp = aborted ? 2'b11 : b_resp;
    busy       = 1'b0;
  endtask

  // RREADY and BREADY stay low while responses_held is set. A test releases
  // them at its own time, which need not be a falling edge.
  task automatic release_responses();
    responses_held = 1'b0;
    axi_rready     = r_open && r_hold == 0;
    axi_bready     = write_open() && !aw_pending && !w_pending && b_hold == 0;
  endtask

  function automatic bit idle();
    return !ar_pending && !r_open && !aw_pending && !w_pending && !write_open();
  endfunction

endmodule
