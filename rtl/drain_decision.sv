// Timer wheel drain decision pipeline

module drain_decision
  import pompano_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [20:0] now_ticks,
  input  logic [7:0]  now_slot,

  input  logic        return_valid,
  input  logic [11:0] return_location,
  input  logic        return_touched,
  input  logic [63:0] return_word,
  output logic [2:0]  buffer_space,

  input  logic        send_commit_valid,
  input  logic [11:0] send_commit_location,

  input  logic        ack_wr_en,
  input  logic [6:0]  ack_wr_conn,
  input  logic [15:0] ack_wr_una,
  input  logic [31:0] ack_wr_set,

  input  logic        rto_wr_en,
  input  logic [6:0]  rto_wr_conn,
  input  logic [10:0] rto_wr_rto,

  output logic [6:0]  drain_rd_conn,
  output logic [4:0]  drain_rd_slot,
  input  logic        drain_rd_valid,
  input  logic [15:0] drain_rd_una,
  input  logic [15:0] drain_rd_next_seq,
  input  logic        drain_rd_acked,
  input  logic [10:0] drain_rd_rto,
  output logic        drain_wr_en,
  output logic [6:0]  drain_wr_conn,
  output logic [4:0]  drain_wr_slot,
  output logic        drain_wr_clear,
  output logic        drain_wr_backoff,

  output logic        reinsert_valid,
  output logic [11:0] reinsert_location,
  output logic [7:0]  reinsert_slot,
  input  logic        reinsert_accept,

  output logic        loss_valid,
  output logic [31:0] loss_data,
  input  logic        loss_ready,
  output logic        loss_issued
);

  localparam int DEPTH = 4;

  entry_t word;

  logic [DEPTH-1:0][11:0] buffer_location;
  logic [DEPTH-1:0][20:0] buffer_time;
  logic [DEPTH-1:0][2:0]  buffer_path;
  logic [DEPTH-1:0][10:0] buffer_seq_hi;
  logic [DEPTH-1:0][2:0]  buffer_retry;
  logic [DEPTH-1:0]       buffer_touched;
  logic [1:0]             read_pointer;
  logic [1:0]             write_pointer;
  logic [2:0]             buffer_count;
  logic [11:0]            head_location;
  logic                   head_touched;

  logic        state_valid;
  logic [11:0] state_location;
  logic [20:0] state_time;
  logic [2:0]  state_path;
  logic [10:0] state_seq_hi;
  logic [2:0]  state_retry;
  logic        state_touched;
  logic        state_conn_valid;
  logic [15:0] state_una;
  logic [15:0] state_next_seq;
  logic        state_acked;
  logic [10:0] state_rto;

  logic        judge_valid;
  logic [11:0] judge_location;
  logic [2:0]  judge_path;
  logic [10:0] judge_seq_hi;
  logic [2:0]  judge_retry;
  logic        judge_touched;
  logic        judge_live;
  logic [15:0] judge_una;
  logic [20:0] judge_time;
  logic [20:0] judge_deadline;
  logic [20:0] judge_deadline_kept;

  logic        decide_valid;
  logic [11:0] decide_location;
  logic [2:0]  decide_path;
  logic [10:0] decide_seq_hi;
  logic [2:0]  decide_retry;
  logic        decide_touched;
  logic        decide_live;
  logic        decide_passed;
  logic [7:0]  decide_target;

  logic        advance;
  logic        pop;
  logic [15:0] state_sequence;
  logic        state_outstanding;
  logic [10:0] state_timeout;
  logic [20:0] judge_elapsed;
  logic [20:0] judge_offset;
  logic        judge_beyond;
  logic [7:0]  judge_target;
  logic        decide_touched_now;
  logic        decide_expire;
  logic        decide_drop;
  logic        decide_done;
  logic        seen_valid;
  logic [6:0]  seen_conn;
  logic [15:0] seen_una;
  logic [31:0] seen_set;
  logic        state_retired;
  logic        state_retired_now;
  logic [15:0] judge_sequence;
  logic        judge_retired_now;
  logic        seen_rto_valid;
  logic [6:0]  seen_rto_conn;
  logic [10:0] seen_rto;
  logic        state_rto_hit;
  logic [10:0] state_rto_now;
  logic [20:0] state_deadline_kept;
  logic [20:0] judge_deadline_kept_next;
  logic        judge_rto_hit;
  logic [20:0] judge_deadline_now;

  // A processed acknowledgment of the entry's connection retires the entry when
  // it moves the cumulative point past its sequence, counted from the una that
  // the entry was judged with, or leaves its selective bit set
  function automatic logic ack_retires(input logic valid, input logic [6:0] conn, input logic [15:0] una_new,
                                       input logic [31:0] set, input logic [11:0] location,
                                       input logic [15:0] seq_number, input logic [15:0] una_old);
    ack_retires = valid && conn == location_conn(location)
               && ((seq_number - una_old) < (una_new - una_old) || set[location_seq_low(location)]);
  endfunction

  // Timeout in 1 us slots of a packet sent retry + 1 times: rto << retry, at most RTO_MAX
  function automatic logic [10:0] backed_off(input logic [10:0] rto, input logic [2:0] retry);
    logic [17:0] shifted;
    shifted = {7'd0, rto} << retry;
    backed_off = (|shifted[17:11]) ? 11'(RTO_MAX) : shifted[10:0];
  endfunction

  function automatic logic commit_hit(input logic valid, input logic [11:0] commit, input logic [11:0] location);
    commit_hit = valid && commit == location;
  endfunction

  assign word = return_word;

  // Buffer returned entries; the chaser never overfills it
  assign buffer_space = 3'(DEPTH) - buffer_count;
  assign pop = advance && buffer_count != 3'd0;
  assign head_touched = buffer_touched[read_pointer]
                     || commit_hit(send_commit_valid, send_commit_location, head_location);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
      write_pointer <= '0;
      buffer_count <= '0;
    end else begin
      if (return_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      buffer_count <= buffer_count + {2'b00, return_valid} - {2'b00, pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (return_valid && write_pointer == k[1:0]) begin
        buffer_location[k] <= return_location;
        buffer_time[k] <= word.send_time;
        buffer_path[k] <= word.path;
        buffer_seq_hi[k] <= word.seq_hi;
        buffer_retry[k] <= word.retry;
        buffer_touched[k] <= return_touched;
      end else begin
        buffer_touched[k] <= buffer_touched[k]
                          || commit_hit(send_commit_valid, send_commit_location, buffer_location[k]);
      end
    end
  end

  // Keep the head's location in its own register, loaded with the next
  // cycle's head. An empty buffer, or one about to empty, takes the returning
  // entry next.
  logic [1:0]  read_pointer_after;
  logic [11:0] head_after_pop;
  logic [11:0] head_location_next;

  assign read_pointer_after = read_pointer + 2'd1;
  assign head_after_pop = buffer_count == 3'd1 ? return_location : buffer_location[read_pointer_after];

  always_comb begin
    if (pop) begin
      head_location_next = head_after_pop;
    end else if (buffer_count == 3'd0) begin
      head_location_next = return_location;
    end else begin
      head_location_next = head_location;
    end
  end

  always_ff @(posedge clk) begin
    head_location <= head_location_next;
  end

  // Read the connection state of the buffer head. The row goes out a cycle
  // early because conn_table registers it as a decoded row select, which
  // takes the row decode off the read path.
  assign drain_rd_conn = location_conn(head_location_next);
  assign drain_rd_slot = location_seq_low(head_location);

  // Move every stage together; a held commit stage holds them all
  assign advance = !decide_valid || decide_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      state_valid <= 1'b0;
      judge_valid <= 1'b0;
      decide_valid <= 1'b0;
    end else if (advance) begin
      state_valid <= buffer_count != 3'd0;
      judge_valid <= state_valid;
      decide_valid <= judge_valid;
    end
  end

  // Keep each processed acknowledgment for one cycle. The state stage reads the
  // connection row before the cycle's write lands, so the kept write is applied
  // in the next cycle to the entries in the state and judge stages, whether
  // they move or are held, and a held entry is judged with every
  // acknowledgment processed before the cycle of its decision.
  always_ff @(posedge clk) begin
    if (rst) begin
      seen_valid <= 1'b0;
    end else begin
      seen_valid <= ack_wr_en;
    end
    seen_conn <= ack_wr_conn;
    seen_una <= ack_wr_una;
    seen_set <= ack_wr_set;
  end

  // Keep each rto write of an RTT sample for one cycle in the same way. A kept
  // write replaces the rto of an entry of its connection in the state stage,
  // and the deadline of one in the judge stage. The judge stage's deadline under
  // the written rto is formed as the write is kept, so the kept write only
  // selects it in the cycle of the compare.
  always_ff @(posedge clk) begin
    if (rst) begin
      seen_rto_valid <= 1'b0;
    end else begin
      seen_rto_valid <= rto_wr_en;
    end
    seen_rto_conn <= rto_wr_conn;
    seen_rto <= rto_wr_rto;
  end

  // Register the connection state
  always_ff @(posedge clk) begin
    if (advance) begin
      state_location <= head_location;
      state_time <= buffer_time[read_pointer];
      state_path <= buffer_path[read_pointer];
      state_seq_hi <= buffer_seq_hi[read_pointer];
      state_retry <= buffer_retry[read_pointer];
      state_touched <= head_touched;
      state_conn_valid <= drain_rd_valid;
      state_una <= drain_rd_una;
      state_next_seq <= drain_rd_next_seq;
      state_acked <= drain_rd_acked;
      state_rto <= drain_rd_rto;
      state_retired <= 1'b0;
    end else begin
      state_touched <= state_touched || commit_hit(send_commit_valid, send_commit_location, state_location);
      state_retired <= state_retired_now;
      state_rto <= state_rto_now;
    end
  end

  assign state_retired_now = state_retired
                          || ack_retires(seen_valid, seen_conn, seen_una, seen_set, state_location, state_sequence,
                                         state_una);

  // Judge liveness and form the deadline from the backed-off timeout
  assign state_sequence = {state_seq_hi, location_seq_low(state_location)};
  assign state_outstanding = (state_sequence - state_una) < (state_next_seq - state_una);
  assign state_rto_hit = seen_rto_valid && seen_rto_conn == location_conn(state_location);
  assign state_rto_now = state_rto_hit ? seen_rto : state_rto;
  assign state_timeout = backed_off(state_rto_now, state_retry);

  // Deadlines under this cycle's rto write, for the entry in the judge stage next cycle
  assign state_deadline_kept = state_time + {6'd0, backed_off(rto_wr_rto, state_retry), 4'd0};
  assign judge_deadline_kept_next = judge_time + {6'd0, backed_off(rto_wr_rto, judge_retry), 4'd0};

  always_ff @(posedge clk) begin
    if (advance) begin
      judge_location <= state_location;
      judge_path <= state_path;
      judge_seq_hi <= state_seq_hi;
      judge_retry <= state_retry;
      judge_touched <= state_touched || commit_hit(send_commit_valid, send_commit_location, state_location);
      judge_live <= state_conn_valid && state_outstanding && !state_acked && !state_retired_now;
      judge_una <= state_una;
      judge_time <= state_time;
      judge_deadline <= state_time + {6'd0, state_timeout, 4'd0};
      judge_deadline_kept <= state_deadline_kept;
    end else begin
      judge_touched <= judge_touched || commit_hit(send_commit_valid, send_commit_location, judge_location);
      judge_live <= judge_live && !judge_retired_now;
      judge_deadline <= judge_deadline_now;
      judge_deadline_kept <= judge_deadline_kept_next;
    end
  end

  assign judge_sequence = {judge_seq_hi, location_seq_low(judge_location)};
  assign judge_retired_now = ack_retires(seen_valid, seen_conn, seen_una, seen_set, judge_location, judge_sequence,
                                         judge_una);
  assign judge_rto_hit = seen_rto_valid && seen_rto_conn == location_conn(judge_location);
  assign judge_deadline_now = judge_rto_hit ? judge_deadline_kept : judge_deadline;

  // Compare the deadline with the time of entry to the commit stage, and find its slot
  assign judge_elapsed = now_ticks - judge_deadline_now;
  assign judge_offset = judge_deadline_now - {now_ticks[20:4], 4'd0};
  assign judge_beyond = (|judge_offset[20:12]) || ((&judge_offset[11:4]) && (|judge_offset[3:0]));
  assign judge_target = judge_beyond ? now_slot + 8'd255 : now_slot + judge_offset[11:4] + {7'd0, |judge_offset[3:0]};

  always_ff @(posedge clk) begin
    if (advance) begin
      decide_location <= judge_location;
      decide_path <= judge_path;
      decide_seq_hi <= judge_seq_hi;
      decide_retry <= judge_retry;
      decide_touched <= judge_touched || commit_hit(send_commit_valid, send_commit_location, judge_location);
      decide_live <= judge_live && !judge_retired_now;
      decide_passed <= !judge_elapsed[20];
      decide_target <= judge_target;
    end else begin
      decide_touched <= decide_touched_now;
      // Move a held re-insert off a slot that the wheel pointer has reached, because the drain may take it
      if (decide_target == now_slot) begin
        decide_target <= now_slot + 8'd1;
      end
    end
  end

  // Decide at commit; a send committing in this very cycle still counts as a touch
  assign decide_touched_now = decide_touched || commit_hit(send_commit_valid, send_commit_location, decide_location);
  assign reinsert_valid = decide_valid && (decide_touched_now || (decide_live && !decide_passed));
  assign decide_expire = decide_valid && !decide_touched_now && decide_live && decide_passed;
  assign decide_drop = decide_valid && !decide_touched_now && !decide_live;
  assign decide_done = decide_drop || (decide_expire && loss_ready) || (reinsert_valid && reinsert_accept);

  assign reinsert_location = decide_location;
  assign reinsert_slot = decide_touched_now ? now_slot + 8'd1 : decide_target;

  assign loss_valid = decide_expire;
  assign loss_data = {location_conn(decide_location), decide_seq_hi, location_seq_low(decide_location), decide_path, decide_retry, 3'b000};
  assign loss_issued = decide_expire && loss_ready;

  assign drain_wr_en = decide_drop || (decide_expire && loss_ready);
  assign drain_wr_conn = location_conn(decide_location);
  assign drain_wr_slot = location_seq_low(decide_location);
  assign drain_wr_clear = 1'b1;
  assign drain_wr_backoff = decide_expire;

endmodule
