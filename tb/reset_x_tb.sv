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
  logic name``_out_up;

module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk;
  logic rst_n;
  logic axi_phase;
  logic scan_en;
  logic [31:0] scan_in;
  logic [31:0] scan_out;

  `LINK_PINS(child0)
  `LINK_PINS(child1)
  `LINK_PINS(child2)
  `LINK_PINS(child3)
  `LINK_PINS(parent0)
  `LINK_PINS(parent1)

  logic s_axi_aresetn;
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

  ft_node dut (.*);

  // link pins as vectors, port 0 to 5
  logic [5:0] in_valid;
  logic [5:0] in_vc;
  logic [5:0][127:0] in_flit;
  logic [5:0][1:0] out_credit;
  logic [5:0] out_up;
  logic [5:0][1:0] in_credit;
  logic [5:0] in_up;
  logic [5:0] out_valid;
  logic [5:0] out_err;

  assign {parent1_in_valid, parent0_in_valid, child3_in_valid, child2_in_valid, child1_in_valid,
          child0_in_valid} = in_valid;
  assign {parent1_in_vc, parent0_in_vc, child3_in_vc, child2_in_vc, child1_in_vc,
          child0_in_vc} = in_vc;
  assign {parent1_in_flit, parent0_in_flit, child3_in_flit, child2_in_flit, child1_in_flit,
          child0_in_flit} = in_flit;
  assign {parent1_in_err, parent0_in_err, child3_in_err, child2_in_err, child1_in_err,
          child0_in_err} = '0;
  assign {parent1_out_credit, parent0_out_credit, child3_out_credit, child2_out_credit,
          child1_out_credit, child0_out_credit} = out_credit;
  assign {parent1_out_up, parent0_out_up, child3_out_up, child2_out_up, child1_out_up,
          child0_out_up} = out_up;
  assign in_credit = {parent1_in_credit, parent0_in_credit, child3_in_credit, child2_in_credit,
                      child1_in_credit, child0_in_credit};
  assign in_up = {parent1_in_up, parent0_in_up, child3_in_up, child2_in_up, child1_in_up,
                  child0_in_up};
  assign out_valid = {parent1_out_valid, parent0_out_valid, child3_out_valid, child2_out_valid,
                      child1_out_valid, child0_out_valid};
  assign out_err = {parent1_out_err, parent0_out_err, child3_out_err, child2_out_err,
                    child1_out_err, child0_out_err};

  // core clock, and the fabric's AXI4-Lite clock divided from it
  logic axi_clk;

  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #0.5;
      axi_clk = !axi_clk;
      clk = 1'b1;
      #0.5;
      clk = 1'b0;
    end
  end

  always @(posedge clk) axi_phase <= axi_clk;

  // control outputs
  int core_cycles;
  int reset_cycles;
  int axi_reset_cycles;
  bit checking;
  int unknown_cycles;

  int delivered;

  always @(posedge clk) begin
    core_cycles++;
    for (int p = 0; p < 6; p++) if (out_valid[p] === 1'b1) delivered++;
    reset_cycles = (rst_n === 1'b0) ? reset_cycles + 1 : 0;
    if (checking) begin
      if ($isunknown({in_credit, in_up, out_valid, out_err})) begin
        unknown_cycles++;
        $error("cycle %0d: unknown link output: in_credit %b, in_up %b, out_valid %b, out_err %b",
               core_cycles, in_credit, in_up, out_valid, out_err);
      end
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready,
                      s_axi_rvalid, s_axi_rresp})) begin
        unknown_cycles++;
        $error("cycle %0d: unknown AXI4-Lite output: awready %b, wready %b, bvalid %b, bresp %b, arready %b, rvalid %b, rresp %b",
               core_cycles, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
               s_axi_arready, s_axi_rvalid, s_axi_rresp);
      end
    end
  end

  always @(posedge axi_clk) begin
    axi_reset_cycles = (s_axi_aresetn === 1'b0) ? axi_reset_cycles + 1 : 0;
  end

  // AXI4-Lite master on the bench's own clock
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data);
    @(posedge axi_clk);
    s_axi_awaddr <= addr;
    s_axi_wdata <= data;
    s_axi_wstrb <= 4'hf;
    s_axi_awvalid <= 1'b1;
    s_axi_wvalid <= 1'b1;
    do @(posedge axi_clk); while (s_axi_awready !== 1'b1);
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    do @(posedge axi_clk); while (s_axi_bvalid !== 1'b1);
  endtask

  task automatic axi_read(input logic [11:0] addr);
    @(posedge axi_clk);
    s_axi_araddr <= addr;
    s_axi_arvalid <= 1'b1;
    do @(posedge axi_clk); while (s_axi_arready !== 1'b1);
    s_axi_arvalid <= 1'b0;
    do @(posedge axi_clk); while (s_axi_rvalid !== 1'b1);
  endtask

  // one flit on a port once the node has returned a credit for channel 0
  task automatic send_flit(input int port, input logic [127:0] flit);
    int waited;
    waited = 0;
    while (in_credit[port][0] !== 1'b1 && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    @(posedge clk);
    in_valid[port] <= 1'b1;
    in_vc[port] <= 1'b0;
    in_flit[port] <= flit;
    @(posedge clk);
    in_valid[port] <= 1'b0;
  endtask

  // partners return eight credits a channel once the link is up
  int returned [6];

  always @(posedge clk) begin
    for (int p = 0; p < 6; p++) begin
      if (in_up[p] !== 1'b1 || !out_up[p]) begin
        returned[p] = 0;
        out_credit[p] <= 2'b00;
      end else if (returned[p] < 8) begin
        returned[p]++;
        out_credit[p] <= 2'b11;
      end else begin
        out_credit[p] <= 2'b00;
      end
    end
  end

  initial begin
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    in_valid = '0;
    in_vc = '0;
    in_flit = '0;
    out_up = '0;
    out_credit = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b1;
    checking = 1'b0;
    core_cycles = 0;
    reset_cycles = 0;
    axi_reset_cycles = 0;
    unknown_cycles = 0;
    delivered = 0;

    // both resets; the AXI4-Lite side has acted after three of its edges
    wait (reset_cycles >= 4 && axi_reset_cycles >= 3);
    @(posedge clk);
    checking = 1'b1;
    repeat (20) @(posedge clk);
    @(posedge axi_clk);
    rst_n <= 1'b1;
    s_axi_aresetn <= 1'b1;

    // enable, then a packet down and one up
    axi_write(12'h004, 32'h0000_003f);
    out_up <= '1;
    send_flit(0, {120'h0, 8'h01} | (128'd1 << 8));
    send_flit(1, {120'h0, 8'h40} | (128'd1 << 8));
    send_flit(4, {120'h0, 8'h02} | (128'd1 << 8));
    repeat (30) @(posedge clk);
    axi_read(12'h008);
    axi_read(12'h100);

    // each reset alone
    @(posedge axi_clk);
    s_axi_aresetn <= 1'b0;
    repeat (6) @(posedge axi_clk);
    s_axi_aresetn <= 1'b1;
    axi_read(12'h000);
    @(posedge axi_clk);
    rst_n <= 1'b0;
    repeat (10) @(posedge axi_clk);
    rst_n <= 1'b1;
    axi_write(12'h004, 32'h0000_0003);
    send_flit(1, {120'h0, 8'h00} | (128'd1 << 8));
    repeat (30) @(posedge clk);

    if (delivered != 4) $error("%0d flits delivered, expected 4", delivered);
    if (unknown_cycles == 0 && delivered == 4) $display("XCHECK PASS");
    else $display("XCHECK FAIL: %0d cycles with unknown outputs", unknown_cycles);
    $finish;
  end

  initial begin
    #20us;
    $error("no end after 20 us");
    $finish;
  end

endmodule
