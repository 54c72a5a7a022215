// ------------------------------------------------------------------------------------------------
// tad_pair.sv: pair decision and interval queue of one actuator
// ------------------------------------------------------------------------------------------------

module tad_pair
  import tad_pkg::*;
#(
  parameter int unsigned Actuator = 0
) (
  input  logic                   clk_i,
  input  logic                   rst_ni,
  input  evt_t [1:0]             evt_i,
  input  logic [PosW-1:0]        pos_i,
  input  logic [1:0][DelayW-1:0] delay_i,
  input  logic [7:0]             tol_i,
  input  logic [7:0]             sev_win_i,
  input  logic [7:0]             guard_i,
  input  logic [15:0][7:0]       scale_i,
  output logic [1:0]             fr_o,
  input  logic                   lookup_i,
  input  logic [PosW-1:0]        lookup_pos_i,
  output logic                   erase_o,
  output logic                   rescale_o,
  output logic [7:0]             scale_o,
  output logic                   log_valid_o,
  output log_entry_t             log_entry_o,
  output logic                   overflow_o,
  output logic [1:0][2:0]        in_use_o
);

  localparam int unsigned Queue      = QueuePerReader;
  localparam int unsigned NumEntries = 2 * Queue;
  localparam int unsigned IdxW       = $clog2(Queue);

  // An edge seen in cycle n lies at N(n) + D + TaOffset for TA, and DoOffset positions lower for DO
  localparam int unsigned     TaOffset = PartLat - TaEvtLat - 1;
  localparam logic [PosW-1:0] DoOffset = PosW'(DoEvtLat - TaEvtLat);

  // ----------------------------------------------------------------------------------------------
  // Event capture and edges
  // ----------------------------------------------------------------------------------------------

  evt_t [1:0]           evt_q;
  evt_t [1:0]           evt_p_q;
  logic [1:0]           ta_rise_q;
  logic [1:0]           do_rise_q;
  logic [1:0]           ta_fall_q;
  logic [1:0]           do_fall_q;
  logic [1:0]           fr_q;
  logic [1:0][PosW-1:0] pos_ta_q;
  logic [1:0][PosW-1:0] pos_do_q;
  logic [1:0][PosW-1:0] start_ta_q;
  logic [1:0][PosW-1:0] start_do_q;

  // TA position of an edge seen in this cycle, N + D + TaOffset, in the next cycle
  logic [1:0][PosW-1:0] edge_pos;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      edge_pos[r] = pos_i + PosW'(delay_i[r]) + PosW'(TaOffset);
    end
  end

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      evt_q      <= '0;
      evt_p_q    <= '0;
      ta_rise_q  <= '0;
      do_rise_q  <= '0;
      ta_fall_q  <= '0;
      do_fall_q  <= '0;
      fr_q       <= '0;
      pos_ta_q   <= '0;
      pos_do_q   <= '0;
      start_ta_q <= '0;
      start_do_q <= '0;
    end else begin
      evt_q   <= evt_i;
      evt_p_q <= evt_q;
      for (int r = 0; r < 2; r++) begin
        ta_rise_q[r]  <= evt_q[r].ta & ~evt_p_q[r].ta;
        do_rise_q[r]  <= evt_q[r].dro & ~evt_p_q[r].dro;
        ta_fall_q[r]  <= ~evt_q[r].ta & evt_p_q[r].ta;
        do_fall_q[r]  <= ~evt_q[r].dro & evt_p_q[r].dro;
        pos_ta_q[r]   <= edge_pos[r];
        pos_do_q[r]   <= edge_pos[r] - DoOffset;
        start_ta_q[r] <= edge_pos[r] - PosW'(guard_i);
        start_do_q[r] <= edge_pos[r] - DoOffset - PosW'(guard_i);
      end
      fr_q <= ta_rise_q;
    end
  end

  assign fr_o = fr_q;

  // ----------------------------------------------------------------------------------------------
  // Positions of the edges seen in the previous cycle
  // ----------------------------------------------------------------------------------------------

  // In the cycle after an edge, pos_ta_q and pos_do_q hold the positions of that edge, and
  // start_ta_q and start_do_q the starts of intervals from it
  logic [1:0][PosW-1:0] p_ta;
  logic [1:0][PosW-1:0] p_do;
  logic [1:0][PosW-1:0] s_ta;
  logic [1:0][PosW-1:0] s_do;
  logic [1:0][PosW-1:0] e_ta;
  logic [1:0][PosW-1:0] e_do;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      p_ta[r] = pos_ta_q[r];
      p_do[r] = pos_do_q[r];
      s_ta[r] = start_ta_q[r];
      s_do[r] = start_do_q[r];
      e_ta[r] = p_ta[r] + PosW'(guard_i);
      e_do[r] = p_do[r] + PosW'(guard_i);
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Interval entries
  // ----------------------------------------------------------------------------------------------

  typedef struct packed {
    logic            valid;
    logic            open;
    logic            forced;
    logic            paired;
    logic            evt_type;
    logic            started;
    logic            done;
    logic [SevW-1:0] sev;
    logic [7:0]      sev_cnt;
    logic [PosW-1:0] onset;
    logic [PosW-1:0] start;
    logic [PosW-1:0] stop;
  } entry_t;

  entry_t [NumEntries-1:0] entry_q;
  entry_t [NumEntries-1:0] entry_d;

  logic [NumEntries-1:0] valid;

  always_comb begin
    for (int i = 0; i < NumEntries; i++) begin
      valid[i] = entry_q[i].valid;
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Pairing
  // ----------------------------------------------------------------------------------------------

  // |diff| <= tol for a signed difference; for a negative one, |diff| = ~diff + 1
  function automatic logic within_tol(logic [PosW-1:0] diff, logic [7:0] tol);
    logic [PosW-1:0] diff_inv;
    diff_inv = ~diff;
    if (diff[PosW-1]) begin
      return diff_inv < PosW'(tol);
    end
    return diff <= PosW'(tol);
  endfunction

  // a lies after b, as a signed difference
  function automatic logic later(logic [PosW-1:0] a, logic [PosW-1:0] b);
    logic [PosW-1:0] diff;
    diff = a - b;
    return !diff[PosW-1] && (diff != '0);
  endfunction

  // Onsets of one reader against the stored onsets of the other
  // The differences are taken in the cycle of the onset and the outcome is applied to the entries
  // in the next cycle
  logic [NumEntries-1:0] hit_ta;
  logic [NumEntries-1:0] hit_do;

  always_comb begin
    for (int i = 0; i < NumEntries; i++) begin
      int unsigned other;
      other     = 1 - i / Queue;
      hit_ta[i] = valid[i] & within_tol(p_ta[other] - entry_q[i].onset, tol_i);
      hit_do[i] = valid[i] & within_tol(p_do[other] - entry_q[i].onset, tol_i);
    end
  end

  // Onsets of both readers in the same cycle. TA and DO onsets of one reader are DoOffset apart,
  // so TA-TA and DO-DO share one test.
  logic cross_same;
  logic cross_plus;
  logic cross_minus;

  assign cross_same  = within_tol(p_ta[0] - p_ta[1], tol_i);
  assign cross_plus  = within_tol(p_ta[0] - p_do[1], tol_i);
  assign cross_minus = within_tol(p_do[0] - p_ta[1], tol_i);

  logic [NumEntries-1:0] alloc_ta;
  logic [NumEntries-1:0] alloc_do;
  logic [NumEntries-1:0] hit_ta_q;
  logic [NumEntries-1:0] hit_do_q;
  logic [NumEntries-1:0] alloc_ta_q;
  logic [NumEntries-1:0] alloc_do_q;
  logic [1:0]            pair_ta_q;
  logic [1:0]            pair_do_q;
  logic                  cross_same_q;
  logic                  cross_plus_q;
  logic                  cross_minus_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      hit_ta_q      <= '0;
      hit_do_q      <= '0;
      alloc_ta_q    <= '0;
      alloc_do_q    <= '0;
      pair_ta_q     <= '0;
      pair_do_q     <= '0;
      cross_same_q  <= 1'b0;
      cross_plus_q  <= 1'b0;
      cross_minus_q <= 1'b0;
    end else begin
      hit_ta_q      <= hit_ta;
      hit_do_q      <= hit_do;
      alloc_ta_q    <= alloc_ta;
      alloc_do_q    <= alloc_do;
      pair_ta_q     <= ta_rise_q;
      pair_do_q     <= do_rise_q;
      cross_same_q  <= cross_same;
      cross_plus_q  <= cross_plus;
      cross_minus_q <= cross_minus;
    end
  end

  logic [1:0] new_ta_paired;
  logic [1:0] new_do_paired;

  assign new_ta_paired[0] = (|hit_ta_q[2*Queue-1:Queue]) | (pair_ta_q[1] & cross_same_q) |
                            (pair_do_q[1] & cross_plus_q);
  assign new_do_paired[0] = (|hit_do_q[2*Queue-1:Queue]) | (pair_ta_q[1] & cross_minus_q) |
                            (pair_do_q[1] & cross_same_q);
  assign new_ta_paired[1] = (|hit_ta_q[Queue-1:0]) | (pair_ta_q[0] & cross_same_q) |
                            (pair_do_q[0] & cross_minus_q);
  assign new_do_paired[1] = (|hit_do_q[Queue-1:0]) | (pair_ta_q[0] & cross_plus_q) |
                            (pair_do_q[0] & cross_same_q);

  // Entries that existed at the onset, and entries allocated for it
  logic [NumEntries-1:0] paired_set;

  always_comb begin
    for (int i = 0; i < NumEntries; i++) begin
      logic other;
      other         = (i / Queue) == 0;
      paired_set[i] = (pair_ta_q[other] & hit_ta_q[i]) | (pair_do_q[other] & hit_do_q[i]) |
                      (alloc_ta_q[i] & new_ta_paired[i / Queue]) |
                      (alloc_do_q[i] & new_do_paired[i / Queue]);
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Allocation and overflow merge
  // ----------------------------------------------------------------------------------------------

  logic [1:0][IdxW-1:0] newest_q;
  logic [1:0][IdxW-1:0] newest_d;

  logic [NumEntries-1:0] merge_tgt;
  logic [1:0]            do_forced;
  logic [1:0]            merge;
  logic [1:0][PosW-1:0]  merge_start;
  logic [1:0]            merge_earlier;
  logic [1:0]            alloc_any;
  logic [1:0][PosW-1:0]  alloc_start;

  always_comb begin
    alloc_ta    = '0;
    alloc_do    = '0;
    merge_tgt   = '0;
    do_forced   = '0;
    merge       = '0;
    alloc_any   = '0;
    alloc_start = '0;
    newest_d    = newest_q;
    for (int r = 0; r < 2; r++) begin
      logic [Queue-1:0] free;
      logic [IdxW-1:0]  first;
      logic [IdxW-1:0]  second;
      logic             has_first;
      logic             has_second;

      // First and second free entry
      free       = ~valid[r*Queue +: Queue];
      first      = '0;
      second     = '0;
      has_first  = 1'b0;
      has_second = 1'b0;
      for (int k = Queue - 1; k >= 0; k--) begin
        if (free[k]) begin
          second     = first;
          has_second = has_first;
          first      = IdxW'(k);
          has_first  = 1'b1;
        end
      end

      // DO takes the lower entry when both rise: its onset lies four positions earlier
      if (ta_rise_q[r] && do_rise_q[r]) begin
        if (has_second) begin
          alloc_do[r*Queue + 32'(first)]  = 1'b1;
          alloc_ta[r*Queue + 32'(second)] = 1'b1;
          newest_d[r]                     = second;
          alloc_any[r]                    = 1'b1;
          alloc_start[r]                  = s_ta[r];
        end else if (has_first) begin
          alloc_do[r*Queue + 32'(first)] = 1'b1;
          do_forced[r]                   = 1'b1;
          newest_d[r]                    = first;
          alloc_any[r]                   = 1'b1;
          alloc_start[r]                 = s_do[r];
        end else begin
          merge[r] = 1'b1;
        end
      end else if (ta_rise_q[r]) begin
        if (has_first) begin
          alloc_ta[r*Queue + 32'(first)] = 1'b1;
          newest_d[r]                    = first;
          alloc_any[r]                   = 1'b1;
          alloc_start[r]                 = s_ta[r];
        end else begin
          merge[r] = 1'b1;
        end
      end else if (do_rise_q[r]) begin
        if (has_first) begin
          alloc_do[r*Queue + 32'(first)] = 1'b1;
          newest_d[r]                    = first;
          alloc_any[r]                   = 1'b1;
          alloc_start[r]                 = s_do[r];
        end else begin
          merge[r] = 1'b1;
        end
      end
      merge_tgt[r*Queue + 32'(newest_q[r])] = merge[r];
    end
  end

  // A merged onset moves the start of an entry that the marker has not reached yet. The start of
  // the newest entry is kept in a copy, so that the comparison starts from a flop.
  logic [1:0][PosW-1:0] newest_start_q;
  logic [1:0][PosW-1:0] newest_start_d;
  logic [1:0]           newest_started;

  always_comb begin
    newest_start_d = newest_start_q;
    for (int r = 0; r < 2; r++) begin
      logic [PosW-1:0] diff_ta;
      logic [PosW-1:0] diff_do;
      merge_start[r]    = do_rise_q[r] ? s_do[r] : s_ta[r];
      diff_ta           = s_ta[r] - newest_start_q[r];
      diff_do           = s_do[r] - newest_start_q[r];
      merge_earlier[r]  = do_rise_q[r] ? diff_do[PosW-1] : diff_ta[PosW-1];
      newest_started[r] = entry_q[r*Queue + 32'(newest_q[r])].started;
      if (alloc_any[r]) begin
        newest_start_d[r] = alloc_start[r];
      end else if (merge[r] && !newest_started[r] && merge_earlier[r]) begin
        newest_start_d[r] = merge_start[r];
      end
    end
  end

  assign overflow_o = |merge | |do_forced;

  // ----------------------------------------------------------------------------------------------
  // Lookup for the marker
  // ----------------------------------------------------------------------------------------------

  // One lookup per word gives the cover of its two positions, p and p + 1
  logic [NumEntries-1:0] cover0;
  logic [NumEntries-1:0] cover1;
  logic [NumEntries-1:0] passed;

  always_comb begin
    for (int i = 0; i < NumEntries; i++) begin
      logic [PosW-1:0] start_diff;
      logic [PosW-1:0] stop_diff;
      logic            start0;
      logic            start1;
      logic            before0;
      logic            before1;
      start_diff = lookup_pos_i - entry_q[i].start;
      stop_diff  = lookup_pos_i - entry_q[i].stop;
      start0     = ~start_diff[PosW-1];
      start1     = start0 | (&start_diff);
      before0    = stop_diff[PosW-1];
      before1    = stop_diff[PosW-1] & ~(&stop_diff);
      cover0[i]  = valid[i] & (entry_q[i].started | start0) & (entry_q[i].open | before0);
      cover1[i]  = valid[i] & (entry_q[i].started | start1) & (entry_q[i].open | before1);
      // p + 1 >= stop - 1: the last covered position has been looked up
      passed[i]  = ~stop_diff[PosW-1] | (&stop_diff[PosW-1:1]);
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Retirement to the event log
  // ----------------------------------------------------------------------------------------------

  // The newest entry of a reader with an onset in this cycle may become a merge target, which
  // stays in the queue open again, so it waits
  logic [NumEntries-1:0]         log_hold;
  logic [NumEntries-1:0]         log_cand;
  logic [$clog2(NumEntries)-1:0] log_idx;
  logic                          log_ready;
  logic [NumEntries-1:0]         log_pop;

  always_comb begin
    for (int i = 0; i < NumEntries; i++) begin
      int unsigned r;
      r           = i / Queue;
      log_hold[i] = (ta_rise_q[r] | do_rise_q[r]) & (newest_q[r] == IdxW'(i % Queue));
    end
  end

  always_comb begin
    log_idx = '0;
    for (int i = NumEntries - 1; i >= 0; i--) begin
      log_cand[i] = valid[i] & entry_q[i].done & ~log_hold[i];
      if (log_cand[i]) begin
        log_idx = ($clog2(NumEntries))'(i);
      end
    end
  end

  // Each actuator owns every other log cycle
  assign log_ready = pos_i[0] == Actuator[0];

  always_comb begin
    for (int i = 0; i < NumEntries; i++) begin
      log_pop[i] = log_ready & log_cand[i] & (log_idx == ($clog2(NumEntries))'(i));
    end
  end

  // The retired entry is held for one cycle on its way to the log
  logic            log_valid_q;
  logic            log_reader_q;
  logic            log_type_q;
  logic            log_erase_q;
  logic [SevW-1:0] log_sev_q;
  logic [PosW-1:0] log_start_q;
  logic [PosW-1:0] log_stop_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      log_valid_q  <= 1'b0;
      log_reader_q <= 1'b0;
      log_type_q   <= 1'b0;
      log_erase_q  <= 1'b0;
      log_sev_q    <= '0;
      log_start_q  <= '0;
      log_stop_q   <= '0;
    end else begin
      log_valid_q  <= |log_pop;
      log_reader_q <= log_idx[IdxW];
      log_type_q   <= entry_q[log_idx].evt_type;
      log_erase_q  <= entry_q[log_idx].paired | entry_q[log_idx].forced;
      log_sev_q    <= entry_q[log_idx].sev;
      log_start_q  <= entry_q[log_idx].start;
      log_stop_q   <= entry_q[log_idx].stop;
    end
  end

  assign log_valid_o          = log_valid_q;
  assign log_entry_o.reader   = {Actuator[0], log_reader_q};
  assign log_entry_o.evt_type = log_type_q;
  assign log_entry_o.erase    = log_erase_q;
  assign log_entry_o.sev      = log_sev_q;
  assign log_entry_o.start    = log_start_q;
  assign log_entry_o.length   = log_stop_q - log_start_q;

  // ----------------------------------------------------------------------------------------------
  // Entry update
  // ----------------------------------------------------------------------------------------------

  always_comb begin
    entry_d = entry_q;
    for (int i = 0; i < NumEntries; i++) begin
      int unsigned     r;
      logic            active;
      logic            fall;
      logic [SevW-1:0] sev_now;
      r       = i / Queue;
      active  = entry_q[i].evt_type ? evt_p_q[r].dro : evt_p_q[r].ta;
      fall    = entry_q[i].evt_type ? do_fall_q[r] : ta_fall_q[r];
      sev_now = entry_q[i].evt_type ? evt_p_q[r].do_sev : evt_p_q[r].ta_sev;

      if (entry_q[i].valid) begin
        // Pairing, decided in the previous cycle
        if (paired_set[i]) begin
          entry_d[i].paired = 1'b1;
        end

        // Severity until P cycles after the onset or the end of the event
        if (entry_q[i].sev_cnt != '0) begin
          if (active) begin
            entry_d[i].sev     = sev_now;
            entry_d[i].sev_cnt = entry_q[i].sev_cnt - 8'd1;
          end else begin
            entry_d[i].sev_cnt = '0;
          end
        end

        // Own end, or for a forced erase the end of the last active event
        if (entry_q[i].open && !entry_q[i].forced && fall) begin
          entry_d[i].open = 1'b0;
          entry_d[i].stop = entry_q[i].evt_type ? e_do[r] : e_ta[r];
        end
        // A forced erase ends at the latest end among its events, once neither event is active
        if (entry_q[i].open && entry_q[i].forced) begin
          if (ta_fall_q[r] && later(e_ta[r], entry_d[i].stop)) begin
            entry_d[i].stop = e_ta[r];
          end
          if (do_fall_q[r] && later(e_do[r], entry_d[i].stop)) begin
            entry_d[i].stop = e_do[r];
          end
          if (!evt_p_q[r].ta && !evt_p_q[r].dro) begin
            entry_d[i].open = 1'b0;
          end
        end

        // Lookup
        if (lookup_i) begin
          entry_d[i].started = entry_q[i].started | cover1[i];
          if (!entry_q[i].open && passed[i]) begin
            entry_d[i].done = 1'b1;
          end
        end

        // Overflow merge
        if (merge_tgt[i]) begin
          entry_d[i].forced = 1'b1;
          entry_d[i].open   = 1'b1;
          entry_d[i].done   = 1'b0;
          if (!newest_started[r] && merge_earlier[r]) begin
            entry_d[i].start = merge_start[r];
          end
        end

        if (log_pop[i]) begin
          entry_d[i].valid = 1'b0;
        end
      end

      // New intervals
      if (alloc_ta[i] || alloc_do[i]) begin
        entry_d[i].valid    = 1'b1;
        entry_d[i].open     = 1'b1;
        entry_d[i].forced   = alloc_do[i] & do_forced[r];
        entry_d[i].paired   = 1'b0;
        entry_d[i].evt_type = alloc_do[i];
        entry_d[i].started  = 1'b0;
        entry_d[i].done     = 1'b0;
        entry_d[i].sev      = alloc_ta[i] ? evt_p_q[r].ta_sev : evt_p_q[r].do_sev;
        entry_d[i].sev_cnt  = sev_win_i;
        entry_d[i].onset    = alloc_ta[i] ? p_ta[r] : p_do[r];
        entry_d[i].start    = alloc_ta[i] ? s_ta[r] : s_do[r];
        entry_d[i].stop     = entry_d[i].start;
      end
    end
  end

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      entry_q        <= '0;
      newest_q       <= '0;
      newest_start_q <= '0;
    end else begin
      entry_q        <= entry_d;
      newest_q       <= newest_d;
      newest_start_q <= newest_start_d;
    end
  end

  // Scale of each entry from the table. The entries of a reader refresh in turn, so one table
  // read per reader serves the queue.
  logic [IdxW-1:0]            refresh_q;
  logic [NumEntries-1:0][7:0] entry_scale_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      refresh_q     <= '0;
      entry_scale_q <= '0;
    end else begin
      refresh_q <= refresh_q + IdxW'(1);
      for (int r = 0; r < 2; r++) begin
        int unsigned i;
        i = r*Queue + 32'(refresh_q);
        entry_scale_q[i] <= scale_i[{entry_q[i].evt_type, entry_q[i].sev}];
      end
    end
  end

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      in_use_o[r] = '0;
      for (int k = 0; k < Queue; k++) begin
        in_use_o[r] = in_use_o[r] + 3'(valid[r*Queue + k]);
      end
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Verdict per beat
  // ----------------------------------------------------------------------------------------------

  // The cover of the beat in the next stage, then of the beat after it
  logic [NumEntries-1:0] cover_q;
  logic [NumEntries-1:0] cover_next_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      cover_q      <= '0;
      cover_next_q <= '0;
    end else if (lookup_i) begin
      cover_q      <= cover0;
      cover_next_q <= cover1;
    end else begin
      cover_q <= cover_next_q;
    end
  end

  function automatic logic [7:0] min2(logic [7:0] a, logic [7:0] b);
    return (a < b) ? a : b;
  endfunction

  // The scales of the entries of one reader are compared ahead: scale_le_q[k][m], for entry k
  // below entry m, is set when k's scale is at most m's. Selecting the smallest covering scale
  // then needs no comparator in the lookup path.
  logic [NumEntries-1:0][Queue-1:0] scale_le;
  logic [NumEntries-1:0][Queue-1:0] scale_le_q;

  always_comb begin
    scale_le = '0;
    for (int i = 0; i < NumEntries; i++) begin
      for (int m = i % Queue + 1; m < Queue; m++) begin
        scale_le[i][m] = entry_scale_q[i] <= entry_scale_q[(i / Queue) * Queue + m];
      end
    end
  end

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      scale_le_q <= '0;
    end else begin
      scale_le_q <= scale_le;
    end
  end

  // Per reader any cover, any erase class and the smallest covering scale; a tie goes to the lower
  // entry
  logic [1:0]      reader_cover;
  logic [1:0][7:0] reader_scale;
  logic            class_cover;

  always_comb begin
    class_cover  = 1'b0;
    reader_scale = '0;
    for (int r = 0; r < 2; r++) begin
      reader_cover[r] = |cover_q[r*Queue +: Queue];
      if (!reader_cover[r]) begin
        reader_scale[r] = 8'hff;
      end
      for (int k = 0; k < Queue; k++) begin
        int unsigned i;
        logic        smallest;
        i           = r*Queue + k;
        class_cover = class_cover | (cover_q[i] & (entry_q[i].paired | entry_q[i].forced));
        smallest    = cover_q[i];
        for (int m = 0; m < Queue; m++) begin
          if (m < k) begin
            smallest = smallest & ~(cover_q[r*Queue + m] & scale_le_q[r*Queue + m][k]);
          end
          if (m > k) begin
            smallest = smallest & ~(cover_q[r*Queue + m] & ~scale_le_q[i][m]);
          end
        end
        reader_scale[r] = reader_scale[r] | ({8{smallest}} & entry_scale_q[i]);
      end
    end
  end

  logic [1:0] reader_cover_q;
  logic [7:0] scale_min_q;
  logic       class_cover_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      reader_cover_q <= '0;
      scale_min_q    <= '0;
      class_cover_q  <= 1'b0;
    end else begin
      reader_cover_q <= reader_cover;
      scale_min_q    <= min2(reader_scale[0], reader_scale[1]);
      class_cover_q  <= class_cover;
    end
  end

  // Erase for a paired or forced interval or for both readers, else the smallest scale
  assign erase_o   = class_cover_q | (&reader_cover_q);
  assign rescale_o = (|reader_cover_q) & ~erase_o;
  assign scale_o   = scale_min_q;

  // ----------------------------------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------------------------------

  function automatic int unsigned distance(logic [PosW-1:0] a, logic [PosW-1:0] b);
    logic signed [PosW-1:0] diff;
    diff = $signed(a - b);
    return (diff < 0) ? 32'(-diff) : 32'(diff);
  endfunction

  for (genvar i = 0; i < NumEntries; i++) begin : gen_assert
    localparam int unsigned Other = 1 - i / Queue;

    // DR-01: an entry is paired only by an onset of the other reader within T
    PairedByCloseTa_A: assert property (@(posedge clk_i) disable iff (!rst_ni)
      !(ta_rise_q[Other] && hit_ta[i]) ||
      distance(p_ta[Other], entry_q[i].onset) <= 32'(tol_i));
    PairedByCloseDo_A: assert property (@(posedge clk_i) disable iff (!rst_ni)
      !(do_rise_q[Other] && hit_do[i]) ||
      distance(p_do[Other], entry_q[i].onset) <= 32'(tol_i));

    AllocFree_A: assert property (@(posedge clk_i) disable iff (!rst_ni)
      !(alloc_ta[i] || alloc_do[i]) || !entry_q[i].valid);

    MergeFull_A: assert property (@(posedge clk_i) disable iff (!rst_ni)
      !merge_tgt[i] || (&valid[(i / Queue) * Queue +: Queue]));
  end

  for (genvar r = 0; r < 2; r++) begin : gen_assert_newest
    NewestStartCopy_A: assert property (@(posedge clk_i) disable iff (!rst_ni)
      !valid[r*Queue + 32'(newest_q[r])] ||
      newest_start_q[r] == entry_q[r*Queue + 32'(newest_q[r])].start);
  end

  // fr_q follows ta_rise_q, and a flag cannot rise in two successive cycles
  for (genvar r = 0; r < 2; r++) begin : gen_assert_reader
    FastRecoveryPulse_A: assert property (@(posedge clk_i) disable iff (!rst_ni)
      !(fr_q[r] && ta_rise_q[r]));
  end

endmodule
