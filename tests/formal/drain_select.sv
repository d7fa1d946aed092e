// Drain list select proof

module drain_select
  import pompano_pkg::*;
(
  input logic        clk,
  input logic        rst,
  input logic        init_done,
  input logic [7:0]  now_slot,
  input logic        take_accept,
  input logic [63:0] take_record,
  input logic [11:0] list0_length,
  input logic [11:0] list1_length,
  input logic        send_commit_valid,
  input logic [11:0] send_commit_location,
  input logic        drain_read_grant,
  input logic        drain_read_data_valid,
  input logic [11:0] drain_read_link,
  input logic [2:0]  buffer_space
);

  slot_record_t record;
  logic         started = 1'b0;
  logic         take_record_valid = 1'b0;

  logic        take_valid;
  logic [7:0]  take_slot;
  logic        drain_read_valid;
  logic [11:0] drain_read_location;
  logic        return_valid;
  logic [11:0] return_location;
  logic        return_touched;

  assign record = take_record;

  drain_engine u_engine (
    .clk                   (clk),
    .rst                   (rst),
    .init_done             (init_done),
    .now_slot              (now_slot),
    .take_valid            (take_valid),
    .take_slot             (take_slot),
    .take_accept           (take_accept),
    .take_record_valid     (take_record_valid),
    .take_record           (take_record),
    .send_commit_valid     (send_commit_valid),
    .send_commit_location  (send_commit_location),
    .drain_read_valid      (drain_read_valid),
    .drain_read_location   (drain_read_location),
    .drain_read_grant      (drain_read_grant),
    .drain_read_data_valid (drain_read_data_valid),
    .drain_read_link       (drain_read_link),
    .return_valid          (return_valid),
    .return_location       (return_location),
    .return_touched        (return_touched),
    .buffer_space          (buffer_space)
  );

  // Slot table side
  always_ff @(posedge clk) begin
    started <= 1'b1;
    take_record_valid <= take_accept && !rst;
  end

  // List lengths of the record taken and of the lists being read
  logic [1:0][11:0] ahead_length;
  logic [1:0][11:0] left;
  logic [1:0][11:0] open_length;

  always_ff @(posedge clk) begin
    if (rst) begin
      ahead_length <= '0;
    end else if (take_record_valid) begin
      ahead_length <= {list1_length, list0_length};
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (rst) begin
        left[l] <= '0;
      end else if (u_engine.start[l]) begin
        left[l] <= ahead_length[l];
        open_length[l] <= ahead_length[l];
      end else if (u_engine.list_granted[l]) begin
        left[l] <= left[l] - 12'd1;
      end
    end
  end

  // Environment
  always_comb begin
    // Start from a core reset
    if (!started) begin
      assume (rst);
    end

    // The slot table takes a record only when the drain asks for one
    assume (!take_accept || take_valid);

    // The crossbar grants only a request
    assume (!drain_read_grant || drain_read_valid);

    // Inserts alternate from list 0 of an empty record, so list 0 holds as many entries as list 1 or one more
    if (take_record_valid) begin
      assume (list0_length == list1_length || {1'b0, list0_length} == {1'b0, list1_length} + 13'd1);
      assume (record.list0_valid == (list0_length != '0));
      assume (record.list1_valid == (list1_length != '0));
      assume (!record.list0_valid || (record.head0 == record.tail0) == (list0_length == 12'd1));
      assume (!record.list1_valid || (record.head1 == record.tail1) == (list1_length == 12'd1));
    end

    // A list is singly linked and ends at its tail, so the link read is the tail exactly when one entry is left
    for (int l = 0; l < 2; l++) begin
      if (u_engine.returning_continue[l]) begin
        assume ((drain_read_link == u_engine.chain_tail[l]) == (left[l] == 12'd1));
      end
    end
  end

  // The select of the mutant with list 0's candidate stuck at 1
  always_comb begin
    if (started) begin
      assert (u_engine.select == (u_engine.candidate[1] && u_engine.prefer_list1));
    end
  end

  // Reads that the proof must allow: a list of three entries ending while the other list is open
  always_comb begin
    cover (started && u_engine.list_granted[1] && u_engine.candidate_last[1] && open_length[1] == 12'd3
           && u_engine.chain_open[0]);
  end

endmodule
