-- Pointer protocol between the soft buffer's writer and the decoder, at a
-- ring of four words. Covers the credit full test against the release
-- pointer, publication of the write pointer after each write, reads and
-- releases by the decoder, and the core reset with the 4095 and 0 start-up,
-- with values of both pointers in flight when the reset comes. Each port
-- delivers every value it takes, in order, at most two values behind.
-- A reset is taken to last until everything shown before it has been sampled
-- and answered by the decoder and the answers sampled by the block. With
-- SLOW_DECODER true it need not, and then a 4095 and a 0 that the decoder
-- sent before the reset can end the new start-up.
-- Leaves out the FIFO, banks and read latency (see write_pipeline.m), the
-- ring reset, and releases of 2560 to 4094.

const
  RING_WORDS: 4;
  RESYNC: RING_WORDS;           -- 4095 on either pointer port
  PORT_DEPTH: 2;                -- port values sent and not yet sampled
  SEQUENCE_COUNT: 2 * RING_WORDS;
  SLOW_DECODER: false;          -- a reset may end before the decoder answers

type
  word_t: 0..RING_WORDS - 1;
  port_t: 0..RESYNC;
  sequence_t: 0..SEQUENCE_COUNT - 1;
  phase_t: enum { WAIT_RESYNC, WAIT_ZERO, READY };
  decoder_t: enum { DECODER_RESYNC, DECODER_NORMAL };

  -- one pointer port: the values it takes, in order, until sampled
  port_queue_t: record
    count: 0..PORT_DEPTH;
    value: array [0..PORT_DEPTH - 1] of port_t;
  end;

  -- what a word holds, as far as the checks need it
  content_t: record
    fresh: boolean;             -- written since the last reset, not released
    sequence: sequence_t;
  end;

var
  -- block
  phase: phase_t;
  wr_ptr: port_t;               -- dec_wr_ptr as driven
  release_seen: port_t;         -- release input flop
  reserve_ptr: word_t;          -- next word a credit will reserve
  written: boolean;             -- word at wr_ptr written, pointer not moved
  write_sequence: sequence_t;

  -- the two ports
  wr_port: port_queue_t;
  release_port: port_queue_t;

  -- decoder
  decoder: decoder_t;
  wr_view: port_t;              -- dec_wr_ptr as last sampled
  release_ptr: word_t;          -- dec_release_ptr as driven
  read_ptr: word_t;
  read_sequence: sequence_t;

  -- checks
  memory: array [word_t] of content_t;
  last_release: word_t;
  resets_allowed: boolean;

function next(p: word_t): word_t;
begin
  return (p + 1) % RING_WORDS;
end;

function distance(origin: word_t; target: word_t): word_t;
begin
  return (target + RING_WORDS - origin) % RING_WORDS;
end;

procedure send(var queue: port_queue_t; v: port_t);
begin
  assert queue.count < PORT_DEPTH "port overrun";
  queue.value[queue.count] := v;
  queue.count := queue.count + 1;
end;

procedure drop_head(var queue: port_queue_t);
begin
  for i: 0..PORT_DEPTH - 2 do
    if i + 1 < queue.count then
      queue.value[i] := queue.value[i + 1];
    else
      undefine queue.value[i];
    endif;
  endfor;
  undefine queue.value[PORT_DEPTH - 1];
  queue.count := queue.count - 1;
end;

-- the decoder holds every word from its release up to the write pointer it
-- has seen, and the unused word just before its release
function held(w: word_t): boolean;
begin
  if decoder != DECODER_NORMAL then
    return false;
  endif;
  return distance(w, release_ptr) = 1
       | distance(release_ptr, w) < distance(release_ptr, wr_view);
end;

startstate "after a core reset"
begin
  phase := WAIT_RESYNC;
  wr_ptr := RESYNC;
  release_seen := RESYNC;
  undefine reserve_ptr;
  written := false;
  undefine write_sequence;

  wr_port.count := 0;
  undefine wr_port.value;
  release_port.count := 0;
  undefine release_port.value;

  decoder := DECODER_RESYNC;
  wr_view := RESYNC;
  undefine release_ptr;
  undefine read_ptr;
  undefine read_sequence;

  for w: word_t do
    memory[w].fresh := false;
    undefine memory[w].sequence;
  endfor;
  undefine last_release;
  resets_allowed := true;
end;

-- block samples one value of the release port
procedure block_samples();
var
  v: port_t;
begin
  v := release_port.value[0];
  drop_head(release_port);

  switch phase
  case WAIT_RESYNC:
    -- a value sent before the reset is ignored
  case WAIT_ZERO:
    if v != RESYNC & v != 0 then
      error "release other than 4095 or 0 in start-up step 2";
    endif;
  case READY:
    if v = RESYNC then
      error "release of 4095 after the start-up";
    elsif distance(last_release, v) > distance(last_release, wr_ptr) then
      error "release moved back or past the write pointer";
    else
      last_release := v;
    endif;
  endswitch;

  release_seen := v;
end;

-- decoder samples one value of dec_wr_ptr and answers it
procedure decoder_samples();
var
  v: port_t;
begin
  v := wr_port.value[0];
  drop_head(wr_port);

  if v = RESYNC then
    if decoder = DECODER_NORMAL then
      -- discard every word held
      decoder := DECODER_RESYNC;
      undefine release_ptr;
      undefine read_ptr;
      undefine read_sequence;
      send(release_port, RESYNC);
    endif;
  elsif decoder = DECODER_RESYNC then
    if v != 0 then
      error "write pointer other than 4095 or 0 in start-up";
    endif;
    decoder := DECODER_NORMAL;
    release_ptr := 0;
    read_ptr := 0;
    read_sequence := 0;
    send(release_port, 0);
  elsif distance(release_ptr, v) < distance(release_ptr, wr_view) then
    error "write pointer moved back";
  endif;

  wr_view := v;
end;

-- block

rule "block samples the release port"
  release_port.count > 0
==>
begin
  block_samples();
end;

rule "block ends start-up step 1"
  phase = WAIT_RESYNC & release_seen = RESYNC & wr_port.count < PORT_DEPTH
==>
begin
  phase := WAIT_ZERO;
  wr_ptr := 0;
  send(wr_port, 0);
end;

rule "block ends start-up step 2"
  phase = WAIT_ZERO & release_seen = 0
==>
begin
  phase := READY;
  reserve_ptr := 0;
  write_sequence := 0;
  last_release := 0;
end;

-- word_open while space_ok: the full test keeps one word unused
rule "block reserves a word"
  phase = READY & release_seen != RESYNC & next(reserve_ptr) != release_seen
==>
begin
  reserve_ptr := next(reserve_ptr);
end;

rule "block writes a word"
  phase = READY & release_seen != RESYNC & !written & wr_ptr != reserve_ptr
==>
begin
  assert !held(wr_ptr) "writer overwrites a word the decoder holds";
  memory[wr_ptr].fresh := true;
  memory[wr_ptr].sequence := write_sequence;
  written := true;
end;

rule "block moves the write pointer"
  phase = READY & written & wr_port.count < PORT_DEPTH
==>
begin
  wr_ptr := next(wr_ptr);
  send(wr_port, wr_ptr);
  write_sequence := (write_sequence + 1) % SEQUENCE_COUNT;
  written := false;
end;

rule "core reset"
  resets_allowed & (wr_ptr = RESYNC | wr_port.count < PORT_DEPTH)
==>
begin
  if !SLOW_DECODER then
    -- everything shown before the reset is sampled and answered, and the
    -- answers sampled, while the reset lasts
    while wr_port.count > 0 | release_port.count > 0 do
      if release_port.count > 0 then
        block_samples();
      else
        decoder_samples();
      endif;
    endwhile;
  endif;

  if wr_ptr != RESYNC then
    send(wr_port, RESYNC);
  endif;
  phase := WAIT_RESYNC;
  wr_ptr := RESYNC;
  undefine reserve_ptr;
  written := false;
  undefine write_sequence;
  undefine last_release;
  for w: word_t do
    memory[w].fresh := false;
    undefine memory[w].sequence;
  endfor;
end;

rule "resets stop"
  resets_allowed
==>
begin
  resets_allowed := false;
end;

-- decoder

rule "decoder samples the write pointer"
  wr_port.count > 0 & release_port.count < PORT_DEPTH
==>
begin
  decoder_samples();
end;

-- a read returns after every earlier change of dec_wr_ptr has been sampled
rule "decoder reads a word"
  decoder = DECODER_NORMAL & wr_port.count = 0 & read_ptr != wr_view
==>
begin
  assert memory[read_ptr].fresh "decoder reads a void or stale word";
  assert memory[read_ptr].sequence = read_sequence "decoder reads out of order";
  read_ptr := next(read_ptr);
  read_sequence := (read_sequence + 1) % SEQUENCE_COUNT;
end;

rule "decoder releases a word"
  decoder = DECODER_NORMAL & release_ptr != read_ptr & release_port.count < PORT_DEPTH
==>
begin
  memory[release_ptr].fresh := false;
  undefine memory[release_ptr].sequence;
  release_ptr := next(release_ptr);
  send(release_port, release_ptr);
end;

-- progress once resets stop: the ring fills and drains again

liveness "ring can fill"
  resets_allowed
  | (phase = READY & decoder = DECODER_NORMAL & next(wr_ptr) = release_ptr);

liveness "ring can drain"
  resets_allowed
  | (phase = READY & decoder = DECODER_NORMAL & release_ptr = wr_ptr
     & wr_port.count = 0 & release_port.count = 0);
