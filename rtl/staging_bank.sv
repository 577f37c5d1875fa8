// One staging bank, a 128x64 register file written on core_clk and read on fabric_clk.
module staging_bank (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  // Whole words are written, so every mask bit is set.
  fakeregfile_128x64 u_regfile (
    .wclk     (write_clk),
    .wen_in   (write_enable),
    .waddr_in (write_address),
    .wdata_in (write_data),
    .wmask_in ({64{1'b1}}),
    .rclk     (read_clk),
    .ren_in   (read_enable),
    .raddr_in (read_address),
    .rdata_out(read_data)
  );

endmodule
