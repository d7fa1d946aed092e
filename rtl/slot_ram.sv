// Slot table wrapper

module slot_ram (
  input  logic        clk,
  input  logic        read_en,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_en,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  fakeregfile_128x64 u_ram (
    .rclk      (clk),
    .wclk      (clk),
    .rdata_out (read_data),
    .wen_in    (write_en),
    .ren_in    (read_en),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
