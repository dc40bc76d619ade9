module route_unit (
  input  logic [7:0] dest,
  input  logic [1:0] level,
  // prefix bits 1:0 name a leaf and are never compared, because the level is at least 1
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0] prefix,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic       in_subtree,
  output logic [1:0] child
);

  logic match_die;
  logic match_middle;
  logic match_low;

  assign match_die = dest[7:6] == prefix[7:6];
  assign match_middle = dest[5:4] == prefix[5:4];
  assign match_low = dest[3:2] == prefix[3:2];

  // level 3 compares bits 7:6, level 2 bits 7:4, level 1 bits 7:2
  assign in_subtree = match_die & (match_middle | (level == 2'd3)) & (match_low | level[1]);

  always_comb begin
    case (level)
      2'd2:    child = dest[3:2];
      2'd3:    child = dest[5:4];
      default: child = dest[1:0];
    endcase
  end

endmodule
