const
  PORTS   : 2;
  PACKETS : 2;                     -- data packets of a full frame
  RING    : 2;                     -- frame entries, 4 in the RTL
  RESEND  : 4;                     -- resend FIFO entries, 8 in the RTL
  STREAM  : 2;                     -- cycles in D_STREAM, 4 plus the words in the RTL
  LOSSES  : 1;                     -- port losses between two empty rings
  DEADLOCK_RUN : false;            -- ports can freeze, and frames arrive full or cut, never empty

  -- planted faults, all false in the real model
  FAULT_NO_MOVE   : false;         -- slots of a lost port are dropped instead of resent
  FAULT_THIRD_SLOT : false;        -- a port can be given a third packet
  FAULT_RECHECK_IN : false;        -- a loss during the release check is forgotten
  FAULT_CANCEL_WAIT : false;       -- the cancel packet does not wait for the slots
  FAULT_RECHECK_DATA : false;      -- a frame without data packets left is rechecked
  FAULT_CANCEL_STUCK : false;      -- a cancelled frame is never retired

type
  port_t   : 0..PORTS-1;
  mask_t   : 0..(1 << PORTS) - 1;
  entry_t  : 0..RING-1;
  pointer_t : 0..2*RING-1;
  index_t  : 0..PACKETS;
  data_t   : 0..PACKETS-1;
  unsent_t : 0..PACKETS+3;

  pkt_rec_t : record
    frame    : entry_t;
    index    : index_t;
    last     : boolean;
    cancel   : boolean;
    overflow : boolean;
  end;

  frame_rec_t : record
    packets  : index_t;
    overflow : boolean;
  end;

  state_t : enum { D_IDLE, D_CHECK_IN, D_CHECK_DOWN, D_STREAM, D_GAP };
  check_state_t : enum { C_IDLE, C_MULTIPLY, C_PORTS, C_SUM, C_COMPARE, C_DONE };
  desc_kind_t : enum { DESC_FRAME, DESC_PACKET, DESC_RESTART };

  -- one eth_tx, reduced to its two data slots
  mac_t : record
    held    : 0..2;
    slot    : array [0..1] of pkt_rec_t;
    writing : boolean;
  end;

  -- what the receiver has seen of one ring entry
  wire_t : record
    copies       : array [data_t] of boolean;
    final_copies : boolean;
    spare        : boolean;        -- a lost port held a packet of this frame, so copies may repeat
    cancel_seen  : boolean;
  end;

var
  -- inputs of the current cycle
  port_up      : array [port_t] of boolean;

  -- descriptor store
  store_count  : 0..PACKETS+2;
  store_kind   : array [0..PACKETS+1] of desc_kind_t;
  store_packets : index_t;         -- packet count of the frame entry at the store head

  -- frame ring
  ring         : array [entry_t] of frame_rec_t;
  ring_valid   : array [entry_t] of boolean;
  unsent       : array [entry_t] of unsent_t;
  unsent_down_q : array [entry_t] of 0..PORTS+3;
  act_adjust_q : -PACKETS..1;
  act_q        : entry_t;
  retire_q     : boolean;
  cancelled    : array [entry_t] of boolean;
  head, tail   : pointer_t;

  -- newest frame
  active, drain, final_pending, final_cancel, recheck : boolean;
  data_left    : boolean;          -- active and taken below the packet count
  act_in_slots : boolean;          -- a port slot held a packet of the newest frame last cycle
  act          : entry_t;
  taken        : index_t;
  dispatched   : index_t;
  in_packets   : index_t;

  -- deadline check
  state        : state_t;
  check_state  : check_state_t;
  check_ok     : boolean;
  sampled      : array [port_t] of boolean;

  -- ports
  slot_count   : array [port_t] of 0..3;
  slot_rec     : array [port_t] of array [0..2] of pkt_rec_t;
  lost         : array [port_t] of boolean;

  -- resend FIFO
  resend_count : 0..RESEND;
  resend       : array [0..RESEND-1] of pkt_rec_t;

  -- held packet and stream
  held         : pkt_rec_t;
  held_valid, held_resend, held_drop, held_settled : boolean;
  stream_rec   : pkt_rec_t;
  stream_port  : port_t;
  stream_count : 0..STREAM-1;
  out_valid, out_last : boolean;
  out_port     : port_t;

  -- environment and checks
  mac          : array [port_t] of mac_t;
  wire         : array [entry_t] of wire_t;
  losses       : 0..LOSSES;
  frozen       : boolean;
  loss_unseen  : boolean;          -- a port fell after the running check sampled the ports

-- HELPERS

function bit(m : mask_t; p : port_t) : boolean;
begin
  return ((m >> p) & 1) = 1;
end;

function falls(m : mask_t) : 0..PORTS;
var n : 0..PORTS;
begin
  n := 0;
  for p : port_t do
    if port_up[p] & !bit(m, p) then n := n + 1; endif;
  endfor;
  return n;
end;

function up_mask() : mask_t;
var m : mask_t;
begin
  m := 0;
  for p : port_t do
    if port_up[p] then m := m + (1 << p); endif;
  endfor;
  return m;
end;

function drained() : boolean;
begin
  return head = tail & !active & state = D_IDLE & store_count = 0 & resend_count = 0 & !held_valid & !retire_q;
end;

function ring_empty() : boolean;
begin
  return head = tail;
end;

function ring_full() : boolean;
begin
  return head != tail & head % RING = tail % RING;
end;

procedure pop_store();
begin
  for i := 0 to PACKETS do
    if i + 1 < store_count then store_kind[i] := store_kind[i+1]; endif;
  endfor;
  store_count := store_count - 1;
  undefine store_kind[store_count];
  if store_count = 0 then undefine store_packets; endif;
end;

procedure pop_resend();
begin
  for i := 0 to RESEND-2 do
    if i + 1 < resend_count then resend[i] := resend[i+1]; endif;
  endfor;
  resend_count := resend_count - 1;
  undefine resend[resend_count];
end;

function records_of(f : entry_t) : 0..16;
var n : 0..16;
begin
  n := 0;
  for p : port_t do
    for i := 0 to 2 do
      if i < slot_count[p] & slot_rec[p][i].frame = f then n := n + 1; endif;
    endfor;
  endfor;
  for i := 0 to RESEND-1 do
    if i < resend_count & resend[i].frame = f then n := n + 1; endif;
  endfor;
  if held_valid & held.frame = f then n := n + 1; endif;
  return n;
end;

function slots_hold(f : entry_t) : boolean;
begin
  for p : port_t do
    for i := 0 to 2 do
      if i < slot_count[p] & slot_rec[p][i].frame = f then return true; endif;
    endfor;
  endfor;
  return false;
end;

-- packets the RTL still owes for entry f
function expected_unsent(f : entry_t) : 0..16;
var n : 0..16;
begin
  n := records_of(f);
  if active & act = f then
    n := n + ring[f].packets - taken;
    if final_pending then n := n + 1; endif;
  endif;
  return n;
end;

procedure mark_spare(packet : pkt_rec_t);
begin
  wire[packet.frame].spare := true;
end;

-- A packet is complete on the wire. The receiver sees it.
procedure deliver(packet : pkt_rec_t);
var f : entry_t;
begin
  f := packet.frame;
  if !ring_valid[f] then error "packet of a retired frame on the wire"; endif;
  if wire[f].cancel_seen & !packet.cancel then error "packet follows the cancel packet of its count"; endif;
  if packet.cancel | packet.overflow | ring[f].packets = 0 then
    if wire[f].final_copies & !wire[f].spare then error "final packet twice without a port loss"; endif;
    wire[f].final_copies := true;
    if packet.cancel then wire[f].cancel_seen := true; endif;
  else
    if packet.index >= ring[f].packets then error "data packet index beyond the frame"; endif;
    if wire[f].copies[packet.index] & !wire[f].spare then
      error "duplicate packet without a port loss";
    endif;
    wire[f].copies[packet.index] := true;
  endif;
end;

-- ONE TX CLOCK CYCLE
-- up is port_up for this cycle, sent is pkt_sent, short marks ports whose tokens fall short,
-- ok is the check result and arrive adds a frame's descriptors to the store. Outside C_COMPARE,
-- ok stands for a full row release window, which keeps a packet entry from being loaded. It is
-- offered only in the cycles where it changes something. Folding it into ok adds no rules, which
-- keeps the run inside its time limit.

ruleset up : mask_t; sent : mask_t; short : mask_t; ok : boolean; arrive : 0..3 do
rule "cycle"
  (arrive != 1 | !DEADLOCK_RUN) &
  (arrive = 0 | store_count = 0 & !frozen) &
  (!ok | check_state = C_COMPARE & exists p : port_t do sampled[p] endexists
       | check_state != C_COMPARE & state = D_IDLE & !held_valid & resend_count = 0 & data_left &
         store_count > 0 & store_kind[0] = DESC_PACKET) &
  (short = 0 | state = D_IDLE & held_valid & held_settled) &
  (!frozen | up = up_mask()) &
  falls(up) <= losses &
  (forall p : port_t do !bit(sent, p) | port_up[p] & bit(up, p) & mac[p].held > 0 endforall)
==>
var
  eligible, sent_ok : array [port_t] of boolean;
  pkt_ready : array [port_t] of boolean;
  chosen : port_t;
  chosen_valid : boolean;
  cand : pkt_rec_t;
  cand_valid, cand_resend, cand_fifo, cand_final, cand_drop : boolean;
  held_back : boolean;
  desc_valid : boolean;
  desc_kind : desc_kind_t;
  recheck_go, dispatch_idle, assign_now, load_now, discard_now, cut_now, held_kill : boolean;
  stream_end, stream_abort, intake_go, retire, retire_ready, ring_write : boolean;
  mover_valid : boolean;
  mover_port : port_t;
  resend_push : boolean;
  head_idx, tail_idx : entry_t;
  unsent_down : array [entry_t] of 0..PORTS+3;
  act_adjust : -PACKETS..1;
  next_act_q : entry_t;
  next_act_in_slots : boolean;
  next_recheck : boolean;
  frame_discard : boolean;
  next_out_valid, next_out_last : boolean;
  removal : boolean;
  check_requested : boolean;
  next_held_settled : boolean;
  port_up_q : array [port_t] of boolean;
begin
  -- PORT INPUTS
  for p : port_t do
    if port_up[p] & !bit(up, p) then
      losses := losses - 1;
    endif;
    port_up_q[p] := port_up[p];
    port_up[p] := bit(up, p);
  endfor;

  -- COMBINATIONAL
  held_back := ok & check_state != C_COMPARE;
  desc_valid := store_count > 0;
  if desc_valid then desc_kind := store_kind[0]; else undefine desc_kind; endif;

  for p : port_t do
    pkt_ready[p] := port_up[p] & mac[p].held + (mac[p].writing ? 1 : 0) < 2;
    if FAULT_THIRD_SLOT then
      pkt_ready[p] := port_up[p];
    endif;
    eligible[p] := port_up[p] & !lost[p] & pkt_ready[p] & slot_count[p] < (FAULT_THIRD_SLOT ? 3 : 2)
                   & !bit(short, p);
    sent_ok[p] := bit(sent, p) & port_up[p] & !lost[p] & slot_count[p] != 0;
  endfor;

  -- The RTL takes the first eligible port from turn. Here short can hide any set of ports,
  -- so the lowest eligible port covers every choice that turn and the token buckets make.
  chosen_valid := false;
  chosen := 0;
  for j := PORTS-1 to 0 by -1 do
    if eligible[j] then
      chosen := j;
      chosen_valid := true;
    endif;
  endfor;

  cand_valid := false; cand_resend := false; cand_fifo := false; cand_final := false; cand_drop := false;
  undefine cand;
  if resend_count > 0 then
    cand_resend := true;
    cand := resend[0];
    cand_drop := cancelled[cand.frame] & !cand.cancel & !cand.overflow;
    cand_valid := true;
  elsif data_left then
    if desc_valid then
      if desc_kind = DESC_PACKET & !held_back then
        cand_fifo := true;
        cand_drop := drain;
        cand.frame := act;
        cand.index := dispatched;
        cand.last := taken = ring[act].packets - 1;
        cand.cancel := false;
        cand.overflow := false;
        cand_valid := true;
      endif;
    endif;
  elsif active & final_pending & !(!FAULT_CANCEL_WAIT & final_cancel & act_in_slots) then
    cand_final := true;
    cand.frame := act;
    cand.index := dispatched;
    cand.last := true;
    cand.cancel := final_cancel;
    cand.overflow := ring[act].packets != 0 | cancelled[act];
    cand_valid := true;
  endif;

  recheck_go    := state = D_IDLE & recheck & !drain & (FAULT_RECHECK_DATA ? active : data_left);
  dispatch_idle := state = D_IDLE & !recheck_go;
  assign_now    := dispatch_idle & held_valid & !held_drop & held_settled & chosen_valid;
  load_now      := dispatch_idle & !held_valid & cand_valid;
  discard_now   := dispatch_idle & held_valid & held_drop;
  cut_now       := dispatch_idle & !held_valid & resend_count = 0 & data_left &
                   desc_valid & desc_kind = DESC_RESTART;
  held_kill     := state = D_CHECK_DOWN & check_state = C_DONE & !check_ok & held_valid & !held_drop &
                   held.frame = act & !held.cancel & !held.overflow;

  stream_end    := state = D_STREAM & stream_count = STREAM - 1;
  stream_abort  := state = D_STREAM & !port_up[stream_port];

  mover_valid := false;
  mover_port := 0;
  for i := PORTS-1 to 0 by -1 do
    if lost[i] & slot_count[i] != 0 then
      mover_valid := true;
      mover_port := i;
    endif;
  endfor;
  resend_push := mover_valid & resend_count < RESEND;

  head_idx := head % RING;
  tail_idx := tail % RING;
  retire_ready := !ring_empty() & unsent[head_idx] = 0 & !(active & act = head_idx)
                  & !(FAULT_CANCEL_STUCK & cancelled[head_idx]);
  retire := retire_q;

  intake_go := !active & !ring_full() & state = D_IDLE & desc_valid & !assign_now & !load_now & !discard_now;
  ring_write := state = D_CHECK_IN & check_state = C_DONE;
  frame_discard := !check_ok;
  next_out_valid := state = D_STREAM & !stream_abort;
  check_requested := state = D_CHECK_IN | state = D_CHECK_DOWN;
  next_held_settled := held_valid & !load_now;
  next_out_last := stream_end;
  next_act_q := 0;
  next_act_in_slots := active & slots_hold(act);

  -- PORTS AND THEIR SLOTS
  -- The port takes the word that leaves the output register this cycle.
  for p : port_t do
    if !port_up[p] then
      for i := 0 to 1 do
        if i < mac[p].held then mark_spare(mac[p].slot[i]); endif;
      endfor;
      if mac[p].writing then mark_spare(stream_rec); endif;
      mac[p].held := 0;
      mac[p].writing := false;
      undefine mac[p].slot;
    else
      if bit(sent, p) then
        if sent_ok[p] & slot_rec[p][0] != mac[p].slot[0] then error "sent report for another packet"; endif;
        deliver(mac[p].slot[0]);
        mac[p].slot[0] := mac[p].slot[1];
        undefine mac[p].slot[1];
        mac[p].held := mac[p].held - 1;
      endif;
      if out_valid & out_port = p then
        if out_last then
          if mac[p].held = 2 then error "port holds more than one packet ahead"; endif;
          mac[p].slot[mac[p].held] := stream_rec;
          mac[p].held := mac[p].held + 1;
          mac[p].writing := false;
        else
          mac[p].writing := true;
        endif;
      endif;
    endif;
  endfor;

  for p : port_t do
    if bit(sent, p) & !sent_ok[p] then error "pkt_sent ignored"; endif;
  endfor;

  -- per-frame counts, taken before the slots move
  for f : entry_t do
    unsent_down[f] := 0;
    for p : port_t do
      if sent_ok[p] & slot_rec[p][0].frame = f then unsent_down[f] := unsent_down[f] + 1; endif;
    endfor;
    if discard_now & held.frame = f then unsent_down[f] := unsent_down[f] + 1; endif;
    if held_kill & held.frame = f then unsent_down[f] := unsent_down[f] + 1; endif;
  endfor;

  act_adjust := 0;
  if state = D_CHECK_DOWN & check_state = C_DONE & !check_ok then
    act_adjust := 1;
  endif;
  if cut_now then act_adjust := (final_pending ? 0 : 1) - (ring[act].packets - taken); endif;

  -- act_q follows act in the RTL. It is kept at 0 while no adjustment is pending, to save states.
  if act_adjust != 0 then next_act_q := act; endif;

  -- resend FIFO push, from the slot head of the lowest lost port
  if resend_push then
    if FAULT_NO_MOVE then
      unsent_down[slot_rec[mover_port][0].frame] := unsent_down[slot_rec[mover_port][0].frame] + 1;
    else
      resend[resend_count] := slot_rec[mover_port][0];
      resend_count := resend_count + 1;
    endif;
  endif;

  for p : port_t do
    removal := sent_ok[p] | (resend_push & mover_port = p);
    if removal then
      for i := 0 to 1 do
        if i + 1 < slot_count[p] then slot_rec[p][i] := slot_rec[p][i+1]; endif;
      endfor;
      slot_count[p] := slot_count[p] - 1;
      undefine slot_rec[p][slot_count[p]];
    endif;
    if assign_now & chosen = p then
      slot_rec[p][slot_count[p]] := held;
      slot_count[p] := slot_count[p] + 1;
    endif;

    if port_up_q[p] & !port_up[p] then
      lost[p] := true;
    elsif lost[p] & slot_count[p] = 0 then
      lost[p] := false;
    endif;
  endfor;

  -- resend FIFO pop
  if load_now & cand_resend then pop_resend(); endif;

  -- RETIREMENT
  if retire then
    if records_of(head_idx) != 0 then error "space released while a packet is still held"; endif;
    if ring[head_idx].overflow | cancelled[head_idx] | ring[head_idx].packets = 0 then
      if !wire[head_idx].final_copies then error "final packet never sent"; endif;
    else
      for i : data_t do
        if i < ring[head_idx].packets & !wire[head_idx].copies[i] then
          error "packet lost without a cancel";
        endif;
      endfor;
    endif;
    ring_valid[head_idx] := false;
    cancelled[head_idx] := false;
    undefine ring[head_idx];
    undefine wire[head_idx];
    head := (head + 1) % (2 * RING);
  endif;

  -- UNSENT COUNTS
  -- Changes reach the counts two cycles late, as in the RTL.
  for f : entry_t do
    if unsent[f] + ((act_q = f) ? act_adjust_q : 0) < unsent_down_q[f] then
      error "unsent count below zero";
    endif;
    unsent[f] := unsent[f] - unsent_down_q[f] + ((act_q = f) ? act_adjust_q : 0);
  endfor;
  unsent_down_q := unsent_down;
  act_adjust_q := act_adjust;
  act_q := next_act_q;
  retire_q := retire_ready & !retire;

  -- RECHECK REQUEST
  next_recheck := recheck;
  for p : port_t do
    if port_up_q[p] & !port_up[p] then
      if active & !drain then next_recheck := true; endif;
      if state = D_CHECK_IN & (check_state = C_SUM | check_state = C_COMPARE | check_state = C_DONE) then
        loss_unseen := true;
      endif;
      if !FAULT_RECHECK_IN & state = D_CHECK_IN then next_recheck := true; endif;
    endif;
  endfor;

  -- DISPATCH STATE
  switch state
  case D_IDLE:
    if recheck_go then
      next_recheck := false;
      state := D_CHECK_DOWN;
    elsif assign_now then
      state := D_STREAM;
      held_valid := false;
      stream_rec := held;
      stream_port := chosen;
      stream_count := 0;
      undefine held;
    elsif load_now then
      held := cand;
      held_valid := true;
      held_resend := cand_resend;
      held_drop := cand_drop;
      if cand_fifo then
        data_left := !cand.last;
        taken := taken + 1;
        dispatched := dispatched + 1;
      endif;
      if cand_final then
        final_pending := false;
        dispatched := dispatched + 1;
      endif;
    elsif discard_now then
      held_valid := false;
      held_drop := false;
      if !held_resend then dispatched := dispatched - 1; endif;
      undefine held;
    elsif cut_now then
      data_left := false;
      taken := ring[act].packets;
      cancelled[act] := true;
      final_pending := true;
      final_cancel := dispatched != 0;
    elsif active & taken = ring[act].packets & !final_pending then
      active := false;
      act := 0;
      taken := 0;
      dispatched := 0;
      drain := false;
      final_cancel := false;
    elsif intake_go & desc_kind = DESC_FRAME then
      in_packets := store_packets;
      next_recheck := false;
      state := D_CHECK_IN;
    endif;
    if !held_valid then held_resend := false; endif;

  case D_CHECK_IN:
    if check_state = C_DONE then
      if FAULT_RECHECK_IN then
        next_recheck := false;
      endif;
      if loss_unseen & check_ok & in_packets != 0 & !next_recheck then
        error "port lost during the release check is never rechecked";
      endif;
      loss_unseen := false;
      ring_valid[tail_idx] := true;
      ring[tail_idx].packets := in_packets;
      ring[tail_idx].overflow := frame_discard;
      cancelled[tail_idx] := false;
      unsent[tail_idx] := in_packets + ((in_packets = 0 | frame_discard) ? 1 : 0);
      for i : data_t do
        wire[tail_idx].copies[i] := false;
      endfor;
      wire[tail_idx].final_copies := false;
      wire[tail_idx].spare := false;
      wire[tail_idx].cancel_seen := false;
      tail := (tail + 1) % (2 * RING);
      act := tail_idx;
      active := true;
      data_left := in_packets != 0;
      taken := 0;
      dispatched := 0;
      drain := frame_discard;
      final_pending := in_packets = 0 | frame_discard;
      final_cancel := false;
      in_packets := 0;
      state := D_IDLE;
    endif;

  case D_CHECK_DOWN:
    if check_state = C_DONE then
      if held_kill then
        held_valid := false;
        if !held_resend then dispatched := dispatched - 1; endif;
        undefine held;
      endif;
      if !check_ok then
        cancelled[act] := true;
        drain := true;
        final_pending := true;
        final_cancel := dispatched != ((held_kill & !held_resend) ? 1 : 0);
      endif;
      state := D_IDLE;
    endif;

  case D_STREAM:
    if stream_end | stream_abort then
      state := D_GAP;
    else
      stream_count := stream_count + 1;
    endif;

  else
    state := D_IDLE;
    stream_port := 0;
    stream_count := 0;
    undefine stream_rec;
  endswitch;
  recheck := next_recheck;

  -- DEADLINE CHECK
  -- The multiply takes eight cycles in the RTL and one here, since nothing reads it on the way.
  switch check_state
  case C_IDLE:
    if check_requested then check_state := C_MULTIPLY; endif;
  case C_MULTIPLY:
    check_state := C_PORTS;
  case C_PORTS:
    for p : port_t do sampled[p] := port_up[p]; endfor;
    loss_unseen := false;
    check_state := C_SUM;
  case C_SUM:
    check_state := C_COMPARE;
  case C_COMPARE:
    check_ok := ok;
    for p : port_t do sampled[p] := false; endfor;
    check_state := C_DONE;
  else
    check_ok := false;
    check_state := C_IDLE;
  endswitch;

  held_settled := next_held_settled;
  act_in_slots := next_act_in_slots;

  -- OUTPUT REGISTER
  out_valid := next_out_valid;
  out_last := next_out_last;
  out_port := stream_port;

  -- FRESH START FOR THE LOSS BUDGET
  if ring_empty() & !active & resend_count = 0 & store_count = 0 & arrive = 0 then losses := LOSSES; endif;

  -- DESCRIPTORS
  if intake_go | (desc_valid & load_now & cand_fifo) then pop_store(); endif;
  switch arrive
  case 1:
    store_count := 1;
    store_kind[0] := DESC_FRAME;
    store_packets := 0;
  case 2, 3:
    store_count := PACKETS + 1;
    store_kind[0] := DESC_FRAME;
    store_packets := PACKETS;
    for i := 1 to PACKETS do store_kind[i] := DESC_PACKET; endfor;
    if arrive = 3 then
      store_kind[PACKETS] := DESC_RESTART;
    endif;
  endswitch;
end;
endruleset;

-- DEADLOCK CHECK
-- With the ports frozen and at least one of them up, the ring must drain without new frames.
-- A drained frozen state is let go, so that only a stuck one is reported as a deadlock. The
-- frozen states double the state space, so they are explored in a run of their own, without
-- empty frames, which alone more than double it again.

rule "freeze ports"
  DEADLOCK_RUN & !frozen & !drained() & exists p : port_t do port_up[p] endexists
==>
begin
  frozen := true;
endrule;

rule "drained"
  frozen & drained()
==>
begin
  frozen := false;
endrule;

-- START

startstate
begin
  for p : port_t do
    port_up[p] := true;
    sampled[p] := false;
    slot_count[p] := 0;
    undefine slot_rec[p];
    lost[p] := false;
    mac[p].held := 0;
    undefine mac[p].slot;
    mac[p].writing := false;
  endfor;
  store_count := 0;
  undefine store_kind;
  undefine store_packets;
  undefine ring;
  undefine wire;
  for f : entry_t do
    ring_valid[f] := false;
    unsent[f] := 0;
    unsent_down_q[f] := 0;
    cancelled[f] := false;
  endfor;
  act_adjust_q := 0;
  act_q := 0;
  retire_q := false;
  head := 0;
  tail := 0;
  active := false;
  drain := false;
  final_pending := false;
  final_cancel := false;
  recheck := false;
  data_left := false;
  act_in_slots := false;
  act := 0;
  taken := 0;
  dispatched := 0;
  in_packets := 0;
  state := D_IDLE;
  check_state := C_IDLE;
  check_ok := false;
  resend_count := 0;
  undefine resend;
  undefine held;
  held_valid := false;
  held_resend := false;
  held_drop := false;
  held_settled := false;
  undefine stream_rec;
  stream_port := 0;
  stream_count := 0;
  out_valid := false;
  out_last := false;
  out_port := 0;
  losses := LOSSES;
  frozen := false;
  loss_unseen := false;
endstartstate;

-- PROPERTIES

invariant "unsent count matches the packets still owed"
  forall f : entry_t do
    ring_valid[f] -> unsent[f] - unsent_down_q[f] + ((act_q = f) ? act_adjust_q : 0) = expected_unsent(f)
  endforall;

invariant "data_left follows taken"
  active ? data_left = (taken != ring[act].packets) : !data_left;

invariant "at most one packet ahead per port"
  forall p : port_t do slot_count[p] <= 2 & mac[p].held <= 2 endforall;

