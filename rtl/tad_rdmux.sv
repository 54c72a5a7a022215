// ------------------------------------------------------------------------------------------------
// tad_rdmux.sv: read multiplexer of one reader's configuration words
// ------------------------------------------------------------------------------------------------

// Synthesis keeps this module as a unit, so that each reader's words are selected by its own
// multiplexer before the readers are: the multiplexer's inputs are the reader's registers, which
// stand in the channel beside the partition copy that they configure, and only its 16-bit result
// crosses into the centre band. The result is registered here, beside the registers: from the
// bridge's held address to the channel and back to the bridge does not fit one cycle. Bits that no
// register holds are masked here, so that they cost no logic in the kept module.
module tad_rdmux #(
  parameter int unsigned            Words = 32,
  parameter logic [Words-1:0][15:0] Mask  = '1
) (
  input  logic                     clk_i,
  input  logic                     rst_ni,
  input  logic [Words-1:0][15:0]   words_i,
  input  logic [$clog2(Words)-1:0] offset_i,
  output logic [15:0]              rdata_o
);

  logic [Words-1:0][15:0] words;

  for (genvar o = 0; o < Words; o++) begin : gen_word
    assign words[o] = words_i[o] & Mask[o];
  end

  logic [15:0] rdata_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      rdata_q <= '0;
    end else begin
      rdata_q <= words[offset_i];
    end
  end

  assign rdata_o = rdata_q;

endmodule
