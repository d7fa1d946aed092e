// Ring bank arbiter and merge engine

module bank_merge_engine
  import pompano_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        ack_hit,
  input  logic [7:0]  ack_row,
  input  logic        drain_hit,
  input  logic [7:0]  drain_row,
  input  logic        drain_held,
  output logic        drain_grant,

  input  logic        push_valid,
  input  logic [7:0]  push_row,
  input  logic [63:0] push_word,
  output logic        full,

  input  logic [7:0]  served_row,
  output logic [63:0] bank_data,

  output logic        ram_enable,
  output logic        ram_write_en,
  output logic [7:0]  ram_address,
  output logic [63:0] ram_write_data,
  input  logic [63:0] ram_read_data
);

  localparam int POINTER_W = 1;
  localparam int DEPTH = 1 << POINTER_W;

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_READ,
    ENGINE_HELD
  } engine_state_t;

  logic [DEPTH-1:0]       queue_valid;
  logic [DEPTH-1:0][7:0]  queue_row;
  logic [DEPTH-1:0][63:0] queue_word;
  logic [POINTER_W-1:0]   head;
  logic [POINTER_W-1:0]   tail;
  engine_state_t          state;

  logic [DEPTH-1:0] row_match;
  logic [7:0]       head_row;
  logic [63:0]      head_word;
  logic             engine_free;
  logic             write_go;
  logic             read_go;
  entry_t           stored;
  entry_t           request;
  entry_t           merged;

  assign head_row = queue_row[head];
  assign head_word = queue_word[head];
  assign full = &queue_valid;

  // Hold back a drain read while a merge of its row is queued or under way
  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      row_match[k] = queue_valid[k] && (queue_row[k] == drain_row);
    end
  end

  assign drain_grant = drain_hit && !ack_hit && !drain_held && !(|row_match);

  // Give the engine whatever the reads leave
  assign engine_free = !ack_hit && !drain_grant;
  assign write_go = engine_free && (state == ENGINE_HELD);
  assign read_go = engine_free && (state == ENGINE_IDLE) && queue_valid[head];

  // Drive the macro
  assign ram_enable = ack_hit || drain_grant || write_go || read_go;
  assign ram_write_en = write_go;
  assign ram_address = ack_hit ? ack_row : (drain_grant ? drain_row : head_row);
  assign ram_write_data = head_word;

  // Merge the queued request into the stored word. A queued request carries its send flag,
  // retransmit flag and keep-link flag in the retry field, which the merge recomputes.
  assign stored = ram_read_data;
  assign request = head_word;

  always_comb begin
    merged = stored;
    merged.link = request.link;
    if (request.retry[2]) begin
      merged.send_time = request.send_time;
      merged.path = request.path;
      merged.seq_hi = request.seq_hi;
      merged.length = request.length;
      if (!request.retry[1]) begin
        merged.retry = '0;
      end else if (stored.retry != 3'd7) begin
        merged.retry = stored.retry + 3'd1;
      end
      if (request.retry[0]) begin
        merged.link = stored.link;
      end
    end
  end

  // Return the held word to a read of its row
  assign bank_data = (state == ENGINE_HELD && head_row == served_row) ? head_word : ram_read_data;

  // Queue and engine state
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
      head <= '0;
      tail <= '0;
      state <= ENGINE_IDLE;
    end else begin
      if (push_valid) begin
        queue_valid[tail] <= 1'b1;
        tail <= tail + POINTER_W'(1);
      end
      if (write_go) begin
        queue_valid[head] <= 1'b0;
        head <= head + POINTER_W'(1);
      end
      case (state)
        ENGINE_IDLE: begin
          if (read_go) begin
            state <= ENGINE_READ;
          end
        end
        ENGINE_READ: begin
          state <= ENGINE_HELD;
        end
        default: begin
          if (write_go) begin
            state <= ENGINE_IDLE;
          end
        end
      endcase
    end
  end

  // Queue contents, with the merged word replacing the head request
  always_ff @(posedge clk) begin
    if (push_valid) begin
      queue_row[tail] <= push_row;
      queue_word[tail] <= push_word;
    end
    if (state == ENGINE_READ) begin
      queue_word[head] <= merged;
    end
  end

endmodule
