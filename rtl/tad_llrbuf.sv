// ------------------------------------------------------------------------------------------------
// tad_llrbuf.sv: LLR hold buffer and marker of one actuator
// ------------------------------------------------------------------------------------------------

module tad_llrbuf
  import tad_pkg::*;
(
  input  logic                clk_i,
  input  logic                rst_ni,
  input  logic                scan_en_i,
  input  logic [PosW-1:0]     pos_i,
  input  logic [LatW-1:0]     lat_i,
  input  logic [HoldW-1:0]    hold_i,
  input  logic [LlrBeatW-1:0] llr_i,
  input  logic                llr_valid_i,
  output logic                lookup_o,
  output logic [PosW-1:0]     lookup_pos_o,
  input  logic                erase_i,
  input  logic                rescale_i,
  input  logic [7:0]          scale_i,
  output logic [LlrOutW-1:0]  llr_o,
  output logic                llr_valid_o
);

  // One beat and its valid
  localparam int unsigned SlotW = LlrBeatW + 1;
  localparam int unsigned WordW = 64;
  localparam int unsigned AddrW = 8;

  logic even;

  assign even = ~pos_i[0];

  // ----------------------------------------------------------------------------------------------
  // Cycle-pair packing
  // ----------------------------------------------------------------------------------------------

  logic clk_first;
  logic clk_second;

  prim_clock_gating u_cg_first (
    .clk_i     (clk_i),
    .en_i      (even | ~rst_ni),
    .test_en_i (scan_en_i),
    .clk_o     (clk_first)
  );

  prim_clock_gating u_cg_second (
    .clk_i     (clk_i),
    .en_i      (~even | ~rst_ni),
    .test_en_i (scan_en_i),
    .clk_o     (clk_second)
  );

  logic [SlotW-1:0] first_q;
  logic [SlotW-1:0] second_q;

  always_ff @(posedge clk_first) begin
    if (!rst_ni) begin
      first_q <= '0;
    end else begin
      first_q <= {llr_valid_i, llr_i};
    end
  end

  always_ff @(posedge clk_second) begin
    if (!rst_ni) begin
      second_q <= '0;
    end else begin
      second_q <= {llr_valid_i, llr_i};
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Memory: writes in even cycles, reads in odd cycles
  // ----------------------------------------------------------------------------------------------

  logic [AddrW-1:0] wptr_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      wptr_q <= '0;
    end else if (even) begin
      wptr_q <= wptr_q + AddrW'(1);
    end
  end

  // The word read in cycle t was written in cycle t + 3 - H, which leaves five stages after the
  // memory for the marker
  logic [AddrW-1:0] raddr;
  logic [AddrW-1:0] addr;
  logic [PosW-1:0]  wpos;
  logic [WordW-1:0] wdata;
  logic [WordW-1:0] rdata;

  logic             ram_req;
  logic             ram_we;

  assign ram_req = rst_ni;
  assign ram_we  = even;
  assign raddr   = wptr_q - hold_i[HoldW-1:1] + AddrW'(1);
  assign addr    = even ? wptr_q : raddr;
  // Position of the first beat, presented two cycles before the write
  assign wpos    = pos_i - PosW'(lat_i) - PosW'(2);
  assign wdata   = {wpos, second_q, first_q};

  tad_ram_1p u_ram (
    .clk_i   (clk_i),
    .req_i   (ram_req),
    .we_i    (ram_we),
    .addr_i  (addr),
    .wdata_i (wdata),
    .rdata_o (rdata)
  );

  // ----------------------------------------------------------------------------------------------
  // Fill rule
  // ----------------------------------------------------------------------------------------------

  // blank_q counts the output cycles still to be held at 0 after the next one
  logic [HoldW-1:0] hold_prev_q;
  logic [HoldW:0]   blank_q;
  logic             hold_change;
  logic             blank;

  assign hold_change = hold_i != hold_prev_q;
  assign blank       = hold_change | (blank_q != '0);

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      hold_prev_q <= hold_i;
      blank_q     <= (HoldW+1)'(hold_i) + (HoldW+1)'(LlrLat - 1);
    end else begin
      hold_prev_q <= hold_i;
      if (hold_change) begin
        blank_q <= (HoldW+1)'(hold_i) + (HoldW+1)'(LlrLat - 1);
      end else if (blank_q != '0) begin
        blank_q <= blank_q - (HoldW+1)'(1);
      end
    end
  end


  // ----------------------------------------------------------------------------------------------
  // Beat select
  // ----------------------------------------------------------------------------------------------

  logic clk_word;

  prim_clock_gating u_cg_word (
    .clk_i     (clk_i),
    .en_i      (even | ~rst_ni),
    .test_en_i (scan_en_i),
    .clk_o     (clk_word)
  );

  logic [WordW-1:0] word_q;

  always_ff @(posedge clk_word) begin
    if (!rst_ni) begin
      word_q <= '0;
    end else begin
      word_q <= rdata;
    end
  end

  // The beats of the word in word_q leave four and five cycles later
  assign lookup_o     = ~even & ~hold_change & (blank_q < (HoldW+1)'(5));
  assign lookup_pos_o = word_q[WordW-1 -: PosW];

  // First beat in odd cycles, second beat in even cycles
  logic [SlotW-1:0] slot_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      slot_q <= '0;
    end else begin
      slot_q <= pos_i[0] ? word_q[SlotW-1:0] : word_q[2*SlotW-1:SlotW];
    end
  end

  logic [SamplesPerBeat-1:0][LlrW-1:0] raw_q;
  logic                                raw_valid_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      raw_q       <= '0;
      raw_valid_q <= 1'b0;
    end else begin
      raw_q       <= slot_q[LlrBeatW-1:0];
      raw_valid_q <= slot_q[SlotW-1];
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Marker
  // ----------------------------------------------------------------------------------------------

  // |x| * s is at most 32 * 255. It is formed in two halves of the magnitude, added in the next
  // stage.
  localparam int unsigned ProductW = LlrW + 7;
  localparam int unsigned HalfW    = LlrW / 2;
  localparam int unsigned PartW    = HalfW + 8;

  logic [SamplesPerBeat-1:0][PartW-1:0]    part_low_q;
  logic [SamplesPerBeat-1:0][PartW-1:0]    part_high_q;
  logic [SamplesPerBeat-1:0][LlrW-1:0]     pass_q;
  logic                                    erase_q;
  logic                                    rescale_q;
  logic                                    product_valid_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      part_low_q      <= '0;
      part_high_q     <= '0;
      pass_q          <= '0;
      erase_q         <= 1'b0;
      rescale_q       <= 1'b0;
      product_valid_q <= 1'b0;
    end else begin
      for (int j = 0; j < SamplesPerBeat; j++) begin
        logic [LlrW-1:0] mag;
        // |-32| = 32 fits the unsigned magnitude
        mag            = raw_q[j][LlrW-1] ? -raw_q[j] : raw_q[j];
        part_low_q[j]  <= PartW'(mag[HalfW-1:0]) * PartW'(scale_i);
        part_high_q[j] <= PartW'(mag[LlrW-1:HalfW]) * PartW'(scale_i);
      end
      pass_q          <= raw_q;
      erase_q         <= erase_i;
      rescale_q       <= rescale_i;
      product_valid_q <= raw_valid_q;
    end
  end

  // Erase, or sign(x) * min(31, (|x| * s + 8) >> 4), or x unchanged
  logic                              out_valid;
  logic [SamplesPerBeat-1:0][LlrW:0] out;
  logic [LlrOutW-1:0]                llr_q;
  logic                              llr_valid_q;

  assign out_valid = product_valid_q & ~blank;

  always_comb begin
    for (int j = 0; j < SamplesPerBeat; j++) begin
      logic [ProductW-1:0] rounded;
      logic [LlrW-1:0]     level;
      logic [LlrW-1:0]     marked;
      rounded = (ProductW'(part_low_q[j]) + (ProductW'(part_high_q[j]) << HalfW) +
                 ProductW'(8)) >> 4;
      level   = (rounded > ProductW'(31)) ? LlrW'(31) : rounded[LlrW-1:0];
      marked  = pass_q[j][LlrW-1] ? -level : level;
      if (erase_q) begin
        out[j] = {1'b1, LlrW'(0)};
      end else if (rescale_q) begin
        out[j] = {1'b0, marked};
      end else begin
        out[j] = {1'b0, pass_q[j]};
      end
    end
  end

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      llr_q       <= '0;
      llr_valid_q <= 1'b0;
    end else begin
      llr_q       <= out_valid ? out : '0;
      llr_valid_q <= out_valid;
    end
  end

  assign llr_o       = llr_q;
  assign llr_valid_o = llr_valid_q;

  // ----------------------------------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------------------------------

  HoldEven_A: assert property (@(posedge clk_i) disable iff (!rst_ni)
    !hold_i[0] && hold_i >= HoldW'(HoldMin));

  // Single port: a write in every even cycle, a read in every odd cycle
  RamWriteEven_A: assert property (@(posedge clk_i) disable iff (!rst_ni)
    ram_req && (ram_we == even));

endmodule
