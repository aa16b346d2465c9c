-- Cycle model of the queue and scheduler pipelines of ilkn_tx on clk_core.
-- One rule firing is one clk_core edge. Left out: rst_n and the context
-- clear after it (messages.m has rst_n), XON/XOFF (a decision that does not
-- win for XOFF behaves as one that does not win for a full burst queue), the
-- calendar macros and the swap, pk_ready (always high, the burst queue still
-- fills because a decision is made on every edge and a cell is read on every
-- other), the packet buffer data, the read register and the packer (a read
-- cell is delivered), the ingress checks, BurstMin (0 here, messages.m has
-- it, so no burst is shortened) and byte counts below 64 (every cell is
-- full, so positions count cells). The free map may hand out any free cell.
-- A cell read on a middle edge is released, and its credit returned, on the
-- rise edge after.
--
-- Stage C holds no state here. Its only work is the ctx_sched read address,
-- so the slot is chosen on the edge that ends C and the read is made on that
-- edge. Both channels sit in context word 0, so every decision ahead is on
-- the word of the one behind it, the word compares of the RTL reduce to the
-- valid bits of the stages, and a decision ahead on another word is not
-- modelled. The ctx_queue byte count equals the bytes_in entry in every odd
-- phase, when the enqueue adds to it, so only the array is kept. A value
-- that no later select reads is dropped from the state (a word that a newer
-- one replaces, the record that the S3 select does not take, the records of
-- a decision that will count no EOP), and a read of a dropped value is an
-- error, so none of this hides a use.
--
-- Sizes: channels 0 and 1, 5 cells (6 in CONFIG 8), BurstMax 2 cells, a
-- burst queue of 2 entries (3 in CONFIG 13) and 3 cells. T is 2 cells. A
-- channel with 2 credits sends one-cell packets only, except in CONFIG 9 and
-- 10, which check that T credits carry long packets. Progress is checked
-- with a fixed calendar only, because a free one can always break a
-- livelock.

const
  CONFIG : 1;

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
  --  13     free: 0, 1            2 1      read at the head; burst      pass
  --                                        queue of 3 entries

  RECORD_A_READ : 0;                          -- read at the head registered in S1
  RECORD_A_COPIED : 1;                        -- taken from the S3 registers
  RECORD_A_COPIED_WITH_EOP : 2;               -- taken from them when S3 saw an EOP
  RECORD_A : (CONFIG <= 5 | CONFIG >= 9) ? RECORD_A_READ : ((CONFIG = 8) ? RECORD_A_COPIED_WITH_EOP : RECORD_A_COPIED);
  FIXED_CALENDAR : (CONFIG = 4 | CONFIG = 5 | CONFIG = 7 | CONFIG = 10 | CONFIG = 12);
  DRAIN_BYPASS : (CONFIG != 11);              -- the enqueue sees a list emptied on its read edge
  PATCH_PUSH : (CONFIG != 12);                -- a burst pushed on the patch edge is patched
  LONG_AT_T : (CONFIG = 9 | CONFIG = 10);     -- a channel of T credits sends long packets
  CALENDAR_LENGTH : (CONFIG = 5) ? 3 : 1;
  EMPTY_SLOTS : (CONFIG != 2 & CONFIG != 11 & CONFIG != 13);
  COVERED : (CONFIG = 1 | CONFIG = 3);        -- covers hold here, every other CONFIG hits them trivially
  COVERED_LONG : (CONFIG = 1);                -- covers that need a packet of more than one cell
  COVERED_QUEUE : (CONFIG = 13);              -- covers that need a third burst queue entry

  CHANNELS : 2;
  CELLS : (CONFIG = 8) ? 6 : 5;
  BURST_MAX : 2;                              -- cells
  QUOTA_0 : (CONFIG = 3 | CONFIG = 9 | CONFIG = 10 | CONFIG = 11 | CONFIG = 13) ? 2 : ((CONFIG = 8) ? 4 : 3);
  QUOTA_1 : (CONFIG = 2 | CONFIG = 3 | CONFIG = 5) ? 2 : ((CONFIG = 13) ? 1 : 0);
  POS_MOD : CELLS;
  EOP_MOD : CELLS;
  TAG_MOD : CELLS + 1;
  BQ_ENTRIES : (CONFIG = 13) ? 3 : 2;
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
  distance : 0..4;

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

  count_commit : record                       -- counts and record pos of the last store
    valid : boolean;                          -- written into the arrays on this middle edge
    chan : channel;
    cell : cell;
    eop : boolean;
    bytes : position;
    eops : eop_count;
  end;

  held_pass : record                          -- a pass without successor, one cycle late
    valid : boolean;
    chan : channel;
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
    written : boolean;                        -- S4 wrote the word on the read edge
    data : word;                              -- ctx_sched read at the end of C
  end;

  stage2 : record
    valid : boolean;
    chan : channel;
    context : word;
    bytes_in : position;
    eops_in : eop_count;
    head : cell;                              -- index of record A
  end;

  stage3 : record
    valid : boolean;
    chan : channel;
    bytes_in : position;
    eops_in : eop_count;
    base_own : entry;
    base_partner : entry;
    rec_a : record_read;
    rec_b : record_read;
  end;

  stage4 : record
    valid : boolean;
    chan : channel;
    data : word;                              -- the word as written back
    win : boolean;
    burst : burst;
    passed : boolean;
    successor_read : boolean;                 -- the record link was set when S2 read it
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
  start : array [channel] of cell;
  first_reg : first_write;
  last_eop : array [channel] of cell;
  bytes_in : array [channel] of position;
  eops_in : array [channel] of eop_count;
  records : array [cell] of packet_record;
  mailbox : array [channel] of cell;
  empty : array [channel] of boolean;
  held : held_pass;
  pass_reg : pass;

  -- ENQUEUE REGISTERS OF THE ODD PHASE
  enq_queued : boolean;                       -- queued as the enqueue read it
  enq_link : boolean;                         -- rec_wr_valid
  enq_forward : boolean;                      -- the EOP count comes from the commit register
  enq_eops : eop_count;                       -- the EOP count read from the array
  commit : count_commit;
  rec_wr_copy : link_write;                   -- link_prior of S3

  -- SCHEDULER
  ctx_sched : word;
  s1 : stage1;
  s2 : stage2;
  s3 : stage3;
  s4 : stage4;
  s5_word : word;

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
  fresh_record : cell;                        -- record written on the edge before (for a cover)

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

-- Segment 0 is handled in phases 0 and 1, segment 1 in phases 2 and 3.
function current_segment() : segment;
begin
  if phase <= 1 then
    return seg0;
  end;
  return seg1;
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

-- EOP position of a listed cell, also in the cycle before its record write
function eop_position(c : cell) : position;
begin
  if isundefined(records[c].pos) then
    assert commit.valid & commit.cell = c "EOP listed without its record";
    return commit.bytes;
  end;
  return records[c].pos;
end;

-- The context after every decision past S3, as the next read will see it.
function committed() : word;
begin
  if s4.valid then
    return s4.data;
  end;
  return ctx_sched;
end;

-- Distance to the newest decision ahead on the channel, or on its partner,
-- seen from the ctx_sched read at the end of C (0 if none of the four).
function nearest(ch : channel; same : boolean) : distance;
begin
  if s1.valid & ((s1.chan = ch) = same) then
    return 1;
  elsif s2.valid & ((s2.chan = ch) = same) then
    return 2;
  elsif s3.valid & ((s3.chan = ch) = same) then
    return 3;
  elsif s4.valid & ((s4.chan = ch) = same) then
    return 4;
  end;
  return 0;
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

procedure shift_entry(var e : entry; pos_shift : position; eop_shift : eop_count);
begin
  if !isundefined(e.pos) then
    e.pos := (e.pos - pos_shift + POS_MOD) % POS_MOD;
  end;
  if !isundefined(e.done) then
    e.done := (e.done - eop_shift + EOP_MOD) % EOP_MOD;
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
  seg : segment;
begin
  seg := current_segment();
  for ch : channel do
    pos_shift := ctx_sched[ch].pos;
    eop_shift := ctx_sched[ch].done;
    tag_shift := out_tag[ch];

    bytes_in[ch] := (bytes_in[ch] - pos_shift + POS_MOD) % POS_MOD;
    eops_in[ch] := (eops_in[ch] - eop_shift + EOP_MOD) % EOP_MOD;
    shift_entry(ctx_sched[ch], pos_shift, eop_shift);
    shift_entry(s5_word[ch], pos_shift, eop_shift);
    if s1.valid then
      shift_entry(s1.data[ch], pos_shift, eop_shift);
    end;
    if s2.valid then
      shift_entry(s2.context[ch], pos_shift, eop_shift);
      if s2.chan = ch then
        s2.bytes_in := (s2.bytes_in - pos_shift + POS_MOD) % POS_MOD;
        s2.eops_in := (s2.eops_in - eop_shift + EOP_MOD) % EOP_MOD;
      end;
    end;
    if s3.valid then
      if s3.chan = ch then
        shift_entry(s3.base_own, pos_shift, eop_shift);
        s3.bytes_in := (s3.bytes_in - pos_shift + POS_MOD) % POS_MOD;
        s3.eops_in := (s3.eops_in - eop_shift + EOP_MOD) % EOP_MOD;
        shift_read(s3.rec_a, pos_shift);
        shift_read(s3.rec_b, pos_shift);
      else
        shift_entry(s3.base_partner, pos_shift, eop_shift);
      end;
    end;
    if s4.valid then
      shift_entry(s4.data[ch], pos_shift, eop_shift);
    end;
    if !isundefined(commit.chan) then
      if commit.chan = ch then
        commit.bytes := (commit.bytes - pos_shift + POS_MOD) % POS_MOD;
        commit.eops := (commit.eops - eop_shift + EOP_MOD) % EOP_MOD;
      end;
    end;
    if !isundefined(enq_eops) then
      if seg.chan = ch then
        enq_eops := (enq_eops - eop_shift + EOP_MOD) % EOP_MOD;
      end;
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
  undefine first_reg;
  first_reg.valid := false;
  undefine close_reg;
  close_reg.valid := false;
  undefine release_reg;
  release_reg.valid := false;
  undefine fresh_link;
  undefine fresh_record;
  undefine held;
  held.valid := false;
  undefine pass_reg;
  pass_reg.valid := false;

  undefine enq_queued;
  undefine enq_link;
  undefine enq_forward;
  undefine enq_eops;
  undefine commit;
  commit.valid := false;
  undefine rec_wr_copy;
  rec_wr_copy.valid := false;

  undefine s1;
  s1.valid := false;
  undefine s2;
  s2.valid := false;
  undefine s3;
  s3.valid := false;
  undefine s4;
  s4.valid := false;
  undefine s5_word;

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
  odd : boolean;
  seg : segment;
  ch : channel;
  other : channel;
  slot : 0..CHANNELS;
  events : list_events;

  -- queue
  pass_link : boolean;
  pass_empties : boolean;
  chan_empty : boolean;
  next_link : boolean;
  next_forward : boolean;
  next_queued : boolean;
  next_eops : eop_count;
  enq_valid : boolean;
  enq_cell : cell;
  race : boolean;
  to_mailbox : boolean;
  rec_wr : link_write;
  new_commit : count_commit;
  next_held : held_pass;
  list_empty : boolean;
  pushed : 0..BQ_ENTRIES;

  -- S3
  own : entry;
  partner : entry;
  take_won : boolean;
  near_partner : boolean;
  use_b : boolean;
  record_known : boolean;
  used : record_read;
  avail : position;
  outstanding : eop_count;
  left : position;
  win : boolean;
  final : boolean;
  full : boolean;
  cells : 0..POS_MOD;
  push_cells : 0..BURST_MAX;
  span : position;
  linked : boolean;
  successor : cell;
  new4 : stage4;
  new_pass : pass;

  -- S2 and S1
  base : word;
  view : entry;
  next_take : boolean;
  next_partner : boolean;
  next_use_b : boolean;
  copy_a : boolean;
  fresh_read : boolean;
  new3 : stage3;
  mid : entry;
  head_kept : cell;
  head_passed : cell;
  new2 : stage2;
  new1 : stage1;
begin
  events.emptied := false;
  events.linked := false;
  events.fresh := false;
  events.follows := false;
  events.read_empty := false;
  events.meets_read := false;
  events.push_patched := false;
  events.waiting_patched := false;
  odd := phase = 1 | phase = 3;
  seg := current_segment();
  slot := free_slot;
  if FIXED_CALENDAR then
    slot := calendar_slot(slot_index);
  end;

  -- PASS SEEN BY THE QUEUE
  pass_link := false;
  if pass_reg.valid then
    assert allocated[pass_reg.rec] "pass of a freed record";
    pass_link := records[pass_reg.rec].link;
    assert pass_link = pass_reg.linked "queue and scheduler disagree on the successor";
  end;
  pass_empties := pass_reg.valid & !pass_link;

  -- ENQUEUE, EVEN PHASE
  -- The record link is decided before the ctx_queue read and registered, so
  -- a pass registered on that read edge is not in it.
  undefine next_link;
  undefine next_forward;
  undefine next_queued;
  undefine next_eops;
  if !odd & seg.valid then
    ch := seg.chan;
    chan_empty := empty[ch] | (held.valid & held.chan = ch) | (pass_empties & pass_reg.chan = ch);
    next_link := seg.eop & !chan_empty;
    next_queued := queued[ch];
    next_forward := commit.valid & commit.chan = ch;
    if !next_forward then
      next_eops := eops_in[ch];
    end;
  end;

  -- ENQUEUE, ODD PHASE
  -- A pass in this cycle of the record being linked empties the channel all
  -- the same, so the new cell goes to the mailbox as well as to the link.
  enq_valid := odd & seg.valid;
  undefine rec_wr;
  rec_wr.valid := false;
  undefine new_commit;
  new_commit.valid := false;
  to_mailbox := false;
  race := false;
  if enq_valid then
    ch := seg.chan;
    enq_cell := chosen;
    if enq_link then
      assert !isundefined(last_eop[ch]) "link to a record that was passed";
      rec_wr.valid := true;
      rec_wr.cell := last_eop[ch];
      rec_wr.next := enq_cell;
      race := pass_reg.valid & pass_reg.rec = last_eop[ch];
      if race then
        assert pass_reg.chan = ch "pass of another channel's last record";
        assert allocated[rec_wr.cell] "record link into a released cell";
      else
        assert allocated[rec_wr.cell] & listed(rec_wr.cell) "link to a record that was passed";
      end;
    end;
    to_mailbox := seg.eop & (!enq_link | race);

    new_commit.valid := true;
    new_commit.chan := ch;
    new_commit.cell := enq_cell;
    new_commit.eop := seg.eop;
    new_commit.bytes := (bytes_in[ch] + 1) % POS_MOD;
    if enq_forward then
      new_commit.eops := commit.eops;
    else
      new_commit.eops := enq_eops;
    end;
    if seg.eop then
      new_commit.eops := (new_commit.eops + 1) % EOP_MOD;
    end;
    cover "enqueue takes its EOP count from the commit register" !COVERED | enq_forward;
    cover "pass and record link in one cycle" !COVERED | race;
  end;

  undefine next_held;
  next_held.valid := pass_empties & !(enq_valid & seg.eop & pass_reg.chan = seg.chan);
  if next_held.valid then
    next_held.chan := pass_reg.chan;
  end;

  -- S3 DECISION
  undefine new4;
  new4.valid := false;
  undefine new_pass;
  new_pass.valid := false;
  undefine own;
  undefine partner;
  undefine used;
  undefine successor;
  final := false;
  if s3.valid then
    ch := s3.chan;
    other := 1 - ch;

    -- select of the word from the decision in S4 on its registered outcome
    take_won := s4.valid & s4.chan = ch & s4.win;
    near_partner := s4.valid & s4.chan != ch;
    use_b := s4.valid & s4.chan = ch & s4.passed;
    if take_won then
      own := s4.data[ch];
    else
      own := s3.base_own;
    end;
    if near_partner then
      partner := s4.data[other];
    else
      partner := s3.base_partner;
    end;
    assert !isundefined(own.pos) & !isundefined(own.done) & !isundefined(own.rec_valid)
      & !isundefined(partner.pos) & !isundefined(partner.done) & !isundefined(partner.rec_valid)
      "context read returned X";

    record_known := !use_b | s4.successor_read;
    if use_b then
      used := s3.rec_b;
    else
      used := s3.rec_a;
    end;
    avail := (s3.bytes_in - own.pos + POS_MOD) % POS_MOD;
    outstanding := (s3.eops_in - own.done + EOP_MOD) % EOP_MOD;
    assert outstanding <= eop_list_count[ch] "more EOPs seen than enqueued";

    win := false;
    cells := 0;
    if outstanding = 0 then
      if avail >= BURST_MAX then
        win := true;
        cells := BURST_MAX;
        if eop_list_count[ch] > 0 then
          span := (eop_position(front_of(ch)) - own.pos + POS_MOD) % POS_MOD;
          assert span > BURST_MAX "cut-through burst runs past an EOP";
        end;
      end;
    elsif !record_known then
      -- The decision ahead passed without a successor read from its record.
      -- A later EOP was linked no earlier than the edge that ended this
      -- decision's S1, so this decision has not counted it.
      assert RECORD_A != RECORD_A_READ "EOP counted past a successor that the decision ahead did not read";
    elsif !used.known then
      assert RECORD_A != RECORD_A_READ "no record data with an EOP buffered";
    else
      -- the record must be the head packet, as enqueued
      assert used.cell = front_of(ch) "decision on a record that is not the head";
      assert used.pos = records[used.cell].pos "record data of an earlier use of the cell";
      left := (used.pos - own.pos + POS_MOD) % POS_MOD;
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

    -- successor from the record, or from the link writes of the last two edges
    linked := false;
    if used.known then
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
    end;

    new4.valid := true;
    new4.chan := ch;
    new4.data[ch] := own;
    new4.data[other] := partner;
    new4.win := win;
    new4.passed := final;
    new4.successor_read := used.known & used.link;
    if win then
      new4.burst.chan := ch;
      new4.burst.cells := cells;
      new4.burst.sop := !own.mid;
      new4.burst.eop := final;
      new4.data[ch].pos := (own.pos + cells) % POS_MOD;
      new4.data[ch].mid := !final;
    end;

    if final then
      new4.data[ch].done := (own.done + 1) % EOP_MOD;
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
      assert linked = (eop_list_count[ch] > 0 | (enq_valid & seg.eop & seg.chan = ch))
        "successor and record link disagree";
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
      !COVERED | outstanding > 0 & record_known & use_b;
    cover "cut-through win behind a pass whose successor was not read"
      !COVERED_LONG | win & !record_known;
    cover "head record from the mailbox" !COVERED | outstanding > 0 & used.known & !own.rec_valid;
    cover "no win for a full burst queue" !COVERED | full;
    cover "successor linked when S2 read the record" !COVERED | final & used.link;
    cover "successor linked on the edge that ended S2"
      !COVERED | final & !used.link & rec_wr_copy.valid & rec_wr_copy.cell = used.cell;
    cover "successor linked on the decision edge"
      !COVERED | final & !used.link & rec_wr.valid & rec_wr.cell = used.cell;
    cover "pass with no successor" !COVERED | final & !linked;
  end;
  cover "EOP enqueued while a pass without successor is on its way to empty"
    !COVERED | enq_valid & to_mailbox & !empty[seg.chan];

  -- S2 TO S3, RECORD READS
  -- Record A is read at the head registered in S1, record B at the successor
  -- that the decision now in S3 read with its record.
  undefine new3;
  new3.valid := false;
  fresh_read := false;
  if s2.valid then
    ch := s2.chan;
    other := 1 - ch;
    if s4.valid then
      base := s4.data;
    else
      base := s2.context;
    end;
    new3.valid := true;
    new3.chan := ch;
    new3.bytes_in := s2.bytes_in;
    new3.eops_in := s2.eops_in;

    -- the S3 selects of this decision, registered on this edge
    next_take := new4.valid & new4.chan = ch & new4.win;
    next_partner := new4.valid & new4.chan != ch;
    next_use_b := new4.valid & new4.chan = ch & new4.passed;
    if !next_take then
      new3.base_own := base[ch];
    end;
    if !next_partner then
      new3.base_partner := base[other];
    end;

    copy_a := false;
    if RECORD_A != RECORD_A_READ & s3.valid & s3.chan = ch then
      copy_a := RECORD_A = RECORD_A_COPIED | outstanding > 0;
    end;
    if copy_a then
      new3.rec_a := used;
    elsif isundefined(s2.head) then
      new3.rec_a := unknown_record();
    else
      new3.rec_a := read_record(s2.head);
      if !isundefined(fresh_record) then
        fresh_read := s2.head = fresh_record & new3.rec_a.known;
      end;
    end;
    new3.rec_b := unknown_record();
    if s3.valid then
      if used.known then
        if used.link then
          new3.rec_b := read_record(used.next);
        end;
      end;
    end;

    -- Records that S3 will not select are dropped. A copied record A is
    -- taken as it was read, so nothing is dropped for it.
    if next_take then
      view := new4.data[ch];
    else
      view := base[ch];
    end;
    if RECORD_A = RECORD_A_READ & !isundefined(view.done) then
      if new3.eops_in = view.done then
        new3.rec_a := unknown_record();
        new3.rec_b := unknown_record();
      elsif next_use_b then
        new3.rec_a := unknown_record();
        if !new4.successor_read then
          new3.rec_b := unknown_record();
        end;
      else
        new3.rec_b := unknown_record();
      end;
    end;
  end;

  cover "record A read in the cycle after its write" !COVERED | fresh_read;

  -- S1 TO S2, ARRAY READS AND THE TWO HEADS OF RECORD A
  undefine new2;
  new2.valid := false;
  if s1.valid then
    ch := s1.chan;
    other := 1 - ch;

    -- the words of the decisions in S5 and S4 are final
    if s4.valid then
      base := s4.data;
    elsif s1.written then
      base := s5_word;
    else
      base := s1.data;
    end;

    new2.valid := true;
    new2.chan := ch;
    if !s3.valid then
      new2.context := base;
    end;
    if commit.valid & commit.chan = ch then
      new2.bytes_in := commit.bytes;
      new2.eops_in := commit.eops;
    else
      new2.bytes_in := bytes_in[ch];
      new2.eops_in := eops_in[ch];
    end;
    cover "S1 takes the counts from the commit register"
      !COVERED | commit.valid & commit.chan = ch;

    -- The head if the decision in S3 does not pass, and its successor if it
    -- does. The pass registered on this edge selects one in S2, so only
    -- that one is kept.
    if s3.valid then
      if s3.chan = ch then
        mid := own;
      else
        mid := partner;
      end;
    else
      mid := base[ch];
    end;
    undefine head_kept;
    if !isundefined(mid.rec_valid) then
      if mid.rec_valid then
        head_kept := mid.rec;
      elsif !isundefined(mailbox[ch]) then
        head_kept := mailbox[ch];
      end;
    end;
    undefine head_passed;
    if s3.valid & s3.chan = ch then
      if !isundefined(successor) then
        head_passed := successor;
      end;
    elsif !isundefined(head_kept) then
      head_passed := head_kept;
    end;
    if final then
      if !isundefined(head_passed) then
        new2.head := head_passed;
      end;
    elsif !isundefined(head_kept) then
      new2.head := head_kept;
    end;

    -- A decision that will see no EOP outstanding uses no record.
    if s3.valid then
      view := new4.data[ch];
    else
      view := base[ch];
    end;
    if RECORD_A = RECORD_A_READ & !isundefined(view.done) then
      if new2.eops_in = view.done then
        undefine new2.head;
      end;
    end;
    cover "record A at the successor of a pass two decisions ahead"
      !COVERED | final & s3.chan = ch & !isundefined(new2.head);
    cover "pass two decisions ahead without successor" !COVERED | final & s3.chan = ch & !linked;
  end;

  -- END OF C, CTX_SCHED READ
  -- The read misses the write of S4 on the same edge and returns X for it.
  -- The word is kept only if no newer one will replace it in S1.
  undefine new1;
  new1.valid := false;
  if slot < NO_CHANNEL then
    new1.valid := true;
    new1.chan := slot;
    new1.written := s4.valid;
    if !s4.valid & !s3.valid then
      new1.data := ctx_sched;
    end;
    cover "own entry forwarded from distance 1" !COVERED | nearest(slot, true) = 1;
    cover "own entry forwarded from distance 2" !COVERED | nearest(slot, true) = 2;
    cover "own entry forwarded from distance 3" !COVERED | nearest(slot, true) = 3;
    cover "own entry forwarded from distance 4" !COVERED | nearest(slot, true) = 4;
    cover "partner entry forwarded from distance 1" !COVERED | nearest(slot, false) = 1;
    cover "partner entry forwarded from distance 2" !COVERED | nearest(slot, false) = 2;
    cover "partner entry forwarded from distance 3" !COVERED | nearest(slot, false) = 3;
    cover "partner entry forwarded from distance 4" !COVERED | nearest(slot, false) = 4;
    cover "word from ctx_sched alone" !COVERED | !s1.valid & !s2.valid & !s3.valid & !s4.valid;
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
  bq_free_entries := BQ_ENTRIES - bq_count;
  bq_free_cells := BQ_CELLS;
  for i : 0..BQ_ENTRIES-1 do
    if i < bq_count then
      bq_free_cells := bq_free_cells - bq[i].cells;
    end;
  end;

  -- the S5 copy only for a read that missed its write and has nothing newer
  if new1.valid & s4.valid & !s3.valid then
    s5_word := s4.data;
  else
    undefine s5_word;
  end;
  s4 := new4;
  s3 := new3;
  s2 := new2;
  s1 := new1;
  if FIXED_CALENDAR then
    slot_index := (slot_index + 1) % CALENDAR_LENGTH;
  end;

  -- pass without successor: empty set a cycle late, unless the mailbox is
  -- written on this edge
  if held.valid & !(to_mailbox & seg.chan = held.chan) then
    empty[held.chan] := true;
    undefine last_eop[held.chan];
    undefine mailbox[held.chan];
  end;
  held := next_held;
  pass_reg := new_pass;

  -- RISE EDGE: RELEASE, END OF A BURST AND THE STORE
  if release_reg.valid then
    release(release_reg.cell);
    undefine release_reg;
    release_reg.valid := false;
  end;

  if odd then
    undefine fresh_link;
  end;
  undefine fresh_record;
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
        i < bq_count & i != pushed & bq[i].chan = ch & bq[0].chan != ch end;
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
    if seg.eop then
      if to_mailbox then
        mailbox[ch] := enq_cell;
        empty[ch] := false;
      end;
      if rec_wr.valid then
        records[rec_wr.cell].next := enq_cell;
        records[rec_wr.cell].link := true;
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
    undefine enq_queued;
    undefine enq_link;
    undefine enq_forward;
    undefine enq_eops;
  end;
  if odd then
    commit := new_commit;
  end;
  rec_wr_copy := rec_wr;

  -- MIDDLE EDGE: COUNTS AND RECORD OF THE LAST STORE, THE ENQUEUE READ,
  -- START ENTRY OF A NEW LIST, DEQUEUE
  if !odd then
    if commit.valid then
      ch := commit.chan;
      bytes_in[ch] := commit.bytes;
      eops_in[ch] := commit.eops;
      if commit.eop then
        assert allocated[commit.cell] "record of a released cell";
        records[commit.cell].pos := commit.bytes;
        records[commit.cell].link := false;
        undefine records[commit.cell].next;
        if COVERED then
          fresh_record := commit.cell;
        end;
      end;
    end;

    -- the commit register is read once more only for an EOP count it forwards
    if seg.valid then
      enq_queued := next_queued;
      enq_link := next_link;
      enq_forward := next_forward;
      if !next_forward then
        enq_eops := next_eops;
      end;
    end;
    if !(seg.valid & next_forward) then
      undefine commit;
    end;
    commit.valid := false;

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
  cover "burst waiting behind another channel takes the new start" !COVERED_QUEUE | events.waiting_patched;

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

function head_known(ch : channel) : boolean;
var data : word;
begin
  data := committed();
  return data[ch].rec_valid;
end;

function head_is(ch : channel; c : cell) : boolean;
var data : word;
begin
  data := committed();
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
       | (pass_reg.valid & pass_reg.chan = ch & !pass_reg.linked)
       | (held.valid & held.chan = ch))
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
