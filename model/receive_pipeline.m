-- stages S1 to S3 and the queue pointers, one firing of "clock" per clk_link cycle.
-- the S0 register only delays the pins, so a sector is chosen as it leaves it, and one bit
-- remembers that an error event squashed it.
-- left out at this size: flits of more than two sectors, more than two streams and entries,
-- header values beyond a full header's reset and a compressed header's increment, the context
-- banks, the credit pools (one in-use count per channel), sequence and crc arithmetic (acceptance
-- and the crc result are free inputs), a missing phy_sof, and S6 onwards. a full header may sit
-- in any sector, and each stream's messages use the channel of the same number. early phy_sof is
-- checked separately with one entry, see model.mk.

const
  FLIT_SECTORS : 2;
  STREAMS : 2;
  CHANNELS : 2;
  VALUES : 2;
  ENTRIES : 2;
  CHANNEL_LIMIT : 2;
  EARLY_SOF : false;

  -- seeded faults for make model-faults, 0 in use: 1 no bypass from the S3 register, 2 rollback
  -- keeps the in-use counts, 3 an early phy_sof is charged to the flit it starts
  FAULT : 0;

type
  stream_t : 0..STREAMS-1;
  channel_t : 0..CHANNELS-1;
  value_t : 0..VALUES-1;
  entry_t : scalarset(ENTRIES);
  slot_t : 0..ENTRIES-1;
  pointer_t : 0..2*ENTRIES-1;
  count_t : 0..ENTRIES;
  index_t : 0..FLIT_SECTORS-1;
  kind_t : enum { LINK_ONLY, FULL, COMPRESSED };

  -- flag is the sequence check on sector 0 and the crc check on the last sector
  sector_t : record
    valid : boolean;
    sof : boolean;
    kind : kind_t;
    stream : stream_t;
    channel : channel_t;
    flag : boolean;
  end;

  decoded_t : record
    valid : boolean;
    word : value_t;
    index : index_t;
    accepted : boolean;
    format_error : boolean;
    interrupted : boolean;
    kind : kind_t;
    stream : stream_t;
    channel : channel_t;
    flag : boolean;
  end;

  rebuilt_t : record
    valid : boolean;
    index : index_t;
    accepted : boolean;
    format_error : boolean;
    interrupted : boolean;
    kind : kind_t;
    stream : stream_t;
    channel : channel_t;
    flag : boolean;
    wrote : boolean;
    header : value_t;
  end;

  written_t : record
    wrote : boolean;
    stream : stream_t;
    header : value_t;
  end;

  context_t : record
    valid : boolean;
    value : value_t;
  end;

  list_t : record
    head : entry_t;
    committed_tail : entry_t;
    write_tail : entry_t;
    committed : count_t;
    speculative : count_t;
    in_use : count_t;
  end;

  reference_list_t : record
    item : array [0..ENTRIES-1] of entry_t;
    committed : count_t;
    speculative : count_t;
  end;

var
  -- far end framing
  source_index : 0..FLIT_SECTORS;

  -- pipeline registers
  squash_input : boolean;
  stage1 : decoded_t;
  stage2 : rebuilt_t;
  stage3 : written_t;

  -- intake
  position : 0..FLIT_SECTORS-1;
  in_flit : boolean;
  discarding : boolean;
  flit_accepted : boolean;
  replay_wait : boolean;

  -- header decompressor
  context_ram : array [stream_t] of value_t;
  context_valid : array [stream_t] of boolean;

  -- queue
  free_list : array [slot_t] of entry_t;
  free_write : pointer_t;
  free_committed : pointer_t;
  free_speculative : pointer_t;
  next_entry : array [entry_t] of entry_t;
  list : array [channel_t] of list_t;
  read_valid : boolean;
  read_entry : entry_t;
  read_channel : channel_t;

  -- sequential reference
  reference_context : array [stream_t] of context_t;
  reference : array [channel_t] of reference_list_t;

function pointer_add(p : pointer_t; n : count_t) : pointer_t;
begin
  return (p + n) % (2 * ENTRIES);
end;

function pointer_distance(first : pointer_t; last : pointer_t) : count_t;
begin
  return (last + 2 * ENTRIES - first) % (2 * ENTRIES);
end;

procedure clear_sector(var s : sector_t);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_decoded(var s : decoded_t);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_rebuilt(var s : rebuilt_t);
begin
  undefine s;
  s.valid := false;
end;

startstate "link reset"
var
  slot : slot_t;
begin
  source_index := 0;
  squash_input := false;
  clear_decoded(stage1);
  clear_rebuilt(stage2);
  undefine stage3;
  stage3.wrote := false;

  position := 0;
  in_flit := false;
  discarding := false;
  flit_accepted := false;
  replay_wait := false;

  undefine context_ram;
  for s : stream_t do
    context_valid[s] := false;
    reference_context[s].valid := false;
    undefine reference_context[s].value;
  end;

  slot := 0;
  for e : entry_t do
    free_list[slot] := e;
    if slot + 1 < ENTRIES then
      slot := slot + 1;
    end;
  end;
  free_write := ENTRIES;
  free_committed := 0;
  free_speculative := 0;
  undefine next_entry;
  for c : channel_t do
    undefine list[c];
    list[c].committed := 0;
    list[c].speculative := 0;
    list[c].in_use := 0;
    undefine reference[c];
    reference[c].committed := 0;
    reference[c].speculative := 0;
  end;
  read_valid := false;
  undefine read_entry;
  undefine read_channel;
end;

-- one clk_link cycle: the sector leaving the S0 register, and the scheduler's pick
ruleset send : 0..2; kind : kind_t; stream : stream_t; flag : boolean; pick : 0..CHANNELS do
  rule "clock"
    -- send 0 idle, 1 next sector, 2 early phy_sof
    (send = 0 -> kind = LINK_ONLY & !flag)
    & (send = 2 -> source_index != 0 & EARLY_SOF)
    & (kind = LINK_ONLY -> stream = 0)
    & (send = 1 & source_index != 0 & source_index != FLIT_SECTORS-1 -> !flag)
    & (pick < CHANNELS -> list[pick].committed > 0)
  ==>
  var
    stage0 : sector_t;
    next1 : decoded_t;
    next2 : rebuilt_t;
    next3 : written_t;
    selected : value_t;
    sof : boolean;
    index : index_t;
    error_event : boolean;
    leftover : boolean;
    commit : boolean;
    allocate : boolean;
    entry : entry_t;
    picked : entry_t;
  begin
    -- far end
    if send = 0 | squash_input then
      clear_sector(stage0);
    else
      stage0.valid := true;
      stage0.sof := send = 2 | source_index = 0;
      stage0.kind := kind;
      stage0.stream := stream;
      stage0.channel := stream;
      stage0.flag := flag;
    end;
    if send = 2 then
      source_index := 1;
    elsif send = 1 then
      source_index := (source_index + 1) % FLIT_SECTORS;
    end;
    squash_input := false;

    -- S1: framing, sequence check, slot decode
    clear_decoded(next1);
    if stage0.valid & (!discarding | stage0.sof) then
      next1.valid := true;
      next1.format_error := !stage0.sof & !in_flit;
      next1.interrupted := false;
      if stage0.sof then
        -- an early phy_sof is charged to the flit it cuts short
        next1.format_error := in_flit & !discarding;
        next1.interrupted := in_flit & !discarding & flit_accepted;
        index := 0;
        flit_accepted := stage0.flag;
        discarding := false;
      else
        index := position;
      end;
      next1.index := index;
      next1.accepted := flit_accepted;
      next1.kind := stage0.kind;
      next1.stream := stage0.stream;
      next1.channel := stage0.channel;
      next1.flag := index = FLIT_SECTORS-1 & stage0.flag;

      -- the sram samples its address at the end of S1, on the same edge as this cycle's S3 write
      if stage0.kind = COMPRESSED & !isundefined(context_ram[stage0.stream]) then
        next1.word := context_ram[stage0.stream];
      end;
      position := (index + 1) % FLIT_SECTORS;
      in_flit := index != FLIT_SECTORS-1;
    end;

    -- S2: context select and rebuild
    clear_rebuilt(next2);
    if stage1.valid then
      next2.valid := true;
      next2.index := stage1.index;
      next2.accepted := stage1.accepted;
      next2.format_error := stage1.format_error;
      next2.interrupted := stage1.interrupted;
      next2.kind := stage1.kind;
      next2.stream := stage1.stream;
      next2.channel := stage1.channel;
      next2.flag := stage1.flag;
      next2.wrote := false;
      if stage1.accepted & !stage1.format_error & stage1.kind != LINK_ONLY then
        if stage2.valid & stage2.wrote & stage2.stream = stage1.stream then
          selected := stage2.header;
        elsif stage3.wrote & stage3.stream = stage1.stream & FAULT != 1 then
          selected := stage3.header;
        elsif isundefined(stage1.word) then
          undefine selected;
        else
          selected := stage1.word;
        end;
        if stage1.kind = FULL then
          next2.wrote := true;
          next2.header := 0;
        elsif context_valid[stage1.stream] then
          next2.wrote := true;
          next2.header := (selected + 1) % VALUES;
        end;
      end;
    end;

    -- S3: context write, reference check, allocation, outcome
    next3.wrote := false;
    undefine next3.stream;
    undefine next3.header;
    error_event := false;
    leftover := false;
    commit := false;
    allocate := false;
    if stage2.valid then
      alias s : stage2 do
        leftover := s.index = 0 & exists c : channel_t do list[c].speculative != 0 end;

        if s.accepted & !s.format_error & s.kind != LINK_ONLY then
          if s.kind = FULL then
            reference_context[s.stream].valid := true;
            reference_context[s.stream].value := 0;
          elsif reference_context[s.stream].valid then
            reference_context[s.stream].value := (reference_context[s.stream].value + 1) % VALUES;
          end;
          if s.wrote != reference_context[s.stream].valid then
            error "header dropped or kept against the sequential reference";
          end;
          if s.wrote & s.header != reference_context[s.stream].value then
            error "rebuilt header differs from the sequential reference";
          end;
        end;

        if s.wrote then
          next3.wrote := true;
          next3.stream := s.stream;
          next3.header := s.header;
          allocate := true;
        end;

        if allocate then
          if free_speculative = free_write | list[s.channel].in_use = CHANNEL_LIMIT then
            allocate := false;
            error_event := true;
          end;
        end;

        if s.format_error & (!replay_wait | s.accepted | (FAULT != 3 & s.interrupted)) then
          error_event := true;
        end;
        if s.index = FLIT_SECTORS-1 & !error_event then
          if s.accepted then
            commit := s.flag;
            error_event := !s.flag;
          elsif !replay_wait then
            error_event := !s.flag;
          end;
        end;
      end;
    end;

    if leftover & !error_event then
      error "a flit begins with speculative entries of an earlier flit";
    end;

    -- S5: entry read last cycle returns to the free list
    if read_valid then
      free_list[free_write % ENTRIES] := read_entry;
      free_write := pointer_add(free_write, 1);
      undefine next_entry[read_entry];
      list[read_channel].in_use := list[read_channel].in_use - 1;
    end;

    -- S4: pick from the committed part
    if pick < CHANNELS then
      alias l : list[pick] do
        alias r : reference[pick] do
          picked := l.head;
          if picked != r.item[0] then
            error "pick does not match the reference order";
          end;
          for i : 0..ENTRIES-1 do
            if i + 1 < r.committed + r.speculative then
              r.item[i] := r.item[i + 1];
            else
              undefine r.item[i];
            end;
          end;
          r.committed := r.committed - 1;
          l.committed := l.committed - 1;
          if l.committed + l.speculative > 0 then
            l.head := next_entry[picked];
          else
            undefine l.head;
            undefine l.write_tail;
          end;
          if l.committed = 0 then
            undefine l.committed_tail;
          end;
        end;
      end;
      read_valid := true;
      read_entry := picked;
      read_channel := pick;
    else
      read_valid := false;
      undefine read_entry;
      undefine read_channel;
    end;

    -- S3: allocation
    if allocate then
      alias l : list[stage2.channel] do
        alias r : reference[stage2.channel] do
          entry := free_list[free_speculative % ENTRIES];
          free_speculative := pointer_add(free_speculative, 1);
          if l.committed + l.speculative = 0 then
            l.head := entry;
          else
            next_entry[l.write_tail] := entry;
          end;
          l.write_tail := entry;
          l.speculative := l.speculative + 1;
          l.in_use := l.in_use + 1;
          r.item[r.committed + r.speculative] := entry;
          r.speculative := r.speculative + 1;
        end;
      end;
    end;

    -- S3: commit includes this cycle's allocation, rollback cancels it
    if commit then
      for i : 0..ENTRIES-1 do
        if i < pointer_distance(free_committed, free_speculative) then
          undefine free_list[(free_committed + i) % ENTRIES];
        end;
      end;
      free_committed := free_speculative;
      for c : channel_t do
        list[c].committed := list[c].committed + list[c].speculative;
        list[c].speculative := 0;
        if list[c].committed > 0 then
          list[c].committed_tail := list[c].write_tail;
        end;
        reference[c].committed := reference[c].committed + reference[c].speculative;
        reference[c].speculative := 0;
      end;
      replay_wait := false;
    end;

    if error_event then
      free_speculative := free_committed;
      for c : channel_t do
        if FAULT != 2 then
          list[c].in_use := list[c].in_use - list[c].speculative;
        end;
        list[c].speculative := 0;
        if list[c].committed > 0 then
          list[c].write_tail := list[c].committed_tail;
        else
          undefine list[c].head;
          undefine list[c].write_tail;
          undefine list[c].committed_tail;
        end;
        for i : 0..ENTRIES-1 do
          if i >= reference[c].committed then
            undefine reference[c].item[i];
          end;
        end;
        reference[c].speculative := 0;
      end;

      -- squash S0 to S2, clear the valid bits, discard to the next phy_sof
      squash_input := true;
      clear_decoded(next1);
      clear_rebuilt(next2);
      for st : stream_t do
        context_valid[st] := false;
        reference_context[st].valid := false;
        undefine reference_context[st].value;
      end;
      discarding := true;
      in_flit := false;
      position := 0;
      replay_wait := true;
    else
      -- S2 valid-bit write
      if next2.valid & next2.wrote then
        context_valid[next2.stream] := true;
      end;
    end;

    -- context SRAM write at the end of S3
    if stage2.valid & stage2.wrote then
      context_ram[stage2.stream] := stage2.header;
    end;

    stage1 := next1;
    stage2 := next2;
    stage3 := next3;
  end;
end;

-- invariants

-- where each entry is: free, in a list, or being read
function owners(entry : entry_t; speculative_free : boolean) : 0..ENTRIES+2;
var
  total : 0..ENTRIES+2;
  walk : entry_t;
  start : pointer_t;
  length : count_t;
begin
  total := 0;
  if speculative_free then
    start := free_speculative;
  else
    start := free_committed;
  end;
  for i : 0..ENTRIES-1 do
    if i < pointer_distance(start, free_write) & free_list[(start + i) % ENTRIES] = entry then
      total := total + 1;
    end;
  end;
  for c : channel_t do
    if speculative_free then
      length := list[c].committed + list[c].speculative;
    else
      length := list[c].committed;
    end;
    if length > 0 then
      walk := list[c].head;
      for i : 0..ENTRIES-1 do
        if i < length then
          if walk = entry then
            total := total + 1;
          end;
          if i + 1 < length then
            walk := next_entry[walk];
          end;
        end;
      end;
    end;
  end;
  if read_valid & read_entry = entry then
    total := total + 1;
  end;
  return total;
end;

function lists_match_reference() : boolean;
var
  walk : entry_t;
begin
  for c : channel_t do
    alias l : list[c] do
      alias r : reference[c] do
        if l.committed != r.committed | l.speculative != r.speculative then
          return false;
        end;
        if l.committed + l.speculative > 0 then
          walk := l.head;
          for i : 0..ENTRIES-1 do
            if i < l.committed + l.speculative then
              if walk != r.item[i] then
                return false;
              end;
              if i + 1 < l.committed + l.speculative then
                walk := next_entry[walk];
              end;
            end;
          end;
          if walk != l.write_tail then
            return false;
          end;
        end;
        if l.committed > 0 & l.speculative = 0 & l.committed_tail != l.write_tail then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

invariant "every entry has exactly one owner"
  forall e : entry_t do owners(e, true) = 1 end;

invariant "rollback would leave every entry with exactly one owner"
  forall e : entry_t do owners(e, false) = 1 end;

invariant "free list pointers in order"
  pointer_distance(free_committed, free_speculative) <= pointer_distance(free_committed, free_write)
  & pointer_distance(free_committed, free_write) <= ENTRIES;

invariant "speculative entries are those taken since the last commit"
  pointer_distance(free_committed, free_speculative) = list[0].speculative + list[1].speculative;

invariant "lists hold the committed then the speculative messages in order"
  lists_match_reference();

invariant "in-use counts match the entries held"
  forall c : channel_t do
    list[c].in_use = list[c].committed + list[c].speculative + ((read_valid & read_channel = c) ? 1 : 0)
  end;
