`define LINK_PINS(name) \
  logic name``_in_valid; \
  logic name``_in_vc; \
  logic [127:0] name``_in_flit; \
  logic name``_in_err; \
  logic [1:0] name``_in_credit; \
  logic name``_in_up; \
  logic name``_out_valid; \
  logic name``_out_vc; \
  logic [127:0] name``_out_flit; \
  logic name``_out_err; \
  logic [1:0] name``_out_credit; \
  logic name``_out_up; \
  assign name``_in_valid = 1'b0; \
  assign name``_in_vc = 1'b0; \
  assign name``_in_flit = '0; \
  assign name``_in_err = 1'b0; \
  assign name``_out_credit = '0; \
  assign name``_out_up = 1'b0;

module gating_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 16;
  localparam int FUNCTIONAL_CYCLES = 20;
  localparam int AXI_STOP_CYCLES = 4;
  localparam int SHIFT_CYCLES = 50;
  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam int MISSES_SHOWN = 10;

  logic clk;
  logic rst_n = 1'b0;
  logic axi_phase = 1'b0;
  logic scan_en = 1'b0;
  logic [31:0] scan_in;
  logic [31:0] scan_out;

  // links quiet and down
  `LINK_PINS(child0)
  `LINK_PINS(child1)
  `LINK_PINS(child2)
  `LINK_PINS(child3)
  `LINK_PINS(parent0)
  `LINK_PINS(parent1)

  `undef LINK_PINS

  // configuration port idle
  logic s_axi_aresetn = 1'b0;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  assign s_axi_awvalid = 1'b0;
  assign s_axi_awaddr = '0;
  assign s_axi_wvalid = 1'b0;
  assign s_axi_wdata = '0;
  assign s_axi_wstrb = '0;
  assign s_axi_bready = 1'b0;
  assign s_axi_arvalid = 1'b0;
  assign s_axi_araddr = '0;
  assign s_axi_rready = 1'b0;
  assign scan_in = '0;

  ft_node dut (.*);

  // core clock, and the fabric's AXI4-Lite clock
  real period_ns;
  real cycle_ns;
  bit axi_edge;
  bit axi_running = 1'b1;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    cycle_ns = period_ns;
    clk = 1'b0;
    axi_edge = 1'b0;
    forever begin
      #(cycle_ns / 2.0);
      if (axi_running) axi_edge = !axi_edge;
      clk = 1'b1;
      #(cycle_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) axi_phase <= axi_edge && axi_running;

  // The run changes its pins at falling edges of clk. A non-blocking write in
  // an initial block acts as a blocking one in the simulator and would race
  // the rising edge.
  int misses;

  initial begin
    // power-up reset, both released before an AXI4-Lite edge
    repeat (RESET_CYCLES) @(negedge clk);
    while (axi_edge) @(negedge clk);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    repeat (FUNCTIONAL_CYCLES) @(negedge clk);

    // The AXI4-Lite clock stops before the shift, so that axi_tick is low
    // and the AXI4-Lite gate, like every other gate here, passes the clock on
    // its test enable alone.
    axi_running = 1'b0;
    repeat (AXI_STOP_CYCLES) @(negedge clk);

    // shift at its own period
    scan_en = 1'b1;
    cycle_ns = SHIFT_PERIOD_NS;
    repeat (SHIFT_CYCLES) @(negedge clk);
    scan_en = 1'b0;
    cycle_ns = period_ns;
    axi_running = 1'b1;
    repeat (FUNCTIONAL_CYCLES) @(negedge clk);
    #(cycle_ns / 4.0);

    // every checked clock must have passed exactly the shift cycles, on its test enable alone
    gating_check_pkg::report({$sformatf("%m"), ".dut"});
    misses = 0;
    foreach (gating_check_pkg::records[r]) begin
      gating_check_pkg::clock_record record;
      record = gating_check_pkg::records[r];
      if (record.shift_cycles != longint'(SHIFT_CYCLES) || record.shift_enabled_cycles != 0) begin
        misses++;
        if (misses <= MISSES_SHOWN)
          $display("SHIFT FAIL %s: %0d shift cycles of %0d, %0d of them with the enable high", record.name,
                   record.shift_cycles, SHIFT_CYCLES, record.shift_enabled_cycles);
      end
    end

    if (gating_check_pkg::records.size() == 0 || misses > 0 || gating_check_pkg::failures > 0) begin
      $display("SHIFT FAIL: %0d clocks checked, %0d without %0d shift cycles on the test enable alone, %0d check failures",
               gating_check_pkg::records.size(), misses, SHIFT_CYCLES, gating_check_pkg::failures);
      $fatal(1, "shift run failed");
    end
    $display("SHIFT PASS");
    $finish;
  end

endmodule
