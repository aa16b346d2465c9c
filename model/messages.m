-- Message model of ilkn_tx: cells from the switch core, credits back to it,
-- bursts from the scheduler to the dequeue, XON/XOFF and rst_n. Every step is
-- atomic. Left out: clock cycles and the pipelines (pipeline.m has them), the
-- ingress checks and their errors, the packer and the east edge (a read cell
-- is delivered), the ring and its calendar writes, and every configuration
-- change except the BurstMin raise of CONFIG 6. The scheduler visits the
-- channels in any order, which covers every calendar and a passing XOFF, so
-- an XOFF here is kept for good. The free map may hand out any free cell,
-- which covers the priority encoder. Sizes are scaled: 2 channels, 6 cells,
-- BurstMax 2 cells, one segment in flight, a burst queue of 2 entries and 3
-- cells, and byte and EOP counters that wrap at the buffer size, as the
-- 14-bit and 8-bit counters wrap at 256 cells. Bytes are counted in units of
-- 64 bytes, or of 32 bytes where BurstMin is above zero, so that a burst can
-- be shortened.
--
-- CONFIG  BurstMin  credits  expected
--   1        0        3 3    pass
--   2       64        4 0    pass
--   3        0        5 0    pass (one channel at the 255 limit)
--   4        0        2 2    pass (T credits)
--   5        0        6 0    burst of no bytes (one channel at 256 credits)
--   6      0 to 64    2 2    deadlock (BurstMin raised in traffic)
--   7        0        1 0    deadlock (T - 1 credits)
--   8        0        2 3    full burst starved (BurstMax + 1 cells)
--   9        0        2 3    full burst starved (BurstMax + entries + 1 cells)
--  10        0        2 3    pass (BurstMax + 1 cells, room hold)
--  11        0        2 2    full burst starved (3 entries, BurstMax + 1 cells)
--  12        0        2 2    pass (3 entries, BurstMax + entries + 1 cells)
--  13        0        2 3    pass (BurstMax + entries + 1 cells, room hold)
--  14        0      0 0 2    channel 2 starved (first refusal takes the hold)
--  15        0      0 0 2    pass (claims)
--  16        0      0 0 2    channel 2 starved (swap, drop at the second wrap)
--  17        0      0 0 2    pass (swap, drop by macro and round count)
--  18        0      0 0 2    pass (swap stops, channel 2 only in the shadow)
--  19        0      0 0 2    channel 2 starved (long runs, drop by macro and round count)
--  20        0      0 0 2    pass (long runs, park and return)
--  21        0      0 0 2    pass (swap stops, channel 2 parked in the shadow)
--
-- CONFIG 8 to 18 replace the free scheduler and dequeue by a clocked one:
-- a calendar of the channels, one decision per clk_core edge with its burst
-- held in S4 for one edge, and one cell read in every even phase with
-- pk_ready high. Traffic stays free. CONFIG 8 to 13 have the two channels in
-- turn. CONFIG 14 to 18 have the calendar 2, 0, 1, 0, in which channel 2
-- has one slot in four, and update the hold from S4 as the RTL does.
-- Channels 0 and 1 are busy channels there, with bursts but no cells.
--
-- CONFIG 16 to 18 add the calendar 1, 0, 1, 0 in the second macro, where
-- channel 1 has the slot of channel 2, and swap the macros at every wrap.
-- Contents and lengths are fixed, so neither a ring write naming the holder
-- nor a longer run marks a macro again. CONFIG 16 drops the hold at the
-- second wrap with no decision of the holder, as CONFIG 15 does. CONFIG 17
-- and 18 keep a bit per macro that may name the holder and a count of whole
-- rounds without it, and drop the hold as the RTL does. In CONFIG 18 the
-- swap may stop for good while the second macro runs, so channel 2 is left
-- in the shadow and its hold ends by the round count, and the refused
-- decisions of channels 0 and 1 are counted too.
--
-- CONFIG 19 and 20 keep both macros but run the first for one round and the
-- second for three rounds or more, as many as the ring likes. CONFIG 19
-- drops the hold as CONFIG 17 does. CONFIG 20 and 21 park it and take it
-- back at the arming of the swap, and put a granted holder aside for the
-- returned hold, as the RTL does. The ring arms the swap back to the first
-- macro in the last round of the second macro, the third or a later one,
-- at least LEAD edges before the wrap, so that the returned hold stands
-- for that long before the decision of channel 2, as an early swap of the
-- specification does. An arming a round or more ahead would let a whole
-- round of the second macro pass under the returned hold, which parks it
-- again, and that cannot happen in the RTL, where an armed swap takes
-- effect at the next wrap. CONFIG 21 swaps at
-- every wrap as CONFIG 18 does, and the swap may stop for good while the
-- second macro runs, so channel 2 is left parked in the shadow.

const
  CONFIG : 1;

  TIMED : CONFIG >= 8;
  THREE : CONFIG >= 14;
  SWAPPED : CONFIG >= 16;                     -- two calendars
  LONG_RUNS : CONFIG = 19 | CONFIG = 20;      -- the second macro runs three rounds or more
  CHANNELS : THREE ? 3 : 2;
  SLOTS : LONG_RUNS ? 8 : (THREE ? 4 : 2);    -- calendar length
  UNITS : (CONFIG = 2) ? 2 : 1;               -- units in a full cell
  BURST_MAX : 2;                              -- cells
  BURST_MIN : (CONFIG = 2) ? 2 : 0;           -- units
  RAISED_MIN : 1;
  QUOTA_0 : THREE ? 0 : ((CONFIG = 2) ? 4 : ((CONFIG = 3) ? 5 : ((CONFIG = 4 | CONFIG = 6 | TIMED) ? 2 : ((CONFIG = 5) ? 6 : ((CONFIG = 7) ? 1 : 3)))));
  QUOTA_1 : (CONFIG = 2 | CONFIG = 3 | CONFIG = 5 | CONFIG = 7 | THREE) ? 0 : ((CONFIG = 4 | CONFIG = 6 | CONFIG = 11 | CONFIG = 12) ? 2 : 3);
  QUOTA_2 : THREE ? 2 : 0;
  CELLS : THREE ? QUOTA_2 + 1 : (TIMED ? QUOTA_0 + QUOTA_1 : 6);   -- a spare cell keeps the 255 limit
  POS_MOD : CELLS * UNITS;
  EOP_MOD : CELLS;
  TAG_MOD : CELLS + 1;
  BQ_ENTRIES : (CONFIG = 11 | CONFIG = 12) ? 3 : 2;
  BQ_CELLS : (CONFIG = 9 | CONFIG = 12 | CONFIG = 13) ? BURST_MAX + BQ_ENTRIES + 1 : BURST_MAX + 1;
  BQ_SLOTS : TIMED ? BQ_ENTRIES + 1 : BQ_ENTRIES;   -- the clocked dequeue holds its looked-up burst apart
  HOLD_BACK : CONFIG = 10 | CONFIG = 13 | THREE;
  CLAIMS : CONFIG = 15 | SWAPPED;
  MACRO_DROP : CONFIG = 17 | CONFIG = 18 | CONFIG = 19;   -- the hold is dropped by the bits per macro and the round count
  PARKING : CONFIG >= 20;                     -- the hold is kept, parked or dropped by the macro of the next round
  SWAP_STOPS : CONFIG = 18 | CONFIG = 21;
  BUSY_WATCHED : CONFIG = 18 | CONFIG = 21;   -- refused decisions of channels 0 and 1 are counted
  LEAD : 7;                                   -- least edges from the arming to the decision of channel 2
  STICKY : CONFIG = 14;                       -- a refused busy channel asks again for the same burst
  WATCHED : THREE ? 2 : 0;                    -- the channel whose waits are counted

  -- In the two-channel runs channel 0 may wait while the cells ahead of it
  -- are read, one for each of its decisions, and no longer.
  -- With claims a hold lasts from its grant until the cells queued or in S4
  -- on that edge are read, 2 x BQ_CELLS + 4 edges, and then until the
  -- holder's next decision leaves S4 and the next grant, SLOTS + 2 edges
  -- for a holder in every calendar and SLOTS more for each round it misses.
  -- Before its own hold channel 2 waits for the hold standing at its claim
  -- and for at most one hold of each of the K = CHANNELS - 1 others, so it
  -- wins within (K + 1) x HOLD_EDGES + OWN_HOLD_EDGES edges of its claim.
  -- The claim comes one edge after its first refused decision, and it
  -- decides once in OWN_PERIOD edges.
  -- Once the swap has stopped, channel 2 decides and claims no more. In
  -- CONFIG 18 its hold is given up at the end of the third whole round
  -- after its grant or its last decision, at most 4 x SLOTS edges later. In
  -- CONFIG 21 it is parked at the end of the first, at most 2 x SLOTS edges
  -- later. A refused decision of the holder comes only while the queue
  -- drains, within 2 x BQ_CELLS + 4 edges of the grant. So that hold lasts
  -- at most STOP_HOLD_EDGES to the next grant. A busy channel waits for
  -- K + 2 holds, one of them at most that long, and it decides at most once
  -- in 2 edges.
  -- In CONFIG 19 and 20 channel 2 decides once in at least OWN_PERIOD
  -- edges, a round of the first macro and three of the second. It takes
  -- the hold within 1 + CHANNELS x HOLD_EDGES edges of its first refusal,
  -- by a grant or by a return, since no other channel is ever parked. It is
  -- then refused at most once more, behind a swap armed before it took the
  -- hold or behind a park on the wrap that opens the last round. At the
  -- next arming it still holds or takes the hold back, and it wins in the
  -- round that the swap opens.
  MISSED_ROUNDS : LONG_RUNS ? 3 : (SWAPPED ? 1 : 0);
  OWN_PERIOD : (MISSED_ROUNDS + 1) * SLOTS;
  HOLD_EDGES : SLOTS + 2 * BQ_CELLS + 6;
  OWN_HOLD_EDGES : OWN_PERIOD + 2 * BQ_CELLS + 6;
  STOP_HOLD_EDGES : (PARKING ? 2 : 4) * SLOTS + 2 * BQ_CELLS + 6;
  WAIT_BOUND : THREE ? (LONG_RUNS ? (1 + CHANNELS * HOLD_EDGES) / OWN_PERIOD + 2 : (1 + CHANNELS * HOLD_EDGES + OWN_HOLD_EDGES) / OWN_PERIOD) : BQ_CELLS + 2;
  BUSY_BOUND : BUSY_WATCHED ? (1 + STOP_HOLD_EDGES + CHANNELS * HOLD_EDGES) / 2 : 1;

type
  channel : 0..CHANNELS-1;
  cell : scalarset(CELLS);
  position : 0..POS_MOD-1;
  eop_count : 0..EOP_MOD-1;
  cell_units : 1..UNITS;
  tag : 0..TAG_MOD-1;
  macro : 0..1;
  credit_count : 0..CELLS;
  burst_cells : 1..BURST_MAX;

  cell_message : record
    chan : channel;
    units : cell_units;
    eop : boolean;
    tag : tag;                                -- order of the cell on its channel
  end;

  burst_message : record
    chan : channel;
    cells : burst_cells;
    last_units : cell_units;
    sop : boolean;
    eop : boolean;
  end;

  packet_record : record
    pos : position;
    next : cell;
    link : boolean;
  end;

  sched_context : record
    pos : position;
    mid : boolean;
    done : eop_count;
    rec : cell;
    rec_valid : boolean;
  end;

var
  -- SWITCH CORE
  credits : array [channel] of credit_count;
  sending : array [channel] of boolean;       -- inside a packet
  sent_tag : array [channel] of tag;
  switch_loaded : boolean;                    -- credits loaded since sw_ready rose

  -- WEST
  west : cell_message;
  west_valid : boolean;

  -- QUEUE
  in_reset : boolean;
  allocated : array [cell] of boolean;
  buffer : array [cell] of cell_message;
  link_next : array [cell] of cell;
  tail : array [channel] of cell;
  tail_valid : array [channel] of boolean;
  last_eop : array [channel] of cell;
  first : array [channel] of cell;            -- first cell not read
  bytes_in : array [channel] of position;
  eops_in : array [channel] of eop_count;
  records : array [cell] of packet_record;
  mailbox : array [channel] of cell;
  empty : array [channel] of boolean;

  -- SCHEDULER
  ctx : array [channel] of sched_context;
  xon : array [channel] of boolean;
  burst_min : 0..2;

  -- BURST QUEUE AND DEQUEUE
  bq : array [0..BQ_SLOTS-1] of burst_message;
  bq_count : 0..BQ_SLOTS;
  read_count : 0..BURST_MAX;                  -- cells of the head burst read
  released : array [channel] of credit_count;
  out_tag : array [channel] of tag;
  out_in_packet : array [channel] of boolean;

  -- CLOCKED SCHEDULER AND DEQUEUE
  slot : 0..SLOTS-1;
  active : macro;                             -- macro of the slot decided on the next edge
  swapping : boolean;                         -- the ring still swaps the calendars
  armed : boolean;                            -- from CONFIG 19 on a swap is armed
  run_rounds : 0..2;                          -- rounds of the second macro ended in this run
  even : boolean;                             -- this edge may read and look up
  s4 : burst_message;
  s4_valid : boolean;
  looked_up : boolean;                        -- bq[0] has left the queue for the dequeue
  hold_valid : boolean;                       -- room is kept for the holder's burst
  hold_chan : channel;
  full_waits : 0..WAIT_BOUND;                 -- decisions of WATCHED refused in a row
  busy_waits : array [channel] of 0..BUSY_BOUND;

  -- ROOM HOLD FROM S4
  s4_refused : boolean;                       -- the decision in S4 asked and did not win
  s4_macro : macro;
  hold_wrapped : boolean;                     -- a wrap passed with no decision of the holder
  hold_unseen : boolean;                      -- the round in S4 began after the grant, with no decision of the holder
  hold_rounds : 0..3;                         -- whole rounds in a row with no decision of the holder
  hold_may : array [macro] of boolean;        -- macro M may name the holder
  claims : array [channel] of boolean;
  grant_valid : boolean;                      -- registered result of the claim search
  grant_chan : channel;
  grant_last : channel;                       -- last channel granted, where the claim search starts
  hold_returned : boolean;                    -- the hold came back to a parked channel
  parked : array [macro] of array [channel] of boolean;   -- by the macro that may name the channel
  return_valid : boolean;                     -- registered result of the parked search
  return_chan : channel;
  return_macro : macro;
  return_last : channel;                      -- last channel returned, where the parked search starts
  aside_valid : boolean;                      -- a holder that a return put aside
  aside_chan : channel;
  pending : array [channel] of 0..BURST_MAX;  -- cells of the refused burst of a busy channel

  -- CHECKER STATE
  record_live : array [cell] of boolean;
  resets_left : 0..1;

-- HELPERS

function quota(ch : channel) : credit_count;
begin
  if ch = 0 then
    return QUOTA_0;
  elsif ch = 1 then
    return QUOTA_1;
  end;
  return QUOTA_2;
end;

-- Busy channels hold no cells. Their bursts take room and are read. From
-- CONFIG 15 on each of their decisions asks for any size or for nothing,
-- which covers every traffic and XOFF. In CONFIG 14 a refused burst is
-- asked for again until it wins, as buffered data does.
function busy(ch : channel) : boolean;
begin
  return THREE & ch != WATCHED;
end;

function calendar(m : macro; s : 0..SLOTS-1) : channel;
begin
  if !THREE then
    return s;
  elsif s = 0 then
    return (m = 0) ? 2 : 1;
  elsif s % 2 = 0 then
    return 1;
  end;
  return 0;
end;

function threshold_units() : 0..POS_MOD * 2;
begin
  return BURST_MAX * UNITS + burst_min;
end;

function bq_cells_used() : 0..BQ_SLOTS * BURST_MAX;
var total : 0..BQ_SLOTS * BURST_MAX;
begin
  total := 0;
  for i : 0..BQ_SLOTS-1 do
    if i < bq_count then
      total := total + bq[i].cells;
    end;
  end;
  return total;
end;

function west_cells(ch : channel) : 0..1;
begin
  if west_valid then
    if west.chan = ch then
      return 1;
    end;
  end;
  return 0;
end;

function owned_cells(ch : channel) : credit_count;
var total : credit_count;
begin
  total := 0;
  for c : cell do
    if allocated[c] then
      if buffer[c].chan = ch then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

function queued_bursts(ch : channel) : boolean;
begin
  for i : 0..BQ_SLOTS-1 do
    if i < bq_count then
      if bq[i].chan = ch then
        return true;
      end;
    end;
  end;
  return false;
end;

function drained(ch : channel) : boolean;
begin
  return !in_reset & switch_loaded & !sending[ch] & west_cells(ch) = 0
       & bytes_in[ch] = ctx[ch].pos & !queued_bursts(ch)
       & !(s4_valid & s4.chan = ch);
end;

-- Room as the clocked S3 sees it: the queue registers of the last edge,
-- with the burst in S4 counted and the cells of the looked-up burst held
-- until each is read.
function room(cells : 0..POS_MOD; spare : boolean) : boolean;
var
  entries : 0..BQ_SLOTS + 2;
  used : 0..BQ_SLOTS * BURST_MAX + 2 * BURST_MAX;
begin
  entries := bq_count;
  used := bq_cells_used() - read_count;
  if looked_up then
    entries := entries - 1;
  end;
  if s4_valid then
    entries := entries + 1;
    used := used + s4.cells;
  end;
  if spare then
    return entries + 1 < BQ_ENTRIES & used + 2 * BURST_MAX <= BQ_CELLS;
  end;
  return entries < BQ_ENTRIES & used + cells <= BQ_CELLS;
end;

-- RELATIVE COUNTERS
-- Positions, EOP counts and tags of a channel are shifted after every step so
-- that the scheduled position, the EOPs passed and the next tag out are zero.
-- Only differences are ever used, so the wrap of the counters is kept while
-- the state no longer grows with the traffic.

procedure normalize();
var
  pos_shift : position;
  eop_shift : eop_count;
  tag_shift : tag;
begin
  for ch : channel do
    pos_shift := ctx[ch].pos;
    eop_shift := ctx[ch].done;
    tag_shift := out_tag[ch];

    bytes_in[ch] := (bytes_in[ch] - pos_shift + POS_MOD) % POS_MOD;
    ctx[ch].pos := 0;
    eops_in[ch] := (eops_in[ch] - eop_shift + EOP_MOD) % EOP_MOD;
    ctx[ch].done := 0;
    sent_tag[ch] := (sent_tag[ch] - tag_shift + TAG_MOD) % TAG_MOD;
    out_tag[ch] := 0;

    for c : cell do
      if allocated[c] then
        if buffer[c].chan = ch then
          buffer[c].tag := (buffer[c].tag - tag_shift + TAG_MOD) % TAG_MOD;
          if record_live[c] then
            records[c].pos := (records[c].pos - pos_shift + POS_MOD) % POS_MOD;
          end;
        end;
      end;
    end;
    if west_valid then
      if west.chan = ch then
        west.tag := (west.tag - tag_shift + TAG_MOD) % TAG_MOD;
      end;
    end;
  end;
end;

-- BLOCK STATE AFTER RST_N

procedure clear_block();
begin
  undefine west;
  west_valid := false;

  for c : cell do
    allocated[c] := false;
    undefine buffer[c];
    undefine link_next[c];
    undefine records[c];
    record_live[c] := false;
  end;

  for ch : channel do
    undefine tail[ch];
    tail_valid[ch] := false;
    undefine last_eop[ch];
    undefine first[ch];
    bytes_in[ch] := 0;
    eops_in[ch] := 0;
    undefine mailbox[ch];
    empty[ch] := true;
    ctx[ch].pos := 0;
    ctx[ch].mid := false;
    ctx[ch].done := 0;
    undefine ctx[ch].rec;
    ctx[ch].rec_valid := false;
    xon[ch] := true;
    released[ch] := 0;
    out_tag[ch] := 0;
    out_in_packet[ch] := false;
  end;

  burst_min := BURST_MIN;
  bq_count := 0;
  for i : 0..BQ_SLOTS-1 do
    undefine bq[i];
  end;
  read_count := 0;

  slot := 0;
  s4_macro := active;
  undefine s4;
  s4_valid := false;
  looked_up := false;
  hold_valid := false;
  undefine hold_chan;
  full_waits := 0;
  for ch : channel do
    busy_waits[ch] := 0;
  end;

  s4_refused := false;
  hold_wrapped := false;
  hold_unseen := false;
  hold_rounds := 0;
  for m : macro do
    hold_may[m] := true;
  end;
  for ch : channel do
    claims[ch] := false;
  end;
  grant_valid := false;
  undefine grant_chan;
  grant_last := 0;
  hold_returned := false;
  for m : macro do
    for ch : channel do
      parked[m][ch] := false;
    end;
  end;
  return_valid := false;
  undefine return_chan;
  undefine return_macro;
  return_last := 0;
  aside_valid := false;
  undefine aside_chan;
  for ch : channel do
    pending[ch] := 0;
  end;
end;

procedure load_switch();
begin
  for ch : channel do
    credits[ch] := quota(ch);
    sending[ch] := false;
    sent_tag[ch] := 0;
  end;
  switch_loaded := true;
end;

-- The first macro has the swap back armed from the start of its round.
procedure start_ring(start_macro : macro);
begin
  active := SWAPPED ? start_macro : 0;
  swapping := SWAPPED;
  armed := LONG_RUNS & active = 0;
  run_rounds := 0;
end;

ruleset start_macro : macro do
  startstate "after reset"
  begin
    start_ring(start_macro);
    clear_block();
    in_reset := false;
    load_switch();
    resets_left := TIMED ? 0 : 1;
    even := true;
  end;
end;

-- The clocked runs start in either phase, so channel 0 decides right after
-- a lookup in one and right before it in the other.
ruleset start_macro : macro do
  startstate "after the last reset"
  begin
    start_ring(start_macro);
    clear_block();
    in_reset := false;
    load_switch();
    resets_left := 0;
    even := !TIMED;
  end;
end;

-- SWITCH CORE SENDS A CELL

ruleset ch : channel; units : cell_units; eop : boolean do
  rule "switch sends a cell"
    switch_loaded & credits[ch] > 0 & !west_valid & (eop | units = UNITS)
  ==>
  begin
    credits[ch] := credits[ch] - 1;
    sending[ch] := !eop;

    -- A cell sent in the first clk_qtr cycle of rst_n is discarded.
    if !in_reset then
      west.chan := ch;
      west.units := units;
      west.eop := eop;
      west.tag := sent_tag[ch];
      west_valid := true;
    end;
    sent_tag[ch] := (sent_tag[ch] + 1) % TAG_MOD;
  end;
end;

-- ENQUEUE

rule "cell without a free buffer cell"
  west_valid & forall c : cell do allocated[c] end
==>
begin
  error "cell without a free buffer cell";
end;

ruleset c : cell do
  rule "enqueue"
    west_valid & !allocated[c]
  ==>
  var
    ch : channel;
  begin
    ch := west.chan;
    if quota(ch) = 0 then
      error "cell on a disabled channel";
    end;

    allocated[c] := true;
    buffer[c] := west;
    undefine west;
    west_valid := false;
    undefine link_next[c];
    if tail_valid[ch] then
      link_next[tail[ch]] := c;
    else
      first[ch] := c;
    end;
    tail[ch] := c;
    tail_valid[ch] := true;
    bytes_in[ch] := (bytes_in[ch] + buffer[c].units) % POS_MOD;

    if buffer[c].eop then
      records[c].pos := bytes_in[ch];
      undefine records[c].next;
      records[c].link := false;
      record_live[c] := true;
      eops_in[ch] := (eops_in[ch] + 1) % EOP_MOD;
      if empty[ch] then
        mailbox[ch] := c;
        empty[ch] := false;
      else
        assert record_live[last_eop[ch]] "link to a passed record";
        records[last_eop[ch]].next := c;
        records[last_eop[ch]].link := true;
      end;
      last_eop[ch] := c;
    end;
  end;
end;

-- SCHEDULER DECISION
-- The free scheduler pushes a win into the burst queue at once, the clocked
-- one into S4.

procedure decide(ch : channel; ask : 0..BURST_MAX; var next : burst_message; var next_valid : boolean; var refused : boolean);
var
  avail : position;
  outstanding : eop_count;
  head : cell;
  left : position;
  distance : position;
  units : 0..POS_MOD;
  cells : 0..POS_MOD;
  final : boolean;
  win : boolean;
  asks : boolean;
begin
  avail := (bytes_in[ch] - ctx[ch].pos + POS_MOD) % POS_MOD;
  outstanding := (eops_in[ch] - ctx[ch].done + EOP_MOD) % EOP_MOD;
  win := false;
  final := false;
  units := 0;
  next_valid := false;

  if busy(ch) then
    win := ask > 0;
    units := ask * UNITS;
  elsif outstanding = 0 then
    if avail >= threshold_units() then
      win := true;
      units := BURST_MAX * UNITS;
    end;
  else
    if ctx[ch].rec_valid then
      head := ctx[ch].rec;
    else
      head := mailbox[ch];
    end;

    -- head record checks
    assert allocated[head] & record_live[head] "head record not live";
    assert buffer[head].chan = ch & buffer[head].eop "head record of another channel";
    left := (records[head].pos - ctx[ch].pos + POS_MOD) % POS_MOD;
    assert left > 0 "head packet of no bytes";
    for c : cell do
      if record_live[c] then
        if buffer[c].chan = ch then
          distance := (records[c].pos - ctx[ch].pos + POS_MOD) % POS_MOD;
          assert distance = 0 | distance >= left "head record is not the oldest";
        end;
      end;
    end;

    win := true;
    if left <= BURST_MAX * UNITS then
      final := true;
      units := left;
    elsif left >= threshold_units() then
      units := BURST_MAX * UNITS;
    else
      units := ((left - burst_min) / UNITS) * UNITS;
      assert units > 0 "shortened burst of no cells";
    end;
  end;
  cells := (units + UNITS - 1) / UNITS;

  if !xon[ch] then
    win := false;
  end;

  -- room
  -- While a hold stands, another channel wins only if a BurstMax burst of
  -- the holder would still fit after its own, taken as BurstMax too.
  asks := win;
  if win then
    if TIMED then
      if !room(cells, false) | (HOLD_BACK & hold_valid & hold_chan != ch & !room(cells, true)) then
        win := false;
      end;
    elsif bq_count = BQ_ENTRIES | bq_cells_used() + cells > BQ_CELLS then
      win := false;
    end;
  end;
  refused := asks & !win;

  -- waits of the watched channel
  -- The two-channel runs count refused full bursts of channel 0 only.
  if TIMED & ch = WATCHED & refused & (THREE | cells = BURST_MAX) then
    if full_waits = WAIT_BOUND then
      if THREE then
        error "channel 2 refused past the claim bound";
      end;
      error "full burst of channel 0 starved";
    end;
    full_waits := full_waits + 1;
  end;
  if THREE & ch = WATCHED & !asks then
    full_waits := 0;
  end;
  if BUSY_WATCHED & busy(ch) then
    if refused then
      if busy_waits[ch] = BUSY_BOUND then
        error "busy channel refused past the claim bound";
      end;
      busy_waits[ch] := busy_waits[ch] + 1;
    else
      busy_waits[ch] := 0;
    end;
  end;

  if HOLD_BACK & !THREE then
    if !hold_valid | hold_chan = ch then
      hold_valid := asks & !win;
      if hold_valid then
        hold_chan := ch;
      else
        undefine hold_chan;
      end;
    end;
  end;

  if win then
    assert !final | !ctx[ch].mid | units >= burst_min "burst below BurstMin";
    next.chan := ch;
    next.cells := cells;
    next.last_units := units - UNITS * (cells - 1);
    next.sop := !ctx[ch].mid;
    next.eop := final;
    next_valid := true;
    if ch = WATCHED then
      full_waits := 0;
    end;
    if busy(ch) then
      return;
    end;

    ctx[ch].pos := (ctx[ch].pos + units) % POS_MOD;
    ctx[ch].mid := !final;

    -- pass of the head EOP, and the hand-over when no successor is linked
    if final then
      ctx[ch].done := (ctx[ch].done + 1) % EOP_MOD;
      record_live[head] := false;
      if records[head].link then
        ctx[ch].rec := records[head].next;
        ctx[ch].rec_valid := true;
        undefine mailbox[ch];
      else
        undefine ctx[ch].rec;
        ctx[ch].rec_valid := false;
        empty[ch] := true;
        undefine last_eop[ch];
      end;
      undefine records[head];
    end;
  end;
end;

procedure push(burst : burst_message);
begin
  bq[bq_count] := burst;
  bq_count := bq_count + 1;
end;

ruleset ch : channel do
  rule "scheduler decision"
    !TIMED & !in_reset
  ==>
  var
    next : burst_message;
    next_valid : boolean;
    refused : boolean;
  begin
    decide(ch, 0, next, next_valid, refused);
    if next_valid then
      push(next);
    end;
    normalize();
  end;
end;

-- DEQUEUE

procedure release(x : cell);
begin
  assert !record_live[x] "cell of a live record released";
  released[buffer[x].chan] := released[buffer[x].chan] + 1;
  allocated[x] := false;
  undefine buffer[x];
  undefine link_next[x];
  undefine records[x];
end;

procedure advance_burst(last : boolean);
begin
  if last then
    read_count := 0;
    for i : 0..BQ_SLOTS-2 do
      bq[i] := bq[i + 1];
    end;
    undefine bq[BQ_SLOTS-1];
    bq_count := bq_count - 1;
  else
    read_count := read_count + 1;
  end;
end;

-- Every cell read is released at once. When no later cell is linked, the
-- list is empty and the next enqueue starts a new one.
procedure read_head_cell(var last : boolean);
var
  x : cell;
  ch : channel;
begin
  ch := bq[0].chan;
  last := read_count + 1 = bq[0].cells;
  if busy(ch) then
    advance_burst(last);
    return;
  end;
  assert tail_valid[ch] & !isundefined(first[ch]) "read of an empty list";
  x := first[ch];

  -- cell checks
  assert allocated[x] "free cell read";
  assert buffer[x].chan = ch "cell of another channel read";
  assert buffer[x].tag = out_tag[ch] "cell out of order";
  if read_count = 0 then
    assert bq[0].sop = !out_in_packet[ch] "burst SOP does not match the packet";
  end;
  if last & bq[0].eop then
    assert buffer[x].eop & buffer[x].units = bq[0].last_units "final burst ends off the EOP";
  else
    assert !buffer[x].eop & buffer[x].units = UNITS "burst runs past an EOP";
  end;
  out_tag[ch] := (out_tag[ch] + 1) % TAG_MOD;
  out_in_packet[ch] := !buffer[x].eop;

  if isundefined(link_next[x]) then
    tail_valid[ch] := false;
    undefine tail[ch];
    undefine first[ch];
  else
    first[ch] := link_next[x];
  end;
  release(x);
  advance_burst(last);
end;

rule "dequeue reads a cell"
  !TIMED & bq_count > 0
==>
var
  last : boolean;
begin
  read_head_cell(last);
  normalize();
end;

-- ROOM HOLD FROM S4
-- The hold, the claims and the claim search are registers, updated from the
-- decision that leaves S4 on this edge.

-- first refusal with no hold standing
procedure first_refusal_hold(s4_chan : channel);
begin
  if hold_valid then
    if s4_chan = hold_chan & !s4_refused then
      hold_valid := false;
      undefine hold_chan;
    end;
  elsif s4_refused then
    hold_valid := true;
    hold_chan := s4_chan;
  end;
end;

-- armed swap as the return sees it
function swap_armed() : boolean;
begin
  return LONG_RUNS ? armed : swapping;
end;

-- claims, granted round the channel numbers from the last channel granted
procedure claim_hold(s4_chan : channel; wrap : boolean; s4_from : macro; next_macro : macro);
var
  grant : boolean;
  holder_in_s4 : boolean;
  unseen_wrap : boolean;
  may_next : array [macro] of boolean;
  keep : boolean;
  park : boolean;
  drop : boolean;
  return_ready : boolean;
  take_return : boolean;
  take_resume : boolean;
  preempt : boolean;
  found : boolean;
  pick : channel;
  return_found : boolean;
  return_pick : channel;
  candidate : channel;
  outgoing : channel;
  resumed : channel;
begin
  holder_in_s4 := hold_valid & s4_chan = hold_chan;

  -- searches from the claims and parked bits before the edge
  found := false;
  undefine pick;
  return_found := false;
  undefine return_pick;
  for k : 1..CHANNELS do
    candidate := (grant_last + k) % CHANNELS;
    if !found & claims[candidate] then
      found := true;
      pick := candidate;
    end;
    candidate := (return_last + k) % CHANNELS;
    if !return_found & parked[1 - active][candidate] then
      return_found := true;
      return_pick := candidate;
    end;
  end;

  -- hold across the wrap
  -- Up to CONFIG 16 a holder with no decision in a whole round of the
  -- calendar gives the hold up at the second wrap. From CONFIG 17 on a wrap
  -- that ends a whole round with no decision of the holder clears the bit
  -- of its macro. In CONFIG 17 to 19 it drops the hold when neither bit is
  -- left or when it ends the third such round in a row. From CONFIG 20 on
  -- it keeps the hold when the macro of the next round may name the
  -- holder, parks it for the other macro when only that one may, and drops
  -- it when neither may or at the third such round. Only a grant, a return
  -- or a resume sets a bit here.
  park := false;
  drop := false;
  if hold_valid then
    if MACRO_DROP | PARKING then
      assert !holder_in_s4 | hold_may[s4_from] "holder decided from a macro that may not name it";
      unseen_wrap := wrap & hold_unseen & !holder_in_s4;
      may_next := hold_may;
      if unseen_wrap then
        may_next[s4_from] := false;
      end;
      if PARKING then
        keep := may_next[next_macro] & hold_rounds != 2;
        park := unseen_wrap & !may_next[next_macro] & may_next[1 - next_macro] & hold_rounds != 2;
        drop := holder_in_s4 ? !s4_refused : (unseen_wrap & !keep);
      else
        drop := holder_in_s4 ? !s4_refused : (unseen_wrap & ((!may_next[0] & !may_next[1]) | hold_rounds = 2));
      end;
    else
      drop := holder_in_s4 ? !s4_refused : (wrap & hold_wrapped);
    end;
  end;

  -- return, resume and grant
  -- A return needs the swap still armed and the channel still parked on
  -- its own edge, and it takes over no returned hold.
  return_ready := return_valid & swap_armed() & return_macro != active;
  if return_ready then
    return_ready := parked[return_macro][return_chan];
  end;
  take_resume := !hold_valid & aside_valid;
  if hold_valid then
    take_return := return_ready & !hold_returned & !drop;
  else
    take_return := return_ready & !aside_valid;
  end;
  preempt := take_return & hold_valid;
  grant := !hold_valid & !aside_valid & !return_ready & grant_valid;

  -- claims
  for ch : channel do
    if (grant & grant_chan = ch) | (take_return & return_chan = ch) | (take_resume & aside_chan = ch) then
      claims[ch] := false;
    elsif s4_chan = ch & !(hold_valid & hold_chan = ch) & !(aside_valid & aside_chan = ch) then
      claims[ch] := s4_refused;
    end;
  end;

  -- parked holds
  for m : macro do
    for ch : channel do
      if park & hold_chan = ch & m != next_macro then
        parked[m][ch] := true;
      elsif (take_return & return_chan = ch) | (grant & grant_chan = ch) | (s4_chan = ch & !s4_refused) then
        parked[m][ch] := false;
      end;
    end;
  end;

  -- hold
  -- The fields of a dropped hold are reset, since every take sets them.
  if preempt then
    outgoing := hold_chan;
  end;
  if take_resume then
    resumed := aside_chan;
  end;
  if hold_valid & !preempt then
    if MACRO_DROP | PARKING then
      if holder_in_s4 then
        hold_rounds := 0;
      elsif unseen_wrap then
        hold_rounds := hold_rounds + 1;
      end;
      hold_unseen := wrap | (hold_unseen & !holder_in_s4);
      hold_may := may_next;
    else
      hold_wrapped := !holder_in_s4 & (hold_wrapped | wrap);
    end;
    if drop then
      hold_valid := false;
      undefine hold_chan;
      hold_returned := false;
      hold_wrapped := false;
      hold_unseen := false;
      hold_rounds := 0;
      for m : macro do
        hold_may[m] := true;
      end;
    end;
  elsif take_return then
    hold_valid := true;
    hold_chan := return_chan;
    hold_returned := true;
    hold_unseen := false;
    hold_rounds := 0;
    for m : macro do
      hold_may[m] := m = return_macro;
    end;
    return_last := return_chan;
  elsif take_resume | grant then
    hold_valid := true;
    if grant then
      hold_chan := grant_chan;
      grant_last := grant_chan;
    else
      hold_chan := resumed;
    end;
    hold_returned := false;
    hold_wrapped := false;
    hold_unseen := false;
    hold_rounds := 0;
    for m : macro do
      hold_may[m] := true;
    end;
  end;

  -- holder put aside
  if preempt then
    aside_valid := true;
    aside_chan := outgoing;
  elsif take_resume | (aside_valid & s4_chan = aside_chan & !s4_refused) then
    aside_valid := false;
    undefine aside_chan;
  end;

  -- Each search result is kept only while it can be used on the next edge.
  grant_valid := found & !hold_valid & !aside_valid;
  if grant_valid then
    grant_chan := pick;
  else
    undefine grant_chan;
  end;
  return_valid := return_found;
  if return_valid then
    return_chan := return_pick;
    return_macro := 1 - active;
  else
    undefine return_chan;
    undefine return_macro;
  end;
end;

-- RING AT A WRAP
-- From CONFIG 19 on an armed swap takes effect at the next wrap. The swap
-- back to the second macro is armed on the edge of the swap that brings
-- the first one in, so the first macro runs one round.

procedure wrap_ring();
begin
  if active = 0 then
    active := 1;
    armed := false;
    run_rounds := 0;
  elsif armed then
    active := 0;
  elsif run_rounds < 2 then
    run_rounds := run_rounds + 1;
  end;
end;

-- CLK_CORE EDGE
-- The decision uses the queue as the last edge left it. In an even phase
-- the dequeue reads a cell of the looked-up burst, and looks up the next
-- burst alongside the last cell or when idle. The burst in S4 is pushed on
-- the same edge and is not seen by that lookup.

ruleset ask : 0..BURST_MAX do
  rule "clk_core edge"
    TIMED & (busy(calendar(active, slot)) ? (pending[calendar(active, slot)] = 0 | ask = pending[calendar(active, slot)]) : ask = 0)
  ==>
  var
    next : burst_message;
    next_valid : boolean;
    refused : boolean;
    last : boolean;
  begin
    decide(calendar(active, slot), ask, next, next_valid, refused);

    -- The last slot of the calendar leaves S4 on the edge where slot 0 is decided.
    if CLAIMS then
      claim_hold(calendar(s4_macro, (slot + SLOTS - 1) % SLOTS), slot = 0, s4_macro, active);
    elsif THREE then
      first_refusal_hold(calendar(s4_macro, (slot + SLOTS - 1) % SLOTS));
    end;
    if THREE then
      s4_refused := refused;
      s4_macro := active;
    end;
    if STICKY & busy(calendar(active, slot)) then
      pending[calendar(active, slot)] := refused ? ask : 0;
    end;

    if even then
      if looked_up then
        read_head_cell(last);
        looked_up := !last | bq_count > 0;
      else
        looked_up := bq_count > 0;
      end;
    end;

    if s4_valid then
      push(s4);
    end;
    if next_valid then
      s4 := next;
    else
      undefine s4;
    end;
    s4_valid := next_valid;

    slot := (slot + 1) % SLOTS;
    if slot = 0 then
      if LONG_RUNS then
        wrap_ring();
      elsif swapping then
        active := 1 - active;
      end;
    end;
    even := !even;
    normalize();
  end;
end;

-- SWAP ARMED
-- The ring arms the swap back in the third round of the second macro or a
-- later one, early enough that the next edge, which sees the arming, comes
-- at least LEAD edges before the decision of channel 2.

rule "swap armed"
  LONG_RUNS & swapping & active = 1 & !armed & run_rounds = 2 & slot + LEAD <= SLOTS
==>
begin
  armed := true;
end;

-- SWAP STOPS
-- No swap is armed any more while the macro without channel 2 runs.

rule "swap stops"
  SWAP_STOPS & swapping & active = 1
==>
begin
  swapping := false;
end;

-- CREDIT RETURN

ruleset ch : channel do
  rule "credit returns"
    released[ch] > 0
  ==>
  begin
    released[ch] := released[ch] - 1;
    if switch_loaded & !in_reset then
      if credits[ch] >= quota(ch) then
        error "credit beyond the quota";
      end;
      credits[ch] := credits[ch] + 1;
    end;
  end;
end;

-- XON AND XOFF FROM THE NPU

ruleset ch : channel do
  rule "xoff"
    !TIMED & !in_reset & forall other : channel do xon[other] end
    & exists other : channel do other != ch & quota(other) > 0 end
  ==>
  begin
    xon[ch] := false;
  end;
end;

-- BURSTMIN RAISED IN TRAFFIC

rule "burstmin raised"
  CONFIG = 6 & burst_min < RAISED_MIN & !in_reset
==>
begin
  burst_min := RAISED_MIN;
end;

-- RST_N
-- One reset is enough: after it the block is in its start state, so every
-- state reached before a reset is reached after one too.

rule "rst_n asserted"
  resets_left > 0 & !in_reset
==>
begin
  resets_left := resets_left - 1;
  clear_block();
  in_reset := true;
end;

rule "switch core sees sw_ready low"
  in_reset & switch_loaded
==>
begin
  switch_loaded := false;
  for ch : channel do
    credits[ch] := 0;
    sending[ch] := false;
    sent_tag[ch] := 0;
  end;
end;

rule "rst_n released and sw_ready rises"
  in_reset & !switch_loaded
==>
begin
  in_reset := false;
  load_switch();
end;

-- OWNERSHIP AND DATA

function chain_ok(ch : channel) : boolean;
var
  c : cell;
  count : 0..CELLS + 1;
  walking : boolean;
begin
  if !tail_valid[ch] then
    return owned_cells(ch) = 0;
  end;
  c := first[ch];
  count := 0;
  walking := true;
  while walking do
    if !allocated[c] then
      return false;
    end;
    if buffer[c].chan != ch | count = CELLS then
      return false;
    end;
    count := count + 1;
    if c = tail[ch] then
      walking := false;
    else
      if buffer[link_next[c]].tag != (buffer[c].tag + 1) % TAG_MOD then
        return false;
      end;
      c := link_next[c];
    end;
  end;
  return count = owned_cells(ch);
end;

invariant "cells owned once, in order"
  forall ch : channel do chain_ok(ch) end;

invariant "credits conserved"
  in_reset | !switch_loaded | forall ch : channel do
    credits[ch] + released[ch] + owned_cells(ch) + west_cells(ch) = quota(ch)
  end;

invariant "holder has no claim"
  !CLAIMS | !hold_valid | !claims[hold_chan];

-- Covers of the parked holds, read from the state, since the claims and
-- returns run only in the clocked runs with claims and a cover that is
-- never reached is an error. A holder put aside with no hold standing
-- resumes on the next edge.
cover "hold parked"
  !LONG_RUNS | exists m : macro do exists ch : channel do parked[m][ch] end end;
cover "returned hold with no holder put aside"
  !LONG_RUNS | (hold_valid & hold_returned & !aside_valid);
cover "returned hold beside a holder put aside"
  !LONG_RUNS | (hold_valid & hold_returned & aside_valid);
cover "holder put aside with no hold standing"
  !LONG_RUNS | (!hold_valid & aside_valid);

invariant "holder put aside has no claim"
  !aside_valid | !claims[aside_chan];

invariant "holder and holder put aside not parked"
  forall m : macro do
    (!hold_valid | !parked[m][hold_chan]) & (!aside_valid | !parked[m][aside_chan])
  end;

invariant "holder put aside only beside a returned hold of another channel"
  !aside_valid | !hold_valid | (hold_returned & hold_chan != aside_chan);

invariant "no hold outlasts three whole unseen rounds"
  !hold_valid | hold_rounds < 3;

-- A hold stands over a second whole round without its holder only after a
-- ring write or a longer run marks a macro again, and the model has
-- neither.
invariant "no parked hold outlasts two whole unseen rounds"
  !PARKING | !hold_valid | hold_rounds < 2;

invariant "burst queue within its cells"
  (TIMED ? bq_cells_used() - read_count + (s4_valid ? s4.cells : 0) : bq_cells_used()) <= BQ_CELLS;

-- PROGRESS

liveness "channel 0 progresses"
  QUOTA_0 = 0 | TIMED | resets_left > 0 | !xon[0] | drained(0);

liveness "channel 1 progresses"
  QUOTA_1 = 0 | TIMED | resets_left > 0 | !xon[1] | drained(1);
