-- ------------------------------------------------------------------------
-- ring_messages.m : ring, pending table and link messages
-- ------------------------------------------------------------------------
--
-- One channel at the smallest size where requests collide: two bands, a
-- ring of 8 words with two lap bits, 2 pending entries, segments of 1 to 3
-- words with up to 3 words of pre-trigger history, a capture register, a
-- port buffer of 3 beats and a ready round trip of 2.
--
-- Left out: the second channel of a port, invalid band beats (they take
-- the same per-word gap path as history from an earlier run), refused
-- triggers and the DROPPED flag, coarse delay offsets between the two
-- bands, and cycle timing and port bubbles (scheduler_pipeline.m covers
-- the partition's timing).  The read command is delivered in the step that
-- accepts the trigger, because the command path has no ready and reaches
-- the partition before the writer moves on by a second word.  A ready
-- cycle is given only to a link with a word waiting, since one that finds
-- no word only returns its place in the port buffer.
--
-- Positions are kept relative to the writer: position 0 is the next word
-- to be written, and every write shifts all stored positions down by one.
-- States that differ only by where the writer stands are therefore one
-- state, and the ring contents reduce to the age of each slot.

const
  RING_WORDS      : 8;
  POSITIONS       : 32;
  ENTRIES         : 2;
  MAX_WORDS       : 3;
  MAX_PRETRIG     : 3;
  PORT_BUFFER     : 3;
  ROUND_TRIP      : 2;
  OUT_DEPTH       : 1;
  RECORDS         : 3;

  -- Rule variants.  The specified rule is 1; setting a variant to 0
  -- brings back the rule that produced the counterexample.
  OCCUPANCY_RULE  : 1;    -- 0: count falls on the high band's last word
  READY_RULE      : 1;    -- 0: ready from the free-entry count alone
  LAPPED_RULE     : 1;    -- 0: an overrun segment still waits for 1..2R
  DRAIN_RULE      : 1;    -- 0: drain waits for the last segment's end only

type
  Position   : 0..POSITIONS-1;
  Slot       : 0..RING_WORDS-1;    -- slot age minus one
  Tag        : 0..ENTRIES-1;
  WordCount  : 1..MAX_WORDS;
  WordIndex  : 0..MAX_WORDS-1;
  Band       : 0..1;
  RecordSlot : 0..RECORDS;
  ChannelState : enum { IDLE, RUN, DRAIN_WRITE, DRAIN_READ };

  Entry : record
    busy    : boolean;
    start   : Position;
    words   : WordCount;
    next    : WordIndex;
    overrun : boolean;
    lapped  : boolean;
  end;

  Word : record
    tag     : Tag;
    index   : WordIndex;
    gap     : boolean;
    overrun : boolean;
    last    : boolean;
  end;

  Partition : record
    entries    : array [Tag] of Entry;
    head       : Tag;
    out        : array [0..OUT_DEPTH-1] of Word;
    out_count  : 0..OUT_DEPTH;
    link       : array [0..ROUND_TRIP-1] of Word;
    link_count : 0..ROUND_TRIP;
    ready      : 0..ROUND_TRIP;
  end;

  Descriptor : record
    tag     : Tag;
    words   : WordCount;
    done    : array [Band] of boolean;
  end;

var
  state          : ChannelState;
  stale          : array [Slot] of boolean;
  last_end       : Position;
  last_written   : boolean;
  occupancy      : 0..ENTRIES;
  next_tag       : Tag;
  records        : array [0..RECORDS-1] of Descriptor;
  record_count   : RecordSlot;
  arrive_record  : array [Band] of RecordSlot;
  arrive_index   : array [Band] of WordIndex;
  port_beat      : 0..2*MAX_WORDS;
  buffered       : 0..2*PORT_BUFFER;
  band           : array [Band] of Partition;

-- ------------------------------------------------------------------------
-- helpers
-- ------------------------------------------------------------------------

-- words written since position p, 1 to 2R when p may be read
function age(p: Position): Position;
begin
  return (POSITIONS - p) % POSITIONS;
end;

function older(p: Position): Position;
begin
  return (p + POSITIONS - 1) % POSITIONS;
end;

function beats(r: RecordSlot): 0..2*MAX_WORDS+1;
begin
  return 1 + 2 * records[r].words;
end;

-- Beats between the port head and word k after link b's arrival point,
-- or -1 when that word belongs to no accepted record yet.
function ahead_of_port(b: Band; k: 0..ROUND_TRIP): -1..64;
var r: 0..RECORDS; i: 0..MAX_WORDS+ROUND_TRIP; d: 0..64;
begin
  r := arrive_record[b];
  i := arrive_index[b] + k;
  while r < record_count & i >= records[r].words do
    i := i - records[r].words;
    r := r + 1;
  end;
  if r >= record_count then
    return -1;
  end;
  d := 0;
  for q: 0..RECORDS-1 do
    if q < r then
      d := d + beats(q);
    end;
  end;
  d := d + 1 + i;
  if b = 1 then
    d := d + records[r].words;
  end;
  return d - port_beat;
end;

function unfinished(): 0..RECORDS;
var n: 0..RECORDS;
begin
  n := 0;
  for q: 0..RECORDS-1 do
    if q < record_count then
      if !(records[q].done[0] & records[q].done[1]) then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function beat_present(): boolean;
var i: 0..2*MAX_WORDS;
begin
  if port_beat = 0 then
    return true;
  end;
  if port_beat <= records[0].words then
    i := port_beat - 1;
    return arrive_record[0] > 0 | arrive_index[0] > i;
  end;
  i := port_beat - 1 - records[0].words;
  return arrive_record[1] > 0 | arrive_index[1] > i;
end;

procedure free_entry(b: Band; e: Tag);
begin
  band[b].entries[e].busy := false;
  undefine band[b].entries[e].start;
  undefine band[b].entries[e].words;
  undefine band[b].entries[e].next;
  band[b].entries[e].overrun := false;
  band[b].entries[e].lapped := false;
end;

-- The segment's words are sent with unspecified data once it is flagged,
-- so the model forgets where it starts unless the waiting variant is on.
procedure flag_overrun(b: Band; e: Tag);
begin
  band[b].entries[e].overrun := true;
  if LAPPED_RULE = 1 then
    undefine band[b].entries[e].start;
  end;
end;

-- ------------------------------------------------------------------------
-- start state
-- ------------------------------------------------------------------------

startstate "reset"
begin
  state := IDLE;
  for s: Slot do
    stale[s] := true;
  end;
  undefine last_end;
  last_written := true;
  occupancy := 0;
  next_tag := 0;
  undefine records;
  record_count := 0;
  for b: Band do
    arrive_record[b] := 0;
    arrive_index[b] := 0;
    for e: Tag do
      free_entry(b, e);
    end;
    band[b].head := 0;
    undefine band[b].out;
    band[b].out_count := 0;
    undefine band[b].link;
    band[b].link_count := 0;
    band[b].ready := 0;
  end;
  port_beat := 0;
  buffered := 0;
end;

-- ------------------------------------------------------------------------
-- channel control
-- ------------------------------------------------------------------------

-- The instant runs while the channel is idle, so a run starts with every
-- word marked as not written in this run.
rule "run start"
  state = IDLE
==>
begin
  for b: Band do
    for e: Tag do
      if band[b].entries[e].busy then
        error "run start with a pending entry in use";
      end;
    end;
  end;
  state := RUN;
  for s: Slot do
    stale[s] := true;
  end;
  last_written := true;
  undefine last_end;
end;

rule "stop"
  state = RUN
==>
begin
  state := DRAIN_WRITE;
end;

rule "run again while draining"
  state = DRAIN_WRITE
==>
begin
  state := RUN;
end;

rule "segments written"
  state = DRAIN_WRITE & last_written
==>
begin
  state := DRAIN_READ;
end;

rule "segments read"
  state = DRAIN_READ & occupancy = 0
==>
begin
  state := IDLE;
end;

-- ------------------------------------------------------------------------
-- ring writer
-- ------------------------------------------------------------------------

-- The drain stops writing once every accepted segment is written.
rule "write word"
  state = RUN | (state = DRAIN_WRITE & !last_written)
==>
var p: Position;
begin
  -- Ghost: a reader loses a word it still needs when the slot is written
  -- again, whether or not that word was written in this run.
  for b: Band do
    for e: Tag do
      if band[b].entries[e].busy & !isundefined(band[b].entries[e].start) then
        for i: WordIndex do
          if i >= band[b].entries[e].next & i < band[b].entries[e].words then
            p := (band[b].entries[e].start + i) % POSITIONS;
            if p % RING_WORDS = 0 & p != 0 then
              band[b].entries[e].lapped := true;
            end;
          end;
        end;
      end;
    end;
  end;

  -- shift the frame by one word
  for s: Slot do
    if s < RING_WORDS - 1 then
      stale[RING_WORDS - 1 - s] := stale[RING_WORDS - 2 - s];
    end;
  end;
  stale[0] := false;
  if !isundefined(last_end) then
    last_end := older(last_end);
    if last_end = 0 then
      last_written := true;
      undefine last_end;
    end;
  end;
  for b: Band do
    for e: Tag do
      if band[b].entries[e].busy & !isundefined(band[b].entries[e].start) then
        band[b].entries[e].start := older(band[b].entries[e].start);
      end;
    end;
  end;

  -- every entry checks its next unread word after every write
  for b: Band do
    for e: Tag do
      if band[b].entries[e].busy & !isundefined(band[b].entries[e].start) then
        p := (band[b].entries[e].start + band[b].entries[e].next) % POSITIONS;
        if age(p) > RING_WORDS then
          flag_overrun(b, e);
        end;
      end;
    end;
  end;
end;

-- ------------------------------------------------------------------------
-- trigger and read commands
-- ------------------------------------------------------------------------

ruleset pretrig: 0..MAX_PRETRIG; words: WordCount do
  rule "trigger"
    state = RUN & occupancy < ENTRIES
  ==>
  var start: Position; tag: Tag;
  begin
    if record_count = RECORDS then
      error "descriptor queue full with occupancy below its depth";
    end;
    start := (POSITIONS - pretrig) % POSITIONS;
    tag := next_tag;
    next_tag := (next_tag + 1) % ENTRIES;
    occupancy := occupancy + 1;
    if words > pretrig then
      if DRAIN_RULE = 0 | last_written then
        last_end := (start + words) % POSITIONS;
      else
        -- both ends lie ahead of the writer, so the larger is the later
        if (start + words) % POSITIONS > last_end then
          last_end := (start + words) % POSITIONS;
        end;
      end;
      last_written := false;
    else
      if DRAIN_RULE = 0 then
        last_written := true;
        undefine last_end;
      end;
    end;

    records[record_count].tag := tag;
    records[record_count].words := words;
    records[record_count].done[0] := false;
    records[record_count].done[1] := false;
    record_count := record_count + 1;

    for b: Band do
      if band[b].entries[tag].busy then
        error "read command for a pending entry in use";
      end;
      band[b].entries[tag].busy := true;
      band[b].entries[tag].start := start;
      band[b].entries[tag].words := words;
      band[b].entries[tag].next := 0;
      band[b].entries[tag].overrun := false;
      band[b].entries[tag].lapped := false;
    end;
  end;
end;

-- ------------------------------------------------------------------------
-- partition read and link
-- ------------------------------------------------------------------------

ruleset b: Band do
  rule "read word"
    band[b].entries[band[b].head].busy & band[b].out_count < OUT_DEPTH
  ==>
  var e: Tag; p: Position; d: Position; s: Slot; go: boolean; word_gap: boolean;
  begin
    e := band[b].head;
    alias entry: band[b].entries[e] do
      if isundefined(entry.start) then
        go := true;
        word_gap := false;
      else
        p := (entry.start + entry.next) % POSITIONS;
        d := age(p);
        go := d >= 1 & d <= 2 * RING_WORDS;
        if LAPPED_RULE = 1 & entry.overrun then
          go := true;
        end;
        if go then
          if d > RING_WORDS then
            entry.overrun := true;
          end;

          -- the slot holds the newest position congruent to p
          s := (d + RING_WORDS - 1) % RING_WORDS;
          word_gap := stale[s];
          if !stale[s] & !entry.overrun & POSITIONS - 1 - s != p then
            error "unflagged word read from a slot holding another position";
          end;
        end;
      end;
      if go then
        if entry.overrun & !entry.lapped then
          error "overrun flagged on a segment that lost no word";
        end;
        alias word: band[b].out[band[b].out_count] do
          word.tag := e;
          word.index := entry.next;
          word.gap := word_gap;
          word.overrun := entry.overrun;
          word.last := entry.next = entry.words - 1;
        end;
        band[b].out_count := band[b].out_count + 1;

        -- the entry is free once its last word is read
        if entry.next = entry.words - 1 then
          free_entry(b, e);
          band[b].head := (e + 1) % ENTRIES;
        else
          entry.next := entry.next + 1;
        end;
      end;
    end;
  end;

  rule "link ready"
    band[b].link_count + band[b].ready < ROUND_TRIP & band[b].ready < band[b].out_count
  ==>
  var d: -1..64;
  begin
    d := ahead_of_port(b, band[b].link_count + band[b].ready);
    if READY_RULE = 1 then
      if d >= 0 & d < PORT_BUFFER then
        band[b].ready := band[b].ready + 1;
      end;
    else
      if d >= 0 & buffered + band[0].link_count + band[0].ready + band[1].link_count + band[1].ready < PORT_BUFFER - 1 then
        band[b].ready := band[b].ready + 1;
      end;
    end;
  end;

  rule "link word moves"
    band[b].ready > 0 & band[b].out_count > 0
  ==>
  begin
    band[b].link[band[b].link_count] := band[b].out[0];
    band[b].link_count := band[b].link_count + 1;
    band[b].ready := band[b].ready - 1;
    band[b].out_count := band[b].out_count - 1;
    undefine band[b].out[band[b].out_count];
  end;

  -- the stitcher takes the word from its link input register
  rule "link word arrives"
    band[b].link_count > 0
  ==>
  var r: RecordSlot; i: WordIndex; d: -1..64;
  begin
    r := arrive_record[b];
    i := arrive_index[b];
    d := ahead_of_port(b, 0);
    if r >= record_count then
      error "link word for no accepted segment";
    end;
    alias word: band[b].link[0]; rec: records[r] do
      if word.tag != rec.tag | word.index != i then
        error "link word out of order";
      end;
      if word.last != (i = rec.words - 1) then
        error "last flag on the wrong word";
      end;
      if d < 0 | d >= PORT_BUFFER then
        error "port buffer has no place for the word";
      end;
      buffered := buffered + 1;

      if word.last then
        rec.done[b] := true;
        if OCCUPANCY_RULE = 1 then
          if rec.done[0] & rec.done[1] then
            occupancy := occupancy - 1;
          end;
        else
          if b = 1 then
            occupancy := occupancy - 1;
          end;
        end;
        arrive_record[b] := r + 1;
        arrive_index[b] := 0;
      else
        arrive_index[b] := i + 1;
      end;
    end;

    band[b].link[0] := band[b].link[1];
    band[b].link_count := band[b].link_count - 1;
    undefine band[b].link[band[b].link_count];
  end;
end;

-- ------------------------------------------------------------------------
-- record port
-- ------------------------------------------------------------------------

rule "port beat"
  record_count > 0 & beat_present()
==>
begin
  if port_beat > 0 then
    buffered := buffered - 1;
  end;
  if port_beat = 2 * records[0].words then
    if !records[0].done[0] | !records[0].done[1] then
      error "record ends before both bands finished";
    end;
    for b: Band do
      if arrive_record[b] = 0 then
        error "link still expects words of a finished record";
      end;
      arrive_record[b] := arrive_record[b] - 1;
    end;
    for q: 0..RECORDS-2 do
      if q + 1 < record_count then
        records[q] := records[q + 1];
      end;
    end;
    record_count := record_count - 1;
    undefine records[record_count];
    port_beat := 0;
  else
    port_beat := port_beat + 1;
  end;
end;

-- ------------------------------------------------------------------------
-- properties
-- ------------------------------------------------------------------------

invariant "lost word is flagged"
  forall b: Band do forall e: Tag do
    band[b].entries[e].lapped -> band[b].entries[e].overrun
  end end;

invariant "occupancy counts unfinished segments"
  OCCUPANCY_RULE = 0 | occupancy = unfinished();

invariant "pending entries within occupancy"
  forall b: Band do
    (band[b].entries[0].busy ? 1 : 0) + (band[b].entries[1].busy ? 1 : 0) <= occupancy
  end;

invariant "round trip bounded"
  forall b: Band do band[b].link_count + band[b].ready <= ROUND_TRIP end;
