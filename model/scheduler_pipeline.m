-- ------------------------------------------------------------------------
-- scheduler_pipeline.m : bank scheduler and link buffer, cycle by cycle
-- ------------------------------------------------------------------------
--
-- One rule is one core cycle of one partition.  Its inputs are link_ready
-- and an optional read command; writes run without pause, one assembled
-- word every second cycle.  Tables: the write slot, the pending table, the
-- SRAM output stage, the capture register and a fall-through prefetch
-- buffer of 2 words.  Ring of 8 words in 4 banks with two lap bits, 3
-- pending entries (with 2, no segment is ever held back while the next one
-- waits) and segments of 1 to 3 words.
--
-- Left out: gap bits and run starts, the top and its ordering between
-- bands, invalid beats, the writer's stop, and reset; ring_messages.m
-- covers the first two.  A command arrives only when its pending entry and
-- descriptor are free, which ring_messages.m checks.  The rate invariant
-- leaves out a segment's first word, which can wait one cycle behind a
-- write deferred to its bank.
--
-- Positions are kept relative to the writer, as in ring_messages.m.  Two
-- positions share a bank when they differ by a multiple of 4, and a slot
-- when they differ by a multiple of 8.

const
  RING_WORDS   : 8;
  BANKS        : 4;
  POSITIONS    : 32;
  ENTRIES      : 3;
  MAX_WORDS    : 3;
  MAX_PRETRIG  : 3;
  BUFFER       : 2;
  WAIT_LIMIT   : 4;

  -- Rule variants.  The specified rule is 1; setting a variant to 0
  -- brings back the rule that produced the counterexample.
  SLOT_RULE    : 1;    -- 0: every write takes the first cycle of its slot
  FLIGHT_RULE  : 1;    -- 0: space counted without the word in the SRAM stage

  -- 1 counts the capture register as free when link_ready is high in the
  -- same cycle.  Both settings pass; 0 keeps link_ready out of the read
  -- decision and is the specified rule.
  LEAVING_CREDIT : 0;

type
  Position   : 0..POSITIONS-1;
  Tag        : 0..ENTRIES-1;
  WordCount  : 1..MAX_WORDS;
  WordIndex  : 0..MAX_WORDS-1;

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
    overrun : boolean;
    last    : boolean;
  end;

var
  phase          : 0..1;
  slot_open      : boolean;
  slot_second    : boolean;
  entries        : array [Tag] of Entry;
  head           : Tag;
  command_tag    : Tag;
  sram_valid     : boolean;
  sram_word      : Word;
  capture_valid  : boolean;
  capture        : Word;
  buffer         : array [0..BUFFER-1] of Word;
  buffer_count   : 0..BUFFER;
  lengths        : array [Tag] of WordCount;
  expect_tag     : Tag;
  expect_index   : WordIndex;
  steady         : boolean;
  rate_misses    : 0..1;
  waiting        : 0..WAIT_LIMIT;

-- ------------------------------------------------------------------------
-- helpers
-- ------------------------------------------------------------------------

function age(p: Position): Position;
begin
  return (POSITIONS - p) % POSITIONS;
end;

function older(p: Position): Position;
begin
  return (p + POSITIONS - 1) % POSITIONS;
end;

function occupied(): 0..BUFFER+2;
begin
  return (capture_valid ? 1 : 0) + buffer_count + (sram_valid & FLIGHT_RULE = 1 ? 1 : 0);
end;

-- ------------------------------------------------------------------------
-- start state
-- ------------------------------------------------------------------------

startstate "reset"
begin
  phase := 0;
  slot_open := false;
  slot_second := false;
  for e: Tag do
    entries[e].busy := false;
    undefine entries[e].start;
    undefine entries[e].words;
    undefine entries[e].next;
    entries[e].overrun := false;
    entries[e].lapped := false;
    undefine lengths[e];
  end;
  head := 0;
  command_tag := 0;
  sram_valid := false;
  undefine sram_word;
  capture_valid := false;
  undefine capture;
  undefine buffer;
  buffer_count := 0;
  expect_tag := 0;
  expect_index := 0;
  steady := false;
  rate_misses := 0;
  waiting := 0;
end;

-- ------------------------------------------------------------------------
-- one cycle
-- ------------------------------------------------------------------------

ruleset ready: boolean; command: boolean; pretrig: 0..MAX_PRETRIG; words: WordCount do
  rule "cycle"
    (command -> !entries[command_tag].busy & isundefined(lengths[command_tag]))
    & (!command -> pretrig = 0 & words = 1)
  ==>
  var
    e: Tag; p: Position; d: Position;
    readable: boolean; want: boolean; write: boolean; read: boolean;
    space: 0..BUFFER+2; moved: boolean; arriving: boolean; word: Word;
  begin
    -- slot opens
    if phase = 0 then
      if slot_open then
        error "assembled word not written within its slot";
      end;
      slot_open := true;
      slot_second := false;
    end;

    -- read request
    e := head;
    p := 0;
    d := 0;
    want := false;
    readable := false;
    if entries[e].busy then
      p := (entries[e].start + entries[e].next) % POSITIONS;
      d := age(p);
      readable := (d >= 1 & d <= 2 * RING_WORDS) | entries[e].overrun;
      space := occupied();
      if LEAVING_CREDIT = 1 & capture_valid & ready then
        space := space - 1;
      end;
      want := readable & space < 1 + BUFFER;
    end;

    -- write takes the cycle of its slot that the read does not want
    write := false;
    if slot_open then
      if slot_second | SLOT_RULE = 0 then
        write := true;
      elsif !(want & p % BANKS = 0) then
        write := true;
      end;
    end;
    read := want & !(write & p % BANKS = 0);

    -- rate and waiting counters
    if entries[e].busy & readable & ready & !entries[e].overrun & d <= RING_WORDS then
      if !read then
        if steady & entries[e].next > 0 then
          rate_misses := 1;
        end;
        if waiting = WAIT_LIMIT then
          error "readable word waits too long with the link ready";
        end;
        waiting := waiting + 1;
      else
        waiting := 0;
      end;
    else
      waiting := 0;
    end;
    if !ready then
      steady := false;
    end;

    -- link output and capture refill
    moved := capture_valid & ready;
    if moved then
      if capture.tag != expect_tag | capture.index != expect_index then
        error "link word out of order";
      end;
      if capture.last != (capture.index = lengths[capture.tag] - 1) then
        error "last flag on the wrong word";
      end;
      if capture.last then
        undefine lengths[capture.tag];
        expect_tag := (expect_tag + 1) % ENTRIES;
        expect_index := 0;
      else
        expect_index := expect_index + 1;
      end;
    end;
    arriving := sram_valid;
    if !capture_valid | moved then
      if buffer_count > 0 then
        capture := buffer[0];
        capture_valid := true;
        for i: 0..BUFFER-1 do
          if i + 1 < buffer_count then
            buffer[i] := buffer[i + 1];
          end;
        end;
        buffer_count := buffer_count - 1;
        undefine buffer[buffer_count];
      elsif arriving then
        capture := sram_word;
        capture_valid := true;
        arriving := false;
      else
        capture_valid := false;
        undefine capture;
      end;
    end;
    if arriving then
      if buffer_count = BUFFER then
        error "SRAM word arrives at a full prefetch buffer";
      end;
      buffer[buffer_count] := sram_word;
      buffer_count := buffer_count + 1;
    end;
    sram_valid := false;
    undefine sram_word;

    -- SRAM access
    if read then
      if write & p % BANKS = 0 then
        error "read and write of one bank in one cycle";
      end;
      if d > RING_WORDS then
        entries[e].overrun := true;
      end;
      if entries[e].overrun & !entries[e].lapped then
        error "overrun flagged on a segment that lost no word";
      end;
      if !entries[e].overrun & (d < 1 | d > RING_WORDS) then
        error "unflagged word read from a slot holding another position";
      end;
      word.tag := e;
      word.index := entries[e].next;
      word.overrun := entries[e].overrun;
      word.last := entries[e].next = entries[e].words - 1;
      sram_word := word;
      sram_valid := true;

      if entries[e].next = 0 then
        steady := ready;
      end;
      if word.last then
        entries[e].busy := false;
        undefine entries[e].start;
        undefine entries[e].words;
        undefine entries[e].next;
        entries[e].overrun := false;
        entries[e].lapped := false;
        head := (e + 1) % ENTRIES;
        steady := false;
      else
        entries[e].next := entries[e].next + 1;
      end;
    end;

    -- read command into the pending table
    if command then
      alias entry: entries[command_tag] do
        entry.busy := true;
        entry.start := (POSITIONS - pretrig) % POSITIONS;
        entry.words := words;
        entry.next := 0;
        entry.overrun := false;
        entry.lapped := false;
      end;
      lengths[command_tag] := words;
      command_tag := (command_tag + 1) % ENTRIES;
    end;

    -- write and frame shift
    if write then
      for t: Tag do
        if entries[t].busy then
          for i: WordIndex do
            if i >= entries[t].next & i < entries[t].words then
              if (entries[t].start + i) % RING_WORDS = 0 & (entries[t].start + i) % POSITIONS != 0 then
                entries[t].lapped := true;
              end;
            end;
          end;
        end;
      end;
      for t: Tag do
        if entries[t].busy then
          entries[t].start := older(entries[t].start);
        end;
      end;
      slot_open := false;
      slot_second := false;
    elsif slot_open then
      slot_second := true;
    end;

    -- every entry checks its next unread word each cycle
    for t: Tag do
      if entries[t].busy then
        if age((entries[t].start + entries[t].next) % POSITIONS) > RING_WORDS then
          entries[t].overrun := true;
        end;
      end;
    end;

    phase := 1 - phase;
  end;
end;

-- ------------------------------------------------------------------------
-- properties
-- ------------------------------------------------------------------------

invariant "sequential read runs at one word per cycle"
  rate_misses = 0;

invariant "lost word is flagged"
  forall e: Tag do entries[e].lapped -> entries[e].overrun end;
