const
  inputs: 3;
  children: 4;
  queue_depth: 2;
  staging_depth: 3;
  buffer_max: 5;
  idle_limit: 4;

type
  input_id: 0..inputs - 1;
  owner_id: 0..inputs;
  child_id: 0..children - 1;
  vc_id: 0..1;
  output_id: 0..2;
  parent_id: 0..1;
  margin_value: -8..8;
  queue_count: 0..queue_depth;
  buffer_count: 0..buffer_max;
  staging_count: 0..staging_depth;

  -- index and seq belong to the checker: the place of the flit in its packet,
  -- and the parity of its place among the flits of its input channel still in the node
  flit: record
    index: 0..1;
    seq: boolean;
    length: 1..2;
    up: boolean;
    head: boolean;
    tail: boolean;
    route_up: boolean;
  end;

  input_state: record
    port_valid: boolean;
    port_vc: vc_id;
    read_pending: boolean;
    read_vc: vc_id;
    read_turn: boolean;
    vc_turn: boolean;
  end;

  channel_state: record
    sram_count: buffer_count;
    stage_count: staging_count;
    read_remaining: 0..1;
    packet_up: boolean;
    req_valid: boolean;
    req_head: boolean;
    req_tail: boolean;
    req_up: boolean;
    route: output_id;
    open: boolean;
    send_seq: boolean;
  end;

  output_state: record
    prefer_vc: boolean;
    last: input_id;
    write_valid: boolean;
    write_vc: vc_id;
    write_input: input_id;
  end;

  queue_state: record
    count: queue_count;
    free: queue_count;
    held: boolean;
    pop: boolean;
    owner: owner_id;
  end;

  child_flags: array [child_id] of boolean;
  child_vcs: array [child_id] of vc_id;
  margins: array [vc_id] of margin_value;
  offer_table: array [parent_id] of array [vc_id] of boolean;

  allocation: record
    sel: array [input_id] of vc_id;
    head: array [input_id] of boolean;
    tail: array [input_id] of boolean;
    destination: array [input_id] of output_id;
    grant: array [input_id] of boolean;
    winner: array [output_id] of owner_id;
    flip: boolean;
  end;

var
  setting: 0..1;
  unit: array [input_id] of input_state;
  port: array [input_id] of flit;
  read_data: array [input_id] of flit;
  chan: array [input_id] of array [vc_id] of channel_state;
  sram: array [input_id] of array [vc_id] of array [0..buffer_max - 1] of flit;
  stage: array [input_id] of array [vc_id] of array [0..staging_depth - 1] of flit;
  out: array [output_id] of output_state;
  write_data: array [output_id] of flit;
  queue: array [output_id] of array [vc_id] of queue_state;
  rotation: child_id;
  tie_pointer: boolean;
  idle: 0..idle_limit;

-- traffic of each input in the two settings: staging, where one input fills both
-- of its channels, and allocation, where three inputs meet on the parents
function limit(i: input_id; v: vc_id): buffer_count;
begin
  if setting = 0 then
    return i = 0 ? 5 : 0;
  else
    return i = 0 | v = 0 ? 1 : 0;
  endif;
end;

function may_go_up(i: input_id): boolean;
begin
  return setting = 1;
end;

function may_go_down(i: input_id): boolean;
begin
  return setting = 0 | i = 2;
end;

function may_be_long(i: input_id): boolean;
begin
  return setting = 0 | i = 1;
end;

-- up-port choice
function earlier(j: child_id; i: child_id; first: child_id): boolean;
begin
  return (j + children - first) % children < (i + children - first) % children;
end;

function odd(value: margin_value): boolean;
begin
  return (value + 16) % 2 = 1;
end;

-- the allocator's closed form: a head with m earlier heads on its channel
-- takes the parent that leads by more than m, otherwise it ties or follows
procedure choose_closed(up_head: child_flags; sel: child_vcs; margin: margins;
                        offers: offer_table; first: child_id; pointer: boolean;
                        var to_parent1: child_flags; var flip: boolean);
var
  prior: array [child_id] of array [child_id] of boolean;
  prior_count: array [child_id] of 0..children;
  ahead0: child_flags;
  ahead1: child_flags;
  tie: child_flags;
  follow: child_flags;
  tie_parent: child_flags;
  follow_parent: child_flags;
  latest: boolean;
  both: boolean;
  v: vc_id;
begin
  for i: child_id do
    prior_count[i] := 0;
    for j: child_id do
      prior[j][i] := earlier(j, i, first) & up_head[j] & sel[j] = sel[i];
      if prior[j][i] then
        prior_count[i] := prior_count[i] + 1;
      endif;
    endfor;
    v := sel[i];
    both := offers[0][v] & offers[1][v];
    ahead0[i] := margin[v] > prior_count[i];
    ahead1[i] := -margin[v] > prior_count[i];
    tie[i] := up_head[i] & both & !ahead0[i] & !ahead1[i] & odd(margin[v]) = (prior_count[i] % 2 = 1);
    follow[i] := up_head[i] & both & !ahead0[i] & !ahead1[i] & odd(margin[v]) != (prior_count[i] % 2 = 1);
  endfor;

  for i: child_id do
    tie_parent[i] := pointer;
    for j: child_id do
      if earlier(j, i, first) & tie[j] then
        tie_parent[i] := !tie_parent[i];
      endif;
    endfor;
  endfor;

  flip := false;
  for i: child_id do
    follow_parent[i] := false;
    for j: child_id do
      latest := prior[j][i];
      for k: child_id do
        latest := latest & !(prior[k][i] & earlier(j, k, first));
      endfor;
      follow_parent[i] := follow_parent[i] | (latest & !tie_parent[j]);
    endfor;
    v := sel[i];
    if offers[0][v] & offers[1][v] then
      to_parent1[i] := ahead1[i] | (tie[i] & tie_parent[i]) | (follow[i] & follow_parent[i]);
    else
      to_parent1[i] := !offers[0][v];
    endif;
    if tie[i] then
      flip := !flip;
    endif;
  endfor;
end;

-- the rule as written: heads choose one after the other, each seeing the choices before it
procedure choose_serial(up_head: child_flags; sel: child_vcs; margin: margins;
                        offers: offer_table; first: child_id; pointer: boolean;
                        var to_parent1: child_flags; var flip: boolean);
var
  taken: array [parent_id] of array [vc_id] of 0..children;
  pointer_now: boolean;
  difference: -16..16;
  i: child_id;
  v: vc_id;
begin
  for p: parent_id do
    for w: vc_id do
      taken[p][w] := 0;
    endfor;
  endfor;
  pointer_now := pointer;
  for step: child_id do
    i := (first + step) % children;
    to_parent1[i] := false;
    if up_head[i] then
      v := sel[i];
      if offers[0][v] & offers[1][v] then
        difference := margin[v] - taken[0][v] + taken[1][v];
        if difference > 0 then
          to_parent1[i] := false;
        elsif difference < 0 then
          to_parent1[i] := true;
        else
          to_parent1[i] := pointer_now;
          pointer_now := !pointer_now;
        endif;
      else
        to_parent1[i] := !offers[0][v];
      endif;
      if to_parent1[i] then
        taken[1][v] := taken[1][v] + 1;
      else
        taken[0][v] := taken[0][v] + 1;
      endif;
    endif;
  endfor;
  flip := pointer_now != pointer;
end;

-- every input of the choice for four children: heads and channels, margins, offers,
-- rotation and tie pointer
procedure check_every_choice();
var
  up_head: child_flags;
  sel: child_vcs;
  margin: margins;
  offers: offer_table;
  closed: child_flags;
  serial: child_flags;
  closed_flip: boolean;
  serial_flip: boolean;
  code: 0..2;
  rest: 0..80;
  possible: boolean;
begin
  for heads: 0..80 do
    rest := heads;
    for i: child_id do
      code := rest % 3;
      rest := rest / 3;
      up_head[i] := code > 0;
      sel[i] := code = 2 ? 1 : 0;
    endfor;
    for offer: 0..15 do
      offers[0][0] := offer % 2 = 1;
      offers[0][1] := offer / 2 % 2 = 1;
      offers[1][0] := offer / 4 % 2 = 1;
      offers[1][1] := offer / 8 % 2 = 1;

      -- a head goes up only while some parent offers credits for its channel
      possible := true;
      for i: child_id do
        possible := possible & (!up_head[i] | offers[0][sel[i]] | offers[1][sel[i]]);
      endfor;

      if possible then
        for margin0: -4..4 do
          for margin1: -4..4 do
            margin[0] := margin0;
            margin[1] := margin1;
            for first: child_id do
              for pointer: boolean do
                choose_closed(up_head, sel, margin, offers, first, pointer, closed, closed_flip);
                choose_serial(up_head, sel, margin, offers, first, pointer, serial, serial_flip);
                for i: child_id do
                  assert !up_head[i] | closed[i] = serial[i] "closed-form up-port choice differs from the serial rule";
                endfor;
                assert closed_flip = serial_flip "tie pointer moves differently from the serial rule";
              endfor;
            endfor;
          endfor;
        endfor;
      endif;
    endfor;
  endfor;
end;

-- input channels
function occupancy(i: input_id; v: vc_id): 0..buffer_max + staging_depth + 1;
begin
  return chan[i][v].sram_count + chan[i][v].stage_count + (unit[i].read_pending & unit[i].read_vc = v ? 1 : 0);
end;

function can_inject(i: input_id; v: vc_id; up: boolean; length: 1..2): boolean;
begin
  if occupancy(i, v) + (unit[i].port_valid & unit[i].port_vc = v ? 1 : 0) >= limit(i, v) then
    return false;
  elsif chan[i][v].open then
    return !up & length = 1;
  else
    return (up ? may_go_up(i) : may_go_down(i)) & (length = 1 | may_be_long(i));
  endif;
end;

function body_waiting(): boolean;
begin
  return exists i: input_id do exists v: vc_id do
    chan[i][v].open & can_inject(i, v, false, 1)
  end end;
end;

-- flits still to move, weighted by the stages ahead of them
function backlog(): 0..255;
var
  total: 0..255;
begin
  total := 0;
  for i: input_id do
    for v: vc_id do
      total := total + (chan[i][v].open ? 7 : 0)
             + (unit[i].port_valid & unit[i].port_vc = v ? 6 : 0)
             + 5 * chan[i][v].sram_count
             + (unit[i].read_pending & unit[i].read_vc = v ? 4 : 0)
             + 3 * chan[i][v].stage_count;
    endfor;
  endfor;
  for o: output_id do
    total := total + (out[o].write_valid ? 2 : 0) + queue[o][0].count + queue[o][1].count;
  endfor;
  return total;
end;

-- allocator, from registered state only
procedure allocate(var a: allocation);
var
  has_room: array [output_id] of array [vc_id] of boolean;
  head_open: array [output_id] of array [vc_id] of boolean;
  offers: offer_table;
  up_open: array [vc_id] of boolean;
  can_go: array [vc_id] of boolean;
  request: array [input_id] of boolean;
  up_head: child_flags;
  sel: child_vcs;
  margin: margins;
  to_parent1: child_flags;
  asks: array [input_id] of boolean;
  w: input_id;
begin
  -- registered state decode
  for p: output_id do
    for c: vc_id do
      has_room[p][c] := queue[p][c].free > 0;
      head_open[p][c] := !queue[p][c].held & has_room[p][c];
    endfor;
  endfor;
  for c: vc_id do
    offers[0][c] := !queue[1][c].held;
    offers[1][c] := !queue[2][c].held;
    up_open[c] := (offers[0][c] & has_room[1][c]) | (offers[1][c] & has_room[2][c]);
    margin[c] := queue[1][c].free - queue[2][c].free;
  endfor;

  -- channel choice
  for i: child_id do
    up_head[i] := false;
    sel[i] := 0;
  endfor;
  for i: input_id do
    for c: vc_id do
      if !chan[i][c].req_head then
        can_go[c] := chan[i][c].req_valid & has_room[chan[i][c].route][c];
      elsif chan[i][c].req_up then
        can_go[c] := chan[i][c].req_valid & up_open[c];
      else
        can_go[c] := chan[i][c].req_valid & head_open[0][c];
      endif;
    endfor;
    sel[i] := can_go[1] & (!can_go[0] | unit[i].vc_turn) ? 1 : 0;
    a.sel[i] := sel[i];
    request[i] := can_go[sel[i]];
    a.head[i] := chan[i][sel[i]].req_head;
    a.tail[i] := chan[i][sel[i]].req_tail;
    up_head[i] := request[i] & chan[i][sel[i]].req_head & chan[i][sel[i]].req_up;
    a.destination[i] := chan[i][sel[i]].req_head ? 0 : chan[i][sel[i]].route;
  endfor;

  -- up-port choice, the closed form being checked against this rule for every input at the start
  choose_serial(up_head, sel, margin, offers, rotation, tie_pointer, to_parent1, a.flip);
  for i: input_id do
    asks[i] := request[i] & !up_head[i];
    if up_head[i] then
      a.destination[i] := to_parent1[i] ? 2 : 1;
      asks[i] := has_room[a.destination[i]][sel[i]];
    endif;
  endfor;

  -- output arbitration, round-robin from the input after the last one granted
  for i: input_id do
    a.grant[i] := false;
  endfor;
  for p: output_id do
    a.winner[p] := inputs;
    for step: input_id do
      w := (out[p].last + 1 + step) % inputs;
      if a.winner[p] = inputs & asks[w] & a.destination[w] = p then
        a.winner[p] := w;
      endif;
    endfor;
    if a.winner[p] != inputs then
      a.grant[a.winner[p]] := true;
    endif;
  endfor;
end;

ruleset traffic: 0..1 do
startstate
begin
  if traffic = 0 then
    check_every_choice();
  endif;
  setting := traffic;

  undefine port;
  undefine read_data;
  undefine sram;
  undefine stage;
  undefine write_data;
  for i: input_id do
    unit[i].port_valid := false;
    unit[i].port_vc := 0;
    unit[i].read_pending := false;
    unit[i].read_vc := 0;
    unit[i].read_turn := false;
    unit[i].vc_turn := false;
    for v: vc_id do
      chan[i][v].sram_count := 0;
      chan[i][v].stage_count := 0;
      chan[i][v].read_remaining := 0;
      undefine chan[i][v].packet_up;
      chan[i][v].req_valid := false;
      chan[i][v].req_head := false;
      chan[i][v].req_tail := false;
      chan[i][v].req_up := false;
      chan[i][v].route := 0;
      chan[i][v].open := false;
      chan[i][v].send_seq := false;
    endfor;
  endfor;
  for o: output_id do
    out[o].prefer_vc := false;
    out[o].last := inputs - 1;
    out[o].write_valid := false;
    undefine out[o].write_vc;
    undefine out[o].write_input;
    for v: vc_id do
      queue[o][v].count := 0;
      queue[o][v].free := queue_depth;
      queue[o][v].held := false;
      queue[o][v].pop := false;
      queue[o][v].owner := inputs;
    endfor;
  endfor;
  rotation := 0;
  tie_pointer := false;
  idle := 0;
end;
end;

ruleset source: 0..inputs; source_vc: vc_id; source_up: boolean; source_length: 1..2 do
rule "cycle"
  source = inputs ? source_vc = 0 & !source_up & source_length = 1
                  : can_inject(source, source_vc, source_up, source_length)
==>
var
  a: allocation;
  before: 0..255;
  draining: boolean;

  -- next state
  next_unit: array [input_id] of input_state;
  next_port: array [input_id] of flit;
  next_read_data: array [input_id] of flit;
  next_chan: array [input_id] of array [vc_id] of channel_state;
  next_sram: array [input_id] of array [vc_id] of array [0..buffer_max - 1] of flit;
  next_stage: array [input_id] of array [vc_id] of array [0..staging_depth - 1] of flit;
  next_out: array [output_id] of output_state;
  next_write_data: array [output_id] of flit;
  next_queue: array [output_id] of array [vc_id] of queue_state;

  -- input units
  read_return: array [input_id] of array [vc_id] of boolean;
  bypass: array [input_id] of array [vc_id] of boolean;
  sram_write: array [input_id] of array [vc_id] of boolean;
  can_read: array [vc_id] of boolean;
  read_enable: array [input_id] of boolean;
  read_vc: array [input_id] of vc_id;
  stage_in_valid: array [input_id] of array [vc_id] of boolean;
  stage_in: array [input_id] of array [vc_id] of flit;
  successor_valid: boolean;
  successor: flit;
  leave: boolean;
  w: input_id;
  v: vc_id;

  -- output units
  ready: array [vc_id] of boolean;
  send: boolean;
  send_vc: vc_id;
  written: boolean;
  f: flit;
  moved: array [input_id] of boolean;
  moved_vc: array [input_id] of vc_id;
begin
  before := backlog();
  draining := source = inputs ? !body_waiting() : chan[source][source_vc].open;
  allocate(a);

  next_unit := unit;
  next_port := port;
  next_read_data := read_data;
  next_chan := chan;
  next_sram := sram;
  next_stage := stage;
  next_out := out;
  next_write_data := write_data;
  next_queue := queue;

  -- read issue, bypass and staging input
  for i: input_id do
    for c: vc_id do
      read_return[i][c] := unit[i].read_pending & unit[i].read_vc = c;
      bypass[i][c] := unit[i].port_valid & unit[i].port_vc = c & chan[i][c].sram_count = 0
                      & !read_return[i][c] & chan[i][c].stage_count != staging_depth;
      sram_write[i][c] := unit[i].port_valid & unit[i].port_vc = c & !bypass[i][c];
      can_read[c] := chan[i][c].sram_count > 0 & chan[i][c].stage_count != staging_depth
                     & !(chan[i][c].stage_count = staging_depth - 1 & read_return[i][c]);
    endfor;
    read_enable[i] := can_read[0] | can_read[1];
    read_vc[i] := can_read[1] & (!can_read[0] | unit[i].read_turn) ? 1 : 0;

    for c: vc_id do
      stage_in_valid[i][c] := read_return[i][c] | bypass[i][c];
      undefine stage_in[i][c];
      if stage_in_valid[i][c] then
        assert chan[i][c].stage_count != staging_depth "staging written while full";
        stage_in[i][c] := read_return[i][c] ? read_data[i] : port[i];
        stage_in[i][c].head := chan[i][c].read_remaining = 0;
        if chan[i][c].read_remaining = 0 then
          assert stage_in[i][c].index = 0 "a body flit entered staging as a head";
          stage_in[i][c].tail := stage_in[i][c].length = 1;
          stage_in[i][c].route_up := stage_in[i][c].up;
        else
          stage_in[i][c].tail := chan[i][c].read_remaining = 1;
          stage_in[i][c].route_up := chan[i][c].packet_up;
        endif;
      endif;
    endfor;
  endfor;

  -- crossbar control and input registers for the next cycle
  for p: output_id do
    if a.winner[p] != inputs then
      w := a.winner[p];
      v := a.sel[w];
      assert chan[w][v].stage_count > 0 "grant of an empty staging queue";
      assert a.head[w] = (stage[w][v][0].index = 0) "granted flit framed wrongly";
      assert !a.head[w] | ((p != 0) = stage[w][v][0].up) "head sent the wrong way";
      next_out[p].last := w;
      next_out[p].write_valid := true;
      next_out[p].write_vc := v;
      next_out[p].write_input := w;
      next_write_data[p] := stage[w][v][0];
      next_queue[p][v].held := !a.tail[w];
    else
      next_out[p].write_valid := false;
      undefine next_out[p].write_vc;
      undefine next_out[p].write_input;
      undefine next_write_data[p];
    endif;
  endfor;

  -- output queues, with the write of the last cycle's grant
  for i: input_id do
    moved[i] := false;
    moved_vc[i] := 0;
  endfor;
  for p: output_id do
    if out[p].write_valid then
      v := out[p].write_vc;
      w := out[p].write_input;
      f := write_data[p];
      assert queue[p][v].count < queue_depth "write into a full output queue";
      next_queue[p][v].count := queue[p][v].count + 1;
      assert !f.seq "flit lost, duplicated or out of order";
      moved[w] := true;
      moved_vc[w] := v;
      if f.index = 0 then
        assert queue[p][v].owner = inputs "head written into an output channel held by another packet";
        if f.length = 2 then
          next_queue[p][v].owner := w;
        endif;
      else
        assert queue[p][v].owner = w "flit written into an output channel held by another packet";
        next_queue[p][v].owner := inputs;
      endif;
    endif;

    for c: vc_id do
      ready[c] := queue[p][c].count > 0;
    endfor;
    send := ready[0] | ready[1];
    send_vc := ready[1] & (!ready[0] | out[p].prefer_vc) ? 1 : 0;
    if send then
      next_out[p].prefer_vc := send_vc = 0;
    endif;
    for c: vc_id do
      written := false;
      if a.winner[p] != inputs then
        written := a.sel[a.winner[p]] = c;
      endif;
      next_queue[p][c].pop := send & send_vc = c;
      next_queue[p][c].count := next_queue[p][c].count - (send & send_vc = c ? 1 : 0);
      next_queue[p][c].free := queue[p][c].free - (written ? 1 : 0) + (queue[p][c].pop ? 1 : 0);
    endfor;
  endfor;

  -- input units
  for i: input_id do
    if read_enable[i] then
      next_unit[i].read_turn := read_vc[i] = 0;
    endif;
    next_unit[i].read_pending := read_enable[i];
    next_unit[i].read_vc := read_vc[i];
    undefine next_read_data[i];
    if a.grant[i] then
      next_unit[i].vc_turn := a.sel[i] = 0;
    endif;

    for c: vc_id do
      leave := a.grant[i] & a.sel[i] = c;

      -- sram queue
      if read_enable[i] & read_vc[i] = c then
        next_read_data[i] := sram[i][c][0];
        for k: 0..buffer_max - 2 do
          next_sram[i][c][k] := sram[i][c][k + 1];
        endfor;
        undefine next_sram[i][c][buffer_max - 1];
        next_chan[i][c].sram_count := chan[i][c].sram_count - 1;
      endif;
      if sram_write[i][c] then
        assert next_chan[i][c].sram_count < buffer_max "sram queue overflow";
        next_sram[i][c][next_chan[i][c].sram_count] := port[i];
        next_chan[i][c].sram_count := next_chan[i][c].sram_count + 1;
      endif;

      -- read side framing
      if stage_in_valid[i][c] then
        if stage_in[i][c].head then
          next_chan[i][c].read_remaining := stage_in[i][c].length - 1;
          next_chan[i][c].packet_up := stage_in[i][c].up;
        else
          next_chan[i][c].read_remaining := chan[i][c].read_remaining - 1;
        endif;
      endif;
      if next_chan[i][c].read_remaining = 0 then
        undefine next_chan[i][c].packet_up;
      endif;

      -- staging, the allocator's view loaded from the entry behind the head
      if chan[i][c].stage_count >= 2 then
        successor_valid := true;
        successor := stage[i][c][1];
      else
        successor_valid := stage_in_valid[i][c];
        successor := stage_in[i][c];
      endif;
      if leave | chan[i][c].stage_count = 0 then
        next_chan[i][c].req_valid := successor_valid;
        if successor_valid then
          next_chan[i][c].req_head := successor.head;
          next_chan[i][c].req_tail := successor.tail;
          next_chan[i][c].req_up := successor.route_up;
        else
          next_chan[i][c].req_head := false;
          next_chan[i][c].req_tail := false;
          next_chan[i][c].req_up := false;
        endif;
      endif;
      if leave then
        for k: 0..staging_depth - 2 do
          next_stage[i][c][k] := stage[i][c][k + 1];
        endfor;
        undefine next_stage[i][c][staging_depth - 1];
        next_chan[i][c].stage_count := chan[i][c].stage_count - 1;
      endif;
      if stage_in_valid[i][c] then
        next_stage[i][c][next_chan[i][c].stage_count] := stage_in[i][c];
        next_chan[i][c].stage_count := next_chan[i][c].stage_count + 1;
      endif;

      -- output of the open packet, cleared at the tail only to merge states
      if leave & a.tail[i] then
        next_chan[i][c].route := 0;
      elsif leave & a.head[i] then
        next_chan[i][c].route := a.destination[i];
      endif;
    endfor;

    -- port register from the link
    next_unit[i].port_valid := source = i;
    if source = i then
      undefine f;
      f.seq := chan[i][source_vc].send_seq;
      next_chan[i][source_vc].send_seq := !f.seq;
      if chan[i][source_vc].open then
        f.index := 1;
        next_chan[i][source_vc].open := false;
      else
        f.index := 0;
        f.length := source_length;
        f.up := source_up;
        next_chan[i][source_vc].open := source_length = 2;
      endif;
      next_unit[i].port_vc := source_vc;
      next_port[i] := f;
    else
      next_unit[i].port_vc := 0;
      undefine next_port[i];
    endif;
  endfor;

  -- a flit has reached its output queue, so the others of its channel move up by one place
  for i: input_id do
    if moved[i] then
      v := moved_vc[i];
      next_chan[i][v].send_seq := !next_chan[i][v].send_seq;
      if next_unit[i].port_valid & next_unit[i].port_vc = v then
        next_port[i].seq := !next_port[i].seq;
      endif;
      if next_unit[i].read_pending & next_unit[i].read_vc = v then
        next_read_data[i].seq := !next_read_data[i].seq;
      endif;
      for k: 0..buffer_max - 1 do
        if k < next_chan[i][v].sram_count then
          next_sram[i][v][k].seq := !next_sram[i][v][k].seq;
        endif;
      endfor;
      for k: 0..staging_depth - 1 do
        if k < next_chan[i][v].stage_count then
          next_stage[i][v][k].seq := !next_stage[i][v][k].seq;
        endif;
      endfor;
      for p: output_id do
        if next_out[p].write_valid & next_out[p].write_input = i & next_out[p].write_vc = v then
          next_write_data[p].seq := !next_write_data[p].seq;
        endif;
      endfor;
    endif;
  endfor;

  unit := next_unit;
  port := next_port;
  read_data := next_read_data;
  chan := next_chan;
  sram := next_sram;
  stage := next_stage;
  out := next_out;
  write_data := next_write_data;
  queue := next_queue;
  rotation := (rotation + 1) % children;
  if a.flip then
    tie_pointer := !tie_pointer;
  endif;

  -- cycles without a flit moving while no new head arrives
  if draining & backlog() >= before & backlog() > 0 then
    idle := idle + 1;
  else
    idle := 0;
  endif;
end;
end;

invariant "allocator view matches the staging head"
  forall i: input_id do forall v: vc_id do
    chan[i][v].req_valid = (chan[i][v].stage_count > 0)
    & (chan[i][v].stage_count = 0
       | (chan[i][v].req_head = stage[i][v][0].head
          & chan[i][v].req_tail = stage[i][v][0].tail
          & chan[i][v].req_up = stage[i][v][0].route_up))
  end end;

invariant "free entries match the output queue"
  forall o: output_id do forall v: vc_id do
    queue[o][v].free + queue[o][v].count + (queue[o][v].pop ? 1 : 0)
    + (out[o].write_valid & out[o].write_vc = v ? 1 : 0) = queue_depth
  end end;

invariant "an input channel never holds more than its credit limit"
  forall i: input_id do forall v: vc_id do
    occupancy(i, v) <= limit(i, v)
  end end;

invariant "flits keep moving once new heads stop"
  idle < idle_limit;
