// ------------------------------------------------------------------------------------------------
// tad_bridge.sv: register access crossing from ring to core
// ------------------------------------------------------------------------------------------------

// Two-phase handshake: the ring side toggles the request and holds address, data and direction
// until the acknowledge toggle returns. The core side performs the access in the cycle after its
// synchronized request differs from its acknowledge, loads the read data (which the register block
// registers in the access cycle) and error in the cycle after that into flops that stay stable
// until the next request, and then toggles the acknowledge. Both sides reset together from rst_ni,
// so the request and acknowledge levels agree after any reset. The request flag clears
// asynchronously and the core side's synchronizer and acknowledge reset with the core domain, so
// no access is performed from the ring side's state before its reset, whichever clock starts late.

module tad_bridge (
  input  logic        clk_ring_i,
  input  logic        rst_ring_ni,
  input  logic        launch_i,
  input  logic        write_i,
  input  logic [15:0] addr_i,
  input  logic [31:0] wdata_i,
  output logic        pending_o,
  output logic        core_ready_o,
  output logic [31:0] rdata_o,
  output logic        err_o,
  input  logic        clk_core_i,
  input  logic        rst_core_ni,
  input  logic        core_live_i,
  input  logic        scan_en_i,
  output logic        reg_req_o,
  output logic        reg_write_o,
  output logic [15:0] reg_addr_o,
  output logic [31:0] reg_wdata_o,
  input  logic [31:0] reg_rdata_i,
  input  logic        reg_err_i
);

  // ----------------------------------------------------------------------------------------------
  // Ring side
  // ----------------------------------------------------------------------------------------------

  logic        req_q;
  logic        write_q;
  logic [15:0] addr_q;
  logic [31:0] wdata_q;
  logic        ack_ring;
  logic        ack_q;

  // The request clears at once when the ring domain enters reset, which its synchronizer's output
  // follows from rst_ni with or without a ring clock edge. The core side therefore never sees a
  // request that the ring side has not launched since its reset, even while clk_ring_i is stopped.
  always_ff @(posedge clk_ring_i or negedge rst_ring_ni) begin
    if (!rst_ring_ni) begin
      req_q <= 1'b0;
    end else if (launch_i) begin
      req_q <= ~req_q;
    end
  end

  always_ff @(posedge clk_ring_i) begin
    if (!rst_ring_ni) begin
      write_q <= 1'b0;
      addr_q  <= '0;
      wdata_q <= '0;
    end else if (launch_i) begin
      write_q <= write_i;
      addr_q  <= addr_i;
      wdata_q <= wdata_i;
    end
  end

  prim_flop_2sync #(
    .Width (2)
  ) u_sync_ack (
    .clk_i  (clk_ring_i),
    .rst_ni (rst_ring_ni),
    .d_i    ({core_live_i, ack_q}),
    .q_o    ({core_ready_o, ack_ring})
  );

  assign pending_o = req_q ^ ack_ring;

  // ----------------------------------------------------------------------------------------------
  // Core side
  // ----------------------------------------------------------------------------------------------

  logic req_core;

  prim_flop_2sync #(
    .Width (1)
  ) u_sync_req (
    .clk_i  (clk_core_i),
    .rst_ni (rst_core_ni),
    .d_i    (req_q),
    .q_o    (req_core)
  );

  // The access takes one cycle (reg_req_o) and the response the next (resp_q), at the end of which
  // the acknowledge follows the request.
  logic resp_q;

  always_ff @(posedge clk_core_i) begin
    if (!rst_core_ni) begin
      ack_q  <= 1'b0;
      resp_q <= 1'b0;
    end else begin
      resp_q <= reg_req_o;
      if (resp_q) begin
        ack_q <= req_core;
      end
    end
  end

  // Address, data and direction are ring flops held while the request is up
  assign reg_req_o   = (req_core ^ ack_q) & ~resp_q;
  assign reg_write_o = write_q;
  assign reg_addr_o  = addr_q;
  assign reg_wdata_o = wdata_q;

  logic        clk_resp;
  logic [31:0] rdata_q;
  logic        err_q;

  prim_clock_gating u_cg_resp (
    .clk_i     (clk_core_i),
    .en_i      (resp_q | ~rst_core_ni),
    .test_en_i (scan_en_i),
    .clk_o     (clk_resp)
  );

  always_ff @(posedge clk_resp) begin
    if (!rst_core_ni) begin
      rdata_q <= '0;
      err_q   <= 1'b0;
    end else begin
      rdata_q <= reg_rdata_i;
      err_q   <= reg_err_i;
    end
  end

  assign rdata_o = rdata_q;
  assign err_o   = err_q;

  // ----------------------------------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------------------------------

`ifndef SYNTHESIS
  // From a random start, and after a scan shift, which loads the gated registers while their
  // ungated copies hold, the registers need not agree until reset has acted. Assertions judge
  // nothing from power-up or from the rise of scan_en_i until the reset of its clock's side has
  // been low at an edge with scan_en_i low (simulation only).
  logic asserts_ring_on_q = 1'b0;

  always_ff @(posedge clk_ring_i) begin
    if (scan_en_i) begin
      asserts_ring_on_q <= 1'b0;
    end else if (!rst_ring_ni) begin
      asserts_ring_on_q <= 1'b1;
    end
  end

  logic asserts_core_on_q = 1'b0;

  always_ff @(posedge clk_core_i) begin
    if (scan_en_i) begin
      asserts_core_on_q <= 1'b0;
    end else if (!rst_core_ni) begin
      asserts_core_on_q <= 1'b1;
    end
  end

  // The held flops load only on a launch, so they are stable while a request is up
  HeldWhileRequest_A: assert property (@(posedge clk_ring_i)
    disable iff (!rst_ring_ni || scan_en_i || !asserts_ring_on_q)
    !(launch_i && pending_o));

  // Each request is performed exactly once: the access cycle is followed by the response cycle
  OneAccessPerRequest_A: assert property (@(posedge clk_core_i)
    disable iff (!rst_core_ni || scan_en_i || !asserts_core_on_q)
    reg_req_o |=> resp_q && !reg_req_o);
`endif

endmodule
