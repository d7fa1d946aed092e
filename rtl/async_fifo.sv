// Asynchronous FIFO with Gray-coded pointers

module async_fifo #(
  parameter int WIDTH = 40,
  parameter int DEPTH = 16
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  input  logic             rd_clk,
  input  logic             rd_rst,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  function automatic int address_width(input int depth);
    int width;
    width = 0;
    while ((1 << width) < depth) begin
      width = width + 1;
    end
    return width;
  endfunction

  localparam int ADDR_W = address_width(DEPTH);
  localparam int PTR_W = ADDR_W + 1;

  logic [WIDTH-1:0] storage [DEPTH];

  logic [PTR_W-1:0] wr_binary_q;
  logic [PTR_W-1:0] wr_gray_q;
  logic [PTR_W-1:0] wr_binary_next;
  logic [PTR_W-1:0] wr_gray_next;
  logic [PTR_W-1:0] rd_gray_in_wr;
  logic             wr_push;

  logic [PTR_W-1:0] rd_binary_q;
  logic [PTR_W-1:0] rd_gray_q;
  logic [PTR_W-1:0] rd_binary_next;
  logic [PTR_W-1:0] rd_gray_next;
  logic [PTR_W-1:0] wr_gray_in_rd;
  logic             rd_pop;

  // Write side
  assign wr_push = wr_en && !wr_full;
  assign wr_binary_next = wr_binary_q + PTR_W'(wr_push);
  assign wr_gray_next = wr_binary_next ^ (wr_binary_next >> 1);

  always_ff @(posedge wr_clk) begin
    if (wr_push) begin
      storage[wr_binary_q[ADDR_W-1:0]] <= wr_data;
    end
  end

  // Full is held while the write side is in reset, so nothing is accepted then
  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      wr_binary_q <= '0;
      wr_gray_q <= '0;
      wr_full <= 1'b1;
    end else begin
      wr_binary_q <= wr_binary_next;
      wr_gray_q <= wr_gray_next;
      wr_full <= (wr_gray_next == {~rd_gray_in_wr[PTR_W-1:PTR_W-2], rd_gray_in_wr[PTR_W-3:0]});
    end
  end

  // Synchronize the read pointer
  for (genvar i = 0; i < PTR_W; i++) begin : g_rd_sync
    sync_2ff u_sync (
      .clk (wr_clk),
      .rst (wr_rst),
      .d   (rd_gray_q[i]),
      .q   (rd_gray_in_wr[i])
    );
  end

  // Read side
  assign rd_pop = rd_en && !rd_empty;
  assign rd_binary_next = rd_binary_q + PTR_W'(rd_pop);
  assign rd_gray_next = rd_binary_next ^ (rd_binary_next >> 1);

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      rd_binary_q <= '0;
      rd_gray_q <= '0;
      rd_empty <= 1'b1;
    end else begin
      rd_binary_q <= rd_binary_next;
      rd_gray_q <= rd_gray_next;
      rd_empty <= (rd_gray_next == wr_gray_in_rd);
    end
  end

  // Synchronize the write pointer
  for (genvar i = 0; i < PTR_W; i++) begin : g_wr_sync
    sync_2ff u_sync (
      .clk (rd_clk),
      .rst (rd_rst),
      .d   (wr_gray_q[i]),
      .q   (wr_gray_in_rd[i])
    );
  end

  // Show the head word while not empty
  assign rd_data = storage[rd_binary_q[ADDR_W-1:0]];

endmodule
