-- Cycle model of the queue and scheduler pipelines of ilkn_tx on clk_core.
-- One rule firing is one clk_core edge. Left out: rst_n and the context
-- clear after it (messages.m has rst_n), XON/XOFF (a decision that does not
-- win for XOFF behaves as one that does not win for a full burst queue), the
-- calendar macros and the swap (the slot of each edge is a free choice among
-- the slots of the table below), pk_ready (always high, the burst queue still
-- fills because a decision is made on every edge and a cell is read on every
-- other), the packet buffer data, the read register and the packer (a read
-- cell is delivered), the ingress checks, BurstMin (0 here, messages.m has
-- it) and byte counts below 64 (every cell is full, so positions count
-- cells). The free map may hand out any free cell. A cell read on a middle
-- edge is released, and its credit returned, on the rise edge after. Sizes:
-- channels 0 and 1 share context word 0, 5 cells, BurstMax 2 cells, a burst
-- queue of 2 entries and 3 cells (6 cells in CONFIG 8). T is 2 cells. A
-- channel with 2 credits sends one-cell packets only, except in CONFIG 9 and
-- 10, which check that T credits carry long packets. Progress is checked with
-- a fixed calendar only, because a free one can always break a livelock.
--
-- CONFIG  calendar              credits  record A in S2               expected
--   1     free: none, 0, 1      3 0      read at the head             pass
--   2     free: 0, 1            3 2      read at the head             pass
--   3     free: none, 0, 1      2 2      read at the head             pass
--   4     fixed: 0              3 0      read at the head             pass, progress
--   5     fixed: 0, 1, none     3 2      read at the head             pass, progress
--   6     free: none, 0, 1      3 0      from the S3 registers        wrong record
--   7     fixed: 0              3 0      from the S3 registers        livelock
--   8     free: none, 0, 1      4 0      from the S3 registers when   successor missed
--                                        S3 had an EOP, else read
--   9     free: none, 0, 1      2 0      read at the head             pass
--  10     fixed: 0              2 0      read at the head             pass, progress
--  11     free: 0               2 0      read at the head; enqueue    link into a
--                                        blind to a list emptied on   released cell
--                                        its read edge
--  12     fixed: 0              3 0      read at the head; a burst    burst starts at a
--                                        pushed on the patch edge     stale cell
--                                        is not patched

const
  CONFIG : 1;

  RECORD_A_READ : 0;                          -- read at the head as it stands after S3
  RECORD_A_COPIED : 1;                        -- taken from the S3 registers
  RECORD_A_COPIED_WITH_EOP : 2;               -- taken from them when S3 saw an EOP
  RECORD_A : (CONFIG <= 5 | CONFIG >= 9) ? RECORD_A_READ : ((CONFIG = 8) ? RECORD_A_COPIED_WITH_EOP : RECORD_A_COPIED);
  FIXED_CALENDAR : (CONFIG = 4 | CONFIG = 5 | CONFIG = 7 | CONFIG = 10 | CONFIG = 12);
  DRAIN_BYPASS : (CONFIG != 11);              -- the enqueue sees a list emptied on its read edge
  PATCH_PUSH : (CONFIG != 12);                -- a burst pushed on the patch edge is patched
  LONG_AT_T : (CONFIG = 9 | CONFIG = 10);     -- a channel of T credits sends long packets
  CALENDAR_LENGTH : (CONFIG = 5) ? 3 : 1;
  EMPTY_SLOTS : (CONFIG != 2 & CONFIG != 11);
  COVERED : (CONFIG = 1 | CONFIG = 3);        -- covers hold here, every other CONFIG hits them trivially

  CHANNELS : 2;
  CELLS : (CONFIG = 8) ? 6 : 5;
  BURST_MAX : 2;                              -- cells
  QUOTA_0 : (CONFIG = 3 | CONFIG = 9 | CONFIG = 10 | CONFIG = 11) ? 2 : ((CONFIG = 8) ? 4 : 3);
  QUOTA_1 : (CONFIG = 2 | CONFIG = 3 | CONFIG = 5) ? 2 : 0;
  POS_MOD : CELLS;
  EOP_MOD : CELLS;
  TAG_MOD : CELLS + 1;
  BQ_ENTRIES : 2;
  BQ_CELLS : 3;
  NO_CHANNEL : CHANNELS;

type
  channel : 0..CHANNELS-1;
  cell : scalarset(CELLS);
  position : 0..POS_MOD-1;
  eop_count : 0..EOP_MOD-1;
  tag : 0..TAG_MOD-1;
  credit_count : 0..CELLS;
  burst_cells : 1..BURST_MAX;

  entry : record                              -- ctx_sched entry
    pos : position;
    mid : boolean;
    done : eop_count;
    rec : cell;
    rec_valid : boolean;
  end;
  word : array [channel] of entry;

  packet_record : record
    pos : position;
    next : cell;
    link : boolean;
  end;

  record_read : record                        -- a record as a read port gave it
    known : boolean;
    cell : cell;
    pos : position;
    next : cell;
    link : boolean;
  end;

  segment : record
    valid : boolean;
    chan : channel;
    eop : boolean;
    tag : tag;
  end;

  burst : record
    chan : channel;
    cells : burst_cells;
    sop : boolean;
    eop : boolean;
    start : cell;                             -- first cell, set on the push
  end;

  link_write : record
    valid : boolean;
    cell : cell;
    next : cell;
  end;

  first_write : record                        -- start entry of a new list, for the middle edge
    valid : boolean;
    chan : channel;
    cell : cell;
  end;

  close : record                              -- last read of a burst, for the rise edge
    valid : boolean;
    chan : channel;
    linked : boolean;
    next : cell;
  end;

  cell_release : record
    valid : boolean;
    cell : cell;
  end;

  list_events : record                        -- what one edge did to the lists, for covers
    emptied : boolean;
    linked : boolean;
    fresh : boolean;
    follows : boolean;
    read_empty : boolean;
    meets_read : boolean;
    push_patched : boolean;
    waiting_patched : boolean;
  end;

  pass : record
    valid : boolean;
    chan : channel;
    rec : cell;
    linked : boolean;                         -- rec_valid that S3 decided
  end;

  stage1 : record
    valid : boolean;
    chan : channel;
  end;

  stage2 : record
    valid : boolean;
    chan : channel;
    data : word;                              -- ctx_sched read, X when written on the same edge
    bytes_in : position;
    eops_in : eop_count;
    mailbox : cell;
  end;

  stage3 : record
    valid : boolean;
    chan : channel;
    data : word;
    bytes_in : position;
    eops_in : eop_count;
    mailbox : cell;
    older_same : boolean;                     -- the decision ahead is on the same channel
    rec_a : record_read;
    rec_b : record_read;
  end;

  stage4 : record
    valid : boolean;
    chan : channel;
    data : word;
    win : boolean;
    burst : burst;
    passed : boolean;
  end;

  stage_late : record
    valid : boolean;
    chan : channel;
    data : word;
  end;

var
  phase : 0..3;
  slot_index : 0..CALENDAR_LENGTH-1;          -- fixed calendar only

  -- SWITCH CORE AND INGRESS
  credits : array [channel] of credit_count;
  sending : array [channel] of boolean;
  sent_tag : array [channel] of tag;
  seg0 : segment;
  seg1 : segment;

  -- QUEUE
  allocated : array [cell] of boolean;
  chosen : cell;                              -- the free map output for the next write
  buffer : array [cell] of segment;
  link_next : array [cell] of cell;
  tail : array [channel] of cell;
  queued : array [channel] of boolean;        -- the list holds cells not read
  enq_queued : boolean;                       -- queued as the enqueue read it
  start : array [channel] of cell;
  first_reg : first_write;
  last_eop : array [channel] of cell;
  bytes_in : array [channel] of position;
  eops_in : array [channel] of eop_count;
  records : array [cell] of packet_record;
  mailbox : array [channel] of cell;
  empty : array [channel] of boolean;
  rec_wr_copy : link_write;
  pass_reg : pass;

  -- SCHEDULER
  ctx_sched : word;
  s1 : stage1;
  s2 : stage2;
  s3 : stage3;
  s4 : stage4;
  s5 : stage_late;
  s6 : stage_late;

  -- BURST QUEUE AND DEQUEUE
  bq : array [0..BQ_ENTRIES-1] of burst;
  bq_count : 0..BQ_ENTRIES;
  bq_free_entries : 0..BQ_ENTRIES;
  bq_free_cells : 0..BQ_CELLS;
  deq_next : cell;                            -- read_cell while a burst is pending
  deq_count : 0..BURST_MAX-1;
  close_reg : close;
  release_reg : cell_release;
  fresh_link : cell;                          -- tail linked on the edge before (for a cover)

  -- CHECKER STATE
  eop_list : array [channel] of array [0..CELLS-1] of cell;   -- EOP cells not passed, oldest first
  eop_list_count : array [channel] of 0..CELLS;
  out_tag : array [channel] of tag;
  out_in_packet : array [channel] of boolean;

-- HELPERS

function quota(ch : channel) : credit_count;
begin
  if ch = 0 then
    return QUOTA_0;
  end;
  return QUOTA_1;
end;

function enqueue_due() : boolean;
begin
  return (phase = 1 & seg0.valid) | (phase = 3 & seg1.valid);
end;

function bypass(macro_data : word) : word;
begin
  if s4.valid then
    return s4.data;
  elsif s5.valid then
    return s5.data;
  elsif s6.valid then
    return s6.data;
  end;
  return macro_data;
end;

function read_record(address : cell) : record_read;
var result : record_read;
begin
  undefine result;
  result.known := !isundefined(records[address].pos);
  if !result.known then
    return result;
  end;
  result.cell := address;
  result.pos := records[address].pos;
  result.link := records[address].link;
  if records[address].link then
    result.next := records[address].next;
  else
    undefine result.next;
  end;
  return result;
end;

function unknown_record() : record_read;
var result : record_read;
begin
  undefine result;
  result.known := false;
  return result;
end;

function calendar_slot(index : 0..CALENDAR_LENGTH-1) : 0..CHANNELS;
begin
  if CONFIG = 5 then
    return (index = 2) ? NO_CHANNEL : index;
  end;
  return 0;
end;

function front_of(ch : channel) : cell;
begin
  return eop_list[ch][0];
end;

-- LIST OF EOP CELLS NOT YET PASSED

procedure list_append(ch : channel; c : cell);
begin
  eop_list[ch][eop_list_count[ch]] := c;
  eop_list_count[ch] := eop_list_count[ch] + 1;
end;

procedure list_pop(ch : channel);
begin
  for i : 0..CELLS-2 do
    if i + 1 < eop_list_count[ch] then
      eop_list[ch][i] := eop_list[ch][i + 1];
    else
      undefine eop_list[ch][i];
    end;
  end;
  undefine eop_list[ch][CELLS-1];
  eop_list_count[ch] := eop_list_count[ch] - 1;
end;

function listed(c : cell) : boolean;
begin
  for ch : channel do
    for i : 0..CELLS-1 do
      if i < eop_list_count[ch] then
        if eop_list[ch][i] = c then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- RELATIVE COUNTERS
-- Positions and EOP counts of a channel are shifted after every edge so that
-- the committed ctx_sched entry reads zero, and tags so that the next tag out
-- is zero. Only differences are used, so the counters still wrap.

procedure shift_word(var data : word; ch : channel; pos_shift : position; eop_shift : eop_count);
begin
  if !isundefined(data[ch].pos) then
    data[ch].pos := (data[ch].pos - pos_shift + POS_MOD) % POS_MOD;
    data[ch].done := (data[ch].done - eop_shift + EOP_MOD) % EOP_MOD;
  end;
end;

procedure shift_read(var read : record_read; pos_shift : position);
begin
  if read.known then
    read.pos := (read.pos - pos_shift + POS_MOD) % POS_MOD;
  end;
end;

procedure normalize();
var
  pos_shift : position;
  eop_shift : eop_count;
  tag_shift : tag;
begin
  for ch : channel do
    pos_shift := ctx_sched[ch].pos;
    eop_shift := ctx_sched[ch].done;
    tag_shift := out_tag[ch];

    bytes_in[ch] := (bytes_in[ch] - pos_shift + POS_MOD) % POS_MOD;
    eops_in[ch] := (eops_in[ch] - eop_shift + EOP_MOD) % EOP_MOD;
    shift_word(ctx_sched, ch, pos_shift, eop_shift);
    if s2.valid then
      shift_word(s2.data, ch, pos_shift, eop_shift);
      if s2.chan = ch then
        s2.bytes_in := (s2.bytes_in - pos_shift + POS_MOD) % POS_MOD;
        s2.eops_in := (s2.eops_in - eop_shift + EOP_MOD) % EOP_MOD;
      end;
    end;
    if s3.valid then
      shift_word(s3.data, ch, pos_shift, eop_shift);
      if s3.chan = ch then
        s3.bytes_in := (s3.bytes_in - pos_shift + POS_MOD) % POS_MOD;
        s3.eops_in := (s3.eops_in - eop_shift + EOP_MOD) % EOP_MOD;
        shift_read(s3.rec_a, pos_shift);
        shift_read(s3.rec_b, pos_shift);
      end;
    end;
    if s4.valid then
      shift_word(s4.data, ch, pos_shift, eop_shift);
    end;
    if s5.valid then
      shift_word(s5.data, ch, pos_shift, eop_shift);
    end;
    if s6.valid then
      shift_word(s6.data, ch, pos_shift, eop_shift);
    end;
    for c : cell do
      if allocated[c] then
        if buffer[c].chan = ch & !isundefined(buffer[c].tag) then
          buffer[c].tag := (buffer[c].tag - tag_shift + TAG_MOD) % TAG_MOD;
          if !isundefined(records[c].pos) then
            records[c].pos := (records[c].pos - pos_shift + POS_MOD) % POS_MOD;
          end;
        end;
      end;
    end;
    if seg0.valid & seg0.chan = ch then
      seg0.tag := (seg0.tag - tag_shift + TAG_MOD) % TAG_MOD;
    end;
    if seg1.valid & seg1.chan = ch then
      seg1.tag := (seg1.tag - tag_shift + TAG_MOD) % TAG_MOD;
    end;
    sent_tag[ch] := (sent_tag[ch] - tag_shift + TAG_MOD) % TAG_MOD;
    out_tag[ch] := 0;
  end;
end;

-- START AFTER RESET

startstate "after reset"
begin
  phase := 0;
  slot_index := 0;
  for ch : channel do
    credits[ch] := quota(ch);
    sending[ch] := false;
    sent_tag[ch] := 0;
    undefine tail[ch];
    queued[ch] := false;
    undefine start[ch];
    undefine last_eop[ch];
    bytes_in[ch] := 0;
    eops_in[ch] := 0;
    undefine mailbox[ch];
    empty[ch] := true;
    ctx_sched[ch].pos := 0;
    ctx_sched[ch].mid := false;
    ctx_sched[ch].done := 0;
    undefine ctx_sched[ch].rec;
    ctx_sched[ch].rec_valid := false;
    undefine eop_list[ch];
    eop_list_count[ch] := 0;
    out_tag[ch] := 0;
    out_in_packet[ch] := false;
  end;
  undefine seg0;
  seg0.valid := false;
  undefine seg1;
  seg1.valid := false;

  for c : cell do
    allocated[c] := false;
    undefine buffer[c];
    undefine link_next[c];
    undefine records[c];
  end;
  undefine chosen;
  undefine enq_queued;
  undefine first_reg;
  first_reg.valid := false;
  undefine close_reg;
  close_reg.valid := false;
  undefine release_reg;
  release_reg.valid := false;
  undefine fresh_link;
  undefine rec_wr_copy;
  rec_wr_copy.valid := false;
  undefine pass_reg;
  pass_reg.valid := false;

  undefine s1;
  s1.valid := false;
  undefine s2;
  s2.valid := false;
  undefine s3;
  s3.valid := false;
  undefine s4;
  s4.valid := false;
  undefine s5;
  s5.valid := false;
  undefine s6;
  s6.valid := false;

  undefine bq;
  bq_count := 0;
  bq_free_entries := BQ_ENTRIES;
  bq_free_cells := BQ_CELLS;
  undefine deq_next;
  deq_count := 0;
end;

-- FREE MAP

ruleset c : cell do
  rule "free map picks a cell"
    enqueue_due() & isundefined(chosen) & !allocated[c]
  ==>
  begin
    chosen := c;
  end;
end;

rule "cell without a free buffer cell"
  enqueue_due() & isundefined(chosen) & forall c : cell do allocated[c] end
==>
begin
  error "cell without a free buffer cell";
end;

-- DEQUEUE

procedure release(x : cell);
begin
  assert allocated[x] "free cell released";
  assert !listed(x) "cell of a record not passed released";
  credits[buffer[x].chan] := credits[buffer[x].chan] + 1;
  allocated[x] := false;
  undefine buffer[x];
  undefine link_next[x];
  undefine records[x];
end;

-- The start cell of a burst must be the next cell of its channel.
procedure check_start(c : cell; ch : channel);
begin
  assert !isundefined(c) "burst starts at a stale cell";
  assert allocated[c] & buffer[c].chan = ch & buffer[c].tag = out_tag[ch]
    "burst starts at a stale cell";
end;

-- Once a burst is looked up, its start cell and the start entry of its
-- channel are not used again before the burst ends and writes them, so they
-- are dropped from the state.
procedure lookup_done();
begin
  undefine start[bq[0].chan];
  undefine bq[0].start;
end;

-- Middle edge. A cell read here reads its own link too and is released on
-- the rise edge after. A burst of another channel starts at the start cell
-- taken on its push, one middle edge after its lookup.
procedure dequeue_step(var events : list_events);
var
  x : cell;
  ch : channel;
  last : boolean;
  linked : boolean;
begin
  if bq_count > 0 & !isundefined(deq_next) then
    x := deq_next;
    ch := bq[0].chan;

    -- data and order
    assert allocated[x] "free cell read";
    assert buffer[x].chan = ch "cell of another channel read";
    assert buffer[x].tag = out_tag[ch] "cell out of order";
    last := deq_count + 1 = bq[0].cells;
    if deq_count = 0 then
      assert bq[0].sop = !out_in_packet[ch] "burst SOP does not match the packet";
    end;
    if last & bq[0].eop then
      assert buffer[x].eop "final burst ends off the EOP";
    else
      assert !buffer[x].eop "burst runs past an EOP";
    end;
    out_tag[ch] := (out_tag[ch] + 1) % TAG_MOD;
    out_in_packet[ch] := !buffer[x].eop;

    linked := !isundefined(link_next[x]);
    release_reg.valid := true;
    release_reg.cell := x;
    if !last then
      assert linked "link read before it is written";
      deq_next := link_next[x];
      deq_count := deq_count + 1;
    else
      close_reg.valid := true;
      close_reg.chan := ch;
      close_reg.linked := linked;
      if linked then
        close_reg.next := link_next[x];
      else
        undefine close_reg.next;
      end;
      events.emptied := !linked;
      events.linked := linked;
      if linked & !isundefined(fresh_link) then
        events.fresh := fresh_link = x;
      end;
      deq_count := 0;
      undefine deq_next;
      for i : 0..BQ_ENTRIES-2 do
        bq[i] := bq[i + 1];
      end;
      undefine bq[BQ_ENTRIES-1];
      bq_count := bq_count - 1;

      -- lookup of the next burst alongside the last cell
      if bq_count > 0 then
        if bq[0].chan = ch then
          assert linked "next burst of the channel not linked";
          deq_next := link_next[x];
        else
          check_start(bq[0].start, bq[0].chan);
          deq_next := bq[0].start;
          lookup_done();
        end;
        events.follows := bq[0].chan = ch;
      end;
    end;

    -- Until its release the cell keeps only its channel, since nothing
    -- reads its data, link or record after this edge.
    undefine buffer[x].tag;
    undefine buffer[x].eop;
    undefine link_next[x];
    undefine records[x];
  elsif bq_count > 0 then
    check_start(bq[0].start, bq[0].chan);
    deq_next := bq[0].start;
    lookup_done();
  end;
end;

-- ONE CLK_CORE EDGE

procedure clock_edge(free_slot : 0..CHANNELS; in0 : 0..4; in1 : 0..4);
var
  seg : segment;
  enq_valid : boolean;
  enq_cell : cell;
  enq_empty : boolean;
  rec_wr : link_write;
  pass_link : boolean;
  ctx : word;
  e : entry;
  avail : position;
  outstanding : eop_count;
  used : record_read;
  left : position;
  win : boolean;
  final : boolean;
  cells : 0..POS_MOD;
  linked : boolean;
  successor : cell;
  new4 : stage4;
  new_pass : pass;
  new3 : stage3;
  new2 : stage2;
  older_used : record_read;
  head_ctx : word;
  b_address : cell;
  b_known : boolean;
  push_cells : 0..BURST_MAX;
  ch : channel;
  distance : position;
  pending : boolean;
  full : boolean;
  slot : 0..CHANNELS;
  older_saw_eop : boolean;
  list_empty : boolean;
  pushed : 0..BQ_ENTRIES;
  events : list_events;
begin
  events.emptied := false;
  events.linked := false;
  events.fresh := false;
  events.follows := false;
  events.read_empty := false;
  events.meets_read := false;
  events.push_patched := false;
  events.waiting_patched := false;
  slot := free_slot;

  -- CONTEXT READ OF THE ENQUEUE, ON THE MIDDLE EDGE BEFORE ITS WRITE
  if phase = 0 & seg0.valid then
    enq_queued := queued[seg0.chan];
  elsif phase = 2 & seg1.valid then
    enq_queued := queued[seg1.chan];
  end;

  -- PASS SEEN BY THE QUEUE
  pass_link := false;
  if pass_reg.valid then
    assert allocated[pass_reg.rec] "pass of a freed record";
    pass_link := records[pass_reg.rec].link;
    assert pass_link = pass_reg.linked "queue and scheduler disagree on the successor";
  end;

  -- ENQUEUE DUE ON THIS EDGE
  enq_valid := false;
  undefine seg;
  if phase = 1 & seg0.valid then
    seg := seg0;
    enq_valid := true;
  elsif phase = 3 & seg1.valid then
    seg := seg1;
    enq_valid := true;
  end;
  undefine rec_wr;
  rec_wr.valid := false;
  enq_empty := false;
  if enq_valid then
    enq_cell := chosen;
    if seg.eop then
      -- a pass in this cycle whose record has no link already empties the list
      enq_empty := empty[seg.chan];
      if pass_reg.valid & pass_reg.chan = seg.chan then
        if !records[pass_reg.rec].link then
          enq_empty := true;
        end;
      end;
      if !enq_empty then
        assert allocated[last_eop[seg.chan]] & listed(last_eop[seg.chan])
          "link to a record that was passed";
        rec_wr.valid := true;
        rec_wr.cell := last_eop[seg.chan];
        rec_wr.next := enq_cell;
      end;
    end;
  end;

  -- S3 DECISION
  undefine new4;
  new4.valid := false;
  undefine new_pass;
  new_pass.valid := false;
  if s3.valid then
    ch := s3.chan;
    ctx := bypass(s3.data);
    assert !isundefined(ctx[ch].pos) & !isundefined(ctx[1 - ch].pos) "context read returned X";
    e := ctx[ch];
    cover "context forwarded from S4, same channel" !COVERED | s4.valid & s4.chan = ch;
    cover "context forwarded from S4, partner channel" !COVERED | s4.valid & s4.chan != ch;
    cover "context forwarded from S5, same channel" !COVERED | !s4.valid & s5.valid & s5.chan = ch;
    cover "context forwarded from S5, partner channel" !COVERED | !s4.valid & s5.valid & s5.chan != ch;
    cover "context forwarded from S6, same channel" !COVERED | !s4.valid & !s5.valid & s6.valid & s6.chan = ch;
    cover "context forwarded from S6, partner channel" !COVERED | !s4.valid & !s5.valid & s6.valid & s6.chan != ch;
    cover "context from ctx_sched" !COVERED | !s4.valid & !s5.valid & !s6.valid;
    avail := (s3.bytes_in - e.pos + POS_MOD) % POS_MOD;
    outstanding := (s3.eops_in - e.done + EOP_MOD) % EOP_MOD;
    assert outstanding <= eop_list_count[ch] "more EOPs seen than enqueued";

    if s3.older_same & s4.valid & s4.passed then
      used := s3.rec_b;
    else
      used := s3.rec_a;
    end;

    win := false;
    final := false;
    linked := false;
    cells := 0;
    if outstanding = 0 then
      if avail >= BURST_MAX then
        win := true;
        cells := BURST_MAX;
        if eop_list_count[ch] > 0 then
          distance := (records[front_of(ch)].pos - e.pos + POS_MOD) % POS_MOD;
          assert distance > BURST_MAX "cut-through burst runs past an EOP";
        end;
      end;
    elsif !used.known then
      -- with record A read at the head, an EOP always has its record
      assert RECORD_A != RECORD_A_READ "no record data with an EOP buffered";
    else
      -- the record must be the head packet, as enqueued
      assert used.cell = front_of(ch) "decision on a record that is not the head";
      assert used.pos = records[used.cell].pos "record data of an earlier use of the cell";
      left := (used.pos - e.pos + POS_MOD) % POS_MOD;
      assert left > 0 "head packet of no cells";
      win := true;
      if left <= BURST_MAX then
        final := true;
        cells := left;
      else
        cells := BURST_MAX;
      end;
    end;


    -- burst queue stall
    full := false;
    if win then
      push_cells := 0;
      if s4.valid & s4.win then
        push_cells := s4.burst.cells;
      end;
      if (s4.valid & s4.win & bq_free_entries < 2) | bq_free_entries < 1
         | push_cells + cells > bq_free_cells then
        full := true;
        win := false;
        final := false;
      end;
    end;

    new4.valid := true;
    new4.chan := ch;
    new4.data := ctx;
    new4.win := win;
    new4.passed := final;
    if win then
      new4.burst.chan := ch;
      new4.burst.cells := cells;
      new4.burst.sop := !e.mid;
      new4.burst.eop := final;
      new4.data[ch].pos := (e.pos + cells) % POS_MOD;
      new4.data[ch].mid := !final;
    end;

    if final then
      -- successor from the record, or from the link writes of the last two edges
      linked := false;
      undefine successor;
      if used.link then
        linked := true;
        successor := used.next;
      elsif rec_wr_copy.valid & rec_wr_copy.cell = used.cell then
        linked := true;
        successor := rec_wr_copy.next;
      elsif rec_wr.valid & rec_wr.cell = used.cell then
        linked := true;
        successor := rec_wr.next;
      end;
      new4.data[ch].done := (e.done + 1) % EOP_MOD;
      new4.data[ch].rec_valid := linked;
      if linked then
        new4.data[ch].rec := successor;
      else
        undefine new4.data[ch].rec;
      end;

      new_pass.valid := true;
      new_pass.chan := ch;
      new_pass.rec := used.cell;
      new_pass.linked := linked;

      -- the scheduler and the queue must agree on record link or mailbox
      list_pop(ch);
      pending := enq_valid & seg.eop & seg.chan = ch;
      assert linked = (eop_list_count[ch] > 0 | pending) "successor and record link disagree";
      if linked then
        if eop_list_count[ch] > 0 then
          assert successor = front_of(ch) "successor is not the next packet";
        else
          assert successor = enq_cell "successor is not the next packet";
        end;
      end;
    end;

    -- COVERS
    cover "head record B after a pass one decision ahead"
      !COVERED | outstanding > 0 & used.known & s3.older_same & s4.valid & s4.passed;
    cover "head record from the mailbox" !COVERED | outstanding > 0 & used.known & !e.rec_valid;
    cover "no win for a full burst queue" !COVERED | full;
    cover "successor linked when S2 read the record" !COVERED | final & used.link;
    cover "successor linked on the edge that ended S2"
      !COVERED | final & !used.link & rec_wr_copy.valid & rec_wr_copy.cell = used.cell;
    cover "successor linked on the decision edge"
      !COVERED | final & !used.link & rec_wr.valid & rec_wr.cell = used.cell;
    cover "pass with no successor" !COVERED | final & !linked;
  end;
  cover "EOP enqueued in the cycle of a pass without successor"
    !COVERED | enq_valid & enq_empty & !empty[seg.chan];

  -- S2 TO S3, RECORD READS
  undefine new3;
  new3.valid := false;
  if s2.valid then
    ch := s2.chan;
    new3.valid := true;
    new3.chan := ch;
    -- the macro data is needed in S3 only if no decision ahead forwards
    if s3.valid | s4.valid | s5.valid then
      undefine new3.data;
    else
      new3.data := s2.data;
    end;
    new3.bytes_in := s2.bytes_in;
    new3.eops_in := s2.eops_in;
    if !isundefined(s2.mailbox) then
      new3.mailbox := s2.mailbox;
    end;
    new3.older_same := s3.valid & s3.chan = ch;
    new3.rec_b := unknown_record();

    if new3.older_same then
      if s3.older_same & s4.valid & s4.passed then
        older_used := s3.rec_b;
      else
        older_used := s3.rec_a;
      end;

      head_ctx := bypass(s3.data);
      older_saw_eop := s3.eops_in != head_ctx[ch].done;
      if RECORD_A = RECORD_A_READ | (RECORD_A = RECORD_A_COPIED_WITH_EOP & !older_saw_eop) then
        -- A at the head as it stands after S3, B at the successor S3 would take
        head_ctx := bypass(s3.data);
        if head_ctx[ch].rec_valid then
          new3.rec_a := read_record(head_ctx[ch].rec);
        elsif !isundefined(s2.mailbox) then
          new3.rec_a := read_record(s2.mailbox);
        else
          new3.rec_a := unknown_record();
        end;
        b_known := false;
        undefine b_address;
        if older_used.known then
          if older_used.link then
            b_known := true;
            b_address := older_used.next;
          elsif rec_wr_copy.valid & rec_wr_copy.cell = older_used.cell then
            b_known := true;
            b_address := rec_wr_copy.next;
          elsif rec_wr.valid & rec_wr.cell = older_used.cell then
            b_known := true;
            b_address := rec_wr.next;
          end;
        end;
        if b_known then
          new3.rec_b := read_record(b_address);
        end;
      else
        new3.rec_a := older_used;
        if older_used.known then
          if older_used.link then
            new3.rec_b := read_record(older_used.next);
          end;
        end;
      end;
    else
      head_ctx := bypass(s2.data);
      if isundefined(head_ctx[ch].pos) then
        new3.rec_a := unknown_record();
      elsif head_ctx[ch].rec_valid then
        new3.rec_a := read_record(head_ctx[ch].rec);
      elsif !isundefined(s2.mailbox) then
        new3.rec_a := read_record(s2.mailbox);
      else
        new3.rec_a := unknown_record();
      end;
    end;
  end;

  -- A decision that will see no EOP outstanding never uses its records.
  if RECORD_A = RECORD_A_READ & new3.valid then
    head_ctx := bypass(s2.data);
    if !isundefined(head_ctx[new3.chan].done) then
      if new3.eops_in = head_ctx[new3.chan].done then
        new3.rec_a := unknown_record();
        new3.rec_b := unknown_record();
        undefine new3.mailbox;
      end;
    end;
  end;

  -- S1 TO S2, CTX_SCHED AND ARRAY READS
  undefine new2;
  new2.valid := false;
  if s1.valid then
    ch := s1.chan;
    new2.valid := true;
    new2.chan := ch;
    if s4.valid then
      undefine new2.data;
    else
      new2.data := ctx_sched;
    end;
    new2.bytes_in := bytes_in[ch];
    new2.eops_in := eops_in[ch];
    if isundefined(mailbox[ch]) then
      undefine new2.mailbox;
    else
      new2.mailbox := mailbox[ch];
    end;
  end;

  -- WRITES ON THE EDGE

  -- A push takes the start entry as it stood before this edge. Only the
  -- oldest burst of a channel in the queue keeps a start cell. The RTL keeps
  -- one in every entry, but it is rewritten before a later one is used.
  pushed := BQ_ENTRIES;
  if s4.valid then
    ctx_sched := s4.data;
    if s4.win then
      assert bq_count < BQ_ENTRIES "burst queue overflow";
      bq[bq_count] := s4.burst;
      if isundefined(start[s4.chan])
         | exists i : 0..BQ_ENTRIES-1 do i < bq_count & bq[i].chan = s4.chan end then
        undefine bq[bq_count].start;
      else
        bq[bq_count].start := start[s4.chan];
      end;
      pushed := bq_count;
      bq_count := bq_count + 1;
    end;
  end;
  -- free counts include the push of this edge, and pops one edge late
  push_cells := 0;
  if s4.valid & s4.win then
    push_cells := s4.burst.cells;
  end;
  bq_free_entries := BQ_ENTRIES - bq_count;
  bq_free_cells := BQ_CELLS;
  for i : 0..BQ_ENTRIES-1 do
    if i < bq_count then
      bq_free_cells := bq_free_cells - bq[i].cells;
    end;
  end;

  -- Only the newest word in S4 to S6 is ever forwarded, so older ones are
  -- dropped to keep the state small.
  s6 := s5;
  s5.valid := s4.valid;
  if s4.valid then
    s5.chan := s4.chan;
    s5.data := s4.data;
  else
    undefine s5.chan;
    undefine s5.data;
  end;
  s4 := new4;
  if s4.valid | s5.valid then
    undefine s6;
    s6.valid := false;
  end;
  if s4.valid then
    undefine s5;
    s5.valid := false;
  end;
  s3 := new3;
  s2 := new2;

  if FIXED_CALENDAR then
    slot := calendar_slot(slot_index);
    slot_index := (slot_index + 1) % CALENDAR_LENGTH;
  end;
  if slot < NO_CHANNEL then
    s1.valid := true;
    s1.chan := slot;
  else
    undefine s1;
    s1.valid := false;
  end;

  -- pass: empty set unless an enqueue on this edge already took the mailbox
  if pass_reg.valid & !pass_link then
    empty[pass_reg.chan] := true;
    undefine last_eop[pass_reg.chan];
    undefine mailbox[pass_reg.chan];
  end;
  pass_reg := new_pass;

  -- RISE EDGE: RELEASE, END OF A BURST AND THE LIST OF THE ENQUEUE
  if release_reg.valid then
    release(release_reg.cell);
    undefine release_reg;
    release_reg.valid := false;
  end;

  if phase = 1 | phase = 3 then
    undefine fresh_link;
  end;
  list_empty := false;
  if enq_valid then
    list_empty := !enq_queued;
    if DRAIN_BYPASS & close_reg.valid then
      if !close_reg.linked & close_reg.chan = seg.chan then
        list_empty := true;
      end;
    end;
    events.read_empty := !enq_queued;
    events.meets_read := enq_queued & list_empty;
  end;

  if close_reg.valid then
    ch := close_reg.chan;
    if close_reg.linked then
      start[ch] := close_reg.next;
      -- the oldest waiting burst of the channel, if the one pushed on this
      -- edge is left alone
      for i : 0..BQ_ENTRIES-1 do
        if i < bq_count & (PATCH_PUSH | i != pushed) then
          if bq[i].chan = ch
             & !exists j : 0..BQ_ENTRIES-1 do j < i & bq[j].chan = ch end then
            bq[i].start := close_reg.next;
          end;
        end;
      end;
      events.push_patched := pushed < BQ_ENTRIES & bq[pushed].chan = ch;
      events.waiting_patched := exists i : 0..BQ_ENTRIES-1 do
        i < bq_count & i != pushed & bq[i].chan = ch end;
    else
      queued[ch] := false;
      undefine start[ch];
      undefine tail[ch];
    end;
    undefine close_reg;
    close_reg.valid := false;
  end;

  if enq_valid then
    ch := seg.chan;
    allocated[enq_cell] := true;
    buffer[enq_cell] := seg;
    undefine link_next[enq_cell];
    undefine chosen;
    if list_empty then
      queued[ch] := true;
      first_reg.valid := true;
      first_reg.chan := ch;
      first_reg.cell := enq_cell;
    else
      if isundefined(tail[ch]) then
        error "link into a released cell";
      end;
      assert allocated[tail[ch]] "link into a released cell";
      link_next[tail[ch]] := enq_cell;
      if COVERED then
        fresh_link := tail[ch];
      end;
    end;
    tail[ch] := enq_cell;
    undefine enq_queued;
    bytes_in[ch] := (bytes_in[ch] + 1) % POS_MOD;
    if seg.eop then
      records[enq_cell].pos := bytes_in[ch];
      records[enq_cell].link := false;
      undefine records[enq_cell].next;
      eops_in[ch] := (eops_in[ch] + 1) % EOP_MOD;
      if enq_empty then
        mailbox[ch] := enq_cell;
        empty[ch] := false;
      else
        records[last_eop[ch]].next := enq_cell;
        records[last_eop[ch]].link := true;
      end;
      last_eop[ch] := enq_cell;
      list_append(ch, enq_cell);
    end;
    if phase = 1 then
      undefine seg0;
      seg0.valid := false;
    else
      undefine seg1;
      seg1.valid := false;
    end;
  end;
  rec_wr_copy := rec_wr;

  -- MIDDLE EDGE: START ENTRY OF A NEW LIST, DEQUEUE
  if phase = 0 | phase = 2 then
    if first_reg.valid then
      start[first_reg.chan] := first_reg.cell;
      undefine first_reg;
      first_reg.valid := false;
    end;
    dequeue_step(events);
  end;

  cover "list emptied by its last read" !COVERED | events.emptied;
  cover "last read finds a link" !COVERED | events.linked;
  cover "last read finds a link written on the edge before" !COVERED | events.fresh;
  cover "next burst of the same channel follows the link" !COVERED | events.follows;
  cover "enqueue reads its list empty" !COVERED | events.read_empty;
  cover "enqueue meets the last read of its list on its read edge" !COVERED | events.meets_read;
  cover "burst pushed on the edge of its start update" !COVERED | events.push_patched;
  cover "waiting burst takes the new start" !COVERED | events.waiting_patched;

  -- clk_qtr edge: two new segments
  if phase = 3 then
    for s : 0..1 do
      if (s = 0 & in0 > 0) | (s = 1 & in1 > 0) then
        seg.valid := true;
        seg.chan := ((s = 0 ? in0 : in1) - 1) / 2;
        seg.eop := ((s = 0 ? in0 : in1) - 1) % 2 = 1;
        seg.tag := sent_tag[seg.chan];
        sent_tag[seg.chan] := (sent_tag[seg.chan] + 1) % TAG_MOD;
        credits[seg.chan] := credits[seg.chan] - 1;
        sending[seg.chan] := !seg.eop;
        if s = 0 then
          seg0 := seg;
        else
          seg1 := seg;
        end;
      end;
    end;
  end;

  phase := (phase + 1) % 4;
  normalize();
end;

-- CLOCK

ruleset slot : 0..CHANNELS; in0 : 0..4; in1 : 0..4 do
  rule "clk_core edge"
    (!enqueue_due() | !isundefined(chosen))
    & (FIXED_CALENDAR -> slot = 0)
    & (EMPTY_SLOTS | slot < NO_CHANNEL)
    & (phase = 3 | (in0 = 0 & in1 = 0))
    -- a segment needs a credit, and a channel of 2 credits sends one-cell packets
    & (LONG_AT_T | in0 = 0 | (in0 - 1) % 2 = 1 | quota((in0 - 1) / 2) > BURST_MAX)
    & (LONG_AT_T | in1 = 0 | (in1 - 1) % 2 = 1 | quota((in1 - 1) / 2) > BURST_MAX)
    & (in0 = 0 | credits[(in0 - 1) / 2] >= 1)
    & (in1 = 0 | credits[(in1 - 1) / 2] >= 1)
    & (in0 = 0 | in1 = 0 | (in0 - 1) / 2 != (in1 - 1) / 2 | credits[(in0 - 1) / 2] >= 2)
  ==>
  begin
    clock_edge(slot, in0, in1);
  end;
end;

-- OWNERSHIP OF CELLS

-- The list of a channel runs from its first cell not read to the tail. The
-- cell read on the middle edge before is still allocated until its release.
function chain_ok(ch : channel) : boolean;
var
  c : cell;
  count : 0..CELLS + 1;
  owned : 0..CELLS;
  walking : boolean;
begin
  owned := 0;
  for k : cell do
    if allocated[k] then
      if buffer[k].chan = ch & !(release_reg.valid & release_reg.cell = k) then
        owned := owned + 1;
      end;
    end;
  end;

  if bq_count > 0 & !isundefined(deq_next) & bq[0].chan = ch then
    c := deq_next;
  elsif close_reg.valid & close_reg.chan = ch then
    if !close_reg.linked then
      return owned = 0;
    end;
    c := close_reg.next;
  elsif first_reg.valid & first_reg.chan = ch then
    c := first_reg.cell;
  elsif queued[ch] then
    if isundefined(start[ch]) then
      return false;
    end;
    c := start[ch];
  else
    return owned = 0;
  end;
  if !allocated[c] then
    return false;
  end;
  if buffer[c].tag != out_tag[ch] then
    return false;
  end;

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
      if isundefined(link_next[c]) then
        return false;
      end;
      if buffer[link_next[c]].tag != (buffer[c].tag + 1) % TAG_MOD then
        return false;
      end;
      c := link_next[c];
    end;
  end;
  return count = owned;
end;

invariant "every allocated cell on one channel chain, in order"
  forall ch : channel do chain_ok(ch) end;

-- RECORDS, MAILBOX AND EMPTY

-- The context as the next read would see it, after every decision past S3.

function head_known(ch : channel) : boolean;
var data : word;
begin
  data := bypass(ctx_sched);
  return data[ch].rec_valid;
end;

function head_is(ch : channel; c : cell) : boolean;
var data : word;
begin
  data := bypass(ctx_sched);
  return data[ch].rec = c;
end;

invariant "rec names the oldest record not passed"
  forall ch : channel do
    !head_known(ch)
    | (eop_list_count[ch] > 0 & head_is(ch, eop_list[ch][0]))
  end;

invariant "mailbox holds the head when rec is not valid"
  forall ch : channel do
    head_known(ch) | eop_list_count[ch] = 0
    | (!empty[ch] & mailbox[ch] = eop_list[ch][0])
  end;

invariant "empty only with no record outstanding"
  forall ch : channel do
    (!empty[ch] | eop_list_count[ch] = 0)
    & (eop_list_count[ch] > 0 | empty[ch]
       | (pass_reg.valid & pass_reg.chan = ch & !pass_reg.linked))
  end;

-- CREDITS

function in_flight(ch : channel) : 0..2;
var total : 0..2;
begin
  total := 0;
  if seg0.valid & seg0.chan = ch then
    total := total + 1;
  end;
  if seg1.valid & seg1.chan = ch then
    total := total + 1;
  end;
  return total;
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

invariant "credits conserved"
  forall ch : channel do
    credits[ch] + owned_cells(ch) + in_flight(ch) = quota(ch)
  end;

-- PROGRESS

liveness "every cell sent is read out"
  !FIXED_CALENDAR
  | forall ch : channel do !sending[ch] & sent_tag[ch] = out_tag[ch] end;
