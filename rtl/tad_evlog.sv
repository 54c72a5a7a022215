// ------------------------------------------------------------------------------------------------
// tad_evlog.sv: circular log of retired intervals
// ------------------------------------------------------------------------------------------------

module tad_evlog
  import tad_pkg::*;
(
  input  logic                             clk_i,
  input  logic                             rst_ni,
  input  logic                             scan_en_i,
  input  logic                             wr_i,
  input  log_entry_t                       entry_i,
  input  logic                             clear_i,
  output logic [$clog2(LogEntries)-1:0]    head_o,
  output logic [15:0]                      count_o,
  output logic [LogEntries-1:0]            valid_o,
  output log_entry_t [LogEntries-1:0]      entries_o
);

  localparam int unsigned HeadW = $clog2(LogEntries);

  // ----------------------------------------------------------------------------------------------
  // Head, count and valid bits
  // ----------------------------------------------------------------------------------------------

  // A clear in the cycle of a write puts the new entry in slot 0
  logic [HeadW-1:0] slot;
  logic [HeadW-1:0] head_q;
  logic [15:0]      count_q;
  logic [LogEntries-1:0] valid_q;

  assign slot = clear_i ? '0 : head_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      head_q  <= '0;
      count_q <= '0;
      valid_q <= '0;
    end else begin
      head_q <= slot + HeadW'(wr_i);
      if (clear_i) begin
        count_q <= 16'(wr_i);
        valid_q <= LogEntries'(wr_i);
      end else if (wr_i) begin
        count_q       <= (count_q == 16'hffff) ? count_q : count_q + 16'd1;
        valid_q[slot] <= 1'b1;
      end
    end
  end

  assign head_o  = head_q;
  assign count_o = count_q;
  assign valid_o = valid_q;

  // ----------------------------------------------------------------------------------------------
  // Entries
  // ----------------------------------------------------------------------------------------------

  for (genvar i = 0; i < LogEntries; i++) begin : gen_entry
    logic       clk_entry;
    log_entry_t slot_q;

    prim_clock_gating u_cg_entry (
      .clk_i     (clk_i),
      .en_i      ((wr_i & (slot == HeadW'(i))) | ~rst_ni),
      .test_en_i (scan_en_i),
      .clk_o     (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      if (!rst_ni) begin
        slot_q <= '0;
      end else begin
        slot_q <= entry_i;
      end
    end

    assign entries_o[i] = slot_q;
  end

  // ----------------------------------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------------------------------

`ifndef SYNTHESIS
  // From a random start, and after a scan shift, which loads the gated registers while their
  // ungated copies hold, the registers need not agree until reset has acted. Assertions judge
  // nothing from power-up or from the rise of scan_en_i until rst_ni has been low at an edge with
  // scan_en_i low (simulation only).
  logic asserts_on_q = 1'b0;

  always_ff @(posedge clk_i) begin
    if (scan_en_i) begin
      asserts_on_q <= 1'b0;
    end else if (!rst_ni) begin
      asserts_on_q <= 1'b1;
    end
  end

  // Head and count advance together until the count saturates
  HeadFollowsCount_A: assert property (@(posedge clk_i)
    disable iff (!rst_ni || scan_en_i || !asserts_on_q)
    count_q == 16'hffff || head_q == count_q[HeadW-1:0]);
`endif

endmodule
