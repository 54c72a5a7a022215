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

  // The magnitude is formed beside the raw beat, so that the product stage starts from flops
  logic [SamplesPerBeat-1:0][LlrW-1:0] raw_q;
  logic [SamplesPerBeat-1:0][LlrW-1:0] mag_q;
  logic                                raw_valid_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      raw_q       <= '0;
      mag_q       <= '0;
      raw_valid_q <= 1'b0;
    end else begin
      for (int j = 0; j < SamplesPerBeat; j++) begin
        logic [LlrW-1:0] llr;
        llr      = slot_q[j*LlrW +: LlrW];
        raw_q[j] <= llr;
        // |-32| = 32 fits the unsigned magnitude
        mag_q[j] <= llr[LlrW-1] ? -llr : llr;
      end
      raw_valid_q <= slot_q[SlotW-1];
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Marker
  // ----------------------------------------------------------------------------------------------

  // (|x| * s + 8) >> 4 is at most (32 * 255 + 8) >> 4 = 510
  localparam int unsigned ProductW = LlrW + 8;
  localparam int unsigned RoundW   = ProductW - 4;

  typedef logic [ProductW-1:0] row_t;

  // Synthesis builds + as a ripple carry, about 50 ps a bit at SS. The last sum of the product
  // takes its carries from a Sklansky prefix tree instead.
  function automatic logic [15:0] add_prefix(logic [15:0] a, logic [15:0] b, logic carry);
    logic [15:0] half;
    logic [15:0] gen;
    logic [15:0] prop;
    logic [15:0] sum;
    half   = a ^ b;
    gen    = a & b;
    prop   = half;
    gen[0] = gen[0] | (prop[0] & carry);
    for (int level = 0; level < 4; level++) begin
      for (int i = 0; i < 16; i++) begin
        if (((i >> level) & 1) == 1) begin
          int unsigned j;
          j       = ((i >> (level + 1)) << (level + 1)) + (1 << level) - 1;
          gen[i]  = gen[i] | (prop[i] & gen[j]);
          prop[i] = prop[i] & prop[j];
        end
      end
    end
    sum[0] = half[0] ^ carry;
    for (int i = 1; i < 16; i++) begin
      sum[i] = half[i] ^ gen[i-1];
    end
    return sum;
  endfunction

  // Sum and carry of three rows
  function automatic logic [1:0][ProductW-1:0] compress(row_t a, row_t b, row_t c);
    logic [1:0][ProductW-1:0] rows;
    rows[0] = a ^ b ^ c;
    rows[1] = ((a & b) | (a & c) | (b & c)) << 1;
    return rows;
  endfunction

  // |x| * s + 8: the partial products and the rounding constant are reduced to two rows by
  // carry-save adders, and one prefix sum finishes
  function automatic row_t scale_product(logic [LlrW-1:0] mag, logic [7:0] scale);
    row_t [LlrW-1:0]          part;
    logic [1:0][ProductW-1:0] first;
    logic [1:0][ProductW-1:0] second;
    logic [1:0][ProductW-1:0] third;
    logic [1:0][ProductW-1:0] fourth;
    logic [1:0][ProductW-1:0] last;
    for (int k = 0; k < LlrW; k++) begin
      part[k] = mag[k] ? (row_t'(scale) << k) : '0;
    end
    first  = compress(part[0], part[1], part[2]);
    second = compress(part[3], part[4], part[5]);
    third  = compress(first[0], first[1], second[0]);
    fourth = compress(third[0], third[1], second[1]);
    last   = compress(fourth[0], fourth[1], row_t'(8));
    return ProductW'(add_prefix(16'(last[0]), 16'(last[1]), 1'b0));
  endfunction

  logic [SamplesPerBeat-1:0][RoundW-1:0] rounded_q;
  logic [SamplesPerBeat-1:0][LlrW-1:0]   pass_q;
  logic                                  erase_q;
  logic                                  rescale_q;
  logic                                  product_valid_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      rounded_q       <= '0;
      pass_q          <= '0;
      erase_q         <= 1'b0;
      rescale_q       <= 1'b0;
      product_valid_q <= 1'b0;
    end else begin
      for (int j = 0; j < SamplesPerBeat; j++) begin
        row_t product;
        product      = scale_product(mag_q[j], scale_i);
        rounded_q[j] <= product[ProductW-1:4];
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

  assign out_valid = product_valid_q & ~blank;

  always_comb begin
    for (int j = 0; j < SamplesPerBeat; j++) begin
      logic [LlrW-1:0] level;
      logic [LlrW-1:0] marked;
      level  = (rounded_q[j] > RoundW'(31)) ? LlrW'(31) : LlrW'(rounded_q[j]);
      marked = pass_q[j][LlrW-1] ? -level : level;
      if (erase_q) begin
        out[j] = {1'b1, LlrW'(0)};
      end else if (rescale_q) begin
        out[j] = {1'b0, marked};
      end else begin
        out[j] = {1'b0, pass_q[j]};
      end
    end
  end

  // The kit's flops have only an inverted output, so the output register holds the inverted
  // value and the ports take it without an inverter
  logic [LlrOutW-1:0] llr_nq;
  logic               llr_valid_nq;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      llr_nq       <= '1;
      llr_valid_nq <= 1'b1;
    end else begin
      llr_nq       <= ~(out_valid ? out : '0);
      llr_valid_nq <= ~out_valid;
    end
  end

  assign llr_o       = ~llr_nq;
  assign llr_valid_o = ~llr_valid_nq;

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

  HoldEven_A: assert property (@(posedge clk_i) disable iff (!rst_ni || scan_en_i || !asserts_on_q)
    !hold_i[0] && hold_i >= HoldW'(HoldMin));

  // Single port: a write in every even cycle, a read in every odd cycle
  RamWriteEven_A: assert property (@(posedge clk_i)
    disable iff (!rst_ni || scan_en_i || !asserts_on_q)
    ram_req && (ram_we == even));
`endif

endmodule
