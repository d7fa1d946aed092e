// Acknowledgment pipeline

module ack_unit
  import pompano_pkg::*;
#(
  parameter int NUM_CONN = 128
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_ready,

  input  logic        ack_valid,
  input  logic [63:0] ack_data,

  input  logic [20:0] now_ticks,

  output logic [6:0]  ack_rd_conn,
  input  logic        ack_rd_valid,
  input  logic [15:0] ack_rd_una,
  input  logic [15:0] ack_rd_next_seq,
  input  logic [31:0] ack_rd_acked,
  output logic        ack_wr_en,
  output logic [6:0]  ack_wr_conn,
  output logic [15:0] ack_wr_una,
  output logic [31:0] ack_wr_set,

  output logic        ack_read_valid,
  output logic [11:0] ack_read_location,
  input  logic [63:0] ack_read_data,

  output logic        sample_valid,
  output logic [6:0]  sample_conn,
  output logic [2:0]  sample_path,
  output logic [13:0] sample_ticks,

  output logic        ack_processed,
  output logic        ack_dropped
);

  function automatic logic [4:0] highest_set(input logic [31:0] bits);
    highest_set = '0;
    for (int i = 0; i < 32; i++) begin
      if (bits[i]) begin
        highest_set = 5'(i);
      end
    end
  endfunction

  // Port register
  logic        port_valid;
  logic [63:0] port_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ack_valid) begin
      port_data <= ack_data;
    end
  end

  // Port fields
  logic [6:0]  port_conn;
  logic [15:0] port_cumulative;
  logic        port_known;
  logic [4:0]  selective_shift;
  logic [63:0] selective_wide;

  assign port_conn = port_data[ACK_CONN_LSB +: CONN_W];
  assign port_cumulative = port_data[ACK_CUM_LSB +: SEQ_W];
  assign port_known = core_ready && {1'b0, port_conn} < 8'(NUM_CONN);

  // Place bitmap bit i at the ring slot of sequence C + 1 + i
  assign selective_shift = port_cumulative[4:0] + 5'd1;
  assign selective_wide = {port_data[ACK_BITMAP_LSB +: 32], port_data[ACK_BITMAP_LSB +: 32]} << selective_shift;

  // Walk the read address over every connection while no acknowledgment is
  // read, because the recovery sweep of conn_table takes its rows from this port.
  // The walk steps only in idle cycles, so acknowledgments at full rate never
  // hide a connection from the sweep. The address is loaded one cycle ahead,
  // so that the row decode starts at a flop.
  logic [6:0] idle_conn;
  logic [6:0] idle_next;
  logic [6:0] read_conn;

  assign idle_next = idle_conn == 7'(NUM_CONN - 1) ? '0 : idle_conn + 7'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      idle_conn <= '0;
    end else if (!ack_valid) begin
      idle_conn <= idle_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_conn <= '0;
    end else if (ack_valid) begin
      read_conn <= ack_data[ACK_CONN_LSB +: CONN_W];
    end else begin
      read_conn <= idle_next;
    end
  end

  assign ack_rd_conn = read_conn;

  // Retire stage, which takes the row read in the port register's cycle and
  // commits in its own, so the next acknowledgment reads the committed row
  logic        retire_seen;
  logic        retire_known;
  logic        retire_row_valid;
  logic        retire_valid;
  logic [6:0]  retire_conn;
  logic [15:0] retire_cumulative;
  logic [15:0] retire_una;
  logic [5:0]  retire_next_seq;
  logic [31:0] retire_selective;
  logic [2:0]  retire_path;
  logic [31:0] retire_acked;

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_seen <= 1'b0;
    end else begin
      retire_seen <= port_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (port_valid) begin
      retire_known <= port_known;
      retire_row_valid <= ack_rd_valid;
      retire_conn <= port_conn;
      retire_cumulative <= port_cumulative;
      retire_una <= ack_rd_una;
      retire_next_seq <= ack_rd_next_seq[5:0];
      retire_selective <= selective_wide[63:32];
      retire_path <= port_data[ACK_PATH_LSB +: PATH_W];
      retire_acked <= ack_rd_acked;
    end
  end

  // Range check. A window holds at most 32 packets, so six bits of the
  // differences are enough. C - una is below 64 when the upper ten bits match,
  // one more being allowed when the lower six bits borrow.
  logic [5:0] retire_count;
  logic [5:0] retire_below;
  logic [9:0] cumulative_high_less;
  logic       cumulative_near;

  assign retire_count = retire_next_seq - retire_una[5:0];
  assign retire_below = retire_cumulative[5:0] - retire_una[5:0];
  assign cumulative_high_less = retire_cumulative[15:6] - 10'd1;
  assign cumulative_near = retire_cumulative[5:0] >= retire_una[5:0] ? retire_cumulative[15:6] == retire_una[15:6]
                                                                     : cumulative_high_less == retire_una[15:6];

  assign retire_valid = retire_seen && retire_known && retire_row_valid && cumulative_near && retire_below <= retire_count;
  assign ack_processed = retire_valid;
  assign ack_dropped = retire_seen && !retire_valid;

  // Outstanding and cumulatively acknowledged packets by ring slot
  logic [31:0] outstanding_offsets;
  logic [31:0] below_offsets;
  logic [63:0] outstanding_wide;
  logic [63:0] below_wide;
  logic [31:0] outstanding;
  logic [31:0] below;
  logic [31:0] cumulative_slot;
  logic [31:0] selective;
  logic [31:0] newly;
  logic [31:0] remaining;

  for (genvar o = 0; o < 32; o++) begin : g_offset
    assign outstanding_offsets[o] = 6'(o) < retire_count;
    assign below_offsets[o] = 6'(o) < retire_below;
    assign cumulative_slot[o] = retire_cumulative[4:0] == 5'(o);
  end

  assign outstanding_wide = {outstanding_offsets, outstanding_offsets} << retire_una[4:0];
  assign below_wide = {below_offsets, below_offsets} << retire_una[4:0];
  assign outstanding = outstanding_wide[63:32];
  assign below = below_wide[63:32];

  // Bitmap bit 31 lands on the slot of C itself and never names an outstanding packet
  assign selective = retire_selective & ~cumulative_slot;
  assign newly = outstanding & ~retire_acked & (below | selective);

  // Retired packets leave their acked bits clear for the next use of the ring slot
  assign remaining = outstanding & ~below & (retire_acked | selective);

  assign ack_wr_en = retire_valid;
  assign ack_wr_conn = retire_conn;
  assign ack_wr_una = retire_cumulative;
  assign ack_wr_set = remaining;

  // Ring read of the newest newly acknowledged packet
  logic [4:0]  newest;
  logic [4:0]  newest_slot;
  logic        request_valid;
  logic [11:0] request_location;
  logic [6:0]  request_conn;
  logic [2:0]  request_path;
  logic [15:0] request_una;
  logic [4:0]  request_newest;

  logic [63:0] newly_wide;

  assign newly_wide = {newly, newly} >> retire_una[4:0];
  assign newest = highest_set(newly_wide[31:0]);
  assign newest_slot = retire_una[4:0] + newest;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= retire_valid && newly != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (retire_valid) begin
      request_location <= entry_location(retire_conn, newest_slot);
      request_conn <= retire_conn;
      request_path <= retire_path;
      request_una <= retire_una;
      request_newest <= newest;
    end
  end

  assign ack_read_valid = request_valid;
  assign ack_read_location = request_location;

  // Wait for the word, two cycles
  logic [15:0] request_seq;
  logic        wait_valid;
  logic [6:0]  wait_conn;
  logic [2:0]  wait_path;
  logic [10:0] wait_seq_hi;
  logic        word_valid;
  logic [6:0]  word_conn;
  logic [2:0]  word_path;
  logic [10:0] word_seq_hi;

  assign request_seq = request_una + {11'd0, request_newest};

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      wait_valid <= request_valid;
      word_valid <= wait_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      wait_conn <= request_conn;
      wait_path <= request_path;
      wait_seq_hi <= request_seq[15:5];
    end
    if (wait_valid) begin
      word_conn <= wait_conn;
      word_path <= wait_path;
      word_seq_hi <= wait_seq_hi;
    end
  end

  // Sample from a word of that sequence sent once
  entry_t      word;
  logic        word_match;
  logic [20:0] elapsed;
  logic [13:0] elapsed_limited;

  assign word = entry_t'(ack_read_data);
  assign word_match = word.seq_hi == word_seq_hi && word.retry == '0;
  assign elapsed = now_ticks - word.send_time;

  always_comb begin
    if (elapsed[20:14] != '0) begin
      elapsed_limited = 14'h3fff;
    end else if (elapsed[13:0] == '0) begin
      elapsed_limited = 14'd1;
    end else begin
      elapsed_limited = elapsed[13:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= word_valid && word_match;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      sample_conn <= word_conn;
      sample_path <= word_path;
      sample_ticks <= elapsed_limited;
    end
  end

endmodule
