module sram_1r1w_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  logic macro_clk;

  // the macro holds its read data while ren_in is low, so the clock runs only for an access
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (read_enable | write_enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (macro_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (macro_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
