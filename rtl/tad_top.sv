// ------------------------------------------------------------------------------------------------
// tad_top.sv: Turin-TAD top level
// ------------------------------------------------------------------------------------------------

module tad_top
  import tad_pkg::*;
(
  input  logic                                clk_i,
  input  logic                                clk_ring_i,
  input  logic                                rst_ni,
  input  logic [NumReaders*BeatW-1:0]         smp_i,
  input  logic [NumReaders-1:0]               smp_valid_i,
  output logic [NumReaders*BeatW-1:0]         rsmp_o,
  output logic [NumReaders-1:0]               rsmp_valid_o,
  input  logic [NumActuators*LlrBeatW-1:0]    llr_in_i,
  input  logic [NumActuators-1:0]             llr_in_valid_i,
  output logic [NumActuators*LlrOutW-1:0]     llr_out_o,
  output logic [NumActuators-1:0]             llr_out_valid_o,
  input  logic [RingByteW-1:0]                ring_data_i,
  input  logic                                ring_frame_i,
  output logic [RingByteW-1:0]                ring_data_o,
  output logic                                ring_frame_o,
  input  logic                                scan_en_i,
  input  logic [NumChains-1:0]                scan_in_i,
  output logic [NumChains-1:0]                scan_out_o
);

  localparam int unsigned PartChainsAll = NumReaders * PartChains;

  // ----------------------------------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------------------------------

  logic rst_core_n;
  logic rst_ring_n;

  prim_rst_sync u_rst_sync_core (
    .clk_i  (clk_i),
    .rst_ni (rst_ni),
    .rst_no (rst_core_n)
  );

  // Core domain out of reset, as the ring node sees it. These flops clear at once on rst_ni, so
  // the ring answers with an error while the core domain is in reset even if clk_i is stopped.
  logic core_live_n;

  prim_rst_sync #(
    .OutputStage (1'b0)
  ) u_rst_sync_live (
    .clk_i  (clk_i),
    .rst_ni (rst_ni),
    .rst_no (core_live_n)
  );

  prim_rst_sync u_rst_sync_ring (
    .clk_i  (clk_ring_i),
    .rst_ni (rst_ni),
    .rst_no (rst_ring_n)
  );

  // Ring domain out of reset. These flops clear at once on rst_ni, so ring_frame_o is 0 in reset
  // even while clk_ring_i has not yet run.
  logic ring_live_n;

  prim_rst_sync #(
    .OutputStage (1'b0)
  ) u_rst_sync_ring_live (
    .clk_i  (clk_ring_i),
    .rst_ni (rst_ni),
    .rst_no (ring_live_n)
  );

  logic rst_part_nq;

  always_ff @(posedge clk_i) begin
    if (!rst_core_n) begin
      rst_part_nq <= 1'b0;
    end else begin
      rst_part_nq <= 1'b1;
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Sample staging and position count
  // ----------------------------------------------------------------------------------------------

  logic [NumReaders-1:0][BeatW-1:0] smp_q;
  logic [NumReaders-1:0]            smp_valid_q;
  logic [PosW-1:0]                  pos_q;

  always_ff @(posedge clk_i) begin
    if (!rst_core_n) begin
      smp_q       <= '0;
      smp_valid_q <= '0;
      pos_q       <= '0;
    end else begin
      smp_q       <= smp_i;
      smp_valid_q <= smp_valid_i;
      pos_q       <= pos_q + PosW'(1);
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Reader partitions
  // ----------------------------------------------------------------------------------------------

  part_cfg_t [NumReaders-1:0]            part_cfg;
  evt_t [NumReaders-1:0]                 evt;
  logic [NumReaders-1:0]                 fr;
  logic [NumReaders-1:0][BeatW-1:0]      rsmp;
  logic [NumReaders-1:0][PartChains-1:0] part_scan_out;

  tad_part u_part_0 (
    .clk_i        (clk_i),
    .rst_ni       (rst_part_nq),
    .smp_i        (smp_q[0]),
    .smp_valid_i  (smp_valid_q[0]),
    .rsmp_o       (rsmp[0]),
    .rsmp_valid_o (rsmp_valid_o[0]),
    .evt_o        (evt[0]),
    .fr_i         (fr[0]),
    .cfg_i        (part_cfg[0]),
    .scan_en_i    (scan_en_i),
    .scan_in_i    (scan_in_i[0*PartChains +: PartChains]),
    .scan_out_o   (part_scan_out[0])
  );

  tad_part u_part_1 (
    .clk_i        (clk_i),
    .rst_ni       (rst_part_nq),
    .smp_i        (smp_q[1]),
    .smp_valid_i  (smp_valid_q[1]),
    .rsmp_o       (rsmp[1]),
    .rsmp_valid_o (rsmp_valid_o[1]),
    .evt_o        (evt[1]),
    .fr_i         (fr[1]),
    .cfg_i        (part_cfg[1]),
    .scan_en_i    (scan_en_i),
    .scan_in_i    (scan_in_i[1*PartChains +: PartChains]),
    .scan_out_o   (part_scan_out[1])
  );

  tad_part u_part_2 (
    .clk_i        (clk_i),
    .rst_ni       (rst_part_nq),
    .smp_i        (smp_q[2]),
    .smp_valid_i  (smp_valid_q[2]),
    .rsmp_o       (rsmp[2]),
    .rsmp_valid_o (rsmp_valid_o[2]),
    .evt_o        (evt[2]),
    .fr_i         (fr[2]),
    .cfg_i        (part_cfg[2]),
    .scan_en_i    (scan_en_i),
    .scan_in_i    (scan_in_i[2*PartChains +: PartChains]),
    .scan_out_o   (part_scan_out[2])
  );

  tad_part u_part_3 (
    .clk_i        (clk_i),
    .rst_ni       (rst_part_nq),
    .smp_i        (smp_q[3]),
    .smp_valid_i  (smp_valid_q[3]),
    .rsmp_o       (rsmp[3]),
    .rsmp_valid_o (rsmp_valid_o[3]),
    .evt_o        (evt[3]),
    .fr_i         (fr[3]),
    .cfg_i        (part_cfg[3]),
    .scan_en_i    (scan_en_i),
    .scan_in_i    (scan_in_i[3*PartChains +: PartChains]),
    .scan_out_o   (part_scan_out[3])
  );

  assign rsmp_o = rsmp;

  // The top's own chains are stitched after placement
  assign scan_out_o = {(NumChains - PartChainsAll)'(0), part_scan_out};

  logic unused_scan_in;

  assign unused_scan_in = ^scan_in_i[NumChains-1:PartChainsAll];

  // ----------------------------------------------------------------------------------------------
  // Registers and ring
  // ----------------------------------------------------------------------------------------------

  logic [NumActuators-1:0][7:0]          tol;
  logic [NumActuators-1:0][7:0]          sev_win;
  logic [NumActuators-1:0][7:0]          guard;
  logic [NumActuators-1:0][HoldW-1:0]    hold;
  logic [NumActuators-1:0][LatW-1:0]     lat;
  logic [NumActuators-1:0][15:0][7:0]    scale;
  logic [NumActuators-1:0]               overflow;
  logic [NumActuators-1:0][1:0][2:0]     in_use;

  logic                                  log_clear;
  logic [$clog2(LogEntries)-1:0]         log_head;
  logic [15:0]                           log_count;
  logic [LogEntries-1:0]                 log_valid;
  log_entry_t [LogEntries-1:0]           log_entries;

  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_err;

  tad_regs u_regs (
    .clk_i         (clk_i),
    .rst_ni        (rst_core_n),
    .scan_en_i     (scan_en_i),
    .req_i         (reg_req),
    .write_i       (reg_write),
    .addr_i        (reg_addr),
    .wdata_i       (reg_wdata),
    .rdata_o       (reg_rdata),
    .err_o         (reg_err),
    .part_cfg_o    (part_cfg),
    .tol_o         (tol),
    .sev_win_o     (sev_win),
    .guard_o       (guard),
    .hold_o        (hold),
    .lat_o         (lat),
    .scale_o       (scale),
    .overflow_i    (overflow),
    .in_use_i      (in_use),
    .log_clear_o   (log_clear),
    .log_head_i    (log_head),
    .log_count_i   (log_count),
    .log_valid_i   (log_valid),
    .log_entries_i (log_entries)
  );

  logic        ring_launch;
  logic        ring_write;
  logic [15:0] ring_addr;
  logic [31:0] ring_wdata;
  logic        ring_pending;
  logic        ring_core_ready;
  logic [31:0] ring_rdata;
  logic        ring_err;

  logic ring_frame;

  assign ring_frame_o = ring_frame & ring_live_n;

  tad_ring_node u_ring_node (
    .clk_i        (clk_ring_i),
    .rst_ni       (rst_ring_n),
    .data_i       (ring_data_i),
    .frame_i      (ring_frame_i),
    .data_o       (ring_data_o),
    .frame_o      (ring_frame),
    .launch_o     (ring_launch),
    .write_o      (ring_write),
    .addr_o       (ring_addr),
    .wdata_o      (ring_wdata),
    .pending_i    (ring_pending),
    .core_ready_i (ring_core_ready),
    .rdata_i      (ring_rdata),
    .err_i        (ring_err)
  );

  tad_bridge u_bridge (
    .clk_ring_i   (clk_ring_i),
    .rst_ring_ni  (rst_ring_n),
    .launch_i     (ring_launch),
    .write_i      (ring_write),
    .addr_i       (ring_addr),
    .wdata_i      (ring_wdata),
    .pending_o    (ring_pending),
    .core_ready_o (ring_core_ready),
    .rdata_o      (ring_rdata),
    .err_o        (ring_err),
    .clk_core_i   (clk_i),
    .rst_core_ni  (rst_core_n),
    .core_live_i  (core_live_n),
    .scan_en_i    (scan_en_i),
    .reg_req_o    (reg_req),
    .reg_write_o  (reg_write),
    .reg_addr_o   (reg_addr),
    .reg_wdata_o  (reg_wdata),
    .reg_rdata_i  (reg_rdata),
    .reg_err_i    (reg_err)
  );

  // ----------------------------------------------------------------------------------------------
  // Actuators
  // ----------------------------------------------------------------------------------------------

  logic [NumActuators-1:0] log_offer;
  log_entry_t [NumActuators-1:0] log_offer_entry;

  for (genvar a = 0; a < NumActuators; a++) begin : gen_act
    logic            lookup;
    logic [PosW-1:0] lookup_pos;
    logic            erase;
    logic            rescale;
    logic [7:0]      scale_min;

    tad_pair #(
      .Actuator (a)
    ) u_pair (
      .clk_i        (clk_i),
      .rst_ni       (rst_core_n),
      .scan_en_i    (scan_en_i),
      .evt_i        (evt[2*a +: 2]),
      .pos_i        (pos_q),
      .delay_i      ({part_cfg[2*a+1].delay, part_cfg[2*a].delay}),
      .tol_i        (tol[a]),
      .sev_win_i    (sev_win[a]),
      .guard_i      (guard[a]),
      .scale_i      (scale[a]),
      .fr_o         (fr[2*a +: 2]),
      .lookup_i     (lookup),
      .lookup_pos_i (lookup_pos),
      .erase_o      (erase),
      .rescale_o    (rescale),
      .scale_o      (scale_min),
      .log_valid_o  (log_offer[a]),
      .log_entry_o  (log_offer_entry[a]),
      .overflow_o   (overflow[a]),
      .in_use_o     (in_use[a])
    );

    tad_llrbuf u_llrbuf (
      .clk_i          (clk_i),
      .rst_ni         (rst_core_n),
      .scan_en_i      (scan_en_i),
      .pos_i          (pos_q),
      .lat_i          (lat[a]),
      .hold_i         (hold[a]),
      .llr_i          (llr_in_i[a*LlrBeatW +: LlrBeatW]),
      .llr_valid_i    (llr_in_valid_i[a]),
      .lookup_o       (lookup),
      .lookup_pos_o   (lookup_pos),
      .erase_i        (erase),
      .rescale_i      (rescale),
      .scale_i        (scale_min),
      .llr_o          (llr_out_o[a*LlrOutW +: LlrOutW]),
      .llr_valid_o    (llr_out_valid_o[a])
    );
  end

  // ----------------------------------------------------------------------------------------------
  // Event log
  // ----------------------------------------------------------------------------------------------

`ifndef SYNTHESIS
  // From a random start, and after a scan shift, which loads the gated registers while their
  // ungated copies hold, the registers need not agree until reset has acted. Assertions judge
  // nothing from power-up or from the rise of scan_en_i until rst_core_n has been low at an edge
  // with scan_en_i low (simulation only).
  logic asserts_on_q = 1'b0;

  always_ff @(posedge clk_i) begin
    if (scan_en_i) begin
      asserts_on_q <= 1'b0;
    end else if (!rst_core_n) begin
      asserts_on_q <= 1'b1;
    end
  end

  LogOffersApart_A: assert property (@(posedge clk_i)
    disable iff (!rst_core_n || scan_en_i || !asserts_on_q)
    !(&log_offer));
`endif

  // Actuator a retires in cycles with N mod 2 = a, so the two offers never meet
  tad_evlog u_evlog (
    .clk_i     (clk_i),
    .rst_ni    (rst_core_n),
    .scan_en_i (scan_en_i),
    .wr_i      (|log_offer),
    .entry_i   (log_offer[0] ? log_offer_entry[0] : log_offer_entry[1]),
    .clear_i   (log_clear),
    .head_o    (log_head),
    .count_o   (log_count),
    .valid_o   (log_valid),
    .entries_o (log_entries)
  );

endmodule
