-- Translation tracker pipeline

-- Rule choices
-- SEES_PREVIOUS_ALLOCATION false hides the entry allocated in the previous
-- cycle from the compare. FREE_SAME_CYCLE false frees an entry one cycle after
-- its count reached zero, from the registered count. WALK_COVERS_PAUSE_CYCLE false
-- ends the release walk before a lookup of the same queue in the pause cycle.
const
  SEES_PREVIOUS_ALLOCATION: true;
  FREE_SAME_CYCLE: true;
  WALK_COVERS_PAUSE_CYCLE: true;

-- Sizes
const
  QUEUES: 2;
  MAX_FRAGMENTS: 3;
  CAM: 3;
  PAGES: 2;
  FAULTS: 3;

type
  Queue: 0..QUEUES-1;
  QueueChoice: 0..QUEUES;
  Position: 0..MAX_FRAGMENTS;
  Index: 0..MAX_FRAGMENTS-1;
  CamIndex: 0..CAM-1;
  CamChoice: 0..CAM;
  Page: 0..PAGES-1;
  HostPage: 0..QUEUES*PAGES-1;
  Count: 0..QUEUES*MAX_FRAGMENTS;
  CamState: enum { CamFree, CamRequested, CamValid, CamFaulted };

  CamEntry: record
    state: CamState;
    queue: Queue;
    page: Page;
    count: Count;
  end;

  IssueStage: record
    valid: boolean;
    queue: Queue;
    index: Index;
    entry: CamIndex;
  end;

var
  cam: array [CamIndex] of CamEntry;
  result: array [CamIndex] of HostPage;
  last_allocation: CamIndex;
  request_fifo: array [CamIndex] of CamIndex;
  request_count: 0..CAM;
  outstanding: array [CamIndex] of boolean;
  outstanding_queue: array [CamIndex] of Queue;
  outstanding_page: array [CamIndex] of Page;
  lookup_pointer: array [Queue] of Position;
  issue_pointer: array [Queue] of Position;
  fragment_entry: array [Queue] of array [Index] of CamIndex;
  paused: array [Queue] of boolean;
  walking: array [Queue] of boolean;
  walk_pointer: array [Queue] of Position;
  walk_end: array [Queue] of Position;
  issue_stage: IssueStage;
  faults_left: 0..FAULTS;
  finished_toggle: boolean;

-- Workload
-- Queue 0 has two fragments on page 0 back to back, then one on page 1.
-- Queue 1 has one fragment on page 0, a different key from queue 0's, then
-- two on page 1.
function fragments_of(q: Queue): Position;
begin
  return 3;
end;

function page_of(q: Queue; i: Index): Page;
begin
  if (q = 0 & i = 2) | (q = 1 & i >= 1) then return 1; endif;
  return 0;
end;

function translation(q: Queue; p: Page): HostPage;
begin
  return q * PAGES + p;
end;

function live(e: CamIndex): boolean;
begin
  return cam[e].state = CamRequested | cam[e].state = CamValid;
end;

function holders(e: CamIndex): Count;
var n: Count;
begin
  n := 0;
  for q: Queue do
    for i: Index do
      if !isundefined(fragment_entry[q][i]) then
        if fragment_entry[q][i] = e then
          n := n + 1;
        endif;
      endif;
    endfor;
  endfor;
  return n;
end;

function all_issued(): boolean;
begin
  return forall q: Queue do issue_pointer[q] = fragments_of(q) endforall;
end;

startstate "reset"
begin
  for e: CamIndex do
    cam[e].state := CamFree;
    undefine cam[e].queue;
    undefine cam[e].page;
    cam[e].count := 0;
    outstanding[e] := false;
  endfor;
  undefine result;
  undefine last_allocation;
  undefine request_fifo;
  request_count := 0;
  undefine outstanding_queue;
  undefine outstanding_page;
  for q: Queue do
    lookup_pointer[q] := 0;
    issue_pointer[q] := 0;
    paused[q] := false;
    walking[q] := false;
  endfor;
  undefine fragment_entry;
  undefine walk_pointer;
  undefine walk_end;
  issue_stage.valid := false;
  undefine issue_stage.queue;
  undefine issue_stage.index;
  undefine issue_stage.entry;
  faults_left := FAULTS;
  finished_toggle := false;
end;

-- One clock cycle
-- look: queue whose next fragment is looked up (QUEUES for none)
-- issue: queue whose head fragment is issued (QUEUES for none)
-- answer: entry whose ATS answer arrives (CAM for none)
-- resume: queue whose resume command arrives (QUEUES for none)
ruleset look: QueueChoice; issue: QueueChoice; answer: CamChoice; fault: boolean;
        request_ready: boolean; resume: QueueChoice do
  rule "cycle"
    (answer < CAM | !fault)
    & (look = QUEUES
       | (!paused[look] & lookup_pointer[look] < fragments_of(look)))
    & (issue = QUEUES
       | (!paused[issue] & issue_pointer[issue] < lookup_pointer[issue]
          & cam[fragment_entry[issue][issue_pointer[issue]]].state = CamValid))
    & (answer = CAM | (outstanding[answer] & (!fault | faults_left > 0)))
    & (resume = QUEUES | (paused[resume] & !walking[resume]))
  ==>
  var increment: array [CamIndex] of 0..1;
      decrement: array [CamIndex] of Count;
      next_count: Count;
      allocate: boolean;
      allocated: CamIndex;
      hit: boolean;
      found: boolean;
      p: Page;
      e: CamIndex;
      pause: array [Queue] of boolean;
      walk_step: array [Queue] of boolean;
      walk_done: array [Queue] of boolean;
      pop: boolean;
      was_zero: array [CamIndex] of boolean;
  begin
    for i: CamIndex do
      increment[i] := 0;
      decrement[i] := 0;
      was_zero[i] := cam[i].count = 0 & (cam[i].state = CamValid | cam[i].state = CamFaulted);
    endfor;
    allocate := false;
    hit := false;

    -- check the read data of last cycle's issue
    if issue_stage.valid then
      assert result[issue_stage.entry]
             = translation(issue_stage.queue, page_of(issue_stage.queue, issue_stage.index))
             "read built from another page's translation";
    endif;

    -- compare and allocate
    if look < QUEUES then
      p := page_of(look, lookup_pointer[look]);
      for i: CamIndex do
        if live(i) & cam[i].queue = look & cam[i].page = p
           & (SEES_PREVIOUS_ALLOCATION | isundefined(last_allocation) | last_allocation != i) then
          assert !hit "two live entries match one lookup";
          hit := true;
          e := i;
        endif;
      endfor;
      if !hit then
        found := false;
        for i: CamIndex do
          if !found & cam[i].state = CamFree then
            found := true;
            allocate := true;
            allocated := i;
            e := i;
          endif;
        endfor;
      endif;
      if hit | allocate then
        increment[e] := 1;
      endif;
    endif;

    -- issue the head fragment
    if issue < QUEUES then
      decrement[fragment_entry[issue][issue_pointer[issue]]] :=
        decrement[fragment_entry[issue][issue_pointer[issue]]] + 1;
    endif;

    -- detect a fault at the head of each queue
    for q: Queue do
      pause[q] := !paused[q] & issue_pointer[q] < lookup_pointer[q]
                  & cam[fragment_entry[q][issue_pointer[q]]].state = CamFaulted;
    endfor;

    -- release walk, one fragment per queue and cycle
    for q: Queue do
      walk_step[q] := false;
      walk_done[q] := false;
      if walking[q] then
        if walk_pointer[q] < walk_end[q] then
          walk_step[q] := true;
          decrement[fragment_entry[q][walk_pointer[q]]] :=
            decrement[fragment_entry[q][walk_pointer[q]]] + 1;
        else
          walk_done[q] := true;
        endif;
      endif;
    endfor;

    -- take the ATS answer
    if answer < CAM then
      if !(cam[answer].state = CamRequested & cam[answer].queue = outstanding_queue[answer]
           & cam[answer].page = outstanding_page[answer]) then
        error "ATS answer for an entry that is not requested";
      endif;
    endif;

    -- send the oldest request
    pop := request_ready & request_count > 0;

    -- update the lookup side
    if look < QUEUES & (hit | allocate) then
      fragment_entry[look][lookup_pointer[look]] := e;
      lookup_pointer[look] := lookup_pointer[look] + 1;
    endif;

    -- update the issue side
    issue_stage.valid := false;
    undefine issue_stage.queue;
    undefine issue_stage.index;
    undefine issue_stage.entry;
    if issue < QUEUES then
      issue_stage.valid := true;
      issue_stage.queue := issue;
      issue_stage.index := issue_pointer[issue];
      issue_stage.entry := fragment_entry[issue][issue_pointer[issue]];
      undefine fragment_entry[issue][issue_pointer[issue]];
      issue_pointer[issue] := issue_pointer[issue] + 1;
    endif;

    -- update the pause state
    for q: Queue do
      if walk_step[q] then
        undefine fragment_entry[q][walk_pointer[q]];
        walk_pointer[q] := walk_pointer[q] + 1;
      endif;
      if walk_done[q] then
        walking[q] := false;
        undefine walk_pointer[q];
        undefine walk_end[q];
        lookup_pointer[q] := issue_pointer[q];
      endif;
      if pause[q] then
        paused[q] := true;
        walking[q] := true;
        walk_pointer[q] := issue_pointer[q];
        if WALK_COVERS_PAUSE_CYCLE then
          walk_end[q] := lookup_pointer[q];
        elsif look = q & (hit | allocate) then
          walk_end[q] := lookup_pointer[q] - 1;
        else
          walk_end[q] := lookup_pointer[q];
        endif;
      endif;
      if resume = q then
        paused[q] := false;
      endif;
    endfor;

    -- send the request
    if pop then
      outstanding[request_fifo[0]] := true;
      outstanding_queue[request_fifo[0]] := cam[request_fifo[0]].queue;
      outstanding_page[request_fifo[0]] := cam[request_fifo[0]].page;
      for i: CamIndex do
        if i + 1 < request_count then
          request_fifo[i] := request_fifo[i + 1];
        endif;
      endfor;
      request_count := request_count - 1;
      undefine request_fifo[request_count];
    endif;

    -- write the answer
    if answer < CAM then
      outstanding[answer] := false;
      undefine outstanding_queue[answer];
      undefine outstanding_page[answer];
      if fault then
        cam[answer].state := CamFaulted;
        faults_left := faults_left - 1;
      else
        cam[answer].state := CamValid;
        result[answer] := translation(cam[answer].queue, cam[answer].page);
      endif;
    endif;

    -- count references and free
    for i: CamIndex do
      assert cam[i].count + increment[i] >= decrement[i] "reference count below zero";
      next_count := cam[i].count + increment[i] - decrement[i];
      cam[i].count := next_count;
      if (FREE_SAME_CYCLE & next_count = 0 & (cam[i].state = CamValid | cam[i].state = CamFaulted))
         | (!FREE_SAME_CYCLE & was_zero[i]) then
        cam[i].state := CamFree;
        undefine cam[i].queue;
        undefine cam[i].page;
      endif;
    endfor;

    -- allocate the new entry
    undefine last_allocation;
    if allocate then
      assert cam[allocated].state = CamFree "allocated entry is in use";
      cam[allocated].state := CamRequested;
      cam[allocated].queue := look;
      cam[allocated].page := p;
      undefine result[allocated];
      last_allocation := allocated;
      request_fifo[request_count] := allocated;
      request_count := request_count + 1;
    endif;
  end;
endruleset;

rule "finished"
  all_issued()
==>
begin
  finished_toggle := !finished_toggle;
end;

-- Ownership
invariant "reference count equals the fragments that hold the entry"
  forall e: CamIndex do cam[e].count = holders(e) endforall;

invariant "held entry has the fragment's queue and page"
  forall q: Queue do forall i: Index do
    isundefined(fragment_entry[q][i])
    | (cam[fragment_entry[q][i]].state != CamFree
       & cam[fragment_entry[q][i]].queue = q
       & cam[fragment_entry[q][i]].page = page_of(q, i))
  endforall endforall;

invariant "one live entry per page"
  forall e: CamIndex do forall f: CamIndex do
    e = f | !live(e) | !live(f) | cam[e].queue != cam[f].queue | cam[e].page != cam[f].page
  endforall endforall;

invariant "requested entry has its request queued or outstanding"
  forall e: CamIndex do
    (cam[e].state = CamRequested)
    = (outstanding[e] | exists i: CamIndex do i < request_count & request_fifo[i] = e endexists)
  endforall;

invariant "walk leaves no reference behind"
  forall q: Queue do
    !paused[q] | walking[q]
    | forall i: Index do i < issue_pointer[q] | isundefined(fragment_entry[q][i]) endforall
  endforall;

-- Progress
liveness "every fragment issues"
  all_issued();
