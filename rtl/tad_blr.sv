// ------------------------------------------------------------------------------------------------
// tad_blr.sv: baseline restoration FIR
// ------------------------------------------------------------------------------------------------

module tad_blr
  import tad_pkg::*;
(
  input  logic                                clk_i,
  input  logic                                rst_ni,
  input  logic                                scan_en_i,
  input  logic [BeatW-1:0]                    smp_i,
  input  logic                                smp_valid_i,
  input  logic                                fr_i,
  input  logic [7:0]                          fr_len_i,
  input  logic [NumFirTaps-1:0][CoefW-1:0]    cfg_coef_a_i,
  input  logic [NumFirTaps-1:0][CoefW-1:0]    cfg_coef_b_i,
  output logic [BeatW-1:0]                    rsmp_o,
  output logic                                rsmp_valid_o
);

  // ----------------------------------------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------------------------------------

  localparam int unsigned HistLen   = NumFirTaps - 1;
  localparam int unsigned SeqLen    = SamplesPerBeat + HistLen;
  localparam int unsigned NumDigits = CoefW / 2;
  localparam int unsigned NumPairs  = (NumFirTaps + 1) / 2;
  localparam int unsigned TapRows   = NumDigits + 1;
  localparam int unsigned PairRows  = 2 * TapRows;
  localparam int unsigned AccRows   = 2 * NumPairs + 1;
  localparam int unsigned MaxRows   = PairRows > AccRows ? PairRows : AccRows;
  localparam int unsigned AccW      = CoefW + SampleW + $clog2(NumFirTaps);
  localparam int unsigned ScaledW   = AccW - CoefFracBits;
  localparam int signed   SmpMax    = 2 ** (SampleW - 1) - 1;
  localparam int signed   SmpMin    = -(2 ** (SampleW - 1));

  typedef logic signed [SampleW-1:0] sample_t;
  typedef logic [AccW-1:0]           row_t;
  typedef logic signed [ScaledW-1:0] scaled_t;

  // Radix-4 Booth digit: neg, two and one select -2, -1, 0, +1 or +2
  typedef struct packed {
    logic neg;
    logic two;
    logic one;
  } digit_t;

  typedef digit_t [NumDigits-1:0] coef_digits_t;

  // ----------------------------------------------------------------------------------------------
  // Functions
  // ----------------------------------------------------------------------------------------------

  function automatic coef_digits_t booth(logic [CoefW-1:0] coef);
    logic [CoefW:0] bits;
    coef_digits_t   digits;
    bits = {coef, 1'b0};
    for (int i = 0; i < NumDigits; i++) begin
      digits[i].one = bits[2*i+1] ^ bits[2*i];
      digits[i].two = (bits[2*i+2] && !bits[2*i+1] && !bits[2*i]) ||
                      (!bits[2*i+2] && bits[2*i+1] && bits[2*i]);
      digits[i].neg = bits[2*i+2] && !(bits[2*i+1] && bits[2*i]);
    end
    return digits;
  endfunction

  // Rows of 3:2 compressors until two rows are left; unused rows are zero
  function automatic logic [1:0][AccW-1:0] compress(row_t rows [MaxRows], int unsigned num);
    row_t        cur [MaxRows];
    row_t        next [MaxRows];
    int unsigned groups;
    int unsigned rest;
    cur = rows;
    for (int level = 0; level < MaxRows; level++) begin
      if (num > 2) begin
        groups = num / 3;
        rest   = num % 3;
        next   = '{default: '0};
        for (int g = 0; g < MaxRows / 3; g++) begin
          if (g < groups) begin
            next[2*g]   = cur[3*g] ^ cur[3*g+1] ^ cur[3*g+2];
            next[2*g+1] = ((cur[3*g] & cur[3*g+1]) | (cur[3*g] & cur[3*g+2]) |
                           (cur[3*g+1] & cur[3*g+2])) << 1;
          end
        end
        for (int i = 0; i < 2; i++) begin
          if (i < rest) begin
            next[2*groups+i] = cur[3*groups+i];
          end
        end
        cur = next;
        num = 2 * groups + rest;
      end
    end
    return {cur[1], cur[0]};
  endfunction

  // ----------------------------------------------------------------------------------------------
  // Fast recovery
  // ----------------------------------------------------------------------------------------------

  logic [7:0] fr_count_q;
  logic [7:0] fr_count_d;
  logic       bank_b;

  always_comb begin
    fr_count_d = fr_count_q;
    if (fr_i) begin
      fr_count_d = fr_len_i;
    end else if (fr_count_q != '0) begin
      fr_count_d = fr_count_q - 8'd1;
    end
  end

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      fr_count_q <= '0;
    end else begin
      fr_count_q <= fr_count_d;
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Bank select
  // ----------------------------------------------------------------------------------------------

  // The bank-select register holds the Booth digits of the selected bank, not a select bit, so
  // that neither a select nor the recoding sits in front of the multipliers. It loads from cfg_i,
  // which is what the partition's configuration register holds in the next cycle, and follows
  // the count: a pulse here in cycle t+1 gives bank B from t+2 on.
  assign bank_b = fr_count_d != '0;

  coef_digits_t [NumFirTaps-1:0] digits_d;
  coef_digits_t [NumFirTaps-1:0] digits_q;

  for (genvar k = 0; k < NumFirTaps; k++) begin : gen_digits
    assign digits_d[k] = booth(bank_b ? cfg_coef_b_i[k] : cfg_coef_a_i[k]);
  end

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      digits_q <= '0;
    end else begin
      digits_q <= digits_d;
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Sample history
  // ----------------------------------------------------------------------------------------------

  // seq[m] is input sample 4b + m - HistLen of the beat b in the input register
  sample_t seq [SeqLen];
  sample_t hist_q [HistLen];

  for (genvar m = 0; m < HistLen; m++) begin : gen_seq_hist
    assign seq[m] = hist_q[HistLen-1-m];
  end

  for (genvar m = HistLen; m < SeqLen; m++) begin : gen_seq_beat
    assign seq[m] = smp_i[(m-HistLen)*SampleW +: SampleW];
  end

  // History advances on valid beats only, so gaps do not enter the filter
  logic hist_clk;

  prim_clock_gating u_hist_gate (
    .clk_i     (clk_i),
    .en_i      (smp_valid_i || !rst_ni),
    .test_en_i (scan_en_i),
    .clk_o     (hist_clk)
  );

  always_ff @(posedge hist_clk) begin
    if (!rst_ni) begin
      hist_q <= '{default: '0};
    end else begin
      for (int i = 0; i < HistLen; i++) begin
        hist_q[i] <= seq[SeqLen-1-i];
      end
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Stage 1: partial products of tap pairs, carry-save
  // ----------------------------------------------------------------------------------------------

  // Digit i adds (+-1 or +-2) * x * 4^i. A negative digit adds the complement, and the missing
  // one goes into a separate row of the tap.
  logic [SamplesPerBeat-1:0][NumPairs-1:0][1:0][AccW-1:0] pair_d;
  logic [SamplesPerBeat-1:0][NumPairs-1:0][1:0][AccW-1:0] pair_q;

  for (genvar j = 0; j < SamplesPerBeat; j++) begin : gen_pair_phase
    for (genvar q = 0; q < NumPairs; q++) begin : gen_pair
      row_t rows [MaxRows];

      always_comb begin
        rows = '{default: '0};
        for (int t = 0; t < 2; t++) begin
          if (2 * q + t < NumFirTaps) begin
            row_t x;
            row_t ones;
            x    = row_t'(seq[HistLen+j-(2*q+t)]);
            ones = '0;
            for (int i = 0; i < NumDigits; i++) begin
              row_t   mag;
              digit_t digit;
              digit = digits_q[2*q+t][i];
              mag   = (digit.one ? x : '0) | (digit.two ? x << 1 : '0);
              rows[t*TapRows+i] = (digit.neg ? ~mag : mag) << (2 * i);
              ones[2*i] = digit.neg;
            end
            rows[t*TapRows+NumDigits] = ones;
          end
        end
      end

      assign pair_d[j][q] = compress(rows, PairRows);
    end
  end

  logic valid_1_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      pair_q    <= '0;
      valid_1_q <= 1'b0;
    end else begin
      pair_q    <= pair_d;
      valid_1_q <= smp_valid_i;
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Stage 2: sum of the pairs and the rounding constant, carry-save
  // ----------------------------------------------------------------------------------------------

  localparam row_t Round = row_t'(1) << (CoefFracBits - 1);

  logic [SamplesPerBeat-1:0][1:0][AccW-1:0] acc_d;
  logic [SamplesPerBeat-1:0][1:0][AccW-1:0] acc_q;

  for (genvar j = 0; j < SamplesPerBeat; j++) begin : gen_acc
    row_t rows [MaxRows];

    always_comb begin
      rows = '{default: '0};
      for (int q = 0; q < NumPairs; q++) begin
        rows[2*q]   = pair_q[j][q][0];
        rows[2*q+1] = pair_q[j][q][1];
      end
      rows[2*NumPairs] = Round;
    end

    assign acc_d[j] = compress(rows, AccRows);
  end

  logic valid_2_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      acc_q     <= '0;
      valid_2_q <= 1'b0;
    end else begin
      acc_q     <= acc_d;
      valid_2_q <= valid_1_q;
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Stage 3: scaled sum without the carry out of the fraction
  // ----------------------------------------------------------------------------------------------

  // The fraction bits are dropped, so only their carry is kept for stage 4
  logic [SamplesPerBeat-1:0][ScaledW-1:0] upper_d;
  logic [SamplesPerBeat-1:0][ScaledW-1:0] upper_q;
  logic [SamplesPerBeat-1:0]              carry_d;
  logic [SamplesPerBeat-1:0]              carry_q;

  for (genvar j = 0; j < SamplesPerBeat; j++) begin : gen_upper
    logic [CoefFracBits:0] fraction;

    assign fraction   = (CoefFracBits+1)'(acc_q[j][0][CoefFracBits-1:0]) +
                        (CoefFracBits+1)'(acc_q[j][1][CoefFracBits-1:0]);
    assign carry_d[j] = fraction[CoefFracBits];
    assign upper_d[j] = acc_q[j][0][AccW-1:CoefFracBits] + acc_q[j][1][AccW-1:CoefFracBits];
  end

  logic valid_3_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      upper_q   <= '0;
      carry_q   <= '0;
      valid_3_q <= 1'b0;
    end else begin
      upper_q   <= upper_d;
      carry_q   <= carry_d;
      valid_3_q <= valid_2_q;
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Stage 4: carry in and saturate
  // ----------------------------------------------------------------------------------------------

  logic [BeatW-1:0] rsmp_d;

  for (genvar j = 0; j < SamplesPerBeat; j++) begin : gen_sat
    scaled_t scaled;
    sample_t y;

    assign scaled = scaled_t'(upper_q[j] + ScaledW'(carry_q[j]));

    always_comb begin
      y = scaled[SampleW-1:0];
      if (scaled > ScaledW'(SmpMax)) begin
        y = sample_t'(SmpMax);
      end else if (scaled < ScaledW'(SmpMin)) begin
        y = sample_t'(SmpMin);
      end
    end

    assign rsmp_d[j*SampleW +: SampleW] = y;
  end

  logic [BeatW-1:0] rsmp_q;
  logic             rsmp_valid_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      rsmp_q       <= '0;
      rsmp_valid_q <= 1'b0;
    end else begin
      rsmp_q       <= rsmp_d;
      rsmp_valid_q <= valid_3_q;
    end
  end

  assign rsmp_o       = rsmp_q;
  assign rsmp_valid_o = rsmp_valid_q;

endmodule
