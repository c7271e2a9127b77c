-- Write pipeline of the soft buffer, one rule firing per core_clk edge.
-- Covers credits (an opened word reserves a FIFO slot and a ring word), the
-- packer filling the FIFO tail, the in-order FIFO, read priority per bank,
-- the two banks of one pair with their own address registers and a shared
-- write-data register, the five-stage read path, publication of the write
-- pointer and a release of 2560 or more. The ring has four words, the FIFO
-- two entries, and bank = a[0], row = a[1].
-- Leaves out the core reset and pointer start-up (see pointer.m), the other
-- pairs and the 5:1 mux, reads of 2560 or more, the subcarrier slots of a
-- word, and the datapath latency, which becomes an arbitrary delay between
-- opening a word and its first subcarrier reaching the packer. A release of
-- 2560 or more is only driven while no read is under way.

const
  RING_WORDS: 4;
  FIFO_WORDS: 2;
  BANKS: 2;
  ROWS: RING_WORDS / BANKS;
  NO_READ: RING_WORDS;          -- read choice: no request
  INVALID: RING_WORDS;          -- a release of 2560 or more
  SEQUENCE_COUNT: 2 * RING_WORDS;

type
  word_t: 0..RING_WORDS - 1;
  release_t: 0..INVALID;
  entry_t: 0..FIFO_WORDS - 1;
  bank_t: 0..BANKS - 1;
  row_t: 0..ROWS - 1;
  credit_t: 0..FIFO_WORDS;
  sequence_t: 0..SEQUENCE_COUNT - 1;
  read_choice_t: 0..NO_READ;

  -- what the packer sees of the datapath in one cycle
  packer_event_t: enum {
    NOTHING,
    START,                      -- first subcarrier of a word
    CLOSE,                      -- last subcarrier, sf_last or a flush
    START_CLOSE,                -- a one-subcarrier word
    SUBFRAME_START,             -- closes the open word, starts the next
    SUBFRAME_START_CLOSE        -- the same, and the new word closes too
  };

  -- a read travelling down the read path, with what the decoder expects
  read_tag_t: record
    valid: boolean;
    checked: boolean;
    expected: sequence_t;
  end;

  bank_register_t: record
    enable: boolean;
    write: boolean;
    row: row_t;
  end;

var
  -- credits and pointers
  space_ok: boolean;
  reserve_ptr: word_t;
  open_words: credit_t;
  release_q: release_t;
  write_ptr: word_t;            -- address of the FIFO head word
  write_issued: boolean;
  dec_wr_ptr: word_t;

  -- datapath and packer
  pipeline_words: credit_t;     -- opened, first subcarrier not yet packed
  packing: boolean;
  pack_sequence: sequence_t;

  -- FIFO
  entry_full: array [entry_t] of boolean;
  entry_sequence: array [entry_t] of sequence_t;
  head: entry_t;
  tail: entry_t;

  -- bank pair
  bank: array [bank_t] of bank_register_t;
  write_data: sequence_t;
  sram_read: array [bank_t] of boolean;
  sram_data: array [bank_t] of sequence_t;
  pair_data: sequence_t;
  pair_hit: boolean;

  -- read path
  read_address: word_t;         -- east input flop
  stage: array [0..4] of read_tag_t;
  dec_rd_data: sequence_t;

  -- decoder
  release_ptr: word_t;
  release_sequence: sequence_t;

  -- checks
  memory: array [word_t] of sequence_t;
  write_sequence: sequence_t;

function next(p: word_t): word_t;
begin
  return (p + 1) % RING_WORDS;
end;

function distance(origin: word_t; target: word_t): word_t;
begin
  return (target + RING_WORDS - origin) % RING_WORDS;
end;

function full_entries(): credit_t;
var
  count: credit_t;
begin
  count := 0;
  for e: entry_t do
    if entry_full[e] then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function packer_allowed(event: packer_event_t): boolean;
begin
  switch event
  case NOTHING:
    return true;
  case START, START_CLOSE:
    return !packing & pipeline_words > 0;
  case CLOSE:
    return packing;
  case SUBFRAME_START, SUBFRAME_START_CLOSE:
    return packing & pipeline_words > 0;
  endswitch;
end;

-- data of a read that found no word passes on as undefined
procedure carry(var target: sequence_t; var source: sequence_t);
begin
  if isundefined(source) then
    undefine target;
  else
    target := source;
  endif;
end;

function read_under_way(): boolean;
begin
  for s: 0..4 do
    if stage[s].valid then
      return true;
    endif;
  endfor;
  return false;
end;

-- the decoder keeps every word it has a checked read of in flight
function read_in_flight(w: word_t): boolean;
begin
  for s: 0..4 do
    if stage[s].valid & stage[s].checked
       & stage[s].expected = (release_sequence + distance(release_ptr, w)) % SEQUENCE_COUNT then
      return true;
    endif;
  endfor;
  return false;
end;

startstate "after the pointer start-up"
begin
  space_ok := true;
  reserve_ptr := 0;
  open_words := 0;
  release_q := 0;
  write_ptr := 0;
  write_issued := false;
  dec_wr_ptr := 0;

  pipeline_words := 0;
  packing := false;
  pack_sequence := 0;

  for e: entry_t do
    entry_full[e] := false;
    undefine entry_sequence[e];
  endfor;
  head := 0;
  tail := 0;

  for b: bank_t do
    bank[b].enable := false;
    undefine bank[b].write;
    undefine bank[b].row;
    sram_read[b] := false;
    undefine sram_data[b];
  endfor;
  undefine write_data;
  undefine pair_data;
  pair_hit := false;

  undefine read_address;
  for s: 0..4 do
    stage[s].valid := false;
    undefine stage[s].checked;
    undefine stage[s].expected;
  endfor;
  undefine dec_rd_data;

  release_ptr := 0;
  release_sequence := 0;

  for w: word_t do
    undefine memory[w];
  endfor;
  write_sequence := 0;
end;

ruleset
  open: boolean;
  event: packer_event_t;
  read: read_choice_t;
  release_step: boolean;
  drive_invalid: boolean
do
rule "clock edge"
  -- the input stage opens a word only while space_ok is 1
  (!open | space_ok)
  & packer_allowed(event)
  & (!release_step | (release_ptr != dec_wr_ptr & !read_in_flight(release_ptr)
                      & read != release_ptr))
  -- a release of 2560 or more only while no read is under way (state limit)
  & (!drive_invalid | (read = NO_READ & !read_under_way()))
==>
var
  read_bank: bank_t;
  read_select: array [bank_t] of boolean;
  write_bank: bank_t;
  write_issue: boolean;
  target: entry_t;
  closes: 0..2;
  w: word_t;
  next_bank: array [bank_t] of bank_register_t;
  next_sram_read: array [bank_t] of boolean;
  next_sram_data: array [bank_t] of sequence_t;
  next_stage: array [0..4] of read_tag_t;
  next_release_q: release_t;
begin
  -- decoder: data at the east output flop is sampled now
  if stage[4].valid & stage[4].checked then
    assert dec_rd_data = stage[4].expected "decoder reads wrong or stale data";
  endif;

  -- arbitration on the east input stage: the read has priority at its bank
  for b: bank_t do
    read_select[b] := false;
  endfor;
  if stage[0].valid then
    read_bank := read_address % BANKS;
    read_select[read_bank] := true;
  endif;
  write_bank := write_ptr % BANKS;
  write_issue := entry_full[head] & !read_select[write_bank] & release_q != INVALID;

  -- SRAMs at this edge, from the bank registers
  for b: bank_t do
    next_sram_read[b] := false;
    undefine next_sram_data[b];
    if bank[b].enable then
      w := bank[b].row * BANKS + b;
      if bank[b].write then
        assert w = dec_wr_ptr "write out of order";
        assert distance(w, release_ptr) != 1
               & distance(release_ptr, w) >= distance(release_ptr, dec_wr_ptr)
               "writer overwrites a word the decoder holds";
        assert write_data = write_sequence "word written to the wrong address";
        memory[w] := write_data;
        write_sequence := (write_sequence + 1) % SEQUENCE_COUNT;
      else
        next_sram_read[b] := true;
        carry(next_sram_data[b], memory[w]);
      endif;
    endif;
  endfor;

  -- bank address, enable and write-enable registers
  for b: bank_t do
    next_bank[b].enable := read_select[b] | (write_issue & write_bank = b);
    if read_select[b] then
      next_bank[b].write := false;
      next_bank[b].row := read_address / BANKS;
    elsif write_issue & write_bank = b then
      next_bank[b].write := true;
      next_bank[b].row := write_ptr / BANKS;
    else
      -- gated: holds, but only matters while enabled
      undefine next_bank[b].write;
      undefine next_bank[b].row;
    endif;
  endfor;

  -- shared write-data register of the pair
  if write_issue then
    write_data := entry_sequence[head];
  else
    undefine write_data;
  endif;

  -- pair data register behind the 2:1 mux, then the east output flop
  if stage[3].valid then
    assert pair_hit "read data lost in the pair";
    carry(dec_rd_data, pair_data);
  else
    undefine dec_rd_data;
  endif;
  pair_hit := sram_read[0] | sram_read[1];
  if sram_read[1] then
    carry(pair_data, sram_data[1]);
  elsif sram_read[0] then
    carry(pair_data, sram_data[0]);
  else
    undefine pair_data;
  endif;
  sram_read := next_sram_read;
  sram_data := next_sram_data;

  -- read tags move down the read path
  for s: 1..4 do
    next_stage[s] := stage[s - 1];
  endfor;
  if read = NO_READ then
    next_stage[0].valid := false;
    undefine next_stage[0].checked;
    undefine next_stage[0].expected;
    undefine read_address;
  else
    next_stage[0].valid := true;
    -- reads of published words are checked, others may see old or new data
    next_stage[0].checked := distance(release_ptr, read) < distance(release_ptr, dec_wr_ptr);
    if next_stage[0].checked then
      next_stage[0].expected := (release_sequence + distance(release_ptr, read)) % SEQUENCE_COUNT;
    else
      undefine next_stage[0].expected;
    endif;
    read_address := read;
  endif;
  stage := next_stage;
  bank := next_bank;

  -- packer and FIFO
  target := tail;
  closes := 0;
  if event = SUBFRAME_START | event = SUBFRAME_START_CLOSE then
    entry_full[tail] := true;
    target := (tail + 1) % FIFO_WORDS;
    closes := 1;
  endif;
  if event != NOTHING & event != CLOSE then
    assert !entry_full[target] "packer overruns the FIFO";
    entry_sequence[target] := pack_sequence;
    pack_sequence := (pack_sequence + 1) % SEQUENCE_COUNT;
    pipeline_words := pipeline_words - 1;
  endif;
  if event = CLOSE | event = START_CLOSE | event = SUBFRAME_START_CLOSE then
    entry_full[target] := true;
    closes := closes + 1;
  endif;
  packing := event = START | event = SUBFRAME_START | (packing & event = NOTHING);
  tail := (tail + closes) % FIFO_WORDS;
  if write_issue then
    entry_full[head] := false;
    undefine entry_sequence[head];
    head := (head + 1) % FIFO_WORDS;
    write_ptr := next(write_ptr);
  endif;

  -- credits and the write pointer; space_ok counts an open in this cycle
  if write_issued then
    dec_wr_ptr := next(dec_wr_ptr);
    open_words := open_words - 1;
  endif;
  write_issued := write_issue;
  if open then
    assert open_words < FIFO_WORDS "credit overrun";
    open_words := open_words + 1;
    pipeline_words := pipeline_words + 1;
    reserve_ptr := next(reserve_ptr);
  endif;
  space_ok := release_q != INVALID
              & next(reserve_ptr) != release_q
              & open_words != FIFO_WORDS;

  -- decoder: release and the release input flop
  if release_step then
    undefine memory[release_ptr];
    release_ptr := next(release_ptr);
    release_sequence := (release_sequence + 1) % SEQUENCE_COUNT;
  endif;
  if drive_invalid then
    release_q := INVALID;
  else
    release_q := release_ptr;
  endif;
end;
end;

invariant "every opened word is counted once"
  open_words = pipeline_words + (packing ? 1 : 0) + full_entries()
               + (write_issued ? 1 : 0);

invariant "credits stay within the free ring words"
  distance(dec_wr_ptr, reserve_ptr) = open_words
  & open_words <= (distance(dec_wr_ptr, release_ptr) + RING_WORDS - 1) % RING_WORDS;

-- progress: from every state the opened words are written and the decoder
-- can empty the ring
liveness "ring can drain"
  open_words = 0 & release_ptr = dec_wr_ptr;
