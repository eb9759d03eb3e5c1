const
  INSTANCES: 2;
  INSTANCE_WORDS: 7;       -- words of each instance
  CHUNK_WORDS: 4;          -- words of a whole chunk
  CHUNKS: INSTANCES * ((INSTANCE_WORDS + CHUNK_WORDS - 1) / CHUNK_WORDS);
  BANK_SLOTS: 2;           -- read-return slots per bank
  WRITE_BUFFER: 2;         -- write buffer words per bank
  L2_DEPTH: 3;             -- requests outstanding in L2
  BYPASS: true;            -- expander may take its word from the write buffer head
  READ_WINS: true;         -- expander read has priority over the buffered write

type
  BankId: 0..1;
  ChunkId: 0..CHUNKS - 1;
  ChunkCount: 0..CHUNKS + 1;
  WordId: 0..CHUNK_WORDS - 1;
  WordCount: 0..CHUNK_WORDS;
  BankSlot: 0..BANK_SLOTS - 1;

  Word: record
    chunk: ChunkId;
    word: WordId;
    slot: BankSlot;
  end;

  SlotState: enum { FREE, RESERVED, WRITTEN };

  Slot: record
    state: SlotState;
    chunk: ChunkId;
    word: WordId;
  end;

  Bank: record
    slots: array [BankSlot] of Slot;
    reserve: BankSlot;
    read: BankSlot;
    buffer: array [0..WRITE_BUFFER - 1] of Word;
    buffered: 0..WRITE_BUFFER;
    issued: boolean;       -- request issued to this bank last cycle
    next_chunk: ChunkCount;
    next_word: WordId;
  end;

var
  fetch_chunk: ChunkCount;
  fetch_word: WordId;
  l2: array [0..L2_DEPTH - 1] of Word;
  l2_count: 0..L2_DEPTH;
  input: Word;             -- rdrsp_ input register
  input_full: boolean;
  rdrsp_ready: boolean;
  banks: array [BankId] of Bank;

-- Every chunk is whole except at the end of an instance. An odd count leaves the rest to the
-- last chunk, and an even count shares whole chunk and rest between the last two. Chunk n
-- goes to bank n mod 2 across instances.
function ChunkWords(chunk: ChunkId): WordCount;
var count: 0..CHUNKS;
    position: 0..CHUNKS;
    rest: 0..CHUNK_WORDS;
begin
  count := CHUNKS / INSTANCES;
  position := chunk % count;
  rest := INSTANCE_WORDS - CHUNK_WORDS * (count - 1);
  if count % 2 = 1 then
    if position = count - 1 then return rest; endif;
    return CHUNK_WORDS;
  endif;
  if position = count - 2 then return (CHUNK_WORDS + rest) / 2; endif;
  if position = count - 1 then return CHUNK_WORDS + rest - (CHUNK_WORDS + rest) / 2; endif;
  return CHUNK_WORDS;
end;

function LastWord(chunk: ChunkId): WordId;
begin
  return ChunkWords(chunk) - 1;
end;

procedure PopL2();
begin
  for i: 0..L2_DEPTH - 1 do
    if i + 1 < l2_count then
      l2[i] := l2[i + 1];
    else
      undefine l2[i];
    endif;
  endfor;
  l2_count := l2_count - 1;
end;

procedure PopBuffer(b: BankId);
begin
  for i: 0..WRITE_BUFFER - 1 do
    if i + 1 < banks[b].buffered then
      banks[b].buffer[i] := banks[b].buffer[i + 1];
    else
      undefine banks[b].buffer[i];
    endif;
  endfor;
  banks[b].buffered := banks[b].buffered - 1;
end;

procedure Reset();
begin
  undefine l2;
  undefine input;
  undefine banks;
  fetch_chunk := 0;
  fetch_word := 0;
  l2_count := 0;
  input_full := false;
  rdrsp_ready := true;
  for b: BankId do
    for s: BankSlot do banks[b].slots[s].state := FREE; endfor;
    banks[b].reserve := 0;
    banks[b].read := 0;
    banks[b].buffered := 0;
    banks[b].issued := false;
    banks[b].next_chunk := b;
    banks[b].next_word := 0;
  endfor;
end;

startstate "reset" begin Reset(); end;

-- Expander b takes its next word, which must be the one its chunk order expects.
procedure Take(b: BankId; chunk: ChunkId; word: WordId);
begin
  assert chunk = banks[b].next_chunk & word = banks[b].next_word "expander got the wrong word";
  if word = LastWord(chunk) then
    banks[b].next_chunk := chunk + 2;
    banks[b].next_word := 0;
  else
    banks[b].next_word := word + 1;
  endif;
end;

-- CLOCK CYCLE

ruleset l2_valid: boolean; read0: boolean; read1: boolean do
  rule "clock"
    fetch_chunk < CHUNKS | l2_count > 0 | input_full
    | banks[0].next_chunk < CHUNKS | banks[1].next_chunk < CHUNKS
  ==>
  var wants: array [BankId] of boolean;
      port_busy: array [BankId] of boolean;
      was_buffered: array [BankId] of 0..WRITE_BUFFER;
      issue_bank: BankId;
      issue_slot: BankSlot;
      issued_now: boolean;
      slot: BankSlot;
  begin
    wants[0] := read0;
    wants[1] := read1;
    for b: BankId do
      was_buffered[b] := banks[b].buffered;
      port_busy[b] := false;
    endfor;

    -- index fetch, at most one request every two cycles to each bank
    issued_now := false;
    if fetch_chunk < CHUNKS & l2_count < L2_DEPTH then
      issue_bank := fetch_chunk % 2;
      issue_slot := banks[issue_bank].reserve;
      if !banks[issue_bank].issued & banks[issue_bank].slots[issue_slot].state = FREE then
        issued_now := true;
      endif;
    endif;

    -- expander reads, from the bank or by bypass from the write buffer head
    for b: BankId do
      slot := banks[b].read;
      if banks[b].next_chunk < CHUNKS then
        if wants[b] & banks[b].slots[slot].state = WRITTEN & (READ_WINS | was_buffered[b] = 0) then
          Take(b, banks[b].slots[slot].chunk, banks[b].slots[slot].word);
          banks[b].slots[slot].state := FREE;
          undefine banks[b].slots[slot].chunk;
          undefine banks[b].slots[slot].word;
          banks[b].read := (slot + 1) % BANK_SLOTS;
          port_busy[b] := true;
        elsif wants[b] & BYPASS & was_buffered[b] > 0 & banks[b].buffer[0].slot = slot then
          assert banks[b].slots[slot].state = RESERVED "bypassed word has no reservation";
          Take(b, banks[b].buffer[0].chunk, banks[b].buffer[0].word);
          banks[b].slots[slot].state := FREE;
          undefine banks[b].slots[slot].chunk;
          undefine banks[b].slots[slot].word;
          banks[b].read := (slot + 1) % BANK_SLOTS;
          PopBuffer(b);
          was_buffered[b] := was_buffered[b] - 1;
        else
          -- A word already in the bank must never wait for a buffered write.
          assert !(wants[b] & banks[b].slots[slot].state = WRITTEN) "expander starved by bank writes";
        endif;
      endif;
    endfor;

    -- buffered write when the expander left the bank port free
    for b: BankId do
      if was_buffered[b] > 0 & !port_busy[b] then
        slot := banks[b].buffer[0].slot;
        if banks[b].slots[slot].state != RESERVED then
          error "response written to a slot that holds no reservation";
        endif;
        assert banks[b].slots[slot].chunk = banks[b].buffer[0].chunk
             & banks[b].slots[slot].word = banks[b].buffer[0].word "response written to another request's slot";
        banks[b].slots[slot].state := WRITTEN;
        PopBuffer(b);
      endif;
    endfor;

    -- input register into its bank's write buffer, if it had room at the start of the cycle
    if input_full then
      if banks[input.chunk % 2].buffered < WRITE_BUFFER & was_buffered[input.chunk % 2] < WRITE_BUFFER then
        banks[input.chunk % 2].buffer[banks[input.chunk % 2].buffered] := input;
        banks[input.chunk % 2].buffered := banks[input.chunk % 2].buffered + 1;
        input_full := false;
        undefine input;
      endif;
    endif;

    -- L2 response, in request order
    if l2_valid & l2_count > 0 & rdrsp_ready then
      if input_full then
        error "response accepted while the input register is full";
      endif;
      input := l2[0];
      input_full := true;
      PopL2();
    endif;

    -- request reaches L2 at the end of the cycle
    for b: BankId do banks[b].issued := false; endfor;
    if issued_now then
      banks[issue_bank].slots[issue_slot].state := RESERVED;
      banks[issue_bank].slots[issue_slot].chunk := fetch_chunk;
      banks[issue_bank].slots[issue_slot].word := fetch_word;
      banks[issue_bank].reserve := (issue_slot + 1) % BANK_SLOTS;
      banks[issue_bank].issued := true;
      l2[l2_count].chunk := fetch_chunk;
      l2[l2_count].word := fetch_word;
      l2[l2_count].slot := issue_slot;
      l2_count := l2_count + 1;
      if fetch_word = LastWord(fetch_chunk) then
        fetch_chunk := fetch_chunk + 1;
        fetch_word := 0;
      else
        fetch_word := fetch_word + 1;
      endif;
    endif;

    -- rdrsp_ready is a flop, so it falls while the input register waits on a full write buffer
    rdrsp_ready := !(input_full & banks[input.chunk % 2].buffered = WRITE_BUFFER);
  end;
endruleset;

rule "all words read, start again"
  fetch_chunk = CHUNKS & l2_count = 0 & !input_full
  & banks[0].next_chunk >= CHUNKS & banks[1].next_chunk >= CHUNKS
==>
begin
  for b: BankId do
    assert banks[b].buffered = 0 "word left in a write buffer";
    for s: BankSlot do
      assert banks[b].slots[s].state = FREE "slot left reserved or written";
    endfor;
  endfor;
  Reset();
end;
