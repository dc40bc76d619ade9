module switch_allocator
  import ft_pkg::*;
#(
  parameter int OQ_DEPTH = 4
) (
  input  logic                                                  clk,
  input  logic                                                  rst_n,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0]                     req_valid,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0]                     req_head,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0]                     req_tail,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0]                     req_up,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0][1:0]                req_child,
  output logic [NUM_PORTS-1:0]                                  sel_vc,
  output logic [NUM_PORTS-1:0]                                  grant,
  input  logic [NUM_PORTS-1:0]                                  link_up,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0]                     oq_pop,
  input  logic [NUM_PARENTS-1:0][NUM_VCS-1:0][CREDIT_WIDTH-1:0] link_credits,
  output logic [NUM_PORTS-1:0][NUM_PORTS-1:0]                   xbar_select,
  output logic [NUM_PORTS-1:0]                                  xbar_write,
  output logic [NUM_PORTS-1:0]                                  drop
);

  localparam int PORT_BITS = $clog2(NUM_PORTS);
  localparam int PORT_SLOTS = 2 ** PORT_BITS;
  localparam int CHILD_BITS = $clog2(NUM_CHILDREN);
  localparam int FREE_WIDTH = $clog2(OQ_DEPTH + 1);
  localparam int MARGIN_WIDTH = CREDIT_WIDTH + 1;

  // a head sees at most NUM_CHILDREN-1 earlier heads, and a grant in the
  // cycle before moves the margin by one either way
  localparam int LEAD_STEPS = NUM_CHILDREN;
  localparam int EXCEED_STEPS = LEAD_STEPS + 2;

  // output channel state
  logic [NUM_PORTS-1:0][NUM_VCS-1:0][FREE_WIDTH-1:0] free;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]                 held;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]                 dropping;

  // input channel state
  logic [NUM_PORTS-1:0][NUM_VCS-1:0][PORT_BITS-1:0]  route;
  logic [NUM_PORTS-1:0]                              vc_turn;

  // up-port choice state
  logic [NUM_PARENTS-1:0][NUM_VCS-1:0][CREDIT_WIDTH-1:0] parent_link_credits;
  logic [NUM_PARENTS-1:0][NUM_VCS-1:0][LEAD_STEPS-1:0]   lead;
  logic [NUM_VCS-1:0]                                    margin_odd;
  logic [CHILD_BITS-1:0]                                 rotation;
  logic                                                  tie_pointer;

  // registered state decode
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]   has_room;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]   flit_open;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]   head_open;
  logic [NUM_PARENTS-1:0][NUM_VCS-1:0] offers;
  logic [NUM_PARENTS-1:0][NUM_VCS-1:0] up_room;
  logic [NUM_VCS-1:0]                  both_offer;
  logic [NUM_VCS-1:0]                  up_open;
  logic                                parents_down;

  // copies indexed by a stored port number; the unused codes read as closed
  logic [PORT_SLOTS-1:0][NUM_VCS-1:0] flit_open_slot;
  logic [PORT_SLOTS-1:0][NUM_VCS-1:0] dropping_slot;
  logic [PORT_SLOTS-1:0]              link_up_slot;

  always_comb begin
    flit_open_slot = '0;
    dropping_slot = '0;
    link_up_slot = '0;
    flit_open_slot[NUM_PORTS-1:0] = flit_open;
    dropping_slot[NUM_PORTS-1:0] = dropping;
    link_up_slot[NUM_PORTS-1:0] = link_up;
  end

  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        has_room[o][v] = free[o][v] != '0;
        flit_open[o][v] = has_room[o][v] || !link_up[o] || dropping[o][v];
        head_open[o][v] = !held[o][v] && (has_room[o][v] || !link_up[o]);
      end
    end

    parents_down = !(|link_up[NUM_PORTS-1:NUM_CHILDREN]);
    for (int v = 0; v < NUM_VCS; v++) begin
      up_open[v] = parents_down && (head_open[NUM_CHILDREN][v] || head_open[NUM_CHILDREN+1][v]);
      for (int p = 0; p < NUM_PARENTS; p++) begin
        offers[p][v] = link_up[NUM_CHILDREN+p] && !held[NUM_CHILDREN+p][v];
        up_room[p][v] = has_room[NUM_CHILDREN+p][v] || !link_up[NUM_CHILDREN+p];
        up_open[v] = up_open[v] || (offers[p][v] && has_room[NUM_CHILDREN+p][v]);
      end
      both_offer[v] = offers[0][v] && offers[1][v];
    end
  end

  // channel choice
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]                goes_up;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0]                can_go;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0][PORT_BITS-1:0] fixed_target;

  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        goes_up[i][v] = i < NUM_CHILDREN && req_head[i][v] && req_up[i][v];
        fixed_target[i][v] = req_head[i][v] ? PORT_BITS'(req_child[i][v]) : route[i][v];
        if (!req_head[i][v]) begin
          can_go[i][v] = req_valid[i][v] && flit_open_slot[route[i][v]][v];
        end else if (goes_up[i][v]) begin
          can_go[i][v] = req_valid[i][v] && up_open[v];
        end else begin
          can_go[i][v] = req_valid[i][v] && head_open[req_child[i][v]][v];
        end
      end
      sel_vc[i] = can_go[i][1] && (!can_go[i][0] || vc_turn[i]);
    end
  end

  // chosen channel of each input
  logic [NUM_PORTS-1:0]                request;
  logic [NUM_PORTS-1:0]                head;
  logic [NUM_PORTS-1:0]                tail;
  logic [NUM_PORTS-1:0]                up_head;
  logic [NUM_PORTS-1:0]                keep;
  logic [NUM_PORTS-1:0][PORT_BITS-1:0] target;

  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      request[i] = can_go[i][sel_vc[i]];
      head[i] = req_head[i][sel_vc[i]];
      tail[i] = req_tail[i][sel_vc[i]];
      up_head[i] = request[i] && goes_up[i][sel_vc[i]];
      target[i] = fixed_target[i][sel_vc[i]];
      if (goes_up[i][sel_vc[i]]) begin
        keep[i] = !parents_down;
      end else begin
        keep[i] = link_up_slot[target[i]] && !dropping_slot[target[i]][sel_vc[i]];
      end
    end
  end

  // order of the child inputs in this cycle
  logic [NUM_CHILDREN-1:0][NUM_CHILDREN-1:0] earlier;

  always_comb begin
    for (int i = 0; i < NUM_CHILDREN; i++) begin
      for (int j = 0; j < NUM_CHILDREN; j++) begin
        earlier[j][i] = CHILD_BITS'(j - rotation) < CHILD_BITS'(i - rotation);
      end
    end
  end

  // up-port choice
  //
  // A head with m earlier heads on its channel goes to the parent that leads
  // by more than m. Otherwise the heads of the channel have met the balance
  // point: a head whose m has the parity of the margin ties and takes the tie
  // pointer, and the one after it takes the other parent. This is the serial
  // rule in closed form, so no choice waits for the one before it.
  logic [NUM_CHILDREN-1:0][NUM_CHILDREN-1:0] prior;
  logic [NUM_CHILDREN-1:0][CHILD_BITS-1:0]   prior_count;
  logic [NUM_CHILDREN-1:0][NUM_PARENTS-1:0]  ahead;
  logic [NUM_CHILDREN-1:0]                   tie;
  logic [NUM_CHILDREN-1:0]                   follow;
  logic [NUM_CHILDREN-1:0]                   tie_parent;
  logic [NUM_CHILDREN-1:0]                   follow_parent;
  logic [NUM_CHILDREN-1:0]                   to_parent1;

  always_comb begin
    logic latest;

    for (int i = 0; i < NUM_CHILDREN; i++) begin
      prior_count[i] = '0;
      for (int j = 0; j < NUM_CHILDREN; j++) begin
        prior[j][i] = earlier[j][i] && up_head[j] && sel_vc[j] == sel_vc[i];
        prior_count[i] = prior_count[i] + CHILD_BITS'(prior[j][i]);
      end

      for (int p = 0; p < NUM_PARENTS; p++) begin
        ahead[i][p] = lead[p][sel_vc[i]][prior_count[i]];
      end
      tie[i] = up_head[i] && both_offer[sel_vc[i]] && ahead[i] == '0 && margin_odd[sel_vc[i]] == prior_count[i][0];
      follow[i] = up_head[i] && both_offer[sel_vc[i]] && ahead[i] == '0 && margin_odd[sel_vc[i]] != prior_count[i][0];
    end

    for (int i = 0; i < NUM_CHILDREN; i++) begin
      tie_parent[i] = tie_pointer;
      for (int j = 0; j < NUM_CHILDREN; j++) begin
        tie_parent[i] = tie_parent[i] ^ (earlier[j][i] && tie[j]);
      end
    end

    // a following head takes the parent that the last head before it did not
    for (int i = 0; i < NUM_CHILDREN; i++) begin
      follow_parent[i] = 1'b0;
      for (int j = 0; j < NUM_CHILDREN; j++) begin
        latest = prior[j][i];
        for (int k = 0; k < NUM_CHILDREN; k++) begin
          latest = latest && !(prior[k][i] && earlier[j][k]);
        end
        follow_parent[i] = follow_parent[i] || (latest && !tie_parent[j]);
      end

      if (both_offer[sel_vc[i]]) begin
        to_parent1[i] = ahead[i][1] || (tie[i] && tie_parent[i]) || (follow[i] && follow_parent[i]);
      end else begin
        to_parent1[i] = !offers[0][sel_vc[i]] && (offers[1][sel_vc[i]] || held[NUM_CHILDREN][sel_vc[i]]);
      end
    end
  end

  // requests
  logic [NUM_PORTS-1:0]                asks;
  logic [NUM_PORTS-1:0][PORT_BITS-1:0] destination;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] wants;

  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      asks[i] = request[i] && !up_head[i];
      destination[i] = target[i];
      if (i < NUM_CHILDREN) begin
        if (up_head[i]) begin
          asks[i] = up_room[to_parent1[i]][sel_vc[i]];
          destination[i] = PORT_BITS'(NUM_CHILDREN) + PORT_BITS'(to_parent1[i]);
        end
      end
    end

    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int i = 0; i < NUM_PORTS; i++) begin
        wants[o][i] = asks[i] && destination[i] == PORT_BITS'(o);
      end
    end
  end

  // output arbitration
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] won;

  for (genvar o = 0; o < NUM_PORTS; o++) begin : g_output
    localparam int INPUTS = o < NUM_CHILDREN ? NUM_PORTS : NUM_CHILDREN;

    logic [INPUTS-1:0] after_last;
    logic [INPUTS-1:0] select_q;
    logic [INPUTS-1:0] pool;
    logic [INPUTS-1:0] winner;
    logic              taken;

    always_comb begin
      pool = wants[o][INPUTS-1:0] & after_last;
      if (pool == '0) begin
        pool = wants[o][INPUTS-1:0];
      end

      taken = 1'b0;
      for (int i = 0; i < INPUTS; i++) begin
        winner[i] = pool[i] && !taken;
        taken = taken || pool[i];
      end
    end

    assign won[o] = NUM_PORTS'(winner);
    assign xbar_select[o] = NUM_PORTS'(select_q);

    always_ff @(posedge clk) begin
      select_q <= winner;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        after_last <= '0;
      end else if (taken) begin
        for (int i = 0; i < INPUTS; i++) begin
          after_last[i] <= |(winner & ((INPUTS'(1) << i) - INPUTS'(1)));
        end
      end
    end
  end

  // winners seen from each output
  logic [NUM_PORTS-1:0]              winner_vc;
  logic [NUM_PORTS-1:0]              winner_head;
  logic [NUM_PORTS-1:0]              winner_tail;
  logic [NUM_PORTS-1:0]              winner_keep;
  logic [NUM_PORTS-1:0]              write;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0] writes;

  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      winner_vc[o] = |(won[o] & sel_vc);
      winner_head[o] = |(won[o] & head);
      winner_tail[o] = |(won[o] & tail);
      winner_keep[o] = |(won[o] & keep);
      write[o] = winner_keep[o];
      for (int v = 0; v < NUM_VCS; v++) begin
        writes[o][v] = write[o] && winner_vc[o] == 1'(v);
      end
    end

    for (int i = 0; i < NUM_PORTS; i++) begin
      grant[i] = 1'b0;
      for (int o = 0; o < NUM_PORTS; o++) begin
        grant[i] = grant[i] || won[o][i];
      end
    end
  end

  // crossbar control for the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbar_write <= '0;
      drop <= '0;
    end else begin
      xbar_write <= write;
      drop <= grant & head & ~keep;
    end
  end

  // output channel updates
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int o = 0; o < NUM_PORTS; o++) begin
        for (int v = 0; v < NUM_VCS; v++) begin
          free[o][v] <= FREE_WIDTH'(OQ_DEPTH);
        end
      end
      held <= '0;
      dropping <= '0;
    end else begin
      for (int o = 0; o < NUM_PORTS; o++) begin
        for (int v = 0; v < NUM_VCS; v++) begin
          free[o][v] <= free[o][v] - FREE_WIDTH'(writes[o][v]) + FREE_WIDTH'(oq_pop[o][v]);
          if (|won[o] && winner_vc[o] == 1'(v) && winner_tail[o]) begin
            held[o][v] <= 1'b0;
            dropping[o][v] <= 1'b0;
          end else if (|won[o] && winner_vc[o] == 1'(v) && winner_head[o]) begin
            held[o][v] <= 1'b1;
            dropping[o][v] <= !winner_keep[o];
          end else begin
            dropping[o][v] <= dropping[o][v] || (held[o][v] && !link_up[o]);
          end
        end
      end
    end
  end

  // input channel updates
  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        if (grant[i] && head[i] && sel_vc[i] == 1'(v)) begin
          route[i][v] <= destination[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vc_turn <= '0;
    end else begin
      for (int i = 0; i < NUM_PORTS; i++) begin
        if (grant[i]) begin
          vc_turn[i] <= !sel_vc[i];
        end
      end
    end
  end

  // parent comparisons for the next cycle
  //
  // The margin is taken from the counts the next cycle will hold before this
  // cycle's grants. A grant into a parent can only lower its count by one, so
  // the late grant just picks one of three shifted comparisons.
  logic [NUM_PARENTS-1:0][NUM_VCS-1:0][CREDIT_WIDTH-1:0]        credit_sum;
  logic [NUM_PARENTS-1:0][NUM_VCS-1:0][MARGIN_WIDTH-1:0]        margin;
  logic [NUM_PARENTS-1:0][NUM_VCS-1:0][EXCEED_STEPS-1:0]        exceeds;
  logic [NUM_PARENTS-1:0][NUM_VCS-1:0][LEAD_STEPS-1:0]          lead_next;
  logic [NUM_VCS-1:0]                                           margin_odd_next;

  always_comb begin
    for (int p = 0; p < NUM_PARENTS; p++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        credit_sum[p][v] = CREDIT_WIDTH'(free[NUM_CHILDREN+p][v]) + CREDIT_WIDTH'(oq_pop[NUM_CHILDREN+p][v]) + link_credits[p][v];
      end
    end

    for (int p = 0; p < NUM_PARENTS; p++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        margin[p][v] = MARGIN_WIDTH'(credit_sum[p][v]) - MARGIN_WIDTH'(credit_sum[1-p][v]);
        for (int n = 0; n < EXCEED_STEPS; n++) begin
          exceeds[p][v][n] = $signed(margin[p][v]) > $signed(MARGIN_WIDTH'(n - 1));
        end
        for (int m = 0; m < LEAD_STEPS; m++) begin
          if (writes[NUM_CHILDREN+p][v] && !writes[NUM_CHILDREN+1-p][v]) begin
            lead_next[p][v][m] = exceeds[p][v][m+2];
          end else if (!writes[NUM_CHILDREN+p][v] && writes[NUM_CHILDREN+1-p][v]) begin
            lead_next[p][v][m] = exceeds[p][v][m];
          end else begin
            lead_next[p][v][m] = exceeds[p][v][m+1];
          end
        end
      end
    end

    for (int v = 0; v < NUM_VCS; v++) begin
      margin_odd_next[v] = margin[0][v][0] ^ writes[NUM_CHILDREN][v] ^ writes[NUM_CHILDREN+1][v];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parent_link_credits <= '0;
      lead <= '0;
      margin_odd <= '0;
      rotation <= '0;
      tie_pointer <= 1'b0;
    end else begin
      parent_link_credits <= link_credits;
      lead <= lead_next;
      margin_odd <= margin_odd_next;
      rotation <= rotation + CHILD_BITS'(1);
      tie_pointer <= tie_pointer ^ (^tie);
    end
  end

  // the choice of cycle t+1 must see a grant into a parent in cycle t
  for (genvar p = 0; p < NUM_PARENTS; p++) begin : g_parent_check
    for (genvar v = 0; v < NUM_VCS; v++) begin : g_vc_check
      assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        !$past(rst_n && writes[NUM_CHILDREN+p][v] && winner_head[NUM_CHILDREN+p])
        || CREDIT_WIDTH'(free[NUM_CHILDREN+p][v]) + parent_link_credits[p][v] == $past(credit_sum[p][v]) - CREDIT_WIDTH'(1));

      for (genvar m = 0; m < LEAD_STEPS; m++) begin : g_step_check
        assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
          lead[p][v][m] == ($signed(MARGIN_WIDTH'(CREDIT_WIDTH'(free[NUM_CHILDREN+p][v]) + parent_link_credits[p][v])
                                    - MARGIN_WIDTH'(CREDIT_WIDTH'(free[NUM_CHILDREN+1-p][v]) + parent_link_credits[1-p][v]))
                            > $signed(MARGIN_WIDTH'(m))));
      end
    end
  end

  // a parent input never sends a head up
  for (genvar p = NUM_CHILDREN; p < NUM_PORTS; p++) begin : g_parent_input_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(|(req_valid[p] & req_head[p] & req_up[p])));
  end

endmodule
