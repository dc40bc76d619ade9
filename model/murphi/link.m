const
  buffer_depth: 2;
  queue_depth: 3;
  -- cycles from one configuration write to the next at either end
  write_gap: 1;
  -- a write may set the enable bit again in the cycle after a protocol error cleared it
  error_race: true;
  -- credit limit of the other channel, the smallest at which it can take the write port every cycle
  other_limit: 2;
  -- the partner uses a credit one cycle after seeing it (the fastest allowed), not two as this design does
  fast_partner: false;

type
  depth_count: 0..buffer_depth;
  queue_count: 0..queue_depth;
  gap_count: 0..write_gap - 1;
  limit_value: 1..buffer_depth;
  other_count: 0..other_limit;

  -- keep, write the enable bit to its other value, core reset, and at the receiver write the credit limit
  control: enum { keep, toggle, reset, relimit };
  sender_control: enum { sender_keep, sender_toggle, sender_reset };

  -- The other channel takes the receiver's write port on a credit, sends a flit
  -- without one, or has a packet open in the cycle in which the modelled
  -- channel's packet is cut, as channel 0 or as channel 1 of the port.
  interference: enum { quiet, other_write, other_violation, open_zero, open_one };

  -- the other channel owes a completion flit, and its index in the port
  other_state: enum { uncut, cut_zero, cut_one };

  flit: record
    index: 0..1;
    length: 1..2;
    zero: boolean;
    err: boolean;
  end;

  -- The stale flag of the RTL, and the checker's mark of a flit granted before
  -- a link fall.
  entry_state: record
    stale: boolean;
    old: boolean;
  end;

  sender: record
    enable: boolean;
    wait: gap_count;
    own_up: boolean;
    own_up_sent: boolean;
    partner_up: boolean;

    free: queue_count;
    held: boolean;
    dropping: boolean;
    open: boolean;
    xbar_valid: boolean;
    xbar: flit;

    queue: array [0..queue_depth - 1] of flit;
    entry: array [0..queue_depth - 1] of entry_state;
    count: queue_count;
    credit_in: boolean;
    credits: depth_count;
    pop: boolean;
    out_valid: boolean;
    out: flit;

    -- checker marks of flits granted before a link fall
    open_old: boolean;
    xbar_old: boolean;
    out_old: boolean;
  end;

  receiver: record
    enable: boolean;
    wait: gap_count;
    own_up: boolean;
    own_up_sent: boolean;
    partner_up: boolean;
    violated: boolean;
    fault: boolean;

    port_valid: boolean;
    port: flit;
    held: depth_count;
    given: depth_count;
    occupancy: depth_count;
    stored: depth_count;
    left: boolean;
    remaining: 0..1;
    cut: boolean;
    credit_decided: boolean;
    credit_seen: boolean;
    limit: limit_value;
    buffer: array [0..buffer_depth - 1] of flit;

    -- The other channel keeps only its count of credits given. Its flit may take
    -- the write port in any cycle while that count is above 0, which covers a
    -- sender that never pauses and every sender slower than that.
    other_given: other_count;
    other_cut: other_state;
    held_off: other_count;

    -- Packets of at most 2 flits owe at most one completion flit per cut channel.
    -- The count runs from the cut while every cut channel has room.
    budget: 0..2;
    room_lost: boolean;
    completion_done: boolean;
  end;

  checker: record
    open: boolean;
  end;

var
  a: sender;
  b: receiver;
  check: checker;
  settled: boolean;

procedure reset_sender(var s: sender);
var
  credit_in: boolean;
begin
  credit_in := s.credit_in;
  undefine s;
  s.enable := false;
  s.wait := write_gap - 1;
  s.own_up := false;
  s.own_up_sent := false;
  s.partner_up := false;
  s.free := queue_depth;
  s.held := false;
  s.dropping := false;
  s.open := false;
  s.xbar_valid := false;
  s.count := 0;
  s.credit_in := credit_in;
  s.credits := 0;
  s.pop := false;
  s.out_valid := false;
end;

procedure reset_receiver(var r: receiver);
begin
  undefine r;
  r.enable := false;
  r.wait := write_gap - 1;
  r.own_up := false;
  r.own_up_sent := false;
  r.partner_up := false;
  r.violated := false;
  r.fault := false;
  r.port_valid := false;
  r.held := 0;
  r.given := 0;
  r.occupancy := 0;
  r.stored := 0;
  r.left := false;
  r.remaining := 0;
  r.cut := false;
  r.credit_decided := false;
  r.credit_seen := false;
  r.limit := buffer_depth;
  r.other_given := 0;
  r.other_cut := uncut;
  r.held_off := 0;
  r.completion_done := false;
end;

procedure reset_checker();
begin
  undefine check;
  check.open := false;
end;

function wait_next(wait: gap_count; write: boolean): gap_count;
begin
  if write then
    return write_gap - 1;
  elsif wait > 0 then
    return wait - 1;
  else
    return 0;
  endif;
end;

-- flits leaving the receiver's buffer
procedure deliver(f: flit);
begin
  if !check.open then
    assert !f.zero & f.index = 0 "a flit taken as a head is not one";
    assert !f.err "err on a packet that was not cut";
    check.open := f.length = 2;
  else
    if !f.zero then
      assert f.index = 1 "a head where the rest of a packet was expected";
    endif;
    assert f.err = f.zero "err mark does not match the completion";
    check.open := false;
  endif;
end;

function a_link_up(): boolean;
begin
  return a.own_up & a.partner_up;
end;

function b_link_up(): boolean;
begin
  return b.own_up & b.partner_up;
end;

function b_port_link_up(): boolean;
begin
  return b.own_up_sent & b.partner_up;
end;

function b_pin_credit(): boolean;
begin
  return b.credit_decided & b_link_up();
end;

function a_credit_now(): boolean;
begin
  return fast_partner ? b_pin_credit() : a.credit_in;
end;

function a_head_stale(): boolean;
begin
  return a.count > 0 & a.entry[0].stale;
end;

function a_ready(): boolean;
begin
  return a_link_up() & a.count > 0 & !a_head_stale() & (a.credits > 0 | a_credit_now());
end;

function b_accept(): boolean;
begin
  return b.port_valid & b_port_link_up() & !b.violated & b.held > 0;
end;

function completion_ready(): boolean;
begin
  return b.cut & b.occupancy < buffer_depth;
end;

-- allocator gates for a head and for the next flit of a held packet
function head_open(): boolean;
begin
  return !a.held & (a.free > 0 | !a_link_up());
end;

function flit_open(): boolean;
begin
  return a.free > 0 | !a_link_up() | a.dropping;
end;

function drained(): boolean;
begin
  return a_link_up() & b_link_up() & b_port_link_up() & !b.violated
       & !a.open & !a.xbar_valid & a.count = 0 & !a.out_valid & !a.pop
       & !b.port_valid & b.occupancy = 0 & !b.left & b.remaining = 0 & !b.cut
       & !b.credit_decided & !b.credit_seen & (fast_partner | !a.credit_in)
       & a.credits = b.held & b.held = b.given & b.given >= b.limit
       & a.free = queue_depth & b.other_given = other_limit & b.other_cut = uncut;
end;

startstate
begin
  a.credit_in := false;
  reset_sender(a);
  reset_receiver(b);
  reset_checker();
  settled := false;
end;

rule "settle"
  !settled
==>
begin
  settled := true;
end;

ruleset a_control: sender_control; b_control: control; offer: 0..2; drain: boolean;
        other_send: boolean; other: interference do
rule "cycle"
  -- a flit leaves the receiver's buffer
  (!drain | b.stored > 0)

  -- the other channel
  & (other = quiet
     | (other = other_write & !b.port_valid & b_port_link_up() & !b.violated & b.other_given > 0)
     | (other = other_violation & !settled & !b.port_valid & b_port_link_up() & !b.violated)
     | ((other = open_zero | other = open_one)
        & b_control != reset & !b_link_up() & b.remaining != 0 & !b.cut & b.other_cut = uncut))
  & (!other_send | a_ready())

  -- the allocator offers a head of 1 or 2 flits, or the next flit of the open packet
  & (offer = 0 | (a_control != sender_reset & (a.open ? offer = 1 & flit_open() : head_open())))

  -- software and resets
  & (a_control != sender_toggle | a.wait = 0)
  & (b_control != toggle | b.wait = 0)
  & (b_control != relimit | b.wait = 0)
  & (!settled | (a_control != sender_reset & b_control != reset & b_control != relimit
                 & (a_control != sender_toggle | !a.enable) & (b_control != toggle | !b.enable)))

  -- a reset overrides these choices, so only one of each is taken
  & (a_control != sender_reset | !other_send)
  & (b_control != reset | (!drain & other = quiet))
==>
var
  na: sender;
  nb: receiver;
  a_up: boolean;
  b_up: boolean;
  pin_credit: boolean;
  credit_now: boolean;
  sent: boolean;
  leave_queue: boolean;
  head: boolean;
  tail: boolean;
  keep: boolean;
  write_queue: boolean;
  granted: flit;
  granted_old: boolean;
  accept: boolean;
  accept_other: boolean;
  violation: boolean;
  this_ready: boolean;
  zero_ready: boolean;
  one_ready: boolean;
  complete_zero: boolean;
  complete_one: boolean;
  completion_pending: boolean;
  complete: boolean;
  complete_other: boolean;
  other_credit: boolean;
  write: boolean;
  written: flit;
  credit: boolean;
  leave: boolean;
  write_head: boolean;
begin
  na := a;
  nb := b;
  a_up := a_link_up();
  b_up := b_link_up();
  pin_credit := b_pin_credit();
  credit_now := a_credit_now();

  -- sender output queue, a stale head discarded also after link-up
  sent := a_ready() & !other_send;
  leave_queue := sent | (a.count > 0 & (a_head_stale() | !a_up));
  assert !(leave_queue & !sent & a_up & !a.entry[0].old) "a flit granted after the last link fall was discarded";
  na.out_valid := sent;
  if sent then
    na.out := a.queue[0];
    na.out_old := a.entry[0].old;
  else
    undefine na.out;
    undefine na.out_old;
  endif;
  na.pop := leave_queue;
  if leave_queue then
    for i := 0 to queue_depth - 2 do
      na.queue[i] := a.queue[i + 1];
      na.entry[i] := a.entry[i + 1];
    endfor;
    undefine na.queue[queue_depth - 1];
    undefine na.entry[queue_depth - 1];
    na.count := a.count - 1;
  endif;
  if a.xbar_valid then
    assert a.count < queue_depth "write into a full output queue";
    na.queue[na.count] := a.xbar;
    na.entry[na.count].stale := false;
    na.entry[na.count].old := a.xbar_old;
    na.count := na.count + 1;
  endif;
  undefine na.xbar;
  undefine na.xbar_old;

  -- Every flag is set in a cycle with the link down. Flags of empty entries are
  -- left undefined, since a write sets or clears the flag of its own entry.
  if !a_up then
    for i := 0 to queue_depth - 1 do
      if i < na.count then
        na.entry[i].stale := true;
        na.entry[i].old := true;
      endif;
    endfor;
  endif;

  -- sender link credits
  if a_up then
    assert a.credits + (credit_now ? 1 : 0) - (sent ? 1 : 0) <= buffer_depth "sender holds more credits than the buffer";
    na.credits := a.credits + (credit_now ? 1 : 0) - (sent ? 1 : 0);
  else
    na.credits := 0;
  endif;
  na.credit_in := fast_partner ? false : pin_credit;

  -- allocator for this output channel
  head := !a.open;
  tail := a.open | offer = 1;
  keep := a_up & !a.dropping;
  write_queue := offer > 0 & keep;
  if offer > 0 then
    undefine granted;
    granted.zero := false;
    granted.err := false;
    if head then
      granted.index := 0;
      granted.length := offer;
      granted_old := false;
    else
      granted.index := 1;
      granted_old := a.open_old;
    endif;
    na.open := !tail;
    if tail then
      na.held := false;
      na.dropping := false;
      undefine na.open_old;
    else
      na.held := true;
      na.dropping := !keep;
      na.open_old := granted_old | !a_up;
    endif;
  else
    na.dropping := a.dropping | (a.held & !a_up);
    if a.open then
      na.open_old := a.open_old | !a_up;
    endif;
  endif;
  na.xbar_valid := write_queue;
  if write_queue then
    na.xbar := granted;
    na.xbar_old := granted_old;
  endif;
  na.free := a.free - (write_queue ? 1 : 0) + (a.pop ? 1 : 0);

  -- receiver write port, incoming flits before completion, channel 0 before channel 1
  accept := b_accept();
  accept_other := other = other_write;
  violation := other = other_violation;
  this_ready := completion_ready();
  if b.other_cut = cut_zero then
    zero_ready := true;
    one_ready := this_ready;
  else
    zero_ready := this_ready;
    one_ready := b.other_cut = cut_one;
  endif;
  completion_pending := zero_ready | one_ready;
  complete_zero := zero_ready & !accept & !accept_other;
  complete_one := one_ready & !accept & !accept_other & !zero_ready;
  assert !(complete_one & zero_ready) "channel 1 completed while channel 0 had a completion ready";
  complete := b.other_cut = cut_zero ? complete_one : complete_zero;
  complete_other := b.other_cut = cut_zero ? complete_zero : complete_one;
  write := accept | complete;

  -- with no new credits the other channel can take the port at most other_limit times
  if this_ready & !complete then
    assert b.held_off < other_limit "a ready completion lost the write port for too long";
    nb.held_off := b.held_off + 1;
  else
    nb.held_off := 0;
  endif;
  if b.port_valid & b_port_link_up() & !b.violated & b.held = 0 then
    error "flit without a credit on an up link";
  endif;

  write_head := b.remaining = 0;
  if write then
    if accept then
      written := b.port;
    else
      undefine written;
      written.zero := true;
    endif;
    if write_head then
      assert b.port.index = 0 "a body flit arrived where a head was expected";
      written.err := accept & b.port.err;
      nb.remaining := b.port.length - 1;
    else
      written.err := accept ? b.port.err : true;
      nb.remaining := b.remaining - 1;
    endif;
  endif;
  nb.cut := (b.cut | !b_up) & nb.remaining != 0;

  -- the other channel's completion
  if other = open_zero then
    nb.other_cut := cut_zero;
  elsif other = open_one then
    nb.other_cut := cut_one;
  elsif complete_other then
    nb.other_cut := uncut;
  endif;

  -- with room throughout, one completion flit a cycle from the cut on
  if b.cut | b.other_cut != uncut then
    if b.room_lost | (b.cut & b.occupancy = buffer_depth) then
      nb.room_lost := true;
      undefine nb.budget;
    else
      assert b.budget > 0 "a completion was not written within the bound";
      nb.budget := b.budget - 1;
    endif;
  endif;
  if (nb.cut & !b.cut) | (nb.other_cut != uncut & b.other_cut = uncut) then
    nb.budget := (nb.cut ? 1 : 0) + (nb.other_cut != uncut ? 1 : 0);
    nb.room_lost := false;
  endif;
  if !nb.cut & nb.other_cut = uncut then
    undefine nb.budget;
    undefine nb.room_lost;
  endif;

  -- receiver buffer, whose counts take a flit off in the cycle after it leaves
  if drain then
    deliver(b.buffer[0]);
    for i := 0 to buffer_depth - 2 do
      nb.buffer[i] := b.buffer[i + 1];
    endfor;
    undefine nb.buffer[buffer_depth - 1];
    nb.stored := b.stored - 1;
  endif;
  if write then
    assert nb.stored < buffer_depth "receiver buffer overflow";
    nb.buffer[nb.stored] := written;
    nb.stored := nb.stored + 1;
  endif;
  leave := b.left;
  nb.left := drain;
  assert b.occupancy + (write ? 1 : 0) >= (leave ? 1 : 0) "occupancy below zero";
  assert b.occupancy + (write ? 1 : 0) - (leave ? 1 : 0) <= buffer_depth "receiver buffer overflow";
  nb.occupancy := b.occupancy + (write ? 1 : 0) - (leave ? 1 : 0);

  -- receiver credits, none on either channel while a completion is ready
  credit := b_up & !b.violated & !b.cut & !completion_pending & b.given < b.limit;
  other_credit := b_up & !b.violated & b.other_cut = uncut & !completion_pending & b.other_given < other_limit;
  nb.credit_decided := credit;
  if b_up & b.other_cut = uncut then
    nb.other_given := b.other_given + (other_credit ? 1 : 0) - (accept_other ? 1 : 0);
  else
    nb.other_given := 0;
  endif;

  -- both channels decide a credit in the cycle after the port's last completion write
  if b.completion_done & b_up & !b.violated then
    assert (credit | b.given >= b.limit) & (other_credit | b.other_given = other_limit) "no credit in the cycle after the last completion write";
  endif;
  nb.completion_done := (b.cut | b.other_cut != uncut) & !nb.cut & nb.other_cut = uncut;
  nb.credit_seen := pin_credit;
  if b_up & !b.cut then
    assert b.given + (credit ? 1 : 0) >= (leave ? 1 : 0) "a flit left without a credit given";
    nb.given := b.given + (credit ? 1 : 0) - (leave ? 1 : 0);
  else
    nb.given := nb.occupancy;
  endif;
  if b_up then
    assert b.held + (b.credit_seen ? 1 : 0) >= (accept ? 1 : 0) "held credits below zero";
    nb.held := b.held + (b.credit_seen ? 1 : 0) - (accept ? 1 : 0);
  else
    nb.held := 0;
  endif;

  -- receiver port register and link state
  nb.port_valid := a.out_valid;
  nb.port := a.out;
  nb.fault := violation;
  nb.violated := (b.violated | violation) & (b.own_up | b.own_up_sent);
  nb.own_up := b.enable & (b.own_up | !b.own_up_sent);
  nb.own_up_sent := b.own_up;
  nb.partner_up := a.own_up;
  na.own_up := a.enable & (a.own_up | !a.own_up_sent);
  na.own_up_sent := a.own_up;
  na.partner_up := b.own_up;

  -- configuration writes, the protocol error winning over a write
  na.enable := a_control = sender_toggle ? !a.enable : a.enable;
  na.wait := wait_next(a.wait, a_control = sender_toggle);
  if b.fault then
    nb.enable := false;
  elsif b_control = toggle then
    nb.enable := !b.enable;
  endif;
  nb.wait := wait_next(b.wait, b_control = toggle | b_control = relimit | (b.fault & !error_race));
  if b_control = relimit then
    nb.limit := b.limit = buffer_depth ? 1 : b.limit + 1;
  endif;

  -- core resets
  if a_control = sender_reset then
    reset_sender(na);
  endif;
  if b_control = reset then
    reset_receiver(nb);
    reset_checker();
  endif;

  a := na;
  b := nb;
end;
end;

invariant "no flit from before a link fall is sent after link-up"
  !(a.out_valid & a.out_old);

invariant "credits given cover the buffered flits"
  b.given >= b.occupancy;

invariant "a protocol error ends with the port down"
  !(b.violated & !b.fault & b.enable & b.own_up & b.own_up_sent);

invariant "no credit lost or duplicated while the link is quiet"
  (a_link_up() & b_link_up() & b_port_link_up() & !b.violated & !b.cut
   & !a.out_valid & !b.port_valid & !b.credit_decided & !b.credit_seen
   & (fast_partner | !a.credit_in))
  -> (a.credits = b.held & b.given = b.held + b.occupancy);

liveness "the link drains once software stops"
  !settled | drained();
