-- each flit is taken whole here; the pipeline is in receive_pipeline.m.
-- left out at this size: more than one stream and channel, more than one flit on the forward
-- link, the bridge side, sequence and retry numbers beyond 4 and 2, and the timeout's count
-- (the repeat may fire at any time in replay wait). credit returns ride the receiver's own flits,
-- whose replay is this same protocol, so they are taken as lossless.

const
  SEQ_MOD : 4;
  RETRY_MOD : 2;
  REPLAY_FLITS : 2;
  SLOTS : 2;
  STREAMS : 1;
  RES_CREDITS : 1;
  SHARED_CREDITS : 1;
  QUEUE_ENTRIES : 2;
  SERIAL_MOD : 3;
  FORWARD_DEPTH : 1;
  REVERSE_DEPTH : 1;

  -- seeded faults for make model-faults, 0 in use: 1 tx_ack_seq starts at 0, 2 no echo check,
  -- 3 no context invalidation on a request, 4 a returned credit lost, 5 commit keeps the expected
  -- number, 6 a skip keeps the transmitter's contexts, 7 the retry number also advances in replay
  -- wait, 8 no replay timer at the far transmitter
  FAULT : 0;

type
  seq_t : 0..SEQ_MOD-1;
  retry_t : 0..RETRY_MOD-1;
  stream_t : 0..STREAMS-1;
  pool_t : 0..1;
  serial_t : 0..SERIAL_MOD-1;
  slot_t : 0..SLOTS-1;
  count_t : 0..QUEUE_ENTRIES;
  window_t : 0..REPLAY_FLITS;
  kind_t : enum { LINK_ONLY, FULL, COMPRESSED };

  header_slot_t : record
    kind : kind_t;
    stream : stream_t;
    pool : pool_t;
    field : serial_t;
  end;

  flit_t : record
    seq : seq_t;
    echo : retry_t;
    slot : array [slot_t] of header_slot_t;
  end;

  reverse_flit_t : record
    ack : seq_t;
    request : boolean;
    id : retry_t;
  end;

  message_t : record
    present : boolean;
    stream : stream_t;
    pool : pool_t;
    serial : serial_t;
  end;

  entry_t : record
    pool : pool_t;
    serial : serial_t;
  end;

  context_t : record
    valid : boolean;
    value : serial_t;
  end;

var
  -- far transmitter
  far_base : seq_t;
  far_send : seq_t;
  far_top : seq_t;
  far_replay : array [0..REPLAY_FLITS-1] of array [slot_t] of message_t;
  far_context : array [stream_t] of context_t;
  far_echo : retry_t;
  far_credit : array [pool_t] of count_t;
  far_serial : serial_t;

  -- links
  forward : array [0..FORWARD_DEPTH-1] of flit_t;
  forward_count : 0..FORWARD_DEPTH;
  reverse : array [0..REVERSE_DEPTH-1] of reverse_flit_t;
  reverse_count : 0..REVERSE_DEPTH;

  -- receiver
  expected : seq_t;
  ack_seq : seq_t;
  retry : retry_t;
  replay_wait : boolean;
  request_pending : boolean;
  context : array [stream_t] of context_t;
  queue : array [0..QUEUE_ENTRIES-1] of entry_t;
  queue_count : count_t;
  pending : array [pool_t] of count_t;
  delivered : serial_t;

function pool_size(pool : pool_t) : count_t;
begin
  if pool = 0 then
    return RES_CREDITS;
  else
    return SHARED_CREDITS;
  end;
end;

function seq_add(a : seq_t; b : 0..SEQ_MOD) : seq_t;
begin
  return (a + b) % SEQ_MOD;
end;

function seq_distance(first : seq_t; last : seq_t) : seq_t;
begin
  return (last + SEQ_MOD - first) % SEQ_MOD;
end;

function window_size() : seq_t;
begin
  return seq_distance(far_base, far_top);
end;

function slot_bit(mask : 0..3; index : slot_t) : boolean;
var
  value : 0..3;
begin
  value := mask;
  for i : slot_t do
    if i < index then
      value := value / 2;
    end;
  end;
  return value % 2 = 1;
end;

function in_use(pool : pool_t) : count_t;
var
  total : count_t;
begin
  total := 0;
  for i : 0..QUEUE_ENTRIES-1 do
    if i < queue_count & queue[i].pool = pool then
      total := total + 1;
    end;
  end;
  return total;
end;

procedure clear_contexts(var table : array [stream_t] of context_t);
begin
  for s : stream_t do
    table[s].valid := false;
    undefine table[s].value;
  end;
end;

procedure error_event();
begin
  clear_contexts(context);
  -- in replay wait the request is repeated with the same number
  if !replay_wait | FAULT = 7 then
    retry := (retry + 1) % RETRY_MOD;
  end;
  request_pending := true;
  replay_wait := true;
end;

-- an accepted flit with a good crc
procedure accept_flit(f : flit_t);
var
  table : array [stream_t] of context_t;
  list : array [0..QUEUE_ENTRIES-1] of entry_t;
  count : count_t;
  used : array [pool_t] of count_t;
  dropped : array [pool_t] of count_t;
  value : serial_t;
  credit_error : boolean;
begin
  table := context;
  list := queue;
  count := queue_count;
  for p : pool_t do
    used[p] := in_use(p);
    dropped[p] := 0;
  end;
  credit_error := false;

  for i : slot_t do
    if !credit_error & f.slot[i].kind != LINK_ONLY then
      alias h : f.slot[i] do
        if h.kind = COMPRESSED & !table[h.stream].valid then
          error "compressed header for an invalid stream in an accepted flit";
          dropped[h.pool] := dropped[h.pool] + 1;
        else
          if h.kind = FULL then
            value := h.field;
          else
            value := (table[h.stream].value + h.field) % SERIAL_MOD;
          end;
          table[h.stream].valid := true;
          table[h.stream].value := value;

          if used[h.pool] < pool_size(h.pool) & count < QUEUE_ENTRIES then
            used[h.pool] := used[h.pool] + 1;
            list[count].pool := h.pool;
            list[count].serial := value;
            count := count + 1;
          else
            credit_error := true;
          end;
        end;
      end;
    end;
  end;

  if credit_error then
    error "message without a credit in an accepted flit";
    error_event();
  else
    context := table;
    queue := list;
    queue_count := count;
    for p : pool_t do
      pending[p] := pending[p] + dropped[p];
    end;
    if FAULT != 5 then
      expected := seq_add(expected, 1);
    end;
    ack_seq := f.seq;
    replay_wait := false;
  end;
end;

startstate "link reset"
begin
  far_base := 0;
  far_send := 0;
  far_top := 0;
  for i : 0..REPLAY_FLITS-1 do
    for j : slot_t do
      far_replay[i][j].present := false;
      undefine far_replay[i][j].stream;
      undefine far_replay[i][j].pool;
      undefine far_replay[i][j].serial;
    end;
  end;
  clear_contexts(far_context);
  far_echo := 0;
  far_credit[0] := RES_CREDITS;
  far_credit[1] := SHARED_CREDITS;
  far_serial := 0;

  undefine forward;
  forward_count := 0;
  undefine reverse;
  reverse_count := 0;

  expected := 0;
  if FAULT = 1 then
    ack_seq := 0;
  else
    ack_seq := SEQ_MOD - 1;
  end;
  retry := 0;
  replay_wait := false;
  request_pending := false;
  clear_contexts(context);
  undefine queue;
  queue_count := 0;
  pending[0] := 0;
  pending[1] := 0;
  delivered := 0;
end;

-- far transmitter: new flit of up to two messages
ruleset count : 0..2; stream0 : stream_t; stream1 : stream_t; pool0 : pool_t; pool1 : pool_t do
  rule "far transmitter builds a flit"
    window_size() < REPLAY_FLITS
    & (count < 1 -> stream0 = 0 & pool0 = 0)
    & (count < 2 -> stream1 = 0 & pool1 = 0)
    & count <= SLOTS
  ==>
  var
    need : array [pool_t] of 0..2;
    stream : array [0..1] of stream_t;
    pool : array [0..1] of pool_t;
  begin
    stream[0] := stream0;
    stream[1] := stream1;
    pool[0] := pool0;
    pool[1] := pool1;
    need[0] := 0;
    need[1] := 0;
    for i : slot_t do
      if i < count then
        need[pool[i]] := need[pool[i]] + 1;
      end;
    end;

    if need[0] <= far_credit[0] & need[1] <= far_credit[1] then
      alias flit : far_replay[far_top % REPLAY_FLITS] do
        for i : slot_t do
          if i < count then
            flit[i].present := true;
            flit[i].stream := stream[i];
            flit[i].pool := pool[i];
            flit[i].serial := far_serial;
            far_serial := (far_serial + 1) % SERIAL_MOD;
            far_credit[pool[i]] := far_credit[pool[i]] - 1;
          else
            flit[i].present := false;
            undefine flit[i].stream;
            undefine flit[i].pool;
            undefine flit[i].serial;
          end;
        end;
      end;
      far_top := seq_add(far_top, 1);
    end;
  end;
end;

-- a compressed form only where the transmitter's context is valid
function forms_allowed(mask : 0..3) : boolean;
var
  valid : array [stream_t] of boolean;
begin
  for s : stream_t do
    valid[s] := far_context[s].valid;
  end;
  for i : slot_t do
    alias m : far_replay[far_send % REPLAY_FLITS][i] do
      if slot_bit(mask, i) & (!m.present | !valid[m.stream]) then
        return false;
      end;
      if m.present then
        valid[m.stream] := true;
      end;
    end;
  end;
  return true;
end;

-- far transmitter: encode and send the flit at the send pointer, with a choice of header form
ruleset mask : 0..3 do
  rule "far transmitter sends a flit"
    far_send != far_top & forward_count < FORWARD_DEPTH & forms_allowed(mask)
  ==>
  var
    f : flit_t;
    table : array [stream_t] of context_t;
    usable : boolean;
  begin
    usable := true;
    table := far_context;
    f.seq := far_send;
    f.echo := far_echo;
    for i : slot_t do
      alias m : far_replay[far_send % REPLAY_FLITS][i] do
        if !m.present then
          usable := usable & !slot_bit(mask, i);
          f.slot[i].kind := LINK_ONLY;
          undefine f.slot[i].stream;
          undefine f.slot[i].pool;
          undefine f.slot[i].field;
        else
          f.slot[i].stream := m.stream;
          f.slot[i].pool := m.pool;
          if slot_bit(mask, i) & table[m.stream].valid then
            f.slot[i].kind := COMPRESSED;
            f.slot[i].field := (m.serial + SERIAL_MOD - table[m.stream].value) % SERIAL_MOD;
          else
            usable := usable & !slot_bit(mask, i);
            f.slot[i].kind := FULL;
            f.slot[i].field := m.serial;
          end;
          table[m.stream].valid := true;
          table[m.stream].value := m.serial;
        end;
      end;
    end;

    assert usable "header form not allowed";
    far_context := table;
    forward[forward_count] := f;
    forward_count := forward_count + 1;
    far_send := seq_add(far_send, 1);
  end;
end;

-- forward link: 0 intact, 1 corrupted with sequence and echo that look right, 2 corrupted, 3 lost
ruleset outcome : 0..3 do
  rule "forward link delivers"
    forward_count > 0
  ==>
  var
    f : flit_t;
    accepted : boolean;
    distance : seq_t;
  begin
    f := forward[0];
    for i : 0..FORWARD_DEPTH-1 do
      if i + 1 < FORWARD_DEPTH then
        forward[i] := forward[i + 1];
      end;
    end;
    undefine forward[FORWARD_DEPTH-1];
    forward_count := forward_count - 1;

    if outcome = 0 then
      accepted := f.seq = expected & (f.echo = retry | FAULT = 2);
      if accepted then
        accept_flit(f);
      elsif !replay_wait then
        distance := seq_distance(expected, f.seq);
        if distance < SEQ_MOD / 2 then
          error_event();
        end;
      end;
    elsif outcome = 1 | outcome = 2 then
      if !replay_wait | outcome = 1 then
        error_event();
      end;
    end;
  end;
end;

-- without a replay timer a flit lost whole before the link idles is never sent again
rule "far transmitter's replay timer"
  FAULT != 8 & far_base != far_top & far_send = far_top
==>
begin
  far_send := far_base;
  clear_contexts(far_context);
end;

rule "replay timeout"
  replay_wait & !request_pending
==>
begin
  request_pending := true;
end;

rule "receiver's transmitter sends a flit"
  reverse_count < REVERSE_DEPTH
==>
begin
  reverse[reverse_count].ack := ack_seq;
  reverse[reverse_count].request := request_pending;
  reverse[reverse_count].id := retry;
  reverse_count := reverse_count + 1;
  request_pending := false;
end;

ruleset lost : boolean do
  rule "reverse link delivers"
    reverse_count > 0
  ==>
  var
    r : reverse_flit_t;
    freed : seq_t;
  begin
    r := reverse[0];
    for i : 0..REVERSE_DEPTH-1 do
      if i + 1 < REVERSE_DEPTH then
        reverse[i] := reverse[i + 1];
      end;
    end;
    undefine reverse[REVERSE_DEPTH-1];
    reverse_count := reverse_count - 1;

    if !lost then
      freed := seq_distance(far_base, seq_add(r.ack, 1));
      if freed > window_size() then
        error "acknowledgement outside the replay buffer";
      end;
      for i : 0..REPLAY_FLITS-1 do
        if i < freed then
          alias flit : far_replay[(far_base + i) % REPLAY_FLITS] do
            for j : slot_t do
              flit[j].present := false;
              undefine flit[j].stream;
              undefine flit[j].pool;
              undefine flit[j].serial;
            end;
          end;
        end;
      end;
      -- an acknowledgement that overtakes a replay skips flits not yet re-sent, whose headers
      -- the receiver's contexts already hold, so the transmitter's contexts must go
      if seq_distance(far_base, far_send) < freed then
        far_send := seq_add(r.ack, 1);
        if FAULT != 6 then
          clear_contexts(far_context);
        end;
      end;
      far_base := seq_add(r.ack, 1);

      if r.request then
        far_send := far_base;
        far_echo := r.id;
        if FAULT != 3 then
          clear_contexts(far_context);
        end;
      end;
    end;
  end;
end;

rule "bridge takes a message"
  queue_count > 0
==>
begin
  if queue[0].serial != delivered then
    error "message delivered out of order, twice or rebuilt wrongly";
  end;
  delivered := (delivered + 1) % SERIAL_MOD;
  pending[queue[0].pool] := pending[queue[0].pool] + 1;
  for i : 0..QUEUE_ENTRIES-2 do
    queue[i] := queue[i + 1];
  end;
  undefine queue[QUEUE_ENTRIES-1];
  queue_count := queue_count - 1;
end;

-- credit returns ride the receiver's own flits, whose replay delivers them
ruleset pool : pool_t do
  rule "credit return reaches the far transmitter"
    pending[pool] > 0
  ==>
  begin
    far_credit[pool] := far_credit[pool] + pending[pool];
    if FAULT = 4 then
      far_credit[pool] := far_credit[pool] - 1;
    end;
    pending[pool] := 0;
  end;
end;

-- invariants

function uncommitted(pool : pool_t) : 0..REPLAY_FLITS*SLOTS;
var
  total : 0..REPLAY_FLITS*SLOTS;
begin
  total := 0;
  for i : 0..REPLAY_FLITS-1 do
    if i < seq_distance(expected, far_top) then
      for j : slot_t do
        alias m : far_replay[(expected + i) % REPLAY_FLITS][j] do
          if m.present & m.pool = pool then
            total := total + 1;
          end;
        end;
      end;
    end;
  end;
  return total;
end;

-- delivered, then queued, then not yet committed: one unbroken run of serial numbers
function serials_in_order() : boolean;
var
  next : serial_t;
begin
  next := delivered;
  for i : 0..QUEUE_ENTRIES-1 do
    if i < queue_count then
      if queue[i].serial != next then
        return false;
      end;
      next := (next + 1) % SERIAL_MOD;
    end;
  end;
  for i : 0..REPLAY_FLITS-1 do
    if i < seq_distance(expected, far_top) then
      for j : slot_t do
        alias m : far_replay[(expected + i) % REPLAY_FLITS][j] do
          if m.present then
            if m.serial != next then
              return false;
            end;
            next := (next + 1) % SERIAL_MOD;
          end;
        end;
      end;
    end;
  end;
  return next = far_serial;
end;

invariant "expected flit inside the far transmitter's window"
  seq_distance(far_base, expected) <= window_size()
  & seq_distance(far_base, far_send) <= window_size();

invariant "every message sent is delivered, queued or awaiting commit, once and in order"
  serials_in_order();

invariant "credit conservation"
  forall p : pool_t do
    far_credit[p] + uncommitted(p) + in_use(p) + pending[p] = pool_size(p)
  end;

liveness "can always drain to idle"
  !replay_wait & !request_pending & forward_count = 0 & reverse_count = 0
  & far_base = far_top & far_send = far_top & expected = far_top
  & queue_count = 0 & pending[0] = 0 & pending[1] = 0;
