-- ============================================================================
-- pwc_pipeline.m  Cycle model of write lookup, probe and flush engine
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and variants
-- ----------------------------------------------------------------------------

const
  BLOCKS  : 2;
  BEATS   : 2;      -- beat k lies in bank k
  ENTRIES : 2;
  QUEUE   : 2;
  SLOTS   : QUEUE + 2;   -- wr_ready budget, a slot is held until I2 writes its beat
  WRITES  : 3;
  PROBES  : 1;
  TURN    : 2;      -- refusals before the intake yields a bank to a flush
  SPARE   : 1;      -- entries kept free or flushing by the capacity request

  -- A P1 match of the beat in I2 becomes, at P2, a flush request of the
  -- entry that the beat hit or allocated at the edge ending I2.
  I2_MATCH_FOLLOWS : true;

  -- A beat accepted at the probe's own edge counts for the hit.
  SAME_EDGE_COUNTS : false;

  -- An accepted beat waits one edge in the port register, which the probe
  -- does not compare, before it enters the queue.
  PORT_REGISTER : true;

  -- The next block's fill is requested during the current pass 1 only once
  -- no write to the next block is left in I2 or I3.
  EARLY_FILL_AFTER_DRAIN : true;

type
  Block   : 0..BLOCKS-1;
  Beat    : 0..BEATS-1;
  EntryId : 0..ENTRIES-1;
  Slot    : 0..QUEUE-1;
  WriteId : 0..WRITES;
  NoEntry : 0..ENTRIES;   -- ENTRIES means none

  Flow : record
    valid   : boolean;
    block   : Block;
    beat    : Beat;
    id      : WriteId;
    matched : boolean;    -- P1 match waiting for P2
    probed  : boolean;    -- marked by P2
    full    : boolean;    -- every byte enable set
    hit     : NoEntry;    -- I1 result, I2 and I3 target
    rmw     : boolean;    -- I3 writes at its end
  end;

  EntryState : enum { E_FREE, E_COLLECT, E_FLUSH };

  Entry : record
    state   : EntryState;
    block   : Block;
    touched : array [Beat] of boolean;
    full    : array [Beat] of boolean;
    data    : array [Beat] of WriteId;
    read    : array [Beat] of boolean;   -- read by pass 1
    request : boolean;
  end;

  Pass1Phase : enum { S_IDLE, S_RUN, S_WRITE, S_END };

  Engine1 : record
    phase     : Pass1Phase;
    entry     : EntryId;
    beat      : Beat;               -- beat of the merge in S_WRITE
    refused   : 0..TURN;
    fill      : boolean;            -- not fully covered at the start
    requested : boolean;            -- its fill is requested
    done      : array [Beat] of boolean;
  end;

  Selected : record
    valid : boolean;
    entry : EntryId;
  end;

  FillPort : record
    busy  : boolean;                -- requested, beats still to come
    block : Block;
    count : 0..BEATS-1;             -- next beat to arrive
  end;

  FillSlot : record
    valid : boolean;
    data  : WriteId;
  end;

  Engine2 : record
    valid   : boolean;
    entry   : EntryId;
    beat    : 0..BEATS;           -- BEATS when the packet waits at the port
    refused : 0..TURN;
  end;

  Probe : record
    valid     : boolean;
    block     : Block;
    expect    : boolean;
    mark      : WriteId;          -- writes up to this id precede the probe
    snapshot  : array [Beat] of WriteId;
    hit       : boolean;
    age       : 0..4;
  end;

var
  memory   : array [Block] of array [Beat] of WriteId;
  golden   : array [Block] of array [Beat] of WriteId;
  writes   : 0..WRITES;
  probes   : 0..PROBES;

  ready    : boolean;              -- wr_ready
  port     : Flow;
  queue    : array [Slot] of Flow;
  queued   : 0..QUEUE;
  i1       : Flow;
  i2       : Flow;
  i3       : Flow;
  entry    : array [EntryId] of Entry;
  older    : array [EntryId] of array [EntryId] of boolean;

  selected : Selected;             -- flushing, waiting for pass 1
  early    : boolean;              -- fill of the selected block requested
  fill_port : FillPort;
  fill_slot : array [Beat] of FillSlot;   -- one slot a bank
  pass1    : Engine1;
  code     : record valid : boolean; entry : EntryId; end;
  pass2    : Engine2;

  p1       : Probe;
  p2       : Probe;
  p3       : Probe;
  entry_match : array [EntryId] of boolean;
  answered : Probe;               -- last hit answered, checked until drained

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function held(b : Block) : boolean;
begin
  if port.valid & port.block = b then return true; endif;
  for i : Slot do
    if i < queued & queue[i].block = b then return true; endif;
  endfor;
  if i1.valid & i1.block = b then return true; endif;
  if i2.valid & i2.block = b then return true; endif;
  if i3.valid & i3.block = b then return true; endif;
  for e : EntryId do
    if entry[e].state != E_FREE & entry[e].block = b then return true; endif;
  endfor;
  return false;
end;

-- queue slots taken, each held until I2 writes its beat
function occupancy() : 0..SLOTS + 2;
var
  count : 0..SLOTS + 2;
begin
  count := queued;
  if i1.valid then count := count + 1; endif;
  if i2.valid then count := count + 1; endif;
  return count;
end;

function writes_pending(e : EntryId) : boolean;
begin
  return (i2.valid & i2.hit = e) | (i3.valid & i3.hit = e & i3.rmw);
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

function collecting(b : Block) : NoEntry;
begin
  for e : EntryId do
    if entry[e].state = E_COLLECT & entry[e].block = b then return e; endif;
  endfor;
  return ENTRIES;
end;

function lowest_free() : NoEntry;
begin
  for e : EntryId do
    if entry[e].state = E_FREE then return e; endif;
  endfor;
  return ENTRIES;
end;

function oldest_collecting() : NoEntry;
var
  oldest : NoEntry;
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

function quiet() : boolean;
begin
  for e : EntryId do
    if entry[e].state != E_FREE then return false; endif;
  endfor;
  for k : Beat do
    if fill_slot[k].valid then return false; endif;
  endfor;
  return !port.valid & queued = 0 & !i1.valid & !i2.valid & !i3.valid & pass1.phase = S_IDLE
       & !selected.valid & !early & !fill_port.busy
       & !code.valid & !pass2.valid & !p1.valid & !p2.valid & !p3.valid;
end;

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

function merges(e : EntryId; k : Beat) : boolean;
begin
  return entry[e].touched[k] & !entry[e].full[k];
end;

procedure clear_flow(var f : Flow);
begin
  undefine f;
  f.valid := false;
end;

function covered(e : EntryId) : boolean;
begin
  for k : Beat do
    if !entry[e].full[k] then return false; endif;
  endfor;
  return true;
end;

-- A write that completes the block raises the full-cover request.
procedure land(e : EntryId; k : Beat; id : WriteId; full : boolean);
begin
  assert !entry[e].read[k] "write lands after pass 1 read its beat";
  entry[e].data[k] := id;
  entry[e].touched[k] := true;
  if full then entry[e].full[k] := true; endif;
  if covered(e) & entry[e].state = E_COLLECT then entry[e].request := true; endif;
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
  endfor;
  writes := 0;
  probes := 0;
  ready := false;
  clear_flow(port);
  undefine queue;
  queued := 0;
  clear_flow(i1);
  clear_flow(i2);
  clear_flow(i3);
  for e : EntryId do
    undefine entry[e];
    entry[e].state := E_FREE;
  endfor;
  undefine older;
  undefine selected;
  selected.valid := false;
  early := false;
  undefine fill_port;
  fill_port.busy := false;
  for k : Beat do
    undefine fill_slot[k];
    fill_slot[k].valid := false;
  endfor;
  undefine pass1;
  pass1.phase := S_IDLE;
  undefine code;
  code.valid := false;
  undefine pass2;
  pass2.valid := false;
  undefine p1;
  p1.valid := false;
  undefine p2;
  p2.valid := false;
  undefine p3;
  p3.valid := false;
  undefine entry_match;
  undefine answered;
  answered.valid := false;
end;

-- ----------------------------------------------------------------------------
-- One clk_core edge
-- ----------------------------------------------------------------------------

-- write: 0 none, else block, beat and full mask; probe: 0 none, else block + 1
-- The age flush is left to the end of a run, to keep the state count down.
ruleset write : 0..2*BLOCKS*BEATS; probe : 0..BLOCKS; wb_ready : boolean; fill : boolean;
        age : boolean do
  rule "edge"
    (write = 0 | (writes < WRITES & ready))
    & (!age | (writes = WRITES & oldest_collecting() != ENTRIES))
    & (probe = 0 | probes < PROBES)
    & (!wb_ready | (pass2.valid & pass2.beat = BEATS))
    & (!fill | (fill_port.busy & !fill_slot[fill_port.count].valid))
  ==>
  var
    intake_bank : array [Beat] of boolean;   -- banks the intake takes at this edge
    flush_bank  : array [Beat] of boolean;
    move_i2     : boolean;
    move_i1     : boolean;
    move_q      : boolean;
    target      : NoEntry;
    i2_entry    : NoEntry;    -- entry written by I2 at this edge
    new_i2      : Flow;
    new_i3      : Flow;
    next_bank   : array [Beat] of boolean;   -- banks the intake can claim next
    offer       : array [Beat] of boolean;
    pick        : 0..BEATS;
    granted     : 0..BEATS;
    forced      : boolean;
    i2_active   : boolean;
    window      : boolean;
    fill_free   : boolean;
    new_block   : Block;
    new_beat    : Beat;
    i1_hit      : NoEntry;
    occupied    : 0..SLOTS + 2;
    accepted    : Flow;
  begin
    -- fill port and early fill window, before the edge
    fill_free := !fill_port.busy;
    window := (pass1.phase = S_RUN | pass1.phase = S_WRITE) & (!pass1.fill | pass1.requested) & !code.valid;

    -- ------------------------------------------------------------------
    -- wr_ready, on the state before the edge
    -- ------------------------------------------------------------------

    -- The register counts a beat that may be taken in this cycle, so the
    -- beat in the port register and the one behind it always find a slot.
    occupied := occupancy();
    if port.valid then occupied := occupied + 1; endif;
    if ready then occupied := occupied + 1; endif;
    ready := occupied < SLOTS;

    -- ------------------------------------------------------------------
    -- Probe pipeline, on the state before the edge
    -- ------------------------------------------------------------------

    -- P3 drives the response
    if p3.valid then
      assert p3.age = 3 "probe answer not in exactly 4 cycles";
      assert p3.hit = p3.expect "probe hit differs from the blocks held";
      if !p3.hit then
        for k : Beat do
          assert memory[p3.block][k] >= p3.snapshot[k] "probe miss with an accepted write not in memory";
        endfor;
      else
        answered := p3;
      endif;
      undefine p3;
      p3.valid := false;
    endif;

    -- P2 reduces, requests and marks
    if p2.valid then
      for e : EntryId do
        if entry_match[e] & entry[e].state = E_COLLECT then
          entry[e].request := true;
        endif;
      endfor;
      for i : Slot do
        if i < queued & queue[i].matched then
          queue[i].probed := true;
          queue[i].matched := false;
        endif;
      endfor;
      if i1.valid & i1.matched then i1.probed := true; i1.matched := false; endif;
      if i2.valid & i2.matched then i2.probed := true; i2.matched := false; endif;
      if i3.valid & i3.matched then
        if I2_MATCH_FOLLOWS & entry[i3.hit].state = E_COLLECT then
          entry[i3.hit].request := true;
        endif;
        i3.matched := false;
      endif;
      p3 := p2;
      p3.age := p2.age + 1;
      undefine entry_match;
      undefine p2;
      p2.valid := false;
    endif;

    -- P1 compares entries, queue, I1 and I2
    if p1.valid then
      p1.hit := false;
      for e : EntryId do
        entry_match[e] := entry[e].state != E_FREE & entry[e].block = p1.block;
        if entry_match[e] then p1.hit := true; endif;
      endfor;
      for i : Slot do
        if i < queued & queue[i].block = p1.block then
          queue[i].matched := true;
          p1.hit := true;
        endif;
      endfor;
      if i1.valid & i1.block = p1.block then i1.matched := true; p1.hit := true; endif;
      if i2.valid & i2.block = p1.block then i2.matched := true; p1.hit := true; endif;
      p2 := p1;
      p2.age := p1.age + 1;
      undefine p1;
      p1.valid := false;
    endif;

    -- ------------------------------------------------------------------
    -- Bank use at this edge
    -- ------------------------------------------------------------------

    for k : Beat do
      intake_bank[k] := false;
      flush_bank[k] := false;
      next_bank[k] := false;
    endfor;

    -- I3 write of a read-merge-write
    if i3.valid & i3.rmw then
      intake_bank[i3.beat] := true;
    endif;

    -- a flush read-merge-write keeps its second edge
    if pass1.phase = S_WRITE then
      flush_bank[pass1.beat] := true;
    endif;

    -- banks the intake can claim at the next edge
    i2_active := i2.valid & (i2.hit != ENTRIES | lowest_free() != ENTRIES);
    if i2_active then next_bank[i2.beat] := true; endif;
    if i1.valid & (i2_active | !i2.valid) then next_bank[i1.beat] := true; endif;

    -- pass 1 offers, for a filled block only the beats held in the slots
    forced := pass1.phase = S_RUN & pass1.refused = TURN;
    for k : Beat do
      offer[k] := pass1.phase = S_RUN & !pass1.done[k]
                  & (!pass1.fill | (pass1.requested & fill_slot[k].valid));
    endfor;

    -- A filled block takes the oldest held beat whose bank is clear, else the
    -- oldest. Beats arrive in beat order, so the lowest held beat is the oldest.
    pick := BEATS;
    if pass1.phase = S_RUN & pass1.fill then
      for k : Beat do
        if pick = BEATS & offer[k] & !intake_bank[k] & !flush_bank[k]
           & !(pass2.valid & pass2.beat = k) & !(merges(pass1.entry, k) & next_bank[k]) then
          pick := k;
        endif;
      endfor;
      for k : Beat do
        if pick = BEATS & offer[k] then pick := k; endif;
      endfor;
    endif;

    -- I2 issues unless its bank is taken or its entry is missing
    move_i2 := false;
    i2_entry := ENTRIES;
    if i2.valid then
      target := i2.hit;
      if target = ENTRIES then target := lowest_free(); endif;
      if target != ENTRIES & !intake_bank[i2.beat] & !flush_bank[i2.beat] then
        move_i2 := true;
        if pass2.valid & pass2.beat = i2.beat & pass2.refused = TURN then move_i2 := false; endif;
        if forced & offer[i2.beat] then move_i2 := false; endif;
      endif;
      if target = ENTRIES then
        -- tracker full
        if oldest_collecting() != ENTRIES then
          entry[oldest_collecting()].request := true;
        endif;
      endif;
      if move_i2 then
        i2_entry := target;
        intake_bank[i2.beat] := true;
      endif;
    endif;

    -- I1 compare, on the entries before the edge
    i1_hit := ENTRIES;
    if i1.valid then
      i1_hit := collecting(i1.block);
      if move_i2 & i2.block = i1.block & i2.hit = ENTRIES then
        i1_hit := i2_entry;
      endif;
    endif;

    -- flush accesses, pass 2 first
    if pass2.valid & pass2.beat < BEATS then
      if !intake_bank[pass2.beat] & !flush_bank[pass2.beat] then
        flush_bank[pass2.beat] := true;
        pass2.refused := 0;
        pass2.beat := pass2.beat + 1;
      elsif pass2.refused < TURN then
        pass2.refused := pass2.refused + 1;
      endif;
    endif;

    -- pass 1, one beat an edge
    if pass1.phase = S_WRITE then
      pass1.phase := S_END;
      for k : Beat do
        if !pass1.done[k] then pass1.phase := S_RUN; endif;
      endfor;
      pass1.refused := 0;
      undefine pass1.beat;
    elsif pass1.phase = S_RUN then
      granted := BEATS;
      for k : Beat do
        if granted = BEATS & offer[k] & (!pass1.fill | k = pick) & !intake_bank[k] & !flush_bank[k]
           & !(pass1.fill & merges(pass1.entry, k) & next_bank[k] & !forced) then
          granted := k;
        endif;
      endfor;
      if granted != BEATS then
        flush_bank[granted] := true;
        entry[pass1.entry].read[granted] := true;
        pass1.done[granted] := true;
        pass1.refused := 0;
        if pass1.fill then
          if !entry[pass1.entry].touched[granted] then
            entry[pass1.entry].data[granted] := fill_slot[granted].data;
          endif;
          undefine fill_slot[granted];
          fill_slot[granted].valid := false;
        endif;
        if pass1.fill & merges(pass1.entry, granted) then
          pass1.phase := S_WRITE;
          pass1.beat := granted;
        else
          pass1.phase := S_END;
          for k : Beat do
            if !pass1.done[k] then pass1.phase := S_RUN; endif;
          endfor;
        endif;
      elsif pass1.refused < TURN then
        for k : Beat do
          if offer[k] & pass1.refused < TURN then pass1.refused := pass1.refused + 1; endif;
        endfor;
      endif;
    endif;

    -- ------------------------------------------------------------------
    -- Flush engine state changes
    -- ------------------------------------------------------------------

    -- last writeback beat accepted
    if wb_ready then
      memory[entry[pass2.entry].block] := entry[pass2.entry].data;
      assert !older_copy(pass2.entry) "copies of one block leave out of order";
      undefine entry[pass2.entry];
      entry[pass2.entry].state := E_FREE;
      for f : EntryId do
        undefine older[pass2.entry][f];
        undefine older[f][pass2.entry];
      endfor;
      undefine pass2;
      pass2.valid := false;
    endif;

    -- code choice to pass 2
    if code.valid & !pass2.valid then
      pass2.valid := true;
      pass2.entry := code.entry;
      pass2.beat := 0;
      pass2.refused := 0;
      undefine code;
      code.valid := false;
    endif;

    -- pass 1 to code choice
    if pass1.phase = S_END & !code.valid then
      code.valid := true;
      code.entry := pass1.entry;
      undefine pass1;
      pass1.phase := S_IDLE;
    endif;

    -- fill beat into its bank's slot
    if fill then
      fill_slot[fill_port.count].valid := true;
      fill_slot[fill_port.count].data := memory[fill_port.block][fill_port.count];
      if fill_port.count = BEATS - 1 then
        undefine fill_port;
        fill_port.busy := false;
      else
        fill_port.count := fill_port.count + 1;
      endif;
    endif;

    -- selected block to pass 1 once no write to it is left in I2 or I3
    if selected.valid & pass1.phase = S_IDLE & !(code.valid & pass2.valid)
       & !writes_pending(selected.entry) then
      pass1.phase := S_RUN;
      pass1.entry := selected.entry;
      pass1.fill := !covered(selected.entry);
      pass1.requested := early | covered(selected.entry);
      pass1.refused := 0;
      for k : Beat do
        pass1.done[k] := false;
      endfor;
      undefine selected;
      selected.valid := false;
      early := false;
    endif;

    -- Fill request, the selected block's during the present pass 1. Both
    -- wait while an older copy of the block is held.
    if fill_free then
      if selected.valid & !early & window & !covered(selected.entry) & !older_copy(selected.entry)
         & !(EARLY_FILL_AFTER_DRAIN & writes_pending(selected.entry)) then
        fill_port.busy := true;
        fill_port.block := entry[selected.entry].block;
        fill_port.count := 0;
        early := true;
      elsif pass1.phase != S_IDLE & pass1.fill & !pass1.requested & !older_copy(pass1.entry) then
        fill_port.busy := true;
        fill_port.block := entry[pass1.entry].block;
        fill_port.count := 0;
        pass1.requested := true;
      endif;
    endif;

    -- age threshold reached by the oldest entry
    if age then
      entry[oldest_collecting()].request := true;
    endif;

    -- Selection of the oldest requested entry, or of the oldest collecting
    -- one while fewer than SPARE entries are free or flushing.
    if !selected.valid then
      target := ENTRIES;
      if collecting_count() > ENTRIES - SPARE then
        target := oldest_collecting();
      else
        for e : EntryId do
          if entry[e].state = E_COLLECT & entry[e].request then
            if target = ENTRIES then
              target := e;
            elsif older[e][target] then
              target := e;
            endif;
          endif;
        endfor;
      endif;
      if target != ENTRIES then
        entry[target].state := E_FLUSH;
        selected.valid := true;
        selected.entry := target;
      endif;
    endif;

    -- ------------------------------------------------------------------
    -- Write path, back to front
    -- ------------------------------------------------------------------

    -- I3 write
    if i3.valid then
      if i3.rmw then
        land(i3.hit, i3.beat, i3.id, i3.full);
      endif;
      if i3.probed & entry[i3.hit].state = E_COLLECT then
        entry[i3.hit].request := true;
      endif;
    endif;
    clear_flow(new_i3);

    -- I2 allocates or hits, then reads or writes
    if move_i2 then
      if entry[i2_entry].state = E_FREE then
        entry[i2_entry].state := E_COLLECT;
        entry[i2_entry].block := i2.block;
        entry[i2_entry].request := false;
        for k : Beat do
          entry[i2_entry].touched[k] := false;
          entry[i2_entry].full[k] := false;
          entry[i2_entry].data[k] := 0;
          entry[i2_entry].read[k] := false;
        endfor;
        for f : EntryId do
          if f != i2_entry & entry[f].state != E_FREE then
            older[f][i2_entry] := true;
            older[i2_entry][f] := false;
          endif;
        endfor;
      endif;
      new_i3 := i2;
      new_i3.hit := i2_entry;
      new_i3.rmw := entry[i2_entry].touched[i2.beat] & !i2.full;
      if !new_i3.rmw then
        land(i2_entry, i2.beat, i2.id, i2.full);
      endif;
      if i2.probed & entry[i2_entry].state = E_COLLECT then
        entry[i2_entry].request := true;
      endif;
    endif;
    i3 := new_i3;

    -- I1 registers its hit, against collecting entries and the I2 allocation
    move_i1 := i1.valid & (!i2.valid | move_i2);
    if move_i1 then
      new_i2 := i1;
      new_i2.hit := i1_hit;
      i2 := new_i2;
    elsif move_i2 then
      clear_flow(i2);
    endif;

    -- queue head to I1
    move_q := queued > 0 & (!i1.valid | move_i1);
    if move_q then
      i1 := queue[0];
      for i : Slot do
        if i + 1 < queued then queue[i] := queue[i + 1]; endif;
      endfor;
      queued := queued - 1;
      undefine queue[queued];
    elsif move_i1 then
      clear_flow(i1);
    endif;

    -- port register to the queue tail
    if port.valid then
      assert occupancy() < SLOTS & queued < QUEUE "port beat finds no free queue slot";
      queue[queued] := port;
      queued := queued + 1;
      clear_flow(port);
    endif;

    -- ------------------------------------------------------------------
    -- Port inputs
    -- ------------------------------------------------------------------

    if probe != 0 then
      probes := probes + 1;
      p1.valid := true;
      p1.block := probe - 1;
      p1.age := 1;
      p1.hit := false;
    endif;

    if probe != 0 & !SAME_EDGE_COUNTS then
      p1.expect := held(probe - 1);
      p1.mark := writes;
      p1.snapshot := golden[probe - 1];
    endif;

    if write != 0 then
      new_block := ((write - 1) / BEATS) % BLOCKS;
      new_beat := (write - 1) % BEATS;
      writes := writes + 1;
      accepted.valid := true;
      accepted.block := new_block;
      accepted.beat := new_beat;
      accepted.id := writes;
      accepted.matched := false;
      accepted.probed := false;
      accepted.full := write > BLOCKS * BEATS;
      accepted.hit := ENTRIES;
      accepted.rmw := false;
      if PORT_REGISTER then
        port := accepted;
      else
        assert queued < QUEUE "beat finds no free queue slot";
        queue[queued] := accepted;
        queued := queued + 1;
      endif;
      golden[new_block][new_beat] := writes;
    endif;

    if probe != 0 & SAME_EDGE_COUNTS then
      p1.expect := held(probe - 1);
      p1.mark := writes;
      p1.snapshot := golden[probe - 1];
    endif;

    -- the answered hit is checked until its block has drained
    if answered.valid & !held(answered.block) then
      for k : Beat do
        assert memory[answered.block][k] >= answered.snapshot[k] "hit block drained without an accepted write";
      endfor;
      undefine answered;
      answered.valid := false;
    endif;
  end;
endruleset;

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

-- After P2, every write that preceded an answered hit is in a flushing
-- copy or carries the mark that will request its copy.
invariant "hit flushes every collecting copy"
  answered.valid ->
  forall e : EntryId do
    (entry[e].state = E_COLLECT & entry[e].block = answered.block)
    -> (entry[e].request
        | forall k : Beat do !(entry[e].touched[k] & entry[e].data[k] <= answered.mark) end)
  end;

invariant "hit marks every queued beat"
  answered.valid ->
  (forall i : Slot do
     (i < queued & queue[i].block = answered.block & queue[i].id <= answered.mark) -> queue[i].probed
   end)
  & ((i1.valid & i1.block = answered.block & i1.id <= answered.mark) -> i1.probed)
  & ((i2.valid & i2.block = answered.block & i2.id <= answered.mark) -> i2.probed);

invariant "no write lost"
  forall b : Block do
    forall k : Beat do
      memory[b][k] = golden[b][k]
      | (port.valid & port.block = b & port.beat = k & port.id = golden[b][k])
      | (exists i : Slot do i < queued & queue[i].block = b & queue[i].beat = k & queue[i].id = golden[b][k] end)
      | (i1.valid & i1.block = b & i1.beat = k & i1.id = golden[b][k])
      | (i2.valid & i2.block = b & i2.beat = k & i2.id = golden[b][k])
      | (i3.valid & i3.rmw & i3.block = b & i3.beat = k & i3.id = golden[b][k])
      | (exists e : EntryId do entry[e].state != E_FREE & entry[e].block = b
                               & entry[e].touched[k] & entry[e].data[k] = golden[b][k] end)
    end
  end;

invariant "memory ends equal to the writes"
  (quiet() & writes = WRITES) ->
  forall b : Block do forall k : Beat do memory[b][k] = golden[b][k] end end;

liveness "pipeline drains"
  quiet();
