// Two-port 64 x 64 register file on the kit's macro, one write and one read clock.
module rf2_64x64 (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  // Each clock pin of the macro draws its energy on every edge, enabled or not, so each port's
  // clock only reaches it in cycles that use that port.
  logic macro_write_clk;
  logic macro_read_clk;

  clock_gate u_write_gate (
    .clk         (write_clk),
    .enable      (write_enable),
    .test_enable (1'b0),
    .gated_clk   (macro_write_clk)
  );

  clock_gate u_read_gate (
    .clk         (read_clk),
    .enable      (read_enable),
    .test_enable (1'b0),
    .gated_clk   (macro_read_clk)
  );

  fakeregfile_64x64 u_macro (
    .wclk      (macro_write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (macro_read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
