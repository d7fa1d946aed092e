// Timer wheel unit testbench

`timescale 1ns / 1ps

module tb_timer_wheel;
  import pompano_pkg::*;

  typedef struct packed {
    logic [11:0] location;
    logic [7:0]  slot;
    logic [63:0] word;
  } insert_t;

  logic clk = 1'b0;
  logic rst = 1'b1;

  logic [20:0] now_ticks;
  logic [7:0]  now_slot;
  logic        init_done;
  logic        send_ins_valid;
  logic [7:0]  send_ins_slot;
  logic [11:0] send_ins_location;
  logic        send_ins_ready;
  logic        send_ins_link_valid;
  logic [11:0] send_ins_link;
  logic        recover_valid;
  logic [11:0] recover_location;
  logic        recover_ready;
  logic        send_commit_valid;
  logic [11:0] send_commit_location;
  // This bench models no acknowledgments or RTT samples; the drain's connection reads give liveness and rto
  logic        ack_wr_en = 1'b0;
  logic [6:0]  ack_wr_conn = '0;
  logic [15:0] ack_wr_una = '0;
  logic [31:0] ack_wr_set = '0;
  logic        rto_wr_en = 1'b0;
  logic [6:0]  rto_wr_conn = '0;
  logic [10:0] rto_wr_rto = '0;
  logic [6:0]  drain_rd_conn;
  logic [4:0]  drain_rd_slot;
  logic        drain_rd_valid;
  logic [15:0] drain_rd_una;
  logic [15:0] drain_rd_next_seq;
  logic        drain_rd_acked;
  logic [10:0] drain_rd_rto;
  logic        drain_wr_en;
  logic [6:0]  drain_wr_conn;
  logic [4:0]  drain_wr_slot;
  logic        drain_wr_clear;
  logic        drain_wr_backoff;
  logic        drain_read_valid;
  logic [11:0] drain_read_location;
  logic        drain_read_grant;
  logic        drain_read_data_valid;
  logic [63:0] drain_read_data;
  logic        link_merge_valid;
  logic [11:0] link_merge_location;
  logic [11:0] link_merge_link;
  logic        link_merge_ready;
  logic        loss_valid;
  logic [31:0] loss_data;
  logic        loss_ready;
  logic        loss_issued;

  timer_wheel dut (.*);

  always #5 clk = !clk;

  // Connection state seen through the drain port
  logic        conn_valid [128];
  logic [15:0] conn_una [128];
  logic [15:0] conn_next_seq [128];
  logic [31:0] conn_acked [128];
  logic [10:0] conn_rto [128];

  // Read the row named a cycle earlier, as conn_table does
  logic [6:0] drain_row;

  always @(posedge clk) begin
    drain_row <= drain_rd_conn;
  end

  always_comb begin
    drain_rd_valid = conn_valid[drain_row];
    drain_rd_una = conn_una[drain_row];
    drain_rd_next_seq = conn_next_seq[drain_row];
    drain_rd_acked = conn_acked[drain_row][drain_rd_slot];
    drain_rd_rto = conn_rto[drain_row];
  end

  // Ring words, merges not yet written, and the wheel membership the bench expects
  entry_t ring_word [4096];
  int     ring_pending [4096];
  logic   in_wheel [4096];
  int     expected_links [4096];

  // Open drain visits
  logic   visit_open [4096];
  int     visit_grant_cycle [4096];
  entry_t visit_word [4096];
  logic   visit_touched [4096];
  logic   visit_due [4096];
  int     visit_slot [4096];
  int     visit_count [4096];

  // Stimulus queues and the stand-in crossbar's return pipeline
  insert_t     send_queue [$];
  insert_t     send_waiting [$];
  int          send_accept_cycle [$];
  logic [11:0] recover_queue [$];
  logic        return1_valid = 1'b0;
  logic [63:0] return1_word;
  logic        return2_valid = 1'b0;
  logic [63:0] return2_word;

  // Knobs and results
  logic [20:0] now = '0;
  int  cycle = 0;
  int  errors = 0;
  int  ticks_per_cycle_period = 0;
  int  refuse_percent = 0;
  int  loss_ready_percent = 100;
  int  link_ready_percent = 100;
  int  commit_percent = 0;
  int  send_percent = 0;
  int  ack_percent = 0;
  int  refuse_location = -1;
  logic [11:0] last_grant_location = '0;
  int  commit_location = -1;
  int  commit_on_grant = -1;
  int  loss_count = 0;
  int  drop_count = 0;
  int  reinsert_count = 0;
  int  recover_link_count = 0;
  int  last_loss_cycle = 0;
  int  max_loss_gap = 0;
  int  first_loss_cycle = -1;
  bit  wrong_expect = 1'b0;
  bit  trace = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("tb_timer_wheel: cycle %0d: ERROR %s", cycle, message);
  endtask

  function automatic logic [15:0] seq_number_of(input logic [11:0] location, input entry_t word);
    return {word.seq_hi, location_seq_low(location)};
  endfunction

  function automatic logic [20:0] deadline_of(input entry_t word, input logic [10:0] rto);
    logic [17:0] shifted;
    logic [10:0] timeout;
    shifted = {7'd0, rto} << word.retry;
    timeout = (|shifted[17:11]) ? 11'd2047 : shifted[10:0];
    return word.send_time + {6'd0, timeout, 4'd0};
  endfunction

  function automatic logic has_passed(input logic [20:0] time_now, input logic [20:0] deadline);
    logic [20:0] elapsed;
    elapsed = time_now - deadline;
    return !elapsed[20];
  endfunction

  function automatic logic is_live(input logic [11:0] location, input entry_t word);
    logic [6:0]  conn;
    logic [15:0] seq_number;
    conn = location_conn(location);
    seq_number = seq_number_of(location, word);
    return conn_valid[conn] && ((seq_number - conn_una[conn]) < (conn_next_seq[conn] - conn_una[conn]))
           && !conn_acked[conn][location_seq_low(location)];
  endfunction

  // Slot of a deadline as the send unit picks it
  function automatic logic [7:0] slot_of(input logic [20:0] deadline);
    logic [20:0] offset;
    int          slots;
    offset = deadline - {now[20:4], 4'd0};
    slots = (int'(offset) + 15) / 16;
    if (offset[20] || slots > 255) begin
      slots = 255;
    end
    if (slots < 1) begin
      slots = 1;
    end
    return now[11:4] + 8'(slots);
  endfunction

  function automatic entry_t new_word(input logic [11:0] location, input logic [20:0] send_time, input logic [2:0] retry);
    logic [6:0]  conn;
    logic [15:0] seq_number;
    entry_t      word;
    conn = location_conn(location);
    seq_number = conn_una[conn];
    while (seq_number[4:0] != location_seq_low(location)) begin
      seq_number++;
    end
    word.send_time = send_time;
    word.path = 3'($urandom);
    word.seq_hi = seq_number[15:5];
    word.length = 14'($urandom);
    word.retry = retry;
    word.link = 12'($urandom);
    return word;
  endfunction

  // Queue a send of an entry that is not in the wheel
  task automatic send(input logic [11:0] location, input logic [20:0] send_time, input int slot, input logic [2:0] retry = 3'd0);
    insert_t request;
    request.location = location;
    request.word = new_word(location, send_time, retry);
    request.slot = slot < 0 ? slot_of(deadline_of(request.word, conn_rto[location_conn(location)])) : 8'(slot);
    send_queue.push_back(request);
  endtask

  task automatic open_connection(input int conn, input logic [10:0] rto);
    conn_valid[conn] = 1'b1;
    conn_una[conn] = 16'(conn * 1000 + 7);
    conn_next_seq[conn] = 16'(conn * 1000 + 7 + 32);
    conn_acked[conn] = '0;
    conn_rto[conn] = rto;
  endtask

  // Events of one cycle, in the order the rules count them
  task automatic check_cycle();
    logic [11:0] location;
    logic [6:0]  conn;
    logic [15:0] seq_number;
    entry_t      word;
    logic [31:0] expected;

    if (drain_read_valid && drain_read_grant) begin
      location = drain_read_location;
      if (visit_open[location]) begin
        fail($sformatf("entry %h visited while its previous visit is open", location));
      end
      if (!in_wheel[location]) begin
        fail($sformatf("drain read of entry %h, which is not in the wheel", location));
      end
      visit_open[location] = 1'b1;
      last_grant_location = location;
      visit_grant_cycle[location] = cycle;
      visit_word[location] = ring_word[location];
      visit_touched[location] = 1'b0;
      visit_due[location] = has_passed(now, deadline_of(ring_word[location], conn_rto[location_conn(location)]));
      visit_slot[location] = int'(now[11:4]);
      visit_count[location]++;
      if (trace) begin
        $display("tb_timer_wheel: cycle %0d: visit %h at slot %0d", cycle, location, now[11:4]);
      end
    end

    if (send_commit_valid && visit_open[send_commit_location]) begin
      visit_touched[send_commit_location] = 1'b1;
    end

    if (loss_valid && loss_ready) begin
      conn = loss_data[31:25];
      seq_number = loss_data[24:9];
      location = entry_location(conn, seq_number[4:0]);
      word = visit_word[location];
      loss_count++;
      if (first_loss_cycle < 0) begin
        first_loss_cycle = cycle;
      end else if (cycle - last_loss_cycle > max_loss_gap) begin
        max_loss_gap = cycle - last_loss_cycle;
      end
      last_loss_cycle = cycle;
      expected = {conn, seq_number_of(location, word), word.path, word.retry, 3'b000};
      if (!visit_open[location]) begin
        fail($sformatf("loss request %h for entry %h without an open visit", loss_data, location));
      end else if (loss_data != expected) begin
        fail($sformatf("loss request %h, expected %h", loss_data, expected));
      end else if (visit_touched[location]) begin
        fail($sformatf("loss request for entry %h, which a send touched", location));
      end else if (!is_live(location, word)) begin
        fail($sformatf("loss request for entry %h, which is not live", location));
      end else if (!has_passed(now, deadline_of(word, conn_rto[conn]))) begin
        fail($sformatf("loss request for entry %h before its deadline", location));
      end
      if (!(drain_wr_en && drain_wr_conn == conn && drain_wr_slot == seq_number[4:0] && drain_wr_clear && drain_wr_backoff)) begin
        fail("loss request without its drain commit");
      end
      if (!loss_issued) begin
        fail("loss_issued low on a loss request");
      end
      visit_open[location] = 1'b0;
      in_wheel[location] = 1'b0;
    end else if (drain_wr_en) begin
      location = entry_location(drain_wr_conn, drain_wr_slot);
      drop_count++;
      if (!visit_open[location]) begin
        fail($sformatf("drop of entry %h without an open visit", location));
      end else if (visit_touched[location]) begin
        fail($sformatf("drop of entry %h, which a send touched", location));
      end else if (is_live(location, visit_word[location])) begin
        fail($sformatf("drop of entry %h, which is live", location));
      end
      if (drain_wr_backoff || !drain_wr_clear) begin
        fail("drop with backoff or without clear");
      end
      visit_open[location] = 1'b0;
      in_wheel[location] = 1'b0;
    end
    if (loss_issued && !(loss_valid && loss_ready)) begin
      fail("loss_issued without a loss request");
    end

    if (link_merge_valid && link_merge_ready) begin
      location = link_merge_location;
      if (visit_open[location]) begin
        reinsert_count++;
        if (!(visit_touched[location] || (is_live(location, visit_word[location]) && !visit_due[location]))) begin
          fail($sformatf("entry %h inserted again, but it was due and not touched", location));
        end
        visit_open[location] = 1'b0;
      end else if (expected_links[location] > 0) begin
        expected_links[location]--;
        recover_link_count++;
      end else begin
        fail($sformatf("link merge for entry %h, which nothing inserted", location));
      end
      ring_word[location].link = link_merge_link;
      if (trace) begin
        $display("tb_timer_wheel: cycle %0d: link merge %h -> %h", cycle, location, link_merge_link);
      end
    end

    if (send_ins_link_valid) begin
      if (send_waiting.size() == 0) begin
        fail("send_ins_link_valid with no insert waiting");
      end else begin
        if (cycle != send_accept_cycle[0] + 2) begin
          fail($sformatf("send insert link after %0d cycles", cycle - send_accept_cycle[0]));
        end
        location = send_waiting[0].location;
        ring_word[location] = send_waiting[0].word;
        ring_word[location].link = send_ins_link;
        ring_pending[location] = 0;
        void'(send_waiting.pop_front());
        void'(send_accept_cycle.pop_front());
      end
    end

    if (send_ins_valid && send_ins_ready) begin
      location = send_ins_location;
      if (in_wheel[location]) begin
        fail("bench sent an entry that is in the wheel");
      end
      in_wheel[location] = 1'b1;
      ring_pending[location] = 1000000;
      send_waiting.push_back(send_queue[0]);
      send_accept_cycle.push_back(cycle);
      void'(send_queue.pop_front());
    end

    if (recover_valid && recover_ready) begin
      location = recover_location;
      in_wheel[location] = 1'b1;
      expected_links[location]++;
      void'(recover_queue.pop_front());
    end
  endtask

  // Retransmit an entry that is in the wheel: commit now, merge the word a few cycles later
  task automatic random_commit();
    logic [11:0] location;
    for (int attempt = 0; attempt < 8; attempt++) begin
      location = {4'($urandom), 7'($urandom_range(0, 7)), 1'($urandom)};
      if ($urandom_range(0, 1) == 1) begin
        location = last_grant_location;
      end
      if (in_wheel[location] && ring_pending[location] == 0) begin
        send_commit_valid = 1'b1;
        send_commit_location = location;
        ring_pending[location] = $urandom_range(1, 6);
        return;
      end
    end
  endtask

  // Acknowledge an entry outside a drain visit; a new send clears the bit again
  task automatic random_ack();
    logic [11:0] location;
    location = {4'($urandom), 7'($urandom_range(0, 7)), 1'($urandom)};
    if (!visit_open[location]) begin
      conn_acked[location_conn(location)][location_seq_low(location)] = 1'b1;
    end
  endtask

  task automatic random_send();
    logic [11:0] location;
    for (int attempt = 0; attempt < 8; attempt++) begin
      location = {4'($urandom), 7'($urandom_range(0, 7)), 1'($urandom)};
      if (!in_wheel[location] && !visit_open[location] && send_queue.size() < 4) begin
        foreach (send_queue[i]) begin
          if (send_queue[i].location == location) begin
            return;
          end
        end
        conn_acked[location_conn(location)][location_seq_low(location)] = 1'b0;
        send(location, now, -1);
        return;
      end
    end
  endtask

  // One core cycle of the stand-ins
  task automatic tick();
    logic refuse;
    entry_t word;

    // Registered outputs of the stand-in crossbar and the time base
    drain_read_data_valid = return2_valid;
    drain_read_data = return2_word;
    now_ticks = now;
    now_slot = now[11:4];

    // Ready signals and this cycle's requests
    loss_ready = $urandom_range(0, 99) < loss_ready_percent;
    link_merge_ready = $urandom_range(0, 99) < link_ready_percent;
    send_ins_valid = send_queue.size() > 0;
    if (send_ins_valid) begin
      send_ins_slot = send_queue[0].slot;
      send_ins_location = send_queue[0].location;
    end
    recover_valid = recover_queue.size() > 0;
    if (recover_valid) begin
      recover_location = recover_queue[0];
    end
    send_commit_valid = 1'b0;
    send_commit_location = '0;
    if (send_ins_valid && init_done) begin
      send_commit_valid = 1'b1;
      send_commit_location = send_queue[0].location;
    end else if (commit_location >= 0) begin
      send_commit_valid = 1'b1;
      send_commit_location = 12'(commit_location);
      commit_location = -1;
    end else if ($urandom_range(0, 999) < commit_percent) begin
      random_commit();
    end
    if ($urandom_range(0, 999) < send_percent) begin
      random_send();
    end
    if ($urandom_range(0, 999) < ack_percent) begin
      random_ack();
    end
    #1;

    // Grant the drain read unless a merge of its entry is pending
    refuse = $urandom_range(0, 99) < refuse_percent;
    drain_read_grant = drain_read_valid && !refuse && ring_pending[drain_read_location] == 0
                    && !(link_merge_valid && link_merge_location == drain_read_location)
                    && int'(drain_read_location) != refuse_location;
    #1;
    if (drain_read_valid && drain_read_grant && int'(drain_read_location) == commit_on_grant) begin
      send_commit_valid = 1'b1;
      send_commit_location = drain_read_location;
      commit_on_grant = -1;
    end
    #1;

    if (init_done) begin
      check_cycle();
    end

    // Return granted words two cycles later
    return2_valid = return1_valid;
    return2_word = return1_word;
    return1_valid = drain_read_valid && drain_read_grant;
    return1_word = ring_word[drain_read_location];

    // Write the retransmission merges that are due
    for (int location = 0; location < 4096; location++) begin
      if (ring_pending[location] > 0 && ring_pending[location] < 1000000) begin
        ring_pending[location]--;
        if (ring_pending[location] == 0) begin
          word = ring_word[location];
          word.send_time = now;
          word.retry = word.retry == 3'd7 ? 3'd7 : word.retry + 3'd1;
          ring_word[location] = word;
        end
      end
    end

    @(negedge clk);
    cycle++;
    if (ticks_per_cycle_period > 0 && cycle % ticks_per_cycle_period == 0) begin
      now++;
    end
  endtask

  task automatic run(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      tick();
    end
  endtask

  // Step the wheel pointer one slot at a time
  task automatic advance_slots(input int slots, input int cycles_per_slot);
    for (int i = 0; i < slots; i++) begin
      now = {now[20:4] + 17'd1, 4'd0};
      run(cycles_per_slot);
    end
  endtask

  task automatic wait_quiet();
    int quiet;
    quiet = 0;
    while (quiet < 40) begin
      tick();
      quiet++;
      if (send_queue.size() > 0 || send_waiting.size() > 0 || recover_queue.size() > 0
          || drain_read_valid || loss_valid || link_merge_valid) begin
        quiet = 0;
      end
    end
  endtask

  function automatic int open_visits();
    int count;
    count = 0;
    for (int location = 0; location < 4096; location++) begin
      count += int'(visit_open[location]);
    end
    return count;
  endfunction

  function automatic int wheel_entries();
    int count;
    count = 0;
    for (int location = 0; location < 4096; location++) begin
      count += int'(in_wheel[location]);
    end
    return count;
  endfunction

  task automatic reset_counts();
    loss_count = 0;
    drop_count = 0;
    reinsert_count = 0;
    first_loss_cycle = -1;
    max_loss_gap = 0;
  endtask

  // Slot records are cleared in 128 cycles after reset
  task automatic test_init();
    int cycles;
    $display("tb_timer_wheel: slot table initialization");
    cycles = 0;
    while (!init_done) begin
      if (send_ins_ready || recover_ready) begin
        fail("insert accepted during initialization");
      end
      tick();
      cycles++;
      if (cycles > 300) begin
        fail("init_done never rose");
        break;
      end
    end
    if (cycles != 128 && cycles != 129) begin
      fail($sformatf("init_done after %0d cycles", cycles));
    end
  endtask

  // Many entries in one slot, inserted back to back, drained at one loss per cycle
  task automatic test_one_slot();
    logic [20:0] send_time;
    int expected;
    $display("tb_timer_wheel: 128 entries in one slot");
    reset_counts();
    for (int conn = 0; conn < 4; conn++) begin
      open_connection(conn, 11'd6);
    end
    send_time = now;
    for (int conn = 0; conn < 4; conn++) begin
      for (int slot = 0; slot < 32; slot++) begin
        send(entry_location(7'(conn), 5'(slot)), send_time, -1);
      end
    end
    wait_quiet();
    if (loss_count != 0) begin
      fail("loss request before the slot was due");
    end
    now = send_time + 21'd112;
    wait_quiet();
    expected = wrong_expect ? 129 : 128;
    if (loss_count != expected) begin
      fail($sformatf("%0d loss requests, expected %0d", loss_count, expected));
    end
    if (max_loss_gap != 1) begin
      fail($sformatf("largest gap between loss requests %0d cycles, expected 1", max_loss_gap));
    end
    $display("tb_timer_wheel: %0d loss requests in %0d cycles", loss_count, last_loss_cycle - first_loss_cycle + 1);
  endtask

  // A backlog spread over three slots, with lists of uneven length, still drains without a gap
  task automatic test_backlog();
    logic [20:0] send_time;
    int count;
    $display("tb_timer_wheel: backlog over three slots");
    reset_counts();
    for (int conn = 8; conn < 13; conn++) begin
      open_connection(conn, 11'(8 + conn % 3));
    end
    send_time = now;
    count = 0;
    for (int slot = 0; slot < 32; slot++) begin
      for (int conn = 8; conn < 13; conn++) begin
        if (!(conn == 12 && slot > 20)) begin
          send(entry_location(7'(conn), 5'(slot)), send_time, -1);
          count++;
        end
      end
    end
    wait_quiet();
    now = send_time + 21'd16 * 21'd11;
    wait_quiet();
    if (loss_count != count) begin
      fail($sformatf("%0d loss requests, expected %0d", loss_count, count));
    end
    if (max_loss_gap != 1) begin
      fail($sformatf("largest gap between loss requests %0d cycles, expected 1", max_loss_gap));
    end
    $display("tb_timer_wheel: %0d loss requests in %0d cycles", loss_count, last_loss_cycle - first_loss_cycle + 1);
  endtask

  // An insert into the slot that the drain has taken goes round the wheel once
  task automatic test_next_revolution();
    logic [11:0] location;
    logic [7:0]  slot;
    $display("tb_timer_wheel: insert into the drained slot");
    reset_counts();
    location = entry_location(7'd20, 5'd3);
    open_connection(20, 11'd4);
    slot = now[11:4];
    send(location, now - 21'd200, int'(slot));
    wait_quiet();
    if (visit_count[location] != 0) begin
      fail("entry inserted into the drained slot was visited in the same revolution");
    end
    advance_slots(255, 6);
    if (visit_count[location] != 0) begin
      fail($sformatf("entry visited %0d slots early", 256 - int'(now[11:4] - slot)));
    end
    advance_slots(1, 40);
    if (visit_count[location] != 1 || loss_count != 1) begin
      fail($sformatf("entry visited %0d times, %0d loss requests, after one revolution", visit_count[location], loss_count));
    end
  endtask

  // A send committing from the drain's grant to its commit turns a loss into a re-insert
  task automatic test_touched();
    logic [11:0] at_grant;
    logic [11:0] at_commit;
    logic [11:0] before_grant;
    logic [7:0]  slot;
    $display("tb_timer_wheel: touched entries");
    reset_counts();
    open_connection(21, 11'd3);
    at_grant = entry_location(7'd21, 5'd1);
    at_commit = entry_location(7'd21, 5'd2);
    before_grant = entry_location(7'd21, 5'd3);

    // Touch in the grant cycle
    slot = now[11:4] + 8'd2;
    send(at_grant, now - 21'd100, int'(slot));
    wait_quiet();
    commit_on_grant = int'(at_grant);
    now = {now[20:12], slot, 4'd0};
    wait_quiet();
    if (loss_count != 0 || reinsert_count != 1) begin
      fail($sformatf("touch at grant: %0d loss requests and %0d re-inserts, expected 0 and 1", loss_count, reinsert_count));
    end
    advance_slots(1, 30);
    if (loss_count != 1 || in_wheel[at_grant]) begin
      fail("entry touched at grant not reported at the next slot");
    end

    // Touch in the commit cycle of a held loss request, while a slot take holds the commit stage
    slot = now[11:4] + 8'd2;
    send(at_commit, now - 21'd100, int'(slot));
    wait_quiet();
    loss_ready_percent = 0;
    now = {now[20:12], slot, 4'd0};
    for (int i = 0; i < 60 && !loss_valid; i++) begin
      tick();
    end
    if (!loss_valid) begin
      fail("no loss request offered for the held entry");
    end
    run(3);
    commit_location = int'(at_commit);
    now = {now[20:4] + 17'd1, 4'd0};
    tick();
    if (loss_valid) begin
      fail("loss request still offered after a send touched the entry");
    end
    loss_ready_percent = 100;
    run(40);
    if (loss_count != 1 || reinsert_count != 2) begin
      fail($sformatf("touch at commit: %0d loss requests and %0d re-inserts, expected 1 and 2", loss_count, reinsert_count));
    end
    advance_slots(1, 30);
    if (loss_count != 2 || in_wheel[at_commit]) begin
      fail("entry touched at commit not reported at the slot after the pointer");
    end

    // A touch before the grant does not count
    slot = now[11:4] + 8'd2;
    send(before_grant, now - 21'd100, int'(slot));
    wait_quiet();
    refuse_location = int'(before_grant);
    now = {now[20:12], slot, 4'd0};
    run(10);
    commit_location = int'(before_grant);
    tick();
    refuse_location = -1;
    wait_quiet();
    if (loss_count != 3 || reinsert_count != 2 || in_wheel[before_grant]) begin
      fail("entry touched before its grant was not reported");
    end
  endtask

  // A list whose next read is refused does not stop the other list
  task automatic test_blocked_list();
    logic [11:0] blocked;
    logic [11:0] other;
    $display("tb_timer_wheel: one list blocked");
    reset_counts();
    open_connection(27, 11'd2);
    blocked = entry_location(7'd27, 5'd0);
    other = entry_location(7'd27, 5'd1);
    send(blocked, now - 21'd100, int'(now[11:4] + 8'd2));
    send(other, now - 21'd100, int'(now[11:4] + 8'd2));
    wait_quiet();
    refuse_location = int'(blocked);
    now = {now[20:12], now[11:4] + 8'd2, 4'd0};
    run(50);
    if (in_wheel[other] || !in_wheel[blocked]) begin
      fail("a refused read on one list held back the other list");
    end
    refuse_location = -1;
    wait_quiet();
    if (loss_count != 2) begin
      fail($sformatf("%0d loss requests, expected 2", loss_count));
    end
  endtask

  // Timeouts beyond the horizon go round about 255 slots at a time until due
  task automatic test_long_timeout();
    logic [11:0] location [2];
    logic [20:0] deadline [2];
    int visits [2];
    int visit_slots [2][$];
    int gap;
    $display("tb_timer_wheel: timeouts beyond the wheel horizon");
    reset_counts();
    open_connection(22, 11'd1500);
    open_connection(23, 11'd600);
    location[0] = entry_location(7'd22, 5'd9);
    location[1] = entry_location(7'd23, 5'd4);
    deadline[0] = deadline_of(new_word(location[0], now, 3'd0), 11'd1500);
    deadline[1] = deadline_of(new_word(location[1], now, 3'd2), 11'd600);
    send(location[0], now, -1);
    send(location[1], now, -1, 3'd2);
    visits = '{0, 0};
    for (int slot = 0; slot < 2100 && (in_wheel[location[0]] || in_wheel[location[1]] || slot == 0); slot++) begin
      advance_slots(1, 5);
      for (int i = 0; i < 2; i++) begin
        if (visit_count[location[i]] != visits[i]) begin
          visits[i] = visit_count[location[i]];
          visit_slots[i].push_back(visit_slot[location[i]]);
          if (!in_wheel[location[i]] && (!has_passed(now, deadline[i]) || has_passed(now - 21'd32, deadline[i]))) begin
            fail($sformatf("timeout of entry %h reported outside the slot of its deadline", location[i]));
          end
        end
      end
    end
    wait_quiet();
    if (in_wheel[location[0]] || in_wheel[location[1]] || loss_count != 2) begin
      fail("long timeout never reported");
    end

    // Each early visit moves an entry 255 slots, or 256 when the pointer moved before the decision
    if (visits[0] != 6 || visits[1] < 8 || visits[1] > 9) begin
      fail($sformatf("long timeouts visited %0d and %0d times, expected 6 and 8 or 9", visits[0], visits[1]));
    end
    for (int i = 0; i < 2; i++) begin
      for (int k = 1; k < visit_slots[i].size() - 1; k++) begin
        gap = (visit_slots[i][k] - visit_slots[i][k - 1] + 256) % 256;
        if (gap != 255 && gap != 0) begin
          fail($sformatf("visit %0d of entry %h came %0d slots after the previous one", k, location[i], gap));
        end
      end
    end
  endtask

  // A re-insert held at commit while the wheel pointer reaches its slot moves to the next slot
  task automatic test_held_reinsert();
    logic [11:0] location;
    logic [7:0]  slot;
    int cycles;
    $display("tb_timer_wheel: re-insert held while the wheel pointer moves");
    reset_counts();
    open_connection(24, 11'd1);
    open_connection(25, 11'd200);
    location = entry_location(7'd24, 5'd0);
    slot = now[11:4] + 8'd2;
    send(location, {now[20:12], slot + 8'd1, 4'd0} - 21'd21, int'(slot));
    wait_quiet();
    now = {now[20:12], slot, 4'd0};
    cycles = 0;
    while (visit_count[location] == 0 && cycles < 100) begin
      tick();
      cycles++;
    end
    for (int i = 0; i < 32; i++) begin
      send(entry_location(7'd25, 5'(i)), now, -1);
    end
    run(12);
    now = {now[20:12], slot + 8'd1, 4'd0};
    wait_quiet();
    advance_slots(2, 30);
    if (visit_count[location] != 2 || loss_count != 1) begin
      fail($sformatf("held re-insert visited %0d times with %0d loss requests, expected 2 and 1", visit_count[location], loss_count));
    end
  endtask

  // An insert cancelled for a busy link register replays, and leaves a slot that the pointer reaches
  task automatic test_cancelled_reinsert();
    logic [11:0] first;
    logic [11:0] second;
    logic [7:0]  slot;
    int cycles;
    $display("tb_timer_wheel: re-insert cancelled by a busy link register");
    reset_counts();
    open_connection(26, 11'd1);
    first = entry_location(7'd26, 5'd0);
    second = entry_location(7'd26, 5'd1);
    slot = now[11:4] + 8'd2;
    send(first, {now[20:12], slot + 8'd1, 4'd0} - 21'd21, int'(slot));
    send(second, {now[20:12], slot + 8'd1, 4'd0} - 21'd21, int'(slot));
    wait_quiet();
    link_ready_percent = 0;
    now = {now[20:12], slot, 4'd0};
    cycles = 0;
    while (!(visit_count[first] == 1 && visit_count[second] == 1) && cycles < 100) begin
      tick();
      cycles++;
    end
    run(15);
    now = {now[20:12], slot + 8'd1, 4'd0};
    run(20);
    link_ready_percent = 100;
    wait_quiet();
    advance_slots(2, 30);
    if (visit_count[first] != 2 || visit_count[second] != 2 || loss_count != 2) begin
      fail($sformatf("cancelled re-inserts visited %0d and %0d times with %0d loss requests, expected 2, 2 and 2",
                     visit_count[first], visit_count[second], loss_count));
    end
  endtask

  // Acknowledged and stale entries are dropped
  task automatic test_drop();
    logic [20:0] send_time;
    $display("tb_timer_wheel: drops");
    reset_counts();
    open_connection(30, 11'd2);
    open_connection(31, 11'd2);
    send_time = now;
    for (int slot = 0; slot < 32; slot++) begin
      send(entry_location(7'd30, 5'(slot)), send_time, -1);
      send(entry_location(7'd31, 5'(slot)), send_time, -1);
    end
    wait_quiet();
    conn_acked[30] = 32'h0f0f_0f0f;
    conn_una[31] = conn_una[31] + 16'd10;
    conn_next_seq[31] = conn_next_seq[31] + 16'd10;
    now = send_time + 21'd48;
    wait_quiet();
    if (drop_count != 26 || loss_count != 38) begin
      fail($sformatf("%0d drops and %0d loss requests, expected 26 and 38", drop_count, loss_count));
    end
  endtask

  // Recovery inserts go to the slot after the wheel pointer
  task automatic test_recovery();
    $display("tb_timer_wheel: recovery inserts");
    reset_counts();
    open_connection(40, 11'd2);
    for (int slot = 0; slot < 12; slot++) begin
      ring_word[entry_location(7'd40, 5'(slot))] = new_word(entry_location(7'd40, 5'(slot)), now - 21'd500, 3'd1);
      recover_queue.push_back(entry_location(7'd40, 5'(slot)));
    end
    wait_quiet();
    if (loss_count != 0) begin
      fail("recovered entry reported before the next slot");
    end
    advance_slots(1, 60);
    if (loss_count != 12 || recover_link_count != 12) begin
      fail($sformatf("%0d loss requests and %0d link merges after recovery, expected 12 and 12", loss_count, recover_link_count));
    end
  endtask

  // Random stalls, refusals, retransmissions and new sends, then drain everything
  task automatic test_random(input int cycles);
    $display("tb_timer_wheel: random traffic for %0d cycles", cycles);
    reset_counts();
    for (int conn = 0; conn < 8; conn++) begin
      open_connection(conn, 11'($urandom_range(2, 30)));
    end
    for (int location = 0; location < 4096; location++) begin
      if (location_conn(12'(location)) < 8 && !in_wheel[location] && $urandom_range(0, 1) == 1) begin
        send(12'(location), now, -1);
      end
    end
    refuse_percent = 20;
    loss_ready_percent = 70;
    link_ready_percent = 70;
    commit_percent = 40;
    send_percent = 300;
    ack_percent = 100;
    ticks_per_cycle_period = 2;
    run(cycles);
    refuse_percent = 0;
    loss_ready_percent = 100;
    link_ready_percent = 100;
    commit_percent = 0;
    send_percent = 0;
    ack_percent = 0;
    ticks_per_cycle_period = 0;
    wait_quiet();
    $display("tb_timer_wheel: %0d loss requests, %0d drops, %0d re-inserts", loss_count, drop_count, reinsert_count);
    for (int i = 0; i < 2100 && wheel_entries() > 0; i++) begin
      advance_slots(1, 4);
    end
    wait_quiet();
    if (wheel_entries() != 0) begin
      fail($sformatf("%0d entries never left the wheel", wheel_entries()));
    end
    if (reinsert_count < 20) begin
      fail("random traffic inserted too few entries again");
    end
  endtask

  initial begin
    int seed;
    string only;
    only = "";
    void'($value$plusargs("only=%s", only));
    wrong_expect = $test$plusargs("wrong_expect");
    trace = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    for (int conn = 0; conn < 128; conn++) begin
      conn_valid[conn] = 1'b0;
      conn_una[conn] = '0;
      conn_next_seq[conn] = '0;
      conn_acked[conn] = '0;
      conn_rto[conn] = 11'd1;
    end
    for (int location = 0; location < 4096; location++) begin
      ring_word[location] = '0;
      ring_pending[location] = 0;
      in_wheel[location] = 1'b0;
      expected_links[location] = 0;
      visit_open[location] = 1'b0;
      visit_count[location] = 0;
    end
    now = 21'd5000;
    drain_read_grant = 1'b0;
    send_ins_valid = 1'b0;
    recover_valid = 1'b0;
    send_commit_valid = 1'b0;
    now_ticks = now;
    now_slot = now[11:4];
    repeat (3) @(negedge clk);
    rst = 1'b0;

    test_init();
    run(20);
    if (only == "" || only == "one_slot") test_one_slot();
    if (only == "" || only == "backlog") test_backlog();
    if (only == "" || only == "next_revolution") test_next_revolution();
    if (only == "" || only == "touched") test_touched();
    if (only == "" || only == "blocked_list") test_blocked_list();
    if (only == "" || only == "long_timeout") test_long_timeout();
    if (only == "" || only == "held_reinsert") test_held_reinsert();
    if (only == "" || only == "cancelled_reinsert") test_cancelled_reinsert();
    if (only == "" || only == "drop") test_drop();
    if (only == "" || only == "recovery") test_recovery();
    if (only == "" || only == "random") test_random(6000);

    if (open_visits() != 0) begin
      fail($sformatf("%0d visits left open", open_visits()));
    end
    $display("tb_timer_wheel: finished after %0d cycles", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #5000000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
