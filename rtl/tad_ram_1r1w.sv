// ------------------------------------------------------------------------------------------------
// tad_ram_1r1w.sv: 128x64 one-read one-write RAM wrapper
// ------------------------------------------------------------------------------------------------

module tad_ram_1r1w (
  input  logic        clk_i,
  input  logic        re_i,
  input  logic [6:0]  raddr_i,
  output logic [63:0] rdata_o,
  input  logic        we_i,
  input  logic [6:0]  waddr_i,
  input  logic [63:0] wdata_i
);

  fakeregfile_128x64 u_mem (
    .rclk      (clk_i),
    .ren_in    (re_i),
    .raddr_in  (raddr_i),
    .rdata_out (rdata_o),
    .wclk      (clk_i),
    .wen_in    (we_i),
    .waddr_in  (waddr_i),
    .wdata_in  (wdata_i),
    .wmask_in  ({64{1'b1}})
  );

  // Read during write of one address is left to the model: the user asserts that it never does it.

endmodule
