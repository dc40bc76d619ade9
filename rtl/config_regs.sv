module config_regs
  import ft_pkg::*;
(
  input  logic                                                 clk,
  input  logic                                                 rst_n,
  input  logic                                                 axi_tick,
  output logic                                                 core_in_reset,
  input  logic                                                 req_valid,
  input  logic                                                 req_write,
  // byte address, the two low bits are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [AXI_ADDR_WIDTH-1:0]                            req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [AXI_DATA_WIDTH-1:0]                            req_wdata,
  input  logic [3:0]                                           req_wstrb,
  output logic                                                 rsp_err,
  output logic [AXI_DATA_WIDTH-1:0]                            rsp_rdata,
  output logic [1:0]                                           level,
  output logic [7:0]                                           prefix,
  output logic [NUM_PORTS-1:0]                                 port_enable,
  output logic [NUM_PORTS-1:0][NUM_VCS-1:0][CREDIT_WIDTH-1:0]  credit_limit,
  input  logic [NUM_PORTS-1:0]                                 protocol_error,
  input  logic [NUM_PORTS-1:0]                                 misroute,
  input  logic [NUM_PORTS-1:0]                                 drop,
  input  logic [NUM_PORTS-1:0]                                 own_up,
  input  logic [NUM_PORTS-1:0]                                 partner_up,
  input  logic [NUM_PORTS-1:0]                                 link_up,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0][COUNTER_WIDTH-1:0] flit_count,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0][COUNTER_WIDTH-1:0] stall_count,
  output logic [NUM_PORTS-1:0][NUM_VCS-1:0]                    flit_count_clear,
  output logic [NUM_PORTS-1:0][NUM_VCS-1:0]                    stall_count_clear
);

  // register map, byte addresses
  localparam logic [AXI_ADDR_WIDTH-1:0] CTRL_ADDR = 12'h000;
  localparam logic [AXI_ADDR_WIDTH-1:0] ENABLE_ADDR = 12'h004;
  localparam logic [AXI_ADDR_WIDTH-1:0] STATUS_ADDR = 12'h008;
  localparam logic [AXI_ADDR_WIDTH-1:0] ERROR_ADDR = 12'h00C;
  localparam logic [AXI_ADDR_WIDTH-1:0] MISROUTE_COUNT_ADDR = 12'h010;
  localparam logic [AXI_ADDR_WIDTH-1:0] DROP_COUNT_ADDR = 12'h014;
  localparam logic [AXI_ADDR_WIDTH-1:0] CREDIT_LIMIT_ADDR = 12'h040;
  localparam logic [AXI_ADDR_WIDTH-1:0] FLIT_COUNT_ADDR = 12'h100;
  localparam logic [AXI_ADDR_WIDTH-1:0] STALL_COUNT_ADDR = 12'h180;

  localparam logic [CREDIT_WIDTH-1:0] CREDIT_LIMIT_MAX = CREDIT_WIDTH'(BUFFER_DEPTH);

  logic [AXI_ADDR_WIDTH-1:0]          word_addr;
  logic                               act;
  logic                               accept_write;

  logic [NUM_PORTS-1:0]               error_bits;
  logic [COUNTER_WIDTH-1:0]           misroute_count;
  logic [COUNTER_WIDTH-1:0]           drop_count;
  logic [2:0]                         misroute_events;
  logic [2:0]                         drop_events;

  logic                               hit_ctrl;
  logic                               hit_enable;
  logic                               hit_status;
  logic                               hit_error;
  logic                               hit_misroute_count;
  logic                               hit_drop_count;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]  hit_credit_limit;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]  hit_flit_count;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]  hit_stall_count;
  logic                               mapped;
  logic [CREDIT_WIDTH-1:0]            new_limit;
  logic                               value_error;
  logic                               write_error;
  logic [AXI_DATA_WIDTH-1:0]          read_value;
  logic [AXI_DATA_WIDTH-1:0]          read_data;

  assign word_addr = {req_addr[AXI_ADDR_WIDTH-1:2], 2'b00};

  // exactly one core cycle per request, the one that ends on an axi_clk edge
  assign act = axi_tick && req_valid;

  // address decode
  always_comb begin
    hit_ctrl = (word_addr == CTRL_ADDR);
    hit_enable = (word_addr == ENABLE_ADDR);
    hit_status = (word_addr == STATUS_ADDR);
    hit_error = (word_addr == ERROR_ADDR);
    hit_misroute_count = (word_addr == MISROUTE_COUNT_ADDR);
    hit_drop_count = (word_addr == DROP_COUNT_ADDR);
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int vc = 0; vc < NUM_VCS; vc++) begin
        hit_credit_limit[port][vc] = (word_addr == CREDIT_LIMIT_ADDR + AXI_ADDR_WIDTH'(8 * port + 4 * vc));
        hit_flit_count[port][vc] = (word_addr == FLIT_COUNT_ADDR + AXI_ADDR_WIDTH'(8 * port + 4 * vc));
        hit_stall_count[port][vc] = (word_addr == STALL_COUNT_ADDR + AXI_ADDR_WIDTH'(8 * port + 4 * vc));
      end
    end
  end

  assign mapped = hit_ctrl || hit_enable || hit_status || hit_error || hit_misroute_count || hit_drop_count
               || (|hit_credit_limit) || (|hit_flit_count) || (|hit_stall_count);

  // write checks
  assign new_limit = req_wdata[CREDIT_WIDTH-1:0];
  assign value_error = (hit_ctrl && req_wdata[1:0] == 2'd0)
                    || ((|hit_credit_limit) && (new_limit == '0 || new_limit > CREDIT_LIMIT_MAX));
  assign write_error = !mapped || hit_status || req_wstrb != 4'hF || value_error;
  assign accept_write = act && req_write && !write_error;

  // read mux
  always_comb begin
    read_value = '0;
    read_value[1:0] |= level & {2{hit_ctrl}};
    read_value[15:8] |= prefix & {8{hit_ctrl}};
    read_value[NUM_PORTS-1:0] |= port_enable & {NUM_PORTS{hit_enable}};
    read_value[NUM_PORTS-1:0] |= own_up & {NUM_PORTS{hit_status}};
    read_value[8 +: NUM_PORTS] |= partner_up & {NUM_PORTS{hit_status}};
    read_value[16 +: NUM_PORTS] |= link_up & {NUM_PORTS{hit_status}};
    read_value[NUM_PORTS-1:0] |= error_bits & {NUM_PORTS{hit_error}};
    read_value |= misroute_count & {COUNTER_WIDTH{hit_misroute_count}};
    read_value |= drop_count & {COUNTER_WIDTH{hit_drop_count}};
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int vc = 0; vc < NUM_VCS; vc++) begin
        read_value[CREDIT_WIDTH-1:0] |= credit_limit[port][vc] & {CREDIT_WIDTH{hit_credit_limit[port][vc]}};
        read_value |= flit_count[port][vc] & {COUNTER_WIDTH{hit_flit_count[port][vc]}};
        read_value |= stall_count[port][vc] & {COUNTER_WIDTH{hit_stall_count[port][vc]}};
      end
    end
  end

  // the counters lie across the die, so the read mux is registered in the first core cycle of the
  // request and only the response register is loaded at act
  always_ff @(posedge clk) begin
    read_data <= read_value;
  end

  // response, SLVERR while in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_err <= 1'b1;
      rsp_rdata <= '0;
    end else if (act) begin
      rsp_err <= req_write ? write_error : !mapped;
      rsp_rdata <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    core_in_reset <= !rst_n;
  end

  // control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level <= 2'd1;
      prefix <= '0;
      port_enable <= '0;
      error_bits <= '0;
    end else begin
      if (accept_write && hit_ctrl) begin
        level <= req_wdata[1:0];
        prefix <= req_wdata[15:8];
      end

      // a protocol error wins over a write in the same cycle
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (protocol_error[port]) begin
          port_enable[port] <= 1'b0;
        end else if (accept_write && hit_enable) begin
          port_enable[port] <= req_wdata[port];
        end

        if (protocol_error[port]) begin
          error_bits[port] <= 1'b1;
        end else if (accept_write && hit_error && req_wdata[port]) begin
          error_bits[port] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int vc = 0; vc < NUM_VCS; vc++) begin
        if (!rst_n) begin
          credit_limit[port][vc] <= CREDIT_LIMIT_MAX;
        end else if (accept_write && hit_credit_limit[port][vc]) begin
          credit_limit[port][vc] <= new_limit;
        end
      end
    end
  end

  // misroute and drop counters
  always_comb begin
    misroute_events = '0;
    drop_events = '0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      misroute_events += 3'(misroute[port]);
      drop_events += 3'(drop[port]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (accept_write && hit_misroute_count)) begin
      misroute_count <= '0;
    end else begin
      misroute_count <= misroute_count + COUNTER_WIDTH'(misroute_events);
    end

    if (!rst_n || (accept_write && hit_drop_count)) begin
      drop_count <= '0;
    end else begin
      drop_count <= drop_count + COUNTER_WIDTH'(drop_events);
    end
  end

  // counter clears to the output units
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_count_clear <= '0;
      stall_count_clear <= '0;
    end else begin
      flit_count_clear <= hit_flit_count & {NUM_PORTS * NUM_VCS{accept_write}};
      stall_count_clear <= hit_stall_count & {NUM_PORTS * NUM_VCS{accept_write}};
    end
  end

endmodule
