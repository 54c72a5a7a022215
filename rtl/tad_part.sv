// ------------------------------------------------------------------------------------------------
// tad_part.sv: reader partition
// ------------------------------------------------------------------------------------------------

module tad_part
  import tad_pkg::*;
(
  input  logic                  clk_i,
  input  logic                  rst_ni,
  input  logic [BeatW-1:0]      smp_i,
  input  logic                  smp_valid_i,
  output logic [BeatW-1:0]      rsmp_o,
  output logic                  rsmp_valid_o,
  output evt_t                  evt_o,
  input  logic                  fr_i,
  input  part_cfg_t             cfg_i,
  input  logic                  scan_en_i,
  // Chains are stitched after placement
  // verilator lint_off UNUSEDSIGNAL
  input  logic [PartChains-1:0] scan_in_i,
  // verilator lint_on UNUSEDSIGNAL
  output logic [PartChains-1:0] scan_out_o
);

  // ----------------------------------------------------------------------------------------------
  // Input registers
  // ----------------------------------------------------------------------------------------------

  logic rst_n_q;

  always_ff @(posedge clk_i) begin
    rst_n_q <= rst_ni;
  end

  logic [BeatW-1:0] smp_q;
  logic             smp_valid_q;
  logic             fr_q;

  always_ff @(posedge clk_i) begin
    if (!rst_n_q) begin
      smp_q       <= '0;
      smp_valid_q <= 1'b0;
      fr_q        <= 1'b0;
    end else begin
      smp_q       <= smp_i;
      smp_valid_q <= smp_valid_i;
      fr_q        <= fr_i;
    end
  end

  // The filter has its own copy of the samples, loaded on valid beats only: its multipliers load
  // each bit about forty times, and the detector's adder must not wait for that buffer tree.
  logic             fir_clk;
  logic [BeatW-1:0] fir_smp_q;

  prim_clock_gating u_fir_gate (
    .clk_i     (clk_i),
    .en_i      (smp_valid_i || !rst_n_q),
    .test_en_i (scan_en_i),
    .clk_o     (fir_clk)
  );

  always_ff @(posedge fir_clk) begin
    if (!rst_n_q) begin
      fir_smp_q <= '0;
    end else begin
      fir_smp_q <= smp_i;
    end
  end

  // The filter registers the coefficients itself, behind its bank select
  typedef struct packed {
    logic [7:0]         fr_len;
    logic               ta_en;
    logic [1:0]         ta_win;
    logic [3:0]         ta_sev_shift;
    logic [WinSumW-1:0] ta_on;
    logic [WinSumW-1:0] ta_off;
    logic               do_en;
    logic [1:0]         do_win;
    logic [3:0]         do_sev_shift;
    logic [WinSumW-1:0] do_on;
    logic [WinSumW-1:0] do_off;
    logic [DelayW-1:0]  delay;
  } cfg_reg_t;

  // Captured in reset too, so that the delay line has the programmed delay when reset ends
  cfg_reg_t cfg_q;

  always_ff @(posedge clk_i) begin
    cfg_q.fr_len       <= cfg_i.fr_len;
    cfg_q.ta_en        <= cfg_i.ta_en;
    cfg_q.ta_win       <= cfg_i.ta_win;
    cfg_q.ta_sev_shift <= cfg_i.ta_sev_shift;
    cfg_q.ta_on        <= cfg_i.ta_on;
    cfg_q.ta_off       <= cfg_i.ta_off;
    cfg_q.do_en        <= cfg_i.do_en;
    cfg_q.do_win       <= cfg_i.do_win;
    cfg_q.do_sev_shift <= cfg_i.do_sev_shift;
    cfg_q.do_on        <= cfg_i.do_on;
    cfg_q.do_off       <= cfg_i.do_off;
    cfg_q.delay        <= cfg_i.delay;
  end

  // ----------------------------------------------------------------------------------------------
  // Units
  // ----------------------------------------------------------------------------------------------

  logic [BeatW-1:0] blr_smp;
  logic             blr_valid;

  tad_blr u_blr (
    .clk_i        (clk_i),
    .rst_ni       (rst_n_q),
    .scan_en_i    (scan_en_i),
    .smp_i        (fir_smp_q),
    .smp_valid_i  (smp_valid_q),
    .fr_i         (fr_q),
    .fr_len_i     (cfg_q.fr_len),
    .cfg_coef_a_i (cfg_i.coef_a),
    .cfg_coef_b_i (cfg_i.coef_b),
    .rsmp_o       (blr_smp),
    .rsmp_valid_o (blr_valid)
  );

  logic            ta;
  logic [SevW-1:0] ta_sev;

  tad_tad u_tad (
    .clk_i       (clk_i),
    .rst_ni      (rst_n_q),
    .scan_en_i   (scan_en_i),
    .smp_i       (smp_q),
    .smp_valid_i (smp_valid_q),
    .en_i        (cfg_q.ta_en),
    .win_i       (cfg_q.ta_win),
    .sev_shift_i (cfg_q.ta_sev_shift),
    .on_i        (cfg_q.ta_on),
    .off_i       (cfg_q.ta_off),
    .evt_o       (ta),
    .sev_o       (ta_sev)
  );

  logic            dro;
  logic [SevW-1:0] do_sev;

  tad_dod u_dod (
    .clk_i       (clk_i),
    .rst_ni      (rst_n_q),
    .scan_en_i   (scan_en_i),
    .smp_i       (blr_smp),
    .smp_valid_i (blr_valid),
    .en_i        (cfg_q.do_en),
    .win_i       (cfg_q.do_win),
    .sev_shift_i (cfg_q.do_sev_shift),
    .on_i        (cfg_q.do_on),
    .off_i       (cfg_q.do_off),
    .evt_o       (dro),
    .sev_o       (do_sev)
  );

  logic [BeatW-1:0] dly_smp;
  logic             dly_valid;

  tad_dly u_dly (
    .clk_i    (clk_i),
    .rst_ni   (rst_n_q),
    .wdata_i  (blr_smp),
    .wvalid_i (blr_valid),
    .delay_i  (cfg_q.delay),
    .rdata_o  (dly_smp),
    .rvalid_o (dly_valid)
  );

  // ----------------------------------------------------------------------------------------------
  // Output registers
  // ----------------------------------------------------------------------------------------------

  logic [BeatW-1:0] rsmp_q;
  logic             rsmp_valid_q;
  evt_t             evt_q;

  always_ff @(posedge clk_i) begin
    if (!rst_n_q) begin
      rsmp_q       <= '0;
      rsmp_valid_q <= 1'b0;
      evt_q        <= '0;
    end else begin
      rsmp_q       <= dly_valid ? dly_smp : '0;
      rsmp_valid_q <= dly_valid;
      evt_q.ta     <= ta;
      evt_q.ta_sev <= ta_sev;
      evt_q.dro    <= dro;
      evt_q.do_sev <= do_sev;
    end
  end

  assign rsmp_o       = rsmp_q;
  assign rsmp_valid_o = rsmp_valid_q;
  assign evt_o        = evt_q;

  // ----------------------------------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------------------------------

  // From a random start the registers, and rst_n_q itself, hold arbitrary values until reset has
  // acted, and a scan shift loads the gated registers while their ungated copies hold. Assertions
  // judge nothing from power-up or from the rise of scan_en_i until rst_n_q has been low at an
  // edge with scan_en_i low (simulation only).
`ifndef SYNTHESIS
  logic asserts_on_q = 1'b0;

  always_ff @(posedge clk_i) begin
    if (scan_en_i) begin
      asserts_on_q <= 1'b0;
    end else if (!rst_n_q) begin
      asserts_on_q <= 1'b1;
    end
  end

  // Outputs idle at zero
  RsmpIdleZero_A: assert property (@(posedge clk_i)
    disable iff (!rst_n_q || scan_en_i || !asserts_on_q)
    rsmp_valid_q || rsmp_q == '0);
  TaSevIdleZero_A: assert property (@(posedge clk_i)
    disable iff (!rst_n_q || scan_en_i || !asserts_on_q)
    evt_q.ta || evt_q.ta_sev == '0);
  DoSevIdleZero_A: assert property (@(posedge clk_i)
    disable iff (!rst_n_q || scan_en_i || !asserts_on_q)
    evt_q.dro || evt_q.do_sev == '0);
`endif

  assign scan_out_o = '0;

endmodule
