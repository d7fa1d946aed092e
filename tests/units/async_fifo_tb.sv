// async_fifo unit test

module async_fifo_tb;

  localparam int WIDTH = 40;
  localparam int DEPTH = 16;

  logic wr_clk = 1'b0;
  logic rd_clk = 1'b0;
  logic wr_rst = 1'b1;
  logic rd_rst = 1'b1;
  logic wr_en = 1'b0;
  logic [WIDTH-1:0] wr_data = '0;
  logic wr_full;
  logic rd_en = 1'b0;
  logic [WIDTH-1:0] rd_data;
  logic rd_empty;

  realtime wr_half = 0.5;
  realtime rd_half = 0.5555;
  int wr_percent = 0;
  int rd_percent = 0;
  int errors = 0;
  int writes = 0;
  int reads = 0;
  int fill_start = 0;
  int depth_expected = DEPTH;
  logic [WIDTH-1:0] expected [$];

  async_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) u_dut (
    .wr_clk   (wr_clk),
    .wr_rst   (wr_rst),
    .wr_en    (wr_en),
    .wr_data  (wr_data),
    .wr_full  (wr_full),
    .rd_clk   (rd_clk),
    .rd_rst   (rd_rst),
    .rd_en    (rd_en),
    .rd_data  (rd_data),
    .rd_empty (rd_empty)
  );

  always #(wr_half) wr_clk = !wr_clk;
  always #(rd_half) rd_clk = !rd_clk;

  // Drive random writes and record accepted words
  always @(posedge wr_clk) begin
    if (wr_en && !wr_full && !wr_rst) begin
      expected.push_back(wr_data);
      writes++;
    end
    #0.1;
    wr_en <= !wr_rst && (($urandom % 100) < wr_percent);
    wr_data <= {$urandom, $urandom};
  end

  // Drive random reads and compare the head word
  always @(posedge rd_clk) begin
    if (rd_en && !rd_empty && !rd_rst) begin
      if (expected.size() == 0) begin
        $display("FAIL read from an empty queue at %0t", $time);
        errors++;
      end else begin
        if (rd_data !== expected[0]) begin
          $display("FAIL word %0d: %h, expected %h", reads, rd_data, expected[0]);
          errors++;
        end
        void'(expected.pop_front());
      end
      reads++;
    end
    #0.1;
    rd_en <= !rd_rst && (($urandom % 100) < rd_percent);
  end

  task automatic traffic(input string what, input realtime wr_half_ns, input realtime rd_half_ns,
                         input int wr_rate, input int rd_rate, input realtime duration);
    $display("async_fifo: %s", what);
    wr_half = wr_half_ns;
    rd_half = rd_half_ns;
    wr_percent = wr_rate;
    rd_percent = rd_rate;
    #(duration);
  endtask

  // Stop both sides and let the pointers settle
  task automatic quiesce();
    wr_percent = 0;
    rd_percent = 0;
    #40;
  endtask

  task automatic reset_both(input realtime wr_first_ns);
    @(negedge wr_clk);
    wr_rst = 1'b1;
    #(wr_first_ns);
    @(negedge rd_clk);
    rd_rst = 1'b1;
    repeat (2) @(negedge wr_clk);
    if (wr_full !== 1'b1) begin
      $display("FAIL wr_full low during reset");
      errors++;
    end
    if (rd_empty !== 1'b1) begin
      $display("FAIL rd_empty low during reset");
      errors++;
    end
    expected.delete();
    @(negedge rd_clk);
    rd_rst = 1'b0;
    #(wr_first_ns);
    @(negedge wr_clk);
    wr_rst = 1'b0;
  endtask

  initial begin
    if ($test$plusargs("break")) begin
      depth_expected = DEPTH - 1;
    end

    #5;
    @(negedge wr_clk);
    wr_rst = 1'b0;
    @(negedge rd_clk);
    rd_rst = 1'b0;

    traffic("write 1.0 ns, read 1.111 ns, both busy", 0.5, 0.5555, 60, 70, 400);
    traffic("write 1.111 ns, read 1.0 ns, reader slow", 0.5555, 0.5, 80, 30, 400);
    traffic("write 10 ns, read 1.0 ns", 5.0, 0.5, 90, 90, 800);
    traffic("write 1.0 ns, read 10 ns", 0.5, 5.0, 90, 90, 800);
    quiesce();

    // Fill to full with the reader stopped
    $display("async_fifo: fill to full");
    wr_half = 0.5;
    rd_half = 0.5555;
    while (!rd_empty) begin
      rd_percent = 100;
      @(posedge rd_clk);
    end
    quiesce();
    fill_start = writes;
    wr_percent = 100;
    #60;
    wr_percent = 0;
    #10;
    if (writes - fill_start != depth_expected || wr_full !== 1'b1) begin
      $display("FAIL fill: %0d words accepted, full %b, expected %0d and full", writes - fill_start, wr_full, depth_expected);
      errors++;
    end
    rd_percent = 100;
    #60;
    if (rd_empty !== 1'b1 || expected.size() != 0) begin
      $display("FAIL drain: empty %b, %0d words left", rd_empty, expected.size());
      errors++;
    end

    // Reset both halves in mid-traffic, each side first
    for (int round = 0; round < 4; round++) begin
      traffic("traffic before reset", 0.5, 0.5555, 70, 50, 97 + 13 * round);
      $display("async_fifo: reset round %0d", round);
      reset_both((round % 2 == 0) ? 3.0 : 0.0);
      @(posedge rd_clk);
      #0.2;
      if (rd_empty !== 1'b1) begin
        $display("FAIL not empty after reset");
        errors++;
      end
      traffic("traffic after reset", 0.5, 0.5555, 70, 60, 200);
    end
    quiesce();
    rd_percent = 100;
    #60;
    if (expected.size() != 0) begin
      $display("FAIL %0d words never read", expected.size());
      errors++;
    end

    $display("async_fifo: %0d writes, %0d reads", writes, reads);
    if (errors == 0) begin
      $display("PASS async_fifo");
    end else begin
      $fatal(1, "FAIL async_fifo: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $fatal(1, "FAIL async_fifo: watchdog");
  end

endmodule
