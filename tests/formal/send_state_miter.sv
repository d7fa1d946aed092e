// Classify-stage hold mutant against send_unit

module send_state_miter
  import pompano_pkg::*;
(
  input logic        clk,
  input logic        rst,
  input logic        core_ready,
  input logic        send_fifo_empty,
  input logic [39:0] send_fifo_data,
  input logic [20:0] now_ticks,
  input logic [7:0]  now_slot,
  input logic        send_rd_valid,
  input logic [15:0] send_rd_next_seq,
  input logic [15:0] send_rd_una,
  input logic        send_rd_in_wheel,
  input logic [10:0] send_rd_rto,
  input logic        send_ins_ready,
  input logic        send_ins_link_valid,
  input logic [11:0] send_ins_link,
  input logic        send_merge_ready
);

  localparam int NUM_CONN = 96;

  typedef struct packed {
    logic        send_fifo_pop;
    logic [6:0]  send_rd_conn;
    logic [4:0]  send_rd_slot;
    logic        send_wr_en;
    logic [6:0]  send_wr_conn;
    logic [4:0]  send_wr_slot;
    logic [15:0] send_wr_seq;
    logic        send_wr_learn;
    logic        send_wr_new;
    logic        send_wr_set_in_wheel;
    logic        send_ins_valid;
    logic [7:0]  send_ins_slot;
    logic [11:0] send_ins_location;
    logic        send_commit_valid;
    logic [11:0] send_commit_location;
    logic        send_merge_valid;
    logic [11:0] send_merge_location;
    logic [20:0] send_merge_time;
    logic [2:0]  send_merge_path;
    logic [10:0] send_merge_seq_hi;
    logic [13:0] send_merge_length;
    logic        send_merge_retransmit;
    logic        send_merge_keep_link;
    logic [11:0] send_merge_link;
    logic [1:0]  send_pending_valid;
    logic [23:0] send_pending_location;
    logic        send_accepted;
    logic        send_dropped;
  } outputs_t;

  outputs_t original;
  outputs_t mutant;

  send_unit #(
    .NUM_CONN (NUM_CONN)
  ) u_original (
    .clk                   (clk),
    .rst                   (rst),
    .core_ready            (core_ready),
    .send_fifo_empty       (send_fifo_empty),
    .send_fifo_data        (send_fifo_data),
    .send_fifo_pop         (original.send_fifo_pop),
    .now_ticks             (now_ticks),
    .now_slot              (now_slot),
    .send_rd_conn          (original.send_rd_conn),
    .send_rd_slot          (original.send_rd_slot),
    .send_rd_valid         (send_rd_valid),
    .send_rd_next_seq      (send_rd_next_seq),
    .send_rd_una           (send_rd_una),
    .send_rd_in_wheel      (send_rd_in_wheel),
    .send_rd_rto           (send_rd_rto),
    .send_wr_en            (original.send_wr_en),
    .send_wr_conn          (original.send_wr_conn),
    .send_wr_slot          (original.send_wr_slot),
    .send_wr_seq           (original.send_wr_seq),
    .send_wr_learn         (original.send_wr_learn),
    .send_wr_new           (original.send_wr_new),
    .send_wr_set_in_wheel  (original.send_wr_set_in_wheel),
    .send_ins_valid        (original.send_ins_valid),
    .send_ins_slot         (original.send_ins_slot),
    .send_ins_location     (original.send_ins_location),
    .send_ins_ready        (send_ins_ready),
    .send_ins_link_valid   (send_ins_link_valid),
    .send_ins_link         (send_ins_link),
    .send_commit_valid     (original.send_commit_valid),
    .send_commit_location  (original.send_commit_location),
    .send_merge_valid      (original.send_merge_valid),
    .send_merge_location   (original.send_merge_location),
    .send_merge_time       (original.send_merge_time),
    .send_merge_path       (original.send_merge_path),
    .send_merge_seq_hi     (original.send_merge_seq_hi),
    .send_merge_length     (original.send_merge_length),
    .send_merge_retransmit (original.send_merge_retransmit),
    .send_merge_keep_link  (original.send_merge_keep_link),
    .send_merge_link       (original.send_merge_link),
    .send_merge_ready      (send_merge_ready),
    .send_pending_valid    (original.send_pending_valid),
    .send_pending_location (original.send_pending_location),
    .send_accepted         (original.send_accepted),
    .send_dropped          (original.send_dropped)
  );

  send_unit_mutant #(
    .NUM_CONN (NUM_CONN)
  ) u_mutant (
    .clk                   (clk),
    .rst                   (rst),
    .core_ready            (core_ready),
    .send_fifo_empty       (send_fifo_empty),
    .send_fifo_data        (send_fifo_data),
    .send_fifo_pop         (mutant.send_fifo_pop),
    .now_ticks             (now_ticks),
    .now_slot              (now_slot),
    .send_rd_conn          (mutant.send_rd_conn),
    .send_rd_slot          (mutant.send_rd_slot),
    .send_rd_valid         (send_rd_valid),
    .send_rd_next_seq      (send_rd_next_seq),
    .send_rd_una           (send_rd_una),
    .send_rd_in_wheel      (send_rd_in_wheel),
    .send_rd_rto           (send_rd_rto),
    .send_wr_en            (mutant.send_wr_en),
    .send_wr_conn          (mutant.send_wr_conn),
    .send_wr_slot          (mutant.send_wr_slot),
    .send_wr_seq           (mutant.send_wr_seq),
    .send_wr_learn         (mutant.send_wr_learn),
    .send_wr_new           (mutant.send_wr_new),
    .send_wr_set_in_wheel  (mutant.send_wr_set_in_wheel),
    .send_ins_valid        (mutant.send_ins_valid),
    .send_ins_slot         (mutant.send_ins_slot),
    .send_ins_location     (mutant.send_ins_location),
    .send_ins_ready        (send_ins_ready),
    .send_ins_link_valid   (send_ins_link_valid),
    .send_ins_link         (send_ins_link),
    .send_commit_valid     (mutant.send_commit_valid),
    .send_commit_location  (mutant.send_commit_location),
    .send_merge_valid      (mutant.send_merge_valid),
    .send_merge_location   (mutant.send_merge_location),
    .send_merge_time       (mutant.send_merge_time),
    .send_merge_path       (mutant.send_merge_path),
    .send_merge_seq_hi     (mutant.send_merge_seq_hi),
    .send_merge_length     (mutant.send_merge_length),
    .send_merge_retransmit (mutant.send_merge_retransmit),
    .send_merge_keep_link  (mutant.send_merge_keep_link),
    .send_merge_link       (mutant.send_merge_link),
    .send_merge_ready      (send_merge_ready),
    .send_pending_valid    (mutant.send_pending_valid),
    .send_pending_location (mutant.send_pending_location),
    .send_accepted         (mutant.send_accepted),
    .send_dropped          (mutant.send_dropped)
  );

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Every flop of the two copies except state_at_next
  logic same_state;
  logic same_at_next;

  assign same_state = u_original.queue_valid[0] == u_mutant.queue_valid[0]
                   && u_original.queue_valid[1] == u_mutant.queue_valid[1]
                   && u_original.queue_event[0] == u_mutant.queue_event[0]
                   && u_original.queue_event[1] == u_mutant.queue_event[1]
                   && u_original.newer_conn == u_mutant.newer_conn
                   && u_original.newer_seq == u_mutant.newer_seq
                   && u_original.older_conn == u_mutant.older_conn
                   && u_original.older_seq == u_mutant.older_seq
                   && u_original.read_conn == u_mutant.read_conn
                   && u_original.read_seq == u_mutant.read_seq
                   && u_original.fetch_valid == u_mutant.fetch_valid
                   && u_original.fetch_conn == u_mutant.fetch_conn
                   && u_original.fetch_seq == u_mutant.fetch_seq
                   && u_original.fetch_path == u_mutant.fetch_path
                   && u_original.fetch_length == u_mutant.fetch_length
                   && u_original.class_valid == u_mutant.class_valid
                   && u_original.class_fresh == u_mutant.class_fresh
                   && u_original.class_conn == u_mutant.class_conn
                   && u_original.class_seq == u_mutant.class_seq
                   && u_original.class_path == u_mutant.class_path
                   && u_original.class_length == u_mutant.class_length
                   && u_original.state_valid == u_mutant.state_valid
                   && u_original.state_una == u_mutant.state_una
                   && u_original.state_next_seq == u_mutant.state_next_seq
                   && u_original.state_count == u_mutant.state_count
                   && u_original.state_full == u_mutant.state_full
                   && u_original.state_near == u_mutant.state_near
                   && u_original.state_offset == u_mutant.state_offset
                   && u_original.state_in_wheel == u_mutant.state_in_wheel
                   && u_original.state_rto == u_mutant.state_rto
                   && u_original.merge_valid[0] == u_mutant.merge_valid[0]
                   && u_original.merge_valid[1] == u_mutant.merge_valid[1]
                   && u_original.merge_entry[0] == u_mutant.merge_entry[0]
                   && u_original.merge_entry[1] == u_mutant.merge_entry[1]
                   && u_original.send_accepted == u_mutant.send_accepted
                   && u_original.send_dropped == u_mutant.send_dropped;
  assign same_at_next = u_original.state_at_next == u_mutant.state_at_next;

  // conn_table takes send_wr_new only with send_wr_en, so it is compared only then
  outputs_t original_seen;
  outputs_t mutant_seen;

  always_comb begin
    original_seen = original;
    mutant_seen = mutant;
    if (!original.send_wr_en) begin
      original_seen.send_wr_new = 1'b0;
      mutant_seen.send_wr_new = 1'b0;
    end
  end

  always_comb begin
    // Power up both copies alike, then reset
    if (!started) begin
      assume (same_state && same_at_next);
      assume (rst);
    end

    if (started) begin
      assert (original_seen == mutant_seen);
    end
  end

endmodule
