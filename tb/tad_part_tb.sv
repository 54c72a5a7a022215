// ----------------------------------------------------------------------------------------------
// tad_part_tb.sv: self-checking bench of the reader partition
// ----------------------------------------------------------------------------------------------

module tad_part_tb;
  import tad_pkg::*;

  // ---------------------------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------------------------

  localparam int unsigned MaxCycles = 16384;
  localparam int unsigned MaxCfg    = 64;
  localparam int unsigned StimW     = 3 + BeatW;
  localparam int unsigned ExpW      = 2 + BeatW + EvtW;
  localparam int unsigned CfgLineW  = 32 + PartCfgW;
  localparam int unsigned LoopBound = 11;

  logic [StimW-1:0]    stim_mem [MaxCycles];
  logic [ExpW-1:0]     exp_mem  [MaxCycles];
  logic [CfgLineW-1:0] cfg_mem  [MaxCfg];
  logic [31:0]         par_mem  [8];

  string test_name;
  string folder;
  real   period_ns;

  // ---------------------------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------------------------

  logic                  clk_i;
  logic                  rst_ni;
  logic [BeatW-1:0]      smp_i;
  logic                  smp_valid_i;
  logic [BeatW-1:0]      rsmp_o;
  logic                  rsmp_valid_o;
  logic [EvtW-1:0]       evt_o;
  logic                  fr_i;
  logic [PartCfgW-1:0]   cfg_i;
  logic [PartChains-1:0] scan_out_o;

  tad_part dut (
    .clk_i,
    .rst_ni,
    .smp_i,
    .smp_valid_i,
    .rsmp_o,
    .rsmp_valid_o,
    .evt_o,
    .fr_i,
    .cfg_i,
    .scan_en_i  (1'b0),
    .scan_in_i  ('0),
    .scan_out_o
  );

  // ---------------------------------------------------------------------------------------------
  // Clock and watchdog
  // ---------------------------------------------------------------------------------------------

  real half_high;
  real half_low;

  initial begin
    clk_i = 1'b0;
    rst_ni = 1'b0;
    smp_i = '0;
    smp_valid_i = 1'b0;
    fr_i = 1'b0;
    cfg_i = '0;
    period_ns = 0.889;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_high = $floor(period_ns * 500.0) / 1000.0;
    half_low = period_ns - half_high;
    forever begin
      #(half_low) clk_i = 1'b1;
      #(half_high) clk_i = 1'b0;
    end
  end

  initial begin
    #(20.0 * MaxCycles);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // ---------------------------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------------------------

  int errors;
  int cycles;
  int cfg_lines;
  int cfg_next;
  part_cfg_t cfg_now;

  task automatic report(input int cycle, input string port, input logic [63:0] expected,
                        input logic [63:0] seen);
    errors++;
    if (errors <= 20) begin
      $display("MISMATCH cycle %0d %s expected %0h seen %0h", cycle, port, expected, seen);
    end
  endtask

  task automatic compare(input int c);
    logic [ExpW-1:0] line;
    logic            care;
    logic            valid;
    logic [BeatW-1:0] data;
    logic [EvtW-1:0] evt;
    line = exp_mem[c];
    {care, valid, data, evt} = line;
    if (!care) begin
      return;
    end
    if (rsmp_valid_o !== valid) begin
      report(c, "rsmp_valid_o", 64'(valid), 64'(rsmp_valid_o));
    end
    if (rsmp_o !== data) begin
      report(c, "rsmp_o", 64'(data), 64'(rsmp_o));
    end
    if (evt_o !== evt) begin
      report(c, "evt_o", 64'(evt), 64'(evt_o));
    end
  endtask

  // Valid delay check: rsmp_valid_o equals smp_valid_i D + PartLat cycles earlier
  int skip_until;

  function automatic int delay_of(part_cfg_t cfg);
    return (cfg.delay < DelayMin) ? DelayMin : int'(cfg.delay);
  endfunction

  task automatic check_valid_delay(input int c);
    int source;
    logic expected;
    source = c - delay_of(cfg_now) - PartLat;
    if (c < skip_until || source < 0) begin
      return;
    end
    expected = stim_mem[source][StimW-3];
    if (rsmp_valid_o !== expected) begin
      report(c, "rsmp_valid_o delayed smp_valid_i", 64'(expected), 64'(rsmp_valid_o));
    end
  endtask

  // Fast-recovery loop: TA onset beat to the first beat filtered by bank B
  int   onset_beat [$];
  logic ta_prev;
  int   loops_seen;
  int   loop_worst;

  task automatic check_loop(input int c, input logic care);
    int beat;
    int loop;
    if (care && evt_o[EvtW-1] && !ta_prev && cfg_now.fr_len != 0) begin
      onset_beat.push_back(c - TaEvtLat);
    end
    ta_prev = evt_o[EvtW-1];
    if (onset_beat.size() == 0 || !rsmp_valid_o) begin
      return;
    end
    beat = c - delay_of(cfg_now) - PartLat;
    if (beat < onset_beat[0]) begin
      return;
    end
    loop = beat - onset_beat[0];
    if (rsmp_o != stim_mem[beat][BeatW-1:0]) begin
      $display("LOOP onset beat %0d first bank-B beat %0d loop %0d cycles", onset_beat[0], beat,
               loop);
      loops_seen++;
      loop_worst = (loop > loop_worst) ? loop : loop_worst;
      void'(onset_beat.pop_front());
    end else if (loop > LoopBound) begin
      $display("LOOP onset beat %0d: no bank-B beat within %0d cycles", onset_beat[0], LoopBound);
      errors++;
      void'(onset_beat.pop_front());
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------------------------

  task automatic drive(input int c);
    logic [StimW-1:0] line;
    part_cfg_t next_cfg;
    line = stim_mem[c];
    if (cfg_next < cfg_lines && cfg_mem[cfg_next][CfgLineW-1 -: 32] == 32'(c)) begin
      next_cfg = part_cfg_t'(cfg_mem[cfg_next][PartCfgW-1:0]);
      // Any change of the stored value refills the line, even between two values below 4
      if (next_cfg.delay != cfg_now.delay) begin
        skip_until = c + delay_of(next_cfg) + PartLat + 2;
      end
      cfg_now = next_cfg;
      cfg_i = cfg_mem[cfg_next][PartCfgW-1:0];
      cfg_next++;
    end
    {rst_ni, fr_i, smp_valid_i, smp_i} = line;
    if (!rst_ni) begin
      skip_until = c + delay_of(cfg_now) + PartLat + 3;
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------------------------

  initial begin
    int fig_count;
    int beats_out;
    real figure;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    folder = {"tests/cases/part_", test_name};
    $readmemh({folder, "/par.hex"}, par_mem);
    $readmemh({folder, "/stim.hex"}, stim_mem);
    $readmemh({folder, "/exp.hex"}, exp_mem);
    $readmemh({folder, "/cfg.hex"}, cfg_mem);
    cycles = int'(par_mem[0]);
    cfg_lines = int'(par_mem[1]);
    if (cycles <= 0 || cycles > MaxCycles || cfg_lines <= 0) begin
      $display("BENCH FAIL case %s not readable", test_name);
      $finish;
    end
    $display("case %s: %0d cycles, period %0.3f ns", test_name, cycles, period_ns);

    errors = 0;
    cfg_next = 0;
    skip_until = 0;
    ta_prev = 1'b0;
    loops_seen = 0;
    loop_worst = 0;
    fig_count = 0;
    beats_out = 0;
    cfg_now = part_cfg_t'(cfg_mem[0][PartCfgW-1:0]);
    for (int c = 0; c < cycles; c++) begin
      @(negedge clk_i);
      compare(c);
      check_valid_delay(c);
      if (par_mem[2] != 0) begin
        check_loop(c, exp_mem[c][ExpW-1]);
      end
      beats_out += int'(rsmp_valid_o === 1'b1 && exp_mem[c][ExpW-1]);
      if (c >= int'(par_mem[3]) && c < int'(par_mem[4]) && rsmp_valid_o === 1'b1) begin
        fig_count++;
      end
      drive(c);
    end

    // Totals
    $display("BEATS out %0d expected %0d", beats_out, par_mem[5]);
    if (beats_out != int'(par_mem[5])) begin
      errors++;
    end
    if (par_mem[2] != 0) begin
      $display("LOOP %0d onsets measured, worst %0d cycles, bound %0d", loops_seen, loop_worst,
               LoopBound);
      if (loops_seen == 0 || onset_beat.size() != 0) begin
        errors++;
      end
    end
    if (par_mem[4] > par_mem[3]) begin
      figure = 4.0 * real'(fig_count) / real'(par_mem[4] - par_mem[3]);
      $display("FIGURE samples_per_cycle %0.3f", figure);
    end
    if (errors != 0) begin
      $display("BENCH FAIL %0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
