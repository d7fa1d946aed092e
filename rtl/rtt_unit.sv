// Smoothed RTT and timeout update

module rtt_unit (
  input  logic        clk,
  input  logic        rst,

  input  logic        sample_valid,
  input  logic [6:0]  sample_conn,
  input  logic [2:0]  sample_path,
  input  logic [13:0] sample_ticks,

  output logic [6:0]  rto_rd_conn,
  input  logic [10:0] rto_rd_rto,
  input  logic [2:0]  rto_rd_path,
  input  logic        rto_rd_backoff,
  output logic        rto_wr_en,
  output logic [6:0]  rto_wr_conn,
  output logic [10:0] rto_wr_rto,
  output logic [2:0]  rto_wr_path,

  output logic        init_done
);

  // Clear all 256 rows of every macro after reset
  logic [7:0] init_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_row <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_row <= init_row + 8'd1;
      init_done <= init_row == 8'hff;
    end
  end

  // Read the pair, register the macro word, update it, then write it back
  logic        read_valid;
  logic [6:0]  read_conn;
  logic [2:0]  read_path;
  logic [13:0] read_ticks;
  logic        read_forward;
  logic        update_valid;
  logic [6:0]  update_conn;
  logic [2:0]  update_path;
  logic [13:0] update_ticks;
  logic        update_forward;
  logic [31:0] update_stored;
  logic [31:0] update_word;
  logic        write_held;
  logic        write_pending;
  logic [6:0]  write_conn;
  logic [2:0]  write_path;
  logic [31:0] write_word;
  logic        write_go;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      read_valid <= sample_valid && init_done;
      update_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      read_conn <= sample_conn;
      read_path <= sample_path;
      read_ticks <= sample_ticks;
    end
  end

  // The write register holds the newest result until the next update, so a
  // pair read before its previous update reached the macro takes it from there
  assign read_forward = write_held && read_conn == write_conn && read_path == write_path;

  logic [31:0] bank_read_data [4];

  always_ff @(posedge clk) begin
    if (read_valid) begin
      update_conn <= read_conn;
      update_path <= read_path;
      update_ticks <= read_ticks;
      update_forward <= read_forward;
      update_stored <= bank_read_data[read_conn[1:0]];
    end
  end

  // Hold the result for the macro write
  always_ff @(posedge clk) begin
    if (rst) begin
      write_held <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      write_held <= write_held || update_valid;
      write_pending <= update_valid || (write_pending && !write_go);
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      write_conn <= update_conn;
      write_path <= update_path;
      write_word <= update_word;
    end
  end

  // The macros are single-port, so a write gives way to a read in its cycle.
  // Samples are at least two cycles apart, so it waits at most one cycle.
  assign write_go = write_pending && !(sample_valid && init_done);

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(update_valid && write_pending && !write_go));
    end
  end

  logic [7:0] bank_address;

  always_comb begin
    if (!init_done) begin
      bank_address = init_row;
    end else if (write_go) begin
      bank_address = {write_conn[6:2], write_path};
    end else begin
      bank_address = {sample_conn[6:2], sample_path};
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_bank
    logic read_en;
    logic write_en;

    assign read_en = sample_valid && init_done && sample_conn[1:0] == 2'(i);
    assign write_en = !init_done || (write_go && write_conn[1:0] == 2'(i));

    rtt_bank u_rtt_bank (
      .clk        (clk),
      .read_en    (read_en),
      .write_en   (write_en),
      .address    (bank_address),
      .write_data (init_done ? write_word : '0),
      .read_data  (bank_read_data[i])
    );
  end

  // Update srtt x 8 and rttvar x 4; a stored srtt of 0 marks the first sample
  logic [16:0] srtt_scaled;
  logic [14:0] rttvar_scaled;
  logic [13:0] srtt;
  logic        first;
  logic        rtt_above;
  logic [16:0] srtt_next;
  logic [15:0] rttvar_up;
  logic [15:0] rttvar_down;
  logic [14:0] rttvar_up_limited;
  logic [14:0] rttvar_down_limited;

  assign srtt_scaled = update_forward ? write_word[31:15] : update_stored[31:15];
  assign rttvar_scaled = update_forward ? write_word[14:0] : update_stored[14:0];
  assign srtt = srtt_scaled[16:3];
  assign first = srtt_scaled == '0;
  assign rtt_above = update_ticks >= srtt;

  assign srtt_next = srtt_scaled - {3'd0, srtt} + {3'd0, update_ticks};

  // Sum both signs of the error at once and let the sign pick one
  assign rttvar_up = {1'b0, rttvar_scaled} - {3'd0, rttvar_scaled[14:2]} + {2'd0, update_ticks} - {2'd0, srtt};
  assign rttvar_down = {1'b0, rttvar_scaled} - {3'd0, rttvar_scaled[14:2]} + {2'd0, srtt} - {2'd0, update_ticks};
  assign rttvar_up_limited = rttvar_up[15] ? 15'h7fff : rttvar_up[14:0];
  assign rttvar_down_limited = rttvar_down[15] ? 15'h7fff : rttvar_down[14:0];

  always_comb begin
    if (first) begin
      update_word = {update_ticks, 3'd0, update_ticks, 1'b0};
    end else if (rtt_above) begin
      update_word = {srtt_next, rttvar_up_limited};
    end else begin
      update_word = {srtt_next, rttvar_down_limited};
    end
  end

  // Timeout stage, from the write register
  logic        timeout_valid;
  logic [6:0]  timeout_conn;
  logic [2:0]  timeout_path;
  logic [16:0] timeout_srtt;
  logic [14:0] timeout_rttvar;

  always_ff @(posedge clk) begin
    if (rst) begin
      timeout_valid <= 1'b0;
    end else begin
      timeout_valid <= update_valid;
    end
  end

  assign timeout_conn = write_conn;
  assign timeout_path = write_path;
  assign timeout_srtt = write_word[31:15];
  assign timeout_rttvar = write_word[14:0];

  // srtt + 4 rttvar ticks, rounded up to slots of 16 ticks
  logic [18:0] timeout_eighths;
  logic [11:0] timeout_slots;
  logic [10:0] timeout_rto;

  assign timeout_eighths = {2'd0, timeout_srtt} + {1'b0, timeout_rttvar, 3'd0} + 19'd127;
  assign timeout_slots = timeout_eighths[18:7];

  always_comb begin
    if (timeout_slots[11]) begin
      timeout_rto = 11'd2047;
    end else if (timeout_slots[10:0] == '0) begin
      timeout_rto = 11'd1;
    end else begin
      timeout_rto = timeout_slots[10:0];
    end
  end

  // Register the connection's rto with the new one and decide in the next
  // cycle. A drain back-off between the read and the write gives the same
  // result as that back-off coming just before or just after the write.
  assign rto_rd_conn = timeout_conn;

  logic        replace_valid;
  logic [6:0]  replace_conn;
  logic [2:0]  replace_path;
  logic [10:0] replace_rto;
  logic [10:0] replace_stored_rto;
  logic [2:0]  replace_stored_path;
  logic        replace_backoff;

  always_ff @(posedge clk) begin
    if (rst) begin
      replace_valid <= 1'b0;
    end else begin
      replace_valid <= timeout_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (timeout_valid) begin
      replace_conn <= timeout_conn;
      replace_path <= timeout_path;
      replace_rto <= timeout_rto;
      replace_stored_rto <= rto_rd_rto;
      replace_stored_path <= rto_rd_path;
      replace_backoff <= rto_rd_backoff;
    end
  end

  // Keep the largest recent timeout of the connection's paths
  assign rto_wr_en = replace_valid && (replace_rto >= replace_stored_rto || replace_path == replace_stored_path ||
                                       replace_backoff);
  assign rto_wr_conn = replace_conn;
  assign rto_wr_rto = replace_rto;
  assign rto_wr_path = replace_path;

endmodule
