// tx_port unit test

module tx_port_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic core_ready = 1'b0;
  logic tx_send_valid = 1'b0;
  logic [39:0] tx_send_data = '0;
  logic tx_send_ready;
  logic send_wr_en;
  logic [39:0] send_wr_data;
  logic send_wr_full = 1'b0;
  logic tx_loss_valid;
  logic [31:0] tx_loss_data;
  logic tx_loss_ready = 1'b0;
  logic loss_rd_en;
  logic [31:0] loss_rd_data = '0;
  logic loss_rd_empty = 1'b1;

  int send_percent = 0;
  int full_percent = 0;
  int ready_percent = 0;
  int produce_percent = 0;
  int errors = 0;
  int sends_accepted = 0;
  int sends_written = 0;
  int losses_pulled = 0;
  int losses_taken = 0;
  int send_stall_cycles = 0;
  int loss_idle_cycles = 0;
  logic [39:0] send_expected [$];
  logic [31:0] loss_fifo [$];
  logic [31:0] loss_expected [$];
  logic rst_seen = 1'b1;
  logic reset_applied = 1'b0;
  logic core_ready_seen = 1'b0;
  logic [31:0] loss_word = 32'h1000_0000;
  logic break_rate = 1'b0;

  tx_port u_dut (
    .clk           (clk),
    .rst           (rst),
    .core_ready    (core_ready),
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

  always #0.5 clk = !clk;

  always @(posedge clk) begin
    // Check the ports held off by reset and core_ready
    if (reset_applied && (rst_seen || !core_ready_seen) && (tx_send_ready || tx_loss_valid)) begin
      $display("FAIL port active in reset or before core_ready at %0t", $time);
      errors++;
    end
    if (loss_rd_en && loss_rd_empty) begin
      $display("FAIL loss FIFO read while empty at %0t", $time);
      errors++;
    end

    // Score the send side
    if (!reset_applied) begin
      send_expected.delete();
    end
    if (tx_send_valid && tx_send_ready) begin
      send_expected.push_back(tx_send_data);
      sends_accepted++;
    end else if (tx_send_valid) begin
      send_stall_cycles++;
    end
    if (send_wr_en) begin
      if (send_wr_full) begin
        $display("FAIL send FIFO written while full at %0t", $time);
        errors++;
      end else if (!reset_applied) begin
      end else if (send_expected.size() == 0 || send_wr_data !== send_expected[0]) begin
        $display("FAIL send word %0d: %h, expected %h", sends_written, send_wr_data,
                 (send_expected.size() == 0) ? 40'hx : send_expected[0]);
        errors++;
      end else begin
        void'(send_expected.pop_front());
      end
      sends_written++;
    end

    // Score the loss side
    if (tx_loss_valid && tx_loss_ready) begin
      if (loss_expected.size() == 0 || tx_loss_data !== loss_expected[0]) begin
        $display("FAIL loss word %0d: %h, expected %h", losses_taken, tx_loss_data,
                 (loss_expected.size() == 0) ? 32'hx : loss_expected[0]);
        errors++;
      end else begin
        void'(loss_expected.pop_front());
      end
      losses_taken++;
    end else if (tx_loss_ready && !rst_seen && core_ready_seen) begin
      loss_idle_cycles++;
    end
    if (loss_rd_en && !loss_rd_empty) begin
      loss_expected.push_back(loss_fifo.pop_front());
      losses_pulled++;
    end
    if (($urandom % 100) < produce_percent && loss_fifo.size() < 16) begin
      loss_word++;
      loss_fifo.push_back(loss_word);
    end

    // A reset or a core-ready drop discards what the loss stage holds
    if (rst || !core_ready) begin
      loss_expected.delete();
    end
    if (rst) begin
      send_expected.delete();
    end
    rst_seen <= rst;
    reset_applied <= reset_applied || rst;
    core_ready_seen <= core_ready;

    // Drive the next cycle's inputs
    #0.1;
    if (!tx_send_valid || tx_send_ready) begin
      tx_send_valid <= ($urandom % 100) < send_percent;
      tx_send_data <= {$urandom, $urandom};
    end
    send_wr_full <= ($urandom % 100) < full_percent;
    tx_loss_ready <= ($urandom % 100) < ready_percent;

    // Show the head of the loss FIFO model
    loss_rd_empty <= loss_fifo.size() == 0;
    loss_rd_data <= (loss_fifo.size() == 0) ? 32'hdead_beef : loss_fifo[0];
  end

  task automatic run(input string what, input int send_rate, input int full_rate, input int ready_rate,
                     input int produce_rate, input int cycles);
    $display("tx_port: %s", what);
    send_percent = send_rate;
    full_percent = full_rate;
    ready_percent = ready_rate;
    produce_percent = produce_rate;
    repeat (cycles) @(posedge clk);
    #0.2;
  endtask

  // Measure cycles per transfer with both sides unthrottled
  task automatic measure_rates();
    int sends_before;
    int losses_before;
    sends_before = sends_accepted;
    losses_before = losses_taken;
    send_stall_cycles = 0;
    loss_idle_cycles = 0;
    run("full rate", 100, 0, 100, 100, 200);
    if (sends_accepted - sends_before < (break_rate ? 201 : 199) || send_stall_cycles > 1) begin
      $display("FAIL send rate: %0d events in 200 cycles, %0d stalls", sends_accepted - sends_before, send_stall_cycles);
      errors++;
    end
    if (losses_taken - losses_before < 195 || loss_idle_cycles > 5) begin
      $display("FAIL loss rate: %0d requests in 200 cycles, %0d idle", losses_taken - losses_before, loss_idle_cycles);
      errors++;
    end
  endtask

  initial begin
    break_rate = $test$plusargs("break");

    // Leave reset, then wait for core_ready
    run("reset", 50, 0, 50, 50, 10);
    rst = 1'b0;
    run("out of reset, core not ready", 50, 0, 50, 50, 10);
    core_ready = 1'b1;
    run("core ready", 50, 0, 50, 50, 10);

    measure_rates();
    run("random traffic", 70, 30, 60, 50, 2000);
    run("send FIFO mostly full", 90, 85, 90, 90, 1000);
    run("scheduler slow to take losses", 30, 10, 15, 90, 1000);

    // Reset in mid-traffic, then access in the first cycle after
    for (int round = 0; round < 3; round++) begin
      $display("tx_port: tx reset round %0d", round);
      run("traffic", 80, 20, 70, 70, 37 + round * 11);
      rst = 1'b1;
      run("in reset", 80, 20, 70, 70, 4);
      rst = 1'b0;
      run("first cycle after reset", 100, 0, 100, 100, 1);
      if (!tx_send_ready || !tx_loss_valid) begin
        $display("FAIL ports not open one cycle after reset: ready %b valid %b", tx_send_ready, tx_loss_valid);
        errors++;
      end
      run("after reset", 100, 0, 100, 100, 100);
    end

    // Drop core_ready in mid-traffic
    for (int round = 0; round < 3; round++) begin
      $display("tx_port: core_ready drop round %0d", round);
      run("traffic", 80, 20, 70, 70, 41 + round * 7);
      core_ready = 1'b0;
      run("core not ready", 80, 20, 70, 70, 6);
      core_ready = 1'b1;
      run("core ready again", 100, 0, 100, 100, 100);
    end

    measure_rates();

    // Drain everything
    run("drain", 0, 0, 100, 0, 50);
    if (send_expected.size() != 0 || loss_expected.size() != 0) begin
      $display("FAIL left over: %0d sends, %0d losses", send_expected.size(), loss_expected.size());
      errors++;
    end

    $display("tx_port: %0d sends accepted, %0d written, %0d losses pulled, %0d taken",
             sends_accepted, sends_written, losses_pulled, losses_taken);
    if (errors == 0) begin
      $display("PASS tx_port");
    end else begin
      $fatal(1, "FAIL tx_port: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $fatal(1, "FAIL tx_port: watchdog");
  end

endmodule
