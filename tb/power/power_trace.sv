module power_trace;

  string file;

  initial begin
    if ($value$plusargs("power_trace=%s", file)) begin
      $dumpfile(file);
      $dumpvars(0, ft_node_tb.dut);
    end
  end

endmodule

// the testbench is locked, so the dump comes in by bind
bind ft_node_tb power_trace u_power_trace();
