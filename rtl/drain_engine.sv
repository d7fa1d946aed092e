// Timer wheel drain list chaser

module drain_engine
  import pompano_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        init_done,
  input  logic [8:0]  now_position,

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

  localparam int RECORDS = 4;

  slot_record_t record;

  logic       take_pending;
  logic [8:0] take_pointer;
  logic [8:0] due;
  logic       lapped;

  logic [RECORDS-1:0][1:0]       queue_lists;
  logic [RECORDS-1:0][1:0][11:0] queue_head;
  logic [RECORDS-1:0][1:0][11:0] queue_tail;
  logic [1:0]                    queue_read;
  logic [1:0]                    queue_write;
  logic [2:0]                    queue_count;
  logic                          queue_push;
  logic                          queue_pop;
  logic                          queue_done;
  logic                          front_list;
  logic [11:0]                   front_head;
  logic [11:0]                   front_tail;
  logic                          front_last;

  logic [1:0]       chain_open;
  logic [1:0][11:0] chain_tail;
  logic [1:0]       next_valid;
  logic [1:0][11:0] next_location;
  logic [1:0]       next_last;
  logic             prefer_lane1;

  logic        granted_valid;
  logic        granted_lane;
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
  logic [1:0] offer;
  logic [1:0] start;
  logic       start_lane;
  logic       start_now;
  logic       room;
  logic       select;

  assign record = take_record;

  // Count the slots reached and not taken, with a lap bit
  // Once all 256 slots are due the pointer stays one lap behind the wheel pointer, so that a drain that the wheel
  // pointer has lapped takes every slot once and leaves no expired entry for the next pass.
  assign due = now_position - take_pointer + 9'd1;
  assign lapped = due[8] && due[7:0] != 8'd0;

  always_ff @(posedge clk) begin
    if (rst || !init_done) begin
      take_pointer <= now_position;
    end else if (take_accept) begin
      take_pointer <= take_pointer + 9'd1;
    end else if (lapped) begin
      take_pointer <= now_position - 9'd255;
    end
  end

  // Take a due slot while the queue has room for its record
  assign take_slot = take_pointer[7:0];
  assign take_valid = init_done && due != 9'd0 && ({1'b0, queue_count} + {3'd0, take_pending}) < 4'(RECORDS);

  always_ff @(posedge clk) begin
    if (rst) begin
      take_pending <= 1'b0;
    end else begin
      take_pending <= take_accept;
    end
  end

  // Queue the lists of each taken record
  assign queue_push = take_record_valid && (record.list0_valid || record.list1_valid);
  assign front_list = !queue_lists[queue_read][0];
  assign front_head = queue_head[queue_read][front_list];
  assign front_tail = queue_tail[queue_read][front_list];
  assign front_last = front_head == front_tail;
  assign queue_pop = start_now;
  assign queue_done = queue_pop && !queue_lists[queue_read][!front_list];

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_lists <= '0;
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      if (queue_pop) begin
        queue_lists[queue_read][front_list] <= 1'b0;
      end
      if (queue_push) begin
        queue_lists[queue_write] <= {record.list1_valid, record.list0_valid};
        queue_write <= queue_write + 2'd1;
      end
      if (queue_done) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_done);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_head[queue_write] <= {record.head1, record.head0};
      queue_tail[queue_write] <= {record.tail1, record.tail0};
    end
  end

  // Offer each lane's next entry, straight from the returned link or from the held location.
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

  // Offer a queued list on a free lane, and alternate the lanes on every offer, so that a refused read never holds
  // back the other lane
  assign start_lane = chain_open[0];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      offer[l] = candidate[l] || (!chain_open[l] && queue_count != 3'd0 && start_lane == l[0]);
    end
  end

  assign select = offer[1] && (!offer[0] || prefer_lane1);
  assign drain_read_valid = room && (|offer);
  assign start_now = drain_read_valid && !chain_open[select];

  always_comb begin
    drain_read_location = front_head;
    if (link_ready[select]) begin
      drain_read_location = drain_read_link;
    end else if (chain_open[select]) begin
      drain_read_location = next_location[select];
    end
  end

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      start[l] = start_now && select == l[0];
      list_granted[l] = drain_read_grant && select == l[0];
    end
  end

  // Apply the grant last, because it arrives late from the banks
  always_ff @(posedge clk) begin
    if (rst) begin
      chain_open <= 2'b00;
      next_valid <= 2'b00;
      prefer_lane1 <= 1'b0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        chain_open[l] <= (start[l] || chain_open[l])
                         && !(list_granted[l] && (start[l] ? front_last : candidate_last[l]));
        next_valid[l] <= (start[l] || link_ready[l] || next_valid[l]) && !list_granted[l];
      end
      prefer_lane1 <= drain_read_valid ? !select : prefer_lane1;
    end
  end

  // Keep every returned link; a granted one is dropped by next_valid, so the grant stays off these flops
  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (start[l]) begin
        chain_tail[l] <= front_tail;
        next_location[l] <= front_head;
        next_last[l] <= front_last;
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
      returning_continue[0] <= granted_valid && !granted_lane && !granted_last;
      returning_continue[1] <= granted_valid && granted_lane && !granted_last;
    end
  end

  always_ff @(posedge clk) begin
    granted_lane <= select;
    granted_location <= drain_read_location;
    granted_last <= chain_open[select] ? candidate_last[select] : front_last;
    granted_touched <= send_commit_valid && send_commit_location == drain_read_location;
    returning_location <= granted_location;
    returning_touched <= granted_touched || (send_commit_valid && send_commit_location == granted_location);
  end

  assign return_valid = drain_read_data_valid;
  assign return_location = returning_location;
  assign return_touched = returning_touched || (send_commit_valid && send_commit_location == returning_location);

endmodule
