module crossbar
  import ft_pkg::*;
(
  input  logic [NUM_PORTS-1:0]                 in_vc,
  input  logic [NUM_PORTS-1:0]                 in_err,
  input  logic [NUM_PORTS-1:0][FLIT_WIDTH-1:0] in_flit,
  // parent outputs never read the parent inputs' select bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]  select,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [NUM_PORTS-1:0]                 write,
  output logic [NUM_PORTS-1:0]                 out_valid,
  output logic [NUM_PORTS-1:0]                 out_vc,
  output logic [NUM_PORTS-1:0]                 out_err,
  output logic [NUM_PORTS-1:0][FLIT_WIDTH-1:0] out_flit
);

  assign out_valid = write;

  for (genvar o = 0; o < NUM_PORTS; o++) begin : g_output
    localparam int INPUTS = o < NUM_CHILDREN ? NUM_PORTS : NUM_CHILDREN;

    always_comb begin
      out_vc[o] = 1'b0;
      out_err[o] = 1'b0;
      out_flit[o] = '0;
      for (int i = 0; i < INPUTS; i++) begin
        out_vc[o] = out_vc[o] | (select[o][i] & in_vc[i]);
        out_err[o] = out_err[o] | (select[o][i] & in_err[i]);
        out_flit[o] = out_flit[o] | ({FLIT_WIDTH{select[o][i]}} & in_flit[i]);
      end
    end
  end

endmodule
