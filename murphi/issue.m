-- Issue pipeline of one tile, one rule per core_clk edge

const
  FLITS: 2;
  CHUNKS: 2;
  STEPS: 2;
  TOTAL: FLITS * CHUNKS * STEPS;
  NONE: TOTAL;
  BURSTS: CHUNKS * STEPS;
  STAGING_SLOTS: 4;
  SEND_ENTRIES: 4;
  WRITE_ENTRIES: 2;
  SKID_ENTRIES: 8;
  RX_ENTRIES: 2;
  EAST_ENTRIES: 2;
  ADDER_LINE: 5;
  RING_FLITS: FLITS * CHUNKS;
  STORE_BURSTS: CHUNKS;

  -- Switch for the counterexample. A fence that waits only for its writes to
  -- be issued lets the read pass the write on AXI4.
  FENCE_WAITS_FOR_RESPONSES: true;

type
  seq_t: 0..TOTAL-1;
  entry_t: 0..TOTAL;
  count_t: 0..TOTAL;
  beat_count_t: 0..TOTAL;
  burst_count_t: 0..BURSTS;
  slot_t: 0..STAGING_SLOTS-1;
  slot_state_t: enum { FREE, RESERVED, WRITTEN };
  bank_t: 0..1;

var
  -- sequencer
  issued: count_t;
  rx_count: 0..RX_ENTRIES;
  rx_arrived: 0..RING_FLITS;
  send_reserved: 0..SEND_ENTRIES;
  write_reserved: 0..WRITE_ENTRIES;

  -- operand reads
  read_bursts: burst_count_t;
  beats_arrived: beat_count_t;
  beats_noted: beat_count_t;
  r_station: entry_t;
  operand_reg: entry_t;
  staging_hold: entry_t;
  slot_state: array [slot_t] of slot_state_t;
  slot_beat: array [slot_t] of seq_t;

  -- throttle, monitor to lane and link
  droop_capture: boolean;
  throttle_reg: boolean;
  throttle_q: boolean;

  -- lane, issue register to lane output
  issue_reg: entry_t;
  lane_in: entry_t;
  sram_read: entry_t;
  staging_data: entry_t;
  skid_count: 0..SKID_ENTRIES;
  skid: array [0..SKID_ENTRIES-1] of entry_t;
  adder: array [0..ADDER_LINE-1] of entry_t;

  -- tx port
  link_in: entry_t;
  send_count: 0..SEND_ENTRIES;
  send_queue: array [0..SEND_ENTRIES-1] of entry_t;
  send_held: boolean;
  write_bank: bank_t;
  read_bank: bank_t;
  credits: 0..EAST_ENTRIES;
  sent: count_t;

  -- write stations and responses
  write_filled: 0..WRITE_ENTRIES;
  stored: count_t;
  write_beats: 0..RING_FLITS;
  responses_due: 0..STORE_BURSTS;
  responses: 0..STORE_BURSTS;

  done: boolean;

-- Group: step 0 REDUCE_STORE_PUT, step 1 PUT with the fence, both with
-- FLITS-flit chunks, issued chunk-major. Flit n is issue position n, and its
-- operand is beat n of the read stream.
function step_of(n: seq_t): 0..STEPS-1;
begin
  return (n / FLITS) % STEPS;
end;

function chunk_of(n: seq_t): 0..CHUNKS-1;
begin
  return n / (FLITS * STEPS);
end;

function stores(n: seq_t): boolean;
begin
  return step_of(n) = 0;
end;

function ring_in(n: seq_t): boolean;
begin
  return step_of(n) = 0;
end;

-- stores issued before burst b in issue order, in bursts
function stores_before(b: 0..BURSTS-1): 0..STORE_BURSTS;
var n: 0..STORE_BURSTS;
begin
  n := 0;
  for k: 0..BURSTS-1 do
    if k < b & k % STEPS = 0 then
      n := n + 1;
    end;
  end;
  return n;
end;

function fenced(b: 0..BURSTS-1): boolean;
begin
  return b % STEPS = 1;
end;

function valid(n: entry_t): boolean;
begin
  return n != NONE;
end;

startstate "reset"
  r_station := NONE;
  operand_reg := NONE;
  staging_hold := NONE;
  undefine slot_beat;
  issue_reg := NONE;
  lane_in := NONE;
  sram_read := NONE;
  staging_data := NONE;
  for i: 0..SKID_ENTRIES-1 do
    skid[i] := NONE;
  end;
  for i: 0..ADDER_LINE-1 do
    adder[i] := NONE;
  end;
  link_in := NONE;
  for i: 0..SEND_ENTRIES-1 do
    send_queue[i] := NONE;
  end;
  issued := 0;
  rx_count := 0;
  rx_arrived := 0;
  send_reserved := 0;
  write_reserved := 0;
  read_bursts := 0;
  beats_arrived := 0;
  beats_noted := 0;
  for s: slot_t do
    slot_state[s] := FREE;
  end;
  droop_capture := false;
  throttle_reg := false;
  throttle_q := false;
  skid_count := 0;
  send_count := 0;
  send_held := false;
  write_bank := 0;
  read_bank := 0;
  credits := EAST_ENTRIES;
  sent := 0;
  write_filled := 0;
  stored := 0;
  write_beats := 0;
  responses_due := 0;
  responses := 0;
  done := false;
endstartstate;

ruleset beat_in: boolean; flit_in: boolean; credit_in: boolean;
        droop_in: boolean; wready_in: boolean; bresp_in: boolean do
rule "clock edge"
  (!beat_in | beats_arrived < read_bursts * FLITS)
  & (!flit_in | rx_arrived < RING_FLITS)
  & (!credit_in | credits < EAST_ENTRIES)
  & (!bresp_in | responses_due > 0)
==>
var
  tx: entry_t;
  enter: entry_t;
  lane_out: entry_t;
  bank_read: boolean;
  bank: bank_t;
  slot: slot_t;
  next_issue: entry_t;
  burst: 0..BURSTS-1;
  noted_before: beat_count_t;
begin
  noted_before := beats_noted;
  tx := NONE;
  enter := NONE;
  next_issue := NONE;

  -- tx port: queue head first, bypass when the queue is empty
  if credits > 0 then
    if send_count > 0 then
      assert !(send_held & send_count = 1) "send queue read of an entry still in the hold register";
      tx := send_queue[0];
      for i: 0..SEND_ENTRIES-1 do
        if i + 1 < send_count then
          send_queue[i] := send_queue[i + 1];
        end;
      end;
      send_count := send_count - 1;
      send_queue[send_count] := NONE;
      bank_read := true;
      bank := read_bank;
      read_bank := 1 - read_bank;
    elsif valid(link_in) then
      tx := link_in;
      link_in := NONE;
      bank_read := false;
    else
      bank_read := false;
    end;
  else
    bank_read := false;
  end;
  if valid(tx) then
    assert tx = sent "flit leaves tx out of issue order";
    sent := sent + 1;
    credits := credits - 1;
    send_reserved := send_reserved - 1;
  end;

  -- send queue write, read wins the bank
  if send_held then
    assert !(bank_read & bank = 1 - write_bank) "send queue hold register blocked twice";
    send_held := false;
  end;
  if valid(link_in) then
    assert send_count < SEND_ENTRIES "send queue overflow";
    send_queue[send_count] := link_in;
    send_count := send_count + 1;
    if bank_read & bank = write_bank then
      send_held := true;
    end;
    write_bank := 1 - write_bank;
    link_in := NONE;
  end;
  if credit_in then
    credits := credits + 1;
  end;

  -- write stations and responses
  if wready_in & write_filled > 0 then
    write_filled := write_filled - 1;
    write_reserved := write_reserved - 1;
    write_beats := write_beats + 1;
    if write_beats % FLITS = 0 then
      responses_due := responses_due + 1;
    end;
  end;
  if bresp_in then
    responses_due := responses_due - 1;
    responses := responses + 1;
  end;

  -- lane output to the send queue and the write stations
  lane_out := adder[ADDER_LINE - 1];
  if valid(lane_out) then
    link_in := lane_out;
    if stores(lane_out) then
      assert lane_out = (stored / FLITS) * FLITS * STEPS + stored % FLITS "store out of issue order";
      assert write_filled < write_reserved "write station entry not reserved";
      write_filled := write_filled + 1;
      stored := stored + 1;
    end;
  end;
  for i: 0..ADDER_LINE-1 do
    if ADDER_LINE - 1 - i > 0 then
      adder[ADDER_LINE - 1 - i] := adder[ADDER_LINE - 2 - i];
    end;
  end;
  adder[0] := NONE;

  -- add issue, held back into the skid by the throttle
  if !throttle_q & skid_count > 0 then
    enter := skid[0];
    for i: 0..SKID_ENTRIES-1 do
      if i + 1 < skid_count then
        skid[i] := skid[i + 1];
      end;
    end;
    skid_count := skid_count - 1;
    skid[skid_count] := NONE;
  elsif !throttle_q & valid(staging_data) then
    enter := staging_data;
    staging_data := NONE;
  end;
  if valid(staging_data) then
    assert skid_count < SKID_ENTRIES "skid overflow";
    skid[skid_count] := staging_data;
    skid_count := skid_count + 1;
  end;
  adder[0] := enter;

  -- staging read at this edge from the lane input register
  staging_data := sram_read;
  if valid(lane_in) then
    slot := lane_in % STAGING_SLOTS;
    assert slot_state[slot] = WRITTEN & slot_beat[slot] = lane_in "staging read of a slot not yet written";
    slot_state[slot] := FREE;
    undefine slot_beat[slot];
  end;
  sram_read := lane_in;
  lane_in := issue_reg;

  -- staging write, read wins the bank
  if valid(staging_hold) then
    assert !(valid(sram_read) & sram_read % 2 = staging_hold % 2) "staging hold register blocked twice";
    slot_state[staging_hold % STAGING_SLOTS] := WRITTEN;
    staging_hold := NONE;
  end;
  if valid(operand_reg) then
    slot := operand_reg % STAGING_SLOTS;
    assert slot_state[slot] = RESERVED "operand beat for a slot that is not reserved";
    slot_beat[slot] := operand_reg;
    if valid(sram_read) & sram_read % 2 = operand_reg % 2 then
      assert !valid(staging_hold) "staging hold register needs a second entry";
      staging_hold := operand_reg;
    else
      slot_state[slot] := WRITTEN;
    end;
    beats_noted := beats_noted + 1;
  end;
  operand_reg := r_station;
  if beat_in then
    r_station := beats_arrived;
    beats_arrived := beats_arrived + 1;
  else
    r_station := NONE;
  end;

  -- issue decision into the issue register
  if issued < TOTAL & !throttle_q then
    next_issue := issued;
  end;
  if valid(next_issue) then
    if ring_in(next_issue) & rx_count = 0
       | next_issue >= noted_before
       | send_reserved = SEND_ENTRIES
       | stores(next_issue) & write_reserved = WRITE_ENTRIES then
      next_issue := NONE;
    end;
  end;
  issue_reg := next_issue;
  if valid(next_issue) then
    issued := issued + 1;
    send_reserved := send_reserved + 1;
    if stores(next_issue) then
      write_reserved := write_reserved + 1;
    end;
    if ring_in(next_issue) then
      rx_count := rx_count - 1;
    end;
  end;

  -- operand read requests, in issue order, behind free slots and the fence
  if read_bursts < BURSTS then
    burst := read_bursts;
    if slot_state[(burst * FLITS) % STAGING_SLOTS] = FREE
       & slot_state[(burst * FLITS + 1) % STAGING_SLOTS] = FREE
       & (!fenced(burst) | issued >= burst * FLITS
          & (!FENCE_WAITS_FOR_RESPONSES | responses >= stores_before(burst))
          & (FENCE_WAITS_FOR_RESPONSES | stored >= stores_before(burst) * FLITS & write_filled = 0)) then
      assert !fenced(burst) | responses >= stores_before(burst) "fenced read issued before an earlier write has its response";
      for k: 0..FLITS-1 do
        slot_state[(burst * FLITS + k) % STAGING_SLOTS] := RESERVED;
      end;
      read_bursts := read_bursts + 1;
    end;
  end;

  -- throttle registers
  throttle_q := throttle_reg;
  throttle_reg := droop_capture;
  droop_capture := droop_in;

  -- ring flit into the rx input register
  if flit_in & rx_count < RX_ENTRIES then
    rx_count := rx_count + 1;
    rx_arrived := rx_arrived + 1;
  end;

  if sent = TOTAL & responses = STORE_BURSTS then
    done := true;
  end;
end;
end;

invariant "send reservations cover the queue"
  send_count <= send_reserved;

invariant "write reservations cover the stations"
  write_filled <= write_reserved;

liveness "group completes"
  done;
