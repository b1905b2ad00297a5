-- Quilotoa-RAB core pipeline

const
  PLANES: 2;
  CONTEXTS: 1;
  WINDOW: 4;
  BANKS: 2;
  BEATS: 2;
  SEQ_MOD: 12;
  MERGE_LIMIT: 2;
  LONE_AGE: 2;
  WRITE_AGE: 2;
  RELEASE_DEPTH: 2;
  EGRESS_SLOTS: 2;

type
  Plane: 0..PLANES - 1;
  Context: scalarset(CONTEXTS);
  Seq: 0..SEQ_MOD - 1;
  Slot: 0..WINDOW - 1;
  Bank: 0..BANKS - 1;
  Beat: 0..BEATS - 1;
  Count: 1..2;

  -- sender actions on a plane
  Action: enum { IDLE, NEXT_BEAT, NEW_CELL, REPEAT_CELL, PAST_WINDOW };
  Operation: enum { NONE, WRITE, READ };

  BeatRecord: record
    valid: boolean;
    ctx: Context;
    seq: Seq;
    beat: Beat;
  end;

  X1Record: record
    valid: boolean;
    ctx: Context;
    seq: Seq;
    beat: Beat;
    checked: boolean;
    accepted: boolean;
    look_head: Seq;
    look_occupied: boolean;
  end;

  SlotEvent: record
    valid: boolean;
    ctx: Context;
    slot: Slot;
  end;

  FreeEvent: record
    valid: boolean;
    ctx: Context;
    count: Count;
  end;

  BankRecord: record
    op: Operation;
    ctx: Context;
    slot: Slot;
    beat: Beat;
    seq: Seq;
  end;

  DispatchRecord: record
    valid: boolean;
    ctx: Context;
    seq: Seq;
    count: Count;
    beat: Beat;
  end;

  ReleaseRecord: record
    ctx: Context;
    count: Count;
  end;

  ContextRecord: record
    head: Seq;
    issue: Seq;
    frontier: Seq;
    present: array [Slot] of boolean;
    busy: array [Slot] of boolean;
    owner: array [Slot] of Seq;
    lone_age: 0..LONE_AGE;
  end;

  SenderRecord: record
    head: Seq;
    next: Seq;
  end;

  State: record
    -- sender and plane FIFO heads
    sending: array [Plane] of BeatRecord;
    offer: array [Plane] of BeatRecord;
    sender: array [Context] of SenderRecord;
    bad_cell_allowed: boolean;
    bad_cell_sent: boolean;

    -- write crossbar
    x1: array [Plane] of X1Record;
    cell_accepted: array [Plane] of boolean;
    write_wait: array [Plane] of 0..WRITE_AGE;
    last_accept: array [Plane] of SlotEvent;
    last_free: FreeEvent;
    arrival: array [Plane] of SlotEvent;

    -- banks
    bank: array [Bank] of BankRecord;
    memory: array [Context] of array [Slot] of array [Beat] of Seq;

    -- context array
    context: array [Context] of ContextRecord;

    -- dispatch and egress
    chosen: DispatchRecord;
    last_pick: Context;
    dispatch: DispatchRecord;
    release_count: 0..RELEASE_DEPTH;
    release: array [0..RELEASE_DEPTH - 1] of ReleaseRecord;
    egress_used: 0..EGRESS_SLOTS;
  end;

var
  s: State;

function distance(origin: Seq; target: Seq): Seq;
begin
  return (target + SEQ_MOD - origin) % SEQ_MOD;
end;

function advance(q: Seq; k: 0..SEQ_MOD): Seq;
begin
  return (q + k) % SEQ_MOD;
end;

function bank_of(q: Seq): Bank;
begin
  return q % BANKS;
end;

-- Find whether the bank of a write has been held off long enough
function write_aged(b: Bank): boolean;
begin
  for p: Plane do
    if s.x1[p].valid & s.x1[p].checked & s.x1[p].accepted
        & bank_of(s.x1[p].seq) = b & s.write_wait[p] = WRITE_AGE then
      return true;
    end;
  end;
  return false;
end;

-- Find the read command source of this cycle
function read_source(): DispatchRecord;
var none: DispatchRecord;
begin
  if s.dispatch.valid then
    return s.dispatch;
  end;
  if s.chosen.valid & s.release_count < RELEASE_DEPTH then
    return s.chosen;
  end;
  none.valid := false;
  undefine none.ctx;
  undefine none.seq;
  undefine none.count;
  undefine none.beat;
  return none;
end;

function egress_room(): boolean;
begin
  return s.egress_used < EGRESS_SLOTS;
end;

function reading(): boolean;
begin
  return exists b: Bank do s.bank[b].op = READ end;
end;

function bank_read(b: Bank): boolean;
var r: DispatchRecord;
begin
  r := read_source();
  if !r.valid | !egress_room() then
    return false;
  end;
  return bank_of(r.seq) = b | (r.count = 2 & bank_of(advance(r.seq, 1)) = b);
end;

-- Decide the check of a first beat from the registered lookup and the bypass
function first_beat_accepted(p: Plane): boolean;
var head: Seq;
    occupied: boolean;
    slot: Slot;
    c: Context;
begin
  c := s.x1[p].ctx;
  slot := s.x1[p].seq % WINDOW;
  head := s.x1[p].look_head;
  occupied := s.x1[p].look_occupied;

  -- bypass last cycle's free
  if s.last_free.valid then
    if s.last_free.ctx = c then
      for k := 0 to 1 do
        if k < s.last_free.count & (head + k) % WINDOW = slot then
          occupied := false;
        end;
      end;
      head := advance(head, s.last_free.count);
    end;
  end;

  -- bypass last cycle's accepts
  for q: Plane do
    if s.last_accept[q].valid then
      if s.last_accept[q].ctx = c & s.last_accept[q].slot = slot then
        if !occupied then
          cover "same-slot first beat caught by the accept bypass" true;
        end;
        occupied := true;
      end;
    end;
  end;

  if distance(head, s.x1[p].seq) >= WINDOW then
    cover "window drop" true;
    return false;
  end;
  if occupied then
    cover "duplicate drop" true;
    return false;
  end;

  -- lower-numbered plane wins a slot in one cycle
  for q: Plane do
    if q < p & s.x1[q].valid & !s.x1[q].checked & s.x1[q].beat = 0 then
      if s.x1[q].ctx = c & s.x1[q].seq % WINDOW = slot then
        if first_beat_accepted(q) then
          cover "same-slot first beats in one cycle" true;
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

function x1_accepted(p: Plane): boolean;
begin
  if s.x1[p].beat = 0 & !s.x1[p].checked then
    return first_beat_accepted(p);
  end;
  return s.x1[p].accepted;
end;

-- Grant a bank to the plane that has waited longest, the lower plane on a tie
function x1_granted(p: Plane): boolean;
var b: Bank;
begin
  if !s.x1[p].valid then
    return false;
  end;
  if !x1_accepted(p) then
    return false;
  end;
  b := bank_of(s.x1[p].seq);
  if bank_read(b) then
    return false;
  end;
  for q: Plane do
    if q != p & s.x1[q].valid then
      if bank_of(s.x1[q].seq) = b & x1_accepted(q) then
        if s.write_wait[q] > s.write_wait[p]
            | (s.write_wait[q] = s.write_wait[p] & q < p) then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

function x1_moves(p: Plane): boolean;
begin
  if !s.x1[p].valid then
    return true;
  end;
  if !x1_accepted(p) then
    return true;
  end;
  return x1_granted(p);
end;

-- Fill a FIFO head only when it or X1 is empty
function offer_free(p: Plane): boolean;
begin
  return !s.offer[p].valid | !s.x1[p].valid;
end;

function action_allowed(p: Plane; a: Action; c: Context): boolean;
var open_cell: boolean;
begin
  open_cell := s.sending[p].valid;
  switch a
  case IDLE:
    return true;
  case NEXT_BEAT:
    return open_cell & offer_free(p);
  case NEW_CELL:
    return !s.bad_cell_sent & !open_cell & offer_free(p)
      & distance(s.sender[c].head, s.sender[c].next) < WINDOW;
  case REPEAT_CELL:
    return p = 1 & s.bad_cell_allowed & !s.bad_cell_sent & !open_cell & offer_free(p)
      & s.sender[c].head != s.sender[c].next;
  case PAST_WINDOW:
    return p = 1 & s.bad_cell_allowed & !s.bad_cell_sent & !open_cell & offer_free(p);
  end;
  return false;
end;

-- Pick the candidates of one class: 0 lone aged, 1 pair, 2 lone
function candidate(c: Context; class: 0..2): boolean;
var ready: Seq;
    pending: boolean;
begin
  ready := distance(s.context[c].issue, s.context[c].frontier);
  pending := false;
  for p: Plane do
    if s.arrival[p].valid then
      if s.arrival[p].ctx = c
          & s.arrival[p].slot = s.context[c].frontier % WINDOW then
        pending := true;
      end;
    end;
  end;
  switch class
  case 0:
    return ready = 1 & !pending & s.context[c].lone_age = LONE_AGE;
  case 1:
    return ready >= 2;
  case 2:
    return ready = 1 & !pending;
  end;
  return false;
end;

function uses_aged_bank(c: Context; class: 0..2): boolean;
var q: Seq;
begin
  q := s.context[c].issue;
  if write_aged(bank_of(q)) then
    return true;
  end;
  return class = 1 & write_aged(bank_of(advance(q, 1)));
end;

function eligible(c: Context; class: 0..2): boolean;
var other_free: boolean;
begin
  if !candidate(c, class) then
    return false;
  end;
  if !uses_aged_bank(c, class) then
    return true;
  end;

  -- keep off a starved write's bank while another dispatch is possible
  other_free := false;
  for d: Context do
    for k := 0 to 2 do
      if candidate(d, k) & !uses_aged_bank(d, k) then
        other_free := true;
      end;
    end;
  end;
  return !other_free;
end;

function best_class(): 0..3;
begin
  for k := 0 to 2 do
    for c: Context do
      if eligible(c, k) then
        return k;
      end;
    end;
  end;
  return 3;
end;

function scheduler_loads(): boolean;
var r: DispatchRecord;
begin
  if !s.chosen.valid then
    return true;
  end;
  r := read_source();
  return !s.dispatch.valid & r.valid & egress_room();
end;

-- Take turns between contexts of the best class
function pick(k: 0..2): Context;
var first: Context;
    found: boolean;
begin
  found := false;
  for d: Context do
    if eligible(d, k) then
      if !found then
        first := d;
        found := true;
      end;
      if !isundefined(s.last_pick) then
        if d != s.last_pick then
          return d;
        end;
      end;
    end;
  end;
  return first;
end;

function release_pending(c: Context): 0..2 * RELEASE_DEPTH;
var total: 0..2 * RELEASE_DEPTH;
begin
  total := 0;
  for i := 0 to RELEASE_DEPTH - 1 do
    if i < s.release_count then
      if s.release[i].ctx = c then
        total := total + s.release[i].count;
      end;
    end;
  end;
  return total;
end;

-- Start from reset, with a sender that keeps the rule or one that may not
ruleset bad_cell_allowed: boolean do
  startstate "reset"
  begin
    undefine s;
    s.bad_cell_allowed := bad_cell_allowed;
    s.bad_cell_sent := false;
    for p: Plane do
      s.sending[p].valid := false;
      s.offer[p].valid := false;
      s.x1[p].valid := false;
      s.cell_accepted[p] := false;
      s.write_wait[p] := 0;
      s.last_accept[p].valid := false;
      s.arrival[p].valid := false;
    end;
    s.last_free.valid := false;
    for b: Bank do
      s.bank[b].op := NONE;
    end;
    for c: Context do
      s.sender[c].head := 0;
      s.sender[c].next := 0;
      s.context[c].head := 0;
      s.context[c].issue := 0;
      s.context[c].frontier := 0;
      s.context[c].lone_age := 0;
      for t: Slot do
        s.context[c].present[t] := false;
        s.context[c].busy[t] := false;
      end;
    end;
    s.chosen.valid := false;
    s.dispatch.valid := false;
    s.release_count := 0;
    s.egress_used := 0;
  end;
end;

-- Run one core cycle. Every register takes its next value from the values of
-- the cycle before, so the rule reads only s and writes only n.
ruleset a0: Action; c0: Context; a1: Action; c1: Context;
        egress_ready: boolean; release_pop: boolean do
  rule "cycle"
    action_allowed(0, a0, c0) & action_allowed(1, a1, c1)
    & ((a0 = IDLE | a0 = NEXT_BEAT) -> c0 = c1)
    & ((a1 = IDLE | a1 = NEXT_BEAT) -> c1 = c0)
    & (a0 = NEW_CELL & a1 = NEW_CELL & c0 = c1
       -> distance(s.sender[c0].head, s.sender[c0].next) < WINDOW - 1)
    & (!egress_ready -> s.egress_used > 0)
    & (release_pop -> s.release_count > 0)
  ==>
  var n: State;
      r: DispatchRecord;
      issue: boolean;
      slot: Slot;
      q: Seq;
      c: Context;
      accept: array [Plane] of boolean;
      moves: array [Plane] of boolean;
      advanced: 0..MERGE_LIMIT;
      cap: 0..WINDOW;
      frontier_present: boolean;
      k: 0..3;
      chosen_ctx: Context;
      action: Action;
      action_ctx: Context;
      transfer: boolean;
  begin
    n := s;

    -- Perform the SRAM operations loaded at the last edge
    for b: Bank do
      if s.bank[b].op = WRITE then
        assert isundefined(s.memory[s.bank[b].ctx][s.bank[b].slot][s.bank[b].beat])
          "write over a beat that has not been read";
        n.memory[s.bank[b].ctx][s.bank[b].slot][s.bank[b].beat] := s.bank[b].seq;
      elsif s.bank[b].op = READ then
        assert !isundefined(s.memory[s.bank[b].ctx][s.bank[b].slot][s.bank[b].beat])
          "read of a beat that was never written or was already read";
        assert s.memory[s.bank[b].ctx][s.bank[b].slot][s.bank[b].beat] = s.bank[b].seq
          "read data is not the cell dispatched";
        undefine n.memory[s.bank[b].ctx][s.bank[b].slot][s.bank[b].beat];
      end;
      n.bank[b].op := NONE;
      undefine n.bank[b].ctx;
      undefine n.bank[b].slot;
      undefine n.bank[b].beat;
      undefine n.bank[b].seq;
    end;

    -- Merge the registered arrivals and advance the frontier
    for p: Plane do
      if s.arrival[p].valid then
        c := s.arrival[p].ctx;
        slot := s.arrival[p].slot;
        assert s.context[c].busy[slot] & !s.context[c].present[slot]
          "arrival for a slot that is not being written";
        n.context[c].busy[slot] := false;
        n.context[c].present[slot] := true;
      end;
      n.arrival[p].valid := false;
      undefine n.arrival[p].ctx;
      undefine n.arrival[p].slot;
    end;
    for d: Context do
      cap := WINDOW - distance(s.context[d].head, s.context[d].frontier);
      advanced := 0;
      frontier_present := true;
      while frontier_present & advanced < MERGE_LIMIT & advanced < cap do
        slot := (s.context[d].frontier + advanced) % WINDOW;
        frontier_present := s.context[d].present[slot];
        for p: Plane do
          if s.arrival[p].valid then
            if s.arrival[p].ctx = d & s.arrival[p].slot = slot then
              frontier_present := true;
            end;
          end;
        end;
        if frontier_present then
          advanced := advanced + 1;
        end;
      end;
      n.context[d].frontier := advance(s.context[d].frontier, advanced);
      if advanced > 0 & advanced = cap then
        cover "frontier stopped at the window end" true;
      end;
    end;

    -- Issue the read command of this cycle; reads win their banks
    r := read_source();
    issue := r.valid & egress_room();
    if issue then
      c := r.ctx;
      for i := 0 to 1 do
        if i < r.count then
          q := advance(r.seq, i);
          slot := q % WINDOW;
          assert s.context[c].present[slot] & s.context[c].owner[slot] = q
            "read command for a slot that does not hold the cell";
          n.bank[bank_of(q)].op := READ;
          n.bank[bank_of(q)].ctx := c;
          n.bank[bank_of(q)].slot := slot;
          n.bank[bank_of(q)].beat := r.beat;
          n.bank[bank_of(q)].seq := q;
        end;
      end;
      if r.beat = BEATS - 1 then
        -- free the slots at the last beat's read command
        assert r.seq = s.context[c].head "cells leave out of order";
        for i := 0 to 1 do
          if i < r.count then
            slot := (r.seq + i) % WINDOW;
            n.context[c].present[slot] := false;
            undefine n.context[c].owner[slot];
          end;
        end;
        n.context[c].head := advance(r.seq, r.count);
        n.last_free.valid := true;
        n.last_free.ctx := c;
        n.last_free.count := r.count;
        assert s.release_count < RELEASE_DEPTH "release event lost";
        n.release[s.release_count].ctx := c;
        n.release[s.release_count].count := r.count;
        n.release_count := s.release_count + 1;
        n.dispatch.valid := false;
        undefine n.dispatch.ctx;
        undefine n.dispatch.seq;
        undefine n.dispatch.count;
        undefine n.dispatch.beat;
      else
        n.dispatch := r;
        n.dispatch.beat := r.beat + 1;
      end;
      if !s.dispatch.valid then
        n.chosen.valid := false;
        undefine n.chosen.ctx;
        undefine n.chosen.seq;
        undefine n.chosen.count;
        undefine n.chosen.beat;
      end;
    end;
    if !issue | r.beat != BEATS - 1 then
      n.last_free.valid := false;
      undefine n.last_free.ctx;
      undefine n.last_free.count;
    end;

    -- Check first beats and grant banks to the writes
    for p: Plane do
      accept[p] := false;
      moves[p] := x1_moves(p);
      n.last_accept[p].valid := false;
      undefine n.last_accept[p].ctx;
      undefine n.last_accept[p].slot;
      if s.x1[p].valid then
        c := s.x1[p].ctx;
        slot := s.x1[p].seq % WINDOW;
        accept[p] := x1_accepted(p);
        if s.x1[p].beat = 0 & !s.x1[p].checked then
          assert accept[p] | s.bad_cell_sent
            "cell dropped from a sender that keeps the rule";
          n.cell_accepted[p] := accept[p];
          n.x1[p].checked := true;
          n.x1[p].accepted := accept[p];
          undefine n.x1[p].look_head;
          undefine n.x1[p].look_occupied;
          if accept[p] then
            assert !s.context[c].present[slot] & !s.context[c].busy[slot]
              & !n.context[c].busy[slot]
              "cell accepted into an occupied slot";
            assert distance(s.context[c].head, s.x1[p].seq) < WINDOW
              "cell accepted outside its window";
            n.context[c].busy[slot] := true;
            n.context[c].owner[slot] := s.x1[p].seq;
            n.last_accept[p].valid := true;
            n.last_accept[p].ctx := c;
            n.last_accept[p].slot := slot;
          end;
        end;
      end;
    end;
    for p: Plane do
      if s.x1[p].valid & accept[p] then
        c := s.x1[p].ctx;
        slot := s.x1[p].seq % WINDOW;
        if moves[p] then
          assert n.context[c].busy[slot] & n.context[c].owner[slot] = s.x1[p].seq
            "write to a slot that the cell does not own";
          n.bank[bank_of(s.x1[p].seq)].op := WRITE;
          n.bank[bank_of(s.x1[p].seq)].ctx := c;
          n.bank[bank_of(s.x1[p].seq)].slot := slot;
          n.bank[bank_of(s.x1[p].seq)].beat := s.x1[p].beat;
          n.bank[bank_of(s.x1[p].seq)].seq := s.x1[p].seq;
          n.write_wait[p] := 0;
          if s.x1[p].beat = BEATS - 1 then
            n.arrival[p].valid := true;
            n.arrival[p].ctx := c;
            n.arrival[p].slot := slot;
          end;
        elsif s.write_wait[p] < WRITE_AGE then
          n.write_wait[p] := s.write_wait[p] + 1;
        end;
      end;
    end;

    -- Load X1 from the FIFO heads with a registered lookup
    for p: Plane do
      if moves[p] then
        if s.offer[p].valid then
          n.x1[p].valid := true;
          n.x1[p].ctx := s.offer[p].ctx;
          n.x1[p].seq := s.offer[p].seq;
          n.x1[p].beat := s.offer[p].beat;
          if s.offer[p].beat = 0 then
            c := s.offer[p].ctx;
            slot := s.offer[p].seq % WINDOW;
            n.x1[p].checked := false;
            undefine n.x1[p].accepted;
            n.x1[p].look_head := s.context[c].head;
            n.x1[p].look_occupied := s.context[c].present[slot] | s.context[c].busy[slot];
          else
            n.x1[p].checked := true;
            n.x1[p].accepted := n.cell_accepted[p];
            undefine n.x1[p].look_head;
            undefine n.x1[p].look_occupied;
          end;
          if s.offer[p].beat = BEATS - 1 then
            n.cell_accepted[p] := false;
          end;
          n.offer[p].valid := false;
          undefine n.offer[p].ctx;
          undefine n.offer[p].seq;
          undefine n.offer[p].beat;
        else
          undefine n.x1[p];
          n.x1[p].valid := false;
        end;
      end;
      if !n.x1[p].valid | !n.x1[p].checked | !n.x1[p].accepted then
        n.write_wait[p] := 0;
      end;
    end;

    -- Choose the next dispatch: aged lone cell, then pair, then lone cell
    for d: Context do
      if distance(s.context[d].issue, s.context[d].frontier) != 1 then
        n.context[d].lone_age := 0;
      elsif s.context[d].lone_age < LONE_AGE then
        n.context[d].lone_age := s.context[d].lone_age + 1;
      end;
      for p: Plane do
        if s.arrival[p].valid then
          if distance(s.context[d].issue, s.context[d].frontier) = 1
              & s.arrival[p].ctx = d
              & s.arrival[p].slot = s.context[d].frontier % WINDOW then
            cover "lone cell held for its partner" true;
          end;
        end;
      end;
    end;
    k := best_class();
    if scheduler_loads() & k < 3 then
      chosen_ctx := pick(k);
      n.chosen.valid := true;
      n.chosen.ctx := chosen_ctx;
      n.chosen.seq := s.context[chosen_ctx].issue;
      if k = 1 then
        n.chosen.count := 2;
      else
        n.chosen.count := 1;
      end;
      n.chosen.beat := 0;
      n.last_pick := chosen_ctx;
      n.context[chosen_ctx].issue := advance(s.context[chosen_ctx].issue, n.chosen.count);
      n.context[chosen_ctx].lone_age := 0;
    end;

    -- Move the egress queue; a beat can leave once its SRAM read is done
    n.egress_used := s.egress_used;
    if issue then
      n.egress_used := n.egress_used + 1;
    end;
    transfer := egress_ready & s.egress_used > (reading() ? 1 : 0);
    if transfer then
      n.egress_used := n.egress_used - 1;
    end;
    if !egress_ready & s.egress_used = EGRESS_SLOTS then
      for d: Context do
        if distance(s.sender[d].head, s.sender[d].next) = WINDOW then
          cover "sender waits for a release while egress is stalled" true;
        end;
      end;
    end;

    -- Hand the oldest release to the sender
    if release_pop & s.release_count > 0 then
      c := s.release[0].ctx;
      if !s.bad_cell_sent then
        assert distance(s.sender[c].head, s.sender[c].next) >= s.release[0].count
          "release for a context with nothing outstanding";
      end;
      n.sender[c].head := advance(s.sender[c].head, s.release[0].count);
      if distance(s.sender[c].head, s.sender[c].next) < s.release[0].count then
        n.sender[c].next := n.sender[c].head;
      end;
      for i := 0 to RELEASE_DEPTH - 2 do
        n.release[i] := n.release[i + 1];
      end;
      undefine n.release[RELEASE_DEPTH - 1];
      n.release_count := n.release_count - 1;
    end;

    -- Put the sender's next beat at each FIFO head
    for p: Plane do
      if p = 0 then
        action := a0;
        action_ctx := c0;
      else
        action := a1;
        action_ctx := c1;
      end;
      switch action
      case NEXT_BEAT:
        n.offer[p] := s.sending[p];
        if s.sending[p].beat = BEATS - 1 then
          undefine n.sending[p];
          n.sending[p].valid := false;
        else
          n.sending[p].beat := s.sending[p].beat + 1;
        end;
      case NEW_CELL, REPEAT_CELL, PAST_WINDOW:
        n.offer[p].valid := true;
        n.offer[p].ctx := action_ctx;
        n.offer[p].beat := 0;
        if action = NEW_CELL then
          n.offer[p].seq := n.sender[action_ctx].next;
          n.sender[action_ctx].next := advance(n.sender[action_ctx].next, 1);
        elsif action = REPEAT_CELL then
          n.offer[p].seq := advance(s.sender[action_ctx].next, SEQ_MOD - 1);
          n.bad_cell_sent := true;
        else
          n.offer[p].seq := advance(s.sender[action_ctx].head, WINDOW);
          n.bad_cell_sent := true;
        end;
        n.sending[p] := n.offer[p];
        n.sending[p].beat := 1;
      else
      end;
    end;

    s := n;
  end;
end;

-- Ownership and window
invariant "slot state and window"
  forall c: Context do
    distance(s.context[c].head, s.context[c].issue)
      <= distance(s.context[c].head, s.context[c].frontier)
    & distance(s.context[c].head, s.context[c].frontier) <= WINDOW
    & forall t: Slot do
        !(s.context[c].present[t] & s.context[c].busy[t])
        & ((s.context[c].present[t] | s.context[c].busy[t])
           -> (s.context[c].owner[t] % WINDOW = t
               & distance(s.context[c].head, s.context[c].owner[t]) < WINDOW))
      end
  end;

invariant "cells below the frontier are stored"
  forall c: Context do
    forall t: Slot do
      t < distance(s.context[c].head, s.context[c].frontier)
      -> s.context[c].present[(s.context[c].head + t) % WINDOW]
    end
  end;

invariant "sender window"
  !s.bad_cell_sent ->
  forall c: Context do
    distance(s.sender[c].head, s.context[c].head) = release_pending(c)
    & distance(s.sender[c].head, s.sender[c].next) <= WINDOW
  end;

-- Drain from every state of a sender that keeps the rule
liveness "everything drains"
  s.bad_cell_allowed
  | (s.release_count = 0
     & s.egress_used = 0
     & !s.chosen.valid
     & !s.dispatch.valid
     & forall p: Plane do
         !s.offer[p].valid & !s.x1[p].valid & !s.sending[p].valid
       end
     & forall c: Context do
         s.context[c].frontier = s.context[c].head
         & s.sender[c].head = s.context[c].head
         & forall t: Slot do
             !s.context[c].busy[t] & !s.context[c].present[t]
           end
       end);
