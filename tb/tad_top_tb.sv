// ----------------------------------------------------------------------------------------------
// tad_top_tb.sv: self-checking bench of the Turin-TAD top
// ----------------------------------------------------------------------------------------------

module tad_top_tb;
  import tad_pkg::*;

  // ---------------------------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------------------------

  localparam int unsigned MaxCycles   = 12288;
  localparam int unsigned MaxSteps    = 64;
  localparam int unsigned MaxRingOps  = 512;
  localparam int unsigned MaxChanges  = 16384;
  localparam int unsigned MaxOnsets   = 1024;
  localparam int unsigned MaxReadings = 8;
  localparam int unsigned SmpBusW     = NumReaders * BeatW;
  localparam int unsigned LlrInW      = NumActuators * LlrBeatW;
  localparam int unsigned LlrOutBusW  = NumActuators * LlrOutW;
  localparam int unsigned StimW       = NumActuators + LlrInW + NumReaders + SmpBusW;
  localparam int unsigned ExpW        = NumActuators + 1 + NumActuators + LlrOutBusW + NumReaders
                                        + SmpBusW;
  localparam int unsigned RingLineW   = 112;
  localparam int unsigned ChangeW     = 80;
  localparam int unsigned LoopBound   = 11;
  localparam real         RingPeriod  = 5.0;
  localparam real         RingPhase   = 1.3;

  // Steps of a case
  localparam logic [7:0] StepReset       = 8'd1;
  localparam logic [7:0] StepRing        = 8'd2;
  localparam logic [7:0] StepTraffic     = 8'd3;
  localparam logic [7:0] StepWaitTraffic = 8'd4;
  localparam logic [7:0] StepStopCore    = 8'd5;
  localparam logic [7:0] StepStartCore   = 8'd6;
  localparam logic [7:0] StepStopRing    = 8'd7;
  localparam logic [7:0] StepStartRing   = 8'd8;
  localparam logic [7:0] StepWaitCore    = 8'd9;
  localparam logic [7:0] StepQuietRing   = 8'd11;
  localparam logic [7:0] StepEnd         = 8'd12;
  localparam logic [7:0] StepPulseFrame  = 8'd13;

  // Flags of a traffic phase and of a ring line
  localparam int unsigned TrafficLoop       = 1;
  localparam int unsigned TrafficFigure     = 2;
  localparam int unsigned TrafficInside     = 4;
  localparam int unsigned TrafficValidDelay = 8;
  localparam int unsigned TrafficFreeMark   = 16;
  localparam int unsigned RingReadData      = 1;
  localparam int unsigned RingCut           = 2;
  localparam int unsigned RingStatus        = 4;
  localparam int unsigned RingWindow        = 8;
  localparam int unsigned RingExact         = 16;

  // The core performs an access in the second core cycle after the one in which the ring edge that
  // takes byte 7 falls, when that edge is clear of the core's rising edges (Interface Definition
  // 3.7). EdgeGuard is the clearance that the bench keeps, in ns.
  localparam int unsigned AccessLag = 2;
  localparam real         EdgeGuard = 0.05;

  logic [63:0]          step_mem   [MaxSteps];
  logic [StimW-1:0]     stim_mem   [MaxCycles];
  logic [ExpW-1:0]      exp_mem    [MaxCycles];
  logic [31:0]          par_mem    [20];
  logic [31:0]          ons_mem    [MaxOnsets];
  logic [RingLineW-1:0] ring_mem   [MaxRingOps];
  logic [ChangeW-1:0]   change_mem [MaxChanges];

  string test_name;
  string folder;
  real   period_ns;
  int    errors;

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
  logic [NumChains-1:0]    scan_out_o;
  // Scan inputs: 0 except while a scan shift step shifts the chains
  logic                    scan_en = 1'b0;
  logic [NumChains-1:0]    scan_in = '0;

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
    .scan_en_i       (scan_en),
    .scan_in_i       (scan_in),
    .scan_out_o
  );

  // ---------------------------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------------------------

  logic core_run;
  logic ring_run;
  real  half_high;
  real  half_low;
  real  ring_half;
  int   cc;
  int   rc;
  real  ring_edge_time;
  int   ring_position [64];

  initial begin
    clk_i = 1'b0;
    core_run = 1'b1;
    period_ns = 0.889;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_high = $floor(period_ns * 500.0) / 1000.0;
    half_low = period_ns - half_high;
    forever begin
      #(half_low);
      if (core_run) begin
        clk_i = 1'b1;
      end
      #(half_high);
      clk_i = 1'b0;
    end
  end

  initial begin
    clk_ring_i = 1'b0;
    ring_half = RingPeriod / 2.0;
    #(RingPhase);
    forever begin
      #(ring_half);
      if (ring_run) begin
        clk_ring_i = 1'b1;
      end
      #(ring_half);
      clk_ring_i = 1'b0;
    end
  end

  real core_edge_time;

  always @(posedge clk_i) begin
    cc <= cc + 1;
    core_edge_time = $realtime;
  end

  // Core cycle in progress at the ring edge that ends ring cycle rc
  always @(posedge clk_ring_i) begin
    rc <= rc + 1;
    ring_edge_time = $realtime;
    ring_position[rc % 64] = position_now();
  end

  initial begin
    #300000.0;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // ---------------------------------------------------------------------------------------------
  // Reset and time base
  // ---------------------------------------------------------------------------------------------

  // N is zero in the cycle that starts on the third core edge after rst_ni rises
  int seg_id;
  int core_rise;
  int ring_rise;
  int ring_dead_from;
  int ring_live_from;

  function automatic int position_now();
    return cc - core_rise - 3;
  endfunction

  function automatic logic near_ring_edge();
    real since;
    since = $realtime - ring_edge_time;
    return ring_run && (since < 0.1 || since > RingPeriod - 0.1);
  endfunction

  task automatic reset_pulse(input real low_ns, input int low_cycles);
    if (core_run) begin
      @(negedge clk_i);
    end
    rst_ni = 1'b0;
    seg_id++;
    ring_dead_from = rc + 3;
    ring_live_from = 32'h7fff_ffff;
    if (low_cycles > 0) begin
      repeat (low_cycles) @(negedge clk_i);
    end else begin
      #(low_ns);
      if (core_run) begin
        @(negedge clk_i);
      end
    end
    while (core_run && near_ring_edge()) begin
      @(negedge clk_i);
    end
    rst_ni = 1'b1;
    core_rise = cc;
    ring_rise = rc;
    ring_live_from = rc + 4;
  endtask

  // ---------------------------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------------------------

  typedef struct packed {
    logic        frame;
    logic [7:0]  data;
    logic        exp_frame;
    logic [7:0]  exp_data;
    logic [15:0] addr;
    logic [2:0]  index;
    logic        window;
    logic        exact;
  } ring_byte_t;

  ring_byte_t  ring_tx [$];
  ring_byte_t  ring_hist [64];
  int          ring_frames;
  logic        ring_quiet;
  logic [31:0] window_data;
  int          window_reads;

  // One byte per ring cycle: compare what left, then drive the next
  always @(negedge clk_ring_i) begin
    ring_byte_t sent;
    ring_byte_t next;
    int source;
    source = rc - RingNodeLat;
    if (source >= ring_live_from && source >= 0) begin
      sent = ring_hist[source % 64];
      if (sent.window && sent.index >= 3 && sent.index <= 6) begin
        if (ring_frame_o !== 1'b1) begin
          errors++;
          $display("MISMATCH ring cycle %0d: frame to %04h byte %0d left without its frame bit",
                   rc, sent.addr, sent.index);
        end
        window_data = {window_data[23:0], ring_data_o};
        if (sent.index == 6 && sent.exact) begin
          check_exact(sent.addr, window_data, source + 1);
        end else if (sent.index == 6) begin
          check_window(sent.addr, window_data, source + 1);
        end
      end else if (ring_frame_o !== sent.exp_frame || ring_data_o !== sent.exp_data) begin
        errors++;
        $display("MISMATCH ring cycle %0d: frame to %04h byte %0d expected %0b/%02h seen %0b/%02h",
                 rc, sent.addr, sent.index, sent.exp_frame, sent.exp_data, ring_frame_o,
                 ring_data_o);
      end
    end else if (rc >= ring_dead_from && ring_frame_o !== 1'b0) begin
      errors++;
      $display("MISMATCH ring cycle %0d: ring_frame_o high while the ring domain is in reset",
               rc);
    end

    if (ring_tx.size() != 0) begin
      next = ring_tx.pop_front();
    end else begin
      next.frame = 1'b0;
      next.data = 8'($urandom);
      next.exp_frame = 1'b0;
      next.exp_data = next.data;
      next.addr = '0;
      next.index = '0;
      next.window = 1'b0;
      next.exact = 1'b0;
    end
    ring_frame_i = next.frame;
    ring_data_i = next.data;
    ring_hist[rc % 64] = next;
  end

  always @(negedge clk_i) begin
    if (ring_quiet && ring_frame_o !== 1'b0) begin
      errors++;
      $display("MISMATCH core cycle %0d: ring_frame_o high while the ring domain is in reset",
               cc);
    end
  end

  function automatic ring_byte_t frame_byte(input logic [7:0] data, input logic [7:0] expected,
                                            input logic [15:0] addr, input int index,
                                            input logic window, input logic exact);
    ring_byte_t item;
    item.addr = addr;
    item.index = 3'(index);
    item.frame = 1'b1;
    item.data = data;
    item.exp_frame = 1'b1;
    item.exp_data = expected;
    item.window = window;
    item.exact = exact;
    return item;
  endfunction

  // A read in mid-traffic returns a value that the register held in a core cycle from the
  // arrival of byte 7 (the end of ring cycle arrival) to the end of ring cycle arrival + 3.
  // Byte 3 leaves the node in ring cycle arrival + 6, so the node takes the data by the end of
  // arrival + 5, once the acknowledge has passed the two ring edges of its synchronizer. Each
  // reading of the model has its own timeline of the register.
  task automatic check_window(input logic [15:0] addr, input logic [31:0] seen, input int arrival);
    int          first;
    int          last;
    int          changes;
    int          readings;
    int          model_last;
    logic [7:0]  reading;
    logic [23:0] cycle;
    logic [15:0] changed;
    logic [31:0] value;
    logic        known [MaxReadings];
    logic [31:0] held [MaxReadings];
    logic        found;
    first = ring_position[arrival % 64];
    last = ring_position[(arrival + 3) % 64];
    changes = int'(change_mem[0][79:56]);
    readings = int'(change_mem[0][55:48]);
    model_last = int'(change_mem[0][31:0]);
    window_reads++;
    if (last > model_last) begin
      errors++;
      $display("MISMATCH read of %04h in N %0d to %0d: beyond the modelled cycles", addr, first,
               last);
      return;
    end
    for (int i = 0; i < readings; i++) begin
      known[i] = 1'b0;
    end
    found = 1'b0;
    for (int i = 1; i <= changes; i++) begin
      {reading, cycle, changed, value} = change_mem[i];
      if (changed != addr) begin
        continue;
      end
      if (int'(cycle) <= first) begin
        known[reading] = 1'b1;
        held[reading] = value;
      end else if (int'(cycle) <= last && value == seen) begin
        found = 1'b1;
      end
    end
    for (int i = 0; i < readings; i++) begin
      if (!known[i]) begin
        errors++;
        $display("MISMATCH read of %04h in N %0d to %0d: before its timeline", addr, first, last);
        return;
      end
      if (held[i] == seen) begin
        found = 1'b1;
      end
    end
    $display("WINDOW read of %04h in N %0d to %0d: %08h", addr, first, last, seen);
    if (!found) begin
      errors++;
      $display("MISMATCH read of %04h returned %08h, which it did not hold in N %0d to %0d",
               addr, seen, first, last);
    end
  endtask

  // Value of a register at the start of core cycle n in one reading of the model's timelines, that
  // is, the value that a read performed in cycle n returns
  function automatic logic [31:0] held_at(input int reading, input logic [15:0] addr, input int n);
    int          changes;
    logic [7:0]  line_reading;
    logic [23:0] cycle;
    logic [15:0] changed;
    logic [31:0] value;
    logic [31:0] held;
    changes = int'(change_mem[0][79:56]);
    held = '0;
    for (int i = 1; i <= changes; i++) begin
      {line_reading, cycle, changed, value} = change_mem[i];
      if (int'(line_reading) == reading && changed == addr && int'(cycle) <= n) begin
        held = value;
      end
    end
    return held;
  endfunction

  // The first reading of the model writes the register in core cycle n: its timeline has a change
  // in cycle n + 1, since it lists a value only when it differs from the one before
  function automatic logic written_in(input logic [15:0] addr, input int n);
    int          changes;
    logic [7:0]  line_reading;
    logic [23:0] cycle;
    logic [15:0] changed;
    logic [31:0] value;
    changes = int'(change_mem[0][79:56]);
    for (int i = 1; i <= changes; i++) begin
      {line_reading, cycle, changed, value} = change_mem[i];
      if (line_reading == 8'd0 && changed == addr && int'(cycle) == n + 1) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Core cycle in progress at time t (now or later, the core clock running until then), or -1
  // when t lies within EdgeGuard of a rising edge of clk_i
  function automatic int position_at(input real t);
    real period;
    real since;
    int  edges;
    period = half_low + half_high;
    since = t - core_edge_time;
    edges = int'($floor(since / period));
    since = since - real'(edges) * period;
    if (since < EdgeGuard || period - since < EdgeGuard) begin
      return -1;
    end
    return position_now() + edges;
  endfunction

  // Waits for the ring edge from which a frame queued at once has its access in a core cycle in
  // which the model's first reading writes the register. The frame's byte 0 is driven from the
  // next falling edge, and the ring edge that takes byte 7 comes RingFrameBytes ring cycles after
  // this one. exact_first is the core cycle in which that later edge falls, or -1 when no write
  // cycle is left in the modelled cycles.
  int exact_first;

  task automatic place_exact(input logic [15:0] addr);
    int first;
    int model_last;
    model_last = int'(change_mem[0][31:0]);
    forever begin
      @(posedge clk_ring_i);
      if (!core_run || position_at($realtime) < 0) begin
        continue;
      end
      first = position_at($realtime + real'(RingFrameBytes) * RingPeriod);
      if (first > model_last) begin
        errors++;
        $display("MISMATCH read of %04h: no cycle that writes it can be reached by N %0d", addr,
                 model_last);
        exact_first = -1;
        return;
      end
      if (first >= 0 && written_in(addr, first + AccessLag)) begin
        exact_first = first;
        return;
      end
    end
  endtask

  // A read whose access falls in a cycle in which the register is written returns the value from
  // before the write (Interface Definition 3.6, 3.8). Every reading of the model gives its value
  // at the start of the access cycle; the first reading writes the register in that cycle, and the
  // others write it no earlier.
  task automatic check_exact(input logic [15:0] addr, input logic [31:0] seen, input int arrival);
    int          first;
    int          access;
    int          readings;
    int          model_last;
    logic        found;
    logic [31:0] old_value;
    logic [31:0] new_value;
    first = ring_position[arrival % 64];
    access = first + AccessLag;
    readings = int'(change_mem[0][55:48]);
    model_last = int'(change_mem[0][31:0]);
    window_reads++;
    if (first != exact_first) begin
      errors++;
      $display("MISMATCH read of %04h: placed for N %0d, byte 7 taken in N %0d", addr,
               exact_first + AccessLag, access);
      return;
    end
    if (access + 1 > model_last) begin
      errors++;
      $display("MISMATCH read of %04h in N %0d: beyond the modelled cycles", addr, access);
      return;
    end
    found = 1'b0;
    for (int i = 0; i < readings; i++) begin
      if (held_at(i, addr, access) == seen) begin
        found = 1'b1;
      end
    end
    old_value = held_at(0, addr, access);
    new_value = held_at(0, addr, access + 1);
    $display("EXACT read of %04h in N %0d, a cycle that writes it: %08h (before %08h, after %08h)",
             addr, access, seen, old_value, new_value);
    if (!found) begin
      errors++;
      $display("MISMATCH read of %04h in N %0d returned %08h, not the value from before the write",
               addr, access, seen);
    end
  endtask

  // One frame; the reply is checked by the monitor as it passes
  task automatic queue_frame(input logic [RingLineW-1:0] line, input int bytes);
    logic [7:0]  flags;
    logic [7:0]  byte0;
    logic [15:0] addr;
    logic [31:0] data;
    logic [7:0]  status_in;
    logic [7:0]  status;
    logic [31:0] reply;
    logic [7:0]  out_bytes [8];
    logic [7:0]  in_bytes [8];
    {flags, byte0, addr, data, status_in, status, reply} = line;
    in_bytes = '{byte0, addr[15:8], addr[7:0], data[31:24], data[23:16], data[15:8], data[7:0],
                 status_in};
    out_bytes = in_bytes;
    if ((flags & RingReadData) != 0) begin
      out_bytes[3] = reply[31:24];
      out_bytes[4] = reply[23:16];
      out_bytes[5] = reply[15:8];
      out_bytes[6] = reply[7:0];
    end
    if ((flags & RingStatus) != 0) begin
      out_bytes[7] = status;
    end
    for (int i = 0; i < bytes; i++) begin
      ring_tx.push_back(frame_byte(in_bytes[i], out_bytes[i], addr, i,
                                   (flags & RingWindow) != 0, (flags & RingExact) != 0));
    end
  endtask

  task automatic ring_wait_ready();
    wait (rc >= ring_live_from);
  endtask

  task automatic run_ring(input int index, input int count);
    logic [RingLineW-1:0] line;
    $readmemh($sformatf("%s/r%0d.hex", folder, index), ring_mem);
    if ((ring_mem[0][RingLineW-1 -: 8] & RingWindow) != 0) begin
      change_mem[0] = '0;
      $readmemh($sformatf("%s/r%0d_window.hex", folder, index), change_mem);
      if (change_mem[0][79:56] == '0 || change_mem[0][55:48] == '0
          || change_mem[0][55:48] > 8'(MaxReadings)) begin
        $display("BENCH FAIL register timelines of ring list %0d not readable", index);
        $finish;
      end
    end
    ring_wait_ready();
    for (int i = 0; i < count; i++) begin
      line = ring_mem[i];
      if ((line[RingLineW-1 -: 8] & RingExact) != 0) begin
        place_exact(line[RingLineW-17 -: 16]);
      end
      queue_frame(line, ((line[RingLineW-1 -: 8] & RingCut) != 0) ? 5 : RingFrameBytes);
      wait (ring_tx.size() == 0);
      repeat (RingNodeLat + 2) @(negedge clk_ring_i);
      ring_frames++;
    end
  endtask

  // A frame cut by a short rst_ni pulse after its fifth byte
  task automatic pulse_frame(input int index, input int low_cycles);
    $readmemh($sformatf("%s/r%0d.hex", folder, index), ring_mem);
    ring_wait_ready();
    queue_frame(ring_mem[0], 5);
    wait (ring_tx.size() == 0);
    reset_pulse(0.0, low_cycles);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Ring clock stopped right after a launch
  // ---------------------------------------------------------------------------------------------

  localparam logic [7:0] StepLaunchStopRing = 8'd14;

  // Queues the frame of a ring list of one frame and stops clk_ring_i right after the ring edge
  // that takes its byte 7. That edge launches the access, so the ring side of the bridge holds the
  // request while its clock is stopped. A reset follows in the case, so the reply never leaves the
  // node and is not judged; until the ring domain leaves that reset the monitor judges only that
  // ring_frame_o is 0.
  task automatic launch_stop_ring(input int index);
    $readmemh($sformatf("%s/r%0d.hex", folder, index), ring_mem);
    ring_wait_ready();
    queue_frame(ring_mem[0], RingFrameBytes);
    wait (ring_tx.size() == 0);
    @(posedge clk_ring_i);
    ring_run = 1'b0;
    ring_frames++;
  endtask

  // ---------------------------------------------------------------------------------------------
  // SCALE writes in mid-traffic
  // ---------------------------------------------------------------------------------------------

  // A phase started by StepScaleTraffic has writes of one SCALE register in mid-traffic, which the
  // model does not take. The case gives the model's outputs for each of the two values that the
  // writes alternate between: the first in the phase's expected outputs, the second in
  // t*_alt.hex. The bench finds the access cycle A of each write from the ring edge that takes
  // byte 7 (A is the second core cycle after the one in which that edge falls; within EdgeGuard of
  // a rising edge of clk_i, A - 1 to A + 1). As the entries of a reader refresh their scales in
  // turn, a write reaches the LLRs that leave within a few cycles: from A + ScaleNewFirst to
  // A + ScaleOldLast an LLR of actuator 0 may be marked as before or as after the write, in every
  // other cycle only as the value in force. A marking from any other scale fails in any cycle
  // (Interface Definition, section 3.5). The window is the timing that the bench measures and
  // prints: no LLR takes the new value before A + 6, every LLR takes it from A + 9.
  localparam logic [7:0]  StepScaleTraffic = 8'd16;
  localparam int unsigned MaxScaleWrites   = 256;
  localparam int          ScaleNewFirst    = 6;
  localparam int          ScaleOldLast     = 8;
  localparam logic [7:0]  ScaleWriteOp     = {2'b10, RingNodeId};

  logic [31:0] alt_mem [MaxCycles + 2];
  logic        scale_judge = 1'b0;
  logic [15:0] scale_addr;
  logic [7:0]  scale_first;
  logic [7:0]  scale_second;
  int          scale_expected;
  int          scale_writes;
  int          scale_beats;
  int          scale_a_lo [MaxScaleWrites];
  int          scale_a_hi [MaxScaleWrites];
  logic [7:0]  scale_value [MaxScaleWrites];
  logic        scale_clear [MaxScaleWrites];
  int          scale_new_at [MaxScaleWrites];
  int          scale_old_at [MaxScaleWrites];
  logic [7:0]  scale_byte0;
  logic [31:0] scale_data;

  task automatic scale_begin(input int index);
    $readmemh($sformatf("%s/t%0d_alt.hex", folder, index), alt_mem);
    {scale_addr, scale_first, scale_second} = alt_mem[0];
    scale_expected = int'(alt_mem[1]);
    scale_writes = 0;
    scale_beats = 0;
    if (scale_expected == 0 || scale_expected > int'(MaxScaleWrites)) begin
      $display("BENCH FAIL SCALE writes of phase %0d not readable", index);
      $finish;
    end
    $display("SCALE phase %0d: writes of %04h between %02h and %02h", index, scale_addr,
             scale_first, scale_second);
    scale_judge = 1'b1;
  endtask

  // Each write of the judged register, at the ring edge that takes its byte 7
  always @(posedge clk_ring_i) begin
    ring_byte_t taken;
    logic       clear;
    int         access;
    taken = ring_hist[rc % 64];
    if (scale_judge && taken.frame) begin
      if (taken.index == 3'd0) begin
        scale_byte0 = taken.data;
      end
      if (taken.index >= 3'd3 && taken.index <= 3'd6) begin
        scale_data = {scale_data[23:0], taken.data};
      end
      if (taken.index == 3'd7 && scale_byte0 == ScaleWriteOp && taken.addr == scale_addr) begin
        if (scale_writes >= int'(MaxScaleWrites)) begin
          $display("BENCH FAIL more than %0d SCALE writes", MaxScaleWrites);
          $finish;
        end
        clear = position_at($realtime) >= 0;
        access = position_now() + AccessLag;
        scale_a_lo[scale_writes] = clear ? access : access - 1;
        scale_a_hi[scale_writes] = clear ? access : access + 1;
        scale_value[scale_writes] = scale_data[7:0];
        scale_clear[scale_writes] = clear;
        scale_new_at[scale_writes] = -1;
        scale_old_at[scale_writes] = -1;
        if (scale_data[7:0] != scale_first && scale_data[7:0] != scale_second) begin
          errors++;
          $display("MISMATCH SCALE write of %02h: the case models only %02h and %02h",
                   scale_data[7:0], scale_first, scale_second);
        end
        if (clear) begin
          $display("SCALE write %0d of %02h: access cycle N %0d", scale_writes, scale_data[7:0],
                   access);
        end else begin
          $display("SCALE write %0d of %02h: access cycle N %0d to %0d (ring edge at a core edge)",
                   scale_writes, scale_data[7:0], access - 1, access + 1);
        end
        scale_writes++;
      end
    end
  end

  // Actuator 0's marked LLRs of the beat that leaves in cycle n (phase cycle j)
  task automatic judge_scale(input int n, input int j);
    logic [ExpW-1:0]    line;
    logic [LlrOutW-1:0] seen;
    logic [LlrOutW-1:0] with_first;
    logic [LlrOutW-1:0] with_second;
    logic [LlrOutW-1:0] marked [2];
    logic [7:0]         value [2];
    int                 settled;
    int                 reached;
    int                 passed;
    logic               found;
    string              where;
    line = exp_mem[j];
    with_first = line[SmpBusW + NumReaders +: LlrOutW];
    with_second = alt_mem[2 + j][LlrOutW-1:0];
    seen = llr_out_o[LlrOutW-1:0];

    // settled writes are in force for every LLR of cycle n, reached writes may be; passed writes
    // have had their access cycle
    settled = 0;
    reached = 0;
    passed = 0;
    for (int w = 0; w < scale_writes; w++) begin
      if (n > scale_a_hi[w] + ScaleOldLast) begin
        settled = w + 1;
      end
      if (n >= scale_a_lo[w] + ScaleNewFirst) begin
        reached = w + 1;
      end
      if (n >= scale_a_lo[w]) begin
        passed = w + 1;
      end
    end
    found = 1'b0;
    for (int i = settled; i <= reached; i++) begin
      if (((i == 0) ? scale_first : scale_value[i - 1]) == scale_first) begin
        found = found || (seen === with_first);
      end else begin
        found = found || (seen === with_second);
      end
    end
    if (reached > settled && with_first != with_second) begin
      scale_beats++;
    end

    // Marking before and after the last write whose access cycle has passed
    for (int i = 0; i < 2; i++) begin
      value[i] = (passed + i - 1 <= 0) ? scale_first : scale_value[passed + i - 2];
      marked[i] = (value[i] == scale_first) ? with_first : with_second;
    end
    if (!found) begin
      errors++;
      if (errors <= 20) begin
        if (passed == 0) begin
          $display("MISMATCH N %0d llr_out_o of actuator 0 %07h, expected %07h (SCALE %02h)", n,
                   seen, marked[1], value[1]);
        end else begin
          // In the window either marking is allowed, outside it the one of the value in force
          where = (reached > settled) ? "in its window" : "outside its window";
          $display("MISMATCH N %0d llr_out_o of actuator 0 %07h in A + %0d of SCALE write %0d, %s",
                   n, seen, n - scale_a_lo[passed - 1], passed - 1, where);
          $display("  marked with SCALE %02h (before the write) %07h, with SCALE %02h (after) %07h",
                   value[0], marked[0], value[1], marked[1]);
        end
      end
    end

    // Timing of the write, from writes whose access cycle is clear
    if (passed > 0 && scale_clear[passed - 1] && marked[0] != marked[1]) begin
      if (seen === marked[1] && scale_new_at[passed - 1] < 0) begin
        scale_new_at[passed - 1] = n - scale_a_lo[passed - 1];
      end
      if (seen === marked[0]) begin
        scale_old_at[passed - 1] = n - scale_a_lo[passed - 1];
      end
    end
  endtask

  task automatic scale_end();
    int clear;
    int new_first;
    int all_new;
    scale_judge = 1'b0;
    clear = 0;
    new_first = 32'h7fff_ffff;
    all_new = -1;
    for (int w = 0; w < scale_writes; w++) begin
      if (!scale_clear[w] || scale_new_at[w] < 0) begin
        continue;
      end
      clear++;
      $display("SCALE write %0d: last marked as before it in A + %0d, first as after in A + %0d",
               w, scale_old_at[w], scale_new_at[w]);
      new_first = (scale_new_at[w] < new_first) ? scale_new_at[w] : new_first;
      all_new = (scale_old_at[w] + 1 > all_new) ? scale_old_at[w] + 1 : all_new;
    end
    $display("SCALE %0d writes, %0d LLR beats judged in their windows", scale_writes,
             scale_beats);
    if (clear > 0) begin
      $display("SCALE timing over %0d writes with a clear access cycle A:", clear);
      $display("SCALE no LLR takes the new value before A + %0d, every LLR from A + %0d",
               new_first, all_new);
    end
    if (scale_writes != scale_expected) begin
      errors++;
      $display("MISMATCH SCALE writes: %0d seen, %0d expected", scale_writes, scale_expected);
    end
    if (scale_beats == 0 || clear == 0) begin
      errors++;
      $display("MISMATCH SCALE writes: no write changed the marking of a judged LLR");
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Scan shift
  // ---------------------------------------------------------------------------------------------

  // StepScanShift shifts the chains in mid-traffic: both clocks at ScanPeriod, scan_en_i high for
  // a number of core edges with random scan_in_i, then scan_en_i low and the clocks back. Nothing
  // functional is promised while the chains shift (Interface Definition, section 3.9), so no
  // output is judged from the shift until the following reset has acted: the ring monitor is off
  // until reset_pulse sets it again, and no traffic phase may still be judging.
  localparam logic [7:0] StepScanShift = 8'd17;
  localparam real        ScanPeriod    = 10.0;

  task automatic scan_shift(input int edges);
    real core_high;
    real core_low;
    int  from;
    @(negedge clk_i);
    if (traffic_running != 0 && position_now() < phase_start + phase_exp) begin
      $display("BENCH FAIL scan shift in N %0d while a phase is judged up to N %0d",
               position_now(), phase_start + phase_exp);
      $finish;
    end
    ring_live_from = 32'h7fff_ffff;
    ring_dead_from = 32'h7fff_ffff;
    core_high = half_high;
    core_low = half_low;
    half_high = ScanPeriod / 2.0;
    half_low = ScanPeriod / 2.0;
    ring_half = ScanPeriod / 2.0;
    repeat (2) @(negedge clk_i);
    from = position_now();
    $display("SCAN shift from N %0d at %0.3f ns: %0d core edges at %0.1f ns", from, $realtime,
             edges, ScanPeriod);
    scan_en = 1'b1;
    scan_in = NumChains'($urandom);
    repeat (edges) begin
      @(negedge clk_i);
      scan_in = NumChains'($urandom);
    end
    scan_en = 1'b0;
    scan_in = '0;
    $display("SCAN shift ended at %0.3f ns; nothing is judged until the reset", $realtime);
    half_high = core_high;
    half_low = core_low;
    ring_half = RingPeriod / 2.0;
    repeat (2) @(negedge clk_i);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Traffic
  // ---------------------------------------------------------------------------------------------

  int  traffic_running;
  int  phase_start;
  int  phase_stim;
  int  phase_exp;
  int  phase_flags;
  int  delay_of [NumReaders];
  int  hold_of [NumActuators];
  real figure_least;

  function automatic logic [BeatW-1:0] stim_beat(input int j, input int r);
    logic [StimW-1:0] line;
    line = stim_mem[j];
    return line[BeatW * r +: BeatW];
  endfunction

  function automatic logic stim_smp_valid(input int j, input int r);
    logic [StimW-1:0] line;
    line = stim_mem[j];
    return line[SmpBusW + r];
  endfunction

  function automatic logic [LlrBeatW-1:0] stim_llr(input int j, input int a);
    logic [StimW-1:0] line;
    line = stim_mem[j];
    return line[SmpBusW + NumReaders + LlrBeatW * a +: LlrBeatW];
  endfunction

  function automatic logic stim_llr_valid(input int j, input int a);
    logic [StimW-1:0] line;
    line = stim_mem[j];
    return line[StimW - NumActuators + a];
  endfunction

  task automatic report(input int n, input string port, input logic [255:0] expected,
                        input logic [255:0] seen);
    errors++;
    if (errors <= 20) begin
      $display("MISMATCH N %0d %s expected %0h seen %0h", n, port, expected, seen);
    end
  endtask

  task automatic compare(input int n, input int j);
    logic [ExpW-1:0] line;
    logic [NumActuators-1:0] in_event;
    logic care;
    logic [NumActuators-1:0] llr_valid;
    logic [LlrOutBusW-1:0] llr;
    logic [LlrOutBusW-1:0] judged;
    logic [NumReaders-1:0] valid;
    logic [SmpBusW-1:0] data;
    line = exp_mem[j];
    {in_event, care, llr_valid, llr, valid, data} = line;
    if (!care) begin
      return;
    end
    if (rsmp_valid_o !== valid) begin
      report(n, "rsmp_valid_o", 256'(valid), 256'(rsmp_valid_o));
    end
    if (rsmp_o !== data) begin
      report(n, "rsmp_o", 256'(data), 256'(rsmp_o));
    end
    if (llr_out_valid_o !== llr_valid) begin
      report(n, "llr_out_valid_o", 256'(llr_valid), 256'(llr_out_valid_o));
    end
    // Outside the programming rule actuator 0's marked LLRs are not specified, but their valid is
    judged = '1;
    if ((phase_flags & TrafficFreeMark) != 0 && llr_valid[0]) begin
      judged[LlrOutW-1:0] = '0;
    end
    // In a phase with SCALE rewrites actuator 0's marked LLRs are judged by the writes' windows
    if (scale_judge) begin
      judge_scale(n, j);
      judged[LlrOutW-1:0] = '0;
    end
    if ((llr_out_o & judged) !== (llr & judged)) begin
      report(n, "llr_out_o", 256'(llr), 256'(llr_out_o));
    end
  endtask

  // An LLR inside a detected event leaves erased or rescaled
  task automatic check_inside(input int n, input int j);
    logic [ExpW-1:0] line;
    logic [LlrBeatW-1:0] llr_in;
    logic marked;
    int source;
    line = exp_mem[j];
    for (int a = 0; a < NumActuators; a++) begin
      if (line[ExpW - NumActuators + a] && llr_out_valid_o[a]) begin
        source = j - hold_of[a] - LlrLat;
        if (source < 0) begin
          continue;
        end
        llr_in = stim_llr(source, a);
        marked = 1'b0;
        for (int i = 0; i < SamplesPerBeat; i++) begin
          logic [LlrW:0] out;
          out = llr_out_o[LlrOutW * a + (LlrW + 1) * i +: LlrW + 1];
          if (out[LlrW] || (out[LlrW-1:0] != llr_in[LlrW * i +: LlrW])) begin
            marked = 1'b1;
          end
        end
        if (!marked) begin
          report(n, "llr_out_o left unmarked inside an event", 256'(llr_in), 256'(llr_out_o));
        end
      end
    end
  endtask

  // rsmp_valid_o follows smp_valid_i by 1 + D + PartLat cycles
  task automatic check_valid_delay(input int j);
    int source;
    for (int r = 0; r < NumReaders; r++) begin
      source = j - TopSmpLat - delay_of[r] - PartLat;
      if (source >= 0 && source < phase_stim && rsmp_valid_o[r] !== stim_smp_valid(source, r)) begin
        report(position_now(), $sformatf("rsmp_valid_o[%0d] against delayed smp_valid_i", r),
               256'(stim_smp_valid(source, r)), 256'(rsmp_valid_o[r]));
      end
    end
  endtask

  // Fast-recovery loop of each TA onset, from the restored samples
  int loop_onset [NumReaders][$];
  int loops_seen;
  int loop_worst;

  task automatic check_loop(input int j);
    int beat;
    int loop;
    for (int r = 0; r < NumReaders; r++) begin
      beat = j - TopSmpLat - delay_of[r] - PartLat;
      if (loop_onset[r].size() == 0 || !rsmp_valid_o[r] || beat < loop_onset[r][0]) begin
        continue;
      end
      loop = beat - loop_onset[r][0];
      if (rsmp_o[BeatW * r +: BeatW] != stim_beat(beat, r)) begin
        $display("LOOP reader %0d onset beat %0d first bank-B beat %0d loop %0d cycles", r,
                 loop_onset[r][0] + phase_start, beat + phase_start, loop);
        loops_seen++;
        loop_worst = (loop > loop_worst) ? loop : loop_worst;
        void'(loop_onset[r].pop_front());
      end else if (loop > LoopBound) begin
        $display("LOOP reader %0d onset beat %0d: no bank-B beat within %0d cycles", r,
                 loop_onset[r][0] + phase_start, LoopBound);
        errors++;
        void'(loop_onset[r].pop_front());
      end
    end
  endtask

  task automatic drive_idle();
    smp_i = '0;
    smp_valid_i = '0;
    llr_in_i = '0;
    llr_in_valid_i = '0;
  endtask

  task automatic traffic(input int index);
    int my_seg;
    int length;
    int n;
    int fig_from;
    int fig_to;
    int count_rsmp [NumReaders];
    int count_llr [NumActuators];
    int fig_rsmp [NumReaders];
    int fig_llr [NumActuators];
    int in_rsmp [NumReaders];
    int in_llr [NumActuators];
    string name;
    my_seg = seg_id;
    name = $sformatf("%s/t%0d", folder, index);
    $readmemh({name, "_par.hex"}, par_mem);
    $readmemh({name, "_stim.hex"}, stim_mem);
    $readmemh({name, "_exp.hex"}, exp_mem);
    $readmemh({name, "_ons.hex"}, ons_mem);
    phase_start = int'(par_mem[0]);
    phase_stim = int'(par_mem[1]);
    phase_exp = int'(par_mem[2]);
    phase_flags = int'(par_mem[3]);
    for (int r = 0; r < NumReaders; r++) begin
      delay_of[r] = int'(par_mem[4 + r]);
      count_rsmp[r] = 0;
      fig_rsmp[r] = 0;
      in_rsmp[r] = 0;
      loop_onset[r].delete();
    end
    fig_from = int'(par_mem[8]);
    fig_to = int'(par_mem[9]);
    for (int a = 0; a < NumActuators; a++) begin
      hold_of[a] = int'(par_mem[11 + a]);
      count_llr[a] = 0;
      fig_llr[a] = 0;
      in_llr[a] = 0;
    end
    for (int i = 0; i < int'(par_mem[10]); i++) begin
      loop_onset[ons_mem[i][31:24]].push_back(int'(ons_mem[i][23:0]) - phase_start);
    end
    length = (phase_stim > phase_exp) ? phase_stim : phase_exp;
    if (phase_exp > MaxCycles || phase_stim > MaxCycles) begin
      $display("BENCH FAIL phase %0d longer than the bench's memories", index);
      $finish;
    end
    $display("traffic phase %0d: N %0d to %0d", index, phase_start, phase_start + length);

    @(negedge clk_i);
    if (position_now() > phase_start) begin
      errors++;
      $display("MISMATCH phase %0d: ring programming ran past its start N %0d (now %0d)", index,
               phase_start, position_now());
    end
    while (position_now() < phase_start) begin
      @(negedge clk_i);
    end

    for (int j = 0; j < length; j++) begin
      if (seg_id != my_seg) begin
        break;
      end
      n = position_now();
      if (j < phase_exp) begin
        compare(n, j);
        if ((phase_flags & TrafficInside) != 0) begin
          check_inside(n, j);
        end
        if ((phase_flags & TrafficValidDelay) != 0) begin
          check_valid_delay(j);
        end
        if ((phase_flags & TrafficLoop) != 0) begin
          check_loop(j);
        end
        for (int r = 0; r < NumReaders; r++) begin
          count_rsmp[r] += int'(rsmp_valid_o[r] === 1'b1);
          if (n >= fig_from && n < fig_to) begin
            fig_rsmp[r] += int'(rsmp_valid_o[r] === 1'b1);
          end
        end
        for (int a = 0; a < NumActuators; a++) begin
          count_llr[a] += int'(llr_out_valid_o[a] === 1'b1);
          if (n >= fig_from && n < fig_to) begin
            fig_llr[a] += int'(llr_out_valid_o[a] === 1'b1);
          end
        end
      end
      if (j < phase_stim) begin
        {llr_in_valid_i, llr_in_i, smp_valid_i, smp_i} = stim_mem[j];
        for (int r = 0; r < NumReaders; r++) begin
          in_rsmp[r] += int'(smp_valid_i[r]);
        end
        for (int a = 0; a < NumActuators; a++) begin
          in_llr[a] += int'(llr_in_valid_i[a]);
        end
      end else begin
        drive_idle();
      end
      @(negedge clk_i);
    end
    drive_idle();
    if (seg_id != my_seg) begin
      traffic_running--;
      return;
    end

    // Beats in and out
    for (int r = 0; r < NumReaders; r++) begin
      $display("BEATS reader %0d in %0d out %0d expected %0d", r, in_rsmp[r], count_rsmp[r],
               par_mem[15 + r]);
      if (count_rsmp[r] != int'(par_mem[15 + r])) begin
        errors++;
      end
    end
    for (int a = 0; a < NumActuators; a++) begin
      $display("BEATS actuator %0d in %0d out %0d expected %0d", a, in_llr[a], count_llr[a],
               par_mem[13 + a]);
      if (count_llr[a] != int'(par_mem[13 + a])) begin
        errors++;
      end
      if ((phase_flags & TrafficValidDelay) != 0 && count_llr[a] != in_llr[a]) begin
        errors++;
      end
    end
    if ((phase_flags & TrafficLoop) != 0) begin
      $display("LOOP %0d onsets measured, worst %0d cycles, bound %0d", loops_seen, loop_worst,
               LoopBound);
      for (int r = 0; r < NumReaders; r++) begin
        if (loop_onset[r].size() != 0) begin
          errors++;
        end
      end
      if (loops_seen == 0) begin
        errors++;
      end
    end
    if ((phase_flags & TrafficFigure) != 0 && fig_to > fig_from) begin
      figure_least = 4.0;
      for (int r = 0; r < NumReaders; r++) begin
        if (4.0 * real'(fig_rsmp[r]) / real'(fig_to - fig_from) < figure_least) begin
          figure_least = 4.0 * real'(fig_rsmp[r]) / real'(fig_to - fig_from);
        end
      end
      for (int a = 0; a < NumActuators; a++) begin
        if (4.0 * real'(fig_llr[a]) / real'(fig_to - fig_from) < figure_least) begin
          figure_least = 4.0 * real'(fig_llr[a]) / real'(fig_to - fig_from);
        end
      end
      $display("FIGURE samples_per_cycle %0.3f", figure_least);
    end
    traffic_running--;
  endtask

  // ---------------------------------------------------------------------------------------------
  // Steps
  // ---------------------------------------------------------------------------------------------

  task automatic wait_position(input int target);
    @(negedge clk_i);
    while (position_now() < target) begin
      @(negedge clk_i);
    end
  endtask

  initial begin
    logic [7:0]  op;
    logic [23:0] arg_a;
    logic [31:0] arg_b;
    logic        done;
    rst_ni = 1'b0;
    ring_run = 1'b1;
    ring_quiet = 1'b0;
    ring_data_i = '0;
    ring_frame_i = 1'b0;
    drive_idle();
    cc = 0;
    rc = 0;
    seg_id = 0;
    core_rise = 0;
    ring_rise = 0;
    ring_dead_from = 2;
    ring_live_from = 32'h7fff_ffff;
    ring_edge_time = 0.0;
    errors = 0;
    ring_frames = 0;
    window_reads = 0;
    traffic_running = 0;
    loops_seen = 0;
    loop_worst = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    folder = {"tests/cases/top_", test_name};
    for (int i = 0; i < MaxSteps; i++) begin
      step_mem[i] = '0;
    end
    $readmemh({folder, "/steps.hex"}, step_mem);
    if (step_mem[0][63:56] == 8'd0) begin
      $display("BENCH FAIL case %s not readable", test_name);
      $finish;
    end
    $display("case %s, core period %0.3f ns", test_name, period_ns);

    done = 1'b0;
    for (int i = 0; i < MaxSteps && !done; i++) begin
      {op, arg_a, arg_b} = step_mem[i];
      case (op)
        StepReset: begin
          reset_pulse(real'(arg_a) / 1000.0, 0);
        end
        StepRing: begin
          run_ring(int'(arg_a), int'(arg_b));
        end
        StepPulseFrame: begin
          pulse_frame(int'(arg_a), int'(arg_b));
        end
        StepTraffic: begin
          traffic_running++;
          fork
            traffic(int'(arg_a));
          join_none
          #0;
        end
        StepWaitTraffic: begin
          wait (traffic_running == 0);
        end
        StepStopCore: begin
          @(negedge clk_i);
          core_run = 1'b0;
        end
        StepStartCore: begin
          core_run = 1'b1;
        end
        StepStopRing: begin
          // Argument 1 stops the ring clock before its first edge
          if (arg_a == 0) begin
            wait (ring_tx.size() == 0);
            repeat (RingNodeLat + 2) @(negedge clk_ring_i);
          end
          ring_run = 1'b0;
        end
        StepStartRing: begin
          ring_run = 1'b1;
        end
        StepLaunchStopRing: begin
          launch_stop_ring(int'(arg_a));
        end
        StepWaitCore: begin
          wait_position(int'(arg_a));
        end
        StepQuietRing: begin
          ring_quiet = arg_a[0];
        end
        StepScaleTraffic: begin
          scale_begin(int'(arg_a));
          traffic_running++;
          fork
            begin
              traffic(int'(arg_a));
              scale_end();
            end
          join_none
          #0;
        end
        StepScanShift: begin
          scan_shift(int'(arg_a));
        end
        StepEnd: begin
          done = 1'b1;
        end
        default: begin
          $display("BENCH FAIL unknown step %0d", op);
          $finish;
        end
      endcase
    end

    repeat (4) @(negedge clk_i);
    $display("ring frames %0d, reads judged by timeline %0d, errors %0d", ring_frames,
             window_reads, errors);
    if (errors != 0) begin
      $display("BENCH FAIL %0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
