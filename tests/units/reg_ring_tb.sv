// reg_ring unit test

module reg_ring_tb;

  logic ring_clk = 1'b0;
  logic core_clk = 1'b0;
  logic ring_rst = 1'b1;
  logic core_rst = 1'b1;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic [9:0] cfg_cycles_per_us;
  logic [10:0] cfg_initial_rto;
  logic core_ready = 1'b0;
  logic [4:0] pulses = '0;

  int errors = 0;
  int pulse_percent = 0;
  int ring_cycle = 0;
  logic [31:0] counts [5];
  logic [31:0] id_expected = 32'h5052_5458;

  typedef logic [7:0] frame_t [6];
  frame_t frames_out [$];
  int frame_cycles [$];
  logic [7:0] partial [6];
  int partial_count = 0;
  int partial_first_cycle = 0;
  logic gapless [$];
  int partial_last_cycle = 0;
  int last_in_cycle = 0;
  int first_out_cycle [$];
  logic partial_gapless = 1'b1;

  reg_ring u_dut (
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
    .ack_processed     (pulses[0]),
    .ack_dropped       (pulses[1]),
    .send_accepted     (pulses[2]),
    .send_dropped      (pulses[3]),
    .loss_issued       (pulses[4])
  );

  always #5 ring_clk = !ring_clk;

  always begin
    #0.555 core_clk = 1'b1;
    #0.556 core_clk = 1'b0;
  end

  // Collect output frames and note whether their bytes were back to back
  always @(posedge ring_clk) begin
    ring_cycle++;
    if (ring_in_valid) begin
      last_in_cycle = ring_cycle;
    end
    if (ring_rst) begin
      partial_count = 0;
    end else if (ring_out_valid) begin
      if (partial_count == 0) begin
        partial_gapless = 1'b1;
        first_out_cycle.push_back(ring_cycle);
      end else if (ring_cycle != partial_last_cycle + 1) begin
        partial_gapless = 1'b0;
      end
      partial_last_cycle = ring_cycle;
      partial[partial_count] = ring_out_data;
      partial_count++;
      if (partial_count == 6) begin
        frames_out.push_back(partial);
        gapless.push_back(partial_gapless);
        partial_count = 0;
      end
    end
  end

  // Track the fill of the forwarding buffer
  int buffer_peak = 0;
  logic ring_started = 1'b0;

  always @(posedge ring_clk) begin
    if (!ring_rst && ring_started && 4'(u_dut.forward_write_q - u_dut.forward_read_q) > buffer_peak) begin
      buffer_peak = 4'(u_dut.forward_write_q - u_dut.forward_read_q);
    end
  end

  // Drive and count the event pulses
  always @(posedge core_clk) begin
    if (!core_rst) begin
      for (int i = 0; i < 5; i++) begin
        if (pulses[i]) begin
          counts[i]++;
        end
      end
    end else begin
      for (int i = 0; i < 5; i++) begin
        counts[i] = 0;
      end
    end
    #0.1;
    for (int i = 0; i < 5; i++) begin
      pulses[i] <= ($urandom % 100) < pulse_percent;
    end
  end

  // Send one frame; with hold set, valid stays high for a frame that follows at once
  task automatic send_frame(input logic [7:0] bytes [6], input int gap, input bit hold = 1'b0);
    for (int i = 0; i < 6; i++) begin
      @(posedge ring_clk);
      #1;
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i];
      if (gap > 0) begin
        @(posedge ring_clk);
        #1;
        ring_in_valid = 1'b0;
        repeat (gap - 1) @(posedge ring_clk);
      end
    end
    if (!hold && gap == 0) begin
      @(posedge ring_clk);
      #1;
      ring_in_valid = 1'b0;
    end
  endtask

  task automatic send_request(input logic [7:0] command, input logic [7:0] register, input logic [31:0] data,
                              input int gap);
    frame_t bytes;
    bytes[0] = command;
    bytes[1] = register;
    for (int i = 0; i < 4; i++) begin
      bytes[2 + i] = data[8 * i +: 8];
    end
    send_frame(bytes, gap);
  endtask

  task automatic wait_frames(input int count, input string what);
    int timeout;
    timeout = 0;
    while (frames_out.size() < count && timeout < 200) begin
      @(posedge ring_clk);
      timeout++;
    end
    if (frames_out.size() < count) begin
      $display("FAIL %s: %0d frames out, expected %0d", what, frames_out.size(), count);
      errors++;
    end
  endtask

  task automatic check_response(input frame_t frame, input logic gap_free, input logic [7:0] command,
                                input logic [7:0] register, input logic error, input logic [31:0] value,
                                input string what);
    frame_t expected;
    expected[0] = {1'b1, error, 4'b0000, command[1:0]};
    expected[1] = register;
    for (int i = 0; i < 4; i++) begin
      expected[2 + i] = value[8 * i +: 8];
    end
    if (frame != expected) begin
      $display("FAIL %s: got %h %h %h%h%h%h, expected %h %h %h%h%h%h", what,
               frame[0], frame[1], frame[5], frame[4], frame[3], frame[2],
               expected[0], expected[1], expected[5], expected[4], expected[3], expected[2]);
      errors++;
    end
    if (!gap_free) begin
      $display("FAIL %s: response bytes not on consecutive cycles", what);
      errors++;
    end
  endtask

  // Send one request and check its response
  task automatic access(input logic [7:0] command, input logic [7:0] register, input logic [31:0] data,
                        input logic error, input logic [31:0] value, input string what);
    frames_out.delete();
    gapless.delete();
    send_request(command, register, data, what.len() % 3);
    wait_frames(1, what);
    if (frames_out.size() > 0) begin
      check_response(frames_out[0], gapless[0], command, register, error, value, what);
    end
    repeat (4) @(posedge ring_clk);
    if (frames_out.size() != 1) begin
      $display("FAIL %s: %0d frames out, expected 1", what, frames_out.size());
      errors++;
    end
  endtask

  task automatic forward_frame(input int number, output frame_t bytes);
    bytes[0] = 8'h80 | 8'(number % 64);
    bytes[1] = 8'hA0 | 8'(number % 16);
    for (int i = 2; i < 6; i++) begin
      bytes[i] = 8'($urandom);
    end
  endtask

  initial begin
    frame_t bytes;
    frame_t forwarded [$];
    frame_t sent;
    int response_seen;
    logic [31:0] saved;
    int repeated;

    if ($test$plusargs("break")) begin
      id_expected = 32'h5052_5459;
    end

    for (int i = 0; i < 5; i++) begin
      counts[i] = 0;
    end
    repeat (3) @(posedge ring_clk);
    #1;
    ring_rst = 1'b0;
    core_rst = 1'b0;
    ring_started = 1'b1;
    repeat (2) @(posedge ring_clk);

    // Reset values and the read-only registers
    $display("reg_ring: reset values");
    first_out_cycle.delete();
    access(8'h02, 8'd0, 32'h0, 1'b0, id_expected, "read ID");
    $display("reg_ring: %0d ring cycles from the edge that takes the last request byte to the first response byte",
             first_out_cycle[0] - last_in_cycle);
    access(8'h02, 8'd1, 32'h0, 1'b0, 32'd0, "read STATUS, core not ready");
    core_ready = 1'b1;
    access(8'h02, 8'd1, 32'h0, 1'b0, 32'd1, "read STATUS, core ready");
    access(8'h02, 8'd2, 32'h0, 1'b0, 32'd900, "read CYCLES_PER_US");
    access(8'h02, 8'd3, 32'h0, 1'b0, 32'd100, "read INITIAL_RTO");
    for (int r = 4; r <= 8; r++) begin
      access(8'h02, 8'(r), 32'h0, 1'b0, 32'd0, "read counter at reset");
    end

    // Writes and their limits
    $display("reg_ring: writes");
    access(8'h01, 8'd2, 32'd1000, 1'b0, 32'd1000, "write CYCLES_PER_US 1000");
    if (cfg_cycles_per_us != 10'd1000) begin
      $display("FAIL cfg_cycles_per_us %0d", cfg_cycles_per_us);
      errors++;
    end
    access(8'h01, 8'd2, 32'd5, 1'b0, 32'd16, "write CYCLES_PER_US 5");
    access(8'h01, 8'd2, 32'hFFFF_FC14, 1'b0, 32'd20, "write CYCLES_PER_US with upper bits");
    access(8'h01, 8'd2, 32'd16, 1'b0, 32'd16, "write CYCLES_PER_US 16");
    access(8'h01, 8'd3, 32'd0, 1'b0, 32'd1, "write INITIAL_RTO 0");
    if (cfg_initial_rto != 11'd1) begin
      $display("FAIL cfg_initial_rto %0d", cfg_initial_rto);
      errors++;
    end
    access(8'h01, 8'd3, 32'd2047, 1'b0, 32'd2047, "write INITIAL_RTO 2047");
    access(8'h01, 8'd3, 32'd3000, 1'b0, 32'd952, "write INITIAL_RTO 3000");

    // Errors
    $display("reg_ring: errors");
    access(8'h01, 8'd0, 32'd7, 1'b1, id_expected, "write ID");
    access(8'h01, 8'd6, 32'd7, 1'b1, 32'd0, "write SEND_COUNT");
    access(8'h02, 8'd9, 32'd0, 1'b1, 32'd0, "read register 9");
    access(8'h01, 8'd200, 32'd0, 1'b1, 32'd0, "write register 200");
    access(8'h00, 8'd2, 32'd300, 1'b1, 32'd16, "command 00");
    access(8'h03, 8'd3, 32'd300, 1'b1, 32'd952, "command 11");
    access(8'h05, 8'd2, 32'd300, 1'b1, 32'd16, "command with bit 2 set");
    access(8'h42, 8'd2, 32'd300, 1'b1, 32'd16, "command with bit 6 set");

    // Counters
    $display("reg_ring: counters");
    pulse_percent = 40;
    repeat (50) @(posedge ring_clk);
    pulse_percent = 0;
    repeat (2) @(posedge ring_clk);
    for (int r = 4; r <= 8; r++) begin
      access(8'h02, 8'(r), 32'h0, 1'b0, counts[r - 4], "read counter");
    end

    // Forwarded frames pass unchanged, with and without gaps
    $display("reg_ring: forwarding");
    frames_out.delete();
    forwarded.delete();
    for (int f = 0; f < 6; f++) begin
      forward_frame(f, bytes);
      forwarded.push_back(bytes);
      send_frame(bytes, f % 3);
    end
    wait_frames(6, "forwarding");
    $display("reg_ring: %0d ring cycles from the edge that takes a forwarded byte to its output",
             partial_last_cycle - last_in_cycle);
    for (int f = 0; f < 6 && f < frames_out.size(); f++) begin
      if (frames_out[f] != forwarded[f]) begin
        $display("FAIL forwarded frame %0d changed", f);
        errors++;
      end
    end

    // A response meets a stream of forwarded frames
    for (int round = 0; round < 4; round++) begin
      $display("reg_ring: response against forwarded traffic, round %0d", round);
      frames_out.delete();
      gapless.delete();
      forwarded.delete();
      sent[0] = 8'h02;
      sent[1] = 8'd3;
      for (int i = 2; i < 6; i++) begin
        sent[i] = 8'h00;
      end
      send_frame(sent, 0, round == 0);
      repeat (round) @(posedge ring_clk);
      for (int f = 0; f < 10; f++) begin
        forward_frame(f + 16 * round, bytes);
        forwarded.push_back(bytes);
        send_frame(bytes, (round == 3) ? (f % 2) : 0, (round != 3) && (f != 9));
      end
      wait_frames(11, "collision");
      response_seen = 0;
      for (int f = 0; f < frames_out.size(); f++) begin
        if (frames_out[f][1] == 8'd3) begin
          check_response(frames_out[f], gapless[f], 8'h02, 8'd3, 1'b0, 32'd952, "response among forwarded");
          response_seen++;
        end else if (forwarded.size() == 0 || frames_out[f] != forwarded[0]) begin
          $display("FAIL forwarded frame %0d lost or changed in round %0d", f, round);
          errors++;
        end else begin
          void'(forwarded.pop_front());
        end
      end
      if (response_seen != 1 || forwarded.size() != 0) begin
        $display("FAIL round %0d: %0d responses, %0d forwarded frames missing", round, response_seen, forwarded.size());
        errors++;
      end
    end

    // A second request while the first is handled is dropped
    $display("reg_ring: request while busy");
    frames_out.delete();
    gapless.delete();
    send_request(8'h01, 8'd3, 32'd500, 0);
    send_request(8'h01, 8'd3, 32'd600, 0);
    wait_frames(1, "busy");
    repeat (40) @(posedge ring_clk);
    if (frames_out.size() != 1) begin
      $display("FAIL busy: %0d responses", frames_out.size());
      errors++;
    end else begin
      check_response(frames_out[0], gapless[0], 8'h01, 8'd3, 1'b0, 32'd500, "first of two requests");
    end
    access(8'h02, 8'd3, 32'h0, 1'b0, 32'd500, "read after dropped request");

    // Ring reset in each step of a handshake, then an access in the first cycle after
    for (int delay = 0; delay < 8; delay++) begin
      $display("reg_ring: ring reset %0d cycles after a write", delay);
      saved = cfg_cycles_per_us;
      frames_out.delete();
      send_request(8'h01, 8'd2, 32'd400 + delay, 0);
      repeat (delay) @(posedge ring_clk);
      #1;
      ring_rst = 1'b1;
      repeat (3) @(posedge ring_clk);
      #1;
      ring_rst = 1'b0;
      access(8'h02, 8'd2, 32'h0, 1'b0, cfg_cycles_per_us, "read after ring reset");
      if (cfg_cycles_per_us != saved && cfg_cycles_per_us != 10'(400 + delay)) begin
        $display("FAIL ring reset: CYCLES_PER_US %0d", cfg_cycles_per_us);
        errors++;
      end
    end

    // Core reset in each step of a handshake repeats the access
    repeated = 0;
    for (int delay = 0; delay < 12; delay++) begin
      $display("reg_ring: core reset %0d core cycles into a write, %0s", delay, (delay % 2 == 0) ? "100 ns" : "3 cycles");
      frames_out.delete();
      gapless.delete();
      send_request(8'h01, 8'd3, 32'd700 + delay, 0);
      repeat (2) @(posedge ring_clk);
      repeat (delay) @(posedge core_clk);
      #0.2;
      core_rst = 1'b1;
      if (delay % 2 == 0) begin
        #100;
      end else begin
        repeat (3) @(posedge core_clk);
        #0.2;
      end
      core_rst = 1'b0;
      wait_frames(1, "core reset");
      if (frames_out.size() > 0) begin
        check_response(frames_out[0], gapless[0], 8'h01, 8'd3, 1'b0, 32'd700 + delay, "write across core reset");
      end
      // A reset that lands after the core answered clears the write again
      if (cfg_initial_rto != 11'(700 + delay) && cfg_initial_rto != 11'd100) begin
        $display("FAIL core reset: INITIAL_RTO %0d", cfg_initial_rto);
        errors++;
      end
      if (cfg_initial_rto == 11'(700 + delay)) begin
        repeated++;
      end
    end
    if (repeated < 6) begin
      $display("FAIL only %0d writes survived a core reset", repeated);
      errors++;
    end
    access(8'h02, 8'd2, 32'h0, 1'b0, 32'd900, "CYCLES_PER_US back to reset value");

    $display("reg_ring: forwarding buffer peak %0d bytes", buffer_peak);
    if (buffer_peak > 7) begin
      $display("FAIL forwarding buffer peak above 7 bytes");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS reg_ring");
    end else begin
      $fatal(1, "FAIL reg_ring: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #400000;
    $fatal(1, "FAIL reg_ring: watchdog");
  end

endmodule
