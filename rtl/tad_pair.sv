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
  input  logic                   scan_en_i,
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
  localparam int unsigned EntryIdxW  = $clog2(NumEntries);

  // An edge seen in cycle n lies at N(n) + D + TaOffset for TA, and DoOffset positions lower for DO
  localparam int unsigned     TaOffset = PartLat - TaEvtLat - 1;
  localparam logic [PosW-1:0] DoOffset = PosW'(DoEvtLat - TaEvtLat);

  // ----------------------------------------------------------------------------------------------
  // Event capture and edges
  // ----------------------------------------------------------------------------------------------

  // The TA and DO positions of an edge in this cycle, N + D + TaOffset and DoOffset lower, are
  // formed one cycle ahead from N - 1, so that the guard and tolerance take one short adder each
  logic [1:0][PosW-1:0] base_ta_q;
  logic [1:0][PosW-1:0] base_do_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      base_ta_q <= '0;
      base_do_q <= '0;
    end else begin
      for (int r = 0; r < 2; r++) begin
        logic [PosW-1:0] ahead;
        ahead        = pos_i + PosW'(delay_i[r]) + PosW'(TaOffset + 1);
        base_ta_q[r] <= ahead;
        base_do_q[r] <= ahead - DoOffset;
      end
    end
  end

  logic [PosW-1:0] guard_pos;
  logic [PosW-1:0] tol_pos;

  assign guard_pos = PosW'(guard_i);
  assign tol_pos   = PosW'(tol_i);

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
  logic [1:0][PosW-1:0] end_ta_q;
  logic [1:0][PosW-1:0] end_do_q;
  logic [1:0][PosW-1:0] pair_ref_q;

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
      end_ta_q   <= '0;
      end_do_q   <= '0;
      pair_ref_q <= '0;
    end else begin
      evt_q   <= evt_i;
      evt_p_q <= evt_q;
      for (int r = 0; r < 2; r++) begin
        ta_rise_q[r]  <= evt_q[r].ta & ~evt_p_q[r].ta;
        do_rise_q[r]  <= evt_q[r].dro & ~evt_p_q[r].dro;
        ta_fall_q[r]  <= ~evt_q[r].ta & evt_p_q[r].ta;
        do_fall_q[r]  <= ~evt_q[r].dro & evt_p_q[r].dro;
        pos_ta_q[r]   <= base_ta_q[r];
        pos_do_q[r]   <= base_do_q[r];
        start_ta_q[r] <= base_ta_q[r] - guard_pos;
        start_do_q[r] <= base_do_q[r] - guard_pos;
        end_ta_q[r]   <= base_ta_q[r] + guard_pos;
        end_do_q[r]   <= base_do_q[r] + guard_pos;
        pair_ref_q[r] <= base_ta_q[r] + tol_pos;
      end
      fr_q <= ta_rise_q;
    end
  end

  assign fr_o = fr_q;

  // ----------------------------------------------------------------------------------------------
  // Position comparison
  // ----------------------------------------------------------------------------------------------

  // a lies before b: the signed difference a - b is negative. Its sign is the sign bits' exclusive
  // or with the borrow of the lower bits, which a tree of (less, equal) pairs gives in log depth.
  function automatic logic precedes(logic [PosW-1:0] a, logic [PosW-1:0] b);
    logic [PosW-2:0] less;
    logic [PosW-2:0] equal;
    less  = ~a[PosW-2:0] & b[PosW-2:0];
    equal = ~(a[PosW-2:0] ^ b[PosW-2:0]);
    for (int step = 1; step < PosW - 1; step = step * 2) begin
      for (int i = 0; i + step < PosW - 1; i = i + 2 * step) begin
        less[i]  = less[i + step] | (equal[i + step] & less[i]);
        equal[i] = equal[i + step] & equal[i];
      end
    end
    return a[PosW-1] ^ b[PosW-1] ^ less[0];
  endfunction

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
  } entry_t;

  entry_t [NumEntries-1:0] entry_q;
  entry_t [NumEntries-1:0] entry_d;

  // Positions, each group behind its own clock gate
  logic [NumEntries-1:0][PosW-1:0] onset_q;
  logic [NumEntries-1:0][PosW-1:0] start_q;
  logic [NumEntries-1:0][PosW-1:0] stop_q;

  logic [NumEntries-1:0] valid;
  logic [NumEntries-1:0] log_pop;

  always_comb begin
    for (int i = 0; i < NumEntries; i++) begin
      valid[i] = entry_q[i].valid;
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Pairing
  // ----------------------------------------------------------------------------------------------

  // |p - onset| <= T is tested as u = p - onset + T in [0, 2T]. pair_ref_q holds p + T of the TA
  // position, and the DO position lies four lower, so one difference per entry serves both types.
  // Every u of interest is below 1024: the first stage forms the low ten bits and whether the high
  // bits are zero, the second stage compares them with 2T.
  localparam int unsigned LowW = 10;

  typedef struct packed {
    logic            high_zero;
    logic            high_ones;
    logic [LowW-1:0] low;
  } span_t;

  // Low bits of a - b, and whether the high bits of a - b are all zeros or all ones
  function automatic span_t span_diff(logic [PosW-1:0] a, logic [PosW-1:0] b);
    logic [LowW:0]        low;
    logic                 borrow;
    logic [PosW-LowW-1:0] high_minus;
    span_t                span;
    low            = {1'b0, a[LowW-1:0]} - {1'b0, b[LowW-1:0]};
    borrow         = low[LowW];
    high_minus     = a[PosW-1:LowW] - (PosW-LowW)'(1);
    span.low       = low[LowW-1:0];
    span.high_zero = borrow ? (b[PosW-1:LowW] == high_minus) : (b[PosW-1:LowW] == a[PosW-1:LowW]);
    span.high_ones = borrow ? (b[PosW-1:LowW] == a[PosW-1:LowW]) :
                              (b[PosW-1:LowW] == a[PosW-1:LowW] + (PosW-LowW)'(1));
    return span;
  endfunction

  logic [LowW-1:0] span_ta;
  logic [LowW-1:0] span_do;

  assign span_ta = {1'b0, tol_i, 1'b0};
  assign span_do = span_ta + LowW'(DoOffset);

  function automatic logic in_span(logic [LowW-1:0] low, logic [LowW-1:0] least,
                                   logic [LowW-1:0] most);
    return (low >= least) && (low <= most);
  endfunction

  // Onsets of one reader against the stored onsets of the other, and onsets of both readers in the
  // same cycle. An entry that leaves the queue meanwhile drops out of the comparison.
  span_t [NumEntries-1:0] entry_span;
  span_t [NumEntries-1:0] entry_span_q;
  logic  [NumEntries-1:0] entry_live_q;
  span_t                  cross_span_q;

  always_comb begin
    for (int i = 0; i < NumEntries; i++) begin
      entry_span[i] = span_diff(pair_ref_q[1 - i / Queue], onset_q[i]);
    end
  end

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      entry_span_q <= '0;
      entry_live_q <= '0;
      cross_span_q <= '0;
    end else begin
      entry_span_q <= entry_span;
      entry_live_q <= valid & ~log_pop;
      cross_span_q <= span_diff(pair_ref_q[0], pos_ta_q[1]);
    end
  end

  logic [NumEntries-1:0] hit_ta;
  logic [NumEntries-1:0] hit_do;

  always_comb begin
    for (int i = 0; i < NumEntries; i++) begin
      logic live;
      live      = entry_live_q[i] & valid[i] & ~log_pop[i] & entry_span_q[i].high_zero;
      hit_ta[i] = live & in_span(entry_span_q[i].low, '0, span_ta);
      hit_do[i] = live & in_span(entry_span_q[i].low, LowW'(DoOffset), span_do);
    end
  end

  // TA and DO onsets of one reader are DoOffset apart, so TA-TA and DO-DO share one test. For a TA
  // onset of reader 0 against a DO onset of reader 1, u + 4 lies in [0, 2T].
  logic [LowW:0] cross_plus_low;
  logic          cross_plus_zero;
  logic          cross_same;
  logic          cross_plus;
  logic          cross_minus;

  assign cross_plus_low  = {1'b0, cross_span_q.low} + (LowW+1)'(DoOffset);
  assign cross_plus_zero = cross_plus_low[LowW] ? cross_span_q.high_ones : cross_span_q.high_zero;
  assign cross_same      = cross_span_q.high_zero & in_span(cross_span_q.low, '0, span_ta);
  assign cross_plus      = cross_plus_zero & in_span(cross_plus_low[LowW-1:0], '0, span_ta);
  assign cross_minus     = cross_span_q.high_zero &
                           in_span(cross_span_q.low, LowW'(DoOffset), span_do);

  // Onsets and allocations wait for their comparison in a second stage
  logic [1:0]            ta_rise_p_q;
  logic [1:0]            do_rise_p_q;
  logic [NumEntries-1:0] alloc_ta_p_q;
  logic [NumEntries-1:0] alloc_do_p_q;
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
      ta_rise_p_q   <= '0;
      do_rise_p_q   <= '0;
      alloc_ta_p_q  <= '0;
      alloc_do_p_q  <= '0;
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
      ta_rise_p_q   <= ta_rise_q;
      do_rise_p_q   <= do_rise_q;
      alloc_ta_p_q  <= alloc_ta;
      alloc_do_p_q  <= alloc_do;
      hit_ta_q      <= hit_ta;
      hit_do_q      <= hit_do;
      alloc_ta_q    <= alloc_ta_p_q;
      alloc_do_q    <= alloc_do_p_q;
      pair_ta_q     <= ta_rise_p_q;
      pair_do_q     <= do_rise_p_q;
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

  // ta_slot and do_slot are the entries that take this cycle's onsets, allocated or merged
  logic [NumEntries-1:0] merge_tgt;
  logic [1:0]            do_forced;
  logic [1:0]            merge;
  logic [1:0]            alloc_any;
  logic [1:0][PosW-1:0]  alloc_start;
  logic [1:0][IdxW-1:0]  ta_slot;
  logic [1:0][IdxW-1:0]  do_slot;

  always_comb begin
    alloc_ta    = '0;
    alloc_do    = '0;
    merge_tgt   = '0;
    do_forced   = '0;
    merge       = '0;
    alloc_any   = '0;
    alloc_start = '0;
    newest_d    = newest_q;
    ta_slot     = newest_q;
    do_slot     = newest_q;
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
          alloc_start[r]                  = start_ta_q[r];
          do_slot[r]                      = first;
          ta_slot[r]                      = second;
        end else if (has_first) begin
          alloc_do[r*Queue + 32'(first)] = 1'b1;
          do_forced[r]                   = 1'b1;
          newest_d[r]                    = first;
          alloc_any[r]                   = 1'b1;
          alloc_start[r]                 = start_do_q[r];
          do_slot[r]                     = first;
          ta_slot[r]                     = first;
        end else begin
          merge[r] = 1'b1;
        end
      end else if (ta_rise_q[r]) begin
        if (has_first) begin
          alloc_ta[r*Queue + 32'(first)] = 1'b1;
          newest_d[r]                    = first;
          alloc_any[r]                   = 1'b1;
          alloc_start[r]                 = start_ta_q[r];
          ta_slot[r]                     = first;
        end else begin
          merge[r] = 1'b1;
        end
      end else if (do_rise_q[r]) begin
        if (has_first) begin
          alloc_do[r*Queue + 32'(first)] = 1'b1;
          newest_d[r]                    = first;
          alloc_any[r]                   = 1'b1;
          alloc_start[r]                 = start_do_q[r];
          do_slot[r]                     = first;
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
  logic [1:0][PosW-1:0] merge_start;
  logic [1:0]           merge_earlier;
  logic [1:0]           newest_started;

  always_comb begin
    newest_start_d = newest_start_q;
    for (int r = 0; r < 2; r++) begin
      merge_start[r]    = do_rise_q[r] ? start_do_q[r] : start_ta_q[r];
      merge_earlier[r]  = precedes(merge_start[r], newest_start_q[r]);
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
  // Event ownership and severity
  // ----------------------------------------------------------------------------------------------

  // Each reader has at most one TA and one DO event open, and each belongs to one entry: the one
  // allocated for it or the one that it was merged into. Only that entry follows its severity.
  logic [1:0][IdxW-1:0] owner_ta_q;
  logic [1:0][IdxW-1:0] owner_do_q;
  logic [1:0][7:0]      sev_cnt_ta_q;
  logic [1:0][7:0]      sev_cnt_do_q;
  logic [1:0]           track_ta;
  logic [1:0]           track_do;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      track_ta[r] = (sev_cnt_ta_q[r] != '0) & evt_p_q[r].ta;
      track_do[r] = (sev_cnt_do_q[r] != '0) & evt_p_q[r].dro;
    end
  end

  // Severity until P cycles after the onset or the end of the event
  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      owner_ta_q   <= '0;
      owner_do_q   <= '0;
      sev_cnt_ta_q <= '0;
      sev_cnt_do_q <= '0;
    end else begin
      for (int r = 0; r < 2; r++) begin
        if (ta_rise_q[r]) begin
          owner_ta_q[r] <= ta_slot[r];
        end
        if (do_rise_q[r]) begin
          owner_do_q[r] <= do_slot[r];
        end
        if (|alloc_ta[r*Queue +: Queue]) begin
          sev_cnt_ta_q[r] <= sev_win_i;
        end else if (track_ta[r]) begin
          sev_cnt_ta_q[r] <= sev_cnt_ta_q[r] - 8'd1;
        end else begin
          sev_cnt_ta_q[r] <= '0;
        end
        if (|alloc_do[r*Queue +: Queue]) begin
          sev_cnt_do_q[r] <= sev_win_i;
        end else if (track_do[r]) begin
          sev_cnt_do_q[r] <= sev_cnt_do_q[r] - 8'd1;
        end else begin
          sev_cnt_do_q[r] <= '0;
        end
      end
    end
  end

  // An entry that is not forced ends with its own event. A forced entry that is open takes every
  // end of its reader that does not lie before its stop. When TA and DO end together, the TA end
  // lies four positions later and is the one that counts.
  logic [1:0][PosW-1:0] fall_end;
  logic [1:0]           any_fall;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      fall_end[r] = ta_fall_q[r] ? end_ta_q[r] : end_do_q[r];
      any_fall[r] = ta_fall_q[r] | do_fall_q[r];
    end
  end

  logic [NumEntries-1:0] take_end;
  logic [NumEntries-1:0] sev_follow;

  always_comb begin
    for (int i = 0; i < NumEntries; i++) begin
      int unsigned r;
      logic        own_ta;
      logic        own_do;
      logic        own_end;
      logic        forced_end;
      r             = i / Queue;
      own_ta        = owner_ta_q[r] == IdxW'(i % Queue);
      own_do        = owner_do_q[r] == IdxW'(i % Queue);
      own_end       = entry_q[i].evt_type ? do_fall_q[r] : ta_fall_q[r];
      forced_end    = any_fall[r] & ~precedes(fall_end[r], stop_q[i]);
      take_end[i]   = entry_q[i].valid & entry_q[i].open &
                      (entry_q[i].forced ? forced_end : own_end);
      sev_follow[i] = entry_q[i].evt_type ? (track_do[r] & own_do) : (track_ta[r] & own_ta);
    end
  end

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
      start_diff = lookup_pos_i - start_q[i];
      stop_diff  = lookup_pos_i - stop_q[i];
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
  logic [NumEntries-1:0] log_hold;
  logic [NumEntries-1:0] log_cand;
  logic [EntryIdxW-1:0]  log_idx;
  logic                  log_ready;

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
        log_idx = EntryIdxW'(i);
      end
    end
  end

  // Each actuator owns every other log cycle
  assign log_ready = pos_i[0] == Actuator[0];

  always_comb begin
    for (int i = 0; i < NumEntries; i++) begin
      log_pop[i] = log_ready & log_cand[i] & (log_idx == EntryIdxW'(i));
    end
  end

  // The retired entry is held for one cycle, and its length is formed on the way to the log
  logic            log_pop_q;
  logic            log_reader_q;
  entry_t          log_flags_q;
  logic [PosW-1:0] log_start_q;
  logic [PosW-1:0] log_stop_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      log_pop_q    <= 1'b0;
      log_reader_q <= 1'b0;
      log_flags_q  <= '0;
      log_start_q  <= '0;
      log_stop_q   <= '0;
    end else begin
      log_pop_q    <= |log_pop;
      log_reader_q <= log_idx[IdxW];
      log_flags_q  <= entry_q[log_idx];
      log_start_q  <= start_q[log_idx];
      log_stop_q   <= stop_q[log_idx];
    end
  end

  log_entry_t log_entry_q;
  logic       log_valid_q;

  always_ff @(posedge clk_i) begin
    if (!rst_ni) begin
      log_valid_q <= 1'b0;
      log_entry_q <= '0;
    end else begin
      log_valid_q          <= log_pop_q;
      log_entry_q.reader   <= {Actuator[0], log_reader_q};
      log_entry_q.evt_type <= log_flags_q.evt_type;
      log_entry_q.erase    <= log_flags_q.paired | log_flags_q.forced;
      log_entry_q.sev      <= log_flags_q.sev;
      log_entry_q.start    <= log_start_q;
      log_entry_q.length   <= log_stop_q - log_start_q;
    end
  end

  assign log_valid_o = log_valid_q;
  assign log_entry_o = log_entry_q;

  // ----------------------------------------------------------------------------------------------
  // Entry update
  // ----------------------------------------------------------------------------------------------

  always_comb begin
    entry_d = entry_q;
    for (int i = 0; i < NumEntries; i++) begin
      int unsigned r;
      r = i / Queue;

      if (entry_q[i].valid) begin
        // Pairing, decided in the previous cycle
        if (paired_set[i]) begin
          entry_d[i].paired = 1'b1;
        end

        if (sev_follow[i]) begin
          entry_d[i].sev = entry_q[i].evt_type ? evt_p_q[r].do_sev : evt_p_q[r].ta_sev;
        end

        // Own end, or for a forced erase the end of the last active event
        if (!entry_q[i].forced && take_end[i]) begin
          entry_d[i].open = 1'b0;
        end
        if (entry_q[i].forced && !evt_p_q[r].ta && !evt_p_q[r].dro) begin
          entry_d[i].open = 1'b0;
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

  // Onset at allocation; start at allocation or when a merge moves it; stop at allocation and at
  // an end that the entry takes
  for (genvar i = 0; i < NumEntries; i++) begin : gen_pos
    localparam int unsigned R = i / Queue;

    logic            alloc;
    logic            start_move;
    logic            start_sel_do;
    logic [PosW-1:0] start_d;
    logic [PosW-1:0] end_d;
    logic [PosW-1:0] stop_d;
    logic            clk_onset;
    logic            clk_start;
    logic            clk_stop;

    assign alloc        = alloc_ta[i] | alloc_do[i];
    assign start_move   = merge_tgt[i] & entry_q[i].valid & ~newest_started[R] & merge_earlier[R];
    assign start_sel_do = alloc_do[i] | (~alloc_ta[i] & do_rise_q[R]);
    assign start_d      = start_sel_do ? start_do_q[R] : start_ta_q[R];
    assign end_d        = entry_q[i].forced ? fall_end[R] :
                          (entry_q[i].evt_type ? end_do_q[R] : end_ta_q[R]);
    assign stop_d       = alloc ? start_d : end_d;

    prim_clock_gating u_cg_onset (
      .clk_i     (clk_i),
      .en_i      (alloc | ~rst_ni),
      .test_en_i (scan_en_i),
      .clk_o     (clk_onset)
    );

    prim_clock_gating u_cg_start (
      .clk_i     (clk_i),
      .en_i      (alloc | start_move | ~rst_ni),
      .test_en_i (scan_en_i),
      .clk_o     (clk_start)
    );

    prim_clock_gating u_cg_stop (
      .clk_i     (clk_i),
      .en_i      (alloc | take_end[i] | ~rst_ni),
      .test_en_i (scan_en_i),
      .clk_o     (clk_stop)
    );

    always_ff @(posedge clk_onset) begin
      if (!rst_ni) begin
        onset_q[i] <= '0;
      end else begin
        onset_q[i] <= alloc_do[i] ? pos_do_q[R] : pos_ta_q[R];
      end
    end

    always_ff @(posedge clk_start) begin
      if (!rst_ni) begin
        start_q[i] <= '0;
      end else begin
        start_q[i] <= start_d;
      end
    end

    always_ff @(posedge clk_stop) begin
      if (!rst_ni) begin
        stop_q[i] <= '0;
      end else begin
        stop_q[i] <= stop_d;
      end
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
  // then needs no comparator in the lookup path. The selection takes its scales from
  // ordered_scale_q, the values that the order was computed from, so that in the cycle after a
  // refresh changes an entry's scale the order and the scales still agree.
  logic [NumEntries-1:0][Queue-1:0] scale_le;
  logic [NumEntries-1:0][Queue-1:0] scale_le_q;
  logic [NumEntries-1:0][7:0]       ordered_scale_q;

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
      scale_le_q      <= '0;
      ordered_scale_q <= '0;
    end else begin
      scale_le_q      <= scale_le;
      ordered_scale_q <= entry_scale_q;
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
        reader_scale[r] = reader_scale[r] | ({8{smallest}} & ordered_scale_q[i]);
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

`ifndef SYNTHESIS
  // From a random start, and after a scan shift, which loads the gated registers while their
  // ungated copies hold, the registers need not agree until reset has acted. Assertions judge
  // nothing from power-up or from the rise of scan_en_i until rst_ni has been low at an edge with
  // scan_en_i low (simulation only).
  logic asserts_on_q = 1'b0;

  always_ff @(posedge clk_i) begin
    if (scan_en_i) begin
      asserts_on_q <= 1'b0;
    end else if (!rst_ni) begin
      asserts_on_q <= 1'b1;
    end
  end

  function automatic int unsigned distance(logic [PosW-1:0] a, logic [PosW-1:0] b);
    logic signed [PosW-1:0] diff;
    diff = $signed(a - b);
    return (diff < 0) ? 32'(-diff) : 32'(diff);
  endfunction

  for (genvar i = 0; i < NumEntries; i++) begin : gen_assert
    localparam int unsigned Other = 1 - i / Queue;

    // DR-01: an entry is paired only by an onset of the other reader within T. The split
    // difference of the first stage agrees with the distance of the positions.
    PairSpanTa_A: assert property (@(posedge clk_i)
      disable iff (!rst_ni || scan_en_i || !asserts_on_q)
      !valid[i] ||
      ((entry_span[i].high_zero && in_span(entry_span[i].low, '0, span_ta)) ==
       (distance(pos_ta_q[Other], onset_q[i]) <= 32'(tol_i))));
    PairSpanDo_A: assert property (@(posedge clk_i)
      disable iff (!rst_ni || scan_en_i || !asserts_on_q)
      !valid[i] ||
      ((entry_span[i].high_zero && in_span(entry_span[i].low, LowW'(DoOffset), span_do)) ==
       (distance(pos_do_q[Other], onset_q[i]) <= 32'(tol_i))));

    AllocFree_A: assert property (@(posedge clk_i)
      disable iff (!rst_ni || scan_en_i || !asserts_on_q)
      !(alloc_ta[i] || alloc_do[i]) || !entry_q[i].valid);

    MergeFull_A: assert property (@(posedge clk_i)
      disable iff (!rst_ni || scan_en_i || !asserts_on_q)
      !merge_tgt[i] || (&valid[(i / Queue) * Queue +: Queue]));
  end

  for (genvar r = 0; r < 2; r++) begin : gen_assert_reader
    NewestStartCopy_A: assert property (@(posedge clk_i)
      disable iff (!rst_ni || scan_en_i || !asserts_on_q)
      !valid[r*Queue + 32'(newest_q[r])] ||
      newest_start_q[r] == start_q[r*Queue + 32'(newest_q[r])]);

    // An event's end reaches an entry that still holds it
    TaEndOwned_A: assert property (@(posedge clk_i)
      disable iff (!rst_ni || scan_en_i || !asserts_on_q)
      !ta_fall_q[r] || valid[r*Queue + 32'(owner_ta_q[r])]);
    DoEndOwned_A: assert property (@(posedge clk_i)
      disable iff (!rst_ni || scan_en_i || !asserts_on_q)
      !do_fall_q[r] || valid[r*Queue + 32'(owner_do_q[r])]);

    // fr_q follows ta_rise_q, and a flag cannot rise in two successive cycles
    FastRecoveryPulse_A: assert property (@(posedge clk_i)
      disable iff (!rst_ni || scan_en_i || !asserts_on_q)
      !(fr_q[r] && ta_rise_q[r]));
  end
`endif

endmodule
