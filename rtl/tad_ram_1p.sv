// ------------------------------------------------------------------------------------------------
// tad_ram_1p.sv: 256x64 single-port RAM wrapper
// ------------------------------------------------------------------------------------------------

module tad_ram_1p (
  input  logic        clk_i,
  input  logic        req_i,
  input  logic        we_i,
  input  logic [7:0]  addr_i,
  input  logic [63:0] wdata_i,
  output logic [63:0] rdata_o
);

  fakeram_256x64 u_mem (
    .clk     (clk_i),
    .ce_in   (req_i),
    .we_in   (we_i),
    .addr_in (addr_i),
    .wd_in   (wdata_i),
    .rd_out  (rdata_o)
  );

endmodule
