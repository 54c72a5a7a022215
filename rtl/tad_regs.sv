// ------------------------------------------------------------------------------------------------
// tad_regs.sv: core-domain configuration and status registers
// ------------------------------------------------------------------------------------------------

module tad_regs
  import tad_pkg::*;
(
  input  logic                                       clk_i,
  input  logic                                       rst_ni,
  input  logic                                       scan_en_i,
  input  logic                                       req_i,
  input  logic                                       write_i,
  input  logic [15:0]                                addr_i,
  input  logic [31:0]                                wdata_i,
  output logic [31:0]                                rdata_o,
  output logic                                       err_o,
  output part_cfg_t [NumReaders-1:0]                 part_cfg_o,
  output logic [NumActuators-1:0][7:0]               tol_o,
  output logic [NumActuators-1:0][7:0]               sev_win_o,
  output logic [NumActuators-1:0][7:0]               guard_o,
  output logic [NumActuators-1:0][HoldW-1:0]         hold_o,
  output logic [NumActuators-1:0][LatW-1:0]          lat_o,
  output logic [NumActuators-1:0][15:0][7:0]         scale_o,
  input  logic [NumActuators-1:0]                    overflow_i,
  input  logic [NumActuators-1:0][1:0][2:0]          in_use_i,
  output logic                                       log_clear_o,
  input  logic [$clog2(LogEntries)-1:0]              log_head_i,
  input  logic [15:0]                                log_count_i,
  input  logic [LogEntries-1:0]                      log_valid_i,
  input  log_entry_t [LogEntries-1:0]                log_entries_i
);

  localparam int unsigned ReaderWords = 32;
  localparam int unsigned ActWords    = 32;

  // ----------------------------------------------------------------------------------------------
  // Register layout
  // ----------------------------------------------------------------------------------------------

  // Reader block at 0x0100 + 0x20r: COEF_A 0x00, COEF_B 0x08, FR_LEN 0x10 to DELAY 0x17
  function automatic logic [15:0] reader_mask(int unsigned offset);
    if (offset < 16) begin
      return (offset % 8 < NumFirTaps) ? 16'h03ff : 16'h0000;
    end
    case (offset)
      16:      return 16'h00ff;
      17, 20:  return 16'h00f7;
      18, 19:  return 16'hffff;
      21, 22:  return 16'hffff;
      23:      return 16'h00ff;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic logic [15:0] reader_reset(int unsigned offset);
    case (offset)
      0, 8:    return 16'd256;
      18, 19:  return 16'h7fff;
      23:      return 16'd16;
      default: return 16'h0000;
    endcase
  endfunction

  // Actuator block at 0x0200 + 0x20a: PAIR_TOL 0x00 to LLR_LAT 0x04, SCALE 0x10 to 0x1f
  function automatic logic [15:0] act_mask(int unsigned offset);
    if (offset >= 16) begin
      return 16'h00ff;
    end
    case (offset)
      0, 1, 2: return 16'h00ff;
      3:       return 16'h01fe;
      4:       return 16'h03ff;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic logic [15:0] act_reset(int unsigned offset);
    if (offset >= 16) begin
      return 16'd16;
    end
    case (offset)
      0:       return 16'd8;
      1:       return 16'd16;
      3:       return 16'd64;
      4:       return 16'd16;
      default: return 16'h0000;
    endcase
  endfunction

  // Masks of all reader words, for the read multiplexers
  function automatic logic [ReaderWords-1:0][15:0] reader_masks();
    logic [ReaderWords-1:0][15:0] masks;
    for (int unsigned o = 0; o < ReaderWords; o++) begin
      masks[o] = reader_mask(o);
    end
    return masks;
  endfunction

  localparam logic [ReaderWords-1:0][15:0] ReaderMasks = reader_masks();

  // ----------------------------------------------------------------------------------------------
  // Address decode
  // ----------------------------------------------------------------------------------------------

  localparam int unsigned PairStatus = 5;

  logic       sel_id;
  logic       sel_reader;
  logic       sel_act;
  logic       sel_pair_status;
  logic       sel_log_ctrl;
  logic       sel_log_entry;
  logic [1:0] reader;
  logic       act;
  logic [4:0] offset;

  assign reader          = addr_i[6:5];
  assign act             = addr_i[5];
  assign offset          = addr_i[4:0];
  assign sel_id          = addr_i == 16'h0000;
  assign sel_reader      = (addr_i[15:7] == 9'h002) && (offset < 5'd24);
  assign sel_act         = (addr_i[15:6] == 10'h008) && (act_mask(32'(offset)) != '0);
  assign sel_pair_status = (addr_i[15:6] == 10'h008) && (offset == 5'(PairStatus));
  assign sel_log_ctrl    = addr_i == 16'h0300;
  assign sel_log_entry   = addr_i[15:6] == 10'h00d;

  assign err_o = ~(sel_id | sel_reader | sel_act | sel_pair_status | sel_log_ctrl |
                   sel_log_entry);

  logic we;

  assign we = req_i & write_i & ~err_o;

  // No register is wider than 16 bits
  logic unused_wdata;

  assign unused_wdata = ^wdata_i[31:16];

  // Partition registers are written one cycle after the access, so that a write reaches cfg_i
  // two cycles after it. The bridge still holds the address in that cycle. The write data is
  // registered here, so that it drives only these registers and the actuator registers keep a net
  // of their own. It is loaded only by the access, because it takes the ring side's held data.
  logic        part_we_q;
  logic [15:0] part_wdata_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      part_we_q    <= 1'b0;
      part_wdata_q <= '0;
    end else begin
      part_we_q    <= we & sel_reader;
      if (we & sel_reader) begin
        part_wdata_q <= wdata_i[15:0];
      end
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Reader registers
  // ----------------------------------------------------------------------------------------------

  logic [NumReaders-1:0][ReaderWords-1:0][15:0] reader_q;
  logic [NumReaders-1:0][15:0]                  reader_rdata;

  for (genvar r = 0; r < NumReaders; r++) begin : gen_reader
    for (genvar o = 0; o < ReaderWords; o++) begin : gen_word
      if (reader_mask(o) != '0) begin : gen_reg
        localparam logic [15:0] Mask  = reader_mask(o);
        localparam logic [15:0] Reset = reader_reset(o);

        logic        wr;
        logic        clk_reg;
        logic [15:0] wval;

        assign wr = part_we_q & (reader == 2'(r)) & (offset == 5'(o));

        // DELAY stores at least DelayMin
        if (o == 23) begin : gen_delay
          assign wval = (part_wdata_q[7:0] < 8'(DelayMin)) ? 16'(DelayMin) : part_wdata_q & Mask;
        end else begin : gen_plain
          assign wval = part_wdata_q & Mask;
        end

        prim_clock_gating u_cg (
          .clk_i     (clk_i),
          .en_i      (wr | ~rst_ni),
          .test_en_i (scan_en_i),
          .clk_o     (clk_reg)
        );

        // The kit's flops have only an inverted output. These registers drive partition pins, so
        // they hold the inverted value and the pins take it without an inverter.
        logic [15:0] value_nq;

        always_ff @(posedge clk_reg) begin
          if (!rst_ni) begin
            value_nq <= ~Reset;
          end else begin
            value_nq <= ~wval;
          end
        end

        assign reader_q[r][o] = ~value_nq;
      end else begin : gen_none
        assign reader_q[r][o] = '0;
      end
    end

    // The reader's own read multiplexer and read register (see tad_rdmux)
    tad_rdmux #(
      .Words (ReaderWords),
      .Mask  (ReaderMasks)
    ) u_rdmux (
      .clk_i    (clk_i),
      .rst_ni   (rst_ni),
      .words_i  (reader_q[r]),
      .offset_i (offset),
      .rdata_o  (reader_rdata[r])
    );

    always_comb begin
      for (int k = 0; k < NumFirTaps; k++) begin
        part_cfg_o[r].coef_a[k] = reader_q[r][k][CoefW-1:0];
        part_cfg_o[r].coef_b[k] = reader_q[r][8+k][CoefW-1:0];
      end
      part_cfg_o[r].fr_len       = reader_q[r][16][7:0];
      part_cfg_o[r].ta_en        = reader_q[r][17][0];
      part_cfg_o[r].ta_win       = reader_q[r][17][2:1];
      part_cfg_o[r].ta_sev_shift = reader_q[r][17][7:4];
      part_cfg_o[r].ta_on        = reader_q[r][18];
      part_cfg_o[r].ta_off       = reader_q[r][19];
      part_cfg_o[r].do_en        = reader_q[r][20][0];
      part_cfg_o[r].do_win       = reader_q[r][20][2:1];
      part_cfg_o[r].do_sev_shift = reader_q[r][20][7:4];
      part_cfg_o[r].do_on        = reader_q[r][21];
      part_cfg_o[r].do_off       = reader_q[r][22];
      part_cfg_o[r].delay        = reader_q[r][23][DelayW-1:0];
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Actuator registers
  // ----------------------------------------------------------------------------------------------

  logic [NumActuators-1:0][ActWords-1:0][15:0] act_q;
  logic [NumActuators-1:0]                     overflow_q;

  for (genvar a = 0; a < NumActuators; a++) begin : gen_act
    for (genvar o = 0; o < ActWords; o++) begin : gen_word
      if (act_mask(o) != '0) begin : gen_reg
        localparam logic [15:0] Mask  = act_mask(o);
        localparam logic [15:0] Reset = act_reset(o);

        logic        wr;
        logic        clk_reg;
        logic [15:0] wval;

        assign wr = we & sel_act & (act == 1'(a)) & (offset == 5'(o));

        // LLR_HOLD stores an even value of at least HoldMin
        if (o == 3) begin : gen_hold
          assign wval = (wdata_i[8:0] < 9'(HoldMin)) ? 16'(HoldMin) : wdata_i[15:0] & Mask;
        end else begin : gen_plain
          assign wval = wdata_i[15:0] & Mask;
        end

        prim_clock_gating u_cg (
          .clk_i     (clk_i),
          .en_i      (wr | ~rst_ni),
          .test_en_i (scan_en_i),
          .clk_o     (clk_reg)
        );

        logic [15:0] value_q;

        always_ff @(posedge clk_reg) begin
          if (!rst_ni) begin
            value_q <= Reset;
          end else begin
            value_q <= wval;
          end
        end

        assign act_q[a][o] = value_q;
      end else begin : gen_none
        assign act_q[a][o] = '0;
      end
    end

    // Sticky overflow, write 1 to clear; a set in the same cycle wins
    logic overflow_clear;

    assign overflow_clear = we & sel_pair_status & (act == 1'(a)) & wdata_i[0];

    always_ff @(posedge clk_i) begin
      if (!rst_ni) begin
        overflow_q[a] <= 1'b0;
      end else begin
        overflow_q[a] <= overflow_i[a] | (overflow_q[a] & ~overflow_clear);
      end
    end

    assign tol_o[a]     = act_q[a][0][7:0];
    assign sev_win_o[a] = act_q[a][1][7:0];
    assign guard_o[a]   = act_q[a][2][7:0];
    assign hold_o[a]    = act_q[a][3][HoldW-1:0];
    assign lat_o[a]     = act_q[a][4][LatW-1:0];

    for (genvar i = 0; i < 16; i++) begin : gen_scale
      assign scale_o[a][i] = act_q[a][16+i][7:0];
    end
  end

  assign log_clear_o = we & sel_log_ctrl & wdata_i[0];

  // ----------------------------------------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------------------------------------

  logic [$clog2(LogEntries)-1:0] log_idx;
  log_entry_t                    log_entry;

  assign log_idx   = addr_i[5:1];
  assign log_entry = log_entries_i[log_idx];

  // Read data is taken in the access cycle and registered: each reader's in its read multiplexer,
  // the rest here. The bridge loads it in the next cycle, while the ring side still holds the
  // address.
  logic [31:0] rdata_other;
  logic [31:0] rdata_other_q;

  always_comb begin
    rdata_other = '0;
    if (sel_id) begin
      rdata_other = TadIdValue;
    end
    if (sel_act) begin
      rdata_other = 32'(act_q[act][offset]);
    end
    if (sel_pair_status) begin
      rdata_other = {17'd0, in_use_i[act][1], 1'b0, in_use_i[act][0], 7'd0, overflow_q[act]};
    end
    if (sel_log_ctrl) begin
      rdata_other = {log_count_i, 11'd0, log_head_i};
    end
    if (sel_log_entry && !addr_i[0]) begin
      rdata_other = {log_valid_i[log_idx], log_entry.reader, log_entry.evt_type, log_entry.erase,
                     log_entry.sev, 10'd0, log_entry.start};
    end
    if (sel_log_entry && addr_i[0]) begin
      rdata_other = {18'd0, log_entry.length};
    end
  end

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      rdata_other_q <= '0;
    end else begin
      rdata_other_q <= rdata_other;
    end
  end

  assign rdata_o = sel_reader ? 32'(reader_rdata[reader]) : rdata_other_q;

endmodule
