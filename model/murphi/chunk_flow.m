const
  INSTANCES: 2;
  INSTANCE_WORDS: 3;       -- words of each instance
  CHUNK_WORDS: 2;          -- words of a whole chunk
  CHUNKS: INSTANCES * ((INSTANCE_WORDS + CHUNK_WORDS - 1) / CHUNK_WORDS);
  CHUNK_ENTRIES: 2;        -- chunk entries per pipe
  BANK_SLOTS: 2;           -- read-return slots per bank
  WRITE_BUFFER: 2;         -- write buffer words per bank
  L2_DEPTH: 3;             -- requests outstanding in L2
  INDEX_QUEUE: 2;          -- expander items ahead of each pipe
  BATCH_TRIANGLES: 2;      -- triangles that fill a batch
  SLOT_MAP: 2;             -- closed batches waiting for launch, per pipe
  RECORD_BUFFER: 3;        -- entries per pipe, one whole chunk
  SETUP_SLOTS: 1;
  MERGE_MIN_CREDITS: 1;    -- credits the merge needs before it offers a beat
  CLOSE_AT_CHUNK_END: true;
  STEER_GRID: false;       -- steering ignores the entry's word count
  DEAL_RESTART: false;     -- index fetch starts every instance on pipe 0

type
  PipeId: 0..1;
  ChunkId: 0..CHUNKS - 1;
  ChunkCount: 0..CHUNKS + 1;
  WordId: 0..CHUNK_WORDS - 1;
  WordCount: 0..CHUNK_WORDS;
  TriangleId: 0..2;
  TriangleCount: 0..3;
  BatchId: 0..2 * CHUNKS - 1;
  BatchCount: 0..2 * CHUNKS;
  BankSlot: 0..BANK_SLOTS - 1;
  EntryId: 0..CHUNK_ENTRIES - 1;

  Entry: record
    chunk: ChunkId;
    words: WordCount;
  end;
  CreditCount: 0..SETUP_SLOTS;

  Request: record
    chunk: ChunkId;
    word: WordId;
  end;

  Buffered: record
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
    write: BankSlot;       -- the steering's next slot
    read: BankSlot;
    buffer: array [0..WRITE_BUFFER - 1] of Buffered;
    buffered: 0..WRITE_BUFFER;
    entries: array [EntryId] of Entry;
    entry_count: 0..CHUNK_ENTRIES;
    steered: 0..CHUNK_ENTRIES;  -- entries from the head whose responses have started
  end;

  Expander: record
    next_word: WordId;
    chunk: ChunkId;        -- chunk of the items being emitted
    triangle: TriangleId;
    pending: TriangleCount;
    marker: boolean;
    last: boolean;
  end;

  ItemKind: enum { TRIANGLE, MARKER };

  Item: record
    kind: ItemKind;
    chunk: ChunkId;
    triangle: TriangleId;
    end_of_chunk: boolean;
    batch: BatchId;
  end;

  Pipe: record
    queue: array [0..INDEX_QUEUE - 1] of Item;
    queued: 0..INDEX_QUEUE;
    open: TriangleCount;
    closing: boolean;
    closed: BatchCount;
    slot_map: array [0..SLOT_MAP - 1] of BatchId;
    waiting: 0..SLOT_MAP;
    launched: BatchCount;
    records: array [0..RECORD_BUFFER - 1] of Item;
    recorded: 0..RECORD_BUFFER;
  end;

  SetupEntry: record
    pipe: PipeId;
    batch: BatchId;
  end;

var
  empty_chunk: ChunkId;
  fetch_chunk: ChunkCount;
  fetch_word: WordId;
  deal_pipe: PipeId;
  steer_pipe: PipeId;
  steer_left: WordCount;   -- responses still due for the chunk being steered
  merge_pipe: PipeId;
  l2: array [0..L2_DEPTH - 1] of Request;
  l2_count: 0..L2_DEPTH;
  banks: array [PipeId] of Bank;
  expanders: array [PipeId] of Expander;
  pipes: array [PipeId] of Pipe;
  merge_chunk: ChunkCount;
  merge_triangle: TriangleCount;
  credits: CreditCount;
  credits_returning: CreditCount;
  setup: array [0..SETUP_SLOTS] of SetupEntry;
  setup_count: 0..SETUP_SLOTS;

-- CHUNK SHAPES

-- Every chunk is whole except at the end of an instance. An odd count leaves the rest to the
-- last chunk, and an even count shares whole chunk and rest between the last two.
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

function InstanceLast(chunk: ChunkId): boolean;
begin
  return chunk % (CHUNKS / INSTANCES) = CHUNKS / INSTANCES - 1;
end;

-- Word w of a chunk holds w + 1 triangle ends, so a two-word chunk needs a cut.
function Triangles(chunk: ChunkId; word: WordId): TriangleCount;
begin
  if chunk = empty_chunk then return 0; endif;
  return word + 1;
end;

function ChunkTriangles(chunk: ChunkId): TriangleCount;
begin
  if chunk = empty_chunk then return 0; endif;
  if LastWord(chunk) = 0 then return 1; endif;
  return 3;
end;

-- QUEUES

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

procedure PopBuffer(p: PipeId);
begin
  for i: 0..WRITE_BUFFER - 1 do
    if i + 1 < banks[p].buffered then
      banks[p].buffer[i] := banks[p].buffer[i + 1];
    else
      undefine banks[p].buffer[i];
    endif;
  endfor;
  banks[p].buffered := banks[p].buffered - 1;
end;

procedure PopEntry(p: PipeId);
begin
  for i: EntryId do
    if i + 1 < banks[p].entry_count then
      banks[p].entries[i] := banks[p].entries[i + 1];
    else
      undefine banks[p].entries[i];
    endif;
  endfor;
  banks[p].entry_count := banks[p].entry_count - 1;
  banks[p].steered := banks[p].steered - 1;
end;

procedure PopQueue(p: PipeId);
begin
  for i: 0..INDEX_QUEUE - 1 do
    if i + 1 < pipes[p].queued then
      pipes[p].queue[i] := pipes[p].queue[i + 1];
    else
      undefine pipes[p].queue[i];
    endif;
  endfor;
  pipes[p].queued := pipes[p].queued - 1;
end;

procedure PopSlotMap(p: PipeId);
begin
  for i: 0..SLOT_MAP - 1 do
    if i + 1 < pipes[p].waiting then
      pipes[p].slot_map[i] := pipes[p].slot_map[i + 1];
    else
      undefine pipes[p].slot_map[i];
    endif;
  endfor;
  pipes[p].waiting := pipes[p].waiting - 1;
end;

procedure PopRecord(p: PipeId);
begin
  for i: 0..RECORD_BUFFER - 1 do
    if i + 1 < pipes[p].recorded then
      pipes[p].records[i] := pipes[p].records[i + 1];
    else
      undefine pipes[p].records[i];
    endif;
  endfor;
  pipes[p].recorded := pipes[p].recorded - 1;
end;

procedure PopSetup();
begin
  for i: 0..SETUP_SLOTS do
    if i + 1 < setup_count then
      setup[i] := setup[i + 1];
    else
      undefine setup[i];
    endif;
  endfor;
  setup_count := setup_count - 1;
end;

-- RESET

procedure Reset(empty: ChunkId);
begin
  undefine l2;
  undefine banks;
  undefine expanders;
  undefine pipes;
  undefine setup;
  empty_chunk := empty;
  fetch_chunk := 0;
  fetch_word := 0;
  deal_pipe := 0;
  steer_pipe := 0;
  steer_left := 0;
  merge_pipe := 0;
  l2_count := 0;
  for p: PipeId do
    for s: BankSlot do banks[p].slots[s].state := FREE; endfor;
    banks[p].reserve := 0;
    banks[p].write := 0;
    banks[p].read := 0;
    banks[p].buffered := 0;
    banks[p].entry_count := 0;
    banks[p].steered := 0;
    expanders[p].next_word := 0;
    expanders[p].pending := 0;
    expanders[p].marker := false;
    pipes[p].queued := 0;
    pipes[p].open := 0;
    pipes[p].closing := false;
    pipes[p].closed := 0;
    pipes[p].waiting := 0;
    pipes[p].launched := 0;
    pipes[p].recorded := 0;
  endfor;
  merge_chunk := 0;
  merge_triangle := 0;
  credits := SETUP_SLOTS;
  credits_returning := 0;
  setup_count := 0;
end;

ruleset empty: ChunkId do
  startstate "reset" begin Reset(empty); end;
end;

-- INDEX FETCH

rule "fetch issues a request"
  fetch_chunk < CHUNKS
  & l2_count < L2_DEPTH
  & banks[deal_pipe].slots[banks[deal_pipe].reserve].state = FREE
  & (fetch_word > 0 | banks[deal_pipe].entry_count < CHUNK_ENTRIES)
==>
var bank: PipeId;
begin
  bank := deal_pipe;
  if fetch_word = 0 then
    banks[bank].entries[banks[bank].entry_count].chunk := fetch_chunk;
    banks[bank].entries[banks[bank].entry_count].words := ChunkWords(fetch_chunk);
    banks[bank].entry_count := banks[bank].entry_count + 1;
  endif;
  banks[bank].slots[banks[bank].reserve].state := RESERVED;
  banks[bank].slots[banks[bank].reserve].chunk := fetch_chunk;
  banks[bank].slots[banks[bank].reserve].word := fetch_word;
  l2[l2_count].chunk := fetch_chunk;
  l2[l2_count].word := fetch_word;
  l2_count := l2_count + 1;
  banks[bank].reserve := (banks[bank].reserve + 1) % BANK_SLOTS;
  if fetch_word = LastWord(fetch_chunk) then
    if DEAL_RESTART & InstanceLast(fetch_chunk) then
      deal_pipe := 0;
    else
      deal_pipe := 1 - deal_pipe;
    endif;
    fetch_chunk := fetch_chunk + 1;
    fetch_word := 0;
  else
    fetch_word := fetch_word + 1;
  endif;
end;

-- L2 answers in request order. The steering sends its oldest response to the bank of its own
-- pipe bit and to that bank's next slot, and holds it while the bank's write buffer is full.
rule "L2 returns the oldest response"
  l2_count > 0 & banks[steer_pipe].buffered < WRITE_BUFFER
==>
var bank: PipeId;
    words: WordCount;
begin
  bank := steer_pipe;
  if steer_left = 0 then
    if banks[bank].steered = banks[bank].entry_count then
      error "response for a pipe with no chunk entry";
    endif;
    words := banks[bank].entries[banks[bank].steered].words;
    if STEER_GRID & !InstanceLast(banks[bank].entries[banks[bank].steered].chunk) then
      words := CHUNK_WORDS;
    endif;
    banks[bank].steered := banks[bank].steered + 1;
  else
    words := steer_left;
  endif;
  banks[bank].buffer[banks[bank].buffered].chunk := l2[0].chunk;
  banks[bank].buffer[banks[bank].buffered].word := l2[0].word;
  banks[bank].buffer[banks[bank].buffered].slot := banks[bank].write;
  banks[bank].buffered := banks[bank].buffered + 1;
  banks[bank].write := (banks[bank].write + 1) % BANK_SLOTS;
  steer_left := words - 1;
  if steer_left = 0 then
    steer_pipe := 1 - steer_pipe;
  endif;
  PopL2();
end;

-- READ-RETURN BANKS

ruleset p: PipeId do
  rule "write buffer writes its bank"
    banks[p].buffered > 0
  ==>
  var slot: BankSlot;
  begin
    slot := banks[p].buffer[0].slot;
    if banks[p].slots[slot].state != RESERVED then
      error "response written to a slot that holds no reservation";
    endif;
    assert banks[p].slots[slot].chunk = banks[p].buffer[0].chunk
         & banks[p].slots[slot].word = banks[p].buffer[0].word "response written to another request's slot";
    banks[p].slots[slot].state := WRITTEN;
    PopBuffer(p);
  end;

  rule "expander reads its bank"
    expanders[p].pending = 0 & !expanders[p].marker
    & banks[p].entry_count > 0
    & banks[p].slots[banks[p].read].state = WRITTEN
  ==>
  var slot: BankSlot;
      chunk: ChunkId;
      word: WordId;
  begin
    slot := banks[p].read;
    chunk := banks[p].entries[0].chunk;
    word := expanders[p].next_word;
    assert banks[p].slots[slot].chunk = chunk & banks[p].slots[slot].word = word "expander read the wrong word";
    banks[p].slots[slot].state := FREE;
    undefine banks[p].slots[slot].chunk;
    undefine banks[p].slots[slot].word;
    banks[p].read := (slot + 1) % BANK_SLOTS;

    expanders[p].chunk := chunk;
    expanders[p].triangle := word * (word + 1) / 2;
    expanders[p].pending := Triangles(chunk, word);
    expanders[p].last := word + 1 = banks[p].entries[0].words;
    expanders[p].marker := expanders[p].last & Triangles(chunk, word) = 0;
    if expanders[p].last then
      PopEntry(p);
      expanders[p].next_word := 0;
    else
      expanders[p].next_word := word + 1;
    endif;
  end;

  rule "expander emits an item"
    (expanders[p].pending > 0 | expanders[p].marker) & pipes[p].queued < INDEX_QUEUE
  ==>
  var item: Item;
  begin
    undefine item;
    item.chunk := expanders[p].chunk;
    if expanders[p].pending > 0 then
      item.kind := TRIANGLE;
      item.triangle := expanders[p].triangle;
      item.end_of_chunk := expanders[p].last & expanders[p].pending = 1;
      expanders[p].pending := expanders[p].pending - 1;
      if expanders[p].pending = 0 then
        undefine expanders[p].triangle;
      else
        expanders[p].triangle := expanders[p].triangle + 1;
      endif;
    else
      item.kind := MARKER;
      item.end_of_chunk := true;
      expanders[p].marker := false;
    endif;
    if expanders[p].pending = 0 & !expanders[p].marker then
      undefine expanders[p].chunk;
      undefine expanders[p].triangle;
      undefine expanders[p].last;
    endif;
    pipes[p].queue[pipes[p].queued] := item;
    pipes[p].queued := pipes[p].queued + 1;
  end;

-- REUSE PIPE

  rule "pipe closes its batch"
    pipes[p].closing & pipes[p].waiting < SLOT_MAP
  ==>
  begin
    pipes[p].slot_map[pipes[p].waiting] := pipes[p].closed;
    pipes[p].waiting := pipes[p].waiting + 1;
    pipes[p].closed := pipes[p].closed + 1;
    pipes[p].open := 0;
    pipes[p].closing := false;
  end;

  rule "pipe takes an item"
    !pipes[p].closing & pipes[p].queued > 0 & pipes[p].recorded < RECORD_BUFFER
  ==>
  var item: Item;
  begin
    item := pipes[p].queue[0];
    if item.kind = TRIANGLE & pipes[p].open = BATCH_TRIANGLES then
      pipes[p].closing := true;
    else
      if item.kind = TRIANGLE then
        item.batch := pipes[p].closed;
        pipes[p].open := pipes[p].open + 1;
      endif;
      pipes[p].records[pipes[p].recorded] := item;
      pipes[p].recorded := pipes[p].recorded + 1;
      if item.end_of_chunk & pipes[p].open > 0 & (CLOSE_AT_CHUNK_END | item.chunk = CHUNKS - 1) then
        pipes[p].closing := true;
      endif;
      PopQueue(p);
    endif;
  end;

-- WAVE LAUNCH

  rule "launcher sends a wave"
    pipes[p].waiting > 0
  ==>
  begin
    assert pipes[p].slot_map[0] = pipes[p].launched "batch launched out of order or twice";
    pipes[p].launched := pipes[p].launched + 1;
    PopSlotMap(p);
  end;
endruleset;

-- ORDER MERGE

rule "merge sends a beat"
  merge_chunk < CHUNKS
  & credits >= MERGE_MIN_CREDITS
  & credits > 0
  & pipes[merge_pipe].recorded > 0
  & pipes[merge_pipe].records[0].kind = TRIANGLE
==>
var p: PipeId;
    item: Item;
    stop: boolean;
begin
  p := merge_pipe;
  stop := false;
  for beat_record: 0..2 do
    if !stop & credits > 0 & pipes[p].recorded > 0 & pipes[p].records[0].kind = TRIANGLE then
      item := pipes[p].records[0];
      if item.chunk != merge_chunk then
        error "record of another chunk at the head of the merge";
      endif;
      assert item.triangle = merge_triangle "record lost, repeated or out of order";
      PopRecord(p);
      setup[setup_count].pipe := p;
      setup[setup_count].batch := item.batch;
      setup_count := setup_count + 1;
      credits := credits - 1;
      merge_triangle := merge_triangle + 1;
      if item.end_of_chunk then
        assert merge_triangle = ChunkTriangles(merge_chunk) "chunk ended with records missing";
        merge_chunk := merge_chunk + 1;
        merge_triangle := 0;
        merge_pipe := 1 - merge_pipe;
        stop := true;
      endif;
    endif;
  endfor;
end;

rule "merge passes an empty chunk"
  merge_chunk < CHUNKS
  & pipes[merge_pipe].recorded > 0
  & pipes[merge_pipe].records[0].kind = MARKER
==>
begin
  if pipes[merge_pipe].records[0].chunk != merge_chunk then
    error "marker of another chunk at the head of the merge";
  endif;
  assert merge_triangle = ChunkTriangles(merge_chunk) "chunk ended with records missing";
  PopRecord(merge_pipe);
  merge_chunk := merge_chunk + 1;
  merge_triangle := 0;
  merge_pipe := 1 - merge_pipe;
end;

-- SETUP

-- Setup retires records in order, each once the wave with its vertices has launched.
rule "setup retires a record"
  setup_count > 0 & setup[0].batch < pipes[setup[0].pipe].launched
==>
begin
  PopSetup();
  credits_returning := credits_returning + 1;
end;

rule "setup returns credits"
  credits_returning > 0
==>
var returned: CreditCount;
begin
  returned := credits_returning;
  if returned > 3 then returned := 3; endif;
  credits := credits + returned;
  credits_returning := credits_returning - returned;
end;

-- COMPLETION

function Finished(): boolean;
begin
  return merge_chunk = CHUNKS & setup_count = 0 & credits_returning = 0
       & forall p: PipeId do pipes[p].waiting = 0 & !pipes[p].closing endforall;
end;

rule "all chunks done, start again"
  Finished()
==>
begin
  assert credits = SETUP_SLOTS "setup credits lost";
  assert l2_count = 0 "response left in L2";
  for p: PipeId do
    assert pipes[p].launched = pipes[p].closed "batch never launched";
    assert pipes[p].open = 0 "batch left open";
    assert pipes[p].recorded = 0 & pipes[p].queued = 0 "item left in a pipe";
    assert banks[p].buffered = 0 "word left in a write buffer";
    assert banks[p].entry_count = 0 "chunk never read";
  endfor;
  Reset(empty_chunk);
end;

invariant "setup holds no more than its slots"
  setup_count + credits + credits_returning = SETUP_SLOTS;
