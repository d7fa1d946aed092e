// Timer wheel

module timer_wheel
  import pompano_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [20:0] now_ticks,
  input  logic [7:0]  now_slot,
  output logic        init_done,

  input  logic        send_ins_valid,
  input  logic [7:0]  send_ins_slot,
  input  logic [11:0] send_ins_location,
  output logic        send_ins_ready,
  output logic        send_ins_link_valid,
  output logic [11:0] send_ins_link,

  input  logic        recover_valid,
  input  logic [11:0] recover_location,
  output logic        recover_ready,

  input  logic        send_commit_valid,
  input  logic [11:0] send_commit_location,

  input  logic        ack_wr_en,
  input  logic [6:0]  ack_wr_conn,
  input  logic [15:0] ack_wr_una,
  input  logic [31:0] ack_wr_set,
  input  logic        rto_wr_en,
  input  logic [6:0]  rto_wr_conn,
  input  logic [10:0] rto_wr_rto,

  output logic [6:0]  drain_rd_conn,
  output logic [4:0]  drain_rd_slot,
  input  logic        drain_rd_valid,
  input  logic [15:0] drain_rd_una,
  input  logic [15:0] drain_rd_next_seq,
  input  logic        drain_rd_acked,
  input  logic [10:0] drain_rd_rto,
  output logic        drain_wr_en,
  output logic [6:0]  drain_wr_conn,
  output logic [4:0]  drain_wr_slot,
  output logic        drain_wr_clear,
  output logic        drain_wr_backoff,

  output logic        drain_read_valid,
  output logic [11:0] drain_read_location,
  input  logic        drain_read_grant,
  input  logic        drain_read_data_valid,
  input  logic [63:0] drain_read_data,
  output logic        link_merge_valid,
  output logic [11:0] link_merge_location,
  output logic [11:0] link_merge_link,
  input  logic        link_merge_ready,

  output logic        loss_valid,
  output logic [31:0] loss_data,
  input  logic        loss_ready,
  output logic        loss_issued
);

  // Slot-table operations: a send insert, a slot take, or an insert that posts a link merge
  typedef enum logic [1:0] {
    OP_SEND,
    OP_TAKE,
    OP_LINKED
  } op_kind_t;

  logic [6:0] init_row;

  logic [1:0]       slot_read_en;
  logic [6:0]       slot_read_address;
  logic [1:0][63:0] slot_read_data;
  logic [1:0]       slot_write_en;
  logic [6:0]       slot_write_address;
  logic [63:0]      slot_write_data;

  logic        take_valid;
  logic [7:0]  take_slot;
  logic        reinsert_valid;
  logic [11:0] reinsert_location;
  logic [7:0]  reinsert_slot;
  logic        return_valid;
  logic [11:0] return_location;
  logic        return_touched;
  logic [2:0]  buffer_space;

  logic        replay_valid;
  logic [11:0] replay_location;
  logic [7:0]  replay_slot;

  logic        link_busy;
  logic        cancel;
  logic        linked_open;
  logic        send_go;
  logic        take_go;
  logic        replay_go;
  logic        reinsert_go;
  logic        recover_go;
  logic        op_valid;
  op_kind_t    op_kind;
  logic [7:0]  op_slot;
  logic [11:0] op_location;

  logic         modify_valid;
  op_kind_t     modify_kind;
  logic [7:0]   modify_slot;
  logic [11:0]  modify_location;
  slot_record_t modify_record;
  slot_record_t modify_inserted;
  logic [11:0]  modify_old_head;
  logic         modify_linked;

  logic         write_valid;
  logic [7:0]   write_slot;
  slot_record_t write_record;
  logic         written_valid;
  logic [7:0]   written_slot;
  slot_record_t written_record;

  // Clear every slot record after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      init_row <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_row <= init_row + 7'd1;
      if (init_row == 7'd127) begin
        init_done <= 1'b1;
      end
    end
  end

  // Admit one operation a cycle: send, take, replay, re-insert, recovery
  assign link_busy = link_merge_valid && !link_merge_ready;
  assign cancel = modify_valid && modify_kind == OP_LINKED && link_busy;
  assign linked_open = init_done && !send_ins_valid && !take_valid && !cancel;

  assign send_ins_ready = init_done;
  assign send_go = init_done && send_ins_valid;
  assign take_go = init_done && !send_ins_valid && take_valid;
  assign replay_go = linked_open && replay_valid;
  assign reinsert_go = linked_open && !replay_valid && reinsert_valid;
  assign recover_ready = linked_open && !replay_valid && !reinsert_valid;
  assign recover_go = recover_ready && recover_valid;
  assign op_valid = send_go || take_go || replay_go || reinsert_go || recover_go;

  always_comb begin
    op_kind = OP_LINKED;
    op_slot = now_slot + 8'd1;
    op_location = recover_location;
    if (send_go) begin
      op_kind = OP_SEND;
      op_slot = send_ins_slot;
      op_location = send_ins_location;
    end else if (take_go) begin
      op_kind = OP_TAKE;
      op_slot = take_slot;
    end else if (replay_go) begin
      op_slot = replay_slot;
      op_location = replay_location;
    end else if (reinsert_go) begin
      op_slot = reinsert_slot;
      op_location = reinsert_location;
    end
  end

  // Read the record; slot[0] picks the macro
  assign slot_read_address = op_slot[7:1];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      slot_read_en[i] = op_valid && op_slot[0] == i[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      modify_valid <= 1'b0;
    end else begin
      modify_valid <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    modify_kind <= op_kind;
    modify_slot <= op_slot;
    modify_location <= op_location;
  end

  // Forward the records written in the last two cycles, which the macro read missed
  always_comb begin
    if (write_valid && write_slot == modify_slot) begin
      modify_record = write_record;
    end else if (written_valid && written_slot == modify_slot) begin
      modify_record = written_record;
    end else begin
      modify_record = slot_read_data[modify_slot[0]];
    end
  end

  // Insert at the head of the next list
  always_comb begin
    modify_inserted = modify_record;
    modify_inserted.count = modify_record.count + 13'd1;
    modify_inserted.next_list = !modify_record.next_list;
    if (modify_record.next_list) begin
      modify_old_head = modify_record.head1;
      modify_inserted.head1 = modify_location;
      modify_inserted.list1_valid = 1'b1;
      if (!modify_record.list1_valid) begin
        modify_inserted.tail1 = modify_location;
      end
    end else begin
      modify_old_head = modify_record.head0;
      modify_inserted.head0 = modify_location;
      modify_inserted.list0_valid = 1'b1;
      if (!modify_record.list0_valid) begin
        modify_inserted.tail0 = modify_location;
      end
    end
  end

  // Write back the new record, or an empty one for a take; a cancelled insert writes nothing
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      written_valid <= 1'b0;
    end else begin
      write_valid <= modify_valid && !cancel;
      written_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_slot <= modify_slot;
    write_record <= (modify_kind == OP_TAKE) ? '0 : modify_inserted;
    written_slot <= write_slot;
    written_record <= write_record;
  end

  assign slot_write_address = init_done ? write_slot[7:1] : init_row;
  assign slot_write_data = init_done ? write_record : '0;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      slot_write_en[i] = !init_done || (write_valid && write_slot[0] == i[0]);
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_slot_ram
    slot_ram u_slot_ram (
      .clk           (clk),
      .read_en       (slot_read_en[i]),
      .read_address  (slot_read_address),
      .read_data     (slot_read_data[i]),
      .write_en      (slot_write_en[i]),
      .write_address (slot_write_address),
      .write_data    (slot_write_data)
    );
  end

  // Return the old head to the send unit
  always_ff @(posedge clk) begin
    if (rst) begin
      send_ins_link_valid <= 1'b0;
    end else begin
      send_ins_link_valid <= modify_valid && modify_kind == OP_SEND;
    end
  end

  always_ff @(posedge clk) begin
    send_ins_link <= modify_old_head;
  end

  // Post the old head as a link merge, or park the insert for a replay while the register is full
  assign modify_linked = modify_valid && modify_kind == OP_LINKED;

  always_ff @(posedge clk) begin
    if (rst) begin
      link_merge_valid <= 1'b0;
    end else if (modify_linked && !link_busy) begin
      link_merge_valid <= 1'b1;
    end else if (link_merge_ready) begin
      link_merge_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (modify_linked && !link_busy) begin
      link_merge_location <= modify_location;
      link_merge_link <= modify_old_head;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_valid <= 1'b0;
    end else if (cancel) begin
      replay_valid <= 1'b1;
    end else if (replay_go) begin
      replay_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cancel) begin
      replay_location <= modify_location;
      replay_slot <= modify_slot;
    end else if (replay_slot == now_slot) begin
      replay_slot <= now_slot + 8'd1;
    end
  end

  drain_engine u_drain_engine (
    .clk                   (clk),
    .rst                   (rst),
    .init_done             (init_done),
    .now_position          (now_ticks[12:4]),
    .take_valid            (take_valid),
    .take_slot             (take_slot),
    .take_accept           (take_go),
    .take_record_valid     (modify_valid && modify_kind == OP_TAKE),
    .take_record           (modify_record),
    .send_commit_valid     (send_commit_valid),
    .send_commit_location  (send_commit_location),
    .drain_read_valid      (drain_read_valid),
    .drain_read_location   (drain_read_location),
    .drain_read_grant      (drain_read_grant),
    .drain_read_data_valid (drain_read_data_valid),
    .drain_read_link       (drain_read_data[11:0]),
    .return_valid          (return_valid),
    .return_location       (return_location),
    .return_touched        (return_touched),
    .buffer_space          (buffer_space)
  );

  drain_decision u_drain_decision (
    .clk                  (clk),
    .rst                  (rst),
    .now_ticks            (now_ticks),
    .now_slot             (now_slot),
    .return_valid         (return_valid),
    .return_location      (return_location),
    .return_touched       (return_touched),
    .return_word          (drain_read_data),
    .buffer_space         (buffer_space),
    .send_commit_valid    (send_commit_valid),
    .send_commit_location (send_commit_location),
    .ack_wr_en            (ack_wr_en),
    .ack_wr_conn          (ack_wr_conn),
    .ack_wr_una           (ack_wr_una),
    .ack_wr_set           (ack_wr_set),
    .rto_wr_en            (rto_wr_en),
    .rto_wr_conn          (rto_wr_conn),
    .rto_wr_rto           (rto_wr_rto),
    .drain_rd_conn        (drain_rd_conn),
    .drain_rd_slot        (drain_rd_slot),
    .drain_rd_valid       (drain_rd_valid),
    .drain_rd_una         (drain_rd_una),
    .drain_rd_next_seq    (drain_rd_next_seq),
    .drain_rd_acked       (drain_rd_acked),
    .drain_rd_rto         (drain_rd_rto),
    .drain_wr_en          (drain_wr_en),
    .drain_wr_conn        (drain_wr_conn),
    .drain_wr_slot        (drain_wr_slot),
    .drain_wr_clear       (drain_wr_clear),
    .drain_wr_backoff     (drain_wr_backoff),
    .reinsert_valid       (reinsert_valid),
    .reinsert_location    (reinsert_location),
    .reinsert_slot        (reinsert_slot),
    .reinsert_accept      (reinsert_go),
    .loss_valid           (loss_valid),
    .loss_data            (loss_data),
    .loss_ready           (loss_ready),
    .loss_issued          (loss_issued)
  );

endmodule
