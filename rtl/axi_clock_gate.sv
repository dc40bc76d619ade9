module axi_clock_gate (
  input  logic clk,
  input  logic axi_phase,
  input  logic scan_en,
  output logic axi_tick,
  output logic axi_clk
);

  // no reset, so the AXI4-Lite clock runs through both resets
  always_ff @(posedge clk) begin
    axi_tick <= axi_phase;
  end

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (axi_tick),
    .test_enable (scan_en),
    .gated_clk   (axi_clk)
  );

endmodule
