-- Quilotoa-RAB cell ordering messages

const
  PLANES: 2;
  CONTEXTS: 2;
  WINDOW: 4;
  DEPTH: 2;
  SEQ_MOD: 12;
  RELEASE_DEPTH: 2;

type
  Plane: scalarset(PLANES);
  Context: scalarset(CONTEXTS);
  Seq: 0..SEQ_MOD - 1;
  Slot: 0..WINDOW - 1;
  Offset: 0..WINDOW - 1;
  Fill: 0..DEPTH;

  -- A cell is one message, and a credit stands for the FIFO room that one
  -- cell takes. A busy slot holds a cell whose beats are still being written.
  Cell: record
    ctx: Context;
    seq: Seq;
  end;

  PlaneFifo: record
    count: Fill;
    entry: array [0..DEPTH - 1] of Cell;
  end;

  Release: record
    ctx: Context;
    count: 1..2;
  end;

  ReleaseFifo: record
    count: 0..RELEASE_DEPTH;
    entry: array [0..RELEASE_DEPTH - 1] of Release;
  end;

  ContextState: record
    head: Seq;
    frontier: Seq;
    present: array [Slot] of boolean;
    busy: array [Slot] of boolean;
    stored: array [Slot] of Seq;
  end;

  SenderContext: record
    head: Seq;
    next: Seq;
  end;

var
  -- sender
  credits: array [Plane] of Fill;
  sender: array [Context] of SenderContext;

  -- planes and release path
  fifo: array [Plane] of PlaneFifo;
  release_fifo: ReleaseFifo;

  -- block
  context: array [Context] of ContextState;

  -- cells sent and not yet delivered
  outstanding: array [Context] of array [Seq] of boolean;

function distance(origin: Seq; target: Seq): Seq;
begin
  return (target + SEQ_MOD - origin) % SEQ_MOD;
end;

function advance(s: Seq; n: 0..SEQ_MOD): Seq;
begin
  return (s + n) % SEQ_MOD;
end;

function release_pending(c: Context): 0..2 * RELEASE_DEPTH;
var total: 0..2 * RELEASE_DEPTH;
begin
  total := 0;
  for i := 0 to RELEASE_DEPTH - 1 do
    if i < release_fifo.count then
      if release_fifo.entry[i].ctx = c then
        total := total + release_fifo.entry[i].count;
      end;
    end;
  end;
  return total;
end;

procedure push_cell(p: Plane; c: Context; q: Seq);
begin
  assert credits[p] > 0 & fifo[p].count < DEPTH "cell sent without credit";
  fifo[p].entry[fifo[p].count].ctx := c;
  fifo[p].entry[fifo[p].count].seq := q;
  fifo[p].count := fifo[p].count + 1;
  credits[p] := credits[p] - 1;
end;

-- Advance the frontier over stored cells, never past the window
procedure move_frontier(c: Context);
begin
  while distance(context[c].head, context[c].frontier) < WINDOW
      & context[c].present[context[c].frontier % WINDOW] do
    context[c].frontier := advance(context[c].frontier, 1);
  end;
end;

-- Start empty
startstate "reset"
  begin
    for p: Plane do
      credits[p] := DEPTH;
      fifo[p].count := 0;
      undefine fifo[p].entry;
    end;
    release_fifo.count := 0;
    undefine release_fifo.entry;
    for c: Context do
      sender[c].head := 0;
      sender[c].next := 0;
      context[c].head := 0;
      context[c].frontier := 0;
      for s: Slot do
        context[c].present[s] := false;
        context[c].busy[s] := false;
      end;
      undefine context[c].stored;
      for q: Seq do
        outstanding[c][q] := false;
      end;
    end;
  end;

-- Send the next cell of a context on any plane
ruleset p: Plane; c: Context do
  rule "send next"
    credits[p] > 0
    & distance(sender[c].head, sender[c].next) < WINDOW
  ==>
  var q: Seq;
  begin
    q := sender[c].next;
    assert !outstanding[c][q] "sequence number reused while in flight";
    outstanding[c][q] := true;
    push_cell(p, c, q);
    sender[c].next := advance(q, 1);
  end;
end;

-- Take a cell from a plane and check it
ruleset p: Plane do
  rule "check cell"
    fifo[p].count > 0
  ==>
  var cell: Cell;
      s: Slot;
  begin
    cell := fifo[p].entry[0];
    for i := 0 to DEPTH - 2 do
      fifo[p].entry[i] := fifo[p].entry[i + 1];
    end;
    undefine fifo[p].entry[DEPTH - 1];
    fifo[p].count := fifo[p].count - 1;
    assert credits[p] < DEPTH "credit returned beyond the depth";
    credits[p] := credits[p] + 1;

    s := cell.seq % WINDOW;
    if distance(context[cell.ctx].head, cell.seq) >= WINDOW then
      error "window drop for a sender that keeps the rule";
    elsif context[cell.ctx].present[s] | context[cell.ctx].busy[s] then
      error "duplicate drop for a sender that keeps the rule";
    else
      context[cell.ctx].busy[s] := true;
      context[cell.ctx].stored[s] := cell.seq;
    end;
  end;
end;

-- Finish writing a cell
ruleset c: Context; s: Slot do
  rule "store cell"
    context[c].busy[s]
  ==>
  begin
    assert !context[c].present[s] "cell stored in an occupied slot";
    context[c].busy[s] := false;
    context[c].present[s] := true;
    cover "full window stored"
      forall t: Slot do context[c].present[t] end;
    move_frontier(c);
  end;
end;

-- Dispatch one or two ready cells, free their slots and queue the release
ruleset c: Context; n: 1..2 do
  rule "dispatch"
    distance(context[c].head, context[c].frontier) >= n
    & release_fifo.count < RELEASE_DEPTH
  ==>
  var q: Seq;
      s: Slot;
  begin
    for i := 1 to n do
      q := context[c].head;
      s := q % WINDOW;
      assert context[c].present[s] "dispatch from an empty slot";
      assert context[c].stored[s] = q "delivered cell is not the one sent";
      assert outstanding[c][q] "cell delivered twice or never sent";
      outstanding[c][q] := false;
      context[c].present[s] := false;
      undefine context[c].stored[s];
      context[c].head := advance(q, 1);
    end;
    release_fifo.entry[release_fifo.count].ctx := c;
    release_fifo.entry[release_fifo.count].count := n;
    release_fifo.count := release_fifo.count + 1;
    move_frontier(c);
  end;
end;

-- Deliver the oldest release to the sender
rule "release"
  release_fifo.count > 0
==>
var release: Release;
begin
  release := release_fifo.entry[0];
  for i := 0 to RELEASE_DEPTH - 2 do
    release_fifo.entry[i] := release_fifo.entry[i + 1];
  end;
  undefine release_fifo.entry[RELEASE_DEPTH - 1];
  release_fifo.count := release_fifo.count - 1;

  assert distance(sender[release.ctx].head, sender[release.ctx].next)
    >= release.count "release for a context with nothing outstanding";
  sender[release.ctx].head := advance(sender[release.ctx].head, release.count);
end;

-- Slot ownership
invariant "slot holds one cell of its own window"
  forall c: Context do
    forall s: Slot do
      !(context[c].present[s] & context[c].busy[s])
      & ((context[c].present[s] | context[c].busy[s])
         -> (!isundefined(context[c].stored[s])
             & context[c].stored[s] % WINDOW = s
             & distance(context[c].head, context[c].stored[s]) < WINDOW))
      & (!(context[c].present[s] | context[c].busy[s])
         -> isundefined(context[c].stored[s]))
    end
  end;

-- Frontier
invariant "frontier within the window over stored cells"
  forall c: Context do
    distance(context[c].head, context[c].frontier) <= WINDOW
    & forall k: Offset do
        k < distance(context[c].head, context[c].frontier)
        -> context[c].present[(context[c].head + k) % WINDOW]
      end
  end;

-- Sender window
invariant "block head leads the sender by the releases in flight"
  forall c: Context do
    distance(sender[c].head, context[c].head) = release_pending(c)
    & distance(sender[c].head, sender[c].next) <= WINDOW
  end;

-- Drain from every state
liveness "everything drains"
  release_fifo.count = 0
  & forall p: Plane do
      fifo[p].count = 0
    end
  & forall c: Context do
      context[c].frontier = context[c].head
      & sender[c].head = context[c].head
      & forall s: Slot do
          !context[c].busy[s] & !context[c].present[s]
        end
      & sender[c].next = context[c].head
    end;
