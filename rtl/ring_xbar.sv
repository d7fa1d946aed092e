// Ring bank crossbar

module ring_xbar
  import pompano_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        ack_read_valid,
  input  logic [11:0] ack_read_location,
  output logic [63:0] ack_read_data,

  input  logic        drain_read_valid,
  input  logic [11:0] drain_read_location,
  output logic        drain_read_grant,
  output logic        drain_read_data_valid,
  output logic [63:0] drain_read_data,

  input  logic        send_merge_valid,
  input  logic [11:0] send_merge_location,
  input  logic [20:0] send_merge_time,
  input  logic [2:0]  send_merge_path,
  input  logic [10:0] send_merge_seq_hi,
  input  logic [13:0] send_merge_length,
  input  logic        send_merge_retransmit,
  input  logic        send_merge_keep_link,
  input  logic [11:0] send_merge_link,
  output logic        send_merge_ready,

  input  logic [1:0]  send_pending_valid,
  input  logic [23:0] send_pending_location,

  input  logic        link_merge_valid,
  input  logic [11:0] link_merge_location,
  input  logic [11:0] link_merge_link,
  output logic        link_merge_ready
);

  logic [3:0]  ack_bank;
  logic [7:0]  ack_row;
  logic [3:0]  drain_bank;
  logic [7:0]  drain_row;
  logic [3:0]  send_bank;
  logic [7:0]  send_row;
  logic [3:0]  link_bank;
  logic [7:0]  link_row;
  logic        drain_held;
  logic        link_takes_send_bank;
  logic [48:0] send_fields;

  logic [BANKS-1:0]       bank_full;
  logic [BANKS-1:0]       bank_drain_grant;
  logic [BANKS-1:0][63:0] bank_data;

  logic       ack_valid_q;
  logic [3:0] ack_bank_q;
  logic [7:0] ack_row_q;
  logic       drain_valid_q;
  logic [3:0] drain_bank_q;
  logic [7:0] drain_row_q;

  assign ack_bank = ack_read_location[11:8];
  assign ack_row = ack_read_location[7:0];
  assign drain_bank = drain_read_location[11:8];
  assign drain_row = drain_read_location[7:0];
  assign send_bank = send_merge_location[11:8];
  assign send_row = send_merge_location[7:0];
  assign link_bank = link_merge_location[11:8];
  assign link_row = link_merge_location[7:0];

  // Hold back a drain read named by a merge not yet queued
  assign drain_held = (send_pending_valid[0] && send_pending_location[11:0] == drain_read_location)
                   || (send_pending_valid[1] && send_pending_location[23:12] == drain_read_location)
                   || (link_merge_valid && link_merge_location == drain_read_location);

  assign drain_read_grant = |bank_drain_grant;

  // Accept one merge per bank, the link merge first
  assign link_merge_ready = !bank_full[link_bank];
  assign link_takes_send_bank = link_merge_valid && link_bank == send_bank;
  assign send_merge_ready = !bank_full[send_bank] && !link_takes_send_bank;

  // Queue a merge with its flags in the retry field
  assign send_fields = {send_merge_time, send_merge_path, send_merge_seq_hi, send_merge_length};

  for (genvar i = 0; i < BANKS; i++) begin : g_bank
    logic        ack_hit;
    logic        drain_hit;
    logic        link_push;
    logic        send_push;
    logic [7:0]  push_row;
    logic [63:0] push_word;
    logic [7:0]  served_row;
    logic        ram_enable;
    logic        ram_write_en;
    logic [7:0]  ram_address;
    logic [63:0] ram_write_data;
    logic [63:0] ram_read_data;

    assign ack_hit = ack_read_valid && ack_bank == i;
    assign drain_hit = drain_read_valid && drain_bank == i;
    assign link_push = link_merge_valid && link_bank == i && !bank_full[i];
    assign send_push = send_merge_valid && send_bank == i && !bank_full[i] && !(link_merge_valid && link_bank == i);
    assign push_row = link_push ? link_row : send_row;
    assign push_word = {send_fields, !link_push, send_merge_retransmit, send_merge_keep_link,
                        link_push ? link_merge_link : send_merge_link};
    assign served_row = (ack_valid_q && ack_bank_q == i) ? ack_row_q : drain_row_q;

    bank_merge_engine u_merge_engine (
      .clk            (clk),
      .rst            (rst),
      .ack_hit        (ack_hit),
      .ack_row        (ack_row),
      .drain_hit      (drain_hit),
      .drain_row      (drain_row),
      .drain_held     (drain_held),
      .drain_grant    (bank_drain_grant[i]),
      .push_valid     (link_push || send_push),
      .push_row       (push_row),
      .push_word      (push_word),
      .full           (bank_full[i]),
      .served_row     (served_row),
      .bank_data      (bank_data[i]),
      .ram_enable     (ram_enable),
      .ram_write_en   (ram_write_en),
      .ram_address    (ram_address),
      .ram_write_data (ram_write_data),
      .ram_read_data  (ram_read_data)
    );

    ring_bank u_ring_bank (
      .clk        (clk),
      .enable     (ram_enable),
      .write_en   (ram_write_en),
      .address    (ram_address),
      .write_data (ram_write_data),
      .read_data  (ram_read_data)
    );
  end

  // Track reads to their return cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      ack_valid_q <= 1'b0;
      drain_valid_q <= 1'b0;
      drain_read_data_valid <= 1'b0;
    end else begin
      ack_valid_q <= ack_read_valid;
      drain_valid_q <= drain_read_grant;
      drain_read_data_valid <= drain_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    ack_bank_q <= ack_bank;
    ack_row_q <= ack_row;
    drain_bank_q <= drain_bank;
    drain_row_q <= drain_row;
  end

  // Register the returned words
  always_ff @(posedge clk) begin
    if (ack_valid_q) begin
      ack_read_data <= bank_data[ack_bank_q];
    end
    if (drain_valid_q) begin
      drain_read_data <= bank_data[drain_bank_q];
    end
  end

endmodule
