// RTT macro wrapper

module rtt_bank (
  input  logic        clk,
  input  logic        read_en,
  input  logic        write_en,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  fakeram7_256x32 u_ram (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_en),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (read_en | write_en)
  );

  // Single port: the RTT pipeline never reads and writes in one cycle
  always_ff @(posedge clk) begin
    assert (!(read_en && write_en));
  end

endmodule
