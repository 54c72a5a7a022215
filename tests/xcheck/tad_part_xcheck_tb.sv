// ----------------------------------------------------------------------------------------------
// tad_part_xcheck_tb.sv: four-state reset check of the reader partition
// ----------------------------------------------------------------------------------------------

`timescale 1ns/1ps

module tad_part_xcheck_tb;
  import tad_pkg::*;

  localparam real PeriodNs    = 0.889;
  localparam int  ResetCycles = 8;
  localparam int  Cycles      = 1400;

  // The entry register and then the output registers see reset, so outputs are 0 from the third
  // cycle of reset on
  localparam int  CheckFrom   = 3;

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
  part_cfg_t             cfg;
  logic [PartChains-1:0] scan_in_i;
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
    .cfg_i      (cfg),
    .scan_en_i  (1'b0),
    .scan_in_i,
    .scan_out_o
  );

  initial begin
    clk_i = 1'b0;
    forever begin
      #(PeriodNs / 2.0) clk_i = ~clk_i;
    end
  end

  // Regfile words unknown at the start, as in an uninitialised macro
  initial begin
    for (int k = 0; k < 128; k++) begin
      dut.\u_dly.gen_bank[0].u_ram.u_mem .mem[k] = 'x;
      dut.\u_dly.gen_bank[1].u_ram.u_mem .mem[k] = 'x;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------------------------

  int seed;
  int in_reset;

  // Register reset values, with both detectors enabled at thresholds that the samples cross
  task automatic configure();
    cfg = '0;
    cfg.coef_a[0] = 10'd200;
    cfg.coef_a[1] = 10'd30;
    cfg.coef_a[2] = -10'sd20;
    cfg.coef_a[3] = 10'd10;
    cfg.coef_b[0] = 10'd256;
    cfg.coef_b[1] = -10'sd128;
    cfg.fr_len = 8'd5;
    cfg.ta_en = 1'b1;
    cfg.ta_win = 2'd1;
    cfg.ta_sev_shift = 4'd6;
    cfg.ta_on = 16'd2000;
    cfg.ta_off = 16'd1000;
    cfg.do_en = 1'b1;
    cfg.do_win = 2'd0;
    cfg.do_sev_shift = 4'd4;
    cfg.do_on = 16'd300;
    cfg.do_off = 16'd600;
    cfg.delay = 8'd16;
  endtask

  // Blocks of 64 cycles: plain signal, a baseline bump, plain signal, a quiet dropout
  function automatic logic [SampleW-1:0] sample(input int cycle);
    int phase;
    int value;
    phase = (cycle / 64) % 4;
    value = $random(seed) % 150;
    if (phase == 1) begin
      value = 300 + $random(seed) % 30;
    end else if (phase == 3) begin
      value = $random(seed) % 5;
    end
    return SampleW'(value);
  endfunction

  // Inputs are unknown while rst_ni is low, and smp_i is unknown in every invalid beat
  task automatic drive(input int cycle);
    rst_ni = !(cycle < ResetCycles || (cycle >= 700 && cycle < 703));
    if (!rst_ni) begin
      smp_i = 'x;
      smp_valid_i = 1'bx;
      fr_i = 1'bx;
      return;
    end
    smp_valid_i = ($random(seed) % 10) != 0;
    fr_i = (cycle % 50) == 0;
    smp_i = 'x;
    if (smp_valid_i) begin
      for (int j = 0; j < SamplesPerBeat; j++) begin
        smp_i[j*SampleW +: SampleW] = sample(cycle);
      end
    end

    // The longest delay before the line has been written once, then the shortest
    if (cycle == 28) begin
      cfg.delay = 8'd255;
    end
    if (cycle == 720) begin
      cfg.delay = 8'd4;
    end
    if (cycle == 1000) begin
      cfg.ta_win = 2'd3;
      cfg.do_win = 2'd2;
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------------------------

  int unknowns;
  int valid_seen;
  int ta_seen;
  int do_seen;

  task automatic check(input int cycle);
    if ($isunknown(rsmp_valid_o)) begin
      report(cycle, "rsmp_valid_o", 64'(rsmp_valid_o));
    end
    if ($isunknown(evt_o)) begin
      report(cycle, "evt_o", 64'(evt_o));
    end
    if ($isunknown(scan_out_o)) begin
      report(cycle, "scan_out_o", 64'(scan_out_o));
    end
    if ($isunknown(rsmp_o)) begin
      report(cycle, "rsmp_o", 64'(rsmp_o));
    end
    valid_seen += int'(rsmp_valid_o === 1'b1);
    ta_seen += int'(evt_o[EvtW-1] === 1'b1);
    do_seen += int'(evt_o[SevW] === 1'b1);
  endtask

  task automatic report(input int cycle, input string port, input logic [63:0] seen);
    unknowns++;
    if (unknowns <= 20) begin
      $display("UNKNOWN cycle %0d %s %b", cycle, port, seen);
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------------------------

  initial begin
    seed = 7;
    unknowns = 0;
    valid_seen = 0;
    ta_seen = 0;
    do_seen = 0;
    configure();
    scan_in_i = 'x;
    drive(0);
    for (int cycle = 1; cycle < Cycles; cycle++) begin
      @(negedge clk_i);
      if (cycle >= CheckFrom) begin
        check(cycle);
      end
      drive(cycle);
    end

    $display("SEEN rsmp_valid_o high in %0d cycles, TA flag in %0d, DO flag in %0d", valid_seen,
             ta_seen, do_seen);
    if (valid_seen == 0 || ta_seen == 0 || do_seen == 0) begin
      $display("XCHECK FAIL: the traffic did not reach every output");
    end else if (unknowns != 0) begin
      $display("XCHECK FAIL: %0d unknown outputs", unknowns);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
