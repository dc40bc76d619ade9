module input_unit
  import ft_pkg::*;
#(
  parameter bit IS_PARENT = 1'b0
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // link pins
  input  logic                                 in_valid,
  input  logic                                 in_vc,
  input  logic [FLIT_WIDTH-1:0]                in_flit,
  input  logic                                 in_err,
  output logic [NUM_VCS-1:0]                   in_credit,
  output logic                                 in_up,
  input  logic                                 out_up,

  // configuration and status
  input  logic                                 enable,
  input  logic [1:0]                           level,
  input  logic [7:0]                           prefix,
  input  logic [NUM_VCS-1:0][CREDIT_WIDTH-1:0] credit_limit,
  output logic                                 error,
  output logic                                 misroute,
  output logic                                 own_up,
  output logic                                 partner_up,
  output logic                                 link_up,

  // allocator
  output logic [NUM_VCS-1:0]                   req_valid,
  output logic [NUM_VCS-1:0]                   req_head,
  output logic [NUM_VCS-1:0]                   req_tail,
  output logic [NUM_VCS-1:0]                   req_up,
  output logic [NUM_VCS-1:0][1:0]              req_child,
  input  logic                                 sel_vc,
  input  logic                                 grant,

  // crossbar input register
  output logic                                 xbar_vc,
  output logic                                 xbar_err,
  output logic [FLIT_WIDTH-1:0]                xbar_flit
);

  localparam int POINTER_WIDTH = $clog2(BUFFER_DEPTH) + 1;
  localparam int ADDRESS_WIDTH = $clog2(NUM_VCS * BUFFER_DEPTH);
  localparam int HALF_WIDTH = FLIT_WIDTH / 2;

  // port register
  logic                    port_valid;
  logic                    port_vc;
  logic                    port_err;
  logic [FLIT_WIDTH-1:0]   port_flit;
  logic [LENGTH_WIDTH-1:0] port_length;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_vc <= in_vc;
    port_err <= in_err;
    port_flit <= in_flit;
  end

  assign port_length = port_flit[LENGTH_LSB +: LENGTH_WIDTH];

  // link state
  //
  // Once down, the up pin stays low for two cycles at least. A one-cycle dip
  // would end the link at one side only, and would keep violated set.
  logic own_up_sent;
  logic port_link_up;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_up <= 1'b0;
      own_up_sent <= 1'b0;
      partner_up <= 1'b0;
    end else begin
      own_up <= enable & (own_up | ~own_up_sent);
      own_up_sent <= own_up;
      partner_up <= out_up;
    end
  end

  assign in_up = own_up;
  assign link_up = own_up & partner_up;

  // the flit in the port register was sent against the up pins of the cycle before
  assign port_link_up = own_up_sent & partner_up;

  // per channel counts
  logic [NUM_VCS-1:0][CREDIT_WIDTH-1:0] held;
  logic [NUM_VCS-1:0][CREDIT_WIDTH-1:0] given;
  logic [NUM_VCS-1:0][CREDIT_WIDTH-1:0] occupancy;
  logic [NUM_VCS-1:0][LENGTH_WIDTH-1:0] remaining;
  logic [NUM_VCS-1:0]                   cut;

  // acceptance and protocol check
  logic [NUM_VCS-1:0] credit_held;
  logic               accept;
  logic               violation;

  always_comb begin
    for (int vc = 0; vc < NUM_VCS; vc++) begin
      credit_held[vc] = held[vc] != '0;
    end
  end

  // after a violation framing is lost, so every flit is dropped until the link is down
  logic violated;

  assign accept = port_valid & port_link_up & ~violated & credit_held[port_vc];
  assign violation = port_valid & port_link_up & ~violated & ~credit_held[port_vc];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= 1'b0;
      violated <= 1'b0;
    end else begin
      error <= violation;
      violated <= (violated | violation) & (own_up | own_up_sent);
    end
  end

  // write port, incoming flits before completion
  logic [NUM_VCS-1:0]      completion_ready;
  logic                    write_valid;
  logic                    write_vc;
  logic [NUM_VCS-1:0]      write_channel;
  logic                    write_head;
  logic                    write_last;
  logic                    write_err;
  logic [FLIT_WIDTH-1:0]   write_flit;

  // a completion waits while its channel holds 64 flits, since the packet can be longer than the credits the partner held
  always_comb begin
    for (int vc = 0; vc < NUM_VCS; vc++) begin
      completion_ready[vc] = cut[vc] & (occupancy[vc] < CREDIT_WIDTH'(BUFFER_DEPTH));
    end
  end

  // An accepted flit takes the write port first, so while a completion waits
  // the other channel returns no credit either. The partner then runs out of
  // credits and the completion gets the port within its credit limit.
  logic completion_pending;

  assign completion_pending = |completion_ready;
  assign write_valid = accept | completion_pending;
  assign write_vc = accept ? port_vc : ~completion_ready[0];

  always_comb begin
    for (int vc = 0; vc < NUM_VCS; vc++) begin
      write_channel[vc] = write_valid & (write_vc == 1'(vc));
    end
  end

  // a completion flit is never a head, because remaining is above 0 while cut
  assign write_head = remaining[write_vc] == '0;
  assign write_last = write_head ? (port_length == LENGTH_WIDTH'(1)) : (remaining[write_vc] == LENGTH_WIDTH'(1));
  assign write_err = write_last & (port_err | ~accept);
  assign write_flit = port_flit & {FLIT_WIDTH{accept}};

  // write side framing
  logic [NUM_VCS-1:0][LENGTH_WIDTH-1:0] remaining_next;

  always_comb begin
    for (int vc = 0; vc < NUM_VCS; vc++) begin
      remaining_next[vc] = remaining[vc];
      if (write_channel[vc]) begin
        remaining_next[vc] = write_head ? port_length - LENGTH_WIDTH'(1) : remaining[vc] - LENGTH_WIDTH'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
      cut <= '0;
    end else begin
      remaining <= remaining_next;
      for (int vc = 0; vc < NUM_VCS; vc++) begin
        cut[vc] <= (cut[vc] | ~link_up) & (remaining_next[vc] != '0);
      end
    end
  end

  // sram queues
  logic [NUM_VCS-1:0][POINTER_WIDTH-1:0] sram_write_pointer;
  logic [NUM_VCS-1:0][POINTER_WIDTH-1:0] sram_read_pointer;
  logic [NUM_VCS-1:0]                    sram_empty;
  logic                                  read_pending;
  logic                                  read_pending_vc;
  logic [NUM_VCS-1:0]                    read_return;
  logic [NUM_VCS-1:0][1:0]               stage_count;
  logic [NUM_VCS-1:0]                    bypass_ready;
  logic [NUM_VCS-1:0]                    bypass;
  logic [NUM_VCS-1:0]                    sram_write;
  logic                                  write_enable;
  logic [ADDRESS_WIDTH-1:0]              write_address;

  always_comb begin
    for (int vc = 0; vc < NUM_VCS; vc++) begin
      read_return[vc] = read_pending & (read_pending_vc == 1'(vc));
      sram_empty[vc] = sram_write_pointer[vc] == sram_read_pointer[vc];
      bypass_ready[vc] = sram_empty[vc] & ~read_return[vc] & (stage_count[vc] != 2'd3);
      bypass[vc] = write_channel[vc] & bypass_ready[vc];
      sram_write[vc] = write_channel[vc] & ~bypass_ready[vc];
    end
  end

  assign write_enable = |sram_write;
  assign write_address = {write_vc, sram_write_pointer[write_vc][POINTER_WIDTH-2:0]};

  // read issue, alternating when both channels can read
  logic [NUM_VCS-1:0]       can_read;
  logic                     read_enable;
  logic                     read_vc;
  logic                     read_turn;
  logic [ADDRESS_WIDTH-1:0] read_address;
  logic                     read_pending_err;
  logic [FLIT_WIDTH-1:0]    read_data;

  always_comb begin
    for (int vc = 0; vc < NUM_VCS; vc++) begin
      can_read[vc] = ~sram_empty[vc] & (stage_count[vc] != 2'd3) & ~(stage_count[vc] == 2'd2 & read_return[vc]);
    end
  end

  assign read_enable = |can_read;
  assign read_vc = can_read[1] & (~can_read[0] | read_turn);
  assign read_address = {read_vc, sram_read_pointer[read_vc][POINTER_WIDTH-2:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_write_pointer <= '0;
      sram_read_pointer <= '0;
      read_turn <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      for (int vc = 0; vc < NUM_VCS; vc++) begin
        if (sram_write[vc]) begin
          sram_write_pointer[vc] <= sram_write_pointer[vc] + POINTER_WIDTH'(1);
        end
        if (read_enable & (read_vc == 1'(vc))) begin
          sram_read_pointer[vc] <= sram_read_pointer[vc] + POINTER_WIDTH'(1);
        end
      end
      if (read_enable) begin
        read_turn <= ~read_vc;
      end
      read_pending <= read_enable;
    end
  end

  // err marks beside the sram, clocked only for a write
  logic [NUM_VCS*BUFFER_DEPTH-1:0] err_mark;
  logic                            err_clk;

  clock_gate u_err_clock_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (err_clk)
  );

  always_ff @(posedge err_clk) begin
    err_mark[write_address] <= write_err;
  end

  always_ff @(posedge clk) begin
    read_pending_vc <= read_vc;
    read_pending_err <= err_mark[read_address];
  end

  sram_1r1w_128x64 u_sram_low (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[HALF_WIDTH-1:0]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_flit[HALF_WIDTH-1:0])
  );

  sram_1r1w_128x64 u_sram_high (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[FLIT_WIDTH-1:HALF_WIDTH]),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_flit[FLIT_WIDTH-1:HALF_WIDTH])
  );

  // staging input from read data or bypass
  // the read data arrives about a quarter cycle late, so only the route compare and the staging write mux follow it
  logic [NUM_VCS-1:0]                   stage_in_valid;
  logic [NUM_VCS-1:0][FLIT_WIDTH-1:0]   stage_in_flit;
  logic [NUM_VCS-1:0]                   stage_in_err;
  logic [NUM_VCS-1:0]                   stage_in_head;
  logic [NUM_VCS-1:0]                   stage_in_tail;
  logic [NUM_VCS-1:0]                   stage_in_outside;
  logic [NUM_VCS-1:0][1:0]              stage_in_child;
  logic [NUM_VCS-1:0][LENGTH_WIDTH-1:0] stage_in_length;
  logic [NUM_VCS-1:0]                   route_in_subtree;
  logic [NUM_VCS-1:0][1:0]              route_child;
  logic [NUM_VCS-1:0][LENGTH_WIDTH-1:0] read_remaining;
  logic [NUM_VCS-1:0]                   packet_outside;
  logic [NUM_VCS-1:0][1:0]              packet_child;

  always_comb begin
    for (int vc = 0; vc < NUM_VCS; vc++) begin
      stage_in_valid[vc] = read_return[vc] | bypass[vc];
      stage_in_flit[vc] = read_return[vc] ? read_data : write_flit;
      stage_in_err[vc] = read_return[vc] ? read_pending_err : write_err;
    end
  end

  for (genvar vc = 0; vc < NUM_VCS; vc++) begin : g_route
    route_unit u_route (
      .dest       (stage_in_flit[vc][DEST_LSB +: DEST_WIDTH]),
      .level      (level),
      .prefix     (prefix),
      .in_subtree (route_in_subtree[vc]),
      .child      (route_child[vc])
    );
  end

  // read side framing, route kept for the whole packet
  always_comb begin
    for (int vc = 0; vc < NUM_VCS; vc++) begin
      stage_in_length[vc] = stage_in_flit[vc][LENGTH_LSB +: LENGTH_WIDTH];
      stage_in_head[vc] = read_remaining[vc] == '0;
      stage_in_tail[vc] = stage_in_head[vc] ? (stage_in_length[vc] == LENGTH_WIDTH'(1)) : (read_remaining[vc] == LENGTH_WIDTH'(1));
      stage_in_outside[vc] = stage_in_head[vc] ? ~route_in_subtree[vc] : packet_outside[vc];
      stage_in_child[vc] = stage_in_head[vc] ? route_child[vc] : packet_child[vc];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_remaining <= '0;
    end else begin
      for (int vc = 0; vc < NUM_VCS; vc++) begin
        if (stage_in_valid[vc]) begin
          read_remaining[vc] <= stage_in_head[vc] ? stage_in_length[vc] - LENGTH_WIDTH'(1) : read_remaining[vc] - LENGTH_WIDTH'(1);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int vc = 0; vc < NUM_VCS; vc++) begin
      if (stage_in_valid[vc] & stage_in_head[vc]) begin
        packet_outside[vc] <= ~route_in_subtree[vc];
        packet_child[vc] <= route_child[vc];
      end
    end
  end

  // staging queues with one-hot pointers
  logic [NUM_VCS-1:0][STAGING_DEPTH-1:0][FLIT_WIDTH-1:0] stage_flit;
  logic [NUM_VCS-1:0][STAGING_DEPTH-1:0]                 stage_err;
  logic [NUM_VCS-1:0][STAGING_DEPTH-1:0]                 stage_head;
  logic [NUM_VCS-1:0][STAGING_DEPTH-1:0]                 stage_tail;
  logic [NUM_VCS-1:0][STAGING_DEPTH-1:0]                 stage_outside;
  logic [NUM_VCS-1:0][STAGING_DEPTH-1:0][1:0]            stage_child;
  logic [NUM_VCS-1:0][STAGING_DEPTH-1:0]                 stage_write_select;
  logic [NUM_VCS-1:0][STAGING_DEPTH-1:0]                 stage_read_select;
  logic [NUM_VCS-1:0][STAGING_DEPTH-1:0]                 stage_next_select;

  always_comb begin
    for (int vc = 0; vc < NUM_VCS; vc++) begin
      stage_next_select[vc] = {stage_read_select[vc][STAGING_DEPTH-2:0], stage_read_select[vc][STAGING_DEPTH-1]};
    end
  end

  // each entry is clocked only when it is written
  for (genvar vc = 0; vc < NUM_VCS; vc++) begin : g_stage
    for (genvar entry = 0; entry < STAGING_DEPTH; entry++) begin : g_entry
      logic                  entry_clk;
      logic [FLIT_WIDTH-1:0] stored_flit;
      logic                  stored_err;
      logic                  stored_head;
      logic                  stored_tail;
      logic                  stored_outside;
      logic [1:0]            stored_child;

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (stage_in_valid[vc] & stage_write_select[vc][entry]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored_flit <= stage_in_flit[vc];
        stored_err <= stage_in_err[vc];
        stored_head <= stage_in_head[vc];
        stored_tail <= stage_in_tail[vc];
        stored_outside <= stage_in_outside[vc];
        stored_child <= stage_in_child[vc];
      end

      assign stage_flit[vc][entry] = stored_flit;
      assign stage_err[vc][entry] = stored_err;
      assign stage_head[vc][entry] = stored_head;
      assign stage_tail[vc][entry] = stored_tail;
      assign stage_outside[vc][entry] = stored_outside;
      assign stage_child[vc][entry] = stored_child;
    end
  end

  // flits leave by grant or by drop
  logic [NUM_VCS-1:0] front_drop;
  logic [NUM_VCS-1:0] drop_head;
  logic [NUM_VCS-1:0] drop_pop;
  logic [NUM_VCS-1:0] leave;
  logic               drop_turn;

  // two misrouted heads in one cycle would count once, so they take turns
  always_comb begin
    for (int vc = 0; vc < NUM_VCS; vc++) begin
      drop_head[vc] = front_drop[vc] & req_head[vc];
    end
    drop_pop[0] = front_drop[0] & ~(&drop_head & drop_turn);
    drop_pop[1] = front_drop[1] & ~(&drop_head & ~drop_turn);
    for (int vc = 0; vc < NUM_VCS; vc++) begin
      leave[vc] = drop_pop[vc] | (grant & (sel_vc == 1'(vc)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_turn <= 1'b0;
      misroute <= 1'b0;
    end else begin
      if (&drop_head) begin
        drop_turn <= ~drop_turn;
      end
      misroute <= |(drop_pop & req_head);
    end
  end

  // the allocator reads only flops, so the entry behind the head is loaded into them as the head leaves
  logic [NUM_VCS-1:0]      successor_valid;
  logic [NUM_VCS-1:0]      successor_head;
  logic [NUM_VCS-1:0]      successor_tail;
  logic [NUM_VCS-1:0]      successor_outside;
  logic [NUM_VCS-1:0][1:0] successor_child;
  logic [NUM_VCS-1:0]      front_load;

  always_comb begin
    for (int vc = 0; vc < NUM_VCS; vc++) begin
      successor_valid[vc] = stage_in_valid[vc];
      successor_head[vc] = stage_in_head[vc];
      successor_tail[vc] = stage_in_tail[vc];
      successor_outside[vc] = stage_in_outside[vc];
      successor_child[vc] = stage_in_child[vc];
      if (stage_count[vc][1]) begin
        successor_valid[vc] = 1'b1;
        successor_head[vc] = |(stage_head[vc] & stage_next_select[vc]);
        successor_tail[vc] = |(stage_tail[vc] & stage_next_select[vc]);
        successor_outside[vc] = |(stage_outside[vc] & stage_next_select[vc]);
        successor_child[vc] = '0;
        for (int entry = 0; entry < STAGING_DEPTH; entry++) begin
          successor_child[vc] |= stage_child[vc][entry] & {2{stage_next_select[vc][entry]}};
        end
      end
      front_load[vc] = leave[vc] | (stage_count[vc] == 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_write_select <= {NUM_VCS{STAGING_DEPTH'(1)}};
      stage_read_select <= {NUM_VCS{STAGING_DEPTH'(1)}};
      stage_count <= '0;
      req_valid <= '0;
      req_head <= '0;
      req_tail <= '0;
      req_up <= '0;
      req_child <= '0;
      front_drop <= '0;
    end else begin
      for (int vc = 0; vc < NUM_VCS; vc++) begin
        if (stage_in_valid[vc]) begin
          stage_write_select[vc] <= {stage_write_select[vc][STAGING_DEPTH-2:0], stage_write_select[vc][STAGING_DEPTH-1]};
        end
        if (leave[vc]) begin
          stage_read_select[vc] <= stage_next_select[vc];
        end
        stage_count[vc] <= stage_count[vc] + 2'(stage_in_valid[vc]) - 2'(leave[vc]);
        if (front_load[vc]) begin
          req_valid[vc] <= successor_valid[vc] & ~(successor_outside[vc] & IS_PARENT);
          front_drop[vc] <= successor_valid[vc] & successor_outside[vc] & IS_PARENT;
          req_head[vc] <= successor_head[vc];
          req_tail[vc] <= successor_tail[vc];
          req_up[vc] <= successor_outside[vc] & ~IS_PARENT;
          req_child[vc] <= successor_child[vc];
        end
      end
    end
  end

  // crossbar input register, loaded in every cycle with a request
  logic [NUM_VCS-1:0][FLIT_WIDTH-1:0] head_flit;
  logic [NUM_VCS-1:0]                 head_err;

  always_comb begin
    for (int vc = 0; vc < NUM_VCS; vc++) begin
      head_flit[vc] = '0;
      for (int entry = 0; entry < STAGING_DEPTH; entry++) begin
        head_flit[vc] |= stage_flit[vc][entry] & {FLIT_WIDTH{stage_read_select[vc][entry]}};
      end
      head_err[vc] = |(stage_err[vc] & stage_read_select[vc]);
    end
  end

  // A grant needs a request, so the register holds the granted flit whenever
  // the allocator's write lets it reach a queue.
  logic xbar_clk;

  clock_gate u_xbar_clock_gate (
    .clk         (clk),
    .enable      (|req_valid),
    .test_enable (scan_en),
    .gated_clk   (xbar_clk)
  );

  always_ff @(posedge xbar_clk) begin
    xbar_vc <= sel_vc;
    xbar_err <= head_err[sel_vc];
    xbar_flit <= head_flit[sel_vc];
  end

  // occupancy and credits
  logic [NUM_VCS-1:0][CREDIT_WIDTH-1:0] occupancy_next;
  logic [NUM_VCS-1:0]                   credit;
  logic [NUM_VCS-1:0]                   credit_decided;
  logic [NUM_VCS-1:0]                   credit_seen;
  logic [NUM_VCS-1:0]                   accept_channel;
  logic [NUM_VCS-1:0]                   left;

  always_comb begin
    for (int vc = 0; vc < NUM_VCS; vc++) begin
      occupancy_next[vc] = occupancy[vc] + CREDIT_WIDTH'(write_channel[vc]) - CREDIT_WIDTH'(left[vc]);
      credit[vc] = link_up & ~violated & ~cut[vc] & ~completion_pending & (given[vc] < credit_limit[vc]);
      accept_channel[vc] = accept & (port_vc == 1'(vc));
    end
  end

  // a credit decided in the cycle before the link fell never reaches the pin
  assign in_credit = credit_decided & {NUM_VCS{link_up}};

  // The grant arrives late in the cycle, so the counts take a flit off one
  // cycle after it leaves. Until then it still counts as held in the buffer,
  // which only delays its credit by a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left <= '0;
    end else begin
      left <= leave;
    end
  end

  // held counts a credit one cycle after the pin shows it, so a flit sent in the same cycle as its credit is a violation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
      given <= '0;
      held <= '0;
      credit_decided <= '0;
      credit_seen <= '0;
    end else begin
      occupancy <= occupancy_next;
      credit_decided <= credit;
      credit_seen <= in_credit;
      for (int vc = 0; vc < NUM_VCS; vc++) begin
        if (link_up & ~cut[vc]) begin
          given[vc] <= given[vc] + CREDIT_WIDTH'(credit[vc]) - CREDIT_WIDTH'(left[vc]);
        end else begin
          given[vc] <= occupancy_next[vc];
        end
        if (link_up) begin
          held[vc] <= held[vc] + CREDIT_WIDTH'(credit_seen[vc]) - CREDIT_WIDTH'(accept_channel[vc]);
        end else begin
          held[vc] <= '0;
        end
      end
    end
  end

  // invariants
  for (genvar vc = 0; vc < NUM_VCS; vc++) begin : g_check
    // a bypass never overtakes a flit in the sram or in flight
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !bypass[vc] || (sram_empty[vc] && !read_return[vc]));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !leave[vc] || stage_count[vc] != 2'd0);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !stage_in_valid[vc] || stage_count[vc] != 2'd3);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) occupancy[vc] <= CREDIT_WIDTH'(BUFFER_DEPTH));
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !grant || req_valid[sel_vc]);

endmodule
