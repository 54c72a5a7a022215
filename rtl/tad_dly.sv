// ------------------------------------------------------------------------------------------------
// tad_dly.sv: programmable delay line for restored beats
// ------------------------------------------------------------------------------------------------

module tad_dly
  import tad_pkg::*;
(
  input  logic               clk_i,
  input  logic               rst_ni,
  input  logic [BeatW-1:0]   wdata_i,
  input  logic               wvalid_i,
  input  logic [DelayW-1:0]  delay_i,
  output logic [BeatW-1:0]   rdata_o,
  output logic               rvalid_o
);

  // ----------------------------------------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------------------------------------

  localparam int unsigned AddrW    = DelayW;
  localparam int unsigned BankW    = AddrW - 1;
  localparam int unsigned NumBanks = 2;
  localparam int unsigned WordW    = 64;
  localparam int unsigned FillW    = DelayW + 1;
  localparam int unsigned FillLat  = PartLat - 1;

  // ----------------------------------------------------------------------------------------------
  // Delay
  // ----------------------------------------------------------------------------------------------

  logic [DelayW-1:0] delay;
  logic [DelayW-1:0] delay_prev_q;
  logic              delay_change;

  assign delay = delay_i < DelayW'(DelayMin) ? DelayW'(DelayMin) : delay_i;

  // Follows the configuration in reset too, so that leaving reset is not taken as a change
  always_ff @(posedge clk_i) begin
    delay_prev_q <= delay_i;
  end

  assign delay_change = delay_i != delay_prev_q;

  // ----------------------------------------------------------------------------------------------
  // Addresses
  // ----------------------------------------------------------------------------------------------

  // The read address trails the write address by the delay, so the two never meet
  logic [AddrW-1:0]    waddr_q;
  logic [AddrW-1:0]    waddr_d;
  logic [AddrW-1:0]    raddr_q;
  logic [AddrW-1:0]    raddr_d;
  logic [NumBanks-1:0] we_q;
  logic [NumBanks-1:0] re_q;
  logic                rbank_q;

  assign waddr_d = waddr_q + AddrW'(1);
  assign raddr_d = waddr_d - delay;

  // The read address is wrong in the first cycle after reset, while the read enable is still low
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      waddr_q <= '0;
      raddr_q <= '0;
    end else begin
      waddr_q <= waddr_d;
      raddr_q <= raddr_d;
    end
  end

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      we_q    <= '0;
      re_q    <= '0;
      rbank_q <= 1'b0;
    end else begin
      we_q    <= NumBanks'(1) << waddr_d[AddrW-1];
      re_q    <= NumBanks'(1) << raddr_d[AddrW-1];
      rbank_q <= raddr_q[AddrW-1];
    end
  end

`ifndef SYNTHESIS
  // From a random start the registers, and the reset register that feeds this unit, hold arbitrary
  // values until reset has acted. Assertions judge nothing until rst_ni has been low at an edge.
  // The unit has no clock gate, so a scan shift in the RTL leaves its registers consistent.
  logic asserts_on_q = 1'b0;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      asserts_on_q <= 1'b1;
    end
  end

  DelayMin_A: assert property (@(posedge clk_i) disable iff (!rst_ni || !asserts_on_q)
    re_q == '0 || AddrW'(waddr_q - raddr_q) >= AddrW'(DelayMin));
`endif

  // ----------------------------------------------------------------------------------------------
  // Memory banks
  // ----------------------------------------------------------------------------------------------

  logic [WordW-1:0] wword;
  logic [WordW-1:0] rword [NumBanks];

  assign wword = WordW'({wvalid_i, wdata_i});

  for (genvar b = 0; b < NumBanks; b++) begin : gen_bank
    tad_ram_1r1w u_ram (
      .clk_i   (clk_i),
      .re_i    (re_q[b]),
      .raddr_i (raddr_q[BankW-1:0]),
      .rdata_o (rword[b]),
      .we_i    (we_q[b]),
      .waddr_i (waddr_q[BankW-1:0]),
      .wdata_i (wword)
    );

    // A bank is never read at the address written in the same cycle: the model leaves that
    // result undefined.
`ifndef SYNTHESIS
    ReadDuringWrite_A: assert property (@(posedge clk_i) disable iff (!rst_ni || !asserts_on_q)
      !(re_q[b] && we_q[b] && raddr_q[BankW-1:0] == waddr_q[BankW-1:0]));
`endif
  end

  // ----------------------------------------------------------------------------------------------
  // Fill
  // ----------------------------------------------------------------------------------------------

  // Words are dropped until the line holds only beats written since reset or since the last
  // delay change. The count is loaded with D + PartLat - 1 then, and the change cycle itself is
  // dropped by the compare below because the count still holds its old value.
  logic [FillW-1:0] fill_q;
  logic [FillW-1:0] fill_d;

  always_comb begin
    fill_d = fill_q;
    if (!rst_ni || delay_change) begin
      fill_d = FillW'(delay) + FillW'(FillLat);
    end else if (fill_q != '0) begin
      fill_d = fill_q - FillW'(1);
    end
  end

  always_ff @(posedge clk_i) begin
    fill_q <= fill_d;
  end

  // ----------------------------------------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------------------------------------

  logic [WordW-1:0] rword_sel;

  assign rword_sel = rword[rbank_q];
  assign rdata_o   = rword_sel[BeatW-1:0];
  assign rvalid_o  = rword_sel[BeatW] && fill_q == '0 && !delay_change;

endmodule
