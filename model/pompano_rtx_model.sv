// Pompano-RTX reference model

package pompano_rtx_model_pkg;

  import pompano_pkg::*;

  typedef enum int {
    SEND_LEARN,
    SEND_NEW,
    SEND_RETRANSMIT,
    SEND_FULL,
    SEND_STALE,
    SEND_OUT_OF_RANGE
  } send_kind_e;

  typedef enum int {
    ACK_TAKEN,
    ACK_DROPPED,
    ACK_EITHER
  } ack_kind_e;

  // Counter slots, in register order from ACK_COUNT
  localparam int CNT_ACK = 0;
  localparam int CNT_ACK_DROP = 1;
  localparam int CNT_SEND = 2;
  localparam int CNT_SEND_DROP = 3;
  localparam int CNT_LOSS = 4;

  // Acknowledgment of an entry relative to its timeout
  localparam int ACKED_NO = 0;
  localparam int ACKED_IN_TIME = 1;
  localparam int ACKED_LATE = 2;
  localparam int ACKED_AFTER_DUE = 3;

  // Wheel position of a ring entry
  localparam int LINK_NONE = 0;
  localparam int LINK_SET = 1;
  localparam int LINK_MAYBE = 2;

  localparam int NUM_PATHS = 8;
  localparam int SAMPLE_MAX = 16383;

  class pompano_rtx_model;

    // Configuration and time base
    int num_conn;
    real core_ns;
    int cycles_per_us;
    int initial_rto;
    real tick_ns;
    real crossing_ns;
    real backlog_ns;
    real ack_guard_ns;
    real sweep_from;
    real sweep_until;
    int errors;
    int max_messages;
    string name;

    // Connection state
    bit conn_valid[MAX_CONN];
    bit conn_tainted[MAX_CONN];
    int conn_next[MAX_CONN];
    int conn_una[MAX_CONN];
    bit [31:0] conn_acked[MAX_CONN];
    int rto_lo[MAX_CONN];
    int rto_hi[MAX_CONN];
    int rto_prev_lo[MAX_CONN];
    int rto_prev_hi[MAX_CONN];
    real rto_change_t[MAX_CONN];
    bit [7:0] rto_path_mask[MAX_CONN];
    bit [1:0] backoff_mask[MAX_CONN];
    real learn_t[MAX_CONN];
    real sample_t[MAX_CONN];
    int sample_lo[MAX_CONN];
    int sample_hi[MAX_CONN];
    int sample_path[MAX_CONN];

    // RTT pairs: bit 0 of pair_state means the pair may be empty, bit 1 that it may hold a value
    bit [1:0] pair_state[MAX_CONN][NUM_PATHS];
    real srtt_lo[MAX_CONN][NUM_PATHS];
    real srtt_hi[MAX_CONN][NUM_PATHS];
    real var_lo[MAX_CONN][NUM_PATHS];
    real var_hi[MAX_CONN][NUM_PATHS];
    int samples[MAX_CONN][NUM_PATHS];

    // Ring entries, by connection and ring slot
    bit e_used[MAX_CONN][WINDOW];
    int e_seq[MAX_CONN][WINDOW];
    int e_path[MAX_CONN][WINDOW];
    int e_retry[MAX_CONN][WINDOW];
    real e_send_t[MAX_CONN][WINDOW];
    real e_ts_lo[MAX_CONN][WINDOW];
    real e_ts_hi[MAX_CONN][WINDOW];
    real e_first_ts_lo[MAX_CONN][WINDOW];
    real e_first_ts_hi[MAX_CONN][WINDOW];
    int e_rto_min[MAX_CONN][WINDOW];
    int e_rto_max[MAX_CONN][WINDOW];
    int e_ack[MAX_CONN][WINDOW];
    int e_reports[MAX_CONN][WINDOW];
    int e_min_reports[MAX_CONN][WINDOW];
    int e_max_reports[MAX_CONN][WINDOW];
    bit e_untimed[MAX_CONN][WINDOW];
    real e_recover_until[MAX_CONN][WINDOW];
    real e_recover_start[MAX_CONN][WINDOW];
    bit e_repeat[MAX_CONN][WINDOW];
    real e_last_report_t[MAX_CONN][WINDOW];
    bit e_prev_open[MAX_CONN][WINDOW];
    int e_prev_path[MAX_CONN][WINDOW];
    int e_prev_retry[MAX_CONN][WINDOW];
    real e_prev_earliest[MAX_CONN][WINDOW];
    real e_prev_latest[MAX_CONN][WINDOW];
    real e_ack_t[MAX_CONN][WINDOW];
    bit e_ack_sure[MAX_CONN][WINDOW];
    bit e_order_free[MAX_CONN][WINDOW];
    bit e_sweep_once[MAX_CONN][WINDOW];

    // Wheel slot where each ring entry is linked, as the range of times at which the wheel pointer reaches it.
    // e_keep_hi is the latest such time for the slot that the current packet found its entry linked at when it
    // was sent, or negative if the entry was not linked.
    int lk_state[MAX_CONN][WINDOW];
    real lk_lo[MAX_CONN][WINDOW];
    real lk_hi[MAX_CONN][WINDOW];
    real e_keep_hi[MAX_CONN][WINDOW];

    // Counters as ranges
    longint cnt_lo[5];
    longint cnt_hi[5];

    // Port stall history, for the drain's catch-up allowance
    real stall_total;
    real stall_hist[$];
    real recent_accepts[$];
    real accept_log[$];
    real loss_grace_until;

    // Statistics
    int stat_reports;
    int stat_optional_reports;
    real stat_max_lateness_ns;

    function new(real core_period_ns, int conns);
      core_ns = core_period_ns;
      num_conn = conns;
      crossing_ns = 40.0 * core_period_ns;
      backlog_ns = 100.0 * core_period_ns;
      ack_guard_ns = 76.0 * core_period_ns;
      sweep_from = -1.0;
      sweep_until = -1.0;
      errors = 0;
      max_messages = 30;
      name = "model";
      stall_total = 0.0;
      loss_grace_until = -1.0;
      stat_reports = 0;
      stat_optional_reports = 0;
      stat_max_lateness_ns = 0.0;
      reset_state();
    endfunction

    // Report a mismatch
    function void fail(string msg);
      errors++;
      if (errors <= max_messages) begin
        $display("[%0t] MISMATCH %s", $time, msg);
      end
      if (errors == max_messages + 1) begin
        $display("[%0t] MISMATCH further mismatches are counted but not printed", $time);
      end
    endfunction

    function void reset_state();
      cycles_per_us = 900;
      initial_rto = 100;
      update_tick();
      for (int c = 0; c < MAX_CONN; c++) begin
        conn_valid[c] = 0;
        conn_tainted[c] = 0;
        conn_next[c] = 0;
        conn_una[c] = 0;
        conn_acked[c] = '0;
        rto_lo[c] = 0;
        rto_hi[c] = 0;
        rto_prev_lo[c] = 0;
        rto_prev_hi[c] = 0;
        rto_change_t[c] = -1.0e9;
        rto_path_mask[c] = '0;
        backoff_mask[c] = 2'b01;
        learn_t[c] = 0.0;
        sample_t[c] = -1.0e9;
        sample_lo[c] = 0;
        sample_hi[c] = 0;
        sample_path[c] = 0;
        for (int p = 0; p < NUM_PATHS; p++) begin
          pair_state[c][p] = 2'b01;
          srtt_lo[c][p] = 0.0;
          srtt_hi[c][p] = 0.0;
          var_lo[c][p] = 0.0;
          var_hi[c][p] = 0.0;
          samples[c][p] = 0;
        end
        for (int k = 0; k < WINDOW; k++) begin
          e_used[c][k] = 0;
          e_seq[c][k] = 0;
          e_path[c][k] = 0;
          e_retry[c][k] = 0;
          e_send_t[c][k] = 0.0;
          e_ts_lo[c][k] = 0.0;
          e_ts_hi[c][k] = 0.0;
          e_first_ts_lo[c][k] = 0.0;
          e_first_ts_hi[c][k] = 0.0;
          e_rto_min[c][k] = 0;
          e_rto_max[c][k] = 0;
          e_ack[c][k] = ACKED_NO;
          e_reports[c][k] = 0;
          e_min_reports[c][k] = 0;
          e_max_reports[c][k] = 0;
          e_untimed[c][k] = 0;
          e_recover_until[c][k] = 0.0;
          e_recover_start[c][k] = 0.0;
          e_repeat[c][k] = 0;
          e_last_report_t[c][k] = 0.0;
          e_prev_open[c][k] = 0;
          e_prev_path[c][k] = 0;
          e_prev_retry[c][k] = 0;
          e_prev_earliest[c][k] = 0.0;
          e_prev_latest[c][k] = 0.0;
          e_ack_t[c][k] = 0.0;
          e_ack_sure[c][k] = 0;
          e_order_free[c][k] = 0;
          e_sweep_once[c][k] = 0;
          lk_state[c][k] = LINK_NONE;
          lk_lo[c][k] = 0.0;
          lk_hi[c][k] = 0.0;
          e_keep_hi[c][k] = -1.0;
        end
      end
      for (int i = 0; i < 5; i++) begin
        cnt_lo[i] = 0;
        cnt_hi[i] = 0;
      end
      recent_accepts.delete();
    endfunction

    function void update_tick();
      tick_ns = real'(cycles_per_us) * core_ns / 16.0;
    endfunction

    function real slot_ns();
      return 16.0 * tick_ns;
    endfunction

    // Registers

    function void set_cycles_per_us(int value, real t);
      int untimed;
      untimed = 0;
      cycles_per_us = (value < 16) ? 16 : value;
      update_tick();

      // Untime entries across a rate change. They keep their fields but lose their timing checks.
      for (int c = 0; c < MAX_CONN; c++) begin
        if (conn_valid[c]) begin
          for (int k = 0; k < WINDOW; k++) begin
            if (e_used[c][k] && is_outstanding(c, e_seq[c][k]) && !e_untimed[c][k]) begin
              e_untimed[c][k] = 1;
              untimed++;
            end
            if (lk_state[c][k] != LINK_NONE) begin
              lk_state[c][k] = LINK_MAYBE;
              lk_lo[c][k] = t;
              lk_hi[c][k] = t + 256.0 * slot_ns();
            end
          end
        end
      end
      if (untimed > 0) begin
        $display("[%0t] note: %0d outstanding packets lose their timing checks at the rate change", $time, untimed);
      end
    endfunction

    function void set_initial_rto(int value);
      initial_rto = (value == 0) ? 1 : value;
    endfunction

    // Sequence arithmetic

    function int seq_add(int a, int b);
      return (a + b) & 16'hFFFF;
    endfunction

    function int seq_diff(int a, int b);
      return (a - b) & 16'hFFFF;
    endfunction

    function bit is_outstanding(int c, int s);
      return seq_diff(s, conn_una[c]) < seq_diff(conn_next[c], conn_una[c]);
    endfunction

    function bit is_live(int c, int s);
      return is_outstanding(c, s) && !conn_acked[c][s & 31];
    endfunction

    // Timeout of an entry in ticks
    function int deadline_ticks(int rto, int retry);
      longint backed;
      backed = longint'(rto) << retry;
      if (backed > RTO_MAX) begin
        backed = RTO_MAX;
      end
      return 16 * int'(backed);
    endfunction

    function real stall_at(real t);
      int idx;
      if (stall_hist.size() == 0) begin
        return 0.0;
      end
      idx = int'($floor(t / 64.0));
      if (idx < 0) begin
        idx = 0;
      end
      if (idx >= stall_hist.size()) begin
        return stall_total;
      end
      return stall_hist[idx];
    endfunction

    function real earliest(int c, int k);
      return e_ts_lo[c][k] + real'(deadline_ticks(e_rto_min[c][k], e_retry[c][k]) - 1) * tick_ns - core_ns;
    endfunction

    // Latest time at which the timeout of an entry can pass
    function real due_latest(int c, int k);
      return e_ts_hi[c][k] + real'(deadline_ticks(e_rto_max[c][k], e_retry[c][k]) + 1) * tick_ns;
    endfunction

    // Latest report, at the end of the slot of its own timeout or of the slot that its entry kept, whichever is
    // later, plus the drain's backlog, the crossing and twice the time the loss port stalled
    function real latest(int c, int k, real t);
      real bound;
      real kept;
      real recover;
      bound = e_ts_hi[c][k] + real'(deadline_ticks(e_rto_max[c][k], e_retry[c][k]) + 17) * tick_ns +
              crossing_ns + backlog_ns + 2.0 * (stall_at(t) - stall_at(earliest(c, k)));
      if (e_keep_hi[c][k] >= 0.0) begin
        kept = e_keep_hi[c][k] + slot_ns() + tick_ns + crossing_ns + backlog_ns +
               2.0 * (stall_at(t) - stall_at(e_keep_hi[c][k]));
        if (kept > bound) bound = kept;
      end
      if (e_recover_until[c][k] > 0.0) begin
        recover = e_recover_until[c][k] + 2.0 * (stall_at(t) - stall_at(e_recover_start[c][k]));
        if (recover > bound) bound = recover;
      end
      return bound;
    endfunction

    // Wheel position

    // Time after a slot start by which the drain has certainly taken the slot's entries
    function real visit_lag(real from, real t);
      return backlog_ns + crossing_ns + 2.0 * (stall_at(t) - stall_at(from));
    endfunction

    // Range of slot starts at which the current packet of an entry is linked when its send inserts it
    function void insert_range(int c, int k, output real lo, output real hi);
      real horizon_lo;
      real horizon_hi;
      lo = e_ts_lo[c][k] + real'(16 * e_rto_min[c][k] - 1) * tick_ns;
      hi = due_latest(c, k) + slot_ns();
      horizon_lo = e_ts_lo[c][k] + 254.0 * slot_ns();
      horizon_hi = e_ts_hi[c][k] + 256.0 * slot_ns();
      if (lo > horizon_lo) lo = horizon_lo;
      if (hi > horizon_hi) hi = horizon_hi;
      if (hi < lo) hi = lo;
    endfunction

    // Outcomes of a drain visit in the window v0..v1 with the entry's current word. The drain can unlink the entry
    // (drop or expiry) or link it again at the slot of its timeout, in the range r_lo..r_hi.
    function void visit_outcome(int c, int k, real v0, real v1, output bit unlink, output bit relink,
                                output real r_lo, output real r_hi);
      bit dead_possible;
      bit live_possible;
      real due_lo;
      real due_hi;
      r_lo = v0 + slot_ns();
      r_hi = v1 + 256.0 * slot_ns();
      if (!e_used[c][k]) begin
        unlink = 1;
        relink = 0;
        return;
      end
      if (e_untimed[c][k]) begin
        unlink = 1;
        relink = 1;
        return;
      end
      dead_possible = (e_ack[c][k] != ACKED_NO) && e_ack_t[c][k] < v1;
      live_possible = !((e_ack[c][k] != ACKED_NO) && e_ack_sure[c][k] && e_ack_t[c][k] + 12.0 * core_ns < v0);
      due_lo = earliest(c, k);
      due_hi = due_latest(c, k);
      unlink = dead_possible || (live_possible && due_lo <= v1);
      relink = live_possible && due_hi > v0;
      if (due_lo < v0 + 254.0 * slot_ns()) begin
        if (due_lo > r_lo) r_lo = due_lo;
      end else begin
        r_lo = v0 + 254.0 * slot_ns();
      end
      if (due_hi + slot_ns() < r_hi) r_hi = due_hi + slot_ns();
      if (r_hi < r_lo) r_hi = r_lo;
    endfunction

    // Apply every visit that has certainly happened by t
    function void settle(int c, int k, real t);
      bit unlink;
      bit relink;
      real r_lo;
      real r_hi;
      for (int guard = 0; guard < 4096 && lk_state[c][k] != LINK_NONE; guard++) begin
        if (t <= lk_hi[c][k] + visit_lag(lk_lo[c][k], t)) break;
        visit_outcome(c, k, lk_lo[c][k], lk_hi[c][k] + visit_lag(lk_lo[c][k], t), unlink, relink, r_lo, r_hi);
        if (!relink) begin
          lk_state[c][k] = LINK_NONE;
        end else begin
          if (unlink) lk_state[c][k] = LINK_MAYBE;
          lk_lo[c][k] = r_lo;
          lk_hi[c][k] = r_hi;
        end
      end
    endfunction

    // Link state after a send, from the state before it (old word still in place) and the new packet's insert slot
    function void link_on_send(int c, int k, real commit_hi, int state, real old_lo, real old_hi, bit relink,
                               real r_hi);
      real ins_lo;
      real ins_hi;
      insert_range(c, k, ins_lo, ins_hi);
      if (state == LINK_NONE) begin
        e_keep_hi[c][k] = -1.0;
        lk_state[c][k] = LINK_SET;
        lk_lo[c][k] = ins_lo;
        lk_hi[c][k] = ins_hi;
        return;
      end

      // Keep the slot while its visit is still ahead
      if (commit_hi < old_lo) begin
        e_keep_hi[c][k] = old_hi;
        lk_state[c][k] = LINK_SET;
        lk_lo[c][k] = old_lo;
        lk_hi[c][k] = old_hi;
        if (state == LINK_MAYBE) begin
          if (ins_lo < lk_lo[c][k]) lk_lo[c][k] = ins_lo;
          if (ins_hi > lk_hi[c][k]) lk_hi[c][k] = ins_hi;
        end
        return;
      end

      // Take the latest of the kept slot, the next slot (touched), the re-insert and a fresh insert when the visit
      // meets the commit
      e_keep_hi[c][k] = old_hi + slot_ns();
      if (relink && r_hi > e_keep_hi[c][k]) e_keep_hi[c][k] = r_hi;
      lk_state[c][k] = LINK_SET;
      lk_lo[c][k] = old_lo;
      lk_hi[c][k] = e_keep_hi[c][k];
      if (ins_hi > lk_hi[c][k]) lk_hi[c][k] = ins_hi;
    endfunction

    // Port stall accounting, called every tx cycle
    function void tx_cycle(bit loss_valid, bit loss_ready, real t, real tx_ns);
      int idx;
      idx = int'($floor(t / 64.0));
      while (stall_hist.size() <= idx) begin
        stall_hist.push_back(stall_total);
      end
      if (loss_valid && !loss_ready) begin
        stall_total += tx_ns;
      end
    endfunction

    // Connection rto changes

    function void begin_rto_change(int c, real t);
      if (t - rto_change_t[c] > 100.0 * core_ns) begin
        rto_prev_lo[c] = rto_lo[c];
        rto_prev_hi[c] = rto_hi[c];
      end else begin
        if (rto_lo[c] < rto_prev_lo[c]) rto_prev_lo[c] = rto_lo[c];
        if (rto_hi[c] > rto_prev_hi[c]) rto_prev_hi[c] = rto_hi[c];
      end
      rto_change_t[c] = t;
    endfunction

    function void end_rto_change(int c);
      if (rto_lo[c] > rto_hi[c]) begin
        fail($sformatf("model interval of conn %0d inverted: rto %0d..%0d", c, rto_lo[c], rto_hi[c]));
        rto_hi[c] = rto_lo[c];
      end
      for (int k = 0; k < WINDOW; k++) begin
        if (e_used[c][k] && is_outstanding(c, e_seq[c][k])) begin
          if (rto_lo[c] < e_rto_min[c][k]) e_rto_min[c][k] = rto_lo[c];
          if (rto_hi[c] > e_rto_max[c][k]) e_rto_max[c][k] = rto_hi[c];
        end
      end
    endfunction

    function int rto_now_lo(int c, real t);
      if (t - rto_change_t[c] <= 100.0 * core_ns && rto_prev_lo[c] < rto_lo[c]) begin
        return rto_prev_lo[c];
      end
      return rto_lo[c];
    endfunction

    function int rto_now_hi(int c, real t);
      if (t - rto_change_t[c] <= 100.0 * core_ns && rto_prev_hi[c] > rto_hi[c]) begin
        return rto_prev_hi[c];
      end
      return rto_hi[c];
    endfunction

    // Send events, at the cycle they are accepted at tx_send_ready

    function send_kind_e send(int c, int s, int path, real t);
      int k;
      int span;
      int offset;
      send_kind_e kind;
      real extra;
      int old_state;
      real old_lo;
      real old_hi;
      bit unlink;
      bit relink;
      real r_lo;
      real r_hi;

      while (recent_accepts.size() > 0 && recent_accepts[0] < t - 40.0 * core_ns) begin
        void'(recent_accepts.pop_front());
      end
      extra = 2.0 * real'(recent_accepts.size()) * core_ns;
      recent_accepts.push_back(t);
      while (accept_log.size() > 0 && accept_log[0] < t - 1000.0 * core_ns) begin
        void'(accept_log.pop_front());
      end
      accept_log.push_back(t);

      if (c >= num_conn) begin
        cnt_lo[CNT_SEND_DROP]++;
        cnt_hi[CNT_SEND_DROP]++;
        return SEND_OUT_OF_RANGE;
      end

      k = s & 31;
      if (conn_tainted[c]) begin
        cnt_hi[CNT_SEND]++;
        cnt_hi[CNT_SEND_DROP]++;
        return SEND_NEW;
      end
      if (!conn_valid[c]) begin
        conn_valid[c] = 1;
        conn_una[c] = s;
        conn_next[c] = seq_add(s, 1);
        conn_acked[c] = '0;
        rto_lo[c] = initial_rto;
        rto_hi[c] = initial_rto;
        rto_prev_lo[c] = initial_rto;
        rto_prev_hi[c] = initial_rto;
        rto_change_t[c] = -1.0e9;
        rto_path_mask[c] = 8'h01;
        backoff_mask[c] = 2'b10;
        learn_t[c] = t;
        for (int p = 0; p < NUM_PATHS; p++) begin
          pair_state[c][p] = 2'b01;
          samples[c][p] = 0;
        end
        for (int j = 0; j < WINDOW; j++) begin
          e_used[c][j] = 0;
          lk_state[c][j] = LINK_NONE;
        end
        kind = SEND_LEARN;
      end else begin
        span = seq_diff(conn_next[c], conn_una[c]);
        offset = seq_diff(s, conn_una[c]);
        if (s == conn_next[c]) begin
          kind = (span < WINDOW) ? SEND_NEW : SEND_FULL;
        end else if (offset < span) begin
          kind = SEND_RETRANSMIT;
        end else begin
          kind = SEND_STALE;
        end
      end

      if (kind == SEND_FULL || kind == SEND_STALE) begin
        cnt_lo[CNT_SEND_DROP]++;
        cnt_hi[CNT_SEND_DROP]++;
        return kind;
      end

      cnt_lo[CNT_SEND]++;
      cnt_hi[CNT_SEND]++;

      // Apply the visits of the entry with the old word in place
      settle(c, k, t);
      old_state = lk_state[c][k];
      old_lo = lk_lo[c][k];
      old_hi = lk_hi[c][k];
      unlink = 1;
      relink = 0;
      r_lo = 0.0;
      r_hi = 0.0;
      if (old_state != LINK_NONE) begin
        visit_outcome(c, k, old_lo, old_hi + visit_lag(old_lo, t), unlink, relink, r_lo, r_hi);
      end

      if (kind == SEND_RETRANSMIT) begin
        // A report of the previous copy is still possible if the drain expires that copy before this send commits
        e_prev_open[c][k] = 0;
        if (!e_untimed[c][k] && e_ack[c][k] != ACKED_IN_TIME && e_reports[c][k] < e_max_reports[c][k] &&
            (e_reports[c][k] > 0 || earliest(c, k) <= t + 100.0 * core_ns)) begin
          e_prev_open[c][k] = 1;
          e_prev_path[c][k] = e_path[c][k];
          e_prev_retry[c][k] = e_retry[c][k];
          e_prev_earliest[c][k] = (e_reports[c][k] > 0) ? t : earliest(c, k);
          e_prev_latest[c][k] = t + 30.0 * core_ns + extra + crossing_ns;
        end
        if (e_retry[c][k] == 0) begin
          e_first_ts_lo[c][k] = e_ts_lo[c][k];
          e_first_ts_hi[c][k] = e_ts_hi[c][k];
        end
        e_retry[c][k] = (e_retry[c][k] >= 7) ? 7 : e_retry[c][k] + 1;
      end else begin
        conn_next[c] = seq_add(s, 1);
        conn_acked[c][k] = 0;
        e_used[c][k] = 1;
        e_seq[c][k] = s;
        e_retry[c][k] = 0;
        e_ack[c][k] = ACKED_NO;
        e_ack_sure[c][k] = 0;
        e_prev_open[c][k] = 0;
        e_untimed[c][k] = 0;
      end

      e_path[c][k] = path;
      e_send_t[c][k] = t;
      e_ts_lo[c][k] = t + 4.0 * core_ns;
      e_ts_hi[c][k] = t + 30.0 * core_ns + extra;
      e_order_free[c][k] = 0;
      e_rto_min[c][k] = rto_now_lo(c, t);
      e_rto_max[c][k] = rto_now_hi(c, t);
      e_reports[c][k] = 0;
      e_recover_until[c][k] = 0.0;
      e_repeat[c][k] = 0;
      e_sweep_once[c][k] = 0;
      if (conn_acked[c][k]) begin
        e_min_reports[c][k] = 0;
        e_max_reports[c][k] = (e_ack[c][k] == ACKED_IN_TIME) ? 0 : 1;
      end else begin
        e_min_reports[c][k] = 1;
        e_max_reports[c][k] = 1;
      end
      link_on_send(c, k, e_ts_hi[c][k], old_state, old_lo, old_hi, relink, r_hi);
      return kind;
    endfunction

    // Acknowledgments, at the cycle they are presented; either = the order against a recent send is free

    function ack_kind_e ack(int c, int cum, bit [31:0] bitmap, int path, real t, bit either = 0);
      int span;
      int offset;
      int newest;
      int newest_offset;
      int s;
      int k;
      bit any;
      bit ambiguous_sample;

      if (c >= num_conn || !conn_valid[c]) begin
        cnt_lo[CNT_ACK_DROP]++;
        cnt_hi[CNT_ACK_DROP]++;
        return ACK_DROPPED;
      end
      if (conn_tainted[c] || either) begin
        cnt_hi[CNT_ACK]++;
        cnt_hi[CNT_ACK_DROP]++;
        if (conn_tainted[c]) begin
          return ACK_EITHER;
        end
      end
      span = seq_diff(conn_next[c], conn_una[c]);
      offset = seq_diff(cum, conn_una[c]);
      if (offset > span) begin
        if (!either) begin
          cnt_lo[CNT_ACK_DROP]++;
          cnt_hi[CNT_ACK_DROP]++;
        end
        return either ? ACK_EITHER : ACK_DROPPED;
      end
      if (!either) begin
        cnt_lo[CNT_ACK]++;
        cnt_hi[CNT_ACK]++;
      end

      // Collect the newly acknowledged packets
      any = 0;
      newest = 0;
      newest_offset = -1;
      for (int j = 0; j < offset; j++) begin
        s = seq_add(conn_una[c], j);
        if (!conn_acked[c][s & 31]) begin
          mark_acked(c, s, t, either);
          any = 1;
          if (j > newest_offset) begin
            newest_offset = j;
            newest = s;
          end
        end else if (!either) begin
          retire_acked(c, s, t);
        end
      end
      for (int i = 0; i < 32; i++) begin
        s = seq_add(cum, 1 + i);
        if (bitmap[i] && seq_diff(s, conn_una[c]) < span && !conn_acked[c][s & 31]) begin
          mark_acked(c, s, t, either);
          any = 1;
          if (seq_diff(s, conn_una[c]) > newest_offset) begin
            newest_offset = seq_diff(s, conn_una[c]);
            newest = s;
          end
        end
      end
      if (!either) begin
        conn_una[c] = cum;
        for (int j = 0; j < WINDOW; j++) begin
          if (e_used[c][j] && !is_outstanding(c, e_seq[c][j])) begin
            e_prev_open[c][j] = 0;
          end
        end
      end

      // RTT sample from the newest newly acknowledged packet, if it was sent once. Just after its first
      // retransmission the word may still hold the first send, which then gives a sample from that send's time.
      if (any) begin
        k = newest & 31;
        if (e_used[c][k] && e_seq[c][k] == newest && e_retry[c][k] == 0 && !e_untimed[c][k]) begin
          ambiguous_sample = either || (t < e_ts_hi[c][k] + 64.0 * core_ns);
          take_sample(c, path & 7, t, e_ts_lo[c][k], e_ts_hi[c][k], ambiguous_sample);
        end else if (e_used[c][k] && e_seq[c][k] == newest && e_retry[c][k] == 1 && !e_untimed[c][k] &&
                     t < e_ts_hi[c][k] + 64.0 * core_ns) begin
          take_sample(c, path & 7, t, e_first_ts_lo[c][k], e_first_ts_hi[c][k], 1);
        end
      end
      return either ? ACK_EITHER : ACK_TAKEN;
    endfunction

    // A retransmission may be judged after the acknowledgment that acks or retires it, and then it is stale. Count
    // that once for each send.
    function void stale_possible(int c, int k);
      if (!e_order_free[c][k]) begin
        cnt_lo[CNT_SEND]--;
        cnt_hi[CNT_SEND_DROP]++;
        e_order_free[c][k] = 1;
      end
    endfunction

    // Retire a selectively acknowledged packet; the order is free close to a retransmission of it
    function void retire_acked(int c, int s, real t);
      int k;
      k = s & 31;
      if (e_used[c][k] && e_seq[c][k] == s && e_retry[c][k] > 0 && t <= e_ts_hi[c][k] + 16.0 * core_ns) begin
        stale_possible(c, k);
      end
    endfunction

    function void mark_acked(int c, int s, real t, bit either);
      int k;
      k = s & 31;
      if (!either) begin
        conn_acked[c][k] = 1;
      end
      if (!e_used[c][k] || e_seq[c][k] != s) begin
        return;
      end
      if (e_ack[c][k] == ACKED_NO || (!either && !e_ack_sure[c][k])) begin
        e_ack_t[c][k] = t;
      end

      // A retransmission judged after this acknowledgment is stale, and the order is free this close to its send
      if (!either && e_ack[c][k] == ACKED_NO && e_retry[c][k] > 0 && t <= e_ts_hi[c][k] + 16.0 * core_ns) begin
        stale_possible(c, k);
      end
      if (!either) begin
        e_ack_sure[c][k] = 1;
      end
      if (e_untimed[c][k]) begin
        e_ack[c][k] = ACKED_LATE;
        e_min_reports[c][k] = 0;
        return;
      end
      if (!either && e_reports[c][k] == 0 && t + ack_guard_ns < earliest(c, k)) begin
        e_ack[c][k] = ACKED_IN_TIME;
        e_min_reports[c][k] = 0;
        e_max_reports[c][k] = 0;
      end else if (t > latest(c, k, t)) begin
        e_ack[c][k] = ACKED_AFTER_DUE;
      end else begin
        e_ack[c][k] = ACKED_LATE;
        if (e_min_reports[c][k] > e_reports[c][k]) begin
          e_min_reports[c][k] = e_reports[c][k];
        end
      end
    endfunction

    // RTT estimator of one pair and the connection's rto, as intervals in ticks

    function void take_sample(int c, int p, real t, real ts_lo, real ts_hi, bit ambiguous);
      real r_lo;
      real r_hi;
      real new_s_lo;
      real new_s_hi;
      real new_v_lo;
      real new_v_hi;
      real err_lo;
      real err_hi;
      real abs_lo;
      real abs_hi;
      real s_lo;
      real s_hi;
      real v_lo;
      real v_hi;
      bit first_set;
      int a;
      int b;

      r_lo = $floor(((t + core_ns) - ts_hi) / tick_ns) - 1.0;
      r_hi = $ceil(((t + 12.0 * core_ns) - ts_lo) / tick_ns) + 1.0;
      if (r_lo < 1.0) r_lo = 1.0;
      if (r_hi < 1.0) r_hi = 1.0;
      if (r_lo > SAMPLE_MAX) r_lo = SAMPLE_MAX;
      if (r_hi > SAMPLE_MAX) r_hi = SAMPLE_MAX;

      first_set = 0;
      new_s_lo = 0.0;
      new_s_hi = 0.0;
      new_v_lo = 0.0;
      new_v_hi = 0.0;
      if (pair_state[c][p][0]) begin
        new_s_lo = r_lo;
        new_s_hi = r_hi;
        new_v_lo = r_lo / 2.0 - 0.25;
        new_v_hi = r_hi / 2.0 + 0.25;
        first_set = 1;
      end
      if (pair_state[c][p][1]) begin
        s_lo = srtt_lo[c][p];
        s_hi = srtt_hi[c][p];
        v_lo = var_lo[c][p];
        v_hi = var_hi[c][p];
        err_lo = r_lo - s_hi;
        err_hi = r_hi - s_lo;
        if (err_lo > 0.0) begin
          abs_lo = err_lo;
        end else if (err_hi < 0.0) begin
          abs_lo = -err_hi;
        end else begin
          abs_lo = 0.0;
        end
        abs_hi = (-err_lo > err_hi) ? -err_lo : err_hi;
        s_lo = s_lo * 7.0 / 8.0 + r_lo / 8.0 - 0.2;
        s_hi = s_hi * 7.0 / 8.0 + r_hi / 8.0 + 0.2;
        v_lo = v_lo + (abs_lo - v_lo) / 4.0 - 0.6;
        v_hi = v_hi + (abs_hi - v_hi) / 4.0 + 0.6;
        if (v_lo < 0.0) v_lo = 0.0;
        if (v_hi > 8191.75) v_hi = 8191.75;
        if (!first_set) begin
          new_s_lo = s_lo;
          new_s_hi = s_hi;
          new_v_lo = v_lo;
          new_v_hi = v_hi;
        end else begin
          if (s_lo < new_s_lo) new_s_lo = s_lo;
          if (s_hi > new_s_hi) new_s_hi = s_hi;
          if (v_lo < new_v_lo) new_v_lo = v_lo;
          if (v_hi > new_v_hi) new_v_hi = v_hi;
        end
      end

      a = rto_slots(new_s_lo + 4.0 * new_v_lo - 1.0);
      b = rto_slots(new_s_hi + 4.0 * new_v_hi + 1.0);

      if (ambiguous) begin
        if (pair_state[c][p][1]) begin
          if (srtt_lo[c][p] < new_s_lo) new_s_lo = srtt_lo[c][p];
          if (srtt_hi[c][p] > new_s_hi) new_s_hi = srtt_hi[c][p];
          if (var_lo[c][p] < new_v_lo) new_v_lo = var_lo[c][p];
          if (var_hi[c][p] > new_v_hi) new_v_hi = var_hi[c][p];
        end
        pair_state[c][p] = pair_state[c][p] | 2'b10;
      end else begin
        pair_state[c][p] = 2'b10;
      end
      srtt_lo[c][p] = new_s_lo;
      srtt_hi[c][p] = new_s_hi;
      var_lo[c][p] = new_v_lo;
      var_hi[c][p] = new_v_hi;
      samples[c][p]++;
      update_rto(c, p, a, b, t, ambiguous);
    endfunction

    function int rto_slots(real ticks);
      int slots;
      slots = int'($ceil(ticks / 16.0));
      if (slots < 1) slots = 1;
      if (slots > RTO_MAX) slots = RTO_MAX;
      return slots;
    endfunction

    function void update_rto(int c, int p, int a, int b, real t, bit ambiguous);
      bit replace_possible;
      bit keep_possible;
      sample_t[c] = t;
      sample_lo[c] = a;
      sample_hi[c] = b;
      sample_path[c] = p;
      replace_possible = (b >= rto_lo[c]) || rto_path_mask[c][p] || backoff_mask[c][1];
      keep_possible = ambiguous ||
                      ((a < rto_hi[c]) && ((rto_path_mask[c] & ~(8'h01 << p)) != 0) && backoff_mask[c][0]);
      if (!replace_possible) begin
        return;
      end
      begin_rto_change(c, t);
      if (keep_possible) begin
        if (a < rto_lo[c]) rto_lo[c] = a;
        if (b > rto_hi[c]) rto_hi[c] = b;
        rto_path_mask[c] = rto_path_mask[c] | (8'h01 << p);
        backoff_mask[c] = backoff_mask[c] | 2'b01;
      end else begin
        rto_lo[c] = a;
        rto_hi[c] = b;
        rto_path_mask[c] = 8'h01 << p;
        backoff_mask[c] = 2'b01;
      end
      end_rto_change(c);
    endfunction

    // The drain doubled rto when it issued the request, which can be before an RTT sample that the bench presented
    // earlier than it saw the request. In that order the sample replaces the doubled rto, so keep both outcomes.
    function void double_rto(int c, real t);
      bit reordered;
      reordered = (t - sample_t[c]) < 60.0 * core_ns + (stall_total - stall_at(t - 5000.0));
      begin_rto_change(c, t);
      rto_lo[c] = (2 * rto_lo[c] > RTO_MAX) ? RTO_MAX : 2 * rto_lo[c];
      rto_hi[c] = (2 * rto_hi[c] > RTO_MAX) ? RTO_MAX : 2 * rto_hi[c];
      backoff_mask[c] = 2'b10;
      if (reordered) begin
        if (sample_lo[c] < rto_lo[c]) rto_lo[c] = sample_lo[c];
        if (sample_hi[c] > rto_hi[c]) rto_hi[c] = sample_hi[c];
        rto_path_mask[c] = rto_path_mask[c] | (8'h01 << sample_path[c]);
        backoff_mask[c] = 2'b11;
      end
      end_rto_change(c);
    endfunction

    // Loss requests, at the cycle they are taken

    function void loss(int c, int s, int path, int retry, real t);
      int k;
      real lo;
      real hi;
      string id;

      // Requests still taken just after a core reset was asserted were counted before the counters cleared
      if (t <= loss_grace_until) begin
        return;
      end
      cnt_lo[CNT_LOSS]++;
      cnt_hi[CNT_LOSS]++;
      id = $sformatf("loss conn %0d seq %0d path %0d retry %0d", c, s, path, retry);
      if (c >= num_conn || !conn_valid[c]) begin
        fail($sformatf("%s: connection not learned", id));
        return;
      end
      k = s & 31;
      if (conn_tainted[c]) begin
        stat_optional_reports++;
        double_rto(c, t);
        return;
      end
      if (!e_used[c][k] || e_seq[c][k] != s) begin
        fail($sformatf("%s: sequence was never sent or its ring slot was reused", id));
        double_rto(c, t);
        return;
      end

      if (path == e_path[c][k] && retry == e_retry[c][k]) begin
        if (!is_outstanding(c, s) && e_ack[c][k] == ACKED_NO) begin
          fail($sformatf("%s: packet is not outstanding", id));
        end else if (e_ack[c][k] == ACKED_IN_TIME) begin
          fail($sformatf("%s: packet was acknowledged in time, at least 64 cycles before its timeout", id));
        end else if (e_reports[c][k] >= e_max_reports[c][k]) begin
          fail($sformatf("%s: reported %0d times already for this send", id, e_reports[c][k]));
        end else if (!e_untimed[c][k]) begin
          lo = earliest(c, k);
          hi = latest(c, k, t);
          if (e_reports[c][k] == 0 && t < lo) begin
            fail($sformatf("%s at %0.1f ns: before its timeout, earliest %0.1f ns (sent %0.1f ns, rto %0d..%0d)",
                           id, t, lo, e_send_t[c][k], e_rto_min[c][k], e_rto_max[c][k]));
          end
          if (t > hi) begin
            fail($sformatf("%s at %0.1f ns: late, latest %0.1f ns (sent %0.1f ns, rto %0d..%0d)",
                           id, t, hi, e_send_t[c][k], e_rto_min[c][k], e_rto_max[c][k]));
          end
          if (e_reports[c][k] == 0 && t - (e_ts_hi[c][k] + real'(deadline_ticks(e_rto_max[c][k], e_retry[c][k])) * tick_ns) >
              stat_max_lateness_ns) begin
            stat_max_lateness_ns = t - (e_ts_hi[c][k] + real'(deadline_ticks(e_rto_max[c][k], e_retry[c][k])) * tick_ns);
          end
        end
        if (e_ack[c][k] != ACKED_NO || e_reports[c][k] >= e_min_reports[c][k]) begin
          stat_optional_reports++;
        end
        e_reports[c][k]++;
        e_last_report_t[c][k] = t;
        e_prev_open[c][k] = 0;
        stat_reports++;
        lk_state[c][k] = LINK_NONE;

        // Allow one more report while the sweep may not have reached the connection, because it links the entry again
        if (in_sweep(t) && !e_repeat[c][k] && !e_sweep_once[c][k] && is_live(c, s)) begin
          if (e_max_reports[c][k] < e_reports[c][k] + 1) e_max_reports[c][k] = e_reports[c][k] + 1;
          e_recover_until[c][k] = sweep_until + slot_ns() + tick_ns + crossing_ns + backlog_ns;
          e_recover_start[c][k] = t;
          lk_state[c][k] = LINK_MAYBE;
          lk_lo[c][k] = sweep_from;
          lk_hi[c][k] = sweep_until + slot_ns();
        end
      end else if (e_prev_open[c][k] && path == e_prev_path[c][k] && retry == e_prev_retry[c][k]) begin
        if (t < e_prev_earliest[c][k]) begin
          fail($sformatf("%s: report of the previous copy before its timeout (earliest %0.1f ns)", id,
                         e_prev_earliest[c][k]));
        end
        if (t > e_prev_latest[c][k] + 2.0 * (stall_at(t) - stall_at(e_send_t[c][k]))) begin
          fail($sformatf("%s at %0.1f ns: report of the previous copy after the retransmission sent at %0.1f ns committed (latest %0.1f ns)",
                         id, t, e_send_t[c][k], e_prev_latest[c][k]));
        end
        e_prev_open[c][k] = 0;
        stat_optional_reports++;
        stat_reports++;

        // The drain unlinked the entry before the retransmission committed, so the retransmission was inserted afresh
        e_keep_hi[c][k] = -1.0;
        lk_state[c][k] = LINK_SET;
        insert_range(c, k, lo, hi);
        lk_lo[c][k] = lo;
        lk_hi[c][k] = hi;
      end else begin
        fail($sformatf("%s: expected path %0d retry %0d", id, e_path[c][k], e_retry[c][k]));
      end
      double_rto(c, t);
    endfunction

    // Core reset: the block forgets everything, and the registers return to their reset values
    function void core_reset(real t, real grace_ns);
      reset_state();
      sweep_from = -1.0;
      sweep_until = -1.0;
      loss_grace_until = t + grace_ns;
    endfunction

    // Transmit reset. Sends accepted shortly before it may be lost, so their connections are no longer predicted.
    function int tx_reset_begin(real t, real window_ns);
      int tainted;
      int in_flight;
      tainted = 0;
      in_flight = 0;
      foreach (accept_log[i]) begin
        if (accept_log[i] >= t - window_ns) in_flight++;
      end
      cnt_lo[CNT_SEND] -= in_flight;
      cnt_lo[CNT_SEND_DROP] -= in_flight;
      if (cnt_lo[CNT_SEND] < 0) cnt_lo[CNT_SEND] = 0;
      if (cnt_lo[CNT_SEND_DROP] < 0) cnt_lo[CNT_SEND_DROP] = 0;
      // Requests in the loss FIFO, its output stage and the drain's last stages are lost but counted
      cnt_hi[CNT_LOSS] += 24;
      for (int c = 0; c < MAX_CONN; c++) begin
        if (conn_valid[c] && !conn_tainted[c]) begin
          for (int k = 0; k < WINDOW; k++) begin
            if (e_used[c][k] && e_send_t[c][k] >= t - window_ns) begin
              conn_tainted[c] = 1;
            end
          end
          if (conn_tainted[c]) begin
            tainted++;
          end
        end
      end
      return tainted;
    endfunction

    // Time window of the recovery sweep, for reports taken at t
    function bit in_sweep(real t);
      return sweep_from >= 0.0 && t >= sweep_from &&
             t <= sweep_until + crossing_ns + 2.0 * (stall_at(t) - stall_at(sweep_from));
    endfunction

    // The tx domain left reset at t. The sweep pace is given for an idle block (2 x NUM_CONN cycles plus one a
    // packet). Acknowledgments and sends take cycles from it under traffic, where four times that is allowed.
    function void tx_reset_end(real t, bit idle = 0);
      int inserts;
      int unseen;
      real recover;

      // Count the packets the sweep may insert
      inserts = 0;
      for (int c = 0; c < num_conn; c++) begin
        if (conn_valid[c] && !(idle && conn_tainted[c])) begin
          for (int k = 0; k < WINDOW; k++) begin
            settle(c, k, t);
            if (e_used[c][k] && is_live(c, e_seq[c][k]) &&
                (conn_tainted[c] || lk_state[c][k] != LINK_SET || earliest(c, k) <= t + 8.0 * real'(num_conn) * core_ns)) begin
              inserts++;
            end
          end
        end
      end
      sweep_from = t;
      sweep_until = t + 40.0 * core_ns + (idle ? 1.0 : 4.0) * real'(2 * num_conn + inserts) * core_ns;
      recover = sweep_until + slot_ns() + tick_ns + crossing_ns + backlog_ns;
      $display("[%0t] model: recovery sweep allowed until %0.1f ns (%0d packets may be inserted)", $time, sweep_until,
               inserts);

      for (int c = 0; c < num_conn; c++) begin
        if (conn_valid[c] && !conn_tainted[c]) begin
          unseen = 0;
          for (int k = 0; k < WINDOW; k++) begin
            if (e_used[c][k] && is_live(c, e_seq[c][k]) && e_ack[c][k] == ACKED_NO && !e_untimed[c][k]) begin
              if (e_reports[c][k] > 0) begin
                // Report once more a packet taken before the reset and not retransmitted
                e_recover_until[c][k] = recover;
                e_recover_start[c][k] = t;
                e_repeat[c][k] = 1;
                e_max_reports[c][k] = e_reports[c][k] + 1;
                e_min_reports[c][k] = e_reports[c][k] + 1;
                sweep_link(c, k);
              end else if (lk_state[c][k] == LINK_NONE) begin
                // Report once a packet that expired before the reset with its request lost
                e_recover_until[c][k] = recover;
                e_recover_start[c][k] = t;
                e_sweep_once[c][k] = 1;
                sweep_link(c, k);
                unseen++;
              end else if (earliest(c, k) <= sweep_until) begin
                // Allow two reports where the request may be lost in the FIFO or issued before the sweep
                e_recover_until[c][k] = recover;
                e_recover_start[c][k] = t;
                e_max_reports[c][k] = 2;
                if (lk_state[c][k] == LINK_MAYBE) sweep_link(c, k);
                if (earliest(c, k) <= t) unseen++;
              end
            end
          end

          // Each request lost in the FIFO doubled the rto when the drain issued it
          if (unseen > 0) begin
            begin_rto_change(c, t);
            for (int i = 0; i < unseen && rto_hi[c] < RTO_MAX; i++) begin
              rto_hi[c] = (2 * rto_hi[c] > RTO_MAX) ? RTO_MAX : 2 * rto_hi[c];
            end
            backoff_mask[c] = backoff_mask[c] | 2'b10;
            end_rto_change(c);
          end
        end
      end
    endfunction

    // The sweep links an entry at the slot after the wheel pointer while it runs
    function void sweep_link(int c, int k);
      if (lk_state[c][k] == LINK_NONE) begin
        lk_lo[c][k] = sweep_from;
        lk_hi[c][k] = sweep_until + slot_ns();
      end else begin
        if (sweep_from < lk_lo[c][k]) lk_lo[c][k] = sweep_from;
        if (sweep_until + slot_ns() > lk_hi[c][k]) lk_hi[c][k] = sweep_until + slot_ns();
      end
      lk_state[c][k] = LINK_SET;
    endfunction

    // End of run: every required loss request must have arrived
    function int final_check(real t);
      int missing;
      missing = 0;
      for (int c = 0; c < MAX_CONN; c++) begin
        if (conn_valid[c] && !conn_tainted[c]) begin
          for (int k = 0; k < WINDOW; k++) begin
            if (e_used[c][k] && !e_untimed[c][k] && e_reports[c][k] < e_min_reports[c][k]) begin
              missing++;
              fail($sformatf("missing loss conn %0d seq %0d path %0d retry %0d: sent %0.1f ns, due by %0.1f ns, %0d of %0d reports",
                             c, e_seq[c][k], e_path[c][k], e_retry[c][k], e_send_t[c][k], latest(c, k, t),
                             e_reports[c][k], e_min_reports[c][k]));
            end
          end
        end
      end
      return missing;
    endfunction

    function void check_counter(int index, longint value, string label);
      if (value < cnt_lo[index] || value > cnt_hi[index]) begin
        fail($sformatf("%s = %0d, model expects %0d..%0d", label, value, cnt_lo[index], cnt_hi[index]));
      end else begin
        $display("[%0t] %s = %0d (model %0d..%0d)", $time, label, value, cnt_lo[index], cnt_hi[index]);
      end
    endfunction

    // Timing window of an entry's next report, for directed checks
    function void window(int c, int s, output real lo, output real hi, input real t);
      int k;
      k = s & 31;
      lo = earliest(c, k);
      hi = latest(c, k, t);
    endfunction

    function int reports_of(int c, int s);
      int k;
      k = s & 31;
      if (!e_used[c][k] || e_seq[c][k] != s) return 0;
      return e_reports[c][k];
    endfunction

  endclass

endpackage
