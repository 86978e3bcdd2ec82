-- Ring link and group order between tiles

const
  TILES: 3;
  RX_ENTRIES: 1;
  FLITS: 2;
  CHUNKS: 2;
  STEPS: 3;
  SEND_ENTRIES: FLITS;
  CHANNEL: RX_ENTRIES + 2;

  -- Switches for the counterexamples. The passing configuration has all
  -- three true.
  CHUNK_MAJOR: true;
  LOW_TIME_RULE: true;
  FAULTS: true;

type
  tile_t: 0..TILES-1;
  step_t: 0..STEPS-1;
  chunk_t: 0..CHUNKS-1;
  index_t: 0..FLITS-1;

  kind_t: enum { FLIT, CREDIT, RISE, FALL };

  message_t: record
    kind: kind_t;
    tag: step_t;
    chunk: chunk_t;
    index: index_t;
    stale: boolean;
  end;

  channel_t: record
    count: 0..CHANNEL;
    entry: array [0..CHANNEL-1] of message_t;
  end;

  phase_t: enum { IDLE, RUNNING, STOPPED };

  tile_state_t: record
    reset: boolean;
    phase: phase_t;
    done: boolean;
    queue_empty: boolean;
    rerun: boolean;

    ready: boolean;
    active: boolean;
    active_seen: boolean;
    ready_seen: boolean;

    rx_count: 0..RX_ENTRIES;
    rx: array [0..RX_ENTRIES-1] of message_t;
    credit_return: 0..RX_ENTRIES;

    credits: 0..RX_ENTRIES;
    send_count: 0..SEND_ENTRIES;
    send: array [0..SEND_ENTRIES-1] of message_t;

    step: step_t;
    chunk: chunk_t;
    index: index_t;
    issued_all: boolean;
  end;

var
  tile: array [tile_t] of tile_state_t;

  -- link t runs from tile t east to tile t+1
  forward: array [tile_t] of channel_t;
  backward: array [tile_t] of channel_t;

-- ring and step tables

function east(t: tile_t): tile_t;
begin
  return (t + 1) % TILES;
end;

function west(t: tile_t): tile_t;
begin
  return (t + TILES - 1) % TILES;
end;

-- step 0 PUT, step 1 REDUCE_PUT, step 2 REDUCE_STORE
function receives(s: step_t): boolean;
begin
  return s != 0;
end;

function sends(s: step_t): boolean;
begin
  return s != STEPS - 1;
end;

function rx_up(t: tile_t): boolean;
begin
  return tile[t].ready & tile[t].active_seen;
end;

function tx_up(t: tile_t): boolean;
begin
  return tile[t].active & tile[t].ready_seen;
end;

-- channels

procedure push(var c: channel_t; kind: kind_t);
begin
  assert c.count < CHANNEL "channel overflow";
  c.entry[c.count].kind := kind;
  c.entry[c.count].stale := false;
  c.count := c.count + 1;
end;

procedure pop(var c: channel_t);
begin
  for i: 0..CHANNEL-1 do
    if i + 1 < c.count then
      c.entry[i] := c.entry[i + 1];
    end;
  end;
  c.count := c.count - 1;
  undefine c.entry[c.count];
end;

procedure mark_stale(var c: channel_t; kind: kind_t);
begin
  for i: 0..CHANNEL-1 do
    if i < c.count then
      if c.entry[i].kind = kind then
        c.entry[i].stale := true;
      end;
    end;
  end;
end;

function holds(c: channel_t; kind: kind_t): boolean;
begin
  for i: 0..CHANNEL-1 do
    if i < c.count then
      if c.entry[i].kind = kind then
        return true;
      end;
    end;
  end;
  return false;
end;

-- link state

procedure empty_rx(t: tile_t);
begin
  tile[t].rx_count := 0;
  undefine tile[t].rx;
  tile[t].credit_return := 0;
  mark_stale(forward[west(t)], FLIT);
end;

procedure flush_tx(t: tile_t);
begin
  tile[t].send_count := 0;
  undefine tile[t].send;
end;

procedure clear_position(t: tile_t);
begin
  undefine tile[t].step;
  undefine tile[t].chunk;
  undefine tile[t].index;
  undefine tile[t].issued_all;
end;

procedure lower_ready(t: tile_t);
begin
  if tile[t].ready then
    if rx_up(t) then
      empty_rx(t);
    end;
    tile[t].ready := false;
    push(backward[west(t)], FALL);
  end;
end;

procedure lower_active(t: tile_t);
begin
  if tile[t].active then
    if tx_up(t) then
      mark_stale(backward[t], CREDIT);
    end;
    tile[t].active := false;
    tile[t].credits := 0;
    push(forward[t], FALL);
  end;
end;

-- Raising ready and active again needs the earlier fall to have crossed the
-- link and every flit and credit sent before it to have landed. In the
-- hardware this is the minimum low time of both levels.
function may_rise(t: tile_t): boolean;
begin
  if !LOW_TIME_RULE then
    return !holds(forward[t], FALL) & !holds(backward[west(t)], FALL);
  end;
  return (tile[t].ready | (backward[west(t)].count = 0 & !holds(forward[west(t)], FLIT)))
       & (tile[t].active | (forward[t].count = 0 & !holds(backward[t], CREDIT)));
end;

procedure raise_levels(t: tile_t);
begin
  if !tile[t].ready then
    tile[t].ready := true;
    push(backward[west(t)], RISE);
    if tile[t].active_seen then
      assert tile[t].rx_count = 0 "receive buffer not empty at link up";
      tile[t].credit_return := RX_ENTRIES;
    end;
  end;
  if !tile[t].active then
    tile[t].active := true;
    push(forward[t], RISE);
  end;
end;

procedure fail_ring();
begin
  for u: tile_t do
    tile[u].rerun := true;
  end;
end;

procedure stop(t: tile_t);
begin
  tile[t].phase := STOPPED;
  tile[t].done := false;
  clear_position(t);
  flush_tx(t);
  lower_ready(t);
  lower_active(t);
  fail_ring();
end;

procedure start_group(t: tile_t);
begin
  tile[t].phase := RUNNING;
  tile[t].done := false;
  tile[t].queue_empty := false;
  tile[t].rerun := false;
  tile[t].step := 0;
  tile[t].chunk := 0;
  tile[t].index := 0;
  tile[t].issued_all := false;
end;

-- issue order

procedure advance(t: tile_t);
begin
  alias p: tile[t] do
    if p.index < FLITS - 1 then
      p.index := p.index + 1;
      return;
    end;
    p.index := 0;
    if CHUNK_MAJOR then
      if p.step < STEPS - 1 then
        p.step := p.step + 1;
      elsif p.chunk < CHUNKS - 1 then
        p.step := 0;
        p.chunk := p.chunk + 1;
      else
        clear_position(t);
        p.issued_all := true;
      end;
    else
      if p.chunk < CHUNKS - 1 then
        p.chunk := p.chunk + 1;
      elsif p.step < STEPS - 1 then
        p.chunk := 0;
        p.step := p.step + 1;
      else
        clear_position(t);
        p.issued_all := true;
      end;
    end;
  end;
end;

-- Entries of the east buffer that link t accounts for: credits held, flits
-- and credits on the wires, flits buffered and credits still to return.
function owned(t: tile_t): 0..4 * CHANNEL;
var n: 0..4 * CHANNEL;
begin
  n := tile[t].credits + tile[east(t)].rx_count + tile[east(t)].credit_return;
  for i: 0..CHANNEL-1 do
    if i < forward[t].count then
      if forward[t].entry[i].kind = FLIT & !forward[t].entry[i].stale then
        n := n + 1;
      end;
    end;
    if i < backward[t].count then
      if backward[t].entry[i].kind = CREDIT & !backward[t].entry[i].stale then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- initial state

startstate "power up"
  for t: tile_t do
    undefine tile[t];
    tile[t].reset := false;
    tile[t].phase := IDLE;
    tile[t].done := false;
    tile[t].queue_empty := false;
    tile[t].rerun := false;
    tile[t].ready := true;
    tile[t].active := true;
    tile[t].active_seen := false;
    tile[t].ready_seen := false;
    tile[t].rx_count := 0;
    tile[t].credit_return := 0;
    tile[t].credits := 0;
    tile[t].send_count := 0;
    forward[t].count := 0;
    backward[t].count := 0;
    undefine forward[t].entry;
    undefine backward[t].entry;
  end;
  for t: tile_t do
    push(forward[t], RISE);
    push(backward[west(t)], RISE);
    start_group(t);
  end;
endstartstate;

-- sequencer

ruleset t: tile_t do

  rule "issue flit"
    tile[t].phase = RUNNING & !tile[t].issued_all
    & (!receives(tile[t].step) | tile[t].rx_count > 0)
    & (!sends(tile[t].step) | tile[t].send_count < SEND_ENTRIES)
  ==>
  begin
    alias p: tile[t] do
      if receives(p.step) then
        assert p.rx[0].tag = p.step - 1 & p.rx[0].chunk = p.chunk & p.rx[0].index = p.index
          "consumed flit is not the expected one";
        for i: 0..RX_ENTRIES-1 do
          if i + 1 < p.rx_count then
            p.rx[i] := p.rx[i + 1];
          end;
        end;
        p.rx_count := p.rx_count - 1;
        undefine p.rx[p.rx_count];
        p.credit_return := p.credit_return + 1;
      end;
      if sends(p.step) then
        p.send[p.send_count].kind := FLIT;
        p.send[p.send_count].tag := p.step;
        p.send[p.send_count].chunk := p.chunk;
        p.send[p.send_count].index := p.index;
        p.send[p.send_count].stale := false;
        p.send_count := p.send_count + 1;
      end;
      advance(t);
    end;
  end;

  rule "group done"
    tile[t].phase = RUNNING & tile[t].issued_all & tile[t].send_count = 0
  ==>
  begin
    tile[t].phase := IDLE;
    tile[t].done := true;
    tile[t].queue_empty := true;
    clear_position(t);
  end;

end;

-- tx port

ruleset t: tile_t do

  rule "send flit"
    tile[t].send_count > 0 & tx_up(t) & tile[t].credits > 0 & forward[t].count < CHANNEL
  ==>
  begin
    alias c: forward[t] do
      c.entry[c.count] := tile[t].send[0];
      c.count := c.count + 1;
    end;
    for i: 0..SEND_ENTRIES-1 do
      if i + 1 < tile[t].send_count then
        tile[t].send[i] := tile[t].send[i + 1];
      end;
    end;
    tile[t].send_count := tile[t].send_count - 1;
    undefine tile[t].send[tile[t].send_count];
    tile[t].credits := tile[t].credits - 1;
  end;

  rule "receive credit or ready"
    backward[t].count > 0
  ==>
  var m: message_t;
  begin
    m := backward[t].entry[0];
    pop(backward[t]);
    switch m.kind
    case CREDIT:
      if tx_up(t) then
        assert !m.stale "credit from before the link went down counted";
        assert tile[t].credits < RX_ENTRIES "credits exceed receive buffer entries";
        tile[t].credits := tile[t].credits + 1;
      end;
    case RISE:
      tile[t].ready_seen := true;
    case FALL:
      if tx_up(t) then
        tile[t].ready_seen := false;
        tile[t].credits := 0;
        mark_stale(backward[t], CREDIT);
        if tile[t].phase = RUNNING then
          stop(t);
        end;
      else
        tile[t].ready_seen := false;
      end;
    else
      error "unexpected message on the credit wires";
    end;
  end;

end;

-- rx port

ruleset t: tile_t do

  rule "receive flit or active"
    forward[west(t)].count > 0
  ==>
  var m: message_t;
  begin
    m := forward[west(t)].entry[0];
    pop(forward[west(t)]);
    switch m.kind
    case FLIT:
      if rx_up(t) then
        assert !m.stale "flit from before the link went down accepted";
        assert tile[t].rx_count < RX_ENTRIES "flit arrived without a free entry";
        tile[t].rx[tile[t].rx_count] := m;
        tile[t].rx_count := tile[t].rx_count + 1;
      end;
    case RISE:
      tile[t].active_seen := true;
      if tile[t].ready then
        assert tile[t].rx_count = 0 "receive buffer not empty at link up";
        tile[t].credit_return := RX_ENTRIES;
      end;
    case FALL:
      if rx_up(t) then
        empty_rx(t);
        tile[t].active_seen := false;
        if tile[t].phase = RUNNING then
          stop(t);
        end;
      else
        tile[t].active_seen := false;
      end;
    else
      error "unexpected message on the flit wires";
    end;
  end;

  rule "return credit"
    tile[t].credit_return > 0 & rx_up(t) & backward[west(t)].count < CHANNEL
  ==>
  begin
    push(backward[west(t)], CREDIT);
    tile[t].credit_return := tile[t].credit_return - 1;
  end;

end;

-- resets, error stops and software

ruleset t: tile_t do

  rule "core reset"
    FAULTS & !tile[t].reset
    & forward[t].count < CHANNEL & backward[west(t)].count < CHANNEL
  ==>
  begin
    tile[t].reset := true;
    tile[t].phase := IDLE;
    tile[t].done := false;
    tile[t].queue_empty := true;
    clear_position(t);
    flush_tx(t);
    lower_ready(t);
    lower_active(t);
    fail_ring();
  end;

  rule "core reset ends"
    tile[t].reset & may_rise(t)
  ==>
  begin
    tile[t].reset := false;
    raise_levels(t);
  end;

  rule "error stop"
    FAULTS & tile[t].phase = RUNNING
    & forward[t].count < CHANNEL & backward[west(t)].count < CHANNEL
  ==>
  begin
    stop(t);
  end;

  -- Software restarts a stopped tile, pushes the group again on a tile that
  -- lost its queue, and runs the group again everywhere once the ring
  -- failed or every tile finished.
  rule "software restart"
    !tile[t].reset & tile[t].phase != RUNNING & may_rise(t)
    & (tile[t].phase = STOPPED | tile[t].queue_empty & tile[t].rerun)
  ==>
  begin
    start_group(t);
    raise_levels(t);
  end;

  rule "software next group"
    forall u: tile_t do tile[u].done endforall
  ==>
  begin
    fail_ring();
    start_group(t);
  end;

end;

-- checks

invariant "credits, flits and free entries add up to the buffer size"
  forall t: tile_t do
    (tx_up(t) & rx_up(east(t))) -> owned(t) <= RX_ENTRIES
  endforall;

invariant "send queue within one chunk"
  forall t: tile_t do tile[t].send_count <= SEND_ENTRIES endforall;

liveness "every tile finishes its group"
  forall t: tile_t do tile[t].done endforall;
