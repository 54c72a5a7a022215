// ----------------------------------------------------------------------------------------------
// tad_top_xcheck_tb.sv: four-state reset check of the top
// ----------------------------------------------------------------------------------------------

`timescale 1ns/1ps

module tad_top_xcheck_tb;
  import tad_pkg::*;

  localparam real CorePeriodNs = 0.889;
  localparam real RingPeriodNs = 5.0;
  localparam real RingPhaseNs  = 1.3;
  localparam int  Cycles       = 3600;

  // Reset low for ten ring cycles at the start, and a short pulse in mid-traffic
  localparam int  ResetCycles  = 57;
  localparam int  PulseAt      = 2600;
  localparam int  PulseCycles  = 3;

  // Each domain leaves reset on its third edge; outputs are judged from a few cycles later
  localparam int  CheckFrom    = ResetCycles + 8;
  localparam int  TrafficFrom  = ResetCycles + 1200;

  localparam int  SmpBusW      = NumReaders * BeatW;
  localparam int  LlrInW       = NumActuators * LlrBeatW;
  localparam int  LlrOutBusW   = NumActuators * LlrOutW;

  // ---------------------------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------------------------

  logic                    clk_i;
  logic                    clk_ring_i;
  logic                    rst_ni;
  logic [SmpBusW-1:0]      smp_i;
  logic [NumReaders-1:0]   smp_valid_i;
  logic [SmpBusW-1:0]      rsmp_o;
  logic [NumReaders-1:0]   rsmp_valid_o;
  logic [LlrInW-1:0]       llr_in_i;
  logic [NumActuators-1:0] llr_in_valid_i;
  logic [LlrOutBusW-1:0]   llr_out_o;
  logic [NumActuators-1:0] llr_out_valid_o;
  logic [RingByteW-1:0]    ring_data_i;
  logic                    ring_frame_i;
  logic [RingByteW-1:0]    ring_data_o;
  logic                    ring_frame_o;
  logic [NumChains-1:0]    scan_in_i;
  logic [NumChains-1:0]    scan_out_o;

  tad_top dut (
    .clk_i,
    .clk_ring_i,
    .rst_ni,
    .smp_i,
    .smp_valid_i,
    .rsmp_o,
    .rsmp_valid_o,
    .llr_in_i,
    .llr_in_valid_i,
    .llr_out_o,
    .llr_out_valid_o,
    .ring_data_i,
    .ring_frame_i,
    .ring_data_o,
    .ring_frame_o,
    .scan_en_i   (1'b0),
    .scan_in_i,
    .scan_out_o
  );

  initial begin
    clk_i = 1'b0;
    forever begin
      #(CorePeriodNs / 2.0) clk_i = ~clk_i;
    end
  end

  initial begin
    clk_ring_i = 1'b0;
    #(RingPhaseNs);
    forever begin
      #(RingPeriodNs / 2.0) clk_ring_i = ~clk_ring_i;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------------------------

  // Detectors of actuator 0 on, both readers alike, so that their events pair and erase
  localparam int NumWrites = 8;

  logic [15:0] write_addr [NumWrites];
  logic [31:0] write_data [NumWrites];

  initial begin
    for (int r = 0; r < 2; r++) begin
      write_addr[4*r + 0] = 16'h0111 + 16'(32 * r);
      write_data[4*r + 0] = 32'h63;
      write_addr[4*r + 1] = 16'h0112 + 16'(32 * r);
      write_data[4*r + 1] = 32'd2000;
      write_addr[4*r + 2] = 16'h0114 + 16'(32 * r);
      write_data[4*r + 2] = 32'h41;
      write_addr[4*r + 3] = 16'h0115 + 16'(32 * r);
      write_data[4*r + 3] = 32'd300;
    end
  end

  logic [7:0] frame_bytes [$];

  task automatic queue_frame(input logic [7:0] op_node, input logic [15:0] addr,
                             input logic [31:0] data);
    frame_bytes.push_back(op_node);
    frame_bytes.push_back(addr[15:8]);
    frame_bytes.push_back(addr[7:0]);
    frame_bytes.push_back(data[31:24]);
    frame_bytes.push_back(data[23:16]);
    frame_bytes.push_back(data[15:8]);
    frame_bytes.push_back(data[7:0]);
    frame_bytes.push_back(8'h00);
  endtask

  // Idle bytes carry unknown data with the frame bit low
  always @(negedge clk_ring_i) begin
    if (frame_bytes.size() != 0) begin
      ring_frame_i <= 1'b1;
      ring_data_i <= frame_bytes.pop_front();
    end else begin
      ring_frame_i <= 1'b0;
      ring_data_i <= 'x;
    end
  end

  // Writes, then reads of the first log entries, each frame after the last has left the node
  initial begin
    ring_frame_i = 1'b0;
    ring_data_i = 'x;
    wait (rst_ni === 1'b1);
    repeat (6) @(negedge clk_ring_i);
    for (int i = 0; i < NumWrites; i++) begin
      queue_frame(8'h81, write_addr[i], write_data[i]);
      repeat (RingFrameBytes + RingNodeLat + 2) @(negedge clk_ring_i);
    end
    forever begin
      for (int i = 0; i < 4; i++) begin
        queue_frame(8'h41, 16'h0340 + 16'(i), 32'h0);
        repeat (RingFrameBytes + RingNodeLat + 2) @(negedge clk_ring_i);
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Samples and LLRs
  // ---------------------------------------------------------------------------------------------

  int seed;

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

  // Inputs are unknown while rst_ni is low and in every invalid beat
  task automatic drive(input int cycle);
    logic valid;
    rst_ni = !(cycle < ResetCycles || (cycle >= PulseAt && cycle < PulseAt + PulseCycles));
    smp_i = 'x;
    smp_valid_i = 'x;
    llr_in_i = 'x;
    llr_in_valid_i = 'x;
    if (!rst_ni) begin
      return;
    end
    smp_valid_i = '0;
    llr_in_valid_i = '0;
    if (cycle < TrafficFrom) begin
      return;
    end
    valid = ($random(seed) % 10) != 0;
    for (int r = 0; r < NumReaders; r++) begin
      smp_valid_i[r] = valid;
      if (valid) begin
        for (int j = 0; j < SamplesPerBeat; j++) begin
          smp_i[BeatW*r + SampleW*j +: SampleW] = sample(cycle);
        end
      end
    end
    for (int a = 0; a < NumActuators; a++) begin
      llr_in_valid_i[a] = ($random(seed) % 8) != 0;
      if (llr_in_valid_i[a]) begin
        llr_in_i[LlrBeatW*a +: LlrBeatW] = LlrBeatW'($random(seed));
      end
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------------------------

  int unknowns;
  int rsmp_seen;
  int llr_seen;
  int erase_seen;
  int frame_seen;
  int checking;

  task automatic report(input string where, input int cycle, input string port,
                        input logic [63:0] seen);
    unknowns++;
    if (unknowns <= 20) begin
      $display("UNKNOWN %s cycle %0d %s %b", where, cycle, port, seen);
    end
  endtask

  function automatic logic [NumActuators*SamplesPerBeat-1:0] erase_flags();
    logic [NumActuators*SamplesPerBeat-1:0] flags;
    for (int a = 0; a < NumActuators; a++) begin
      for (int j = 0; j < SamplesPerBeat; j++) begin
        flags[SamplesPerBeat*a + j] = llr_out_o[LlrOutW*a + (LlrW+1)*j + LlrW];
      end
    end
    return flags;
  endfunction

  task automatic check_core(input int cycle);
    logic [NumActuators*SamplesPerBeat-1:0] erase;
    erase = erase_flags();
    if ($isunknown(rsmp_valid_o)) begin
      report("core", cycle, "rsmp_valid_o", 64'(rsmp_valid_o));
    end
    if ($isunknown(llr_out_valid_o)) begin
      report("core", cycle, "llr_out_valid_o", 64'(llr_out_valid_o));
    end
    if ($isunknown(erase)) begin
      report("core", cycle, "llr_out_o erase flags", 64'(erase));
    end
    if ($isunknown(scan_out_o)) begin
      report("core", cycle, "scan_out_o", 64'(scan_out_o));
    end
    rsmp_seen += int'(|rsmp_valid_o === 1'b1);
    llr_seen += int'(|llr_out_valid_o === 1'b1);
    erase_seen += int'(|erase === 1'b1);
  endtask

  // The ring output is judged once the ring domain has left reset
  int ring_cycle;

  always @(negedge clk_ring_i) begin
    ring_cycle++;
    if (checking != 0) begin
      if ($isunknown(ring_frame_o)) begin
        report("ring", ring_cycle, "ring_frame_o", 64'(ring_frame_o));
      end
      frame_seen += int'(ring_frame_o === 1'b1);
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------------------------

  initial begin
    seed = 11;
    unknowns = 0;
    rsmp_seen = 0;
    llr_seen = 0;
    erase_seen = 0;
    frame_seen = 0;
    checking = 0;
    ring_cycle = 0;
    scan_in_i = 'x;
    drive(0);
    for (int cycle = 1; cycle < Cycles; cycle++) begin
      @(negedge clk_i);
      if (cycle >= CheckFrom) begin
        checking = 1;
        check_core(cycle);
      end
      drive(cycle);
    end

    $display("SEEN rsmp_valid_o high in %0d cycles, llr_out_valid_o in %0d, erase in %0d, %s %0d",
             rsmp_seen, llr_seen, erase_seen, "ring_frame_o high in ring cycles", frame_seen);
    if (rsmp_seen == 0 || llr_seen == 0 || erase_seen == 0 || frame_seen == 0) begin
      $display("XCHECK FAIL: the traffic did not reach every output");
    end else if (unknowns != 0) begin
      $display("XCHECK FAIL: %0d unknown outputs", unknowns);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
