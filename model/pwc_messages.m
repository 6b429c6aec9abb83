-- ============================================================================
-- pwc_messages.m  Message model of writes, probes, fills and writebacks
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and variants
-- ----------------------------------------------------------------------------

const
  BLOCKS     : 2;      -- block addresses, each in its own metadata line
  BEATS      : 2;      -- beats of a block
  ENTRIES    : 2;      -- tracker entries
  QUEUE      : 2;      -- write queue slots
  WRITES     : 3;      -- write beats in one run
  PROBES     : 1;      -- probes in one run
  COMMANDS   : 1;      -- flush commands in one run
  SPARE      : 1;      -- entries kept free or flushing by the capacity request

  -- Hold a block fill while an older copy of the block is held, rather than
  -- only while its writeback packet is on the port.
  FILL_WAITS_FOR_COPY : true;

  -- Let the slice read a hit block after one writeback packet of it, rather
  -- than only after a later probe of it misses.
  READ_AFTER_ONE_PACKET : false;

type
  Block     : 0..BLOCKS-1;
  Beat      : 0..BEATS-1;
  EntryId   : 0..ENTRIES-1;
  Slot      : 0..QUEUE-1;
  WriteId   : 0..WRITES;          -- 0 is the contents before the run
  Code      : 0..1;
  BlockData : array [Beat] of WriteId;

  EntryState : enum { E_FREE, E_COLLECT, E_FLUSH };

  Entry : record
    state   : EntryState;
    block   : Block;
    touched : array [Beat] of boolean;
    data    : BlockData;
    request : boolean;
    command : boolean;            -- holds a beat covered by the flush command
  end;

  QueueBeat : record
    block   : Block;
    beat    : Beat;
    id      : WriteId;
    probed  : boolean;
    command : boolean;
  end;

  Selected : record
    valid : boolean;
    entry : EntryId;
    early : boolean;              -- its fill is requested during another pass 1
  end;

  Pass1Phase : enum { P1_IDLE, P1_NEED_FILL, P1_FILL_OUT, P1_DONE };

  Pass1 : record
    phase : Pass1Phase;
    entry : EntryId;
  end;

  Back : record
    valid   : boolean;
    entry   : EntryId;
    code    : Code;
    handed  : boolean;            -- code update taken by the metadata cache
  end;

  PacketKind : enum { K_BLOCK, K_LINE };

  Packet : record
    valid : boolean;
    kind  : PacketKind;
    block : Block;                -- block, or line for K_LINE
    entry : EntryId;
    data  : BlockData;
    code  : Code;
  end;

  FillReq : record
    valid : boolean;
    kind  : PacketKind;
    block : Block;
  end;

  FillData : record
    valid : boolean;
    kind  : PacketKind;
    block : Block;
    data  : BlockData;
    code  : Code;
  end;

  Update : record
    valid : boolean;
    block : Block;
    code  : Code;
  end;

  MissPhase : enum { M_IDLE, M_VICTIM, M_FILL_WAIT, M_FILL_OUT };

  MetaLine : record
    valid : boolean;
    line  : Block;
    dirty : boolean;
    code  : Code;
  end;

  MetaMiss : record
    phase : MissPhase;
    line  : Block;
    code  : Code;
  end;

  Victim : record
    valid : boolean;
    line  : Block;
    code  : Code;
  end;

  ProbeResponse : record
    valid    : boolean;
    block    : Block;
    hit      : boolean;
    snapshot : BlockData;
  end;

  CommandPhase : enum { C_IDLE, C_OPEN, C_CLEAN, C_DONE };

var
  -- slice side
  memory      : array [Block] of BlockData;
  memory_code : array [Block] of Code;
  meta_memory : array [Block] of Code;
  golden      : array [Block] of BlockData;
  writes      : 0..WRITES;
  probes      : 0..PROBES;
  commands    : 0..COMMANDS;
  hit_wait    : array [Block] of record
                  valid    : boolean;
                  packets  : boolean;
                  snapshot : BlockData;
                end;
  command_snapshot : array [Block] of BlockData;

  -- links
  fill_req  : FillReq;
  fill      : FillData;
  port      : Packet;
  response  : ProbeResponse;

  -- coalescer
  queue     : array [Slot] of QueueBeat;
  queued    : 0..QUEUE;
  entry     : array [EntryId] of Entry;
  older     : array [EntryId] of array [EntryId] of boolean;
  selected  : Selected;
  pass1     : Pass1;
  back      : Back;
  update    : Update;
  meta      : MetaLine;
  miss      : MetaMiss;
  victim    : Victim;
  command   : CommandPhase;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function code_of(d : BlockData) : Code;
begin
  return (d[0] + d[BEATS-1]) % 2;
end;

function fill_outstanding() : boolean;
begin
  return fill_req.valid | fill.valid | pass1.phase = P1_FILL_OUT | miss.phase = M_FILL_OUT
       | (selected.valid & selected.early);
end;

function covered(e : EntryId) : boolean;
begin
  for k : Beat do
    if !entry[e].touched[k] then return false; endif;
  endfor;
  return true;
end;

-- a line fill that the metadata cache may request now
function line_fill_waits() : boolean;
begin
  return miss.phase = M_FILL_WAIT
       & !(port.valid & port.kind = K_LINE & port.block = miss.line)
       & !(victim.valid & victim.line = miss.line);
end;

function held(b : Block) : boolean;
begin
  for i : Slot do
    if i < queued & queue[i].block = b then return true; endif;
  endfor;
  for e : EntryId do
    if entry[e].state != E_FREE & entry[e].block = b then return true; endif;
  endfor;
  return false;
end;

function older_copy(e : EntryId) : boolean;
begin
  for f : EntryId do
    if f != e & entry[f].state != E_FREE & entry[f].block = entry[e].block & older[f][e] then
      return true;
    endif;
  endfor;
  return false;
end;

function command_left() : boolean;
begin
  for i : Slot do
    if i < queued & queue[i].command then return true; endif;
  endfor;
  for e : EntryId do
    if entry[e].state != E_FREE & entry[e].command then return true; endif;
  endfor;
  return false;
end;

function quiet() : boolean;
begin
  for e : EntryId do
    if entry[e].state != E_FREE then return false; endif;
  endfor;
  for b : Block do
    if hit_wait[b].valid then return false; endif;
  endfor;
  return queued = 0 & !selected.valid & pass1.phase = P1_IDLE & !back.valid & !update.valid
       & miss.phase = M_IDLE & !victim.valid & !port.valid & !fill_req.valid
       & !fill.valid & !response.valid & (command = C_IDLE | command = C_DONE);
end;

procedure free_entry(e : EntryId);
begin
  undefine entry[e];
  entry[e].state := E_FREE;
  for f : EntryId do
    undefine older[e][f];
    undefine older[f][e];
  endfor;
end;

procedure pop_queue();
begin
  for i : Slot do
    if i + 1 < queued then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  queued := queued - 1;
  undefine queue[queued];
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate
begin
  for b : Block do
    for k : Beat do
      memory[b][k] := 0;
      golden[b][k] := 0;
    endfor;
    memory_code[b] := 0;
    meta_memory[b] := 0;
    undefine hit_wait[b];
    hit_wait[b].valid := false;
  endfor;
  undefine command_snapshot;
  writes := 0;
  probes := 0;
  commands := 0;

  undefine fill_req;
  fill_req.valid := false;
  undefine fill;
  fill.valid := false;
  undefine port;
  port.valid := false;
  undefine response;
  response.valid := false;

  undefine queue;
  queued := 0;
  for e : EntryId do
    undefine entry[e];
    entry[e].state := E_FREE;
  endfor;
  undefine older;
  undefine selected;
  selected.valid := false;
  undefine pass1;
  pass1.phase := P1_IDLE;
  undefine back;
  back.valid := false;
  undefine update;
  update.valid := false;
  undefine meta;
  meta.valid := false;
  undefine miss;
  miss.phase := M_IDLE;
  undefine victim;
  victim.valid := false;
  command := C_IDLE;
end;

-- ----------------------------------------------------------------------------
-- ROP port
-- ----------------------------------------------------------------------------

ruleset b : Block; k : Beat do
  rule "write"
    writes < WRITES & queued < QUEUE
  ==>
  begin
    writes := writes + 1;
    queue[queued].block := b;
    queue[queued].beat := k;
    queue[queued].id := writes;
    queue[queued].probed := false;
    queue[queued].command := false;
    queued := queued + 1;
    golden[b][k] := writes;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Write lookup
-- ----------------------------------------------------------------------------

function oldest_collecting() : 0..ENTRIES;
var
  oldest : 0..ENTRIES;
begin
  oldest := ENTRIES;
  for e : EntryId do
    if entry[e].state = E_COLLECT then
      if oldest = ENTRIES then
        oldest := e;
      elsif older[e][oldest] then
        oldest := e;
      endif;
    endif;
  endfor;
  return oldest;
end;

function lookup_target() : 0..ENTRIES;
var
  target : 0..ENTRIES;
begin
  target := ENTRIES;
  for e : EntryId do
    if entry[e].state = E_COLLECT & entry[e].block = queue[0].block then
      target := e;
    endif;
  endfor;
  if target = ENTRIES then
    for e : EntryId do
      if target = ENTRIES & entry[e].state = E_FREE then
        target := e;
      endif;
    endfor;
  endif;
  return target;
end;

rule "lookup"
  queued > 0 & lookup_target() != ENTRIES
==>
var
  target : EntryId;
begin
  target := lookup_target();
  if entry[target].state = E_FREE then
    entry[target].state := E_COLLECT;
    entry[target].block := queue[0].block;
    entry[target].request := false;
    entry[target].command := false;
    for k : Beat do
      entry[target].touched[k] := false;
      entry[target].data[k] := 0;
    endfor;
    for f : EntryId do
      if f != target & entry[f].state != E_FREE then
        older[f][target] := true;
        older[target][f] := false;
      endif;
    endfor;
  endif;

  entry[target].touched[queue[0].beat] := true;
  entry[target].data[queue[0].beat] := queue[0].id;
  if queue[0].probed then entry[target].request := true; endif;
  if queue[0].command then
    entry[target].request := true;
    entry[target].command := true;
  endif;
  pop_queue();
end;

-- A beat of a new block with every entry taken requests the oldest
-- collecting entry and waits.
rule "tracker full"
  queued > 0 & lookup_target() = ENTRIES & oldest_collecting() != ENTRIES
  & !entry[oldest_collecting()].request
==>
begin
  entry[oldest_collecting()].request := true;
end;

-- ----------------------------------------------------------------------------
-- Flush reasons other than probe, command and full tracker
-- ----------------------------------------------------------------------------

function collecting_count() : 0..ENTRIES;
var
  count : 0..ENTRIES;
begin
  count := 0;
  for e : EntryId do
    if entry[e].state = E_COLLECT then count := count + 1; endif;
  endfor;
  return count;
end;

rule "capacity"
  collecting_count() > ENTRIES - SPARE & !entry[oldest_collecting()].request
==>
begin
  entry[oldest_collecting()].request := true;
end;

ruleset e : EntryId do
  rule "age or full cover"
    entry[e].state = E_COLLECT & !entry[e].request
  ==>
  begin
    entry[e].request := true;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Probes
-- ----------------------------------------------------------------------------

ruleset b : Block do
  rule "probe"
    probes < PROBES & !response.valid
  ==>
  begin
    probes := probes + 1;
    response.valid := true;
    response.block := b;
    response.hit := held(b);
    response.snapshot := golden[b];
    for e : EntryId do
      if entry[e].state = E_COLLECT & entry[e].block = b then
        entry[e].request := true;
      endif;
    endfor;
    for i : Slot do
      if i < queued & queue[i].block = b then
        queue[i].probed := true;
      endif;
    endfor;
  end;
endruleset;

rule "probe response"
  response.valid
==>
begin
  if !response.hit then
    for k : Beat do
      assert memory[response.block][k] >= response.snapshot[k] "probe miss with an accepted write not in memory";
    endfor;
  elsif READ_AFTER_ONE_PACKET then
    hit_wait[response.block].valid := true;
    hit_wait[response.block].packets := false;
    hit_wait[response.block].snapshot := response.snapshot;
  endif;
  undefine response;
  response.valid := false;
end;

ruleset b : Block do
  rule "slice reads hit block"
    hit_wait[b].valid & hit_wait[b].packets
  ==>
  begin
    for k : Beat do
      assert memory[b][k] >= hit_wait[b].snapshot[k] "read after a hit misses an accepted write";
    endfor;
    undefine hit_wait[b];
    hit_wait[b].valid := false;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Flush command
-- ----------------------------------------------------------------------------

rule "flush command"
  commands < COMMANDS & (command = C_IDLE | command = C_DONE)
==>
begin
  commands := commands + 1;
  command := C_OPEN;
  command_snapshot := golden;
  for e : EntryId do
    if entry[e].state != E_FREE then
      entry[e].command := true;
      if entry[e].state = E_COLLECT then entry[e].request := true; endif;
    endif;
  endfor;
  for i : Slot do
    if i < queued then queue[i].command := true; endif;
  endfor;
end;

rule "command blocks written"
  command = C_OPEN & !command_left() & !update.valid & miss.phase = M_IDLE
  & !(back.valid & entry[back.entry].command)
==>
begin
  command := C_CLEAN;
end;

-- Code updates that come during the clean wait until it ends.
rule "clean dirty line"
  command = C_CLEAN & meta.valid & meta.dirty & !victim.valid & miss.phase = M_IDLE
==>
begin
  victim.valid := true;
  victim.line := meta.line;
  victim.code := meta.code;
  meta.dirty := false;
end;

rule "command done"
  command = C_CLEAN & !(meta.valid & meta.dirty) & !victim.valid
  & !(port.valid & port.kind = K_LINE)
==>
begin
  for b : Block do
    for k : Beat do
      assert memory[b][k] >= command_snapshot[b][k] "flush command ends with an accepted write not in memory";
    endfor;
    assert held(b) | (update.valid & update.block = b) | meta_memory[b] = memory_code[b]
      "flush command ends with a stale code in memory";
  endfor;
  command := C_DONE;
  undefine command_snapshot;
end;

-- ----------------------------------------------------------------------------
-- Flush engine
-- ----------------------------------------------------------------------------

ruleset e : EntryId do
  rule "select"
    !selected.valid & entry[e].state = E_COLLECT & entry[e].request
  ==>
  begin
    entry[e].state := E_FLUSH;
    selected.valid := true;
    selected.entry := e;
    selected.early := false;
  end;
endruleset;

rule "pass 1 start"
  selected.valid & pass1.phase = P1_IDLE
==>
begin
  pass1.entry := selected.entry;
  if covered(selected.entry) then
    pass1.phase := P1_DONE;
  elsif selected.early then
    pass1.phase := P1_FILL_OUT;
  else
    pass1.phase := P1_NEED_FILL;
  endif;
  undefine selected;
  selected.valid := false;
end;

-- The block in pass 1 has its whole fill, no other block waits for pass 2
-- and no line fill waits.
rule "early block fill request"
  selected.valid & !selected.early & !covered(selected.entry)
  & pass1.phase = P1_DONE & !(back.valid & !back.handed) & !line_fill_waits()
  & !fill_outstanding()
  & !(port.valid & port.kind = K_BLOCK & port.block = entry[selected.entry].block)
  & !(FILL_WAITS_FOR_COPY & older_copy(selected.entry))
==>
begin
  fill_req.valid := true;
  fill_req.kind := K_BLOCK;
  fill_req.block := entry[selected.entry].block;
  selected.early := true;
end;

rule "block fill request"
  pass1.phase = P1_NEED_FILL & !fill_outstanding()
  & !(port.valid & port.kind = K_BLOCK & port.block = entry[pass1.entry].block)
  & !(FILL_WAITS_FOR_COPY & older_copy(pass1.entry))
==>
begin
  fill_req.valid := true;
  fill_req.kind := K_BLOCK;
  fill_req.block := entry[pass1.entry].block;
  pass1.phase := P1_FILL_OUT;
end;

rule "pass 1 to code choice"
  pass1.phase = P1_DONE & !back.valid
==>
begin
  back.valid := true;
  back.entry := pass1.entry;
  back.code := code_of(entry[pass1.entry].data);
  back.handed := false;
  undefine pass1;
  pass1.phase := P1_IDLE;
end;

rule "code update handed over"
  back.valid & !back.handed & !update.valid
==>
begin
  update.valid := true;
  update.block := entry[back.entry].block;
  update.code := back.code;
  back.handed := true;
end;

rule "pass 2 block packet"
  back.valid & back.handed & !port.valid
==>
begin
  port.valid := true;
  port.kind := K_BLOCK;
  port.block := entry[back.entry].block;
  port.entry := back.entry;
  port.data := entry[back.entry].data;
  port.code := back.code;
  undefine back;
  back.valid := false;
end;

-- ----------------------------------------------------------------------------
-- Metadata cache, one way for both lines
-- ----------------------------------------------------------------------------

rule "code update"
  update.valid & miss.phase = M_IDLE & command != C_CLEAN
==>
begin
  if meta.valid & meta.line = update.block then
    meta.code := update.code;
    meta.dirty := true;
  else
    miss.line := update.block;
    miss.code := update.code;
    if meta.valid & meta.dirty then
      assert !victim.valid "second victim while one waits";
      victim.valid := true;
      victim.line := meta.line;
      victim.code := meta.code;
      miss.phase := M_VICTIM;
    else
      miss.phase := M_FILL_WAIT;
    endif;
    undefine meta;
    meta.valid := false;
  endif;
  undefine update;
  update.valid := false;
end;

rule "line fill request"
  line_fill_waits() & !fill_outstanding()
==>
begin
  fill_req.valid := true;
  fill_req.kind := K_LINE;
  fill_req.block := miss.line;
  miss.phase := M_FILL_OUT;
end;

rule "victim packet"
  victim.valid & !port.valid
==>
begin
  port.valid := true;
  port.kind := K_LINE;
  port.block := victim.line;
  port.code := victim.code;
  undefine victim;
  victim.valid := false;
end;

-- ----------------------------------------------------------------------------
-- Slice: fill and writeback ports
-- ----------------------------------------------------------------------------

rule "slice takes fill request"
  fill_req.valid & !fill.valid
==>
begin
  fill.valid := true;
  fill.kind := fill_req.kind;
  fill.block := fill_req.block;
  if fill_req.kind = K_BLOCK then
    fill.data := memory[fill_req.block];
  else
    fill.code := meta_memory[fill_req.block];
  endif;
  undefine fill_req;
  fill_req.valid := false;
end;

-- An early block fill waits at the port until its block is in pass 1.
rule "fill data"
  fill.valid & !(fill.kind = K_BLOCK & selected.valid & selected.early)
==>
begin
  if fill.kind = K_BLOCK then
    assert pass1.phase = P1_FILL_OUT & entry[pass1.entry].block = fill.block "unexpected block fill";
    for k : Beat do
      if !entry[pass1.entry].touched[k] then
        entry[pass1.entry].data[k] := fill.data[k];
      endif;
    endfor;
    pass1.phase := P1_DONE;
  else
    assert miss.phase = M_FILL_OUT & miss.line = fill.block "unexpected line fill";
    meta.valid := true;
    meta.line := miss.line;
    meta.code := miss.code;
    meta.dirty := true;
    undefine miss;
    miss.phase := M_IDLE;
  endif;
  undefine fill;
  fill.valid := false;
end;

rule "slice takes last writeback beat"
  port.valid
==>
begin
  if port.kind = K_BLOCK then
    assert entry[port.entry].state = E_FLUSH & entry[port.entry].block = port.block "unexpected block packet";
    assert !older_copy(port.entry) "copies of one block leave out of order";
    memory[port.block] := port.data;
    memory_code[port.block] := port.code;
    if hit_wait[port.block].valid then
      hit_wait[port.block].packets := true;
    endif;
    free_entry(port.entry);
  else
    meta_memory[port.block] := port.code;
    if miss.phase = M_VICTIM then
      miss.phase := M_FILL_WAIT;
    endif;
  endif;
  undefine port;
  port.valid := false;
end;

rule "idle"
  quiet() & writes = WRITES & probes = PROBES & commands = COMMANDS
==>
begin
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "one collecting copy of a block"
  forall e : EntryId do
    forall f : EntryId do
      (e != f & entry[e].state = E_COLLECT & entry[f].state = E_COLLECT)
      -> entry[e].block != entry[f].block
    end
  end;

-- The newest write of every byte is in memory or held in the coalescer.
invariant "no write lost"
  forall b : Block do
    forall k : Beat do
      memory[b][k] = golden[b][k]
      | (exists i : Slot do i < queued & queue[i].block = b & queue[i].beat = k & queue[i].id = golden[b][k] end)
      | (exists e : EntryId do entry[e].state != E_FREE & entry[e].block = b
                               & entry[e].touched[k] & entry[e].data[k] = golden[b][k] end)
    end
  end;

invariant "memory and metadata end equal to the writes"
  quiet() ->
  forall b : Block do
    (forall k : Beat do memory[b][k] = golden[b][k] end)
    & ((meta.valid & meta.line = b) -> meta.code = memory_code[b])
    & (!(meta.valid & meta.line = b) -> meta_memory[b] = memory_code[b])
  end;

liveness "coalescer drains"
  quiet();
