// Ring crossbar unit testbench

`timescale 1ns / 1ps

module tb_ring_xbar;

  import pompano_pkg::*;

  localparam int QUEUE_DEPTH = 2;

  typedef struct packed {
    logic [11:0] location;
    logic [20:0] send_time;
    logic [2:0]  path;
    logic [10:0] seq_hi;
    logic [13:0] length;
    logic        retransmit;
    logic        keep_link;
    logic [11:0] link;
  } send_merge_t;

  logic clk = 1'b0;
  logic rst = 1'b1;

  logic        ack_read_valid;
  logic [11:0] ack_read_location;
  logic [63:0] ack_read_data;
  logic        drain_read_valid;
  logic [11:0] drain_read_location;
  logic        drain_read_grant;
  logic        drain_read_data_valid;
  logic [63:0] drain_read_data;
  logic        send_merge_valid;
  logic [11:0] send_merge_location;
  logic [20:0] send_merge_time;
  logic [2:0]  send_merge_path;
  logic [10:0] send_merge_seq_hi;
  logic [13:0] send_merge_length;
  logic        send_merge_retransmit;
  logic        send_merge_keep_link;
  logic [11:0] send_merge_link;
  logic        send_merge_ready;
  logic [1:0]  send_pending_valid;
  logic [23:0] send_pending_location;
  logic        link_merge_valid;
  logic [11:0] link_merge_location;
  logic [11:0] link_merge_link;
  logic        link_merge_ready;

  ring_xbar dut (.*);

  always #5 clk = !clk;

  // Bench state: the send path's two held merges, the link register, this cycle's reads
  send_merge_t send_buffer [2];
  int          send_count = 0;
  logic        link_valid = 1'b0;
  logic [11:0] link_location;
  logic [11:0] link_value;
  logic        ack_valid = 1'b0;
  logic [11:0] ack_location;
  logic        ack_check = 1'b0;
  logic        drain_valid = 1'b0;
  logic [11:0] drain_location;

  // Reference words and expected returns, indexed by cycle
  logic [63:0] ref_word [4096];
  int          last_merge_cycle [4096];
  logic        ack_expect_valid [16];
  logic [63:0] ack_expect_word [16];
  logic        drain_expect_valid [16];
  logic [63:0] drain_expect_word [16];

  int  cycle = 0;
  int  errors = 0;
  int  ack_checks = 0;
  int  drain_checks = 0;
  int  ack_latency = 2;
  bit  last_grant;
  bit  last_send_ready;
  bit  last_link_ready;

  function automatic logic [63:0] apply_send(input logic [63:0] old, input send_merge_t merge);
    entry_t stored;
    entry_t result;
    stored = old;
    result = stored;
    result.send_time = merge.send_time;
    result.path = merge.path;
    result.seq_hi = merge.seq_hi;
    result.length = merge.length;
    result.retry = !merge.retransmit ? 3'd0 : (stored.retry == 3'd7 ? 3'd7 : stored.retry + 3'd1);
    result.link = merge.keep_link ? stored.link : merge.link;
    return result;
  endfunction

  function automatic logic [63:0] apply_link(input logic [63:0] old, input logic [11:0] link);
    entry_t result;
    result = old;
    result.link = link;
    return result;
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("tb_ring_xbar: cycle %0d: ERROR %s", cycle, message);
  endtask

  // Drive the ports from the bench state
  task automatic drive();
    ack_read_valid = ack_valid;
    ack_read_location = ack_location;
    drain_read_valid = drain_valid;
    drain_read_location = drain_location;
    send_merge_valid = send_count > 0;
    send_merge_location = send_buffer[0].location;
    send_merge_time = send_buffer[0].send_time;
    send_merge_path = send_buffer[0].path;
    send_merge_seq_hi = send_buffer[0].seq_hi;
    send_merge_length = send_buffer[0].length;
    send_merge_retransmit = send_buffer[0].retransmit;
    send_merge_keep_link = send_buffer[0].keep_link;
    send_merge_link = send_buffer[0].link;
    send_pending_valid = {send_count > 1, send_count > 0};
    send_pending_location = {send_buffer[1].location, send_buffer[0].location};
    link_merge_valid = link_valid;
    link_merge_location = link_location;
    link_merge_link = link_value;
  endtask

  // Run one cycle: sample the same-cycle answers, update the reference, then check the registered outputs
  task automatic tick();
    int slot;
    drive();
    #1;
    last_grant = drain_read_grant;
    last_send_ready = send_merge_ready;
    last_link_ready = link_merge_ready;
    if (drain_read_grant && !drain_read_valid) begin
      fail("grant without a drain read");
    end
    if (drain_read_grant && ack_read_valid && ack_read_location[11:8] == drain_read_location[11:8]) begin
      fail("drain read granted in the bank of an acknowledgment read");
    end
    if (ack_read_valid) begin
      slot = (cycle + ack_latency) % 16;
      ack_expect_valid[slot] = ack_check;
      ack_expect_word[slot] = ref_word[ack_read_location];
    end
    if (drain_read_grant && ((send_pending_valid[0] && send_pending_location[11:0] == drain_read_location)
                          || (send_pending_valid[1] && send_pending_location[23:12] == drain_read_location)
                          || (link_merge_valid && link_merge_location == drain_read_location))) begin
      fail($sformatf("drain read of %h granted while a merge of it is held outside the crossbar", drain_read_location));
    end
    if (send_merge_valid && send_merge_ready) begin
      ref_word[send_buffer[0].location] = apply_send(ref_word[send_buffer[0].location], send_buffer[0]);
      last_merge_cycle[send_buffer[0].location] = cycle;
      send_buffer[0] = send_buffer[1];
      send_count--;
    end
    if (link_merge_valid && link_merge_ready) begin
      ref_word[link_location] = apply_link(ref_word[link_location], link_value);
      last_merge_cycle[link_location] = cycle;
      link_valid = 1'b0;
    end
    if (drain_read_valid && drain_read_grant) begin
      slot = (cycle + 2) % 16;
      drain_expect_valid[slot] = 1'b1;
      drain_expect_word[slot] = ref_word[drain_read_location];
      drain_valid = 1'b0;
    end
    ack_valid = 1'b0;
    ack_check = 1'b0;
    @(negedge clk);
    cycle++;
    slot = cycle % 16;
    if (ack_expect_valid[slot]) begin
      ack_checks++;
      if (ack_read_data !== ack_expect_word[slot]) begin
        fail($sformatf("acknowledgment read returned %h, expected %h", ack_read_data, ack_expect_word[slot]));
      end
    end
    if (drain_read_data_valid !== drain_expect_valid[slot]) begin
      fail($sformatf("drain_read_data_valid is %b, expected %b", drain_read_data_valid, drain_expect_valid[slot]));
    end else if (drain_expect_valid[slot]) begin
      drain_checks++;
      if (drain_read_data !== drain_expect_word[slot]) begin
        fail($sformatf("drain read returned %h, expected %h", drain_read_data, drain_expect_word[slot]));
      end
    end
    ack_expect_valid[slot] = 1'b0;
    drain_expect_valid[slot] = 1'b0;
  endtask

  task automatic idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      tick();
    end
  endtask

  function automatic send_merge_t make_send(input logic [11:0] location, input logic retransmit,
                                            input logic keep_link, input logic [11:0] link);
    send_merge_t merge;
    merge.location = location;
    merge.send_time = 21'($urandom);
    merge.path = 3'($urandom);
    merge.seq_hi = 11'($urandom);
    merge.length = 14'($urandom);
    merge.retransmit = retransmit;
    merge.keep_link = keep_link;
    merge.link = link;
    return merge;
  endfunction

  task automatic push_send(input send_merge_t merge);
    while (send_count == 2) begin
      tick();
    end
    send_buffer[send_count] = merge;
    send_count++;
  endtask

  task automatic wait_send_empty();
    while (send_count != 0 || link_valid) begin
      tick();
    end
  endtask

  // Write known words to a set of entries
  task automatic preload(input int first, input int count);
    for (int i = 0; i < count; i++) begin
      push_send(make_send(12'(first + i), 1'b0, 1'b0, 12'($urandom)));
    end
    wait_send_empty();
    idle(40);
  endtask

  task automatic ack_read(input logic [11:0] location, input logic check);
    ack_valid = 1'b1;
    ack_location = location;
    ack_check = check;
  endtask

  // Acknowledgment reads return exactly two cycles after the request
  task automatic test_ack_latency();
    $display("tb_ring_xbar: acknowledgment read latency");
    for (int i = 0; i < 32; i++) begin
      ack_read(12'h300 + 12'(i), 1'b1);
      tick();
    end
    idle(4);
  endtask

  // The acknowledgment read takes the bank; the drain read waits
  task automatic test_priority();
    $display("tb_ring_xbar: bank priority");
    ack_read(12'h305, 1'b1);
    drain_valid = 1'b1;
    drain_location = 12'h30a;
    tick();
    if (last_grant) begin
      fail("drain read granted in the bank of an acknowledgment read");
    end
    tick();
    if (!last_grant) begin
      fail("drain read refused in a free bank");
    end
    ack_read(12'h306, 1'b1);
    drain_valid = 1'b1;
    drain_location = 12'h40b;
    tick();
    if (!last_grant) begin
      fail("drain read refused beside an acknowledgment read to another bank");
    end
    idle(4);
  endtask

  // A drain read waits for a queued merge of its entry and then sees it
  task automatic test_hold_back();
    int refused;
    $display("tb_ring_xbar: drain hold-back");
    push_send(make_send(12'h312, 1'b1, 1'b0, 12'h0ab));
    push_send(make_send(12'h312, 1'b1, 1'b1, 12'h0cd));
    drain_valid = 1'b1;
    drain_location = 12'h312;
    refused = 0;
    while (drain_valid) begin
      tick();
      if (drain_valid) begin
        refused++;
      end
      if (refused > 50) begin
        fail("drain read never granted after the merges");
        drain_valid = 1'b0;
      end
    end
    if (refused < 3) begin
      fail($sformatf("drain read granted after %0d cycles, before the merges could complete", refused));
    end
    idle(4);

    // Send-path pending entry alone holds the read back
    send_buffer[0] = make_send(12'h313, 1'b0, 1'b0, 12'h001);
    send_buffer[1] = make_send(12'h314, 1'b0, 1'b0, 12'h002);
    send_count = 0;
    ack_valid = 1'b0;
    drain_valid = 1'b1;
    drain_location = 12'h314;
    drive();
    send_pending_valid = 2'b10;
    #1;
    if (drain_read_grant) begin
      fail("drain read granted while named by send_pending_location[1]");
    end
    send_pending_valid = 2'b01;
    drain_read_location = 12'h313;
    #1;
    if (drain_read_grant) begin
      fail("drain read granted while named by send_pending_location[0]");
    end
    send_pending_valid = 2'b00;
    link_merge_valid = 1'b1;
    link_merge_location = 12'h313;
    #1;
    if (drain_read_grant) begin
      fail("drain read granted while named by the link merge register");
    end
    link_merge_valid = 1'b0;
    #1;
    if (!drain_read_grant) begin
      fail("drain read refused with nothing pending");
    end
    drain_valid = 1'b0;
    idle(2);

    // A merge queued for another row does not hold the read back
    ack_read(12'h720, 1'b0);
    tick();
    push_send(make_send(12'h721, 1'b0, 1'b0, 12'h003));
    ack_read(12'h720, 1'b0);
    tick();
    drain_valid = 1'b1;
    drain_location = 12'h722;
    ack_read(12'h720, 1'b0);
    tick();
    if (last_grant) begin
      fail("drain read granted in the bank of an acknowledgment read");
    end
    tick();
    if (!last_grant) begin
      fail("drain read held back by a merge of another row");
    end
    wait_send_empty();
    idle(10);
  endtask

  // A read of a row whose merged word is held and not yet written returns the merged word
  task automatic test_overlay();
    send_merge_t merge;
    logic [63:0] merged;
    $display("tb_ring_xbar: overlay of the held merged word");
    merge = make_send(12'h521, 1'b1, 1'b1, 12'h777);
    merged = apply_send(ref_word[12'h521], merge);
    push_send(merge);
    tick();
    if (send_count != 0) begin
      fail("send merge not accepted into an empty queue");
    end
    tick();
    ack_read(12'h521, 1'b0);
    tick();
    ack_read(12'h521, 1'b1);
    tick();
    ack_read(12'h521, 1'b1);
    tick();
    tick();
    tick();
    idle(10);
    ack_read(12'h521, 1'b1);
    tick();
    idle(4);
    if (ref_word[12'h521] !== merged) begin
      fail("reference did not take the merge");
    end
  endtask

  // Retry count, link keeping and link merges
  task automatic test_merge_semantics();
    entry_t word;
    $display("tb_ring_xbar: merge semantics");
    push_send(make_send(12'h230, 1'b0, 1'b0, 12'h123));
    wait_send_empty();
    for (int i = 0; i < 9; i++) begin
      push_send(make_send(12'h230, 1'b1, 1'b1, 12'hfff));
    end
    wait_send_empty();
    idle(30);
    word = ref_word[12'h230];
    if (word.retry != 3'd7 || word.link != 12'h123) begin
      fail($sformatf("reference retry %0d link %h after nine retransmissions", word.retry, word.link));
    end
    ack_read(12'h230, 1'b1);
    tick();
    idle(3);
    link_valid = 1'b1;
    link_location = 12'h230;
    link_value = 12'h456;
    wait_send_empty();
    idle(20);
    ack_read(12'h230, 1'b1);
    tick();
    push_send(make_send(12'h230, 1'b0, 1'b1, 12'h000));
    wait_send_empty();
    idle(20);
    word = ref_word[12'h230];
    if (word.retry != 3'd0 || word.link != 12'h456) begin
      fail("reference lost the link merge");
    end
    ack_read(12'h230, 1'b1);
    tick();
    idle(4);
  endtask

  // Two merges fill a bank queue; the link merge goes first into a bank
  task automatic test_queue_full();
    $display("tb_ring_xbar: queue depth and merge acceptance");
    for (int i = 0; i < QUEUE_DEPTH + 1; i++) begin
      push_send(make_send(12'h740 + 12'(i), 1'b0, 1'b0, 12'h010));
      ack_read(12'h700, 1'b0);
      tick();
      ack_read(12'h700, 1'b0);
      tick();
      if (i < QUEUE_DEPTH && send_count != 0) begin
        fail($sformatf("merge %0d refused with queue space", i));
      end
    end
    if (send_count != 1) begin
      fail("merge accepted into a full queue");
    end
    link_valid = 1'b1;
    link_location = 12'h750;
    link_value = 12'h020;
    ack_read(12'h700, 1'b0);
    tick();
    if (last_link_ready || last_send_ready) begin
      fail("full queue reported ready");
    end
    wait_send_empty();
    idle(30);

    push_send(make_send(12'h360, 1'b0, 1'b0, 12'h030));
    link_valid = 1'b1;
    link_location = 12'h361;
    link_value = 12'h040;
    tick();
    if (!last_link_ready || last_send_ready) begin
      fail("link merge did not go ahead of the send merge for its bank");
    end
    tick();
    if (!last_send_ready) begin
      fail("send merge refused after the link merge was taken");
    end
    idle(30);
    for (int i = 0; i < QUEUE_DEPTH + 1; i++) begin
      ack_read(12'h740 + 12'(i), 1'b1);
      tick();
    end
    ack_read(12'h750, 1'b1);
    tick();
    ack_read(12'h360, 1'b1);
    tick();
    ack_read(12'h361, 1'b1);
    tick();
    idle(4);
  endtask

  // Random traffic on a few banks, checked against the reference
  task automatic test_random(input int cycles);
    logic [11:0] location;
    int refused;
    $display("tb_ring_xbar: random traffic for %0d cycles", cycles);
    refused = 0;
    for (int i = 0; i < cycles; i++) begin
      location = {2'b10, 2'($urandom), 6'd0, 2'($urandom)};
      if (send_count < 2 && $urandom_range(0, 99) < 45) begin
        send_buffer[send_count] = make_send(location, 1'($urandom), 1'($urandom), 12'($urandom));
        send_count++;
      end
      location = {2'b10, 2'($urandom), 6'd0, 2'($urandom)};
      if (!link_valid && $urandom_range(0, 99) < 30) begin
        link_valid = 1'b1;
        link_location = location;
        link_value = 12'($urandom);
      end
      location = {2'b10, 2'($urandom), 6'd0, 2'($urandom)};
      if (!drain_valid && $urandom_range(0, 99) < 60) begin
        drain_valid = 1'b1;
        drain_location = location;
        refused = 0;
      end
      location = {2'b10, 2'($urandom), 6'd0, 2'($urandom)};
      if (cycle % 2 == 0 && $urandom_range(0, 99) < 70) begin
        ack_read(location, last_merge_cycle[location] + 100 < cycle);
      end
      tick();
      if (drain_valid) begin
        refused++;
        if (refused > 200) begin
          fail("drain read starved");
          drain_valid = 1'b0;
        end
      end
    end
    drain_valid = 1'b0;
    wait_send_empty();
    idle(60);
    for (int bank = 8; bank < 12; bank++) begin
      for (int row = 0; row < 4; row++) begin
        ack_read(12'(bank * 256 + row), 1'b1);
        tick();
      end
    end
    idle(4);
  endtask

  initial begin
    int seed;
    if ($test$plusargs("wrong_expect")) begin
      ack_latency = 3;
      $display("tb_ring_xbar: expecting a wrong acknowledgment latency of 3 cycles");
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    for (int i = 0; i < 4096; i++) begin
      last_merge_cycle[i] = -1000;
    end
    for (int i = 0; i < 16; i++) begin
      ack_expect_valid[i] = 1'b0;
      drain_expect_valid[i] = 1'b0;
    end
    drive();
    repeat (3) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    // Give every entry that the tests use a known word
    $display("tb_ring_xbar: preloading entries");
    preload(12'h300, 32);
    preload(12'h40b, 1);
    preload(12'h230, 1);
    preload(12'h312, 3);
    preload(12'h360, 2);
    preload(12'h521, 1);
    preload(12'h700, 1);
    preload(12'h720, 3);
    preload(12'h740, 5);
    preload(12'h750, 1);
    for (int bank = 8; bank < 12; bank++) begin
      preload(bank * 256, 4);
    end

    test_ack_latency();
    test_priority();
    test_hold_back();
    test_overlay();
    test_merge_semantics();
    test_queue_full();
    test_random(4000);

    $display("tb_ring_xbar: %0d acknowledgment reads and %0d drain reads checked", ack_checks, drain_checks);
    if (errors == 0 && ack_checks > 50 && drain_checks > 500) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
