// Pompano-RTX top-level testbench

`timescale 1ns/1ps

module pompano_rtx_tb;

  import pompano_pkg::*;
  import pompano_rtx_model_pkg::*;

  // Resident connections, the specification's NUM_CONN. Connections from NUM_CONN to MAX_CONN - 1 can still be
  // sent and acknowledged at the ports, so every per-connection table below has MAX_CONN rows.
  localparam int NUM_CONN = 96;
  localparam int REG_ID = 0;
  localparam int REG_STATUS = 1;
  localparam int REG_CYCLES_PER_US = 2;
  localparam int REG_INITIAL_RTO = 3;
  localparam int REG_ACK_COUNT = 4;
  localparam int REG_ACK_DROP_COUNT = 5;
  localparam int REG_SEND_COUNT = 6;
  localparam int REG_SEND_DROP_COUNT = 7;
  localparam int REG_LOSS_COUNT = 8;
  localparam logic [31:0] BLOCK_ID = 32'h50525458;

  localparam int SRC_DIRECTED = 0;
  localparam int SRC_RETRANSMIT = 1;
  localparam int SRC_AUTO = 2;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_ALTERNATE = 2;
  localparam int READY_LOW = 3;
  localparam int READY_BURSTY = 4;

  // Clocks
  real core_ns = 1.111;
  real core_hi_ns = 0.555;
  real core_lo_ns = 0.556;
  real tx_ns = 1.0;
  real ring_ns = 10.0;
  logic clk_core = 1'b0;
  logic clk_tx = 1'b0;
  logic clk_ring = 1'b0;
  logic scan_clk = 1'b0;

  // Ports
  logic rst_core_n = 1'b0;
  logic rst_tx_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [47:0] scan_in = '0;
  logic [47:0] scan_out;
  logic tx_send_valid = 1'b0;
  logic [39:0] tx_send_data = '0;
  logic tx_send_ready;
  logic tx_loss_valid;
  logic [31:0] tx_loss_data;
  logic tx_loss_ready = 1'b0;
  logic ack_valid = 1'b0;
  logic [63:0] ack_data = '0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;

  pompano_rtx dut (
    .clk_core(clk_core),
    .clk_tx(clk_tx),
    .clk_ring(clk_ring),
    .scan_clk(scan_clk),
    .rst_core_n(rst_core_n),
    .rst_tx_n(rst_tx_n),
    .rst_ring_n(rst_ring_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tx_send_valid(tx_send_valid),
    .tx_send_data(tx_send_data),
    .tx_send_ready(tx_send_ready),
    .tx_loss_valid(tx_loss_valid),
    .tx_loss_data(tx_loss_data),
    .tx_loss_ready(tx_loss_ready),
    .ack_valid(ack_valid),
    .ack_data(ack_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  pompano_rtx_model model;

  // Run control
  string test_name = "workload";
  int seed = 1;
  real watchdog_us = 400.0;
  bit bench_ready = 1'b0;
  bit run_done = 1'b0;
  bit trace = 1'b0;
  int bench_errors = 0;
  bit [31:0] rng_state = 32'h1234_5678;

  // Send port state
  bit offer_valid = 1'b0;
  int offer_conn = 0;
  int offer_seq = 0;
  int offer_path = 0;
  int offer_len = 0;
  int offer_src = 0;
  int offer_ticket = 0;
  bit send_ready_seen = 1'b0;
  bit hold_offers = 1'b0;
  longint tx_cycles = 0;
  longint tx_valid_cycles = 0;
  longint sends_accepted = 0;
  real last_accept_t = 0.0;

  // Directed sends
  int dq_conn[$];
  int dq_seq[$];
  int dq_path[$];
  int dq_ticket[$];
  int next_ticket = 1;
  int done_ticket = 0;
  send_kind_e ticket_kind[int];
  real ticket_time[int];

  // Retransmissions waiting for their time
  int rq_conn[$];
  int rq_seq[$];
  real rq_time[$];

  // Scheduler, per connection
  bit traffic_on = 1'b0;
  int rr_ptr = 0;
  bit sched_active[MAX_CONN];
  int sched_next[MAX_CONN];
  int path_a[MAX_CONN];
  int path_b[MAX_CONN];
  bit path_alternate[MAX_CONN];
  real pace_ns[MAX_CONN];
  real pace_next[MAX_CONN];
  int window_limit = 30;
  bit retx_on_loss[MAX_CONN];
  int retx_budget[MAX_CONN];
  real retx_delay_ns = 0.0;
  bit tainted[MAX_CONN];

  // Receiver: network delay, drops, cumulative and selective state
  bit rx_enabled[MAX_CONN];
  real rtt_ns[MAX_CONN][8];
  real rtt_alt_ns[MAX_CONN][8];
  real jitter_ns = 0.0;
  int drop_per_mille = 0;
  int rx_base[MAX_CONN];
  bit [63:0] rx_map[MAX_CONN];
  bit rx_pending[MAX_CONN];
  int rx_path[MAX_CONN];
  int rx_newest[MAX_CONN];
  int rx_fifo[$];
  int dl_item[int][$];

  // Acknowledgment port state
  bit ack_suspend = 1'b0;
  int since_ack = 10;
  int ack_spacing = 2;
  int ack_budget = -1;
  bit ack_fill = 1'b0;
  int fill_ptr = 0;
  int da_conn[$];
  int da_cum[$];
  bit [31:0] da_bitmap[$];
  int da_path[$];
  bit da_either[$];
  int ack_cum[MAX_CONN];
  int ack_cum_prev[MAX_CONN];
  real ack_cum_t[MAX_CONN];
  longint core_cycles = 0;
  longint acks_sent = 0;
  bit ack_now_request = 1'b0;
  int ack_on_accept_conn = -1;
  int ack_now_conn = 0;
  int ack_now_cum = 0;
  int core_reset_state = 0;
  int core_release_cycles = 0;

  // Loss port state
  bit loss_valid_seen = 1'b0;
  logic [31:0] loss_data_seen = '0;
  bit loss_ready_drv = 1'b0;
  int ready_mode = READY_HIGH;
  int ready_percent = 50;
  int burst_low = 150;
  int burst_high = 30;
  int burst_phase = 0;
  longint losses_taken = 0;
  int loss_log_conn[$];
  int loss_log_seq[$];
  int loss_log_path[$];
  int loss_log_retry[$];
  real loss_log_time[$];

  // Reset tracking
  int tx_rst_low = 0;
  int core_rst_low_tx = 0;
  int tx_since_release = 1000;
  real core_release_t = -1.0e9;
  bit rst_exempt = 1'b0;

  // Reset edges, as clk_tx rises counted when each of rst_tx_n and rst_core_n falls and rises
  localparam int PIN_TX = 0;
  localparam int PIN_CORE = 1;
  longint tx_rises = 0;
  longint pin_fall_rises[2] = '{-1, -1};
  longint pin_rise_rises[2] = '{-1, -1};
  int pin_ready_edge[2];
  int pin_loss_edge[2];
  int pin_send_edge[2];
  int pin_reopen_edge[2];
  bit pin_failed[2];

  // Register ring
  bit ring_expect = 1'b0;
  logic [7:0] ring_rx[$];
  int ring_rst_low = 0;

  // OCC capture run
  localparam int PROBE_CONN = 127;
  localparam int ACK_PROBE_OFF = 0;
  localparam int ACK_PROBE_SHIFT = 1;
  localparam int ACK_PROBE_CAPTURE = 2;
  bit tx_ports_held = 1'b0;
  bit send_watch = 1'b0;
  bit send_ready_low = 1'b0;
  int send_transfers = 0;
  int ack_probe = ACK_PROBE_OFF;
  int ack_parity = 0;
  bit ack_offered = 1'b0;
  bit trigger_seen = 1'b0;
  longint trigger_core_cycles = 0;
  bit trigger_core_high = 1'b0;
  longint edge_ps = 0;

  // Random numbers, independent of the simulator's generator
  function automatic int rand_below(int n);
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    if (n <= 1) return 0;
    return int'(rng_state % n);
  endfunction

  function automatic void fail(string msg);
    bench_errors++;
    if (bench_errors <= 30) begin
      $display("[%0t] MISMATCH %s", $time, msg);
    end
  endfunction

  function automatic int seq_add(int a, int b);
    return (a + b) & 16'hFFFF;
  endfunction

  function automatic int seq_diff(int a, int b);
    return (a - b) & 16'hFFFF;
  endfunction

  // Convert model time (microseconds of the block's time base) into ns
  function automatic real us_ns(real us);
    return us * real'(model.cycles_per_us) * core_ns;
  endfunction

  function automatic real slot_ns();
    return real'(model.cycles_per_us) * core_ns;
  endfunction

  // Clock generator. One process makes all three clocks and runs each domain's bench step at its falling edge,
  // so that the run's own thread, which waits on the same edges, always acts after the steps of that edge and the
  // order of events does not depend on how the simulator schedules processes. scan_clk stays low in every run but
  // occ_capture, whose own thread drives it.
  initial begin
    longint now_ps;
    longint core_next;
    longint tx_next;
    longint ring_next;
    longint next_ps;
    longint core_hi_ps;
    longint core_lo_ps;
    bit core_fell;
    bit tx_fell;
    bit ring_fell;

    if ($value$plusargs("period_ns=%f", core_ns)) begin
      core_hi_ns = $floor(core_ns * 500.0 + 0.5) / 1000.0;
      core_lo_ns = core_ns - core_hi_ns;
    end
    core_hi_ps = longint'(core_hi_ns * 1000.0 + 0.5);
    core_lo_ps = longint'(core_lo_ns * 1000.0 + 0.5);
    now_ps = 0;
    core_next = core_lo_ps;
    tx_next = 500;
    ring_next = 5000;
    forever begin
      next_ps = core_next;
      if (tx_next < next_ps) next_ps = tx_next;
      if (ring_next < next_ps) next_ps = ring_next;
      #(real'(next_ps - now_ps) / 1000.0);
      now_ps = next_ps;
      edge_ps = now_ps;
      core_fell = 1'b0;
      tx_fell = 1'b0;
      ring_fell = 1'b0;
      if (core_next == now_ps) begin
        clk_core = ~clk_core;
        core_fell = !clk_core;
        core_next += clk_core ? core_hi_ps : core_lo_ps;
      end
      if (tx_next == now_ps) begin
        clk_tx = ~clk_tx;
        tx_fell = !clk_tx;
        if (clk_tx) tx_rises++;
        tx_next += 500;
      end
      if (ring_next == now_ps) begin
        clk_ring = ~clk_ring;
        ring_fell = !clk_ring;
        ring_next += 5000;
      end
      if (bench_ready) begin
        if (tx_fell) tx_step();
        if (core_fell) core_step();
        if (ring_fell) ring_step();
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Transmit domain: send offers, loss requests, reset rules

  function automatic bit window_room(int c, real t);
    int settled;
    settled = (t - ack_cum_t[c] > 40.0 * core_ns) ? ack_cum[c] : ack_cum_prev[c];
    return seq_diff(sched_next[c], settled) < window_limit;
  endfunction

  function automatic int path_for(int c, int s);
    if (path_alternate[c] && s[0]) return path_b[c];
    return path_a[c];
  endfunction

  function automatic void pick_offer(real t);
    int c;
    int s;
    if (hold_offers) return;

    // Directed sends first
    if (dq_conn.size() > 0) begin
      offer_conn = dq_conn.pop_front();
      offer_seq = dq_seq.pop_front();
      offer_path = dq_path.pop_front();
      offer_ticket = dq_ticket.pop_front();
      offer_src = SRC_DIRECTED;
      offer_len = 64 + rand_below(9000);
      offer_valid = 1'b1;
      return;
    end

    // Retransmissions whose time has come, if the packet is still outstanding
    for (int i = 0; i < rq_conn.size(); i++) begin
      if (rq_time[i] <= t) begin
        c = rq_conn[i];
        s = rq_seq[i];
        rq_conn.delete(i);
        rq_seq.delete(i);
        rq_time.delete(i);
        if (!tainted[c] && seq_diff(s, ack_cum[c]) < seq_diff(sched_next[c], ack_cum[c])) begin
          offer_conn = c;
          offer_seq = s;
          offer_path = path_for(c, s);
          offer_src = SRC_RETRANSMIT;
          offer_len = 64 + rand_below(9000);
          offer_valid = 1'b1;
          return;
        end
        break;
      end
    end

    // New packets, round robin
    if (!traffic_on) return;
    for (int n = 0; n < NUM_CONN; n++) begin
      c = (rr_ptr + n) % NUM_CONN;
      if (sched_active[c] && !tainted[c] && window_room(c, t) && pace_next[c] <= t) begin
        offer_conn = c;
        offer_seq = sched_next[c];
        offer_path = path_for(c, sched_next[c]);
        offer_src = SRC_AUTO;
        offer_len = 64 + rand_below(9000);
        offer_valid = 1'b1;
        sched_next[c] = seq_add(sched_next[c], 1);
        pace_next[c] = t + pace_ns[c];
        rr_ptr = (c + 1) % NUM_CONN;
        return;
      end
    end
  endfunction

  function automatic void schedule_delivery(int c, int s, int p, real t);
    real when;
    int key;
    if (rand_below(1000) < drop_per_mille) return;
    when = t + ((rtt_alt_ns[c][p] > 0.0 && rand_below(2) == 1) ? rtt_alt_ns[c][p] : rtt_ns[c][p]);
    if (jitter_ns > 0.0) begin
      when += jitter_ns * (real'(rand_below(2001)) / 1000.0 - 1.0);
    end
    key = int'($floor(when / 10.0));
    dl_item[key].push_back((c << 24) | (p << 16) | s);
  endfunction

  function automatic void send_accepted(real t);
    send_kind_e kind;

    // Lost with the send FIFO while the core is in reset
    if (core_reset_state == 1) begin
      $display("[%0t] send conn %0d seq %0d taken while the core is in reset, lost", $time, offer_conn, offer_seq);
      return;
    end
    kind = model.send(offer_conn, offer_seq, offer_path, t);
    sends_accepted++;
    last_accept_t = t;
    if (trace) $display("[%0t] trace send conn %0d seq %0d path %0d: %s rto %0d..%0d", $time, offer_conn, offer_seq, offer_path, kind.name(), model.rto_lo[offer_conn], model.rto_hi[offer_conn]);
    if (offer_src == SRC_DIRECTED) begin
      ticket_kind[offer_ticket] = kind;
      ticket_time[offer_ticket] = t;
      done_ticket = offer_ticket;
    end
    if (offer_src == SRC_DIRECTED && offer_conn == ack_on_accept_conn) begin
      ack_now_request = 1'b1;
      ack_now_conn = offer_conn;
      ack_now_cum = seq_add(offer_seq, 1);
      ack_on_accept_conn = -1;
    end
    if (kind == SEND_LEARN) begin
      ack_cum[offer_conn] = offer_seq;
      ack_cum_prev[offer_conn] = offer_seq;
      ack_cum_t[offer_conn] = t;
    end
    if (rx_enabled[offer_conn] && (kind == SEND_LEARN || kind == SEND_NEW || kind == SEND_RETRANSMIT)) begin
      schedule_delivery(offer_conn, offer_seq, offer_path, t);
    end
  endfunction

  function automatic void loss_taken(logic [31:0] data, real t);
    int c;
    int s;
    int p;
    int r;
    c = int'(data[LOSS_CONN_LSB +: CONN_W]);
    s = int'(data[LOSS_SEQ_LSB +: SEQ_W]);
    p = int'(data[LOSS_PATH_LSB +: PATH_W]);
    r = int'(data[LOSS_RETRY_LSB +: RETRY_W]);
    if (data[2:0] != 3'b000) begin
      fail($sformatf("loss request reserved bits %b", data[2:0]));
    end
    if (trace) $display("[%0t] trace loss conn %0d seq %0d path %0d retry %0d", $time, c, s, p, r);
    model.loss(c, s, p, r, t);
    losses_taken++;
    loss_log_conn.push_back(c);
    loss_log_seq.push_back(s);
    loss_log_path.push_back(p);
    loss_log_retry.push_back(r);
    loss_log_time.push_back(t);
    if (retx_on_loss[c] && !tainted[c] && retx_budget[c] != 0) begin
      if (retx_budget[c] > 0) retx_budget[c]--;
      rq_conn.push_back(c);
      rq_seq.push_back(s);
      rq_time.push_back(t + retx_delay_ns);
    end
  endfunction

  function automatic bit next_loss_ready();
    case (ready_mode)
      READY_HIGH: return 1'b1;
      READY_RANDOM: return rand_below(100) < ready_percent;
      READY_ALTERNATE: return tx_cycles[0];
      READY_LOW: return 1'b0;
      default: begin
        burst_phase = (burst_phase + 1) % (burst_low + burst_high);
        return burst_phase >= burst_low;
      end
    endcase
  endfunction

  // Reset edges. En is the n-th clk_tx rise after a reset pin falls and Rn the n-th after it rises.
  function automatic void pin_fell(int pin);
    pin_fall_rises[pin] = tx_rises;
    pin_ready_edge[pin] = 0;
    pin_loss_edge[pin] = 0;
    pin_send_edge[pin] = 0;
    pin_reopen_edge[pin] = 0;
    pin_failed[pin] = 1'b0;
  endfunction

  always @(negedge rst_tx_n) pin_fell(PIN_TX);
  always @(posedge rst_tx_n) pin_rise_rises[PIN_TX] = tx_rises;
  always @(negedge rst_core_n) pin_fell(PIN_CORE);
  always @(posedge rst_core_n) pin_rise_rises[PIN_CORE] = tx_rises;

  function automatic bit pin_low_at(int pin, longint rise);
    return rise > pin_fall_rises[pin] && (pin_rise_rises[pin] < pin_fall_rises[pin] || rise <= pin_rise_rises[pin]);
  endfunction

  function automatic void note_reset_send();
    for (int pin = 0; pin < 2; pin++) begin
      if (pin_fall_rises[pin] >= 0 && pin_low_at(pin, tx_rises)) pin_send_edge[pin] = int'(tx_rises - pin_fall_rises[pin]);
    end
  endfunction

  // The port must be closed from E4, two rises through the pin's synchronizer and one through the reset of the
  // port's flops, up to R3, the first cycle after the synchronized reset ends. The values sampled here are those
  // of the next rise.
  function automatic void check_reset_edges(int pin, bit pin_high, string pin_name);
    longint from_fall;
    longint from_rise;
    bit ready;
    bit loss;
    if (pin_fall_rises[pin] < 0) return;
    from_fall = tx_rises + 1 - pin_fall_rises[pin];
    from_rise = tx_rises + 1 - pin_rise_rises[pin];
    ready = (tx_send_ready === 1'b1);
    loss = (tx_loss_valid === 1'b1);
    if (pin_high && from_rise > 3) begin
      if (pin_reopen_edge[pin] == 0 && ready) pin_reopen_edge[pin] = int'(from_rise);
      return;
    end
    if (!pin_high) begin
      if (ready) pin_ready_edge[pin] = int'(from_fall);
      if (loss) pin_loss_edge[pin] = int'(from_fall);
    end
    if ((ready || loss) && (from_fall >= 4 || pin_high) && !pin_failed[pin]) begin
      pin_failed[pin] = 1'b1;
      if (pin_high) begin
        fail($sformatf("tx port open at R%0d after %s rose (tx_send_ready %b, tx_loss_valid %b), closed up to R3",
                       from_rise, pin_name, ready, loss));
      end else begin
        fail($sformatf("tx port open at E%0d after %s fell (tx_send_ready %b, tx_loss_valid %b), closed from E4",
                       from_fall, pin_name, ready, loss));
      end
    end
  endfunction

  function automatic string edge_name(string prefix, int number);
    if (number == 0) return "none";
    return $sformatf("%s%0d", prefix, number);
  endfunction

  function automatic string reset_edges_note(int pin);
    return $sformatf("last send taken at %s, tx_send_ready high up to %s, tx_loss_valid up to %s, ready again at %s",
                     edge_name("E", pin_send_edge[pin]), edge_name("E", pin_ready_edge[pin]),
                     edge_name("E", pin_loss_edge[pin]), edge_name("R", pin_reopen_edge[pin]));
  endfunction

  function automatic void tx_step();
    real t;
    bit in_reset;
    t = $realtime - tx_ns / 2.0;
    tx_cycles++;
    if (offer_valid) tx_valid_cycles++;

    // Ports driven by the OCC run
    if (tx_ports_held) begin
      if (send_watch && tx_send_ready !== 1'b1) send_ready_low = 1'b1;
      return;
    end

    // Transfers at the rising edge just passed
    if (offer_valid && send_ready_seen) begin
      note_reset_send();
      send_accepted(t);
      offer_valid = 1'b0;
    end
    if (loss_valid_seen && loss_ready_drv) begin
      loss_taken(loss_data_seen, t);
    end

    // Reset rules: nothing offered or accepted while either domain behind the port is in reset
    tx_rst_low = rst_tx_n ? 0 : tx_rst_low + 1;
    core_rst_low_tx = rst_core_n ? 0 : core_rst_low_tx + 1;
    tx_since_release = (!rst_tx_n) ? 0 : tx_since_release + 1;
    in_reset = (tx_rst_low >= 5) || (core_rst_low_tx >= 6);
    if (in_reset && (tx_send_ready || tx_loss_valid)) begin
      fail($sformatf("tx port active in reset: ready %b loss valid %b", tx_send_ready, tx_loss_valid));
    end
    if (rst_tx_n && tx_since_release <= 2 && (tx_send_ready || tx_loss_valid)) begin
      fail($sformatf("tx port active %0d cycles after the tx reset ended", tx_since_release));
    end
    if (rst_core_n && ($realtime - core_release_t) < 250.0 * core_ns && (tx_send_ready || tx_loss_valid)) begin
      fail("tx port active during core initialization after a core reset");
    end
    check_reset_edges(PIN_TX, rst_tx_n, "rst_tx_n");
    check_reset_edges(PIN_CORE, rst_core_n, "rst_core_n");

    // Loss request held with its data until taken
    if (loss_valid_seen && !loss_ready_drv && rst_tx_n && rst_core_n && !rst_exempt) begin
      if (!tx_loss_valid) begin
        fail("tx_loss_valid withdrawn before the request was taken");
      end else if (tx_loss_data !== loss_data_seen) begin
        fail($sformatf("tx_loss_data changed while waiting: %h -> %h", loss_data_seen, tx_loss_data));
      end
    end

    // Sample the outputs for the next rising edge
    send_ready_seen = (tx_send_ready === 1'b1);
    loss_valid_seen = (tx_loss_valid === 1'b1);
    loss_data_seen = tx_loss_data;

    if (!offer_valid) pick_offer(t);
    tx_send_valid = offer_valid;
    tx_send_data = {offer_conn[CONN_W-1:0], offer_seq[SEQ_W-1:0], offer_path[PATH_W-1:0], offer_len[LEN_W-1:0]};
    loss_ready_drv = next_loss_ready();
    tx_loss_ready = loss_ready_drv;
    model.tx_cycle(loss_valid_seen, loss_ready_drv, t + tx_ns, tx_ns);
  endfunction


  // ---------------------------------------------------------------------------------------------
  // Core domain: receiver and acknowledgment port

  function automatic void deliver(int c, int s, int p);
    int d;
    if (!rx_enabled[c] || tainted[c]) return;
    d = seq_diff(s, rx_base[c]);
    if (d >= 64) return;
    rx_map[c][d] = 1'b1;
    while (rx_map[c][0]) begin
      rx_map[c] = rx_map[c] >> 1;
      rx_base[c] = seq_add(rx_base[c], 1);
    end
    if (!rx_pending[c]) begin
      rx_pending[c] = 1'b1;
      rx_newest[c] = s;
      rx_path[c] = p;
      rx_fifo.push_back(c);
    end else if (seq_diff(s, rx_newest[c]) < 16'h8000) begin
      rx_newest[c] = s;
      rx_path[c] = p;
    end
  endfunction

  function automatic void process_deliveries(real t);
    int key;
    int item;
    while (dl_item.first(key) && real'(key) * 10.0 <= t) begin
      while (dl_item[key].size() > 0) begin
        item = dl_item[key].pop_front();
        deliver(item >> 24, item & 16'hFFFF, (item >> 16) & 7);
      end
      dl_item.delete(key);
    end
  endfunction

  function automatic void emit_ack(int c, int cum, bit [31:0] bitmap, int p, bit either, real t);
    ack_kind_e kind;
    ack_valid = 1'b1;
    ack_data = {c[CONN_W-1:0], cum[SEQ_W-1:0], bitmap, p[PATH_W-1:0], 6'b000000};
    since_ack = 0;
    acks_sent++;
    if (core_reset_state == 1) begin
      return;
    end
    if (core_reset_state == 2) begin
      model.cnt_hi[CNT_ACK_DROP]++;
      return;
    end
    kind = model.ack(c, cum, bitmap, p, t, either);
    if (trace) $display("[%0t] trace ack conn %0d cum %0d bitmap %h path %0d: %s", $time, c, cum, bitmap, p, kind.name());
    if (kind != ACK_DROPPED && seq_diff(cum, ack_cum[c]) < 16'h8000 && cum != ack_cum[c]) begin
      // Keep the last settled value while acknowledgments come closer than 40 cycles
      if (t - ack_cum_t[c] > 40.0 * core_ns) ack_cum_prev[c] = ack_cum[c];
      ack_cum[c] = cum;
      ack_cum_t[c] = t;
    end
  endfunction

  function automatic void emit_receiver_ack(int c, real t);
    bit [31:0] bitmap;
    for (int i = 0; i < 32; i++) begin
      bitmap[i] = rx_map[c][1 + i];
    end
    rx_pending[c] = 1'b0;
    emit_ack(c, rx_base[c], bitmap, rx_path[c], 1'b0, t);
  endfunction

  // Offer an out-of-range acknowledgment for the OCC run, never in two cycles running. In shift an offer ends at
  // least 100 ps before the next scan_clk rise (2.5 ns after a clk_ring fall), so that no shift edge takes it. In
  // capture it goes to every second clk_core rise from the trigger, odd or even ones as ack_parity says.
  function automatic void probe_ack_step();
    longint phase;
    longint rises;
    bit offer;
    offer = 1'b0;
    if (ack_probe == ACK_PROBE_SHIFT) begin
      phase = (edge_ps - 2500) % 10000;
      offer = !ack_offered && phase > 100 && phase + longint'(core_ns * 1000.0) < 9900;
    end else if (trigger_seen) begin
      rises = (core_cycles - trigger_core_cycles) - (trigger_core_high ? 1 : 0);
      offer = ((rises + 1) % 2) == ack_parity;
    end
    ack_valid = offer;
    ack_data = {7'(PROBE_CONN), 57'd0};
    ack_offered = offer;
  endfunction

  function automatic void core_step();
    real t;
    int c;
    t = $realtime + core_lo_ns;
    core_cycles++;
    if (core_reset_state == 2) begin
      core_release_cycles++;
      if (core_release_cycles > 4) core_reset_state = 0;
    end
    if (ack_probe != ACK_PROBE_OFF) begin
      probe_ack_step();
      return;
    end
    if (ack_suspend) return;
    ack_valid = 1'b0;
    process_deliveries(t);
    since_ack++;
    if (since_ack < ack_spacing) return;

    if (ack_now_request) begin
      ack_now_request = 1'b0;
      emit_ack(ack_now_conn, ack_now_cum, '0, 0, 1'b1, t);
      return;
    end
    if (da_conn.size() > 0) begin
      emit_ack(da_conn.pop_front(), da_cum.pop_front(), da_bitmap.pop_front(), da_path.pop_front(), da_either.pop_front(), t);
      return;
    end
    if (ack_budget == 0) return;
    while (rx_fifo.size() > 0) begin
      c = rx_fifo.pop_front();
      if (rx_pending[c] && !tainted[c]) begin
        emit_receiver_ack(c, t);
        if (ack_budget > 0) ack_budget--;
        return;
      end
    end
    if (ack_fill) begin
      for (int n = 0; n < NUM_CONN; n++) begin
        c = (fill_ptr + n) % NUM_CONN;
        if (model.conn_valid[c] && !tainted[c] && rx_enabled[c] && t - model.learn_t[c] > 300.0 * core_ns) begin
          fill_ptr = (c + 1) % NUM_CONN;
          emit_receiver_ack(c, t);
          if (ack_budget > 0) ack_budget--;
          return;
        end
      end
    end
  endfunction


  // ---------------------------------------------------------------------------------------------
  // Register ring

  function automatic void ring_step();
    ring_rst_low = rst_ring_n ? 0 : ring_rst_low + 1;
    if (ring_rst_low >= 4 && ring_out_valid === 1'b1) begin
      fail("ring_out_valid while the ring node is in reset");
    end
    if (ring_out_valid === 1'b1) begin
      if (!ring_expect) begin
        fail($sformatf("unexpected ring byte %h", ring_out_data));
      end else begin
        ring_rx.push_back(ring_out_data);
      end
    end
  endfunction

  task automatic ring_byte(input logic [7:0] value);
    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_data = value;
  endtask

  task automatic ring_quiet();
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic ring_wait_response(input int op, input int regnum, output logic [31:0] value, output bit err,
                                    output bit ok, input int limit);
    int waited;
    waited = 0;
    ok = 1'b0;
    value = '0;
    err = 1'b0;
    while (ring_rx.size() < 6 && waited < limit) begin
      @(negedge clk_ring);
      waited++;
    end
    if (ring_rx.size() < 6) begin
      return;
    end
    ok = 1'b1;
    if (ring_rx[0][7] != 1'b1 || ring_rx[0][1:0] != op[1:0] || ring_rx[1] != regnum[7:0]) begin
      fail($sformatf("ring response header %h %h for op %0d register %0d", ring_rx[0], ring_rx[1], op, regnum));
    end
    err = ring_rx[0][6];
    value = {ring_rx[5], ring_rx[4], ring_rx[3], ring_rx[2]};
  endtask

  task automatic ring_access(input bit write, input int regnum, input logic [31:0] wdata, output logic [31:0] value,
                             output bit err);
    bit ok;
    int op;
    op = write ? 1 : 2;
    ring_rx.delete();
    ring_expect = 1'b1;
    ring_byte(8'(op));
    ring_byte(8'(regnum));
    ring_byte(wdata[7:0]);
    ring_byte(wdata[15:8]);
    ring_byte(wdata[23:16]);
    ring_byte(wdata[31:24]);
    ring_quiet();
    ring_wait_response(op, regnum, value, err, ok, 400);
    if (!ok) begin
      fail($sformatf("ring %s of register %0d: no response", write ? "write" : "read", regnum));
    end
    repeat (2) @(negedge clk_ring);
    ring_expect = 1'b0;
    if (ring_rx.size() > 6) begin
      fail($sformatf("ring response of %0d bytes", ring_rx.size()));
    end
  endtask

  task automatic reg_read(input int regnum, output logic [31:0] value);
    bit err;
    ring_access(1'b0, regnum, 32'h0, value, err);
    if (err && regnum <= REG_LOSS_COUNT) begin
      fail($sformatf("ring read of register %0d answered with error", regnum));
    end
  endtask

  task automatic reg_write(input int regnum, input logic [31:0] wdata, output logic [31:0] value);
    bit err;
    ring_access(1'b1, regnum, wdata, value, err);
    if (err && (regnum == REG_CYCLES_PER_US || regnum == REG_INITIAL_RTO)) begin
      fail($sformatf("ring write of register %0d answered with error", regnum));
    end
  endtask

  task automatic set_cycles_per_us(input int cycles);
    logic [31:0] value;
    int expected;
    expected = (cycles < 16) ? 16 : cycles;
    reg_write(REG_CYCLES_PER_US, cycles, value);
    if (value != expected) fail($sformatf("CYCLES_PER_US write %0d returned %0d", cycles, value));
    reg_read(REG_CYCLES_PER_US, value);
    if (value != expected) fail($sformatf("CYCLES_PER_US reads %0d after writing %0d", value, cycles));
    model.set_cycles_per_us(expected, $realtime);
  endtask

  task automatic set_initial_rto(input int rto);
    logic [31:0] value;
    int expected;
    expected = (rto == 0) ? 1 : rto;
    reg_write(REG_INITIAL_RTO, rto, value);
    if (value != expected) fail($sformatf("INITIAL_RTO write %0d returned %0d", rto, value));
    model.set_initial_rto(expected);
  endtask

  task automatic check_counters(input string when);
    logic [31:0] value;
    $display("[%0t] counters %s", $time, when);
    reg_read(REG_ACK_COUNT, value);
    model.check_counter(CNT_ACK, value, "ACK_COUNT");
    reg_read(REG_ACK_DROP_COUNT, value);
    model.check_counter(CNT_ACK_DROP, value, "ACK_DROP_COUNT");
    reg_read(REG_SEND_COUNT, value);
    model.check_counter(CNT_SEND, value, "SEND_COUNT");
    reg_read(REG_SEND_DROP_COUNT, value);
    model.check_counter(CNT_SEND_DROP, value, "SEND_DROP_COUNT");
    reg_read(REG_LOSS_COUNT, value);
    model.check_counter(CNT_LOSS, value, "LOSS_COUNT");
  endtask

  // ---------------------------------------------------------------------------------------------
  // Waits and directed traffic

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_until(input real t);
    while ($realtime < t) @(negedge clk_core);
  endtask

  function automatic int queue_send(int c, int s, int p);
    int ticket;
    ticket = next_ticket++;
    dq_conn.push_back(c);
    dq_seq.push_back(s);
    dq_path.push_back(p);
    dq_ticket.push_back(ticket);
    return ticket;
  endfunction

  task automatic wait_ticket(input int ticket);
    int waited;
    waited = 0;
    while (!ticket_kind.exists(ticket) && waited < 100000) begin
      @(negedge clk_tx);
      waited++;
    end
    if (!ticket_kind.exists(ticket)) fail($sformatf("directed send %0d never accepted", ticket));
  endtask

  task automatic send_now(input int c, input int s, input int p, output send_kind_e kind);
    int ticket;
    ticket = queue_send(c, s, p);
    wait_ticket(ticket);
    kind = ticket_kind.exists(ticket) ? ticket_kind[ticket] : SEND_OUT_OF_RANGE;
  endtask

  function automatic void queue_ack(int c, int cum, bit [31:0] bitmap, int p, bit either = 1'b0);
    da_conn.push_back(c);
    da_cum.push_back(cum);
    da_bitmap.push_back(bitmap);
    da_path.push_back(p);
    da_either.push_back(either);
  endfunction

  task automatic wait_acks_sent();
    while (da_conn.size() > 0) @(negedge clk_core);
    wait_core(2);
  endtask

  task automatic wait_losses(input longint count, input real limit_ns);
    real stop;
    stop = $realtime + limit_ns;
    while (losses_taken < count && $realtime < stop) @(negedge clk_core);
  endtask

  function automatic void expect_kind(send_kind_e kind, send_kind_e want, string what);
    if (kind != want) begin
      fail($sformatf("%s: model classified the send as %s, the run expects %s", what, kind.name(), want.name()));
    end
  endfunction

  function automatic void setup_conn(int c, int start_seq, int pa, real rtt);
    sched_active[c] = 1'b0;
    sched_next[c] = start_seq;
    path_a[c] = pa;
    path_b[c] = pa;
    path_alternate[c] = 1'b0;
    pace_ns[c] = 0.0;
    pace_next[c] = 0.0;
    rx_enabled[c] = (rtt > 0.0);
    for (int p = 0; p < 8; p++) begin
      rtt_ns[c][p] = rtt;
      rtt_alt_ns[c][p] = 0.0;
    end
    rx_base[c] = start_seq;
    rx_map[c] = '0;
    rx_pending[c] = 1'b0;
    ack_cum[c] = start_seq;
    ack_cum_prev[c] = start_seq;
    ack_cum_t[c] = 0.0;
  endfunction

  // Forget the block's view after a core reset: the receiver restarts at the next packet of each connection
  function automatic void core_reset_bench_state();
    int next_seq;
    rq_conn.delete();
    rq_seq.delete();
    rq_time.delete();
    dl_item.delete();
    rx_fifo.delete();
    da_conn.delete();
    da_cum.delete();
    da_bitmap.delete();
    da_path.delete();
    da_either.delete();
    for (int c = 0; c < NUM_CONN; c++) begin
      next_seq = (offer_valid && offer_conn == c) ? offer_seq : sched_next[c];
      rx_base[c] = next_seq;
      rx_map[c] = '0;
      rx_pending[c] = 1'b0;
      ack_cum[c] = next_seq;
      ack_cum_prev[c] = next_seq;
      ack_cum_t[c] = 0.0;
    end
  endfunction

  function automatic void mark_tainted();
    int count;
    count = 0;
    for (int c = 0; c < NUM_CONN; c++) begin
      if (model.conn_tainted[c] && !tainted[c]) begin
        tainted[c] = 1'b1;
        sched_active[c] = 1'b0;
        rx_pending[c] = 1'b0;
        count++;
      end
    end
    if (count > 0) $display("[%0t] %0d connections had sends in flight at the reset and are no longer predicted", $time, count);
  endfunction

  // Progress lines
  initial begin
    wait (bench_ready);
    forever begin
      #(10000.0);
      if (!run_done) $display("[%0t] progress %s: %0d sends, %0d acks, %0d loss requests, %0d mismatches", $time, test_name,
               sends_accepted, acks_sent, losses_taken, model.errors + bench_errors);
    end
  end

  // Watchdog
  initial begin
    wait (bench_ready);
    #(watchdog_us * 1000.0);
    run_done = 1'b1;
    $display("[%0t] watchdog: run %s did not finish within %0.0f us", $time, test_name, watchdog_us);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // ---------------------------------------------------------------------------------------------
  // Start and end of every run

  task automatic start_run();
    logic [31:0] value;
    int polls;

    // Reset every domain with its clock running
    rst_core_n = 1'b0;
    rst_tx_n = 1'b0;
    rst_ring_n = 1'b0;
    #(60.0);
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
    @(negedge clk_tx);
    rst_tx_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_release_t = $realtime;
    bench_ready = 1'b1;
    repeat (8) @(negedge clk_ring);

    // Wait for the core to finish initializing
    polls = 0;
    value = '0;
    while (polls < 20) begin
      reg_read(REG_STATUS, value);
      if (value[0]) break;
      polls++;
    end
    if (!value[0]) fail("STATUS never showed core ready");
    reg_read(REG_ID, value);
    if (value != BLOCK_ID) fail($sformatf("ID reads %h", value));
    $display("[%0t] %s: block ready, ID %h", $time, test_name, value);
  endtask

  task automatic finish_run(input bit check_missing = 1'b1);
    real stop;
    int missing;

    $display("[%0t] %s: stopping traffic", $time, test_name);
    traffic_on = 1'b0;
    for (int c = 0; c < NUM_CONN; c++) retx_on_loss[c] = 1'b0;
    rq_conn.delete();
    rq_seq.delete();
    rq_time.delete();
    ack_fill = 1'b0;
    ack_budget = -1;
    ready_mode = READY_HIGH;

    // Let the network and the receiver settle
    stop = $realtime + 20000.0;
    while ((offer_valid || dq_conn.size() > 0 || dl_item.num() > 0 || rx_fifo.size() > 0 || da_conn.size() > 0) &&
           $realtime < stop) begin
      @(negedge clk_core);
    end
    wait_core(200);

    // Acknowledge everything that is still outstanding
    for (int c = 0; c < NUM_CONN; c++) begin
      if (model.conn_valid[c] && !tainted[c] && model.conn_una[c] != model.conn_next[c]) begin
        queue_ack(c, model.conn_next[c], '0, path_a[c]);
      end
    end
    wait_acks_sent();
    wait_until($realtime + 4.0 * slot_ns() + 1000.0 * core_ns);

    check_counters("at the end of the run");
    if (check_missing) begin
      missing = model.final_check($realtime);
      if (missing > 0) $display("[%0t] %0d required loss requests did not arrive", $time, missing);
    end
    $display("[%0t] %s: %0d sends, %0d acks, %0d loss requests (%0d optional), latest report %0.1f ns after its deadline",
             $time, test_name, sends_accepted, acks_sent, losses_taken, model.stat_optional_reports,
             model.stat_max_lateness_ns);
    $display("FIGURE cycles %0d", core_cycles);
    run_done = 1'b1;
    if (model.errors + bench_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d mismatches", test_name, model.errors + bench_errors);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------------------------
  // Runs

  // Workload: round robin over every connection from sequence 0, send valid held high, acknowledgments every second
  // core cycle. Gives the rate figures and the activity for power.
  task automatic run_workload();
    int acks;
    real rtt;
    logic [31:0] count_before;
    logic [31:0] count_after;
    longint valid_before;
    longint sends_before;
    longint valid_window;
    longint sends_window;
    longint tx_before;
    real start_t;
    real end_t;
    int send_milli;
    int ack_milli;

    acks = 6000;
    void'($value$plusargs("acks=%d", acks));
    watchdog_us = 200.0;
    start_run();
    rtt = us_ns(2.0);
    for (int c = 0; c < NUM_CONN; c++) begin
      setup_conn(c, 0, c % 8, rtt);
      sched_active[c] = 1'b1;
    end
    traffic_on = 1'b1;

    // Learn every connection and let the first acknowledgments arrive
    wait_until($realtime + 256.0 * tx_ns + rtt + 1000.0);

    // Count acknowledgments over a window in which one is offered every second cycle
    ack_budget = 0;
    wait_core(20);
    reg_read(REG_ACK_COUNT, count_before);
    ack_fill = 1'b1;
    ack_budget = acks;
    start_t = $realtime;
    valid_before = tx_valid_cycles;
    sends_before = sends_accepted;
    tx_before = tx_cycles;
    while (ack_budget != 0) @(negedge clk_core);
    end_t = $realtime;
    valid_window = tx_valid_cycles - valid_before;
    sends_window = sends_accepted - sends_before;
    ack_fill = 1'b0;
    wait_core(20);
    reg_read(REG_ACK_COUNT, count_after);
    ack_budget = -1;

    $display("[%0t] workload: %0d acknowledgments offered in %0.0f ns, ACK_COUNT %0d -> %0d", $time, acks,
             end_t - start_t, count_before, count_after);
    $display("[%0t] workload: %0d sends accepted in %0d tx cycles with valid high (of %0d)", $time, sends_window,
             valid_window, tx_cycles - tx_before);
    if (valid_window * 100 < (tx_cycles - tx_before) * 95) begin
      fail("tx_send_valid was not held high over the measurement window");
    end
    send_milli = (sends_window > 0) ? int'((1000.0 * real'(valid_window)) / real'(sends_window)) : 999999;
    ack_milli = (count_after != count_before) ? int'((2000.0 * real'(acks)) / real'(count_after - count_before)) : 999999;
    $display("FIGURE send_interval_milli %0d", send_milli);
    $display("FIGURE ack_interval_milli %0d", ack_milli);
    $display("FIGURE measure_start_ns %0d", int'(start_t));
    $display("FIGURE measure_end_ns %0d", int'(end_t));
    finish_run();
  endtask

  // Drain: a backlog of expired entries, drained with tx_loss_ready held high. Each loss doubles the connection's
  // rto, so the k-th entry of a connection is still due only when it is visited 2^k slots after its send; the loss
  // port is held off until that holds for every entry, which stays well under one lap of the wheel.
  task automatic run_drain();
    int cycles_per_us;
    int packets;
    int ticket;
    real first_t;
    real last_t;
    int total;
    int from;
    int to;
    int milli;

    cycles_per_us = 128;
    packets = 8;
    void'($value$plusargs("drain_cycles_per_us=%d", cycles_per_us));
    void'($value$plusargs("packets=%d", packets));
    watchdog_us = 150.0;
    start_run();
    set_cycles_per_us(cycles_per_us);
    set_initial_rto(1);
    model.backlog_ns = 2.0 * real'(packets * NUM_CONN) * core_ns;
    for (int c = 0; c < NUM_CONN; c++) begin
      setup_conn(c, 0, c % 8, 0.0);
      sched_next[c] = packets;
    end

    // Every connection sends its packets, none is acknowledged, and the loss port is held off
    ready_mode = READY_LOW;
    for (int s = 0; s < packets; s++) begin
      for (int c = 0; c < NUM_CONN; c++) begin
        ticket = queue_send(c, s, c % 8);
      end
    end
    first_t = $realtime;
    wait_ticket(ticket);
    last_t = ticket_time[ticket];
    $display("[%0t] drain: %0d packets sent in %0.0f ns (%0.1f slots)", $time, packets * NUM_CONN, last_t - first_t,
             (last_t - first_t) / slot_ns());
    wait_until(last_t + real'((1 << (packets - 1)) + 4) * slot_ns());
    total = packets * NUM_CONN;
    $display("[%0t] drain: releasing the loss port after %0.1f slots", $time, ($realtime - first_t) / slot_ns());
    ready_mode = READY_HIGH;
    wait_losses(total, 4.0 * real'(total) * core_ns + 4.0 * slot_ns());
    if (losses_taken != total) fail($sformatf("%0d of %0d loss requests", losses_taken, total));

    // Skip the requests that waited in the loss FIFO and the drain's restart, and the last few
    from = 64;
    to = int'(losses_taken) - 8;
    if (to - from < 100) begin
      fail("backlog too small to measure");
      milli = 999999;
    end else begin
      milli = int'(1000.0 * (loss_log_time[to] - loss_log_time[from]) / (core_ns * real'(to - from)));
      $display("[%0t] drain_interval_milli measured between loss requests %0d and %0d of %0d at CYCLES_PER_US %0d, all with tx_loss_ready high",
               $time, from + 1, to + 1, losses_taken, cycles_per_us);
    end
    $display("FIGURE drain_interval_milli %0d", milli);
    run_backed_off_rows();

    // Start again from a core reset, so that every connection is learned with rto 2047
    core_reset_pulse(0.3, 8);
    wait_core_ready();
    run_sparse_bursts();
    finish_run();
  endtask

  // Sparse backlogs at CYCLES_PER_US 16 and rto 2047, which a loss cannot double. After 40 packets that fill the
  // loss FIFO come bursts of 1, 2, 3, 5 and 9 packets a slot over consecutive slots, in connection order, and one
  // of 9 a slot in random connection order. tx_loss_ready is low from 2,040 slots after the first send until 4
  // slots after the last timeout, a stall of about 220 slots, then high. The drain interval of each burst is taken
  // over the middle 80% of its requests and must be at most 1,000.
  task automatic run_sparse_bursts();
    int per_slot[6];
    int slots[6];
    bit shuffled[6];
    string label[6];
    int burst_of[int];
    real times[$];
    int next_conn;
    int c;
    int key;
    int ticket;
    int offset;
    int total;
    int count;
    int from;
    int to;
    int milli;
    int worst;
    int worst_burst;
    int first_loss;
    real first_t;
    real last_t;
    real stop;

    per_slot = '{1, 2, 3, 5, 9, 9};
    slots = '{48, 32, 32, 32, 24, 24};
    shuffled = '{0, 0, 0, 0, 0, 1};
    label = '{"1 a slot", "2 a slot", "3 a slot", "5 a slot", "9 a slot", "9 a slot, random order"};
    set_cycles_per_us(16);
    set_initial_rto(RTO_MAX);
    for (int i = 0; i < NUM_CONN; i++) sched_next[i] = 0;
    model.backlog_ns = 4000.0 * core_ns;
    first_loss = loss_log_conn.size();

    // Fill the loss FIFO first
    // After the release the FIFO's 16 words leave at the clk_tx rate while the drain refills it at the core rate, so
    // the port runs ahead of the drain for about 144 requests. The filler covers them, so that the bursts time the
    // drain.
    first_t = $realtime;
    next_conn = 0;
    for (int i = 0; i < 200; i++) begin
      c = next_conn;
      next_conn = (next_conn + 1) % NUM_CONN;
      burst_of[(c << 16) | sched_next[c]] = -1;
      ticket = queue_send(c, sched_next[c], c % 8);
      sched_next[c]++;
    end
    total = 200;

    // Bursts, two empty slots apart, after the filler has left the send port (two clk_tx cycles a send)
    offset = 30;
    foreach (per_slot[b]) begin
      for (int j = 0; j < slots[b]; j++) begin
        wait_until(first_t + real'(offset + j) * slot_ns());
        for (int i = 0; i < per_slot[b]; i++) begin
          if (shuffled[b]) begin
            c = rand_below(NUM_CONN);
          end else begin
            c = next_conn;
            next_conn = (next_conn + 1) % NUM_CONN;
          end
          burst_of[(c << 16) | sched_next[c]] = b;
          ticket = queue_send(c, sched_next[c], c % 8);
          sched_next[c]++;
          total++;
        end
      end
      offset += slots[b] + 2;
    end
    wait_ticket(ticket);
    last_t = ticket_time[ticket];
    $display("[%0t] drain: %0d packets with rto %0d sent over %0.1f slots in bursts of 1, 2, 3, 5, 9 and 9 a slot",
             $time, total, RTO_MAX, (last_t - first_t) / slot_ns());

    // Hold the loss port low over the backlog
    wait_until(first_t + 2040.0 * slot_ns());
    ready_mode = READY_LOW;
    wait_until(last_t + real'(RTO_MAX + 4) * slot_ns());
    $display("[%0t] drain: releasing the loss port after a stall of %0.1f slots", $time,
             ($realtime - first_t) / slot_ns() - 2040.0);
    ready_mode = READY_HIGH;
    stop = $realtime + 4.0 * real'(total) * core_ns + 4.0 * slot_ns();
    while (loss_log_conn.size() - first_loss < total && $realtime < stop) wait_core(100);
    if (loss_log_conn.size() - first_loss != total) begin
      fail($sformatf("%0d of %0d loss requests of the sparse bursts", loss_log_conn.size() - first_loss, total));
    end

    // Interval of each burst over the middle 80% of its requests
    // Transfers are timed at clk_tx edges, so the span is short by up to one clk_tx period of its core-cycle length.
    // One period is taken off, which still leaves a single lost core cycle over the span above 1,000.
    worst = 0;
    worst_burst = 0;
    foreach (per_slot[b]) begin
      times.delete();
      for (int j = first_loss; j < loss_log_conn.size(); j++) begin
        key = (loss_log_conn[j] << 16) | loss_log_seq[j];
        if (burst_of.exists(key) && burst_of[key] == b) times.push_back(loss_log_time[j]);
      end
      count = times.size();
      from = count / 10;
      to = count - 1 - count / 10;
      milli = (to > from) ? int'(1000.0 * (times[to] - times[from] - tx_ns) / (core_ns * real'(to - from))) : 999999;
      $display("[%0t] drain: burst of %s: drain interval %0d core cycles x 1000 a request, requests %0d to %0d of %0d",
               $time, label[b], milli, from + 1, to + 1, count);
      if (milli > 1000) begin
        fail($sformatf("drain interval %0d core cycles x 1000 a request over the burst of %s, at most 1000", milli,
                       label[b]));
      end
      if (milli > worst) begin
        worst = milli;
        worst_burst = b;
      end
    end
    $display("[%0t] drain: worst drain interval over the sparse bursts %0d (%s), at most 1000", $time, worst,
             label[worst_burst]);
  endtask

  // The backlog leaves every row with rto 256, backoff set by the drain and rto_path 0. A sample on path 5 must
  // replace that rto although it is smaller, and a later, smaller one on path 6 must leave it, so each row's probe
  // falls due at the path 5 timeout, about 34 slots. A row that ignores its backoff keeps 256 slots, and one that
  // always sees it set takes the path 6 timeout of about 8 slots.
  task automatic run_backed_off_rows();
    int ticket;
    int first;
    int rto_lo;
    int rto_hi;
    int reported;
    real probe_t[NUM_CONN];
    real offset;
    real earliest;
    real latest;
    real stop;

    // Retire the backlog without a sample, since the newest packet of each row is a retransmission
    for (int c = 0; c < NUM_CONN; c++) ticket = queue_send(c, 7, c % 8);
    wait_ticket(ticket);
    wait_core(200);
    for (int c = 0; c < NUM_CONN; c++) queue_ack(c, 8, '0, c % 8);
    wait_acks_sent();
    wait_core(100);
    $display("[%0t] drain: backlog acknowledged, every row backed off to rto %0d..%0d", $time, model.rto_lo[0],
             model.rto_hi[0]);

    // Sample on path 5, about 11 slots
    for (int c = 0; c < NUM_CONN; c++) ticket = queue_send(c, 8, c % 8);
    wait_ticket(ticket);
    wait_until(ticket_time[ticket] + 10.0 * slot_ns());
    for (int c = 0; c < NUM_CONN; c++) queue_ack(c, 9, '0, 5);
    wait_acks_sent();
    wait_core(100);

    // Smaller sample on path 6, about 2.5 slots
    for (int c = 0; c < NUM_CONN; c++) ticket = queue_send(c, 9, c % 8);
    wait_ticket(ticket);
    wait_until(ticket_time[ticket] + 1.0 * slot_ns());
    for (int c = 0; c < NUM_CONN; c++) queue_ack(c, 10, '0, 6);
    wait_acks_sent();
    wait_core(100);

    // Probe every row
    first = next_ticket;
    for (int c = 0; c < NUM_CONN; c++) ticket = queue_send(c, 10, c % 8);
    wait_ticket(ticket);
    rto_lo = RTO_MAX;
    rto_hi = 0;
    for (int c = 0; c < NUM_CONN; c++) begin
      probe_t[c] = ticket_time[first + c];
      if (model.rto_lo[c] < rto_lo) rto_lo = model.rto_lo[c];
      if (model.rto_hi[c] > rto_hi) rto_hi = model.rto_hi[c];
    end
    $display("[%0t] drain: %0d probes sent after samples on paths 5 and 6, model rto %0d..%0d slots", $time, NUM_CONN,
             rto_lo, rto_hi);

    stop = $realtime + 60.0 * slot_ns();
    do begin
      wait_core(200);
      reported = 0;
      for (int c = 0; c < NUM_CONN; c++) reported += (model.reports_of(c, 10) > 0) ? 1 : 0;
    end while (reported < NUM_CONN && $realtime < stop);

    // Each probe once, at the path 5 timeout
    earliest = 1.0e9;
    latest = -1.0e9;
    foreach (loss_log_conn[j]) begin
      if (loss_log_seq[j] == 10 && loss_log_conn[j] < NUM_CONN) begin
        offset = (loss_log_time[j] - probe_t[loss_log_conn[j]]) / slot_ns();
        if (offset < earliest) earliest = offset;
        if (offset > latest) latest = offset;
      end
    end
    if (reported > 0) begin
      $display("[%0t] drain: %0d of %0d probes reported, %0.1f to %0.1f slots after their sends", $time, reported,
               NUM_CONN, earliest, latest);
    end
    for (int c = 0; c < NUM_CONN; c++) begin
      if (model.reports_of(c, 10) != 1) begin
        fail($sformatf("conn %0d probe seq 10 reported %0d times within 60 slots, expected once at rto %0d..%0d",
                       c, model.reports_of(c, 10), model.rto_lo[c], model.rto_hi[c]));
      end
    end
  endtask

  // Wait for STATUS to show the core ready after a core reset
  task automatic wait_core_ready();
    logic [31:0] value;
    int polls;
    polls = 0;
    value = '0;
    while (polls < 20 && !value[0]) begin
      reg_read(REG_STATUS, value);
      polls++;
    end
    if (!value[0]) fail("STATUS never showed core ready after the core reset");
  endtask

  // Count the reports since since_t of packets 0 to seqs - 1 on the given connections, and those after a limit
  task automatic check_report_limit(input string what, input int first_conn, input int conns, input int seqs,
                                    input real since_t, input real from_t, input string from_name, input real limit_t);
    int count;
    int late;
    real last_t;
    count = 0;
    late = 0;
    last_t = from_t;
    foreach (loss_log_conn[j]) begin
      if (loss_log_conn[j] >= first_conn && loss_log_conn[j] < first_conn + conns && loss_log_seq[j] < seqs &&
          loss_log_time[j] > since_t) begin
        count++;
        if (loss_log_time[j] > limit_t) late++;
        if (loss_log_time[j] > last_t) last_t = loss_log_time[j];
      end
    end
    $display("[%0t] drain_lap: %s: %0d of %0d reported, the last %0.0f core cycles (%0.1f slots) after %s, limit %0.0f cycles",
             $time, what, count, conns * seqs, (last_t - from_t) / core_ns, (last_t - from_t) / slot_ns(), from_name,
             (limit_t - from_t) / core_ns);
    if (count != conns * seqs) fail($sformatf("drain_lap: %s: %0d of %0d packets reported", what, count, conns * seqs));
    if (late > 0) begin
      fail($sformatf("drain_lap: %s: %0d reports after the limit, the last %0.0f core cycles after it (a lap is %0.0f)",
                     what, late, (last_t - limit_t) / core_ns, 256.0 * slot_ns() / core_ns));
    end
  endtask

  // Drain more than a lap behind the wheel pointer, with and without a stall of the loss port. Every expired entry
  // must be reported within the drain's backlog, never when the wheel pointer comes round to its slot again.
  task automatic run_drain_lap();
    watchdog_us = 200.0;
    start_run();
    run_lap_stall();
    core_reset_pulse(0.3, 8);
    wait_core_ready();
    run_lap_dense();
    finish_run();
  endtask

  // Forty packets expire two slots after their send and stall the drain behind a full loss FIFO. Then 24 more,
  // sent 9 slots apart with rto 10, fall due across the stalled slots, and the loss port opens 325 slots after the
  // first send. The limit allows 2 core cycles for each entry and each slot of the backlog, plus 100.
  task automatic run_lap_stall();
    int ticket;
    int stall_slots;
    real first_t;
    real release_t;
    real limit_t;
    real due_first;
    real due_last;
    real stop;

    stall_slots = 325;
    void'($value$plusargs("lap_stall=%d", stall_slots));
    set_cycles_per_us(16);
    set_initial_rto(2);
    model.backlog_ns = 400.0 * core_ns;

    // Early packets, with the loss port held low from before the first of them
    ready_mode = READY_LOW;
    ticket = queue_send(0, 0, 0);
    for (int c = 1; c < 40; c++) void'(queue_send(c, 0, c % 8));
    wait_ticket(ticket);
    first_t = ticket_time[ticket];
    due_first = first_t + 2.0 * slot_ns();

    // Packets due across the stalled slots
    set_initial_rto(10);
    for (int j = 0; j < 24; j++) begin
      wait_until(first_t + real'(12 + 9 * j) * slot_ns());
      ticket = queue_send(40 + j, 0, j % 8);
      wait_ticket(ticket);
    end
    due_last = ticket_time[ticket] + 10.0 * slot_ns();
    $display("[%0t] drain_lap: 64 packets due %0.0f to %0.0f slots after the first send, tx_loss_ready low", $time,
             (due_first - first_t) / slot_ns(), (due_last - first_t) / slot_ns());

    // Release the loss port
    wait_until(first_t + real'(stall_slots) * slot_ns());
    release_t = $realtime;
    ready_mode = READY_HIGH;
    limit_t = release_t + (100.0 + 2.0 * 64.0 + 2.0 * real'(stall_slots)) * core_ns;
    $display("[%0t] drain_lap: tx_loss_ready high after %0d slots, the drain about %0d slots behind", $time,
             stall_slots, stall_slots - 2);
    stop = release_t + 300.0 * slot_ns();
    while (losses_taken < 64 && $realtime < stop) wait_core(100);
    wait_core(100);
    check_report_limit("stall of the loss port", 0, 64, 1, first_t, release_t, "tx_loss_ready rose", limit_t);
  endtask

  // 32 packets on each of the 96 connections, with CYCLES_PER_US 1023 and rto 2047, are linked 255 slots ahead.
  // At CYCLES_PER_US 16 the drain visits them lap by lap and links them 255 slots ahead again, spread over the
  // slots it takes while they pass, until they fall due together. With the loss port open, each must be reported
  // within the backlog of 3,072 entries, one a core cycle, of the last due slot.
  task automatic run_lap_dense();
    int ticket;
    int first;
    int total;
    real switch_t;
    real due_end;
    real limit_t;
    real stop;

    set_cycles_per_us(1023);
    set_initial_rto(RTO_MAX);
    first = next_ticket;
    for (int s = 0; s < 32; s++) begin
      for (int c = 0; c < NUM_CONN; c++) ticket = queue_send(c, s, c % 8);
    end
    wait_ticket(ticket);
    total = 32 * NUM_CONN;
    $display("[%0t] drain_lap: %0d packets sent at CYCLES_PER_US 1023 with rto %0d in %0.0f ns", $time, total, RTO_MAX,
             ticket_time[ticket] - ticket_time[first]);
    set_cycles_per_us(16);
    switch_t = $realtime;

    // A tick is a core cycle from here, so no packet is due later than 16 x rto cycles on
    due_end = switch_t + real'(16 * RTO_MAX + 16) * core_ns;
    limit_t = due_end + real'(total + 200) * core_ns;
    stop = limit_t + 300.0 * slot_ns();
    while (losses_taken < 64 + total && $realtime < stop) wait_core(500);
    wait_core(100);
    check_report_limit("packets due together", 0, NUM_CONN, 32, switch_t, due_end, "the latest due time", limit_t);
  endtask

  function automatic void start_mixed_traffic(int first, int last, real rtt_us, real alt_us, int drops);
    for (int c = first; c <= last; c++) begin
      setup_conn(c, sched_next[c], c % 8, us_ns(rtt_us));
      for (int p = 0; p < 8; p++) rtt_alt_ns[c][p] = us_ns(alt_us);
      sched_active[c] = 1'b1;
      retx_on_loss[c] = 1'b1;
    end
    retx_delay_ns = us_ns(0.5);
    drop_per_mille = drops;
    traffic_on = 1'b1;
  endfunction

  // Core reset alone in mid-traffic
  task automatic run_reset_core();
    int phase;
    logic [31:0] value;
    int held_conn;
    int held_seq;
    int held_path;
    int ticket;
    real release_t;

    phase = 6000;
    void'($value$plusargs("cycles=%d", phase));
    watchdog_us = 150.0;
    start_run();
    set_cycles_per_us(64);
    set_initial_rto(8);
    model.backlog_ns = 200.0 * core_ns;
    start_mixed_traffic(0, 31, 3.0, 4.5, 30);
    wait_core(phase);

    // Keep one send offered across the reset, and nothing else
    traffic_on = 1'b0;
    if (!offer_valid) begin
      ticket = queue_send(40, 0, 0);
      sched_next[40] = 1;
      while (!offer_valid) @(negedge clk_tx);
    end
    hold_offers = 1'b1;
    held_conn = offer_conn;
    held_seq = offer_seq;
    held_path = offer_path;
    $display("[%0t] reset_core: asserting rst_core_n with conn %0d seq %0d offered", $time, offer_conn, offer_seq);

    ack_suspend = 1'b1;
    @(negedge clk_core);
    ack_valid = 1'b0;
    rst_core_n = 1'b0;
    core_reset_state = 1;
    model.core_reset($realtime, 10.0 * tx_ns);
    core_reset_bench_state();
    rx_base[held_conn] = held_seq;
    ack_cum[held_conn] = held_seq;
    ack_cum_prev[held_conn] = held_seq;

    // Acknowledgments while the core is in reset are ignored
    wait_core(3);
    ack_valid = 1'b1;
    ack_data = {7'd1, 16'(ack_cum[1] - 1), 32'h0, 3'd1, 6'd0};
    acks_sent++;
    @(negedge clk_core);
    ack_valid = 1'b0;
    wait_core(4);

    // Release with an acknowledgment in the first cycle after
    rst_core_n = 1'b1;
    release_t = $realtime;
    core_release_t = release_t;
    core_reset_state = 2;
    core_release_cycles = 0;
    ack_valid = 1'b1;
    ack_data = {7'd2, 16'(ack_cum[2] - 1), 32'h0, 3'd2, 6'd0};
    acks_sent++;
    model.cnt_hi[CNT_ACK_DROP]++;
    since_ack = 0;
    ack_suspend = 1'b0;

    // Offer the held send again if the port took it in the cycles before its ready fell, where it was lost
    if (!offer_valid) void'(queue_send(held_conn, held_seq, held_path));
    hold_offers = 1'b0;

    fork
      begin
        // A register request from the first ring cycle after the reset ends
        reg_read(REG_STATUS, value);
        if (value[0]) fail("STATUS shows core ready during initialization");
        reg_read(REG_CYCLES_PER_US, value);
        if (value != 900) fail($sformatf("CYCLES_PER_US %0d after core reset, expected 900", value));
        reg_read(REG_INITIAL_RTO, value);
        if (value != 100) fail($sformatf("INITIAL_RTO %0d after core reset, expected 100", value));
      end
      begin
        // Acknowledgments during initialization are dropped and counted
        wait_core(20);
        queue_ack(3, ack_cum[3], '0, 3);
        wait_core(80);
        queue_ack(4, ack_cum[4], '0, 4);
        wait_core(100);
        queue_ack(5, ack_cum[5], '0, 5);
      end
    join

    // The held send is taken once the core is ready, and learns its connection
    while (offer_valid) @(negedge clk_tx);
    $display("[%0t] reset_core: held send accepted %0.0f ns after the reset ended", $time, last_accept_t - release_t);
    reg_read(REG_STATUS, value);
    if (!value[0]) fail("STATUS does not show core ready after initialization");
    wait_core(100);

    // Acknowledgments of packets sent before the reset are dropped until the connection's next send
    queue_ack(6, seq_add(ack_cum[6], 16'hFFFF), '0, 6);
    queue_ack(held_conn, seq_add(ack_cum[held_conn], 16'hFFFE), '0, held_conn % 8);
    wait_acks_sent();
    wait_core(100);
    check_counters("after the core reset");

    // Registers are back at their reset values; set the test rates again and resume
    set_cycles_per_us(64);
    set_initial_rto(8);
    start_mixed_traffic(0, 31, 3.0, 4.5, 30);
    wait_core(phase);
    traffic_on = 1'b0;
    for (int c = 0; c < NUM_CONN; c++) retx_on_loss[c] = 1'b0;
    run_core_reset_edges();
    finish_run();
  endtask

  // Drive rst_core_n low offset_ns after a clk_tx rise and keep it low for at least the given number of core
  // cycles, releasing it at the same clk_tx phase
  task automatic core_reset_pulse(input real offset_ns, input int hold);
    ack_suspend = 1'b1;
    @(negedge clk_core);
    ack_valid = 1'b0;
    @(posedge clk_tx);
    #(offset_ns);
    rst_core_n = 1'b0;
    core_reset_state = 1;
    model.core_reset($realtime, 10.0 * tx_ns);
    core_reset_bench_state();
    #($ceil(real'(hold) * core_ns / tx_ns) * tx_ns);
    rst_core_n = 1'b1;
    core_release_t = $realtime;
    core_reset_state = 2;
    core_release_cycles = 0;
    since_ack = 0;
    ack_suspend = 1'b0;
  endtask

  // Core resets alone at eight phases and lengths, with a send offered in every cycle and, in every second trial,
  // loss requests waiting behind tx_loss_ready low
  task automatic run_core_reset_edges();
    real offsets[8];
    int holds[8];
    int ticket;
    int waited;
    int open_trials;

    offsets = '{0.15, 0.35, 0.55, 0.75, 0.95, 0.05, 0.25, 0.85};
    holds = '{3, 4, 6, 8, 12, 5, 10, 3};
    $display("[%0t] reset_core: %0d core resets alone with tx_send_valid held high, the port closed from E4", $time,
             $size(offsets));
    open_trials = 0;
    foreach (offsets[i]) begin
      // Fill the loss FIFO from 20 packets that time out in one slot
      if (i % 2 == 1) begin
        set_cycles_per_us(16);
        set_initial_rto(1);
        ready_mode = READY_LOW;
        for (int c = 64; c < 84; c++) ticket = queue_send(c, 0, c % 8);
        wait_ticket(ticket);
        wait_until(ticket_time[ticket] + 4.0 * slot_ns());
      end

      stream_sends(100);
      while (!offer_valid) @(negedge clk_tx);
      core_reset_pulse(offsets[i], holds[i]);
      ready_mode = READY_HIGH;

      // Wait for the port to open after the core's initialization
      waited = 0;
      while (pin_reopen_edge[PIN_CORE] == 0 && waited < 2000) begin
        @(negedge clk_tx);
        waited++;
      end
      if (pin_reopen_edge[PIN_CORE] == 0) fail("tx_send_ready still low 2000 cycles after the core reset");
      if (pin_failed[PIN_CORE]) open_trials++;
      $display("[%0t] reset_core: trial %0d, rst_core_n low %0.2f ns after a clk_tx rise for %0d core cycles: %s",
               $time, i, offsets[i], holds[i], reset_edges_note(PIN_CORE));
      stop_stream();
      repeat (20) @(negedge clk_tx);
    end
    $display("[%0t] reset_core: tx port open after E4 in %0d of %0d trials", $time, open_trials, $size(offsets));
  endtask

  // Transmit reset alone in mid-traffic, with loss requests taken before it and queued at it
  task automatic run_reset_tx();
    int phase;
    int ticket;
    real batch_t;
    int tainted_count;
    int taint_cycles;
    int seen[MAX_CONN];
    real release_t;
    real stop;
    bit done;

    phase = 5000;
    void'($value$plusargs("cycles=%d", phase));
    watchdog_us = 200.0;
    start_run();
    set_cycles_per_us(64);
    set_initial_rto(8);
    model.backlog_ns = 300.0 * core_ns;
    start_mixed_traffic(0, 31, 3.0, 4.5, 30);
    wait_core(phase);

    // Batch A: reported and taken before the reset, never retransmitted
    for (int c = 48; c < 60; c++) begin
      ticket = queue_send(c, 0, 2);
      sched_next[c] = 1;
    end
    wait_ticket(ticket);
    wait_until($realtime + us_ns(8.0) + 4.0 * slot_ns());

    // Batch B: expires while tx_loss_ready is low, so its requests wait in the loss FIFO
    for (int c = 64; c < 88; c++) begin
      ticket = queue_send(c, 0, 3);
      sched_next[c] = 1;
    end
    wait_ticket(ticket);
    batch_t = ticket_time[ticket];
    wait_until(batch_t + us_ns(6.0));
    ready_mode = READY_LOW;
    wait_until(batch_t + us_ns(12.0));

    $display("[%0t] reset_tx: asserting rst_tx_n, send offered %0b, loss request waiting %0b", $time, offer_valid,
             tx_loss_valid);
    @(negedge clk_tx);
    rst_tx_n = 1'b0;
    rst_exempt = 1'b1;
    repeat (5) @(negedge clk_tx);
    taint_cycles = 60;
    void'($value$plusargs("taint_cycles=%d", taint_cycles));
    tainted_count = model.tx_reset_begin($realtime - 5.0 * tx_ns, real'(taint_cycles) * core_ns + 5.0 * tx_ns);
    mark_tainted();
    repeat (4) @(negedge clk_tx);
    ready_mode = READY_HIGH;
    rst_tx_n = 1'b1;
    release_t = $realtime;
    model.tx_reset_end(release_t);
    repeat (3) @(negedge clk_tx);
    rst_exempt = 1'b0;

    // Traffic goes on, and more connections join
    start_mixed_traffic(32, 47, 3.0, 4.5, 30);
    wait_core(phase);

    // Wait for the repeats, allowing for the sweep and one timeout under the doubled rto
    stop = release_t + us_ns(40.0);
    do begin
      wait_core(500);
      for (int c = 0; c < NUM_CONN; c++) seen[c] = 0;
      foreach (loss_log_conn[i]) seen[loss_log_conn[i]]++;
      done = 1'b1;
      for (int c = 48; c < 60; c++) if (seen[c] < 2) done = 1'b0;
      for (int c = 64; c < 88; c++) if (seen[c] < 1) done = 1'b0;
    end while (!done && $realtime < stop);
    $display("[%0t] reset_tx: %0s %0.0f ns after the reset ended", $time,
             done ? "every batch A and B packet reported" : "gave up waiting for the repeats", $realtime - release_t);

    // Every batch A packet is reported again, every batch B packet at least once
    for (int c = 48; c < 60; c++) begin
      if (seen[c] != 2) fail($sformatf("batch A conn %0d reported %0d times, expected 2 (once before the reset, once after)", c, seen[c]));
    end
    for (int c = 64; c < 88; c++) begin
      if (seen[c] < 1 || seen[c] > 2) fail($sformatf("batch B conn %0d reported %0d times, expected 1 or 2", c, seen[c]));
    end

    run_idle_tx_reset();
    run_tx_reset_edges();
    finish_run();
  endtask

  // Offer sends to connection PROBE_CONN, which the core drops and counts, so that tx_send_valid stays high and a
  // send lost at a reset changes no connection
  function automatic void stream_sends(int count);
    for (int i = 0; i < count; i++) void'(queue_send(PROBE_CONN, i, 0));
  endfunction

  function automatic void stop_stream();
    dq_conn.delete();
    dq_seq.delete();
    dq_path.delete();
    dq_ticket.delete();
  endfunction

  // Drive rst_tx_n low offset_ns after a clk_tx rise and keep it low for the given number of cycles
  task automatic tx_reset_pulse(input real offset_ns, input int hold);
    real fall_t;
    real release_t;
    int waited;

    @(posedge clk_tx);
    #(offset_ns);
    fall_t = $realtime;
    rst_tx_n = 1'b0;
    rst_exempt = 1'b1;
    #(real'(hold) * tx_ns);
    rst_tx_n = 1'b1;
    release_t = $realtime;
    void'(model.tx_reset_begin(fall_t, 60.0 * core_ns));
    mark_tainted();
    model.tx_reset_end(release_t, 1'b1);
    repeat (3) @(negedge clk_tx);
    rst_exempt = 1'b0;

    // Wait for the port to open again
    waited = 0;
    while (pin_reopen_edge[PIN_TX] == 0 && waited < 200) begin
      @(negedge clk_tx);
      waited++;
    end
    if (pin_reopen_edge[PIN_TX] == 0) fail("tx_send_ready still low 200 cycles after the tx reset");
  endtask

  // Transmit resets at twelve phases and lengths on an idle block, with a send offered in every cycle
  task automatic run_tx_reset_edges();
    real offsets[12];
    int holds[12];
    int open_trials;

    offsets = '{0.10, 0.30, 0.45, 0.70, 0.90, 0.20, 0.60, 0.80, 0.05, 0.40, 0.65, 0.95};
    holds = '{3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 3, 12};

    // Retire batch C, so that no reset has a packet to report again
    for (int c = 0; c < NUM_CONN; c++) begin
      if (model.conn_valid[c] && !tainted[c] && model.conn_una[c] != model.conn_next[c]) begin
        queue_ack(c, model.conn_next[c], '0, path_a[c]);
      end
    end
    wait_acks_sent();
    wait_core(200);

    stream_sends(600);
    while (!offer_valid) @(negedge clk_tx);
    $display("[%0t] reset_tx: %0d resets with tx_send_valid held high, the port closed from E4 to R3", $time,
             $size(offsets));
    open_trials = 0;
    foreach (offsets[i]) begin
      tx_reset_pulse(offsets[i], holds[i]);
      if (pin_failed[PIN_TX]) open_trials++;
      $display("[%0t] reset_tx: trial %0d, rst_tx_n low %0.2f ns after a clk_tx rise for %0d cycles: %s", $time, i,
               offsets[i], holds[i], reset_edges_note(PIN_TX));
      repeat (20) @(negedge clk_tx);
    end
    stop_stream();
    $display("[%0t] reset_tx: tx port open after E4 or before R4 in %0d of %0d trials", $time, open_trials,
             $size(offsets));
  endtask

  // Second tx reset, on an idle block, where the interface bounds the recovery sweep by 2 x NUM_CONN cycles plus one
  // cycle per packet inserted. Batch C has one reported packet on each of 12 connections.
  task automatic run_idle_tx_reset();
    int batch[$];
    int ticket;
    int inserts;
    int reports;
    real batch_t;
    real release_t;
    real limit;
    real last_t;
    real stop;

    // Stop new sends and acknowledge every outstanding packet
    traffic_on = 1'b0;
    for (int c = 0; c < NUM_CONN; c++) retx_on_loss[c] = 1'b0;
    rq_conn.delete();
    rq_seq.delete();
    rq_time.delete();
    stop = $realtime + 20000.0;
    while ((offer_valid || dl_item.num() > 0 || rx_fifo.size() > 0) && $realtime < stop) @(negedge clk_core);
    wait_core(200);
    for (int c = 0; c < NUM_CONN; c++) begin
      if (model.conn_valid[c] && !tainted[c] && model.conn_una[c] != model.conn_next[c]) begin
        queue_ack(c, model.conn_next[c], '0, path_a[c]);
      end
    end

    // A tainted connection lost its last few sends, so its next_seq is a little below the bench's. Acknowledgments
    // counting down from the bench's value retire everything, since those beyond next_seq and those below the new
    // una are dropped.
    for (int c = 0; c < NUM_CONN; c++) begin
      if (tainted[c]) begin
        for (int j = 0; j < 8; j++) queue_ack(c, seq_add(sched_next[c], 65536 - j), '0, path_a[c]);
      end
    end
    wait_acks_sent();
    wait_until($realtime + 4.0 * slot_ns());

    // Batch C: reported once and never retransmitted
    set_initial_rto(4);
    for (int c = 60; c < 64; c++) batch.push_back(c);
    for (int c = 88; c < 96; c++) batch.push_back(c);
    foreach (batch[i]) begin
      ticket = queue_send(batch[i], 0, 5);
      sched_next[batch[i]] = 1;
    end
    wait_ticket(ticket);
    batch_t = ticket_time[ticket];
    wait_until(batch_t + 20.0 * slot_ns());
    foreach (batch[i]) begin
      if (model.reports_of(batch[i], 0) != 1) fail($sformatf("batch C conn %0d reported %0d times before the reset", batch[i], model.reports_of(batch[i], 0)));
    end

    inserts = batch.size();

    $display("[%0t] reset_tx: asserting rst_tx_n on an idle block", $time);
    @(negedge clk_tx);
    rst_tx_n = 1'b0;
    rst_exempt = 1'b1;
    repeat (5) @(negedge clk_tx);
    void'(model.tx_reset_begin($realtime - 5.0 * tx_ns, 5.0 * tx_ns));
    repeat (4) @(negedge clk_tx);
    rst_tx_n = 1'b1;
    release_t = $realtime;
    model.tx_reset_end(release_t, 1'b1);
    repeat (3) @(negedge clk_tx);
    rst_exempt = 1'b0;

    // Allow for the synchronizers, the sweep, the slot after the wheel pointer, the drain and the crossing
    limit = release_t + 12.0 * tx_ns + real'(20 + 2 * NUM_CONN + inserts + batch.size() + 40) * core_ns + slot_ns();
    stop = limit + 40.0 * slot_ns();
    do begin
      wait_core(200);
      reports = 0;
      foreach (batch[i]) reports += (model.reports_of(batch[i], 0) >= 2) ? 1 : 0;
    end while (reports < batch.size() && $realtime < stop);
    wait_core(200);
    last_t = release_t;
    foreach (batch[i]) begin
      reports = 0;
      foreach (loss_log_conn[j]) begin
        if (loss_log_conn[j] == batch[i] && loss_log_time[j] > release_t) begin
          reports++;
          if (loss_log_time[j] > last_t) last_t = loss_log_time[j];
        end
      end
      if (reports != 1) fail($sformatf("batch C conn %0d reported %0d times after the idle tx reset, expected once", batch[i], reports));
    end
    $display("[%0t] reset_tx: idle sweep with up to %0d inserts, last repeat %0.0f ns after the reset ended (limit %0.0f ns)",
             $time, inserts, last_t - release_t, limit - release_t);
    if (last_t > limit) begin
      fail($sformatf("recovery sweep on an idle block: last repeat %0.0f ns after the reset, limit %0.0f ns", last_t - release_t,
                     limit - release_t));
    end
  endtask

  // Register ring reset alone, with core and tx traffic running
  // Send an upstream response frame, optionally behind a read of our own, and check both come out whole
  task automatic ring_forward_check(input int frame, input bit with_request, input int lead, input int gap);
    logic [7:0] forwarded [6];
    logic [7:0] first [6];
    logic [7:0] second [6];
    int waited;
    int expected;
    bit first_forwarded;
    bit second_forwarded;

    for (int i = 0; i < 6; i++) begin
      forwarded[i] = 8'(frame * 53 + i * 71 + 17);
    end
    forwarded[0][7] = 1'b1;
    expected = with_request ? 12 : 6;
    ring_rx.delete();
    ring_expect = 1'b1;

    // Place the forwarded bytes across the moment the answer is ready
    if (with_request) begin
      ring_byte(8'h02);
      ring_byte(8'(REG_CYCLES_PER_US));
      repeat (4) ring_byte(8'h00);
    end
    ring_quiet();
    repeat (lead) ring_quiet();
    for (int i = 0; i < 6; i++) begin
      ring_byte(forwarded[i]);
      repeat (gap) ring_quiet();
    end
    ring_quiet();

    waited = 0;
    while (ring_rx.size() < expected && waited < 300) begin
      @(negedge clk_ring);
      waited++;
    end
    repeat (4) @(negedge clk_ring);
    ring_expect = 1'b0;
    if (ring_rx.size() != expected) begin
      fail($sformatf("forwarding frame %0d: %0d bytes on ring_out, expected %0d", frame, ring_rx.size(), expected));
      return;
    end

    // Compare each half against the forwarded frame
    first_forwarded = 1'b1;
    second_forwarded = with_request;
    for (int i = 0; i < 6; i++) begin
      first[i] = ring_rx[i];
      second[i] = with_request ? ring_rx[i + 6] : 8'h00;
      if (first[i] != forwarded[i]) first_forwarded = 1'b0;
      if (with_request && second[i] != forwarded[i]) second_forwarded = 1'b0;
    end
    if (!with_request) begin
      if (!first_forwarded) begin
        fail($sformatf("forwarding frame %0d: sent %p, ring_out %p", frame, forwarded, first));
      end
    end else if (!(first_forwarded && second[0] == 8'h82 && second[1] == 8'(REG_CYCLES_PER_US))
                 && !(second_forwarded && first[0] == 8'h82 && first[1] == 8'(REG_CYCLES_PER_US))) begin
      fail($sformatf("forwarding frame %0d around a response: sent %p, ring_out %p then %p",
                     frame, forwarded, first, second));
    end
    $display("[%0t] reset_ring: forwarded frame %0d (request %0d, lead %0d, gap %0d) intact", $time, frame,
             with_request, lead, gap);
  endtask

  task automatic run_reset_ring();
    logic [31:0] value;
    bit err;
    bit ok;
    int extra;

    watchdog_us = 100.0;
    start_run();
    set_cycles_per_us(64);
    set_initial_rto(8);
    start_mixed_traffic(0, 15, 3.0, 4.5, 30);
    wait_core(2000);

    // Reset in the middle of a request: no response may follow
    ring_expect = 1'b0;
    ring_byte(8'h02);
    ring_byte(8'(REG_ID));
    ring_byte(8'h00);
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    rst_ring_n = 1'b0;
    repeat (5) @(negedge clk_ring);

    // Release with a request in the first ring cycle after. Its bytes are all 0x02 (read CYCLES_PER_US), so
    // however many the node drops while it leaves reset, the rest still frames as that read.
    rst_ring_n = 1'b1;
    ring_rx.delete();
    ring_expect = 1'b1;
    ring_in_valid = 1'b1;
    ring_in_data = 8'h02;
    repeat (5) ring_byte(8'h02);
    ring_quiet();
    ring_wait_response(2, REG_CYCLES_PER_US, value, err, ok, 60);
    extra = 0;
    while (!ok && extra < 5) begin
      ring_byte(8'h02);
      ring_quiet();
      extra++;
      ring_wait_response(2, REG_CYCLES_PER_US, value, err, ok, 60);
    end
    if (!ok) begin
      repeat (6) ring_byte(8'h02);
      ring_quiet();
      ring_wait_response(2, REG_CYCLES_PER_US, value, err, ok, 60);
      extra = 6;
    end
    repeat (2) @(negedge clk_ring);
    ring_expect = 1'b0;
    if (!ok) begin
      fail("no response to the request sent in the first ring cycle after the ring reset");
    end else begin
      $display("[%0t] reset_ring: request from the first cycle answered after %0d extra bytes, CYCLES_PER_US %0d",
               $time, extra, value);
      if (value != 64) fail($sformatf("CYCLES_PER_US %0d after ring reset, expected 64 (kept)", value));
    end

    // Reset while the node waits for the core's answer: the access is abandoned and nothing is sent
    ring_expect = 1'b0;
    ring_byte(8'h02);
    ring_byte(8'(REG_INITIAL_RTO));
    repeat (4) ring_byte(8'h00);
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    rst_ring_n = 1'b0;
    repeat (5) @(negedge clk_ring);
    rst_ring_n = 1'b1;
    repeat (60) @(negedge clk_ring);

    reg_read(REG_INITIAL_RTO, value);
    if (value != 8) fail($sformatf("INITIAL_RTO %0d after ring reset, expected 8 (kept)", value));
    reg_read(REG_CYCLES_PER_US, value);
    if (value != 64) fail($sformatf("CYCLES_PER_US %0d after ring reset, expected 64 (kept)", value));

    // Forward upstream responses alone and across the node's own answer
    ring_forward_check(1, 1'b0, 0, 0);
    reg_read(REG_INITIAL_RTO, value);
    ring_forward_check(2, 1'b0, 0, 2);
    for (int lead = 0; lead < 6; lead++) begin
      ring_forward_check(3 + lead, 1'b1, lead, lead % 3);
    end
    ring_forward_check(9, 1'b1, 2, 0);
    reg_read(REG_CYCLES_PER_US, value);
    if (value != 64) fail($sformatf("CYCLES_PER_US %0d after forwarding, expected 64", value));
    wait_core(2000);
    finish_run();
  endtask

  // Ring reuse: RTO above the 8.2 us reuse interval at full send rate, so entries are reused in the wheel
  task automatic run_reuse();
    int cycles;
    cycles = 40000;
    void'($value$plusargs("cycles=%d", cycles));
    watchdog_us = 200.0;
    start_run();
    set_initial_rto(8);
    model.backlog_ns = 300.0 * core_ns;
    start_mixed_traffic(0, NUM_CONN - 1, 3.0, 6.0, 10);
    wait_core(cycles);
    finish_run();
  endtask

  // Long timeouts: beyond 256 us, backing off to retry 7 at the clamp, deadlines inside a slot, and a drain
  // that falls behind over slots holding long-timeout entries
  task automatic run_long_timeout();
    int ticket;
    real group_t;
    int reports;
    int retries[$];
    real stop;
    real phase_sent[32];
    real phase_hi;
    real lateness;
    real worst;
    int found;

    watchdog_us = 300.0;
    start_run();
    set_cycles_per_us(16);
    set_initial_rto(1);
    model.backlog_ns = 400.0 * core_ns;

    // Conn 0 backs off: every loss request is answered with a retransmission, eight times
    setup_conn(0, 1, 0, 0.0);
    retx_on_loss[0] = 1'b1;
    retx_budget[0] = 8;
    retx_delay_ns = 0.0;
    ticket = queue_send(0, 0, 0);
    wait_ticket(ticket);

    // Deadlines at every tick phase of a slot. A tick is one core cycle here, and sends 17 cycles apart move the
    // deadline by about one tick within its slot each time.
    set_initial_rto(20);
    for (int i = 0; i < 32; i++) begin
      ticket = queue_send(16 + i, 0, 1);
      sched_next[16 + i] = 1;
      wait_ticket(ticket);
      phase_sent[i] = ticket_time[ticket];
      wait_core(16);
    end
    $display("[%0t] long_timeout: 32 packets with rto 20 sent over %0.0f ticks", $time,
             (phase_sent[31] - phase_sent[0]) / (slot_ns() / 16.0));

    // Timeouts beyond 256 us, and rto doubling to the clamp on conn 2
    set_initial_rto(400);
    ticket = queue_send(1, 0, 2);
    for (int s = 0; s < 4; s++) ticket = queue_send(2, s, 2);
    for (int c = 64; c < 72; c++) ticket = queue_send(c, 0, 3);
    wait_ticket(ticket);
    group_t = ticket_time[ticket];

    // Entries that expire just before the long group's first visit, while the loss port stalls
    set_initial_rto(240);
    for (int c = 72; c < 92; c++) ticket = queue_send(c, 0, 4);
    wait_ticket(ticket);
    wait_until(group_t + us_ns(244.0));
    ready_mode = READY_LOW;
    wait_until(group_t + us_ns(266.0));
    ready_mode = READY_HIGH;

    // Wait for conn 0's ninth report
    stop = $realtime + us_ns(8000.0);
    reports = 0;
    while (reports < 9 && $realtime < stop) begin
      wait_core(200);
      reports = 0;
      foreach (loss_log_conn[i]) if (loss_log_conn[i] == 0) reports++;
    end
    foreach (loss_log_conn[i]) begin
      if (loss_log_conn[i] == 0) begin
        retries.push_back(loss_log_retry[i]);
        $display("[%0t] long_timeout: conn 0 retry %0d reported at %0.1f ns", $time, loss_log_retry[i], loss_log_time[i]);
      end
    end

    // Each deadline inside a slot is reported in the slot after it, never a lap of the wheel later
    worst = -1.0e9;
    for (int i = 0; i < 32; i++) begin
      found = 0;
      phase_hi = phase_sent[i] + 30.0 * core_ns + 21.0 * slot_ns() + 60.0 * core_ns;
      foreach (loss_log_conn[j]) begin
        if (loss_log_conn[j] == 16 + i && loss_log_seq[j] == 0) begin
          found++;
          lateness = loss_log_time[j] - (phase_sent[i] + 20.0 * slot_ns());
          if (lateness > worst) worst = lateness;
          if (loss_log_time[j] > phase_hi) begin
            fail($sformatf("conn %0d with rto 20 sent at %0.1f ns reported at %0.1f ns, after the slot of its deadline (%0.1f ns)",
                           16 + i, phase_sent[i], loss_log_time[j], phase_hi));
          end
        end
      end
      if (found != 1) fail($sformatf("conn %0d with rto 20 reported %0d times, expected once", 16 + i, found));
    end
    $display("[%0t] long_timeout: rto 20 reports at most %0.1f ticks after send + 20 slots", $time, worst / (slot_ns() / 16.0));

    if (retries.size() != 9) begin
      fail($sformatf("conn 0 gave %0d loss requests, expected 9", retries.size()));
    end else begin
      for (int i = 0; i < 9; i++) begin
        if (retries[i] != ((i > 7) ? 7 : i)) fail($sformatf("conn 0 report %0d has retry %0d", i, retries[i]));
      end
    end
    finish_run();
  endtask

  // Two paths on one connection, and the retransmission-sample rule
  task automatic run_two_path();
    real start_t;
    int conn6_losses[8];
    int bucket;
    int idle[$];
    int leads[3];

    watchdog_us = 150.0;
    start_run();
    set_cycles_per_us(64);
    set_initial_rto(60);
    model.backlog_ns = 200.0 * core_ns;
    jitter_ns = us_ns(1.0);
    retx_delay_ns = us_ns(0.5);

    // Conn 5 starts on the slow path, so its first sample comes from path 1
    setup_conn(5, 0, 1, us_ns(4.0));
    rtt_ns[5][1] = us_ns(40.0);
    pace_ns[5] = us_ns(2.0);
    sched_active[5] = 1'b1;
    retx_on_loss[5] = 1'b1;
    traffic_on = 1'b1;
    while (!model.conn_valid[5]) @(negedge clk_core);
    start_t = $realtime;
    wait_core(100);

    // Conn 6 keeps path 0, learned with a small initial rto
    set_initial_rto(2);
    setup_conn(6, 0, 0, us_ns(4.0));
    pace_ns[6] = us_ns(2.0);
    sched_active[6] = 1'b1;
    retx_on_loss[6] = 1'b1;

    wait_until(start_t + us_ns(50.0));
    path_b[5] = 0;
    path_alternate[5] = 1'b1;
    pace_ns[5] = us_ns(1.0);
    $display("[%0t] two_path: conn 5 now alternates paths 1 (40 us) and 0 (4 us)", $time);

    wait_until(start_t + us_ns(100.0));
    rtt_ns[6][0] = us_ns(30.0);
    $display("[%0t] two_path: conn 6 round trip raised from 4 us to 30 us", $time);

    wait_until(start_t + us_ns(400.0));

    // Count conn 6's loss requests in 50 us steps. The model has checked every report of conn 5 against its window.
    foreach (loss_log_conn[i]) begin
      if (loss_log_conn[i] == 6) begin
        bucket = int'((loss_log_time[i] - start_t) / us_ns(50.0));
        if (bucket >= 0 && bucket < 8) conn6_losses[bucket]++;
      end
    end
    $display("[%0t] two_path: conn 5 samples on path 1: %0d, on path 0: %0d, rto %0d..%0d", $time,
             model.samples[5][1], model.samples[5][0], model.rto_lo[5], model.rto_hi[5]);
    for (int i = 0; i < 8; i++) begin
      $display("[%0t] two_path: conn 6 loss requests in %0d..%0d us: %0d", $time, 50 * i, 50 * (i + 1), conn6_losses[i]);
    end
    if (model.samples[5][1] == 0) fail("conn 5 never took a sample on its slow path");
    if (conn6_losses[7] != 0) fail("conn 6 still loses packets at the end: its timeout did not rise above the round trip");
    $display("[%0t] two_path: conn 6 rto %0d..%0d slots after the raise to 30 us", $time, model.rto_lo[6], model.rto_hi[6]);

    // Idle connections take the bank hold-back rounds
    for (int c = 0; c < NUM_CONN; c++) begin
      if (c != 5 && c != 6) idle.push_back(c);
    end
    leads = '{0, 10, 20};
    foreach (leads[i]) run_bank_hold(idle, leads[i]);
    finish_run();
  endtask

  // Drain reads against merges that wait for their bank. Due entries, all in ring bank 11, form a backlog
  // behind a full loss FIFO and are retransmitted in their send order, the reverse of the drain's. Once the
  // loss port opens, the drain's reads keep the bank busy, so the merges wait at the bank and in the send
  // path while the drain reaches their entries. Every retransmission must be reported once with retry 1.
  task automatic run_bank_hold(ref int conns[$], input int lead);
    int group[$];
    int seqs[$];
    int c;
    int s;
    int ticket;
    int reported;
    real last_t;
    real stop;

    set_initial_rto(2);
    ready_mode = READY_LOW;

    // Fillers, due first, fill the loss FIFO and stall the drain
    for (int i = 0; i < 6; i++) begin
      c = conns.pop_front();
      for (int k = 0; k < 5; k++) ticket = queue_send(c, k, 2);
    end

    // One entry in bank 11 on each of 24 connections
    for (int i = 0; i < 24; i++) begin
      c = conns.pop_front();
      s = (c ^ 11) & 15;
      group.push_back(c);
      seqs.push_back(s);
      ticket = queue_send(c, s, 2);
    end
    wait_ticket(ticket);
    last_t = ticket_time[ticket];
    wait_until(last_t + 5.0 * slot_ns());

    // Retransmit every entry and open the loss port around the first commits
    foreach (group[i]) ticket = queue_send(group[i], seqs[i], 2);
    wait_core(lead);
    ready_mode = READY_HIGH;
    wait_ticket(ticket);

    stop = $realtime + 40.0 * slot_ns();
    do begin
      wait_core(200);
      reported = 0;
      foreach (group[i]) reported += (model.reports_of(group[i], seqs[i]) > 0) ? 1 : 0;
    end while (reported < group.size() && $realtime < stop);
    $display("[%0t] two_path: %0d of %0d bank 11 retransmissions reported, loss port opened at offset %0d", $time,
             reported, group.size(), lead);
    if (reported != group.size()) begin
      fail($sformatf("%0d of %0d bank 11 retransmissions reported", reported, group.size()));
    end
  endtask

  // Range: register limits, window full, stale sends, acknowledgments out of range, sequence wrap
  task automatic run_range();
    logic [31:0] value;
    bit err;
    send_kind_e kind;
    int ticket;
    real stop;

    watchdog_us = 100.0;
    start_run();

    // Register limits
    reg_write(REG_CYCLES_PER_US, 5, value);
    if (value != 16) fail($sformatf("CYCLES_PER_US write 5 returned %0d, expected 16", value));
    reg_read(REG_CYCLES_PER_US, value);
    if (value != 16) fail($sformatf("CYCLES_PER_US reads %0d after writing 5", value));
    set_cycles_per_us(64);
    reg_write(REG_INITIAL_RTO, 0, value);
    if (value != 1) fail($sformatf("INITIAL_RTO write 0 returned %0d, expected 1", value));
    set_initial_rto(100);
    reg_write(REG_ACK_COUNT, 32'h1234, value);
    if (value != 0) fail($sformatf("write to ACK_COUNT returned %0d, expected the unchanged 0", value));
    reg_read(REG_ACK_COUNT, value);
    if (value != 0) fail($sformatf("ACK_COUNT reads %0d after a write", value));
    ring_access(1'b0, 9, 32'h0, value, err);
    $display("[%0t] range: read of register 9 answered, error bit %0b", $time, err);

    // Conn 10: a full window, then stale sends and a retransmission
    for (int s = 100; s < 132; s++) ticket = queue_send(10, s, 2);
    wait_ticket(ticket);
    send_now(10, 132, 2, kind);
    expect_kind(kind, SEND_FULL, "seq 132 past a full window");
    wait_core(100);
    queue_ack(10, 101, '0, 2);
    wait_acks_sent();
    wait_core(60);
    send_now(10, 132, 2, kind);
    expect_kind(kind, SEND_NEW, "seq 132 after una moved");
    send_now(10, 90, 2, kind);
    expect_kind(kind, SEND_STALE, "seq 90 below una");
    send_now(10, 140, 2, kind);
    expect_kind(kind, SEND_STALE, "seq 140 beyond next_seq");
    send_now(10, 105, 2, kind);
    expect_kind(kind, SEND_RETRANSMIT, "seq 105 again");
    wait_core(100);

    // Acknowledgments out of range and to a connection never learned
    queue_ack(10, 99, '0, 2);
    queue_ack(10, 150, '0, 2);
    queue_ack(50, 3, '0, 2);

    // Selective bits 0..30 acknowledge 102..132; bit 31 names 133, beyond next_seq, and must not touch
    // ring slot 5, which holds the unacknowledged seq 101
    queue_ack(10, 101, 32'hFFFF_FFFF, 2);
    wait_acks_sent();
    wait_core(60);
    send_now(10, 133, 2, kind);
    expect_kind(kind, SEND_FULL, "seq 133 with seq 101 still outstanding");

    // Conn 11 across the sequence wrap
    for (int i = 0; i < 10; i++) ticket = queue_send(11, seq_add(65530, i), 4);
    wait_ticket(ticket);
    wait_core(100);
    queue_ack(11, 2, '0, 4);
    queue_ack(11, 2, 32'h1, 4);

    // The highest resident connection
    send_now(NUM_CONN - 1, 7, 7, kind);
    expect_kind(kind, SEND_LEARN, "the highest resident connection");
    wait_core(100);
    queue_ack(NUM_CONN - 1, 8, '0, 7);
    wait_acks_sent();
    wait_core(100);
    check_counters("after the range checks");

    // Check the out-of-range connections against witnesses. Every other resident connection holds packets 700 and
    // 701 in the wheel, so a send or acknowledgment that reached a resident row or list (under any truncation of
    // the connection number) shows up as a wrong retry count, a missing or extra loss request, or a counter.
    run_out_of_range();

    // Seq 101 of conn 10 and seq 2 of conn 11 time out too
    stop = $realtime + us_ns(120.0);
    while ((model.reports_of(10, 101) == 0 || model.reports_of(11, 2) == 0) && $realtime < stop) wait_core(200);
    if (model.reports_of(10, 101) != 1) fail("conn 10 seq 101 was not reported");
    if (model.reports_of(11, 2) != 1) fail("conn 11 seq 2 was not reported");
    finish_run();
  endtask

  // Sends and acknowledgments to connections NUM_CONN and up are taken, dropped and counted, and disturb no
  // resident connection
  task automatic run_out_of_range();
    int ticket;
    int witnesses;
    int reported;
    real stop;
    logic [31:0] send_drops;
    logic [31:0] ack_drops;
    logic [31:0] value;

    // Timeouts of 60 slots keep the witness packets linked until after the out-of-range traffic
    set_initial_rto(60);
    model.backlog_ns = 400.0 * core_ns;
    witnesses = 0;
    for (int c = 0; c < NUM_CONN - 1; c++) begin
      if (c != 10 && c != 11 && c != 50) begin
        ticket = queue_send(c, 700, 3);
        ticket = queue_send(c, 701, 3);
        sched_next[c] = 702;
        witnesses++;
      end
    end
    wait_ticket(ticket);
    wait_core(100);
    reg_read(REG_SEND_DROP_COUNT, send_drops);
    reg_read(REG_ACK_DROP_COUNT, ack_drops);
    $display("[%0t] range: %0d witness connections hold seq 700 and 701, SEND_DROP_COUNT %0d, ACK_DROP_COUNT %0d",
             $time, witnesses, send_drops, ack_drops);

    // A retransmission, a new packet and a learning send of a witness, and a cumulative and a selective
    // acknowledgment of both witness packets, on every connection out of range
    for (int c = NUM_CONN; c < MAX_CONN; c++) begin
      ticket = queue_send(c, 700, 3);
      ticket = queue_send(c, 702, 3);
      ticket = queue_send(c, 5, 3);
      queue_ack(c, 702, '0, 3);
      queue_ack(c, 700, 32'h1, 3);
    end
    wait_ticket(ticket);
    for (int i = 0; i < 3 * (MAX_CONN - NUM_CONN); i++) begin
      if (ticket_kind[ticket - i] != SEND_OUT_OF_RANGE) fail("an out-of-range send was classified in range by the model");
    end
    wait_acks_sent();
    wait_core(100);
    reg_read(REG_SEND_DROP_COUNT, value);
    if (value - send_drops != 3 * (MAX_CONN - NUM_CONN)) begin
      fail($sformatf("SEND_DROP_COUNT rose by %0d for %0d out-of-range sends", value - send_drops, 3 * (MAX_CONN - NUM_CONN)));
    end
    reg_read(REG_ACK_DROP_COUNT, value);
    if (value - ack_drops != 2 * (MAX_CONN - NUM_CONN)) begin
      fail($sformatf("ACK_DROP_COUNT rose by %0d for %0d out-of-range acknowledgments", value - ack_drops, 2 * (MAX_CONN - NUM_CONN)));
    end
    $display("[%0t] range: %0d sends and %0d acknowledgments out of range taken and dropped", $time,
             3 * (MAX_CONN - NUM_CONN), 2 * (MAX_CONN - NUM_CONN));

    // A cumulative acknowledgment of 710 lies beyond every witness's next_seq and is dropped. It must leave
    // the row alone, or seq 702 below finds a full window.
    for (int c = 0; c < NUM_CONN - 1; c++) begin
      if (c != 10 && c != 11 && c != 50) queue_ack(c, 710, 32'h0000_0003, 3);
    end
    wait_acks_sent();
    wait_core(100);

    // Then an acknowledgment of 700 whose bitmap names seq 702 to 732, none of them sent, on every witness. It is
    // taken and acknowledges nothing, so both witness packets, in ring slots 28 and 29, stay live.
    for (int c = 0; c < NUM_CONN - 1; c++) begin
      if (c != 10 && c != 11 && c != 50) queue_ack(c, 700, 32'hFFFF_FFFE, 3);
    end
    wait_acks_sent();
    wait_core(100);

    // Go on with the witnesses as if nothing happened. Seq 702 is new and conn 50 is still unlearned.
    for (int c = 0; c < NUM_CONN - 1; c++) begin
      if (c != 10 && c != 11 && c != 50) begin
        ticket = queue_send(c, 702, 3);
        sched_next[c] = 703;
      end
    end
    wait_ticket(ticket);
    queue_ack(50, 6, '0, 3);
    wait_acks_sent();
    wait_core(100);
    check_counters("after the out-of-range connections");

    // Every witness packet is reported once, with retry 0. Seq 702 waits for rto doubled by both earlier reports.
    stop = $realtime + us_ns(300.0);
    do begin
      wait_core(500);
      reported = 0;
      for (int c = 0; c < NUM_CONN - 1; c++) begin
        if (c != 10 && c != 11 && c != 50) begin
          for (int s = 700; s < 703; s++) reported += (model.reports_of(c, s) > 0) ? 1 : 0;
        end
      end
    end while (reported < 3 * witnesses && $realtime < stop);
    $display("[%0t] range: %0d of %0d witness packets reported", $time, reported, 3 * witnesses);
    if (reported != 3 * witnesses) fail($sformatf("%0d of %0d witness packets reported", reported, 3 * witnesses));
  endtask

  // Loss port with tx_loss_ready toggling
  task automatic run_loss_ready();
    int phase;
    phase = 4000;
    void'($value$plusargs("cycles=%d", phase));
    watchdog_us = 250.0;
    start_run();
    loss_stall_ack();
    loss_stall_sample();
    set_cycles_per_us(32);
    set_initial_rto(4);
    model.backlog_ns = 400.0 * core_ns;
    start_mixed_traffic(0, 63, 2.0, 3.0, 200);
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    $display("[%0t] loss_ready: tx_loss_ready random, 50 percent", $time);
    wait_core(phase);
    ready_mode = READY_ALTERNATE;
    $display("[%0t] loss_ready: tx_loss_ready alternating", $time);
    wait_core(phase);
    burst_low = 150;
    burst_high = 30;
    ready_mode = READY_BURSTY;
    $display("[%0t] loss_ready: tx_loss_ready low 150 cycles, high 30", $time);
    wait_core(phase);
    ready_mode = READY_RANDOM;
    ready_percent = 25;
    $display("[%0t] loss_ready: tx_loss_ready random, 25 percent", $time);
    wait_core(phase);
    burst_low = 3000;
    burst_high = 200;
    ready_mode = READY_BURSTY;
    $display("[%0t] loss_ready: tx_loss_ready low 3,000 cycles, high 200", $time);
    wait_core(4 * phase);
    finish_run();
  endtask

  // One 10 ns tester cycle. The controls change at its start, 1 ns after a clk_ring fall, so that scan_mode changes
  // while clk_ring and scan_clk are low. In shift a scan_clk rise takes the held send if tx_send_ready is high.
  task automatic scan_cycle();
    #1.5;
    if (scan_en && tx_ports_held && tx_send_valid && tx_send_ready === 1'b1) send_transfers++;
    if (!scan_en && !trigger_seen) begin
      trigger_seen = 1'b1;
      trigger_core_cycles = core_cycles;
      trigger_core_high = clk_core;
    end
    scan_clk = 1'b1;
    #5.0;
    scan_clk = 1'b0;
    #3.5;
  endtask

  // Test session with one capture window. Exactly two consecutive clk_core pulses take exactly one of the
  // acknowledgments offered every second cycle, and two clk_tx pulses take the held send twice. A PLL pulse in shift
  // would take an acknowledgment offered between scan_clk edges, or the send once more.
  task automatic occ_session(input int session, inout logic [31:0] ack_drops, inout logic [31:0] send_drops);
    logic [31:0] value;
    int taken;
    int send_expected;
    string parity_name;

    // Run scan_clk in func mode
    @(negedge clk_ring);
    #1.0;
    repeat (3) scan_cycle();

    // Enter test mode
    tx_ports_held = 1'b1;
    tx_send_valid = 1'b0;
    tx_loss_ready = 1'b0;
    scan_en = 1'b1;
    scan_mode = 1'b1;
    repeat (4) scan_cycle();

    // Shift with the send held and acknowledgments between scan_clk edges
    send_transfers = 0;
    tx_send_valid = 1'b1;
    tx_send_data = {7'(PROBE_CONN), 16'(session), 3'd0, 14'd64};
    ack_probe = ACK_PROBE_SHIFT;
    repeat (6) scan_cycle();

    // Capture window
    ack_valid = 1'b0;
    ack_offered = 1'b0;
    ack_parity = (session + 1) % 2;
    if (ack_parity == 1) parity_name = "odd";
    else parity_name = "even";
    ack_probe = ACK_PROBE_CAPTURE;
    trigger_seen = 1'b0;
    send_ready_low = 1'b0;
    send_watch = 1'b1;
    scan_en = 1'b0;
    repeat (2) scan_cycle();
    send_watch = 1'b0;
    ack_valid = 1'b0;
    ack_offered = 1'b0;
    ack_probe = ACK_PROBE_SHIFT;
    scan_en = 1'b1;

    // Shift until the held send is taken
    taken = send_transfers;
    for (int i = 0; i < 4 && tx_send_valid; i++) begin
      scan_cycle();
      if (send_transfers != taken) tx_send_valid = 1'b0;
    end
    repeat (2) scan_cycle();
    ack_probe = ACK_PROBE_OFF;
    ack_valid = 1'b0;

    // Leave test mode
    scan_en = 1'b0;
    #10.0;
    scan_mode = 1'b0;
    #30.0;
    tx_ports_held = 1'b0;
    if (tx_send_valid) begin
      fail($sformatf("session %0d: the held send was not taken in shift after the capture window", session));
      tx_send_valid = 1'b0;
    end
    if (send_ready_low) begin
      fail($sformatf("session %0d: tx_send_ready fell in the capture window, so its clk_tx pulses cannot be counted",
                     session));
    end

    // Read the drop counters
    send_expected = send_transfers + 2;
    void'(model.ack(PROBE_CONN, 0, '0, 0, $realtime));
    for (int i = 0; i < send_expected; i++) void'(model.send(PROBE_CONN, session, 0, $realtime));
    wait_core(50);
    reg_read(REG_ACK_DROP_COUNT, value);
    $display("[%0t] occ_capture: session %0d, acknowledgments on %s rises from the trigger: ACK_DROP_COUNT +%0d", $time,
             session, parity_name, value - ack_drops);
    if (value - ack_drops != 1) begin
      fail($sformatf("clk_core capture window %0d: ACK_DROP_COUNT rose by %0d, expected 1 from two consecutive pulses",
                     session, value - ack_drops));
    end
    ack_drops = value;
    reg_read(REG_SEND_DROP_COUNT, value);
    $display("[%0t] occ_capture: session %0d, held send taken at %0d scan_clk edges: SEND_DROP_COUNT +%0d", $time,
             session, send_transfers, value - send_drops);
    if (value - send_drops != send_expected) begin
      fail($sformatf("clk_tx capture window %0d: SEND_DROP_COUNT rose by %0d, expected %0d (2 in the window)", session,
                     value - send_drops, send_expected));
    end
    send_drops = value;
  endtask

  // OCC capture. No port shows the domain clocks, so the run counts their pulses by the transfers that they clock,
  // read back as ACK_DROP_COUNT and SEND_DROP_COUNT.
  task automatic run_occ_capture();
    logic [31:0] ack_drops;
    logic [31:0] send_drops;

    watchdog_us = 60.0;
    start_run();

    // Func traffic with scan_clk running
    for (int i = 0; i < 16; i++) begin
      queue_ack(PROBE_CONN, i, '0, 0);
      void'(queue_send(PROBE_CONN, i, 0));
    end
    @(negedge clk_ring);
    #1.0;
    repeat (40) scan_cycle();
    wait_acks_sent();
    check_counters("after func traffic with scan_clk running");

    // Test sessions, acknowledgments on odd and even rises from the trigger
    reg_read(REG_ACK_DROP_COUNT, ack_drops);
    reg_read(REG_SEND_DROP_COUNT, send_drops);
    for (int session = 0; session < 4; session++) begin
      occ_session(session, ack_drops, send_drops);
    end

    // Func traffic after test exit, scan_clk idle
    for (int i = 0; i < 16; i++) begin
      queue_ack(PROBE_CONN, i, '0, 0);
      void'(queue_send(PROBE_CONN, i, 0));
    end
    finish_run();
  endtask

  // Collisions of the interface's table that the ports can reach

  task automatic run_collisions();
    int ticket;
    int trial_conn[12];
    real trial_t[12];
    real lo;
    real hi;
    real stop;
    int reported;
    send_kind_e kind;

    watchdog_us = 200.0;
    start_run();
    set_cycles_per_us(16);
    model.backlog_ns = 200.0 * core_ns;

    // Twelve trials on RTT macro 0 (conn[1:0] = 0): two packets each, first visited 255 slots later
    set_initial_rto(400);
    for (int k = 0; k < 12; k++) begin
      trial_conn[k] = 4 * (k + 1);
      ticket = queue_send(trial_conn[k], 0, 1);
      ticket = queue_send(trial_conn[k], 1, 1);
      wait_ticket(ticket);
      trial_t[k] = ticket_time[ticket];
    end

    // Drain against a send to the same entry: retransmit around each entry's visit
    set_initial_rto(6);
    for (int i = 0; i < 24; i++) begin
      setup_conn(64 + i, 1, 5, 0.0);
      ticket = queue_send(64 + i, 0, 5);
      wait_ticket(ticket);
      rq_conn.push_back(64 + i);
      rq_seq.push_back(0);
      rq_time.push_back(ticket_time[ticket] + us_ns(6.0) + real'(2 * (i - 12)) * core_ns);
    end

    // Send and acknowledgment to one connection in one cycle; the order is free
    for (int c = 88; c < 92; c++) begin
      send_now(c, 0, 6, kind);
      wait_core(200);
      ack_on_accept_conn = c;
      send_now(c, 1, 6, kind);
      wait_core(200);
      queue_ack(c, 2, '0, 6);
      wait_acks_sent();
    end

    // Back-to-back acknowledgments for each trial, at offsets that sweep the visit window
    for (int k = 0; k < 12; k++) begin
      wait_until(trial_t[k] + 4069.0 * core_ns + real'(4 * k) * core_ns);
      queue_ack(trial_conn[k], 1, '0, 1);
      queue_ack(trial_conn[k], 2, '0, 1);
    end
    wait_acks_sent();
    wait_core(200);

    // A probe on each trial connection shows the rto left by the two samples (2.5 round trips, not 3)
    for (int k = 0; k < 12; k++) begin
      ticket = queue_send(trial_conn[k], 2, 1);
      wait_ticket(ticket);
      model.window(trial_conn[k], 2, lo, hi, $realtime);
      $display("[%0t] collisions: trial conn %0d rto %0d..%0d slots, probe window %0.0f..%0.0f ns", $time,
               trial_conn[k], model.rto_lo[trial_conn[k]], model.rto_hi[trial_conn[k]], lo, hi);
    end
    stop = $realtime + us_ns(700.0);
    reported = 0;
    while (reported < 12 && $realtime < stop) begin
      wait_core(500);
      reported = 0;
      for (int k = 0; k < 12; k++) reported += model.reports_of(trial_conn[k], 2);
    end
    if (reported != 12) fail($sformatf("%0d of 12 probes reported", reported));

    run_ack_in_send_burst();
    run_ack_after_retransmission();
    run_slot_28();
    run_odd_slots();
    run_window_limits();
    run_rtt_write_wait();
    finish_run();
  endtask

  // RTT writes that wait for a read. Acknowledgments three core cycles apart on eight connections put each sample's
  // read in the cycle in which the sample before it writes its pair, so every write but the last waits one cycle.
  // A second sample on each pair, long after, must start from the first. Samples of 60 and then 6 slots give a
  // timeout of about 197 slots, where a pair that lost its first update would give about 18.
  task automatic run_rtt_write_wait();
    int conns[$];
    int ticket;
    int first;
    int reported;
    real probe_t[8];
    real offset;
    real stop;

    set_initial_rto(100);
    for (int c = 0; c < NUM_CONN && conns.size() < 8; c++) begin
      if (!model.conn_valid[c]) conns.push_back(c);
    end

    // First sample of each pair, acknowledgments three cycles apart
    foreach (conns[i]) ticket = queue_send(conns[i], 0, 3);
    wait_ticket(ticket);
    wait_until(ticket_time[ticket] + 60.0 * slot_ns());
    ack_spacing = 3;
    foreach (conns[i]) queue_ack(conns[i], 1, '0, 3);
    wait_acks_sent();
    ack_spacing = 2;
    wait_core(100);
    $display("[%0t] collisions: first samples on path 3 of conns %0d to %0d, three cycles apart", $time, conns[0],
             conns[conns.size() - 1]);

    // Second sample of the same pairs
    foreach (conns[i]) ticket = queue_send(conns[i], 1, 3);
    wait_ticket(ticket);
    wait_until(ticket_time[ticket] + 6.0 * slot_ns());
    foreach (conns[i]) queue_ack(conns[i], 2, '0, 3);
    wait_acks_sent();
    wait_core(200);

    // Probe each connection
    first = next_ticket;
    foreach (conns[i]) ticket = queue_send(conns[i], 2, 3);
    wait_ticket(ticket);
    foreach (conns[i]) begin
      probe_t[i] = ticket_time[first + i];
      $display("[%0t] collisions: conn %0d probe sent, model rto %0d..%0d slots", $time, conns[i],
               model.rto_lo[conns[i]], model.rto_hi[conns[i]]);
    end

    stop = $realtime + 260.0 * slot_ns();
    do begin
      wait_core(500);
      reported = 0;
      foreach (conns[i]) reported += (model.reports_of(conns[i], 2) > 0) ? 1 : 0;
    end while (reported < conns.size() && $realtime < stop);
    foreach (conns[i]) begin
      foreach (loss_log_conn[j]) begin
        if (loss_log_conn[j] == conns[i] && loss_log_seq[j] == 2) begin
          offset = (loss_log_time[j] - probe_t[i]) / slot_ns();
          $display("[%0t] collisions: conn %0d probe reported %0.1f slots after its send", $time, conns[i], offset);
        end
      end
      if (model.reports_of(conns[i], 2) != 1) begin
        fail($sformatf("conn %0d probe after the waiting RTT write reported %0d times, expected once",
                       conns[i], model.reports_of(conns[i], 2)));
      end
    end
  endtask

  // Ring slot 28 under acknowledgments. Each connection has seq 0..31 outstanding, then one acknowledgment:
  // conn 92 cum 22 with seq 28 and 30 selectively acknowledged, conn 93 cum 29, conn 94 cum 26 with seq 27 and 29
  // selectively acknowledged (28 left out), conn 95 the same as 92 one lap later (seq 60 in slot 28).
  task automatic run_slot_28();
    int ticket;
    int reported;
    int wanted;
    real stop;
    int lost [4][$];

    set_initial_rto(40);
    for (int c = 92; c < 96; c++) begin
      for (int s = 0; s < 32; s++) ticket = queue_send(c, s, 3);
    end
    wait_ticket(ticket);
    wait_core(50);
    queue_ack(95, 32, '0, 3);
    wait_acks_sent();
    for (int s = 32; s < 64; s++) ticket = queue_send(95, s, 3);
    wait_ticket(ticket);
    wait_core(50);

    // Acknowledge around slot 28
    queue_ack(92, 22, 32'h0000_00A0, 3);
    queue_ack(93, 29, '0, 3);
    queue_ack(94, 26, 32'h0000_0005, 3);
    queue_ack(95, 52, 32'h0000_0080, 3);
    wait_acks_sent();
    lost[0] = '{22, 23, 24, 25, 26, 27, 29, 31};
    lost[1] = '{29, 30, 31};
    lost[2] = '{26, 28, 30, 31};
    lost[3] = '{52, 53, 54, 55, 56, 57, 58, 59, 61, 62, 63};
    wanted = 0;
    foreach (lost[i]) wanted += lost[i].size();

    // Wait for every packet left out
    stop = $realtime + us_ns(3000.0);
    do begin
      wait_core(500);
      reported = 0;
      foreach (lost[i]) foreach (lost[i][j]) reported += (model.reports_of(92 + i, lost[i][j]) > 0) ? 1 : 0;
    end while (reported < wanted && $realtime < stop);
    $display("[%0t] collisions: %0d of %0d packets left out around slot 28 reported", $time, reported, wanted);
    if (reported != wanted) begin
      fail($sformatf("%0d of %0d packets left out around slot 28 reported", reported, wanted));
      foreach (lost[i]) foreach (lost[i][j]) begin
        if (model.reports_of(92 + i, lost[i][j]) == 0) $display("  conn %0d seq %0d not reported", 92 + i, lost[i][j]);
      end
    end
    if (model.reports_of(92, 28) != 0) fail("conn 92 seq 28 reported after its selective acknowledgment");
    if (model.reports_of(92, 30) != 0) fail("conn 92 seq 30 reported after its selective acknowledgment");
    if (model.reports_of(95, 60) != 0) fail("conn 95 seq 60 reported after its selective acknowledgment");
    foreach (loss_log_conn[j]) begin
      if (loss_log_conn[j] == 93 && loss_log_seq[j] == 28) fail("conn 93 seq 28 reported after its cumulative acknowledgment");
    end
    check_counters("after acknowledgments around slot 28");
  endtask

  // Window limits on conn 74, whose seq 0 is still outstanding from the drain collisions above. Seq 1 to 31
  // fill the window, so seq 32 is past it. Cumulative acknowledgments of 5 and then 20 open the window to seq 36
  // and then to seq 51, and sends follow up to one past each limit. A send is classified 4 to 30 core cycles
  // after the port takes it, so an acknowledgment given right after the last send of a group may be judged
  // first. Each acknowledgment therefore waits 100 core cycles after the group before it, and the next group
  // waits 40 cycles after the acknowledgment.
  task automatic run_window_limits();
    int ticket;
    int first;
    send_kind_e want;

    set_initial_rto(40);
    first = next_ticket;
    for (int s = 1; s < 33; s++) ticket = queue_send(74, s, 1);
    wait_ticket(ticket);
    wait_core(100);
    queue_ack(74, 5, '0, 1);
    wait_acks_sent();
    wait_core(40);
    for (int s = 32; s < 38; s++) ticket = queue_send(74, s, 1);
    wait_ticket(ticket);
    wait_core(100);
    queue_ack(74, 20, '0, 1);
    wait_acks_sent();
    wait_core(40);
    for (int s = 37; s < 53; s++) ticket = queue_send(74, s, 1);
    wait_ticket(ticket);

    // Tickets in order: seq 1 to 32, 32 to 37, 37 to 52
    for (int t = first; t <= ticket; t++) begin
      want = (t == first + 31 || t == first + 37 || t == ticket) ? SEND_FULL : SEND_NEW;
      expect_kind(ticket_kind[t], want, $sformatf("conn 74 window send %0d", t - first));
    end
    wait_core(100);
    check_counters("after the window limits of conn 74");
  endtask

  // Slots holding 1, 3, 5 and 7 entries (lists one apart), drained after the loss port was held off
  task automatic run_odd_slots();
    int ticket;
    int conns[4];
    int counts[4];
    int reported;
    int wanted;
    real last_t;
    real stop;

    conns = '{14, 15, 17, 18};
    counts = '{1, 3, 5, 7};
    set_initial_rto(3);
    ready_mode = READY_LOW;
    wanted = 0;
    foreach (conns[i]) begin
      for (int s = 0; s < counts[i]; s++) ticket = queue_send(conns[i], s, 4);
      wait_ticket(ticket);
      last_t = ticket_time[ticket];
      wanted += counts[i];
      wait_until(last_t + 2.0 * slot_ns());
    end
    wait_until(last_t + us_ns(3.0) + 20.0 * slot_ns());
    $display("[%0t] collisions: releasing the loss port over slots of 1, 3, 5 and 7 entries", $time);
    ready_mode = READY_HIGH;

    stop = $realtime + us_ns(200.0);
    do begin
      wait_core(200);
      reported = 0;
      foreach (conns[i]) for (int s = 0; s < counts[i]; s++) reported += (model.reports_of(conns[i], s) > 0) ? 1 : 0;
    end while (reported < wanted && $realtime < stop);
    if (reported != wanted) fail($sformatf("%0d of %0d packets in odd slots reported", reported, wanted));
  endtask

  // An acknowledgment D core cycles after a retransmission, for D from 4 to 40. While the retransmission's merge is
  // queued the word still holds the first send, which may give a sample (and rto near three round trips) or not
  // (rto stays at INITIAL_RTO). The timeout of the probe seq 1 shows which happened.
  task automatic run_ack_after_retransmission();
    int conns[$];
    real probe_t[10];
    int ticket;
    int reported;
    real stop;

    set_initial_rto(100);
    for (int c = 1; conns.size() < 10; c++) begin
      if (c % 4 != 0) conns.push_back(c);
    end
    foreach (conns[i]) begin
      ticket = queue_send(conns[i], 0, 0);
      wait_ticket(ticket);
      wait_core(100);
      ticket = queue_send(conns[i], 0, 0);
      wait_ticket(ticket);
      wait_core(4 * (i + 1) - 1);
      queue_ack(conns[i], 1, '0, 0);
      wait_acks_sent();
      ticket = queue_send(conns[i], 1, 0);
      wait_ticket(ticket);
      probe_t[i] = ticket_time[ticket];
      $display("[%0t] collisions: conn %0d acknowledged %0d cycles after its retransmission, rto %0d..%0d", $time, conns[i],
               4 * (i + 1), model.rto_lo[conns[i]], model.rto_hi[conns[i]]);
    end

    stop = $realtime + us_ns(120.0);
    do begin
      wait_core(500);
      reported = 0;
      foreach (conns[i]) reported += model.reports_of(conns[i], 1);
    end while (reported < conns.size() && $realtime < stop);
    foreach (conns[i]) begin
      foreach (loss_log_conn[j]) begin
        if (loss_log_conn[j] == conns[i] && loss_log_seq[j] == 1) begin
          $display("[%0t] collisions: conn %0d probe reported %0.1f slots after its send", $time, conns[i],
                   (loss_log_time[j] - probe_t[i]) / slot_ns());
        end
      end
    end
    if (reported != conns.size()) fail($sformatf("%0d of %0d probes after a retransmission reported", reported, conns.size()));
  endtask

  // An acknowledgment of older packets while a burst of sends to the same connection commits. Seq 0..23 are sent
  // and settle, then seq 24..31 go out back to back with an acknowledgment of 0..19 offered a given number of
  // core cycles after the first of them is accepted. Seq 32..51 fit the window only if that acknowledgment moved una.
  task automatic run_ack_in_send_burst();
    int ticket;
    int c;

    set_initial_rto(400);
    for (int i = 0; i < 14; i++) begin
      c = 50 + i;
      for (int s = 0; s < 24; s++) ticket = queue_send(c, s, 2);
      wait_ticket(ticket);
      wait_core(100);
      ticket = queue_send(c, 24, 2);
      for (int s = 25; s < 32; s++) void'(queue_send(c, s, 2));
      wait_ticket(ticket);
      if (2 * i > 1) wait_core(2 * i - 1);
      queue_ack(c, 20, '0, 2);
      wait_acks_sent();
      wait_core(100);
      for (int s = 32; s < 52; s++) ticket = queue_send(c, s, 2);
      wait_ticket(ticket);
      wait_core(100);
      queue_ack(c, 52, '0, 2);
      wait_acks_sent();
    end
    wait_core(100);
    check_counters("after acknowledgments inside send bursts");
  endtask

  // Acknowledgments while the drain waits on a full loss FIFO (Loss requests section of the interface specification:
  // an acknowledgment that retires a packet more than 64 core cycles before its timeout prevents its loss request).
  // With rto 4 and tx_loss_ready low, 88 connections send sequence 0 in one slot: every fourth is left to expire,
  // the other 66 are sent again two slots later (timeout about eight slots after that) and cumulatively acknowledged
  // five slots after that, thousands of cycles before their timeouts. The 22 due entries fill the loss FIFO and hold
  // the drain's decision stages on the entries behind them. The port opens 16 slots after the first send. Exactly
  // the 22 are reported. The phase opens the loss_ready run, at the reset value of CYCLES_PER_US.
  task automatic loss_stall_ack();
    int ticket;
    real t0;
    int expired;
    int acked_reported;

    set_initial_rto(4);
    model.backlog_ns = 200.0 * core_ns;
    ready_mode = READY_LOW;
    wait_until($realtime + slot_ns());
    t0 = $realtime;
    for (int c = 0; c < 88; c++) ticket = queue_send(c, 0, 0);
    wait_ticket(ticket);
    $display("[%0t] loss_stall_ack: 88 first sends accepted, tx_loss_ready low", $time);
    wait_until(t0 + 2.0 * slot_ns());
    for (int c = 0; c < 88; c++) begin
      if (c % 4 != 0) ticket = queue_send(c, 0, 0);
    end
    wait_ticket(ticket);
    $display("[%0t] loss_stall_ack: 66 sent again", $time);
    wait_until(t0 + 7.0 * slot_ns());
    for (int c = 0; c < 88; c++) begin
      if (c % 4 != 0) queue_ack(c, 1, '0, 0);
    end
    wait_acks_sent();
    $display("[%0t] loss_stall_ack: 66 acknowledged", $time);
    wait_until(t0 + 16.0 * slot_ns());
    ready_mode = READY_HIGH;
    $display("[%0t] loss_stall_ack: tx_loss_ready high", $time);
    wait_losses(22, 2000.0 * core_ns);
    wait_core(2000);
    expired = 0;
    acked_reported = 0;
    foreach (loss_log_conn[j]) begin
      if (loss_log_conn[j] % 4 == 0) expired++;
      else acked_reported++;
    end
    $display("[%0t] loss_stall_ack: %0d of 22 expired packets and %0d of 66 acknowledged packets reported", $time,
             expired, acked_reported);
    if (expired != 22) fail($sformatf("%0d of the 22 expired packets reported", expired));
    if (acked_reported != 0) fail($sformatf("%0d acknowledged packets reported", acked_reported));

    // Retire the 22 and continue every connection from sequence 1
    for (int c = 0; c < 88; c += 4) queue_ack(c, 1, '0, 0);
    wait_acks_sent();
    for (int c = 0; c < 88; c++) sched_next[c] = 1;
  endtask

  // RTT samples while the drain waits on a full loss FIFO (Loss requests section of the interface specification: the
  // timeout uses the connection's rto at the time of the check; Acknowledgments section of the specification: the
  // first sample replaces rto while backoff is set). Follows loss_stall_ack, on its 66 connections that have no sample
  // yet (rto 4, backoff set). With tx_loss_ready low, each sends sequence 1 in one slot, and the 22 with conn % 4 == 2
  // are left to expire. Two slots later the other 44 send sequence 1 again (retry 1, timeout eight slots after this
  // send at rto 4) and then sequence 2. Five slots after that, one acknowledgment each with cumulative point 1 and
  // selective bit 0 set acknowledges sequence 2 alone: it was sent once, so it gives the pair's first sample (R about
  // 80 ticks) and rto becomes 15, which moves the timeout of sequence 1 to 480 ticks after its second send, about 30
  // slots later. The 22 due entries fill the loss FIFO and hold the drain's decision stages on the entries behind
  // them. The port opens 16 slots after the first send, and exactly the 22 are reported.
  task automatic loss_stall_sample();
    int ticket;
    real t0;
    int first_loss;
    longint first_taken;
    int expired;
    int early;

    ready_mode = READY_LOW;
    wait_until($realtime + slot_ns());
    t0 = $realtime;
    first_loss = loss_log_conn.size();
    first_taken = losses_taken;
    for (int c = 0; c < 88; c++) begin
      if (c % 4 != 0) ticket = queue_send(c, 1, 0);
    end
    wait_ticket(ticket);
    $display("[%0t] loss_stall_sample: 66 sends of sequence 1 accepted, tx_loss_ready low", $time);
    wait_until(t0 + 2.0 * slot_ns());
    for (int c = 0; c < 88; c++) begin
      if (c % 2 == 1) begin
        ticket = queue_send(c, 1, 0);
        ticket = queue_send(c, 2, 0);
      end
    end
    wait_ticket(ticket);
    $display("[%0t] loss_stall_sample: 44 sent sequence 1 again and sequence 2", $time);
    wait_until(t0 + 7.0 * slot_ns());
    for (int c = 0; c < 88; c++) begin
      if (c % 2 == 1) queue_ack(c, 1, 32'h1, 0);
    end
    wait_acks_sent();
    $display("[%0t] loss_stall_sample: sequence 2 of the 44 acknowledged selectively", $time);
    wait_until(t0 + 16.0 * slot_ns());
    ready_mode = READY_HIGH;
    $display("[%0t] loss_stall_sample: tx_loss_ready high", $time);
    wait_losses(first_taken + 22, 2000.0 * core_ns);
    wait_core(2000);
    expired = 0;
    early = 0;
    for (int j = first_loss; j < loss_log_conn.size(); j++) begin
      if (loss_log_conn[j] % 4 == 2 && loss_log_seq[j] == 1) expired++;
      else begin
        early++;
        $display("[%0t] loss_stall_sample: conn %0d sequence %0d reported", $time, loss_log_conn[j], loss_log_seq[j]);
      end
    end
    $display("[%0t] loss_stall_sample: %0d of 22 expired packets and %0d other packets reported", $time, expired, early);
    if (expired != 22) fail($sformatf("%0d of the 22 expired packets reported", expired));
    if (early != 0) fail($sformatf("%0d packets reported before their timeout under the sampled rto", early));

    // Retire what is outstanding and continue: the 22 from sequence 2, the 44 from sequence 3
    for (int c = 0; c < 88; c++) begin
      if (c % 4 == 2) queue_ack(c, 2, '0, 0);
      else if (c % 2 == 1) queue_ack(c, 3, '0, 0);
    end
    wait_acks_sent();
    for (int c = 0; c < 88; c++) begin
      if (c % 4 == 2) sched_next[c] = 2;
      else if (c % 2 == 1) sched_next[c] = 3;
    end
  endtask

  initial begin
    string scan_note;
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    trace = $test$plusargs("trace");
    void'($value$plusargs("period_ns=%f", core_ns));
    rng_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (rng_state == 0) rng_state = 32'h1;
    model = new(core_ns, NUM_CONN);
    model.name = test_name;
    scan_note = "held low";
    if (test_name == "occ_capture") scan_note = "10 ns in test sessions";
    for (int c = 0; c < MAX_CONN; c++) begin
      setup_conn(c, 0, c % 8, 0.0);
      retx_on_loss[c] = 1'b0;
      retx_budget[c] = -1;
      tainted[c] = 1'b0;
      rx_newest[c] = 0;
      rx_path[c] = 0;
    end
    $display("[%0t] run %s, seed %0d, clk_core %0.3f ns, clk_tx %0.3f ns, clk_ring %0.3f ns, scan_clk %s", $time,
             test_name, seed, core_ns, tx_ns, ring_ns, scan_note);
    case (test_name)
      "workload": run_workload();
      "drain": run_drain();
      "drain_lap": run_drain_lap();
      "reset_core": run_reset_core();
      "reset_tx": run_reset_tx();
      "reset_ring": run_reset_ring();
      "reuse": run_reuse();
      "long_timeout": run_long_timeout();
      "two_path": run_two_path();
      "range": run_range();
      "loss_ready": run_loss_ready();
      "collisions": run_collisions();
      "occ_capture": run_occ_capture();
      default: begin
        $display("unknown test %s", test_name);
        $display("BENCH FAIL unknown test");
        $finish;
      end
    endcase
  end

endmodule
