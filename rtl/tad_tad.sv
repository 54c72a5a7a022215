// ------------------------------------------------------------------------------------------------
// tad_tad.sv: thermal asperity detector
// ------------------------------------------------------------------------------------------------

module tad_tad
  import tad_pkg::*;
(
  input  logic                clk_i,
  input  logic                rst_ni,
  input  logic                scan_en_i,
  input  logic [BeatW-1:0]    smp_i,
  input  logic                smp_valid_i,
  input  logic                en_i,
  input  logic [1:0]          win_i,
  input  logic [3:0]          sev_shift_i,
  input  logic [WinSumW-1:0]  on_i,
  input  logic [WinSumW-1:0]  off_i,
  output logic                evt_o,
  output logic [SevW-1:0]     sev_o
);

  // ----------------------------------------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------------------------------------

  localparam int unsigned GroupW   = SampleW + $clog2(SamplesPerBeat);
  localparam int unsigned MaxBeats = 16;
  localparam int unsigned CountW   = $clog2(MaxBeats + 1);
  localparam int unsigned SevMax   = 2 ** SevW - 1;

  typedef logic signed [GroupW-1:0]  group_t;
  typedef logic signed [WinSumW-1:0] sum_t;

  // ----------------------------------------------------------------------------------------------
  // Stage 1: beat sum
  // ----------------------------------------------------------------------------------------------

  group_t group_d;

  always_comb begin
    group_d = '0;
    for (int j = 0; j < SamplesPerBeat; j++) begin
      group_d = group_d + GroupW'($signed(smp_i[j*SampleW +: SampleW]));
    end
  end

  group_t     group_q;
  logic       take_q;
  logic       clear_q;
  logic [1:0] win_q;

  // A new window code empties the window before the beat that first uses it
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      group_q <= '0;
      take_q  <= 1'b0;
      clear_q <= 1'b0;
      win_q   <= '0;
    end else begin
      group_q <= group_d;
      take_q  <= smp_valid_i && en_i;
      clear_q <= win_i != win_q;
      win_q   <= win_i;
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Stage 2: running window sum
  // ----------------------------------------------------------------------------------------------

  // Window of 2, 4, 8 or 16 beats
  logic [CountW-1:0] win_beats;
  logic [CountW-1:0] win_entry;

  assign win_beats = CountW'(2) << win_q;
  assign win_entry = CountW'(MaxBeats) - win_beats;

  // Beat sums enter the line at a point set by the window, so that the one leaving the window
  // is always in the last entry and no window select sits in front of the adder
  logic   group_clk;
  group_t group_hist_q [MaxBeats];
  group_t group_leave;

  prim_clock_gating u_group_gate (
    .clk_i     (clk_i),
    .en_i      (take_q || !rst_ni),
    .test_en_i (scan_en_i),
    .clk_o     (group_clk)
  );

  always_ff @(posedge group_clk) begin
    if (!rst_ni) begin
      group_hist_q <= '{default: '0};
    end else begin
      group_hist_q[0] <= group_q;
      for (int i = 1; i < MaxBeats; i++) begin
        group_hist_q[i] <= i == int'(win_entry) ? group_q : group_hist_q[i-1];
      end
    end
  end

  assign group_leave = group_hist_q[MaxBeats-1];

  logic [CountW-1:0] count_q;
  logic [CountW-1:0] count_d;
  sum_t              sum_q;
  sum_t              sum_d;
  logic              full_q;
  logic              full_d;

  // Earlier sum and the leaving beat as operands of one three-input adder
  sum_t sum_base;
  sum_t sum_leave;

  assign sum_base  = clear_q ? '0 : sum_q;
  assign sum_leave = full_q && !clear_q ? sum_t'(group_leave) : '0;

  always_comb begin
    count_d = '0;
    sum_d   = '0;
    if (take_q) begin
      count_d = clear_q ? CountW'(1) : count_q + CountW'(!full_q);
      sum_d   = sum_base + sum_t'(group_q) - sum_leave;
    end
    full_d = count_d == win_beats;
  end

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      count_q <= '0;
      sum_q   <= '0;
      full_q  <= 1'b0;
    end else begin
      count_q <= count_d;
      sum_q   <= sum_d;
      full_q  <= full_d;
    end
  end

`ifndef SYNTHESIS
  // From a random start the registers, and the reset register that feeds this unit, hold arbitrary
  // values until reset has acted, and a scan shift loads the gated registers while their ungated
  // copies hold. Assertions judge nothing from power-up or from the rise of scan_en_i until rst_ni
  // has been low at an edge with scan_en_i low (simulation only).
  logic asserts_on_q = 1'b0;

  always_ff @(posedge clk_i) begin
    if (scan_en_i) begin
      asserts_on_q <= 1'b0;
    end else if (!rst_ni) begin
      asserts_on_q <= 1'b1;
    end
  end

  WindowCount_A: assert property (@(posedge clk_i)
    disable iff (!rst_ni || scan_en_i || !asserts_on_q)
    clear_q || count_q <= win_beats);
`endif

  // ----------------------------------------------------------------------------------------------
  // Stage 3: thresholds and running peak
  // ----------------------------------------------------------------------------------------------

  logic start;
  logic stay;
  logic active_q;
  sum_t peak_q;
  sum_t peak_d;

  assign start = full_q && !active_q && sum_q >= sum_t'(on_i);
  assign stay  = full_q && active_q && sum_q >= sum_t'(off_i);

  always_comb begin
    peak_d = peak_q;
    if (start || (stay && sum_q > peak_q)) begin
      peak_d = sum_q;
    end
  end

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      active_q <= 1'b0;
      peak_q   <= '0;
    end else begin
      active_q <= start || stay;
      peak_q   <= peak_d;
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Stage 4: severity
  // ----------------------------------------------------------------------------------------------

  // The peak never lies below the onset threshold, so the difference is unsigned
  logic [WinSumW-1:0] excess;
  logic [WinSumW-1:0] excess_scaled;

  assign excess        = peak_q - on_i;
  assign excess_scaled = excess >> sev_shift_i;

  always_comb begin
    sev_o = '0;
    if (active_q) begin
      sev_o = excess_scaled > WinSumW'(SevMax) ? SevW'(SevMax) : excess_scaled[SevW-1:0];
    end
  end

  assign evt_o = active_q;

endmodule
