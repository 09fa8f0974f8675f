// ============================================================================
// lq_axi.sv  AXI4-Lite slave front end, cfg_clk side
// ============================================================================

module lq_axi (
  input  logic        clk,
  input  logic        cfg_reset_n,
  input  logic        queue_reset,

  // AXI4-Lite slave
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // Handshake with lq_regs
  output logic        reg_quiet,
  output logic        reg_request,
  output logic        reg_write,
  output logic [11:0] reg_address,
  output logic [31:0] reg_write_data,
  output logic [3:0]  reg_write_strobe,
  input  logic        reg_acknowledge,
  input  logic [31:0] reg_read_data
);

  // ==========================================================================
  // Crossings from core_clk
  // ==========================================================================
  logic queue_reset_seen;
  logic acknowledge_seen;

  lq_sync #(.WIDTH(2)) u_sync (
    .clk      (clk),
    .async_in ({queue_reset, reg_acknowledge}),
    .sync_out ({queue_reset_seen, acknowledge_seen})
  );

  // ==========================================================================
  // Accept
  // ==========================================================================
  logic arready_held;
  logic awready_held;
  logic wready_held;
  logic bvalid_held;
  logic rvalid_held;

  // READY leaves straight from its flop, which either reset clears at the
  // next edge. A transfer taken at the edge after queue_reset_seen rises is
  // still handed over before reg_quiet is raised.
  assign axi_arready = arready_held;
  assign axi_awready = awready_held;
  assign axi_wready  = wready_held;

  // A response must vanish as cfg_rst_n falls, before any edge. The gate is
  // the synchronizer's output flop, so the raw reset stops at its
  // asynchronous pins and this port path starts at a register.
  assign axi_bvalid  = bvalid_held & cfg_reset_n;
  assign axi_rvalid  = rvalid_held & cfg_reset_n;
  assign axi_bresp   = 2'b00;
  assign axi_rresp   = 2'b00;

  logic read_accept;
  logic address_accept;
  logic data_accept;

  assign read_accept    = axi_arvalid & axi_arready;
  assign address_accept = axi_awvalid & axi_awready;
  assign data_accept    = axi_wvalid  & axi_wready;

  // ==========================================================================
  // Transfer state
  // ==========================================================================
  // A read and a write accepted at the same edge are both held, and the read
  // is handed over first. The write is handed over while the read response
  // waits, because reg_quiet must not wait for RREADY or BREADY.
  logic        address_held;
  logic        data_held;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;

  logic handshake_idle;
  logic write_complete;
  logic launch_write;
  logic response_due;

  assign handshake_idle = ~reg_request & ~acknowledge_seen;
  assign write_complete = (address_held | address_accept) & (data_held | data_accept);
  assign launch_write   = write_complete & handshake_idle & ~read_accept;
  assign response_due   = reg_request & acknowledge_seen;

  // Next state
  logic request_next;
  logic address_held_next;
  logic data_held_next;
  logic bvalid_next;
  logic rvalid_next;
  logic accepting_next;

  always_comb begin
    request_next      = (reg_request & ~response_due) | read_accept | launch_write;
    address_held_next = (address_held | address_accept) & ~launch_write;
    data_held_next    = (data_held | data_accept) & ~launch_write;
    bvalid_next       = (bvalid_held & ~axi_bready) | (response_due & reg_write);
    rvalid_next       = (rvalid_held & ~axi_rready) | (response_due & ~reg_write);
    accepting_next    = ~queue_reset_seen & ~acknowledge_seen & ~request_next & ~bvalid_next
                      & ~rvalid_next & ~(address_held_next & data_held_next);
  end

  always_ff @(posedge clk) begin
    if (!cfg_reset_n) begin
      reg_request  <= 1'b0;
      address_held <= 1'b0;
      data_held    <= 1'b0;
      bvalid_held  <= 1'b0;
      rvalid_held  <= 1'b0;
      arready_held <= 1'b0;
      awready_held <= 1'b0;
      wready_held  <= 1'b0;
    end else begin
      reg_request  <= request_next;
      address_held <= address_held_next;
      data_held    <= data_held_next;
      bvalid_held  <= bvalid_next;
      rvalid_held  <= rvalid_next;

      // A waiting read keeps the write channels closed, unless a write is
      // already half accepted.
      arready_held <= accepting_next & ~address_held_next & ~data_held_next;
      awready_held <= accepting_next & ~address_held_next & (data_held_next | ~axi_arvalid);
      wready_held  <= accepting_next & ~data_held_next & (address_held_next | ~axi_arvalid);
    end
  end

  // ==========================================================================
  // Data
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (address_accept)
      write_address <= axi_awaddr;
    if (data_accept) begin
      write_data   <= axi_wdata;
      write_strobe <= axi_wstrb;
    end

    // Held stable while the request is pending
    if (read_accept) begin
      reg_write   <= 1'b0;
      reg_address <= axi_araddr;
    end else if (launch_write) begin
      reg_write        <= 1'b1;
      reg_address      <= address_held ? write_address : axi_awaddr;
      reg_write_data   <= data_held ? write_data : axi_wdata;
      reg_write_strobe <= data_held ? write_strobe : axi_wstrb;
    end

    if (response_due && !reg_write)
      axi_rdata <= reg_read_data;
  end

  // ==========================================================================
  // Quiet
  // ==========================================================================
  // Raised once the queue reset is seen and no accepted transfer is still to
  // be handed over. It has no reset, so that a cfg reset during the queue
  // reset cannot hold the register bank out of its reset.
  always_ff @(posedge clk) begin
    reg_quiet <= queue_reset_seen & ~request_next & ~(address_held_next & data_held_next);
  end

endmodule
