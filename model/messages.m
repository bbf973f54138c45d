-- Order and replay messages

-- Rule choices
-- The event is queued at the pause, and a resume that arrives during the
-- release walk waits at the head of the resume queue until the walk ends.
-- RESUME_HELD false ignores it instead. EVENT_AFTER_WALK true queues the event
-- when the walk ends. EARLY_ELIGIBLE false starts a packet only when its last
-- fragment is in the ring. HOLD_BACK false lets every queue take shared space
-- while the queue in focus lacks it.
const
  EVENT_AFTER_WALK: false;
  RESUME_HELD: true;
  EARLY_ELIGIBLE: true;
  HOLD_BACK: true;

-- Sizes
const
  QUEUES: 2;
  PER_QUEUE: 2;
  FRAGMENTS: 4;
  RING: 3;
  CHUNKS: 6;
  RING_MARGIN: 0;
  CHUNK_MARGIN: 0;
  RECORDS: 3;
  RECORDS_SHARED: 1;
  CAM: 2;
  TAGS: 6;
  PAGES: 2;
  FAULTS: 2;
  FIFO_DEPTH: 3;
  CORE_RESETS: 1;
  EVENT_RESETS: 1;

type
  Queue: 0..QUEUES-1;
  Fragment: 0..FRAGMENTS-1;
  Position: 0..PER_QUEUE;
  RingIndex: 0..RING-1;
  Chunk: 0..CHUNKS-1;
  RecordIndex: 0..RECORDS-1;
  SgEntry: 0..2;
  CamIndex: 0..CAM-1;
  Tag: 0..TAGS-1;
  Page: 0..PAGES-1;
  HostPage: 0..QUEUES*PAGES-1;
  Line: 0..1;
  FifoCount: 0..FIFO_DEPTH;
  FifoIndex: 0..FIFO_DEPTH-1;
  CamState: enum { CamFree, CamRequested, CamValid, CamFaulted };

  FragmentState: record
    ring: RingIndex;
    chunk: array [Line] of Chunk;
    record_index: RecordIndex;
    entry: CamIndex;
    issued: boolean;
    lines: 0..2;
  end;

  CamEntry: record
    state: CamState;
    queue: Queue;
    page: Page;
    count: 0..FRAGMENTS;
    host: HostPage;
  end;

  AtsRequest: record
    present: boolean;
    queue: Queue;
    page: Page;
  end;

  HostRead: record
    present: boolean;
    fragment: Fragment;
    host: HostPage;
    pending: array [Line] of boolean;
  end;

  Event: record
    queue: Queue;
    page: Page;
  end;

var
  -- splitter and pools
  split_pointer: array [Queue] of Position;
  ring_owner: array [RingIndex] of Fragment;
  ring_parity: array [RingIndex] of 0..1;
  chunk_owner: array [Chunk] of Fragment;
  chunk_data: array [Chunk] of HostPage;
  record_owner: array [RecordIndex] of SgEntry;
  record_page: array [RecordIndex] of Page;
  record_reserve: array [RecordIndex] of boolean;
  records_shared_used: 0..RECORDS_SHARED;
  record_reserve_used: array [Queue] of boolean;
  current_record: array [Queue] of RecordIndex;
  fragment: array [Fragment] of FragmentState;

  -- tracker
  cam: array [CamIndex] of CamEntry;
  lookup_pointer: array [Queue] of Position;

  -- issuer and pause state
  issue_pointer: array [Queue] of Position;
  paused: array [Queue] of boolean;
  walking: array [Queue] of boolean;
  walk_pointer: array [Queue] of Position;
  stitch_paused: array [Queue] of boolean;
  tag_owner: array [Tag] of Fragment;

  -- stitcher and sink
  stitch_busy: boolean;
  stitch_queue: Queue;
  head: array [Queue] of Position;
  parked: array [Queue] of boolean;
  sink_position: array [Queue] of Position;
  sink_open: array [Queue] of boolean;

  -- neighbours
  ats: array [CamIndex] of AtsRequest;
  faults_left: 0..FAULTS;
  host: array [Tag] of HostRead;
  event_fifo: array [FifoIndex] of Event;
  event_count: FifoCount;
  resume_fifo: array [FifoIndex] of Queue;
  resume_count: FifoCount;
  management_pending: array [Queue] of FifoCount;
  withhold: array [Queue] of boolean;
  core_resets_left: 0..CORE_RESETS;
  event_resets_left: 0..EVENT_RESETS;

-- Workload
-- Queue 0 sends one packet of one entry that crosses from page 0 into page 1.
-- Queue 1 sends two one-fragment packets on page 0, the first needing two chunks.
function queue_of(f: Fragment): Queue;
begin
  return f / PER_QUEUE;
end;

function fragment_at(q: Queue; p: Position): Fragment;
begin
  return q * PER_QUEUE + p;
end;

function sg_entry_of(f: Fragment): SgEntry;
begin
  if f <= 1 then return 0; endif;
  return f - 1;
end;

function page_offset(f: Fragment): Page;
begin
  if f = 1 then return 1; endif;
  return 0;
end;

function true_page(f: Fragment): Page;
begin
  return page_offset(f);
end;

function line_count(f: Fragment): Line;
begin
  if f = 2 then return 1; endif;
  return 0;
end;

function first_of_entry(f: Fragment): boolean;
begin
  return f != 1;
end;

function last_of_entry(f: Fragment): boolean;
begin
  return f != 0;
end;

function first_of_packet(f: Fragment): boolean;
begin
  return f != 1;
end;

function last_of_packet(f: Fragment): boolean;
begin
  return f != 0;
end;

function packet_end_position(f: Fragment): Position;
begin
  if f <= 1 then return 1; endif;
  return f - 2;
end;

function translation(q: Queue; p: Page): HostPage;
begin
  return q * PAGES + p;
end;

-- Pool places
-- Ring entry q and chunks 2q and 2q+1 are queue q's reserve, the others are
-- shared. The shared chunks alternate even and odd, and a fragment of two
-- chunks takes one of each. A freed place returns to the side its index gives.
function ring_shared_free(): 0..RING;
var n: 0..RING;
begin
  n := 0;
  for r: RingIndex do
    if r >= QUEUES & isundefined(ring_owner[r]) then n := n + 1; endif;
  endfor;
  return n;
end;

function chunks_shared_free(): 0..CHUNKS;
var n: 0..CHUNKS;
begin
  n := 0;
  for c: Chunk do
    if c >= 2 * QUEUES & isundefined(chunk_owner[c]) then n := n + 1; endif;
  endfor;
  return n;
end;

function shared_pair_free(): boolean;
begin
  return (exists c: Chunk do c >= 2 * QUEUES & c % 2 = 0 & isundefined(chunk_owner[c]) endexists)
       & (exists c: Chunk do c >= 2 * QUEUES & c % 2 = 1 & isundefined(chunk_owner[c]) endexists);
end;

function next_fragment(q: Queue): Fragment;
begin
  return fragment_at(q, split_pointer[q]);
end;

-- A packet is open from the cut of its first fragment until the cut of its
-- last, paused or not
function packet_open(q: Queue): boolean;
begin
  return split_pointer[q] < PER_QUEUE & !first_of_packet(next_fragment(q));
end;

-- Count the fragments of a packet after its first one f
function later_fragments(f: Fragment): Position;
begin
  return packet_end_position(f) - f % PER_QUEUE;
end;

-- A new packet takes shared space only above the margin. While no packet is
-- open, a packet that one entry holds whole may take the margin if its later
-- fragments fit in it, two chunks each. It must then find all its fragments
-- free, unless no other queue has fragments left to cut.
function admitted(q: Queue): boolean;
var f: Fragment;
begin
  f := next_fragment(q);
  if !first_of_packet(f)
     | (ring_shared_free() > RING_MARGIN & chunks_shared_free() > CHUNK_MARGIN) then
    return true;
  endif;
  return !(exists p: Queue do packet_open(p) endexists)
       & sg_entry_of(f) = sg_entry_of(fragment_at(q, packet_end_position(f)))
       & later_fragments(f) <= RING_MARGIN
       & ((ring_shared_free() > later_fragments(f) & chunks_shared_free() >= 2 * (later_fragments(f) + 1))
          | !(exists p: Queue do p != q & split_pointer[p] < PER_QUEUE endexists));
end;

function ring_fits(q: Queue; shared: boolean): boolean;
begin
  return (shared & ring_shared_free() > 0) | isundefined(ring_owner[q]);
end;

function chunks_fit(q: Queue; shared: boolean): boolean;
begin
  if line_count(next_fragment(q)) = 1 then
    return (shared & shared_pair_free())
         | (isundefined(chunk_owner[2 * q]) & isundefined(chunk_owner[2 * q + 1]));
  endif;
  return (shared & chunks_shared_free() > 0)
       | isundefined(chunk_owner[2 * q]) | isundefined(chunk_owner[2 * q + 1]);
end;

function splitting(q: Queue): boolean;
begin
  return !paused[q] & split_pointer[q] < PER_QUEUE;
end;

-- The queue in focus: the one that the stitcher sends while its packet is not
-- whole and it lacks space, else one whose packet the splitter has started
-- and that lacks space. Only whole packets of one fragment start without it.
function lacks_space(q: Queue): boolean;
begin
  return splitting(q) & !first_of_packet(next_fragment(q))
       & !(ring_fits(q, true) & chunks_fit(q, true));
end;

function in_focus(q: Queue): boolean;
begin
  if stitch_busy & lacks_space(stitch_queue) then
    return stitch_queue = q;
  endif;
  return lacks_space(q);
end;

function shared_allowed(q: Queue): boolean;
begin
  return admitted(q)
       & !(HOLD_BACK & exists p: Queue do p != q & in_focus(p) endexists);
end;

function space_fits(q: Queue): boolean;
begin
  return ring_fits(q, shared_allowed(q)) & chunks_fit(q, shared_allowed(q));
end;

function record_fits(q: Queue): boolean;
var f: Fragment;
begin
  f := fragment_at(q, split_pointer[q]);
  return !first_of_entry(f)
       | records_shared_used < RECORDS_SHARED
       | !record_reserve_used[q];
end;

function waiting_for_ring(q: Queue): boolean;
begin
  return splitting(q) & !space_fits(q);
end;

function fragment_page(f: Fragment): Page;
begin
  return record_page[fragment[f].record_index] + page_offset(f);
end;

function head_ready(q: Queue): boolean;
var f: Fragment;
begin
  if head[q] >= PER_QUEUE | head[q] >= split_pointer[q] then return false; endif;
  f := fragment_at(q, head[q]);
  return fragment[f].issued;
end;

function eligible(q: Queue): boolean;
var f: Fragment;
begin
  f := fragment_at(q, head[q]);
  return split_pointer[q] > packet_end_position(f)
       | (EARLY_ELIGIBLE & waiting_for_ring(q));
end;

function queue_done(q: Queue): boolean;
begin
  return sink_position[q] = PER_QUEUE;
end;

-- Entry release
procedure release_reference(e: CamIndex);
begin
  assert cam[e].count > 0 "reference count below zero";
  cam[e].count := cam[e].count - 1;
  if cam[e].count = 0 & (cam[e].state = CamValid | cam[e].state = CamFaulted) then
    cam[e].state := CamFree;
    undefine cam[e].queue;
    undefine cam[e].page;
    undefine cam[e].host;
  endif;
end;

-- Event queue
procedure push_event(q: Queue; p: Page);
begin
  assert event_count < FIFO_DEPTH "event queue overflow";
  event_fifo[event_count].queue := q;
  event_fifo[event_count].page := p;
  event_count := event_count + 1;
end;

procedure push_event_of(q: Queue);
begin
  push_event(q, fragment_page(fragment_at(q, issue_pointer[q])));
end;

procedure clear_event_fifos();
begin
  undefine event_fifo;
  event_count := 0;
  undefine resume_fifo;
  resume_count := 0;
end;

-- Core state after reset
procedure reset_core();
begin
  for q: Queue do
    split_pointer[q] := 0;
    record_reserve_used[q] := false;
    undefine current_record[q];
    lookup_pointer[q] := 0;
    issue_pointer[q] := 0;
    paused[q] := false;
    walking[q] := false;
    undefine walk_pointer[q];
    stitch_paused[q] := false;
    head[q] := 0;
    parked[q] := false;
    sink_position[q] := 0;
    sink_open[q] := false;
  endfor;
  undefine ring_owner;
  for r: RingIndex do
    ring_parity[r] := 0;
  endfor;
  undefine chunk_owner;
  undefine chunk_data;
  undefine record_owner;
  undefine record_page;
  undefine record_reserve;
  records_shared_used := 0;
  undefine fragment;
  for e: CamIndex do
    cam[e].state := CamFree;
    undefine cam[e].queue;
    undefine cam[e].page;
    cam[e].count := 0;
    undefine cam[e].host;
    ats[e].present := false;
    undefine ats[e].queue;
    undefine ats[e].page;
  endfor;
  undefine tag_owner;
  for t: Tag do
    host[t].present := false;
    undefine host[t].fragment;
    undefine host[t].host;
    undefine host[t].pending;
  endfor;
  stitch_busy := false;
  undefine stitch_queue;
  clear_event_fifos();
end;

ruleset w: 0..QUEUES do
  startstate "start"
  begin
    reset_core();
    faults_left := FAULTS;
    core_resets_left := CORE_RESETS;
    event_resets_left := EVENT_RESETS;
    for q: Queue do
      management_pending[q] := 0;
      withhold[q] := (w = q);
    endfor;
  end;
endruleset;

-- Splitter
ruleset q: Queue do
  rule "split"
    splitting(q) & space_fits(q) & record_fits(q)
  ==>
  var f: Fragment;
      r: RingIndex;
      shared: boolean;
      found: boolean;
      n: 0..CHUNKS;
  begin
    f := next_fragment(q);
    shared := shared_allowed(q);

    -- take a shared ring entry, else the queue's own
    if shared & ring_shared_free() > 0 then
      found := false;
      for i: RingIndex do
        if !found & i >= QUEUES & isundefined(ring_owner[i]) then
          r := i;
          found := true;
        endif;
      endfor;
    else
      r := q;
    endif;
    assert isundefined(ring_owner[r]) "ring entry taken while held";
    ring_owner[r] := f;
    ring_parity[r] := 1 - ring_parity[r];
    fragment[f].ring := r;

    -- take shared chunks, else the queue's own, each choice on its own
    if line_count(f) = 1 then
      if shared & shared_pair_free() then
        for c: Chunk do
          if c >= 2 * QUEUES & isundefined(chunk_owner[c]) & isundefined(fragment[f].chunk[c % 2]) then
            chunk_owner[c] := f;
            fragment[f].chunk[c % 2] := c;
          endif;
        endfor;
      else
        chunk_owner[2 * q] := f;
        chunk_owner[2 * q + 1] := f;
        fragment[f].chunk[0] := 2 * q;
        fragment[f].chunk[1] := 2 * q + 1;
      endif;
    else
      n := 0;
      for c: Chunk do
        if n = 0 & isundefined(chunk_owner[c])
           & (c >= 2 * QUEUES & shared | c / 2 = q & !(shared & chunks_shared_free() > 0)) then
          chunk_owner[c] := f;
          fragment[f].chunk[0] := c;
          n := 1;
        endif;
      endfor;
      assert n = 1 "no free chunk although the test allowed one";
    endif;

    -- take an entry record for the first fragment of an entry
    if first_of_entry(f) then
      found := false;
      for i: RecordIndex do
        if !found & isundefined(record_owner[i]) then
          found := true;
          record_owner[i] := sg_entry_of(f);
          record_page[i] := true_page(f) - page_offset(f);
          record_reserve[i] := records_shared_used >= RECORDS_SHARED;
          if record_reserve[i] then
            record_reserve_used[q] := true;
          else
            records_shared_used := records_shared_used + 1;
          endif;
          current_record[q] := i;
        endif;
      endfor;
      assert found "no free entry record although the count allows one";
    endif;
    fragment[f].record_index := current_record[q];
    if last_of_entry(f) then
      undefine current_record[q];
    endif;

    fragment[f].issued := false;
    fragment[f].lines := 0;
    split_pointer[q] := split_pointer[q] + 1;
  end;
endruleset;

-- Tracker lookup
ruleset q: Queue do
  rule "lookup"
    !paused[q] & lookup_pointer[q] < split_pointer[q]
    & exists e: CamIndex do cam[e].state = CamFree
        | ((cam[e].state = CamRequested | cam[e].state = CamValid)
           & cam[e].queue = q
           & cam[e].page = fragment_page(fragment_at(q, lookup_pointer[q])))
      endexists
  ==>
  var f: Fragment;
      p: Page;
      hit: boolean;
  begin
    f := fragment_at(q, lookup_pointer[q]);
    p := fragment_page(f);
    hit := false;
    for e: CamIndex do
      if (cam[e].state = CamRequested | cam[e].state = CamValid)
         & cam[e].queue = q & cam[e].page = p then
        assert !hit "two live entries hold one page";
        hit := true;
        cam[e].count := cam[e].count + 1;
        fragment[f].entry := e;
      endif;
    endfor;
    if !hit then
      for e: CamIndex do
        if !hit & cam[e].state = CamFree then
          hit := true;
          cam[e].state := CamRequested;
          cam[e].queue := q;
          cam[e].page := p;
          cam[e].count := 1;
          fragment[f].entry := e;

          -- send the ATS request for the new entry
          assert !ats[e].present "second request on one ATS tag";
          ats[e].present := true;
          ats[e].queue := q;
          ats[e].page := p;
        endif;
      endfor;
    endif;
    lookup_pointer[q] := lookup_pointer[q] + 1;
  end;
endruleset;

-- ATS answers, any order
ruleset e: CamIndex; fault: boolean do
  rule "ats answer"
    ats[e].present & (!fault | faults_left > 0)
  ==>
  begin
    if cam[e].state = CamRequested & cam[e].queue = ats[e].queue & cam[e].page = ats[e].page then
      if fault then
        cam[e].state := CamFaulted;
        faults_left := faults_left - 1;
      else
        cam[e].state := CamValid;
        cam[e].host := translation(ats[e].queue, ats[e].page);
      endif;
      if cam[e].count = 0 then
        cam[e].state := CamFree;
        undefine cam[e].queue;
        undefine cam[e].page;
        undefine cam[e].host;
      endif;
    else
      error "ATS answer for an entry that is not requested";
    endif;
    ats[e].present := false;
    undefine ats[e].queue;
    undefine ats[e].page;
  end;
endruleset;

-- Issuer, in order within a queue
ruleset q: Queue do
  rule "issue"
    !paused[q] & issue_pointer[q] < lookup_pointer[q]
    & cam[fragment[fragment_at(q, issue_pointer[q])].entry].state = CamValid
  ==>
  var f: Fragment;
      e: CamIndex;
      t: Tag;
      r: RingIndex;
  begin
    f := fragment_at(q, issue_pointer[q]);
    e := fragment[f].entry;
    r := fragment[f].ring;
    t := ring_parity[r] * RING + r;
    assert isundefined(tag_owner[t]) "tag issued while still live";
    tag_owner[t] := f;

    -- send the read
    assert !host[t].present "second read on one tag";
    host[t].present := true;
    host[t].fragment := f;
    host[t].host := cam[e].host;
    for l: Line do
      host[t].pending[l] := l <= line_count(f);
    endfor;

    release_reference(e);
    undefine fragment[f].entry;
    fragment[f].issued := true;
    stitch_paused[q] := false;

    -- free the entry record after the entry's last fragment
    if last_of_entry(f) then
      if record_reserve[fragment[f].record_index] then
        record_reserve_used[q] := false;
      else
        records_shared_used := records_shared_used - 1;
      endif;
      undefine record_owner[fragment[f].record_index];
      undefine record_page[fragment[f].record_index];
      undefine record_reserve[fragment[f].record_index];
    endif;
    issue_pointer[q] := issue_pointer[q] + 1;
  end;

  rule "pause"
    !paused[q] & issue_pointer[q] < lookup_pointer[q]
    & cam[fragment[fragment_at(q, issue_pointer[q])].entry].state = CamFaulted
  ==>
  begin
    paused[q] := true;
    stitch_paused[q] := true;
    walking[q] := true;
    walk_pointer[q] := issue_pointer[q];
    if !EVENT_AFTER_WALK then
      push_event_of(q);
    endif;
  end;

  -- Release walk
  rule "walk"
    walking[q] & walk_pointer[q] < lookup_pointer[q]
  ==>
  var f: Fragment;
  begin
    f := fragment_at(q, walk_pointer[q]);
    release_reference(fragment[f].entry);
    undefine fragment[f].entry;
    walk_pointer[q] := walk_pointer[q] + 1;
  end;

  rule "walk end"
    walking[q] & walk_pointer[q] = lookup_pointer[q]
  ==>
  begin
    walking[q] := false;
    undefine walk_pointer[q];
    lookup_pointer[q] := issue_pointer[q];
    if EVENT_AFTER_WALK then
      push_event_of(q);
    endif;
  end;
endruleset;

-- Host completions, any order
ruleset t: Tag; l: Line do
  rule "completion"
    host[t].present & host[t].pending[l]
  ==>
  var f: Fragment;
      c: Chunk;
  begin
    if isundefined(tag_owner[t]) then
      error "completion for a tag that is not live";
    endif;
    f := tag_owner[t];
    assert f = host[t].fragment "tag reused for another read";
    c := fragment[f].chunk[l];
    assert chunk_owner[c] = f "line written into another fragment's chunk";
    assert isundefined(chunk_data[c]) "line written twice";
    chunk_data[c] := host[t].host;
    fragment[f].lines := fragment[f].lines + 1;
    host[t].pending[l] := false;

    -- free the tag after its last line
    if fragment[f].lines = line_count(f) + 1 then
      undefine tag_owner[t];
      host[t].present := false;
      undefine host[t].fragment;
      undefine host[t].host;
      undefine host[t].pending;
    endif;
  end;
endruleset;

-- Stitcher
ruleset q: Queue do
  rule "start packet"
    !stitch_busy & head_ready(q)
    & (parked[q]
       | (eligible(q) & !exists p: Queue do parked[p] & head_ready(p) endexists))
  ==>
  begin
    stitch_busy := true;
    stitch_queue := q;
    parked[q] := false;
  end;
endruleset;

rule "send fragment"
  stitch_busy & head_ready(stitch_queue)
  & fragment[fragment_at(stitch_queue, head[stitch_queue])].lines
    = line_count(fragment_at(stitch_queue, head[stitch_queue])) + 1
==>
var q: Queue;
    f: Fragment;
    r: RingIndex;
begin
  q := stitch_queue;
  f := fragment_at(q, head[q]);

  -- check at the sink
  assert sink_position[q] = head[q] "fragment out of order";
  for l: Line do
    if l <= line_count(f) then
      assert chunk_data[fragment[f].chunk[l]] = translation(q, true_page(f)) "payload from the wrong page";
    endif;
  endfor;
  for p: Queue do
    if p != q & sink_open[p] then
      assert parked[p] "packets interleaved without a parked queue";
    endif;
  endfor;
  if first_of_packet(f) then
    assert !sink_open[q] "packet started inside another";
  endif;
  sink_open[q] := !last_of_packet(f);
  sink_position[q] := sink_position[q] + 1;

  -- free the ring entry and its chunks
  r := fragment[f].ring;
  assert ring_owner[r] = f "ring entry held by another fragment";
  undefine ring_owner[r];
  for l: Line do
    if l <= line_count(f) then
      undefine chunk_owner[fragment[f].chunk[l]];
      undefine chunk_data[fragment[f].chunk[l]];
    endif;
  endfor;
  undefine fragment[f];
  head[q] := head[q] + 1;
  if last_of_packet(f) then
    stitch_busy := false;
    undefine stitch_queue;
  endif;
end;

rule "park"
  stitch_busy & !head_ready(stitch_queue) & stitch_paused[stitch_queue]
==>
begin
  parked[stitch_queue] := true;
  stitch_busy := false;
  undefine stitch_queue;
end;

-- Management complex
rule "take event"
  event_count > 0
==>
begin
  assert management_pending[event_fifo[0].queue] < FIFO_DEPTH "too many events";
  management_pending[event_fifo[0].queue] := management_pending[event_fifo[0].queue] + 1;
  for i: FifoIndex do
    if i + 1 < event_count then
      event_fifo[i] := event_fifo[i + 1];
    endif;
  endfor;
  event_count := event_count - 1;
  undefine event_fifo[event_count];
end;

ruleset q: Queue do
  rule "send resume"
    management_pending[q] > 0 & !withhold[q] & resume_count < FIFO_DEPTH
  ==>
  begin
    resume_fifo[resume_count] := q;
    resume_count := resume_count + 1;
    management_pending[q] := management_pending[q] - 1;
  end;
endruleset;

-- Resume at the core; a resume for a queue that is not paused is ignored
rule "take resume"
  resume_count > 0 & !(RESUME_HELD & walking[resume_fifo[0]])
==>
var q: Queue;
begin
  q := resume_fifo[0];
  if paused[q] & !walking[q] then
    paused[q] := false;
  endif;
  for i: FifoIndex do
    if i + 1 < resume_count then
      resume_fifo[i] := resume_fifo[i + 1];
    endif;
  endfor;
  resume_count := resume_count - 1;
  undefine resume_fifo[resume_count];
end;

-- Resets
rule "event reset"
  event_resets_left > 0
==>
begin
  event_resets_left := event_resets_left - 1;
  clear_event_fifos();

  -- send the event of every paused queue again
  for q: Queue do
    if paused[q] & (!walking[q] | !EVENT_AFTER_WALK) then
      push_event_of(q);
    endif;
  endfor;
end;

rule "core reset"
  core_resets_left > 0
==>
begin
  core_resets_left := core_resets_left - 1;
  reset_core();
end;

-- Counts for the invariants
function holders(e: CamIndex): 0..FRAGMENTS;
var n: 0..FRAGMENTS;
begin
  n := 0;
  for f: Fragment do
    if !isundefined(fragment[f].ring) & !isundefined(fragment[f].entry) then
      if fragment[f].entry = e then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function record_counts_match(): boolean;
var records: 0..RECORDS;
begin
  records := 0;
  for r: RecordIndex do
    if !isundefined(record_owner[r]) then records := records + 1; endif;
  endfor;
  for q: Queue do
    if record_reserve_used[q] then records := records - 1; endif;
  endfor;
  return records = records_shared_used;
end;

-- Ownership
invariant "ring entry owned by its fragment"
  forall f: Fragment do
    isundefined(fragment[f].ring) | ring_owner[fragment[f].ring] = f
  endforall;

invariant "chunk owned by its fragment"
  forall c: Chunk do
    isundefined(chunk_owner[c])
    | (!isundefined(fragment[chunk_owner[c]].ring)
       & exists l: Line do
           l <= line_count(chunk_owner[c]) & fragment[chunk_owner[c]].chunk[l] = c
         endexists)
  endforall;

invariant "reference count equals the fragments that hold the entry"
  forall e: CamIndex do cam[e].count = holders(e) endforall;

invariant "held entry has the fragment's queue and page"
  forall f: Fragment do
    isundefined(fragment[f].ring) | isundefined(fragment[f].entry)
    | (cam[fragment[f].entry].state != CamFree
       & cam[fragment[f].entry].queue = queue_of(f)
       & cam[fragment[f].entry].page = true_page(f))
  endforall;

invariant "requested entry has its request outstanding"
  forall e: CamIndex do
    (cam[e].state = CamRequested) = ats[e].present
  endforall;

invariant "record counts"
  record_counts_match();

invariant "reserved ring entry and chunks held only by their queue"
  (forall r: RingIndex do
     r >= QUEUES | isundefined(ring_owner[r]) | queue_of(ring_owner[r]) = r
   endforall)
  & (forall c: Chunk do
       c >= 2 * QUEUES | isundefined(chunk_owner[c]) | queue_of(chunk_owner[c]) = c / 2
     endforall);

-- Progress
-- Every rule advances a pointer or spends a bounded budget (faults, resets),
-- so the state graph has no cycle. A state where no rule can fire is then
-- the only way to miss the goal, and the run reports it as a deadlock. The
-- goal asks a queue whose events are never served (withheld) for nothing,
-- so the other queue must finish while it stays paused.
rule "finished"
  forall q: Queue do queue_done(q) | withhold[q] endforall
==>
begin
end;
