// Transmit scheduler port

module tx_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_ready,
  input  logic        tx_send_valid,
  input  logic [39:0] tx_send_data,
  output logic        tx_send_ready,
  output logic        send_wr_en,
  output logic [39:0] send_wr_data,
  input  logic        send_wr_full,
  output logic        tx_loss_valid,
  output logic [31:0] tx_loss_data,
  input  logic        tx_loss_ready,
  output logic        loss_rd_en,
  input  logic [31:0] loss_rd_data,
  input  logic        loss_rd_empty
);

  logic        send_push;
  logic        send_pop;
  logic [1:0]  send_count_q;
  logic [1:0]  send_count_next;
  logic [39:0] send_head_q;
  logic [39:0] send_tail_q;

  logic        loss_open;
  logic        loss_head_free;
  logic        loss_spare_valid_q;
  logic [31:0] loss_spare_q;

  // Count the send stage
  assign send_push = tx_send_valid && tx_send_ready;
  assign send_pop = (send_count_q != 2'd0) && !send_wr_full;
  assign send_count_next = send_count_q + 2'(send_push) - 2'(send_pop);

  // Advertise room for one more event after this cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      send_count_q <= 2'd0;
      tx_send_ready <= 1'b0;
    end else begin
      send_count_q <= send_count_next;
      tx_send_ready <= core_ready && (send_count_next != 2'd2);
    end
  end

  // Load the head from the tail or the port, and the tail from the port
  // The loads ignore tx_send_valid, which arrives late, because a word taken
  // without a push lies beyond the count and is never written out.
  always_ff @(posedge clk) begin
    if (send_count_q == 2'd2) begin
      if (send_pop) begin
        send_head_q <= send_tail_q;
      end
    end else if (send_pop || (send_count_q == 2'd0)) begin
      send_head_q <= tx_send_data;
    end
    if (send_count_q != 2'd2) begin
      send_tail_q <= tx_send_data;
    end
  end

  // Write the head into the send FIFO
  assign send_wr_en = send_pop;
  assign send_wr_data = send_head_q;

  // Pull from the loss FIFO while the spare entry is empty
  assign loss_open = !rst && core_ready;
  assign loss_rd_en = loss_open && !loss_rd_empty && !loss_spare_valid_q;

  // The late tx_loss_ready frees the head in the same cycle and selects its
  // next word, from the spare entry first, else the word being pulled
  assign loss_head_free = !tx_loss_valid || tx_loss_ready;

  always_ff @(posedge clk) begin
    if (!loss_open) begin
      tx_loss_valid <= 1'b0;
      loss_spare_valid_q <= 1'b0;
    end else if (loss_head_free) begin
      tx_loss_valid <= loss_spare_valid_q || loss_rd_en;
      loss_spare_valid_q <= 1'b0;
    end else begin
      loss_spare_valid_q <= loss_spare_valid_q || loss_rd_en;
    end
  end

  // Load only a word that the FIFO has released, because the read word of an empty FIFO may be in the middle of a
  // clk_core write
  always_ff @(posedge clk) begin
    if (loss_head_free && (loss_spare_valid_q || loss_rd_en)) begin
      tx_loss_data <= loss_spare_valid_q ? loss_spare_q : loss_rd_data;
    end
  end

  always_ff @(posedge clk) begin
    if (loss_rd_en) begin
      loss_spare_q <= loss_rd_data;
    end
  end

endmodule
