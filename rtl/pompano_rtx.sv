// Pompano-RTX top level

module pompano_rtx #(
  parameter int NUM_CONN = 96
) (
  input  logic        clk_core,
  input  logic        clk_tx,
  input  logic        clk_ring,
  input  logic        scan_clk,
  input  logic        rst_core_n,
  input  logic        rst_tx_n,
  input  logic        rst_ring_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [47:0] scan_in,
  output logic [47:0] scan_out,
  input  logic        tx_send_valid,
  input  logic [39:0] tx_send_data,
  output logic        tx_send_ready,
  output logic        tx_loss_valid,
  output logic [31:0] tx_loss_data,
  input  logic        tx_loss_ready,
  input  logic        ack_valid,
  input  logic [63:0] ack_data,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data
);

  // Clocks
  logic core_clk;
  logic tx_clk;
  logic ring_clk;

  occ u_occ_core (
    .pll_clk   (clk_core),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .clk_out   (core_clk)
  );

  occ u_occ_tx (
    .pll_clk   (clk_tx),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .clk_out   (tx_clk)
  );

  clock_mux u_ring_clock_mux (
    .clk0    (clk_ring),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (ring_clk)
  );

  // Resets
  logic core_rst;
  logic tx_rst;
  logic ring_rst;
  logic core_rst_in_tx;
  logic tx_rst_in_core;

  reset_sync u_reset_core (
    .clk      (core_clk),
    .rst_n_in (rst_core_n),
    .rst      (core_rst)
  );

  reset_sync u_reset_tx (
    .clk      (tx_clk),
    .rst_n_in (rst_tx_n),
    .rst      (tx_rst)
  );

  reset_sync u_reset_ring (
    .clk      (ring_clk),
    .rst_n_in (rst_ring_n),
    .rst      (ring_rst)
  );

  reset_sync u_reset_core_in_tx (
    .clk      (tx_clk),
    .rst_n_in (rst_core_n),
    .rst      (core_rst_in_tx)
  );

  reset_sync u_reset_tx_in_core (
    .clk      (core_clk),
    .rst_n_in (rst_tx_n),
    .rst      (tx_rst_in_core)
  );

  // Either reset clears both FIFO halves and the tx port stages
  // The synchronizer outputs are used unregistered, so that the ports close in the same edge as their domain.
  logic core_side_rst;
  logic tx_side_rst;

  assign core_side_rst = core_rst | tx_rst_in_core;
  assign tx_side_rst = tx_rst | core_rst_in_tx;

  // Core ready and tx out of reset, each into the other domain
  logic wheel_init_done;
  logic rtt_init_done;
  logic core_ready;
  logic core_ready_tx;
  logic tx_alive;
  logic tx_ready_core;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= wheel_init_done & rtt_init_done;
    end
  end

  always_ff @(posedge tx_clk) begin
    if (tx_rst) begin
      tx_alive <= 1'b0;
    end else begin
      tx_alive <= 1'b1;
    end
  end

  sync_2ff u_core_ready_sync (
    .clk (tx_clk),
    .rst (tx_side_rst),
    .d   (core_ready),
    .q   (core_ready_tx)
  );

  sync_2ff u_tx_ready_sync (
    .clk (core_clk),
    .rst (core_rst),
    .d   (tx_alive),
    .q   (tx_ready_core)
  );

  // Transmit port and FIFOs
  logic        send_wr_en;
  logic [39:0] send_wr_data;
  logic        send_wr_full;
  logic        send_fifo_empty;
  logic [39:0] send_fifo_data;
  logic        send_fifo_pop;
  logic        loss_rd_en;
  logic [31:0] loss_rd_data;
  logic        loss_rd_empty;
  logic        loss_valid;
  logic [31:0] loss_data;
  logic        loss_full;

  tx_port u_tx_port (
    .clk           (tx_clk),
    .rst           (tx_side_rst),
    .core_ready    (core_ready_tx),
    .tx_send_valid (tx_send_valid),
    .tx_send_data  (tx_send_data),
    .tx_send_ready (tx_send_ready),
    .send_wr_en    (send_wr_en),
    .send_wr_data  (send_wr_data),
    .send_wr_full  (send_wr_full),
    .tx_loss_valid (tx_loss_valid),
    .tx_loss_data  (tx_loss_data),
    .tx_loss_ready (tx_loss_ready),
    .loss_rd_en    (loss_rd_en),
    .loss_rd_data  (loss_rd_data),
    .loss_rd_empty (loss_rd_empty)
  );

  async_fifo #(
    .WIDTH (40),
    .DEPTH (16)
  ) u_send_fifo (
    .wr_clk   (tx_clk),
    .wr_rst   (tx_side_rst),
    .wr_en    (send_wr_en),
    .wr_data  (send_wr_data),
    .wr_full  (send_wr_full),
    .rd_clk   (core_clk),
    .rd_rst   (core_side_rst),
    .rd_en    (send_fifo_pop),
    .rd_data  (send_fifo_data),
    .rd_empty (send_fifo_empty)
  );

  async_fifo #(
    .WIDTH (32),
    .DEPTH (16)
  ) u_loss_fifo (
    .wr_clk   (core_clk),
    .wr_rst   (core_side_rst),
    .wr_en    (loss_valid & ~loss_full),
    .wr_data  (loss_data),
    .wr_full  (loss_full),
    .rd_clk   (tx_clk),
    .rd_rst   (tx_side_rst),
    .rd_en    (loss_rd_en),
    .rd_data  (loss_rd_data),
    .rd_empty (loss_rd_empty)
  );

  // Time base
  logic [9:0]  cfg_cycles_per_us;
  logic [10:0] cfg_initial_rto;
  logic [20:0] now_ticks;
  logic [7:0]  now_slot;

  time_base u_time_base (
    .clk               (core_clk),
    .rst               (core_rst),
    .cfg_cycles_per_us (cfg_cycles_per_us),
    .now_ticks         (now_ticks),
    .now_slot          (now_slot)
  );

  // Connection table ports
  logic [6:0]  send_rd_conn;
  logic [4:0]  send_rd_slot;
  logic        send_rd_valid;
  logic [15:0] send_rd_next_seq;
  logic [15:0] send_rd_una;
  logic        send_rd_in_wheel;
  logic [10:0] send_rd_rto;
  logic        send_wr_en_conn;
  logic [6:0]  send_wr_conn;
  logic [4:0]  send_wr_slot;
  logic [15:0] send_wr_seq;
  logic        send_wr_learn;
  logic        send_wr_new;
  logic        send_wr_set_in_wheel;
  logic [6:0]  ack_rd_conn;
  logic        ack_rd_valid;
  logic [15:0] ack_rd_una;
  logic [15:0] ack_rd_next_seq;
  logic [31:0] ack_rd_acked;
  logic        ack_wr_en;
  logic [6:0]  ack_wr_conn;
  logic [15:0] ack_wr_una;
  logic [31:0] ack_wr_set;
  logic [6:0]  rto_rd_conn;
  logic [10:0] rto_rd_rto;
  logic [2:0]  rto_rd_path;
  logic        rto_rd_backoff;
  logic        rto_wr_en;
  logic [6:0]  rto_wr_conn;
  logic [10:0] rto_wr_rto;
  logic [2:0]  rto_wr_path;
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
  logic        recover_valid;
  logic [11:0] recover_location;
  logic        recover_ready;

  conn_table #(
    .NUM_CONN (NUM_CONN)
  ) u_conn_table (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .send_rd_conn         (send_rd_conn),
    .send_rd_slot         (send_rd_slot),
    .send_rd_valid        (send_rd_valid),
    .send_rd_next_seq     (send_rd_next_seq),
    .send_rd_una          (send_rd_una),
    .send_rd_in_wheel     (send_rd_in_wheel),
    .send_rd_rto          (send_rd_rto),
    .send_wr_en           (send_wr_en_conn),
    .send_wr_conn         (send_wr_conn),
    .send_wr_slot         (send_wr_slot),
    .send_wr_seq          (send_wr_seq),
    .send_wr_learn        (send_wr_learn),
    .send_wr_new          (send_wr_new),
    .send_wr_set_in_wheel (send_wr_set_in_wheel),
    .ack_rd_conn          (ack_rd_conn),
    .ack_rd_valid         (ack_rd_valid),
    .ack_rd_una           (ack_rd_una),
    .ack_rd_next_seq      (ack_rd_next_seq),
    .ack_rd_acked         (ack_rd_acked),
    .ack_wr_en            (ack_wr_en),
    .ack_wr_conn          (ack_wr_conn),
    .ack_wr_una           (ack_wr_una),
    .ack_wr_set           (ack_wr_set),
    .rto_rd_conn          (rto_rd_conn),
    .rto_rd_rto           (rto_rd_rto),
    .rto_rd_path          (rto_rd_path),
    .rto_rd_backoff       (rto_rd_backoff),
    .rto_wr_en            (rto_wr_en),
    .rto_wr_conn          (rto_wr_conn),
    .rto_wr_rto           (rto_wr_rto),
    .rto_wr_path          (rto_wr_path),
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
    .tx_ready             (tx_ready_core),
    .recover_valid        (recover_valid),
    .recover_location     (recover_location),
    .recover_ready        (recover_ready),
    .cfg_initial_rto      (cfg_initial_rto)
  );

  // Send unit
  logic        send_ins_valid;
  logic [7:0]  send_ins_slot;
  logic [11:0] send_ins_location;
  logic        send_ins_ready;
  logic        send_ins_link_valid;
  logic [11:0] send_ins_link;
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
  logic        send_merge_ready;
  logic [1:0]  send_pending_valid;
  logic [23:0] send_pending_location;
  logic        send_accepted;
  logic        send_dropped;

  send_unit #(
    .NUM_CONN (NUM_CONN)
  ) u_send_unit (
    .clk                   (core_clk),
    .rst                   (core_rst),
    .core_ready            (core_ready),
    .send_fifo_empty       (send_fifo_empty),
    .send_fifo_data        (send_fifo_data),
    .send_fifo_pop         (send_fifo_pop),
    .now_ticks             (now_ticks),
    .now_slot              (now_slot),
    .send_rd_conn          (send_rd_conn),
    .send_rd_slot          (send_rd_slot),
    .send_rd_valid         (send_rd_valid),
    .send_rd_next_seq      (send_rd_next_seq),
    .send_rd_una           (send_rd_una),
    .send_rd_in_wheel      (send_rd_in_wheel),
    .send_rd_rto           (send_rd_rto),
    .send_wr_en            (send_wr_en_conn),
    .send_wr_conn          (send_wr_conn),
    .send_wr_slot          (send_wr_slot),
    .send_wr_seq           (send_wr_seq),
    .send_wr_learn         (send_wr_learn),
    .send_wr_new           (send_wr_new),
    .send_wr_set_in_wheel  (send_wr_set_in_wheel),
    .send_ins_valid        (send_ins_valid),
    .send_ins_slot         (send_ins_slot),
    .send_ins_location     (send_ins_location),
    .send_ins_ready        (send_ins_ready),
    .send_ins_link_valid   (send_ins_link_valid),
    .send_ins_link         (send_ins_link),
    .send_commit_valid     (send_commit_valid),
    .send_commit_location  (send_commit_location),
    .send_merge_valid      (send_merge_valid),
    .send_merge_location   (send_merge_location),
    .send_merge_time       (send_merge_time),
    .send_merge_path       (send_merge_path),
    .send_merge_seq_hi     (send_merge_seq_hi),
    .send_merge_length     (send_merge_length),
    .send_merge_retransmit (send_merge_retransmit),
    .send_merge_keep_link  (send_merge_keep_link),
    .send_merge_link       (send_merge_link),
    .send_merge_ready      (send_merge_ready),
    .send_pending_valid    (send_pending_valid),
    .send_pending_location (send_pending_location),
    .send_accepted         (send_accepted),
    .send_dropped          (send_dropped)
  );

  // Acknowledgment unit
  logic        ack_read_valid;
  logic [11:0] ack_read_location;
  logic [63:0] ack_read_data;
  logic        sample_valid;
  logic [6:0]  sample_conn;
  logic [2:0]  sample_path;
  logic [13:0] sample_ticks;
  logic        ack_processed;
  logic        ack_dropped;

  ack_unit #(
    .NUM_CONN (NUM_CONN)
  ) u_ack_unit (
    .clk               (core_clk),
    .rst               (core_rst),
    .core_ready        (core_ready),
    .ack_valid         (ack_valid),
    .ack_data          (ack_data),
    .now_ticks         (now_ticks),
    .ack_rd_conn       (ack_rd_conn),
    .ack_rd_valid      (ack_rd_valid),
    .ack_rd_una        (ack_rd_una),
    .ack_rd_next_seq   (ack_rd_next_seq),
    .ack_rd_acked      (ack_rd_acked),
    .ack_wr_en         (ack_wr_en),
    .ack_wr_conn       (ack_wr_conn),
    .ack_wr_una        (ack_wr_una),
    .ack_wr_set        (ack_wr_set),
    .ack_read_valid    (ack_read_valid),
    .ack_read_location (ack_read_location),
    .ack_read_data     (ack_read_data),
    .sample_valid      (sample_valid),
    .sample_conn       (sample_conn),
    .sample_path       (sample_path),
    .sample_ticks      (sample_ticks),
    .ack_processed     (ack_processed),
    .ack_dropped       (ack_dropped)
  );

  // RTT unit
  rtt_unit u_rtt_unit (
    .clk            (core_clk),
    .rst            (core_rst),
    .sample_valid   (sample_valid),
    .sample_conn    (sample_conn),
    .sample_path    (sample_path),
    .sample_ticks   (sample_ticks),
    .rto_rd_conn    (rto_rd_conn),
    .rto_rd_rto     (rto_rd_rto),
    .rto_rd_path    (rto_rd_path),
    .rto_rd_backoff (rto_rd_backoff),
    .rto_wr_en      (rto_wr_en),
    .rto_wr_conn    (rto_wr_conn),
    .rto_wr_rto     (rto_wr_rto),
    .rto_wr_path    (rto_wr_path),
    .init_done      (rtt_init_done)
  );

  // Ring crossbar
  logic        drain_read_valid;
  logic [11:0] drain_read_location;
  logic        drain_read_grant;
  logic        drain_read_data_valid;
  logic [63:0] drain_read_data;
  logic        link_merge_valid;
  logic [11:0] link_merge_location;
  logic [11:0] link_merge_link;
  logic        link_merge_ready;

  ring_xbar u_ring_xbar (
    .clk                   (core_clk),
    .rst                   (core_rst),
    .ack_read_valid        (ack_read_valid),
    .ack_read_location     (ack_read_location),
    .ack_read_data         (ack_read_data),
    .drain_read_valid      (drain_read_valid),
    .drain_read_location   (drain_read_location),
    .drain_read_grant      (drain_read_grant),
    .drain_read_data_valid (drain_read_data_valid),
    .drain_read_data       (drain_read_data),
    .send_merge_valid      (send_merge_valid),
    .send_merge_location   (send_merge_location),
    .send_merge_time       (send_merge_time),
    .send_merge_path       (send_merge_path),
    .send_merge_seq_hi     (send_merge_seq_hi),
    .send_merge_length     (send_merge_length),
    .send_merge_retransmit (send_merge_retransmit),
    .send_merge_keep_link  (send_merge_keep_link),
    .send_merge_link       (send_merge_link),
    .send_merge_ready      (send_merge_ready),
    .send_pending_valid    (send_pending_valid),
    .send_pending_location (send_pending_location),
    .link_merge_valid      (link_merge_valid),
    .link_merge_location   (link_merge_location),
    .link_merge_link       (link_merge_link),
    .link_merge_ready      (link_merge_ready)
  );

  // Timer wheel
  logic loss_issued;

  timer_wheel u_timer_wheel (
    .clk                   (core_clk),
    .rst                   (core_rst),
    .now_ticks             (now_ticks),
    .now_slot              (now_slot),
    .init_done             (wheel_init_done),
    .send_ins_valid        (send_ins_valid),
    .send_ins_slot         (send_ins_slot),
    .send_ins_location     (send_ins_location),
    .send_ins_ready        (send_ins_ready),
    .send_ins_link_valid   (send_ins_link_valid),
    .send_ins_link         (send_ins_link),
    .recover_valid         (recover_valid),
    .recover_location      (recover_location),
    .recover_ready         (recover_ready),
    .send_commit_valid     (send_commit_valid),
    .send_commit_location  (send_commit_location),
    .ack_wr_en             (ack_wr_en),
    .ack_wr_conn           (ack_wr_conn),
    .ack_wr_una            (ack_wr_una),
    .ack_wr_set            (ack_wr_set),
    .rto_wr_en             (rto_wr_en),
    .rto_wr_conn           (rto_wr_conn),
    .rto_wr_rto            (rto_wr_rto),
    .drain_rd_conn         (drain_rd_conn),
    .drain_rd_slot         (drain_rd_slot),
    .drain_rd_valid        (drain_rd_valid),
    .drain_rd_una          (drain_rd_una),
    .drain_rd_next_seq     (drain_rd_next_seq),
    .drain_rd_acked        (drain_rd_acked),
    .drain_rd_rto          (drain_rd_rto),
    .drain_wr_en           (drain_wr_en),
    .drain_wr_conn         (drain_wr_conn),
    .drain_wr_slot         (drain_wr_slot),
    .drain_wr_clear        (drain_wr_clear),
    .drain_wr_backoff      (drain_wr_backoff),
    .drain_read_valid      (drain_read_valid),
    .drain_read_location   (drain_read_location),
    .drain_read_grant      (drain_read_grant),
    .drain_read_data_valid (drain_read_data_valid),
    .drain_read_data       (drain_read_data),
    .link_merge_valid      (link_merge_valid),
    .link_merge_location   (link_merge_location),
    .link_merge_link       (link_merge_link),
    .link_merge_ready      (link_merge_ready),
    .loss_valid            (loss_valid),
    .loss_data             (loss_data),
    .loss_ready            (~loss_full),
    .loss_issued           (loss_issued)
  );

  // Register ring
  reg_ring u_reg_ring (
    .ring_clk          (ring_clk),
    .ring_rst          (ring_rst),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .cfg_cycles_per_us (cfg_cycles_per_us),
    .cfg_initial_rto   (cfg_initial_rto),
    .core_ready        (core_ready),
    .ack_processed     (ack_processed),
    .ack_dropped       (ack_dropped),
    .send_accepted     (send_accepted),
    .send_dropped      (send_dropped),
    .loss_issued       (loss_issued)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
