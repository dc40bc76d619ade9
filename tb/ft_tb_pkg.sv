package ft_tb_pkg;

  import ft_node_model::*;

  longint now;
  int error_count;

  // set by the bench while no core reset is near, since a reset may clear P_out_vc
  bit out_hold_check;
  int unsigned random_state = 32'h1234_5678;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) $display("ERROR cycle %0d: %s", now, message);
  endfunction

  // xorshift, so that both simulators draw the same sequence
  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  class packet;
    int unsigned id;
    int src;
    int vc;
    logic [7:0] dest;
    int length;
    int unsigned seq;
    bit err_last;
    flit_t head;

    // prediction, made when the node accepts the head
    bit head_accepted;
    route_e route;
    logic [5:0] route_outputs;
    logic [5:0] legal;
    bit expect_drop;
    bit may_lose;
    bit tracked;
    bit protocol_error;
    int expect_latency;

    // progress
    int accepted;
    int cut_at;
    longint head_in;
    longint head_out;
    longint tail_out;
    int out_port;
    int received;
    bit started;
    bit done;
    bit cut_out;
    bit dead;
    bit unsent;

    function new(int unsigned id, int src, int vc, logic [7:0] dest, int length,
                 int unsigned seq, bit err_last);
      this.id = id;
      this.src = src;
      this.vc = vc;
      this.dest = dest;
      this.length = length;
      this.seq = seq;
      this.err_last = err_last;
      head = head_flit(id, dest, length, seq, src, vc);
      head_accepted = 0;
      route = ROUTE_DOWN;
      route_outputs = '0;
      legal = '0;
      expect_drop = 0;
      may_lose = 0;
      tracked = 0;
      protocol_error = 0;
      expect_latency = -1;
      accepted = 0;
      cut_at = -1;
      head_in = -1;
      head_out = -1;
      tail_out = -1;
      out_port = -1;
      received = 0;
      started = 0;
      done = 0;
      cut_out = 0;
      dead = 0;
      unsent = 0;
    endfunction

    function flit_t flit(int index);
      return (index == 0) ? head : body_flit(id, index);
    endfunction

    // an inbound cut leaves zero flits after the last accepted one
    function flit_t expected(int index);
      if (cut_at >= 0 && index >= cut_at) return '0;
      return flit(index);
    endfunction

    function bit expected_err();
      return (cut_at >= 0) || err_last;
    endfunction
  endclass

  // Input times of flits still inside the node, for one output channel. The
  // queue is changed only through these methods, because Verilator loses a
  // push_back made through an element of an array of handles.
  class time_queue;
    longint times[$];

    function void push(longint time_in);
      times.push_back(time_in);
    endfunction

    function void pop();
      if (times.size() > 0) void'(times.pop_front());
    endfunction

    function void clear();
      times.delete();
    endfunction

    function int size();
      return times.size();
    endfunction

    function longint oldest();
      return (times.size() > 0) ? times[0] : -1;
    endfunction
  endclass

  class scoreboard;
    node_model model;
    packet by_id[int unsigned];
    packet open[int unsigned];
    int unsigned next_id;
    int unsigned next_seq[NUM_PORTS][NUM_VCS];
    longint last_seq[NUM_PORTS][NUM_VCS][NUM_PORTS];

    bit link_state[NUM_PORTS];
    longint link_change[NUM_PORTS];

    longint misroute_cleared;
    longint drop_cleared;

    bit track_pending;
    time_queue accept_times[NUM_PORTS][NUM_VCS];

    bit log_heads;
    int head_log[$];
    bit measure_latency;
    int worst_latency;
    int delivered;

    function new(node_model model);
      this.model = model;
      next_id = 1;
      foreach (next_seq[p, v]) next_seq[p][v] = 0;
      foreach (last_seq[i, v, o]) last_seq[i][v][o] = -1;
      foreach (link_state[p]) begin
        link_state[p] = 0;
        link_change[p] = 0;
      end
      misroute_cleared = 0;
      drop_cleared = 0;
      track_pending = 0;
      foreach (accept_times[p, v]) accept_times[p][v] = new();
      log_heads = 0;
      measure_latency = 0;
      worst_latency = 0;
      delivered = 0;
    endfunction

    function packet create(int src, int vc, logic [7:0] dest, int length, bit err_last);
      packet pkt;
      pkt = new(next_id, src, vc, dest, length, next_seq[src][vc], err_last);
      next_id++;
      next_seq[src][vc]++;
      by_id[pkt.id] = pkt;
      open[pkt.id] = pkt;
      return pkt;
    endfunction

    // link state as the pins show it
    function void link_changed(int port, bit up);
      link_state[port] = up;
      link_change[port] = now;
      foreach (open[id]) begin
        packet pkt;
        pkt = open[id];
        if (!pkt.head_accepted || pkt.done || !pkt.route_outputs[port]) continue;
        if (!up) begin
          pkt.may_lose = 1;
        end else if (!pkt.started) begin
          pkt.legal = pkt.route_outputs;
          if (pkt.expect_drop) begin
            pkt.expect_drop = 0;
            pkt.may_lose = 1;
          end
          pkt.tracked = 0;
        end
      end
    endfunction

    // A link counts as down for a new head only after three cycles, because
    // the node sees its partner one cycle late and decides a cycle later.
    function void head_accepted(packet pkt);
      logic [5:0] settled_up;
      logic [5:0] settled_down;
      logic [5:0] usable;
      pkt.head_accepted = 1;
      pkt.head_in = now;
      pkt.route = model.route(pkt.src, pkt.dest);
      pkt.route_outputs = model.legal_outputs(pkt.src, pkt.dest);
      pkt.legal = pkt.route_outputs;
      if (pkt.route == ROUTE_MISROUTE) return;
      settled_up = '0;
      settled_down = '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (link_state[p] && now - link_change[p] >= 3) settled_up[p] = 1;
        if (!link_state[p] && now - link_change[p] >= 3) settled_down[p] = 1;
      end
      usable = pkt.route_outputs & settled_up;
      if ((pkt.route_outputs & ~settled_up & ~settled_down) != 0) begin
        pkt.may_lose = 1;
      end else if (usable == 0) begin
        pkt.expect_drop = 1;
      end else begin
        pkt.legal = usable;
      end
      pkt.tracked = track_pending && $countones(pkt.legal) == 1 && !pkt.expect_drop && !pkt.may_lose;
    endfunction

    function void flit_accepted(packet pkt, int index);
      if (index == 0) head_accepted(pkt);
      pkt.accepted++;
      if (pkt.tracked) accept_times[$clog2(pkt.legal)][pkt.vc].push(now);
    endfunction

    function void inbound_cut(packet pkt);
      if (pkt.cut_at >= 0 || pkt.unsent || pkt.accepted >= pkt.length) return;
      if (pkt.accepted == 0) begin
        pkt.unsent = 1;
        open.delete(pkt.id);
        return;
      end
      pkt.cut_at = pkt.accepted;
    endfunction

    function void never_sent(packet pkt);
      pkt.unsent = 1;
      open.delete(pkt.id);
    endfunction

    function void outbound_cut(packet pkt);
      pkt.cut_out = 1;
      open.delete(pkt.id);
    endfunction

    // nothing that the node held before a core reset may come out after it
    function void core_reset();
      packet gone[$];
      foreach (open[id]) if (open[id].head_accepted) gone.push_back(open[id]);
      foreach (gone[i]) begin
        gone[i].dead = 1;
        open.delete(gone[i].id);
      end
      foreach (accept_times[p, v]) accept_times[p][v].clear();
      misroute_cleared = now;
      drop_cleared = now;
    endfunction

    // Accepted flits of one input channel that are still inside the node. The
    // zero flits of a completion are left out, since the pins do not show
    // when they are written.
    function int held_inside(int src, int vc);
      int count;
      count = 0;
      foreach (open[id]) begin
        packet pkt;
        pkt = open[id];
        if (pkt.src != src || pkt.vc != vc || !pkt.head_accepted) continue;
        if (pkt.received < pkt.accepted) count += pkt.accepted - pkt.received;
      end
      return count;
    endfunction

    // Zero flits of cut packets from one input channel that have not come out.
    // Some may already be written, so this is an upper bound on those owed.
    function int zero_flits(int src, int vc);
      int count;
      count = 0;
      foreach (open[id]) begin
        packet pkt;
        pkt = open[id];
        if (pkt.src == src && pkt.vc == vc && pkt.cut_at >= 0) count += pkt.length - pkt.cut_at;
      end
      return count;
    endfunction

    function int pending_count(int port, int vc);
      return accept_times[port][vc].size();
    endfunction

    function longint oldest_pending(int port, int vc);
      return accept_times[port][vc].oldest();
    endfunction

    function void retire_tracked(packet pkt, int port);
      if (pkt.tracked) accept_times[port][pkt.vc].pop();
    endfunction

    function void check_err(int port, packet pkt, int index, bit err);
      if (index < pkt.length - 1) begin
        if (err) fail($sformatf("port %0d: err on flit %0d of %0d of packet %0d", port, index,
                                pkt.length, pkt.id));
      end else if (err != pkt.expected_err()) begin
        fail($sformatf("port %0d: err %0b on the last flit of packet %0d, expected %0b", port, err,
                       pkt.id, pkt.expected_err()));
      end
    endfunction

    // Checks a head at an output. A null answer tells the receiver to skip the
    // flits that the head announces.
    function packet receive_head(int port, int vc, flit_t flit, bit err);
      packet pkt;
      int unsigned id;
      int latency;
      id = flit_id(flit);
      if (!by_id.exists(id)) begin
        fail($sformatf("port %0d vc %0d: head %h names no packet", port, vc, flit));
        return null;
      end
      pkt = by_id[id];
      if (pkt.protocol_error) begin
        fail($sformatf("port %0d: packet %0d was sent without a credit and came out", port, id));
        return null;
      end
      if (pkt.started || pkt.dead || pkt.unsent || !pkt.head_accepted) begin
        fail($sformatf("port %0d vc %0d: packet %0d comes out again or after being discarded",
                       port, vc, id));
        return null;
      end
      if (pkt.route == ROUTE_MISROUTE)
        fail($sformatf("port %0d: misrouted packet %0d (dest %h from port %0d) came out", port,
                       id, pkt.dest, pkt.src));
      else if (pkt.expect_drop)
        fail($sformatf("port %0d: packet %0d for a down link came out", port, id));
      else if (!pkt.legal[port])
        fail($sformatf("port %0d: packet %0d (dest %h from port %0d) belongs on %b", port, id,
                       pkt.dest, pkt.src, pkt.legal));
      if (vc != pkt.vc)
        fail($sformatf("port %0d: packet %0d came out on channel %0d", port, id, vc));
      if (flit !== pkt.expected(0))
        fail($sformatf("port %0d: head of packet %0d is %h, expected %h", port, id, flit,
                       pkt.expected(0)));
      check_err(port, pkt, 0, err);
      if (last_seq[pkt.src][pkt.vc][port] >= longint'(pkt.seq))
        fail($sformatf("port %0d: packet %0d from port %0d channel %0d overtook an earlier one",
                       port, id, pkt.src, pkt.vc));
      last_seq[pkt.src][pkt.vc][port] = longint'(pkt.seq);
      if (log_heads) head_log.push_back(NUM_PORTS * port + pkt.src);
      pkt.started = 1;
      pkt.out_port = port;
      pkt.head_out = now;
      pkt.received = 1;
      latency = int'(now - pkt.head_in);
      if (pkt.expect_latency >= 0 && latency != pkt.expect_latency)
        fail($sformatf("port %0d: head of packet %0d took %0d cycles, expected %0d", port, id,
                       latency, pkt.expect_latency));
      if (measure_latency && latency > worst_latency) worst_latency = latency;
      retire_tracked(pkt, port);
      if (pkt.length == 1) finish(pkt);
      return pkt;
    endfunction

    function void receive_body(int port, packet pkt, int index, flit_t flit, bit err);
      if (flit !== pkt.expected(index))
        fail($sformatf("port %0d: flit %0d of packet %0d is %h, expected %h", port, index, pkt.id,
                       flit, pkt.expected(index)));
      check_err(port, pkt, index, err);
      pkt.received++;
      retire_tracked(pkt, port);
      if (index == pkt.length - 1) finish(pkt);
    endfunction

    function void finish(packet pkt);
      pkt.done = 1;
      pkt.tail_out = now;
      open.delete(pkt.id);
      delivered++;
    endfunction

    // packets that must still come out
    function int outstanding();
      int count;
      count = 0;
      foreach (open[id]) begin
        packet pkt;
        pkt = open[id];
        if (!pkt.head_accepted) count++;
        else if (pkt.route != ROUTE_MISROUTE && !pkt.expect_drop && !pkt.may_lose) count++;
      end
      return count;
    endfunction

    function void check_delivered();
      foreach (open[id]) begin
        packet pkt;
        pkt = open[id];
        if (!pkt.head_accepted)
          fail($sformatf("packet %0d from port %0d was never taken by the node", id, pkt.src));
        else if (pkt.route != ROUTE_MISROUTE && !pkt.expect_drop && !pkt.may_lose)
          fail($sformatf("packet %0d from port %0d (dest %h, %0d flits) never came out whole",
                         id, pkt.src, pkt.dest, pkt.length));
      end
    endfunction

    function int misroutes();
      int count;
      count = 0;
      foreach (by_id[id]) begin
        packet pkt;
        pkt = by_id[id];
        if (pkt.head_accepted && pkt.route == ROUTE_MISROUTE && pkt.head_in >= misroute_cleared)
          count++;
      end
      return count;
    endfunction

    function void drop_range(output int low, output int high);
      low = 0;
      high = 0;
      foreach (by_id[id]) begin
        packet pkt;
        pkt = by_id[id];
        if (!pkt.head_accepted || pkt.head_in < drop_cleared || pkt.route == ROUTE_MISROUTE)
          continue;
        if (pkt.expect_drop) begin
          low++;
          high++;
        end else if (pkt.may_lose && !pkt.started) begin
          high++;
        end
      end
    endfunction
  endclass

  class link_agent;
    int port;
    scoreboard board;

    // partner settings
    bit want_up;
    int rx_limit[NUM_VCS];
    int consume_pct[NUM_VCS];
    bit credit_pause[NUM_VCS];
    int tx_rate_pct;
    bit tx_pause;
    bit random_err;
    bit inject_error[NUM_VCS];
    bit track_stalls;

    // planned cycles of single events, -1 when none
    longint error_planned;
    longint send_from;
    longint credit_once_at[NUM_VCS];
    longint credit_once_sent[NUM_VCS];
    longint resume_at[NUM_VCS];

    // sending side
    packet tx_queue[NUM_VCS][$];
    int tx_index[NUM_VCS];
    int held[NUM_VCS];
    int limit_bound[NUM_VCS];
    int last_vc;
    bit drive_valid;
    bit drive_junk;
    bit drive_vc;
    flit_t drive_flit;
    bit drive_err;
    packet drive_packet;
    int drive_index;
    bit drive_error_flit;
    bit [1:0] drive_credit;
    bit drive_up;
    bit previous_up;
    int drive_down_run;

    // receiving side
    int rx_given[NUM_VCS];
    int rx_occupancy[NUM_VCS];
    int node_avail[NUM_VCS];
    bit returned_1[NUM_VCS];
    bit returned_2[NUM_VCS];
    int node_count[NUM_VCS];
    packet rx_packet[NUM_VCS];
    int rx_index[NUM_VCS];
    int rx_skip[NUM_VCS];

    bit link_up;
    bit link_was_up;
    int down_run;
    int up_run;

    // the node's up pin
    bit node_up_before;
    int node_down_run;
    longint up_fall_at;
    longint up_rise_at;
    longint error_delay;

    // counts
    longint in_flits;
    longint out_flits;
    longint out_vc_flits[NUM_VCS];
    longint pin_flits[NUM_VCS];
    longint stall_low[NUM_VCS];
    longint stall_high[NUM_VCS];
    longint credit_zero[NUM_VCS];
    int zero_runs[NUM_VCS];
    int stall_runs[NUM_VCS];
    bit was_zero[NUM_VCS];
    bit was_stalled[NUM_VCS];
    int link_falls;

    // zero-credit cycles while one packet has flits inside the node
    packet stall_watch;
    longint watch_zero[NUM_VCS];
    bit pins_seen;
    logic last_vc_pin;
    flit_t last_flit_pin;
    bit error_discard;
    longint error_at;
    int discarded;
    int errors_sent;
    longint first_credit[NUM_VCS];
    bit junk_when_down;
    longint link_up_at;
    longint link_fall_at;
    longint in_vc_flits[NUM_VCS];

    // zero flits that the node owes on each channel since the link fell
    int completion_owed[NUM_VCS];

    // flits on the node's output pins while a run records them
    bit recording;
    longint seen_at[$];
    bit seen_vc[$];
    flit_t seen_flit[$];
    bit seen_up[$];

    function new(int port, scoreboard board);
      this.port = port;
      this.board = board;
      want_up = 1;
      tx_rate_pct = 100;
      tx_pause = 0;
      random_err = 0;
      track_stalls = 0;
      junk_when_down = 0;
      recording = 0;
      stall_watch = null;
      error_planned = -1;
      send_from = -1;
      last_vc = 1;
      for (int v = 0; v < NUM_VCS; v++) begin
        rx_limit[v] = BUFFER_FLITS;
        consume_pct[v] = 100;
        credit_pause[v] = 0;
        inject_error[v] = 0;
        was_zero[v] = 0;
        was_stalled[v] = 0;
        watch_zero[v] = 0;
        limit_bound[v] = BUFFER_FLITS;
        tx_index[v] = 0;
        credit_once_at[v] = -1;
        credit_once_sent[v] = -1;
        resume_at[v] = -1;
      end
      drive_valid = 0;
      drive_junk = 0;
      drive_vc = 0;
      drive_flit = '0;
      drive_err = 0;
      drive_packet = null;
      drive_index = 0;
      drive_error_flit = 0;
      drive_credit = '0;
      drive_up = 0;
      previous_up = 0;
      drive_down_run = 2;
      node_up_before = 0;
      node_down_run = 2;
      up_fall_at = -1;
      up_rise_at = -1;
      error_delay = -1;
      link_up_at = -1;
      link_fall_at = -1;
      forget_completions();
      pins_seen = 0;
      link_up = 0;
      link_was_up = 0;
      down_run = 0;
      up_run = 0;
      clear_link();
      clear_counts();
    endfunction

    function void clear_link();
      for (int v = 0; v < NUM_VCS; v++) begin
        held[v] = 0;
        rx_given[v] = 0;
        rx_occupancy[v] = 0;
        node_avail[v] = 0;
        returned_1[v] = 0;
        returned_2[v] = 0;
        node_count[v] = 0;
        rx_packet[v] = null;
        rx_index[v] = 0;
        rx_skip[v] = 0;
        first_credit[v] = -1;
      end
      error_discard = 0;
    endfunction

    function void clear_counts();
      in_flits = 0;
      out_flits = 0;
      link_falls = 0;
      errors_sent = 0;
      discarded = 0;
      for (int v = 0; v < NUM_VCS; v++) begin
        in_vc_flits[v] = 0;
        out_vc_flits[v] = 0;
        pin_flits[v] = 0;
        stall_low[v] = 0;
        stall_high[v] = 0;
        credit_zero[v] = 0;
        zero_runs[v] = 0;
        stall_runs[v] = 0;
      end
    endfunction

    function void clear_flit_count(int vc);
      pin_flits[vc] = 0;
    endfunction

    function void clear_stall_count(int vc);
      stall_low[vc] = 0;
      stall_high[vc] = 0;
      credit_zero[vc] = 0;
      zero_runs[vc] = 0;
      stall_runs[vc] = 0;
      link_falls = 0;
    endfunction

    function void send(packet pkt);
      tx_queue[pkt.vc].push_back(pkt);
    endfunction

    function void start_recording();
      seen_at.delete();
      seen_vc.delete();
      seen_flit.delete();
      seen_up.delete();
      recording = 1;
    endfunction

    function int queued();
      return tx_queue[0].size() + tx_queue[1].size();
    endfunction

    // a core reset empties the node, so nothing is owed after it
    function void forget_completions();
      for (int v = 0; v < NUM_VCS; v++) completion_owed[v] = 0;
    endfunction

    function void link_fell();
      for (int v = 0; v < NUM_VCS; v++) begin
        if (tx_index[v] > 0) begin
          board.inbound_cut(tx_queue[v][0]);
          void'(tx_queue[v].pop_front());
          tx_index[v] = 0;
        end
      end
      if (drive_valid && !drive_error_flit) board.inbound_cut(drive_packet);
      for (int v = 0; v < NUM_VCS; v++) completion_owed[v] = board.zero_flits(port, v);
      board.link_changed(port, 0);
      for (int v = 0; v < NUM_VCS; v++) if (rx_packet[v] != null) board.outbound_cut(rx_packet[v]);
      clear_link();
      link_falls++;
    endfunction

    function void receive(int vc, flit_t flit, bit err);
      packet pkt;
      if (rx_skip[vc] > 0) begin
        rx_skip[vc]--;
        return;
      end
      if (rx_packet[vc] == null) begin
        pkt = board.receive_head(port, vc, flit, err);
        if (pkt == null) begin
          rx_skip[vc] = head_length(flit) - 1;
        end else if (pkt.length > 1) begin
          rx_packet[vc] = pkt;
          rx_index[vc] = 1;
        end
      end else begin
        pkt = rx_packet[vc];
        board.receive_body(port, pkt, rx_index[vc], flit, err);
        rx_index[vc]++;
        if (rx_index[vc] == pkt.length) rx_packet[vc] = null;
      end
    endfunction

    // what the node did in the cycle that has just ended
    function void observe(bit [1:0] node_credit, bit node_up, bit node_valid, bit node_vc,
                          flit_t node_flit, bit node_err);
      if (error_discard && node_up && now - error_at >= 4)
        fail($sformatf("port %0d: P_in_up still high %0d cycles after a flit without a credit", port,
                       now - error_at));

      // a fallen up pin stays low for two cycles at least
      if (node_up_before && !node_up) begin
        up_fall_at = now;
        if (error_discard) error_delay = now - error_at;
      end
      if (!node_up_before && node_up) begin
        up_rise_at = now;
        if (node_down_run == 1)
          fail($sformatf("port %0d: P_in_up low for only %0d cycle", port, node_down_run));
      end
      node_down_run = node_up ? 0 : node_down_run + 1;
      node_up_before = node_up;
      link_up = node_up && drive_up;
      if (link_up) begin
        up_run++;
        down_run = 0;
        if (!link_was_up) begin
          link_up_at = now;
          board.link_changed(port, 1);
        end
      end else begin
        down_run++;
        up_run = 0;
        if (link_was_up) begin
          link_fall_at = now;
          link_fell();
        end
      end
      link_was_up = link_up;

      // own flit
      if (drive_junk) begin
        if (link_up) fail($sformatf("port %0d: idle data was driven as valid on an up link", port));
      end else if (drive_valid && link_up) begin
        if (drive_error_flit) begin
          errors_sent++;
          error_discard = 1;
          error_at = now;
          board.never_sent(drive_packet);
        end else if (error_discard) begin
          discarded++;
          board.inbound_cut(drive_packet);
        end else begin
          in_flits++;
          in_vc_flits[drive_vc]++;
          board.flit_accepted(drive_packet, drive_index);
        end
      end else if (drive_valid && drive_error_flit) begin
        board.never_sent(drive_packet);
      end

      // credits from the node
      for (int v = 0; v < NUM_VCS; v++) begin
        if (!node_credit[v]) continue;
        if (!node_up)
          fail($sformatf("port %0d: credit on channel %0d while P_in_up is low", port, v));
        else if (!drive_up && !previous_up)
          fail($sformatf("port %0d: credit on channel %0d while the partner is down", port, v));
        if (link_up) begin
          if (first_credit[v] < 0) first_credit[v] = now;
          held[v]++;
          if (held[v] > limit_bound[v])
            fail($sformatf("port %0d: partner holds %0d credits on channel %0d, limit %0d", port,
                           held[v], v, limit_bound[v]));
        end
      end

      // A completion that fits in the buffer and under the limit holds back
      // the credits of both channels until it is written, so the owing
      // channel's first credit comes no later than the other's. The flits
      // still inside and the zero flits owed bound the channel's fill.
      for (int v = 0; v < NUM_VCS; v++) begin
        if (!link_up || completion_owed[v] == 0) continue;
        if (node_credit[v]) begin
          completion_owed[v] = 0;
        end else if (node_credit[1 - v] && board.held_inside(port, v) + completion_owed[v] <
                                           board.model.credit_limit[port][v]) begin
          fail($sformatf("port %0d: credit on channel %0d while channel %0d owes %0d zero flits", port,
                         1 - v, v, completion_owed[v]));
          completion_owed[v] = 0;
        end
      end

      // the output register holds between flits
      if (pins_seen && out_hold_check && !node_valid &&
          (node_vc !== last_vc_pin || node_flit !== last_flit_pin))
        fail($sformatf("port %0d: P_out_vc or P_out_flit changed without P_out_valid", port));
      last_vc_pin = node_vc;
      last_flit_pin = node_flit;
      pins_seen = 1;

      // node flit
      for (int v = 0; v < NUM_VCS; v++) node_avail[v] += int'(returned_2[v]);
      if (node_valid && recording) begin
        seen_at.push_back(now);
        seen_vc.push_back(node_vc);
        seen_flit.push_back(node_flit);
        seen_up.push_back(link_up);
      end
      if (node_valid) begin
        pin_flits[node_vc]++;
        if (link_up) begin
          if (node_avail[node_vc] <= 0)
            fail($sformatf("port %0d: flit on channel %0d without a credit", port, node_vc));
          else
            node_avail[node_vc]--;
          out_flits++;
          out_vc_flits[node_vc]++;
          rx_occupancy[node_vc]++;
          receive(int'(node_vc), node_flit, node_err);
        end else if (down_run >= 3) begin
          fail($sformatf("port %0d: flit sent %0d cycles into a link down", port, down_run));
        end
      end
      for (int v = 0; v < NUM_VCS; v++) begin
        node_count[v] = node_avail[v] + int'(returned_1[v]);
        returned_2[v] = returned_1[v];
        returned_1[v] = drive_credit[v] && link_up;
      end
    endfunction

    function void start_error(int vc);
      drive_error_flit = 1;
      drive_packet = board.create(port, vc, board.model.dest_below(0, 8'h00), 1, 0);
      drive_packet.protocol_error = 1;
      drive_index = 0;
      drive_flit = drive_packet.head;
    endfunction

    // the partner's pins for the next cycle
    function void act();
      bit partner_up;
      int chosen;
      bit can_send[NUM_VCS];

      // Stall bounds. The node counts one cycle ahead of the pins, so a run of
      // zero credits may add one cycle more than it lasts. Its first cycle
      // may also add nothing, when the flit behind the one that took the last
      // credit reaches the output queue a cycle late.
      for (int v = 0; v < NUM_VCS; v++) begin
        bit zero;
        bit stalled;
        zero = link_up && node_count[v] == 0;
        stalled = zero && track_stalls && board.pending_count(port, v) > 0;
        if (zero) begin
          credit_zero[v]++;
          if (!was_zero[v]) zero_runs[v]++;
        end
        if (zero && stall_watch != null && stall_watch.vc == v && !stall_watch.cut_out &&
            stall_watch.received < stall_watch.accepted)
          watch_zero[v]++;
        if (stalled) begin
          longint oldest;
          stall_high[v]++;
          if (!was_stalled[v]) stall_runs[v]++;
          oldest = board.oldest_pending(port, v);
          if (was_stalled[v] && up_run >= 4 && oldest >= 0 && oldest <= now - 8) stall_low[v]++;
        end
        was_zero[v] = zero;
        was_stalled[v] = stalled;
      end

      // own buffer and credit return
      for (int v = 0; v < NUM_VCS; v++) begin
        if (rx_occupancy[v] > 0 && chance(consume_pct[v])) begin
          rx_occupancy[v]--;
          rx_given[v]--;
        end
      end

      // the partner keeps the same rule for its own up pin as the node
      previous_up = drive_up;
      drive_up = want_up && (previous_up || drive_down_run >= 2);
      drive_down_run = drive_up ? 0 : drive_down_run + 1;
      partner_up = link_up && drive_up;
      for (int v = 0; v < NUM_VCS; v++) begin
        bit once;
        if (now == resume_at[v]) credit_pause[v] = 0;
        once = now == credit_once_at[v];
        drive_credit[v] = 0;
        if (partner_up && (!credit_pause[v] || once) && rx_given[v] < rx_limit[v]) begin
          drive_credit[v] = 1;
          rx_given[v]++;
          if (once) credit_once_sent[v] = now;
        end
      end

      // next flit
      drive_valid = 0;
      drive_junk = 0;
      drive_error_flit = 0;
      drive_err = 0;
      drive_packet = null;
      drive_flit = {random_word(), random_word(), random_word(), random_word()};
      chosen = -1;
      if (now == error_planned) begin
        error_planned = -1;
        for (int v = 0; v < NUM_VCS; v++) if (chosen < 0 && partner_up && held[v] == 0) chosen = v;
        if (chosen < 0)
          fail($sformatf("port %0d: no channel without a credit for the planned error", port));
        else start_error(chosen);
      end
      if (chosen < 0 && partner_up && !tx_pause) begin
        for (int v = 0; v < NUM_VCS; v++) begin
          if (chosen < 0 && inject_error[v] && held[v] == 0) begin
            chosen = v;
            inject_error[v] = 0;
            start_error(v);
          end
        end
        if (chosen < 0 && now >= send_from && chance(tx_rate_pct)) begin
          for (int v = 0; v < NUM_VCS; v++) can_send[v] = tx_queue[v].size() > 0 && held[v] > 0;
          if (can_send[0] && can_send[1]) chosen = 1 - last_vc;
          else if (can_send[0]) chosen = 0;
          else if (can_send[1]) chosen = 1;
          if (chosen >= 0) begin
            packet pkt;
            pkt = tx_queue[chosen][0];
            drive_packet = pkt;
            drive_index = tx_index[chosen];
            drive_flit = pkt.flit(drive_index);
            if (drive_index == pkt.length - 1) drive_err = pkt.err_last;
            else drive_err = random_err && chance(30);
            held[chosen]--;
            tx_index[chosen]++;
            if (tx_index[chosen] == pkt.length) begin
              void'(tx_queue[chosen].pop_front());
              tx_index[chosen] = 0;
            end
            last_vc = chosen;
          end
        end
      end
      if (chosen >= 0) begin
        drive_valid = 1;
        drive_vc = chosen[0];
      end else if (junk_when_down && !link_up && !want_up) begin
        drive_valid = 1;
        drive_junk = 1;
        drive_vc = random_word()[0];
      end else begin
        drive_vc = random_word()[0];
        drive_err = random_err && chance(30);
      end
    endfunction
  endclass

  node_model model;
  scoreboard board;
  link_agent agents[NUM_PORTS];

  function automatic void build();
    now = 0;
    error_count = 0;
    model = new();
    board = new(model);
    for (int p = 0; p < NUM_PORTS; p++) agents[p] = new(p, board);
  endfunction

endpackage
