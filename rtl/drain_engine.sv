// Timer wheel drain list chaser

module drain_engine
  import pompano_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        init_done,
  input  logic [7:0]  now_slot,

  output logic        take_valid,
  output logic [7:0]  take_slot,
  input  logic        take_accept,
  input  logic        take_record_valid,
  input  logic [63:0] take_record,

  input  logic        send_commit_valid,
  input  logic [11:0] send_commit_location,

  output logic        drain_read_valid,
  output logic [11:0] drain_read_location,
  input  logic        drain_read_grant,
  input  logic        drain_read_data_valid,
  input  logic [11:0] drain_read_link,

  output logic        return_valid,
  output logic [11:0] return_location,
  output logic        return_touched,
  input  logic [2:0]  buffer_space
);

  slot_record_t record;

  logic             take_pending;
  logic [7:0]       take_pointer;
  logic [1:0]       ahead_lists;
  logic [1:0][11:0] ahead_head;
  logic [1:0][11:0] ahead_tail;

  logic [1:0]       chain_open;
  logic [1:0][11:0] chain_tail;
  logic [1:0]       next_valid;
  logic [1:0][11:0] next_location;
  logic [1:0]       next_last;
  logic             prefer_list1;

  logic        granted_valid;
  logic        granted_list;
  logic [11:0] granted_location;
  logic        granted_last;
  logic        granted_touched;
  logic        returning_valid;
  logic [1:0]  returning_continue;
  logic [11:0] returning_location;
  logic        returning_touched;

  logic [1:0] link_ready;
  logic [1:0] link_last;
  logic [1:0] candidate;
  logic [1:0] candidate_last;
  logic [1:0] list_granted;
  logic [1:0] start;
  logic       room;
  logic       select;

  assign record = take_record;

  // Take the next slot once the wheel pointer has reached it and the look-ahead record is used up
  assign take_slot = take_pointer;
  assign take_valid = init_done && !take_pending && ahead_lists == 2'b00 && take_pointer != now_slot + 8'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      take_pending <= 1'b0;
    end else if (take_accept) begin
      take_pending <= 1'b1;
    end else if (take_record_valid) begin
      take_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!init_done) begin
      take_pointer <= now_slot;
    end else if (take_accept) begin
      take_pointer <= take_pointer + 8'd1;
    end
  end

  // Keep the taken record until both lists have been started
  always_ff @(posedge clk) begin
    if (rst) begin
      ahead_lists <= 2'b00;
    end else if (take_record_valid) begin
      ahead_lists <= {record.list1_valid, record.list0_valid};
    end else begin
      ahead_lists <= ahead_lists & ~start;
    end
  end

  always_ff @(posedge clk) begin
    if (take_record_valid) begin
      ahead_head[0] <= record.head0;
      ahead_tail[0] <= record.tail0;
      ahead_head[1] <= record.head1;
      ahead_tail[1] <= record.tail1;
    end
  end

  // Offer each list's next entry, straight from the returned link or from the held location.
  // The choice comes from flops alone, so only the link itself is on the path to the banks.
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      link_ready[l] = returning_continue[l];
      link_last[l] = drain_read_link == chain_tail[l];
      candidate[l] = link_ready[l] || next_valid[l];
      candidate_last[l] = link_ready[l] ? link_last[l] : next_last[l];
    end
  end

  // Leave room in the return buffer for every read in flight
  assign room = buffer_space > ({2'b00, granted_valid} + {2'b00, returning_valid});
  assign select = candidate[1] && (!candidate[0] || prefer_list1);
  assign drain_read_valid = room && (|candidate);
  assign drain_read_location = link_ready[select] ? drain_read_link : next_location[select];

  // Start a closed list from the same list of the look-ahead record
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      list_granted[l] = drain_read_grant && select == l[0];
      start[l] = ahead_lists[l] && !chain_open[l];
    end
  end

  // Apply the grant last, because it arrives late from the banks; a started list has no candidate yet
  always_ff @(posedge clk) begin
    if (rst) begin
      chain_open <= 2'b00;
      next_valid <= 2'b00;
      prefer_list1 <= 1'b0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        chain_open[l] <= start[l] || (chain_open[l] && !(list_granted[l] && candidate_last[l]));
        next_valid[l] <= (start[l] || link_ready[l] || next_valid[l]) && !list_granted[l];
      end
      prefer_list1 <= drain_read_grant ? !select : prefer_list1;
    end
  end

  // Keep every returned link; a granted one is dropped by next_valid, so the grant stays off these flops
  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (start[l]) begin
        chain_tail[l] <= ahead_tail[l];
        next_location[l] <= ahead_head[l];
        next_last[l] <= ahead_head[l] == ahead_tail[l];
      end else if (link_ready[l]) begin
        next_location[l] <= drain_read_link;
        next_last[l] <= link_last[l];
      end
    end
  end

  // Follow granted reads to their return, marking entries that a send touches
  always_ff @(posedge clk) begin
    if (rst) begin
      granted_valid <= 1'b0;
      returning_valid <= 1'b0;
      returning_continue <= 2'b00;
    end else begin
      granted_valid <= drain_read_valid && drain_read_grant;
      returning_valid <= granted_valid;
      returning_continue[0] <= granted_valid && !granted_list && !granted_last;
      returning_continue[1] <= granted_valid && granted_list && !granted_last;
    end
  end

  always_ff @(posedge clk) begin
    granted_list <= select;
    granted_location <= drain_read_location;
    granted_last <= candidate_last[select];
    granted_touched <= send_commit_valid && send_commit_location == drain_read_location;
    returning_location <= granted_location;
    returning_touched <= granted_touched || (send_commit_valid && send_commit_location == granted_location);
  end

  assign return_valid = drain_read_data_valid;
  assign return_location = returning_location;
  assign return_touched = returning_touched || (send_commit_valid && send_commit_location == returning_location);

endmodule
