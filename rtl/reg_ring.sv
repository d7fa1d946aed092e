// Register ring node and configuration registers

module reg_ring (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        core_clk,
  input  logic        core_rst,
  output logic [9:0]  cfg_cycles_per_us,
  output logic [10:0] cfg_initial_rto,
  input  logic        core_ready,
  input  logic        ack_processed,
  input  logic        ack_dropped,
  input  logic        send_accepted,
  input  logic        send_dropped,
  input  logic        loss_issued
);

  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ = 2'b10;
  localparam logic [31:0] ID_VALUE = 32'h5052_5458;
  localparam int REGISTERS = 9;

  typedef enum logic [1:0] {
    NODE_IDLE,
    NODE_PENDING,
    NODE_REQUEST,
    NODE_RESPOND
  } node_state_t;

  // Ring side
  logic        in_valid_q;
  logic [7:0]  in_data_q;
  logic [2:0]  in_index_q;
  logic        in_response_q;
  logic        in_accept_q;
  logic        in_response;
  logic        in_accept;
  logic        in_last;

  node_state_t node_state_q;
  logic        request_q;
  logic [7:0]  request_command_q;
  logic [7:0]  request_register_q;
  logic [10:0] request_data_q;
  logic        acknowledge;
  logic        answer_error_q;
  logic [31:0] answer_value_q;
  logic [2:0]  answer_index_q;
  logic [7:0]  answer_byte;
  logic        answer_go;

  logic [7:0]  forward_buffer [8];
  logic [3:0]  forward_write_q;
  logic [3:0]  forward_read_q;
  logic        forward_push;
  logic        forward_pop;
  logic        forward_empty;
  logic [2:0]  forward_index_q;

  // Core side
  logic        request;
  logic [4:0]  settle_q;
  logic        access_start;
  logic        acknowledge_q;
  logic        capture_q;
  logic        update_q;
  logic [1:0]  core_op_q;
  logic        core_command_bad_q;
  logic [7:0]  core_register_q;
  logic [10:0] core_data_q;
  logic        access_error;
  logic        access_error_q;
  logic        write_cycles;
  logic        write_rto;
  logic [31:0] read_value;
  logic        response_error_q;
  logic [31:0] response_value_q;

  logic [31:0] ack_count_q;
  logic [31:0] ack_drop_count_q;
  logic [31:0] send_count_q;
  logic [31:0] send_drop_count_q;
  logic [31:0] loss_count_q;

  // Register the ring input
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= ring_in_valid;
    end
    in_data_q <= ring_in_data;
  end

  // Track the byte position within the incoming frame
  // Byte 0 decides the whole frame, so a request that starts while the node
  // is busy is dropped as one unit.
  assign in_response = (in_index_q == 3'd0) ? in_data_q[7] : in_response_q;
  assign in_accept = (in_index_q == 3'd0) ? (node_state_q == NODE_IDLE) : in_accept_q;
  assign in_last = in_valid_q && (in_index_q == 3'd5);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      in_index_q <= 3'd0;
    end else if (in_valid_q) begin
      in_index_q <= in_last ? 3'd0 : in_index_q + 3'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (in_valid_q && (in_index_q == 3'd0)) begin
      in_response_q <= in_data_q[7];
      in_accept_q <= node_state_q == NODE_IDLE;
    end
  end

  // Collect request bytes
  // No register is wider than 11 bits, so data bytes 4 and 5 are not kept.
  always_ff @(posedge ring_clk) begin
    if (in_valid_q && !in_response && in_accept) begin
      case (in_index_q)
        3'd0: request_command_q <= in_data_q;
        3'd1: request_register_q <= in_data_q;
        3'd2: request_data_q[7:0] <= in_data_q;
        3'd3: request_data_q[10:8] <= in_data_q[2:0];
        default: ;
      endcase
    end
  end

  // Synchronize the acknowledge
  // It resets to 1, so that after a ring reset no request is raised before
  // the core has dropped the acknowledge of an access in flight.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (acknowledge_q),
    .q   (acknowledge)
  );

  // Sequence the ring side of the handshake
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      node_state_q <= NODE_IDLE;
      request_q <= 1'b0;
    end else begin
      case (node_state_q)
        NODE_IDLE: begin
          if (in_last && !in_response && in_accept) begin
            node_state_q <= NODE_PENDING;
          end
        end
        NODE_PENDING: begin
          if (!acknowledge) begin
            node_state_q <= NODE_REQUEST;
            request_q <= 1'b1;
          end
        end
        NODE_REQUEST: begin
          if (acknowledge) begin
            node_state_q <= NODE_RESPOND;
            request_q <= 1'b0;
          end
        end
        default: begin
          if (answer_go && (answer_index_q == 3'd5)) begin
            node_state_q <= NODE_IDLE;
          end
        end
      endcase
    end
  end

  // Take the answer while the core holds it
  always_ff @(posedge ring_clk) begin
    if ((node_state_q == NODE_REQUEST) && acknowledge) begin
      answer_error_q <= response_error_q;
      answer_value_q <= response_value_q;
    end
  end

  // Queue forwarded bytes
  assign forward_push = in_valid_q && in_response;
  assign forward_empty = forward_write_q == forward_read_q;

  always_ff @(posedge ring_clk) begin
    if (forward_push) begin
      forward_buffer[forward_write_q[2:0]] <= in_data_q;
    end
  end

  // Start the answer only between forwarded frames
  assign answer_go = (node_state_q == NODE_RESPOND) && ((answer_index_q != 3'd0) || (forward_index_q == 3'd0));
  assign forward_pop = !answer_go && !forward_empty;

  always_comb begin
    case (answer_index_q)
      3'd0: answer_byte = {1'b1, answer_error_q, 4'b0000, request_command_q[1:0]};
      3'd1: answer_byte = request_register_q;
      3'd2: answer_byte = answer_value_q[7:0];
      3'd3: answer_byte = answer_value_q[15:8];
      3'd4: answer_byte = answer_value_q[23:16];
      default: answer_byte = answer_value_q[31:24];
    endcase
  end

  // Drive the ring output
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      forward_write_q <= 4'd0;
      forward_read_q <= 4'd0;
      forward_index_q <= 3'd0;
      answer_index_q <= 3'd0;
      ring_out_valid <= 1'b0;
    end else begin
      if (forward_push) begin
        forward_write_q <= forward_write_q + 4'd1;
      end
      if (forward_pop) begin
        forward_read_q <= forward_read_q + 4'd1;
        forward_index_q <= (forward_index_q == 3'd5) ? 3'd0 : forward_index_q + 3'd1;
      end
      if (answer_go) begin
        answer_index_q <= (answer_index_q == 3'd5) ? 3'd0 : answer_index_q + 3'd1;
      end
      ring_out_valid <= answer_go || forward_pop;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (answer_go) begin
      ring_out_data <= answer_byte;
    end else if (forward_pop) begin
      ring_out_data <= forward_buffer[forward_read_q[2:0]];
    end
  end

  // Synchronize the request
  sync_2ff u_request_sync (
    .clk (core_clk),
    .rst (core_rst),
    .d   (request_q),
    .q   (request)
  );

  // Wait 32 core cycles after a core reset before taking a request
  // A repeated access then cannot change the answer while the ring side is
  // still taking the answer of the access that the reset interrupted.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      settle_q <= 5'd0;
    end else if (settle_q != 5'd31) begin
      settle_q <= settle_q + 5'd1;
    end
  end

  // Capture the held request, update, then answer, one core cycle each
  assign access_start = request && (settle_q == 5'd31) && !acknowledge_q && !capture_q && !update_q;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      capture_q <= 1'b0;
      update_q <= 1'b0;
      acknowledge_q <= 1'b0;
    end else begin
      capture_q <= access_start;
      update_q <= capture_q;
      acknowledge_q <= request && (acknowledge_q || update_q);
    end
  end

  always_ff @(posedge core_clk) begin
    if (access_start) begin
      core_op_q <= request_command_q[1:0];
      core_command_bad_q <= (request_command_q[7:2] != 6'd0) || (request_command_q[1:0] != OP_WRITE && request_command_q[1:0] != OP_READ);
      core_register_q <= request_register_q;
      core_data_q <= request_data_q;
    end
  end

  // Decode the access
  always_comb begin
    write_cycles = 1'b0;
    write_rto = 1'b0;
    access_error = core_command_bad_q || (core_register_q >= 8'(REGISTERS));
    if (!access_error && (core_op_q == OP_WRITE)) begin
      if (core_register_q == 8'd2) begin
        write_cycles = 1'b1;
      end else if (core_register_q == 8'd3) begin
        write_rto = 1'b1;
      end else begin
        access_error = 1'b1;
      end
    end
  end

  // Write the configuration registers
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cfg_cycles_per_us <= 10'd900;
      cfg_initial_rto <= 11'd100;
    end else if (capture_q) begin
      if (write_cycles) begin
        cfg_cycles_per_us <= (core_data_q[9:0] < 10'd16) ? 10'd16 : core_data_q[9:0];
      end
      if (write_rto) begin
        cfg_initial_rto <= (core_data_q[10:0] == 11'd0) ? 11'd1 : core_data_q[10:0];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (capture_q) begin
      access_error_q <= access_error;
    end
  end

  // Count the event pulses
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      ack_count_q <= 32'd0;
      ack_drop_count_q <= 32'd0;
      send_count_q <= 32'd0;
      send_drop_count_q <= 32'd0;
      loss_count_q <= 32'd0;
    end else begin
      ack_count_q <= ack_count_q + 32'(ack_processed);
      ack_drop_count_q <= ack_drop_count_q + 32'(ack_dropped);
      send_count_q <= send_count_q + 32'(send_accepted);
      send_drop_count_q <= send_drop_count_q + 32'(send_dropped);
      loss_count_q <= loss_count_q + 32'(loss_issued);
    end
  end

  // Read the register after the update
  always_comb begin
    case (core_register_q)
      8'd0: read_value = ID_VALUE;
      8'd1: read_value = {31'd0, core_ready};
      8'd2: read_value = {22'd0, cfg_cycles_per_us};
      8'd3: read_value = {21'd0, cfg_initial_rto};
      8'd4: read_value = ack_count_q;
      8'd5: read_value = ack_drop_count_q;
      8'd6: read_value = send_count_q;
      8'd7: read_value = send_drop_count_q;
      8'd8: read_value = loss_count_q;
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (update_q) begin
      response_error_q <= access_error_q;
      response_value_q <= read_value;
    end
  end

endmodule
