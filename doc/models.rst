Protocol models
===============

The order and replay rules of the block are checked in two explicit-state
Murphi models before the RTL of the tracker, issuer, order tracking and stitcher
is written. The message model follows the messages between the units and their
neighbours. The tracker model follows the translation tracker cycle by cycle.
Both are at the smallest sizes at which requests collide. The rules that they
check are those of the design specification, sections "Pools and reserves",
"Issue in order within a queue", "Translation tracker" and "Faults and order",
and of the interface specification, section "Page-request events and resumes".

Running the models
------------------

You run the models with ``make model``, which is not part of CI. Each model
is turned into a C verifier, compiled with ``-O2 -mcx16`` and run on 8 threads
(``MODEL_THREADS``). Logs and verifiers go to ``build/model/``. The run fails
when a model finds an error or can't be built.

``make model-cases`` runs each model with one of its rules broken, from the
edits in ``tests/cases/model/``, and fails unless every such run gives a
counterexample. ``make model-alternatives`` runs the message model with the
other resume rule described under Decisions.

Idle fields are undefined (an empty pool slot, a freed CAM entry, a tag that is
not live, a fragment not yet split or already sent), so that equal states
compare equal. A read of an undefined field is an error in the verifier.

Message model
-------------

``model/messages.m`` has two queues and two pages. Queue 0 sends one packet of
one scatter-gather entry that crosses from page 0 into page 1, as two fragments.
Queue 1 sends two packets of one fragment each, both on page 0. The first of
them needs two chunks. Every step of a unit is one rule, and the two neighbours
that answer in any order (the ATS cache and the host) are sets of outstanding
requests that can be answered in any order.

================== ======= ===================================================
Pool               Size    Reserve
================== ======= ===================================================
Fragment ring      3       one per queue, one shared
Chunks             6       two per queue, two shared (one even, one odd)
Entry records      3       one per queue, one shared
CAM                2       none (the specification has none)
Tags               6       ring index and allocation parity
Parking lines      2       one per queue
================== ======= ===================================================

The pools follow the RTL's allocation. Ring entry q and chunks 2q and 2q+1 are
queue q's reserve, and a freed place returns to the side that its index gives.
The splitter takes a shared ring entry, else its queue's own, and chooses the
chunks on their own in the same way, so a fragment may hold a shared entry with
reserved chunks or the reverse. A fragment of two chunks takes one even and one
odd shared chunk, else both of its queue's. While the queue in focus lacks space,
the other queues take only their reserves (``HOLD_BACK``). The queue in focus is
the one that the stitcher sends while its packet is not whole and it lacks
space, else a queue whose packet the splitter has started and that lacks space.
A new packet takes shared space only while more than ``RING_MARGIN`` shared
entries and ``CHUNK_MARGIN`` shared chunks are free, or, as in release 1.1,
while no packet is open (a paused queue's started packet counts as open) and one
scatter-gather entry holds the whole packet with at most ``RING_MARGIN``
fragments after its first, if all its fragments find shared space or no other
queue has fragments left to cut.

The environment has at most two ATS faults (on any request), one core reset and
one event reset at any point. The management complex answers each event with
one resume. It may be told at the start never to answer one queue's events
(withheld), which stands for a page that is never served.

The model reports an error when:

* an ATS answer reaches an entry that is not requested, or a completion
  arrives for a tag that is not live (a message that the state does not expect)
* a ring entry, chunk, entry record or tag is taken while another fragment holds
  it, or a line is written into another fragment's chunk
* a queue's reserved ring entry or chunk is held by another queue's fragment
* a CAM entry's count differs from the number of fragments that refer to it, or
  a fragment refers to an entry of another queue or page
* a fragment's payload is not the translation of its own queue and page, taken
  through the entry record and page offset on a replay
* a queue's fragments reach the sink out of order, a packet starts inside
  another of the same queue, or two queues' packets interleave where neither is
  parked
* no rule can fire before every queue that is not withheld has sent all of its
  packets.

The last check stands for deadlock and for progress. Every rule moves a pointer
forward or spends a bounded budget (faults, resets), so the state graph has no
cycle and a state where no rule can fire is the only way to miss the goal. With
one queue withheld, the goal asks only that the other queue finishes, so an
unpaused queue must make progress while the other stays paused for good. The same
goal written as a Murphi liveness property was checked once, on the rule set of
``make model-alternatives``, and passed in 308 s. That run had the earlier pool
rule, with both places of a fragment from one side, and was not repeated.

What the message model leaves out:

* host lines beyond two per fragment, the payload buffer's bank groups, write
  queue and read yield, and beats on the output stream (the stitcher sends a
  whole fragment in one step, and parking is checked by the interleaving rule,
  not by its byte count)
* the splitter's round robin and the descriptor input (``desc_pause``, holding
  space, register writes); queues are split in any order
* the cycle timing of the tracker, which the tracker model covers
* a third fault, a second reset of either kind, and more than two queues
* the margin for new packets at its true size: the RTL's 16 entries and 32
  chunks scale to 0 with one shared entry and two shared chunks, so in the model
  the margin never holds a new packet back. ``make model`` therefore also runs
  the model with a margin of one entry and two chunks (``messages_margin1``),
  where queue 0's packet of two fragments can start on the margin only by the
  exemption of a whole packet
* the exemption's test that no other queue holds an entry: the model has every
  scatter-gather entry present from the start and asks whether another queue has
  fragments left to cut, where the RTL looks only at the entry that the splitter
  is cutting for each queue, not at its waiting and back entries or the input
  register. The RTL's test is the weaker one, so the model's proof does not
  cover the rule as the RTL writes it (design review E10)
* the stitcher's take-ahead queue of release 1.1: the model releases a
  fragment's ring entry and chunks in the one step that sends it, where the RTL
  releases the ring entry when it takes a fragment whose lines are all in, up to
  eight fragments ahead of the one it reads, and the chunks after the last line.
  A model of the take as its own step, across packets, was expected to run past
  the five-minute limit and was not written
* the splitter's focus as the RTL registers it: the RTL takes the queue whose
  packet it is cutting, one packet at a time, and sets its starved flag one cycle
  after a failed attempt, where the model takes any queue with a started packet
  that lacks space now (only queue 0 has packets of two fragments). Nor does it
  have the RTL's candidate rule while the focus queue waits and no started
  packet can be cut, under which release 1.1.2 tried no queue while a paused
  queue held the shared space (design review H12): the model splits queues in
  any order, so its goal could not show that stall
* the alternation of one-chunk fragments between the even and odd shared chunks
  (the model takes the lowest free chunk)
* the effect of holding shared space back for the queue in focus. Queue 0 does
  come into focus, but at this size that never changes a choice: the run with
  ``HOLD_BACK`` false reaches the same 8,323,556 states. A workload with more
  fragments per queue would be needed, and none was run.
* cutting one packet at a time and the stitcher's order among queues, which
  change only performance in the model's terms.

Tracker model
-------------

``model/tracker.m`` steps the tracker one clock cycle per rule. Each cycle chooses
which queue's next fragment is looked up (or none), which queue's head fragment
is issued (or none), which outstanding ATS request is answered and whether it
faults, whether the ATS request port is ready, and whether a resume arrives for
a paused queue whose walk has ended. Everything else follows from the registers.
Queue 0 has two fragments on page 0 and one on page 1. Queue 1 has one on page
0 and two on page 1. The CAM has three entries (``make model`` also runs it with
two), and up to three answers may fault.

The model holds these registers and tables:

* the CAM entries with their state (free, requested, valid, faulted), key (queue
  and page) and count
* the result table, written when a valid answer arrives and read in the cycle
  after issue
* the ATS request queue in allocation order, and the requests outstanding at
  the ATS cache
* per queue, the lookup and issue pointers, the pause flag and the walk pointer
* per fragment, the CAM entry it refers to.

It has only the stall and bypass that the specification states. The compare and
allocate take one cycle, and a lookup sees the entry allocated in the cycle
before. A miss with no free entry stalls the lookup. An entry is freed in the
cycle in which its updated count is 0 and it is not requested. The walk releases
one fragment per queue and cycle.

The model reports an error when an answer reaches an entry that is not
requested, when two live entries hold one page of one queue, when a count differs
from the fragments that refer to the entry or falls below zero, when a fragment
refers to a free entry or one of another page, when a walk leaves a reference
behind, when a read is built from another page's translation, and when a state
is reached from which some fragment can never be issued (a Murphi liveness
property) or in which every rule leaves the state unchanged.

What the tracker model leaves out:

* the ring, chunks, tags and stitcher, which the message model covers
* a resume that arrives during the walk, which the message model covers
* the read port of the result memory shared with other reads, and the event
  port.

Results
-------

The runs below are those of ``make model`` and ``make model-cases`` on the
shared 15-core machine, 3 threads each (``MODEL_THREADS=3``), and 2 threads for
the run with the event after the walk. ``make model`` took 396 s in all.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time
     - Result
   * - messages
     - 8,323,556
     - 254 s
     - no error
   * - tracker, CAM of 3
     - 303,081
     - 112 s
     - no error, liveness proved
   * - tracker, CAM of 2
     - 28,377
     - 7 s
     - no error, liveness proved
   * - messages, event after the walk
     - 5,528,668
     - 172 s
     - no error

.. list-table::
   :header-rows: 1

   * - Broken rule
     - Counterexample
     - Check that fails
   * - resume ignored during the walk
     - the queue stays paused for good
     - deadlock
   * - packet starts only when its last fragment is in the ring
     - the oldest packet waits for a ring entry that only its own first
       fragment can free
     - deadlock
   * - compare misses the entry allocated the cycle before
     - back-to-back lookups on one page allocate two entries
     - one live entry per page
   * - free from the registered count
     - a lookup hits an entry in the cycle it is freed
     - held entry has the fragment's queue and page
   * - walk ends before the pause cycle's lookup
     - a reference of the pausing queue is never released
     - walk leaves no reference behind

Each counterexample is a testbench case: the case names the sequence, the
failure and the observable check.

Run model-1.1 is ``make model`` on release 1.1's rules, 8 threads each, with
the layout running beside it (5 min 22 s in all). ``make model-cases`` on the
same rules gave every broken rule's counterexample again, in 50 s:

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time
     - Result
   * - messages
     - 9,543,792
     - 85 s
     - no error
   * - messages, margin of one entry and two chunks
     - 8,508,680
     - 86 s
     - no error
   * - tracker, CAM of 3
     - 303,081
     - 99 s
     - no error
   * - tracker, CAM of 2
     - 28,377
     - 6 s
     - no error

Decisions
---------

The specification left these points open, and the models fix them:

* Lookups come from a lookup pointer per queue into the ring, and any queue
  may be chosen in a cycle. With one lookup queue in split order, a paused
  queue's fragments that are split but not looked up would block every other
  queue. A replay sets the queue's lookup pointer back to k when the walk ends.
* The walk covers every fragment of the queue looked up up to and including the
  cycle of the pause. Lookups of the queue stop from the next cycle until the
  resume.
* An entry is freed from its count after that cycle's hit and releases, so a
  valid or faulted entry always has a count above 0, and a hit never races a
  free.
* The event is queued at the pause, and a resume that arrives during the walk
  waits at the head of the resume queue until the walk ends. Queuing the event
  when the walk ends and ignoring an early resume also holds, with fewer states.
* A fragment takes its ring entry and its chunks each on its own, shared first,
  else from its queue's reserve, as the RTL does. The model reaches both mixed
  cases (a shared entry with reserved chunks and the reverse), as two runs with
  an invariant against each showed, and finds no loss or deadlock.
* The walk and the issuer need each looked-up fragment's CAM entry index, for
  which the ring word has no field. The tracker keeps a 5-bit index per ring
  entry.
* The models treat an ATS answer for an entry that is not requested, and a
  completion for a tag that is not live, as errors. Neither occurs, because an
  entry is freed only after its answer and the neighbours discard their
  outstanding work at a core reset. The block still ignores both, as the
  interface specification states.
* A tag's allocation parity is never needed with issue in order: the model
  checks at each issue that the tag is not live.

Two further results bear on the RTL. At a pause every reference of the queue
belongs to a fragment from k on, because issue is in order and releases its
reference. The walk therefore ends with the count of every entry of the queue
at 0, and a single-cycle clear of those counts would do the same (this is not
modelled). A resume carries only the queue, and after an event reset the core
queues again an event that the management complex may already hold. Two resumes
can then come for one pause, and the second can end a later pause of the same
queue early. That replay faults again and sends another event. The message
model finds no loss or deadlock from this.
