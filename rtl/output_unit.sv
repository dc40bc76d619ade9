module output_unit
  import ft_pkg::*;
#(
  parameter int OQ_DEPTH = 4
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  link_up,
  input  logic                                  write,
  input  logic                                  write_vc,
  input  logic                                  write_err,
  input  logic [FLIT_WIDTH-1:0]                 write_flit,
  output logic                                  out_valid,
  output logic                                  out_vc,
  output logic                                  out_err,
  output logic [FLIT_WIDTH-1:0]                 out_flit,
  input  logic [NUM_VCS-1:0]                    out_credit,
  output logic [NUM_VCS-1:0]                    pop,
  output logic [NUM_VCS-1:0][CREDIT_WIDTH-1:0]  link_credits,
  output logic [NUM_VCS-1:0][COUNTER_WIDTH-1:0] flit_count,
  output logic [NUM_VCS-1:0][COUNTER_WIDTH-1:0] stall_count,
  input  logic [NUM_VCS-1:0]                    flit_count_clear,
  input  logic [NUM_VCS-1:0]                    stall_count_clear
);

  logic [NUM_VCS-1:0][OQ_DEPTH-1:0]     write_pointer;
  logic [NUM_VCS-1:0][OQ_DEPTH-1:0]     read_pointer;
  logic [NUM_VCS-1:0][OQ_DEPTH-1:0]     entry_valid;
  logic [NUM_VCS-1:0][OQ_DEPTH-1:0]     entry_write;
  logic [NUM_VCS-1:0][OQ_DEPTH-1:0]     entry_stale;
  logic [FLIT_WIDTH-1:0]                entry_flit [NUM_VCS][OQ_DEPTH];
  logic                                 entry_err [NUM_VCS][OQ_DEPTH];

  logic [NUM_VCS-1:0]                   credit_in;
  logic [NUM_VCS-1:0][CREDIT_WIDTH-1:0] credit_count;
  logic [NUM_VCS-1:0]                   not_empty;
  logic [NUM_VCS-1:0]                   has_credit;
  logic [NUM_VCS-1:0]                   ready;
  logic [NUM_VCS-1:0]                   sent;
  logic [NUM_VCS-1:0]                   leave;
  logic [NUM_VCS-1:0]                   stall;
  logic [NUM_VCS-1:0][FLIT_WIDTH-1:0]   head_flit;
  logic [NUM_VCS-1:0]                   head_err;
  logic [NUM_VCS-1:0]                   head_stale;
  logic                                 send;
  logic                                 send_vc;
  logic                                 prefer_vc;

  // queue entries
  for (genvar vc = 0; vc < NUM_VCS; vc++) begin : g_vc
    for (genvar entry = 0; entry < OQ_DEPTH; entry++) begin : g_entry
      logic                  entry_clk;
      logic [FLIT_WIDTH-1:0] stored_flit;
      logic                  stored_err;

      assign entry_write[vc][entry] = write && (write_vc == vc) && write_pointer[vc][entry];

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (entry_write[vc][entry]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored_flit <= write_flit;
        stored_err <= write_err;
      end

      assign entry_flit[vc][entry] = stored_flit;
      assign entry_err[vc][entry] = stored_err;
    end
  end

  // queue heads
  always_comb begin
    for (int vc = 0; vc < NUM_VCS; vc++) begin
      head_flit[vc] = '0;
      head_err[vc] = 1'b0;
      for (int entry = 0; entry < OQ_DEPTH; entry++) begin
        head_flit[vc] |= entry_flit[vc][entry] & {FLIT_WIDTH{read_pointer[vc][entry]}};
        head_err[vc] |= entry_err[vc][entry] & read_pointer[vc][entry];
      end
      head_stale[vc] = |(entry_stale[vc] & read_pointer[vc]);
    end
  end

  // send decision
  always_comb begin
    for (int vc = 0; vc < NUM_VCS; vc++) begin
      not_empty[vc] = |entry_valid[vc];
      has_credit[vc] = (credit_count[vc] != '0) || credit_in[vc];
      ready[vc] = link_up && not_empty[vc] && !head_stale[vc] && has_credit[vc];
      stall[vc] = link_up && not_empty[vc] && !head_stale[vc] && !has_credit[vc];
    end
  end

  assign send = |ready;
  assign send_vc = ready[1] && (!ready[0] || prefer_vc);

  // Stale entries leave one a cycle, also after the link is up again, so
  // that pop keeps the allocator's count of free entries. A down link
  // discards the head also in the first cycle of a drop, before the flags
  // are set, as the released unit did.
  always_comb begin
    for (int vc = 0; vc < NUM_VCS; vc++) begin
      sent[vc] = send && (send_vc == 1'(vc));
      leave[vc] = sent[vc] || (not_empty[vc] && (head_stale[vc] || !link_up));
    end
  end

  // An entry written in a cycle with the link down is marked too. Its flit
  // was granted before the fall and belongs to a packet that is cut.
  always_ff @(posedge clk) begin
    for (int vc = 0; vc < NUM_VCS; vc++) begin
      if (!rst_n || !link_up) begin
        entry_stale[vc] <= '1;
      end else begin
        entry_stale[vc] <= entry_stale[vc] & ~entry_write[vc];
      end
    end
  end

  // pointers and occupancy
  always_ff @(posedge clk) begin
    for (int vc = 0; vc < NUM_VCS; vc++) begin
      if (!rst_n) begin
        write_pointer[vc] <= OQ_DEPTH'(1);
        read_pointer[vc] <= OQ_DEPTH'(1);
        entry_valid[vc] <= '0;
      end else begin
        if (|entry_write[vc]) begin
          write_pointer[vc] <= {write_pointer[vc][OQ_DEPTH-2:0], write_pointer[vc][OQ_DEPTH-1]};
        end
        if (leave[vc]) begin
          read_pointer[vc] <= {read_pointer[vc][OQ_DEPTH-2:0], read_pointer[vc][OQ_DEPTH-1]};
        end
        entry_valid[vc] <= (entry_valid[vc] | entry_write[vc]) & ~(read_pointer[vc] & {OQ_DEPTH{leave[vc]}});
      end
    end
  end

  // link credits
  always_ff @(posedge clk) begin
    credit_in <= out_credit;
  end

  always_ff @(posedge clk) begin
    for (int vc = 0; vc < NUM_VCS; vc++) begin
      if (!rst_n || !link_up) begin
        credit_count[vc] <= '0;
      end else begin
        credit_count[vc] <= credit_count[vc] + CREDIT_WIDTH'(credit_in[vc]) - CREDIT_WIDTH'(sent[vc]);
      end
    end
  end

  assign link_credits = credit_count;

  // channel round-robin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_vc <= 1'b0;
    end else if (send) begin
      prefer_vc <= !send_vc;
    end
  end

  // port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_vc <= 1'b0;
      out_err <= 1'b0;
      pop <= '0;
    end else begin
      out_valid <= send;
      out_err <= send && head_err[send_vc];
      pop <= leave;
      if (send) begin
        out_vc <= send_vc;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      out_flit <= head_flit[send_vc];
    end
  end

  // flit and stall counters, clocked for a reset, a clear or a count
  for (genvar vc = 0; vc < NUM_VCS; vc++) begin : g_count
    logic                     flit_clk;
    logic                     stall_clk;
    logic [COUNTER_WIDTH-1:0] flits;
    logic [COUNTER_WIDTH-1:0] stalls;

    clock_gate u_flit_clock_gate (
      .clk         (clk),
      .enable      (!rst_n || flit_count_clear[vc] || sent[vc]),
      .test_enable (scan_en),
      .gated_clk   (flit_clk)
    );

    clock_gate u_stall_clock_gate (
      .clk         (clk),
      .enable      (!rst_n || stall_count_clear[vc] || stall[vc]),
      .test_enable (scan_en),
      .gated_clk   (stall_clk)
    );

    always_ff @(posedge flit_clk) begin
      if (!rst_n || flit_count_clear[vc]) begin
        flits <= '0;
      end else begin
        flits <= flits + 1'b1;
      end
    end

    always_ff @(posedge stall_clk) begin
      if (!rst_n || stall_count_clear[vc]) begin
        stalls <= '0;
      end else begin
        stalls <= stalls + 1'b1;
      end
    end

    assign flit_count[vc] = flits;
    assign stall_count[vc] = stalls;
  end

  // the allocator counts free entries and never overfills a queue
  for (genvar vc = 0; vc < NUM_VCS; vc++) begin : g_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(|(entry_write[vc] & entry_valid[vc])));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credit_count[vc] <= CREDIT_WIDTH'(BUFFER_DEPTH));
  end

endmodule
