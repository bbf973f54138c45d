Design specification
====================

The transmit gather translator (``txg``) turns scatter-gather entries in I/O
virtual addresses into byte-packed packets. It translates each page through the
device's ATS cache, reads the data from host memory and sends it on a 512-bit
AXI4-Stream to the transmit pipeline, in order within each of 16 queues. The
NIC carries two blocks, one per PCIe Gen5 x16 host link. The block is one flat
level on ASAP7 with the metal stack cut at M7, runs at 1.06 GHz (943 ps), and
holds 21 SRAM macros. It was planned at about 47,000 placed cells and
synthesizes to about 75,000 (see Size). What you see at its ports is given in
the interface specification. This document gives how the block works, how it
is sized and how it is laid out.

``TRACKER_DEPTH`` sets the number of pages in flight. It is 16 by default, the
depth that the first synthesis found nearest the planned cell count, and may be
set from 16 to 32.

Units
-----

Every unit is one module in its own file. Every macro, clock gate and
synchronizer is reached through a wrapper.

.. list-table::
   :header-rows: 1
   :widths: 18 22 45 15

   * - Unit
     - Module
     - Job
     - Macros
   * - Descriptor input
     - ``txg_desc_in``
     - accepts 256-bit beats, decodes register writes, holds the registers,
       drives ``desc_pause``
     - none
   * - Splitter
     - ``txg_splitter``
     - holds three entries per queue, cuts one packet at a time at 512-byte
       boundaries into fragments, holds the pools and reserves and gives each
       fragment its ring entry, chunks and entry record
     - none
   * - Translation tracker
     - ``txg_tracker``
     - CAM of ``TRACKER_DEPTH`` pages keyed by queue and IOVA page, sends
       translation requests and takes the answers
     - results, 32x46
   * - Read issuer
     - ``txg_issuer``
     - issues each queue's fragments in order as their pages are translated,
       builds the read request
     - none
   * - Order tracking
     - ``txg_order``
     - per-queue fragment lists, the packets offered to the stitcher, pause,
       release walk and replay state
     - fragment ring 128x64, entry list 64x64
   * - Payload buffer
     - ``txg_paybuf``, four ``txg_paybuf_slice``
     - 64 KB in 1,024 lines, tag table, completion write path, read port for the
       stitcher
     - sixteen 256x128, tag table two 128x64
   * - Stitcher
     - ``txg_stitcher``
     - reads lines in packet order, byte-aligns fragments, parks paused packets,
       drives the payload stream
     - none
   * - Event port
     - ``txg_event``
     - page-request events out and resumes in, across to ``ev_clk``
     - none

Data flow
---------

A descriptor beat holds one scatter-gather entry or one register write. The
descriptor input decodes it and passes entries to the splitter, which holds three
entries per queue, the one being cut and two waiting. A fragment lies inside one
512-byte-aligned block, so it never crosses a 4 KB page and its completion is at
most eight lines.

The splitter cuts one packet at a time. It stays on the queue whose packet it has
started until that packet's last fragment is cut, while the queue has an entry
and can get a ring entry and chunks. When that queue has no entry left, the
splitter waits up to 12 cycles for the queue's next entry, which the sender
brings soon after the queue's pause falls, and then serves the other queues
round robin, packets already started first. While that queue waits for a ring
entry or chunks, the other queues cut only packets that they have already
started, so that a packet's reads leave together rather than spread among the
reads of packets started on the reserves. With no such packet to cut, the
splitter waits for shared space, except while a queue is paused. A paused queue
can hold the shared space until its resume, and a queue's mark that it lacks
space changes only when it is tried, so the waiting queue is then tried again
and cuts on its own reserve once that is free. A queue whose packet is being cut
gives one fragment every three cycles (its entry is read, cut and written back),
and different queues give one fragment per cycle. Cutting fragment by fragment
round robin kept 16 packets open at once, more than the ring holds, and the
sixteen-queue workload reached only 85% of line rate. One packet at a time keeps
one or two packets open, so packets become whole in the ring soon after their
first fragment, and the workload reaches 100%.

The splitter holds up to three entries of each queue that are not yet fully cut
into fragments: the entry being cut, a waiting entry and a back entry.
``desc_pause[q]`` is 1 in the cycle that begins at the edge at which an entry of
queue q is accepted. It is also 1 in the cycle that begins at edge t when, in the
cycle before, queue q held two or more such entries (the one accepted at edge t-1
counts), or while the queue is paused by a translation fault. After a cycle with
the pause low, a sender that reacts one cycle late can send two more beats, so
three held entries per queue are enough. A beat that breaks the interface's
sending rule, a fourth entry of the queue, finds no place and is discarded. An
entry takes 6 cycles from its acceptance to the cut of its only fragment, and a
256-byte entry must come every 4 cycles for one queue to reach line rate. With
two held entries and the pause high while any entry was held, one queue of
256-byte entries reached 66.7% of line rate (run line-rate). To rise at the accepting edge, the pause flops
decode the beat at the pin, in parallel with the input register. This is the only logic
between a pin and its first flop, and it must fit in the descriptor port's
380 ps budget.

Three held entries give one queue line rate only with a sender that acts on
``desc_pause`` within one register stage. A sender with a second register stage
on the pause keeps the sending rule but reaches 88.8% of line rate on one queue
(``+test=queues``, design review M3). A fourth held entry with the pause at three
would cover that sender, at 16 x 82 bits and their selection into the cut
pipeline beside the north edge's port registers, in the fixed outline. Release
1.1 keeps three entries, because the interface already makes the next entry's
sending at the first edge that the rule allows the condition for one queue at
line rate, and the slower sender loses no beat.

Each fragment is looked up in the tracker's CAM by queue and page. The CAM
compares and allocates in one cycle, so a fragment on the page that the previous
cycle allocated finds that entry. A miss allocates an entry and queues a
translation request, and the requests leave in allocation order. The answer's
host page is written into the result memory.

The issuer keeps, for each queue, the next fragment to issue, and issues it as
soon as its entry is valid. It picks among ready queues round robin, one read per
cycle. The tag is {parity, ring index} and the tag table records the fragment's
chunks and line count. Completion lines pass the input registers under their
pins, the tag lookup, the address computation and the write queue into the
payload buffer, and set the line's valid bit when the write retires.

The stitcher is offered a queue only when the queue's head fragment has been
issued and has all its lines in the buffer. Among the offered queues it starts,
in this order of preference:

#. a parked queue
#. a whole packet whose last fragment has all its lines, or whose lines the host
   brings in time (below), the one whose last read left first
#. when no whole packet is offered, an early start (see Pools and reserves),
   round robin among the queues that wait for space.

A whole packet whose last fragment still lacks lines is offered only when the
host brings its lines no later than the stitcher reads them. The order block
counts the lines issued to the host and the completion lines returned, less
those that the buffer drops, and keeps for each queue the line count of the
last packet issued to its end and the point in the host's stream of lines at
which its last read ends, and the same for the oldest such packet while later
ones are issued behind it. Once the oldest leaves, the next one's point is known
only if that packet is the last issued, and otherwise it goes with its lines in.
The oldest whole packet is offered when its point lies no further ahead of the
lines returned than its line count plus the stitcher's backlog (counted as at
least 6 lines) less 6 lines of start latency. The offer needs the host to stream
(a completion line in each of the last 15 cycles) and 32 lines waiting in the
buffer (completion lines in, less those dropped and those read), and it lapses
once the lines returned have passed the packet's end by 8 lines while its lines
are not all in. Until 32 lines wait, packets go only with
their lines in, and the stitcher's waits build the lag that hides its start
latency at each change of packet; while completions come at line rate the lag
only grows. The rule relies on the host returning each read's lines in order,
one read after another. A packet taken before its lines can hold the stitcher
for up to a host latency (103 cycles in one case of release 1.1's workload). A
whole packet that is not offered does not bar an early start: a queue that waits
for space would otherwise starve while another queue keeps a whole packet
waiting for its lines (``+test=order``).

Lines of one queue arrive about in order, so the arrival of a packet's last
fragment stands for the whole packet. Where a queue holds three or more whole
packets, or is paused, the head fragment's lines decide. A queue paused by a
fault is always offered, so that it sends up to its fault point. The queue
being sent stays offered, so a started packet can always finish, and a queue
popped in the last two cycles is left out while another is offered, because its
offer still describes the old head.

The stitcher sends one packet to its end before it starts another, reads each
line only once its valid bit is set, and byte-aligns the fragments into 64-byte
beats.

Pools and reserves
------------------

A fragment holds its chunks from the splitter until the stitcher has read its
last line. It holds its ring entry until the stitcher takes it with all its
lines in the buffer, because its ring word has then been read and its tag has
completed. The stitcher takes up to eight answered fragments ahead of the one
whose lines it reads, so a fragment whose lines are all in gives up its ring
entry when it is taken rather than when the reader reaches it. A fragment taken
before its lines are all in (inside a packet that started early) keeps its ring
entry until its last line has been read, so that its tag is not used again
while lines of it are still to come. Each queue has its own reserve, and no queue can take
another queue's reserve, so every queue that is not paused keeps flowing however
many queues are paused. A fragment takes shared resources while they last, and
otherwise its queue's reserve. The ring entry and the chunks are chosen each on
its own, so a fragment may hold a shared ring entry with reserved chunks or the
reverse.

Reserves are fixed places. Queue q's reserve is ring entry q, chunks 2q and
2q+1, and entry record q, and the shared places are the others. A release
names only the ring entry and its chunks, and each freed place returns to the
side that its index gives.

Two rules keep shared space for the packets that have started:

* While the queue that the stitcher sends lacks shared resources and its packet
  is not yet whole, or else while the queue whose packet the splitter is
  cutting lacks them, shared ring entries and chunks go to that queue alone,
  and the other queues use their reserves.
* The first fragment of a new packet takes shared resources only while more
  than 16 shared ring entries and 32 shared chunks are free, so that packets
  already started can be completed. While no packet is open (a paused queue's
  started packet counts as open), a packet that one entry holds whole, with at
  most 16 fragments after its first, is exempt if all its fragments find a
  shared ring entry and two shared chunks each, or if no other queue holds an
  entry. Nothing then waits for the margin, and once that packet has started it
  is open, so every other new packet again needs the margin. The splitter
  follows a packet of more than one fragment from its first pick, so that
  when such a packet waits for the margin, the other queues are held to their
  reserves until it has its space. The queue whose packet the stitcher sends
  and waits on is still picked beside it, because only that queue's next
  fragment lets the stitcher go on and free the space. It takes its reserve
  until it lacks space, and then the first rule gives it the shared space.

.. list-table::
   :header-rows: 1
   :widths: 20 14 18 12 36

   * - Pool
     - Size
     - Reserved
     - Shared
     - Held
   * - Fragment ring
     - 128 entries
     - 1 per queue
     - 112
     - from the split until the stitcher takes the fragment with all its lines
       in, else until the fragment is sent
   * - Chunks (4 lines)
     - 256
     - 2 per queue; 4 for parking
     - 220
     - from the split until the fragment is sent
   * - Parking lines
     - 16 lines
     - 1 per queue
     - none
     - from a mid-packet pause until the packet goes on
   * - Entry list
     - 64 records
     - 1 per queue
     - 48
     - from an entry's first fragment until its last fragment has issued
   * - Translation entries
     - ``TRACKER_DEPTH``
     - none
     - all
     - from the lookup until no fragment refers to the entry and its answer
       has come back
   * - Tags
     - 256
     - none
     - all
     - from issue until every line has arrived

The sizes follow from the buffer and the line rate:

* The buffer has 1,024 lines of 64 bytes (64 KB), which is 256 chunks of four
  lines. A chunk is one macro address.
* Chunks 252 to 255 hold the 16 parking lines (queue q uses line q mod 4 of chunk
  252 + q/4). The other 252 chunks go with ring entries.
* A reserve is one ring entry with two chunks, enough for any fragment, so every
  queue can always move one fragment. The reserves take 16 ring entries and 32
  chunks, which leaves 112 entries and 220 chunks shared.
* The shared chunks form an even and an odd half of 110 each. A fragment of
  five lines or more takes the lowest free chunk of each half, and fragments of
  one chunk take the two halves in turn.
* 128 ring entries of 256-byte fragments cover 512 lines, which is 512 cycles
  at line rate.
* A fragment's tag is {parity, ring index}, so 256 tags cover the 128 ring
  entries twice.
* The entry list records each entry's IOVA page, because a replay needs the
  page of every fragment again after the tracker has released it, and the
  64-bit ring word has no room for 52 more bits. Each fragment's ring word
  carries its page offset from the entry's first page.

The splitter makes a queue wait, in order, when the queue has no ring entry,
chunk or entry record left. It gives ring entries and chunks in split order, so
the oldest fragment always holds its space.

A packet becomes eligible for the stitcher when its last fragment is in the
ring. To avoid a deadlock when a packet is larger than the ring can hold for one
queue, a queue's oldest packet may also start early while the queue waits for a
ring entry or chunk, but only while no whole packet of any queue is offered.
Its later fragments then come in as the earlier ones are sent and free their
entries. The queue's own reserve guarantees that each later fragment finds an
entry.

Issue in order within a queue
-----------------------------

The issuer issues a queue's fragments strictly in order, each as soon as its
entry is valid. Queues do not wait for each other. In-order issue was chosen for
these reasons:

* When a queue pauses at fragment k, nothing of the queue after k has been
  issued, so no completion needs dropping and no chunk is freed while its lines
  are still in the write path.
* An older fragment always meets its fault first, so the fault point is always
  the oldest faulted fragment, and each pause sends exactly one event.
* Every ring allocation issues exactly once, so {parity, ring index} is a unique
  tag with no free list. A ring entry is freed only after all its lines have
  arrived, so its tag has completed.

The cost is that a queue's reads wait behind its oldest untranslated page. The
throughput budget already takes the ATS latency as the longest answer time, so
the line rate is unchanged, and other queues issue meanwhile.

Translation tracker
-------------------

A CAM entry is free, requested (request queued or sent), valid or faulted. Each
entry counts the fragments that refer to it, up to 128. Issuing a fragment
releases its reference. An entry is freed when its count is 0 and it is no
longer requested, so a late answer never lands in an entry that another queue
has taken. A lookup never hits a faulted entry, and allocates a new one
instead. A miss with no free entry stalls the lookup. The result memory holds
each valid entry's 46-bit host page.

Faults and order
----------------

When the next fragment k of queue q finds its entry faulted, q pauses at k:

#. Nothing of q from k on is issued.
#. A release walk drops the CAM references of q's fragments from k on.
#. One page-request event for (q, page of k) is queued for the event port.
#. The stitcher sends q's data up to fragment k, parks the partial output line
   (the bytes after the last full beat) in q's parking line with its byte count,
   and serves other queues.

q's fragments keep their ring entries, chunks and entry records, and q's older
fragments complete and are sent. The splitter cuts nothing more of q while it is
paused, during its release walk, or before its replay lookups have all been
made, so new fragments of q can't fill the CAM ahead of k. The walk waits at a
fragment whose replay lookup is still in the tracker, so that the reference
that the lookup brings back is released too.

A resume for q is acted on once the release walk has finished. q's fragments
from k on are then looked up again in order, with the page taken from the entry
record plus the fragment's page offset, and issued as usual. When k is issued
again, the stitcher takes up the packet, reading the parking line first. If k
faults again, q pauses again and sends another event. A resume for a queue that
is not paused is ignored. After an event reset alone, the core queues the event
of every paused queue again.

The order and replay rules are model-checked in Murphi before the RTL of the
tracker, issuer, order tracking and stitcher is written. One model covers the
messages between the units and the neighbours, with two queues, two pages, a
fault and every pool at its smallest useful size with the reserves. The other
covers the tracker pipeline cycle by cycle, with its CAM, its results and the
allocate and release paths.

Memories
--------

All 21 macros are ASAP7 fakeram views. Their Liberty is typical only, so every
timing figure through a macro carries a 10% derate and is an estimate. The
project writes a behavioural model of each macro with the pins of its LEF.

.. list-table::
   :header-rows: 1
   :widths: 20 24 8 16 32

   * - Use
     - Macro
     - Count
     - Size (um)
     - Ports
   * - Payload buffer
     - ``fakeram_256x128``
     - 16
     - 16.72 x 84.0
     - one read-or-write port, no write mask
   * - Translation results
     - ``fakeregfile_32x46``
     - 1
     - 6.08 x 16.8
     - one read, one write
   * - Tag table
     - ``fakeregfile_128x64``
     - 2
     - 8.36 x 33.6
     - one read, one write
   * - Fragment ring
     - ``fakeregfile_128x64``
     - 1
     - 8.36 x 33.6
     - one read, one write
   * - Entry list
     - ``fakeregfile_64x64``
     - 1
     - 8.36 x 28.0
     - one read, one write

The buffer is sliced by byte lane. Slice s holds bytes 16s to 16s+15 of every
line in four macros, one for each bank group. Line j of a fragment is line
j mod 4 of chunk c (its first chunk for j < 4, its second otherwise), stored in
bank group (j mod 4 + c) mod 4 at macro address c. Consecutive lines of a
fragment then fall in different macros, and the same line of many tags, which
the host can return together, spreads over all four groups.

In each cycle one bank group can be read, all four slices at one address, and up
to three other groups written. Reads have priority, and completion lines wait in
an 8-line write queue. Completions can't be held off, so the stitcher yields its
read cycle when the queue holds 6 or more lines. The queue's occupancy is
counted in the centre at the read address stage, and a read decided there
reaches the macros two cycles later. In those two cycles the lines already past
the tag lookup, at most two at one line per cycle, still enter the queue, and 6
plus 2 fills the 8 lines exactly. A parked line takes the queue's last slot,
and only while the queue holds 4 lines or fewer. No line is read before its
write has retired, so no bypass is needed.

Read path
---------

A buffer read reaches the payload output register in 6 cycles, counted from the
read address register. Every slice takes the same stages, because the quarters
of a line must meet at the aligner.

===== ====================================================== ===========
Edge  Register or step                                       Place
===== ====================================================== ===========
0     read address register                                  centre
1     slice-edge register                                    slice
2     macro access                                           slice
3     slice read register, after the bank-group multiplexer  slice
4     centre-edge register                                   centre
5     aligner                                                centre
6     output register                                        centre
===== ====================================================== ===========

A stall on ``tx_tready`` is absorbed by an 8-beat skid FIFO between the aligner
and the output register. The stitcher takes a credit for a FIFO slot at the read
address register, so a read is started only when its beat has a place, and no
beat is lost whatever ``tx_tready`` does. The output register loads through a
multiplexer selected by ``tx_tready``, not through a clock gate, because a clock
gate's enable must settle its setup time before the edge, which the ready
port's 380 ps budget does not leave after the buffering to 580 flops. For the
same reason the FIFO's next fill count, read pointer, load and valid are formed
for both values of ``tx_tready`` a cycle ahead, and the pin only selects
between them in front of their registers.

Throughput
----------

With the host answering at one line per cycle, the block takes one completion
line and sends one payload beat per cycle for fragments of 256 bytes or more. A
fragment holds its ring entry from the splitter until the stitcher takes it with
all its lines in the buffer (see Pools and reserves), so the latencies add. In the bounds below, the ATS latency is counted from a
request's transfer to its answer, and the host latency from a read request's
transfer to its first line.

A 256-byte fragment is four lines, so at line rate one starts every 4 cycles.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Limit
     - Derivation
     - Bound on the latencies
   * - Fragment ring, one queue
     - 112 shared entries plus the queue's reserve hold 113 fragments, which is
       452 cycles. Packets of one fragment may use the 16 entries of the margin
       while no packet is open.
     - ATS + host + about 23 cycles of the block's own pipeline <= 452 cycles
   * - Translation entries
     - with every fragment on its own page, a page starts every 4 cycles and
       holds its entry for the ATS latency and 9 cycles of its own (57 cycles
       measured at an ATS latency of 48)
     - ATS + 9 cycles <= 4 x ``TRACKER_DEPTH`` (64 cycles at the default 16,
       128 at 32)
   * - Entry list, one queue
     - with one fragment per entry, 49 records hold entries for 196 cycles from
       split to issue
     - ATS + the tracker's own cycles <= 196 cycles
   * - Chunks and tags
     - a 256-byte fragment on a 64-byte boundary uses one chunk, and every ring
       entry has two tags
     - not binding

For example, an ATS latency of 48 cycles and a host latency of 380 cycles meet
every bound. A 256-byte fragment on its own page then holds its ring entry for
449 to 451 cycles. In a two-fragment packet the first fragment waits about 4
cycles more for the second's lines, so at these latencies the one-queue ring
bound keeps no slack: a host latency of 381 cycles already loses line rate on
one queue. With every fragment
on its own page, 16 tracker entries are 14 in use on average, and the tracker
bound leaves 7 cycles, so ``TRACKER_DEPTH`` stays at 16. Fragments on
sequential pages share a translation entry, so the tracker bound is then far
from binding.

Line rate is specified up to an ATS latency of 48 cycles and a host latency of
380 cycles. The short-packet cases give these results there, at the block's
``TRACKER_DEPTH`` of 16, with the sender at its first allowed edge and, but for
the last two rows, the host returning each read's lines in order, one read after
another:

.. list-table:: Short packets at the specified latencies (run workload-1.1.2)
   :header-rows: 1

   * - Case
     - Queues
     - Result
     - Seeds and queue order
   * - 256-byte packets
     - 1
     - line rate
     - four seeds
   * - 256-byte packets
     - 4, 16
     - line rate
     - seeds 1 to 50, queues in turn and at random
   * - 256-byte packets, every entry on its own page
     - 16
     - line rate
     - four seeds, queues in turn
   * - 512-byte entries at offset 0x100 (two fragments)
     - 1
     - line rate
     - four seeds
   * - 512-byte entries at offset 0x100 (two fragments)
     - 4
     - 97.73% at worst
     - seeds 1 to 50, queues in turn and at random
   * - 512-byte entries at offset 0x100 (two fragments)
     - 16
     - 99.90% at worst
     - seeds 1 to 50, queues in turn and at random
   * - host sending a line of each due read in turn
     - 1
     - 98.68%
     - four seeds
   * - host sending a line of each due read in turn
     - 16
     - 95.73%
     - four seeds

The cases that miss are open items. ``make line-rate-latency`` prints, for each
case, the longest latency at which four seeds keep line rate with the queues in
turn. That figure moves with the queue order, the seed and ``TRACKER_DEPTH``, so
it is for information only and no bound for a host or ATS design.

The testbench's workload uses these two latencies. It prints
``FIGURE completion_line_pct`` and ``FIGURE payload_line_pct``, each the
percentage of cycles that moved a line in the 4,096 cycles that start at the
1,024th payload beat, on 256-byte-aligned entries whose lengths are multiples of
256 bytes. Both must be 100. Its default mix has packets of 1 to 4 entries of 256
to 2,048 bytes with no gaps, 30% of them a single 256- or 512-byte entry, and
takes the queues in turn. With ``+mix=plan`` it sends the workload mix of this
specification (1 to 4 entries of 256 to 4,096 bytes, a fifth of them after a
gap of up to 1,792 bytes), first with the queues in turn and then with each
packet sent to a queue drawn at random, and holds every case to line rate.
``make workload-plan`` runs that mix on seeds 1 to 40 in each order, in CI
(100.00% on every case, run workload-1.1.2). The short-packet run prints
``FIGURE short_completion_line_pct`` and ``FIGURE short_payload_line_pct`` the
same way, the lowest over its cases and seeds: one-fragment 256-byte packets on
one, four and sixteen queues and on their own pages, 512-byte entries at offset
0x100 on one, four and sixteen queues, and the interleaving host on one and
sixteen queues. Both must be 100 too. Runs on other alignments print their rates
for information.

The sixteen-queue workload on the default mix gave these figures (percent of line rate):

=============================================================== ========== =======
Design                                                          Completion Payload
=============================================================== ========== =======
fragments cut round robin, whole packets taken round robin      77.6       85.4
one packet cut at a time, whole packets in the order reads left 100.00     100.00
three held entries, early ring free, only arrived packets       100.00     100.00
whole-packet margin, eight fragments taken ahead (release 1.1)  100.00     100.00
reads in packet order, offers by line distance (release 1.1.2)  100.00     100.00
oldest mark kept, dropped lines not counted (release 1.1.3)     100.00     100.00
=============================================================== ========== =======

The last rows hold at the default ``TRACKER_DEPTH`` of 16. On 256-byte
fragments of one, four and sixteen queues, release 1.0 and 1.1 reach 100.00% each
way (runs line-rate and lr11-c). Release 1.0's payload figure was 100.00% on
seed 1 and 99.32% at worst over seeds 1 to 4; release 1.1's is 100.00% on each of
seeds 1 to 4 run in one chain, as the bench runs them, but a run started alone at
seed 2, 5 or 6 gives 99.32%, 99.19% and 99.98%. On release 1.1.2, 9 of seeds 1 to 60
run alone miss, at 99.10% at worst (run workload-1.1.2), and on release 1.1.3, 5 of
them at 99.37% (run workload-1.1.3).

Ring budget
~~~~~~~~~~~

A fragment holds its ring entry from the cycle in which the splitter allocates
it to the cycle in which the entry can be allocated again. At line rate a
256-byte fragment leaves every 4 cycles, so a case needs hold / 4 entries. It
can use 112 shared entries plus one reserve per queue (113, 116 and 128 on
one, four and sixteen queues), and the headroom is the usable entries times 4
less the hold. The hold is split into these parts:

* ATS wait, from the tracker's lookup to the cycle in which the fragment's
  translation entry is valid (a fragment that hits a valid entry waits 0).
* Issue to request, from the issuer's pick to the read request's transfer.
* Host latency, the model's 380 cycles plus the cycle of its output register.
* Queueing at the host, from the cycle in which the read is due to its first
  line.
* The lines, 3 cycles from the first to the fourth line.
* A late last line, the cycles by which the last line comes later than that.
* The wait to be taken, from the last line at the pin to the stitcher's take.
  It includes 3 cycles to the tag's release and at least 2 more to the take. A
  fragment that the stitcher takes before its lines are in counts 0 here.
* The block's own pipeline, the rest: the allocation to the lookup (1 cycle),
  the wait from a valid translation to the issue (the issuer serves each queue
  in order, one fragment every three cycles, so a page's fragments queue there
  when its translation returns), and the take to the release (2 cycles).

The figures below are means over the fragments allocated in each case's
4,096-cycle window, seeds 1 to 4, at an ATS latency of 48 and a host latency
of 380 cycles, on release 1.1 (run budget-1.1). A probe bound into the design
from outside the repository timed each fragment. The own-page cases on one and
four queues and the interleaving host on four queues are not in the testbench,
and were run from a copy of it with those cases added. Each case was started
alone (``+short_case``, ``+short_queues``), so its rates can differ from those
of the whole short-packet run on the same seeds.

.. list-table:: Ring hold by part, cycles per fragment (run budget-1.1)
   :header-rows: 1
   :widths: 26 7 8 8 8 8 6 8 8 9 8

   * - Case
     - Queues
     - ATS wait
     - Issue to request
     - Host latency
     - Queueing at the host
     - Lines
     - Late last line
     - Wait to be taken
     - Own pipeline
     - Hold
   * - 256-byte packets
     - 1
     - 41.9
     - 3.0
     - 381
     - 1.5
     - 3.0
     - 0.0
     - 8.0
     - 13.6
     - 452.0
   * - 256-byte packets
     - 4
     - 41.9
     - 3.0
     - 381
     - 13.7
     - 3.0
     - 0.0
     - 8.0
     - 13.4
     - 464.0
   * - 256-byte packets
     - 16
     - 30.8
     - 3.0
     - 381
     - 77.0
     - 3.0
     - 0.0
     - 8.0
     - 7.6
     - 510.4
   * - 256-byte packets, own pages
     - 1
     - 53.0
     - 3.0
     - 381
     - 0.0
     - 3.0
     - 0.0
     - 8.0
     - 4.0
     - 452.0
   * - 256-byte packets, own pages
     - 4
     - 53.0
     - 3.0
     - 381
     - 11.9
     - 3.0
     - 0.0
     - 8.0
     - 4.0
     - 463.9
   * - 256-byte packets, own pages
     - 16
     - 53.0
     - 3.0
     - 381
     - 58.8
     - 3.0
     - 0.0
     - 8.0
     - 4.2
     - 511.1
   * - 512-byte entries at 0x100
     - 1
     - 45.3
     - 3.0
     - 381
     - 0.0
     - 3.0
     - 0.0
     - 6.0
     - 12.7
     - 451.0
   * - 512-byte entries at 0x100
     - 4
     - 33.5
     - 3.0
     - 381
     - 40.9
     - 3.0
     - 0.0
     - 14.1
     - 13.0
     - 488.5
   * - 512-byte entries at 0x100
     - 16
     - 51.5
     - 3.0
     - 381
     - 44.5
     - 3.0
     - 0.0
     - 8.4
     - 6.0
     - 497.5
   * - Interleaving host
     - 1
     - 41.9
     - 3.0
     - 381
     - 0.0
     - 3.0
     - 1.5
     - 7.1
     - 14.7
     - 452.2
   * - Interleaving host
     - 4
     - 41.9
     - 3.0
     - 381
     - 0.0
     - 3.0
     - 9.5
     - 18.8
     - 13.3
     - 470.5
   * - Interleaving host
     - 16
     - 31.9
     - 3.0
     - 381
     - 0.0
     - 3.0
     - 52.3
     - 48.6
     - 7.5
     - 527.4

.. list-table:: Entries and headroom (run budget-1.1)
   :header-rows: 1
   :widths: 22 7 18 8 8 8 9 30

   * - Case
     - Queues
     - Rate, completion / payload (%), seeds 1 to 4
     - In use
     - Needed (hold / 4)
     - Usable
     - Headroom (cycles)
     - What a change must remove
   * - 256-byte packets
     - 1
     - 100.00 / 100.00 on each seed
     - 112.7
     - 113.0
     - 113
     - 0.0
     - nothing at these latencies
   * - 256-byte packets
     - 4
     - 100.00 / 100.00 on each seed
     - 115.7
     - 116.0
     - 116
     - 0.0
     - nothing
   * - 256-byte packets
     - 16
     - 100.00 / 100.00 on each seed
     - 127.4
     - 127.6
     - 128
     - 1.6
     - nothing
   * - 256-byte packets, own pages
     - 1
     - 100.00 / 100.00 on each seed
     - 112.7
     - 113.0
     - 113
     - 0.0
     - nothing
   * - 256-byte packets, own pages
     - 4
     - 100.00 / 100.00 on each seed
     - 115.7
     - 116.0
     - 116
     - 0.1
     - nothing
   * - 256-byte packets, own pages
     - 16
     - 100.00 / 100.00 on each seed
     - 127.5
     - 127.8
     - 128
     - 0.9
     - nothing
   * - 512-byte entries at 0x100
     - 1
     - 100.00 / 100.00 on each seed
     - 112.5
     - 112.8
     - 113
     - 1.0
     - nothing
   * - 512-byte entries at 0x100
     - 4
     - 92.97 / 92.41, 91.31 / 91.72, 92.92 / 92.82, 90.06 / 90.36
     - 111.4
     - 122.1
     - 116
     - -24.5
     - the queueing at the host (40.9), which reads issued in bursts when a
       page's translation returns cause, and the 4.6 entries that the
       admission rules leave unused
   * - 512-byte entries at 0x100
     - 16
     - 95.65 / 95.75 on each seed
     - 119.1
     - 124.4
     - 128
     - 14.5
     - no part of the hold: the 8.9 entries that the admission rules leave
       unused, and the waits on second fragments cut late (record Line rate of release 1.1, Causes of the two latency losses)
   * - Interleaving host
     - 1
     - 99.71 / 99.90, 98.68 / 98.68, 99.71 / 99.90, 100.00 / 100.00
     - 112.4
     - 113.1
     - 113
     - -0.2
     - the late last line (1.5, at most 14)
   * - Interleaving host
     - 4
     - 98.41 / 98.78, 98.00 / 98.46, 98.90 / 98.83, 98.19 / 98.41
     - 115.7
     - 117.6
     - 116
     - -6.5
     - the late last line (9.5) or the wait to be taken beyond its 8 cycles
       (10.8)
   * - Interleaving host
     - 16
     - 97.41 / 97.24, 95.92 / 96.26, 96.17 / 96.26, 97.39 / 97.49
     - 127.1
     - 131.8
     - 128
     - -15.4
     - the late last line (52.3) and the wait to be taken beyond its 8 cycles
       (40.6), both set by the host's interleaving

Where the ring is the limit and line rate holds, the hold settles at 4 times
the usable entries, because the parts that queue (at the host, and at the
issuer behind a page's translation) take up whatever the other parts leave. A
headroom near 0 in such a case is not a loss, but it is no margin either. With
256-byte packets on one queue line rate holds at ATS + host = 428 cycles and
misses at 429 (99.95% completions on seed 1 at a host latency of 381, run
budget-1.1), so that case keeps no margin at the specified latencies.

The entries in use can stay under the usable count, because the margin rules
hold shared entries back. With 512-byte entries on four queues the case then
loses on both counts: 111.4 entries held for 488.5 cycles each carry 91.2% of
line rate, close to the 91.8% measured on average. Only the interleaving host
adds parts that the other cases do not have, and on sixteen queues they are
larger than the whole shortfall.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 10 22 18 36

   * - Clock
     - Port
     - Period
     - Shift period
     - Uncertainty, setup / hold
   * - Core
     - ``clk``
     - 0.943 ns
     - 10 ns
     - 28.3 ps / 8 ps (func), 300 ps / 8 ps (shift)
   * - Event
     - ``ev_clk``
     - 2.0 ns, asynchronous to ``clk``
     - 10 ns
     - 60 ps / 8 ps (func), 300 ps / 8 ps (shift)

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Mode
     - ``scan_en``
     - Use
   * - ``func``
     - 0
     - normal operation at full speed
   * - ``shift``
     - 1
     - scan shift at 100 MHz on both clocks

The SDC clock names equal the port names in both modes. Capture at speed is not
a required mode. Every flop is on a scan chain except the reset and crossing
synchronizers. Chains 0 to 14 hold core flops and chain 15 the event domain.
Clock gates are ICG cells with their test enable on ``scan_en``.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Reset
     - Domain
     - Clears
   * - ``rst_n``
     - core
     - every core flop, and the event side of the two event FIFOs through a
       two-flop synchronizer into ``ev_clk``
   * - ``ev_rst_n``
     - event
     - every event flop, and the core side of the two event FIFOs through a
       two-flop synchronizer into ``clk``

Each reset is synchronized by two flops in its own domain, for assertion and
release alike, and every flop takes its domain's synchronized reset
synchronously, because ASAP7 scan flops have no reset pin. Every ready and valid
output is a flop cleared by that reset, so it falls at the edge at which the
internal reset starts. It does not change between edges, so it never moves
inside a neighbour's setup window. The neighbours void every transfer of the
domain from the first edge with the reset low, which covers the edges before the
synchronized reset takes effect.

The minimum length of either reset is 16 ``ev_clk`` cycles (32 ns). Counted at
the slower clock (2.0 ns), a reset needs these edges:

===================================================================== =====
Step                                                                  Edges
===================================================================== =====
own two-flop synchronizer, one more edge for a fall close to an edge  3
flops, ready and valid outputs take the reset                         1
crossing into the other domain to clear its side of the event FIFOs   3
the other side's flops take the clear                                 1
**total, 16 ns at 2.0 ns**                                            8
===================================================================== =====

The minimum is twice this, so that the clears of both domains overlap in time
whatever the phase of the two clocks, and so that the neighbours have at least
30 core cycles to discard the block's outstanding reads, translation requests
and answers, and open packets before the block leaves reset. The same length
holds when both resets are asserted together.

A core reset is a function reset. The block drops any completion for a tag that
is not allocated, and after a core reset every queue is empty and not paused,
so a resume for it is ignored.

Ports
-----

Each budget is the time the block may spend between its port and its first or
last register. The SDC external delay is the period less the budget, which is
the stricter reading for every input. Every port is registered next to its pin.
The driving cell is ``BUFx2_ASAP7_75t_L`` and the load 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 16 9 37 9 13 16

   * - Interface
     - Edge
     - Ports
     - Clock
     - Budget
     - SDC delay
   * - Descriptors
     - north
     - ``desc_valid``, ``desc_ready``, ``desc_data``, ``desc_pause``
     - clk
     - 380 ps
     - 563 ps
   * - ATS request
     - north
     - ``ats_req_valid``, ``ats_req_ready``, ``ats_req_data``
     - clk
     - 425 ps
     - 518 ps
   * - ATS answer
     - north
     - ``ats_rsp_valid``, ``ats_rsp_data``
     - clk
     - 425 ps
     - 518 ps
   * - Read request
     - north
     - ``rd_req_valid``, ``rd_req_ready``, ``rd_req_data``
     - clk
     - 380 ps
     - 563 ps
   * - Completions
     - north
     - ``cpl_valid``, ``cpl_tag``, ``cpl_line``, ``cpl_data``
     - clk
     - 470 ps
     - 473 ps
   * - Payload stream
     - south
     - ``tx_tvalid``, ``tx_tdata``, ``tx_tkeep``, ``tx_tlast``, ``tx_tdest``
     - clk
     - 425 ps
     - 518 ps
   * - Payload ready
     - south
     - ``tx_tready``
     - clk
     - 380 ps
     - 563 ps
   * - Events
     - west
     - ``evt_out_valid``, ``evt_out_ready``, ``evt_out_data``
     - ev_clk
     - 1.0 ns
     - 1.0 ns
   * - Resumes
     - west
     - ``evt_in_valid``, ``evt_in_ready``, ``evt_in_data``
     - ev_clk
     - 1.0 ns
     - 1.0 ns
   * - Scan
     - east
     - ``scan_en``, ``scan_in``, ``scan_out``
     - both
     - shift only
     - 3.0 ns
   * - Clocks and resets
     - north centre, west
     - ``clk``, ``rst_n``, ``ev_clk``, ``ev_rst_n``
     -
     -
     -

Size
----

The block misses its size estimate. It was planned at about 47,000 placed
cells, and synthesis at the slow corner gives about 75,000 cells, 60% more,
before the layout adds its buffers. The first synthesis built the same RTL at
three depths to set ``TRACKER_DEPTH``, and the RTL was then pipelined on its
worst paths and built again.

.. list-table::
   :header-rows: 1
   :widths: 16 14 18 16 18 18

   * - Run
     - ``TRACKER_DEPTH``
     - RTL
     - Standard cells
     - Flip-flops
     - Cell area (um\ :sup:`2`)
   * - synth-d16
     - 16
     - first
     - 77,417
     - 22,780
     - 12,554
   * - synth-d24
     - 24
     - first
     - 79,620
     - 23,349
     - 12,913
   * - synth-d32
     - 32
     - first
     - 81,914
     - 23,917
     - 13,279
   * - synth-2
     - 16
     - pipelined
     - 75,211
     - 22,967
     - 12,464
   * - freeze
     - 16
     - frozen (ede14f5)
     - 80,507
     - 23,736
     - 13,199

One tracker entry costs about 280 cells, so the depth moves the size by less
than 6% over its range, and 16 comes nearest the plan. The estimate left out
register banks that the design needs: the write-queue lanes of the payload
slices (5,440 bits), the output skid buffer (4,096 bits), the splitter's three
held entries per queue (4,304 bits: 82 bits each for the waiting and the back
entry and 105 for the entry being cut, of which the back entry added 1,312 after
the freeze), the fragment links of the ring (1,664 bits) and the line valid bits
(1,024).

The layout then adds port buffers, the clock tree, timing repair and hold
buffers. The routed layout of run signoff-release (the line-rate RTL with the
port clock stage and the ECO's limits round) holds 110,074 placed standard
cells (17,985 um\ :sup:`2`), 2.3 times the estimate of about 47,000, so the estimate is missed by far. The
hold buffers (11,105) fell from 29,264 on layout grid-e once the chains were
ordered by leaf buffer, the macros clocked a stage early and the delay cells
freed (runs/hold.rst). The table below gives that layout by unit and by what the layout added, besides the 21
macros. You make it with ``make size-table``, which reads the final database
and the Liberty and writes the rows to ``build/reports/size_table.rst``.
Synthesis leaves the logic unnamed, so each unnamed cell is counted with the
nearest register or macro that it feeds, and the split between units is
approximate. The layout swaps every flip-flop for its scan twin and resizes
cells in place, and those cells keep their unit, which is why the units' area
exceeds the 13,851 um\ :sup:`2` of synthesis.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Unit or layout class
     - Standard cells
     - Flip-flops
     - Cell area (um\ :sup:`2`)
   * - Splitter
     - 16,459
     - 5,323
     - 2,985
   * - Tracker
     - 4,814
     - 1,385
     - 903
   * - Issuer
     - 2,045
     - 570
     - 357
   * - Order
     - 17,271
     - 3,309
     - 2,777
   * - Payload slice 0
     - 3,973
     - 1,360
     - 843
   * - Payload slice 1
     - 4,017
     - 1,360
     - 847
   * - Payload slice 2
     - 4,108
     - 1,360
     - 859
   * - Payload slice 3
     - 3,969
     - 1,360
     - 844
   * - Payload buffer
     - 9,833
     - 2,426
     - 1,548
   * - Stitcher
     - 15,477
     - 5,796
     - 3,224
   * - Event
     - 1,338
     - 382
     - 222
   * - Descriptor input
     - 523
     - 441
     - 171
   * - Top-level glue
     - 78
     - 4
     - 19
   * - Port buffers
     - 1,580
     - 0
     - 112
   * - Clock tree
     - 1,493
     - 0
     - 417
   * - Hold buffers
     - 11,105
     - 0
     - 774
   * - Timing repair
     - 11,991
     - 0
     - 1,082
   * - Scan and lockup
     - 0
     - 0
     - 0
   * - **Synthesized logic**
     - 83,905
     - 25,076
     - 15,600
   * - **Placed cells**
     - 110,074
     - 25,076
     - 17,985
   * - Taps and end caps (not counted)
     - 8,716
     - 0
     - 254
   * - Fill (not counted)
     - 1,001,815
     - 0
     - 28,698

RTL freeze
----------

The RTL is frozen at commit ede14f5, with ``TRACKER_DEPTH`` at 16. From then on
an RTL change needs a reason from a sign-off report, a review finding or a
failing test. The outline that 50% starting utilization gives is the die of
672.84 x 112.05 um (75,392 um\ :sup:`2`) below.

The line-rate change after the freeze (runs/line-rate.rst, design review L1 and
M1) keeps that outline. Its synthesis has 84,792 cells of 13,851 um\ :sup:`2`,
so the starting utilization of release 1.0 is 50.9%. Release 1.1
(runs/line-rate-1.1.rst, design review M2 to M4) keeps the outline, the
floorplan and the pins too. Its synthesis has 85,544 cells of
14,005 um\ :sup:`2`, a starting utilization of 51.1%. Its layout places the logic at a
target density of 0.65 instead of release 1.0's 0.60: at 0.60 the splitter's
held entries spread west over slice 1's last macro, where M6 is the only
east-west layer, and the wires back to the centre did not route (design review
E12, runs/eco-1.1.rst).

Floorplan
---------

The outline is a 6:1 strip with its long edges north and south, between the
host DMA engine and ATS cache to the north and the transmit pipeline to the
south. It is sized from the measured area of the frozen RTL's synthesis (run
freeze), 13,199 um\ :sup:`2` of cells and 23,651 um\ :sup:`2` of macros (their LEF
outlines), at 50.0% starting utilization. That gives 73,701 um\ :sup:`2`, a core
of 670.68 x 109.89 um, and a die of 672.84 x 112.05 um (75,392 um\ :sup:`2`) with a
margin of four rows on every side. This outline is fixed at RTL freeze. The
first estimate, 7,500 um\ :sup:`2` of cells, had given a core of about
611 x 102 um.

========================= ===============================================================
x (um, die, run synth-2)  Contents
========================= ===============================================================
1.1 to 111.8              slice 0, the event domain and its pins at the west edge
111.8 to 222.5            slice 1
222.5 to 443.4            centre (220.9 um): control units, the five register files, the
                          completion tag path and the stitcher
443.4 to 554.2            slice 2
554.2 to 664.9            slice 3, the scan pins at the east edge
========================= ===============================================================

In each slice the four buffer macros stand upright against the south edge of the
core, as two facing pairs, the first of each pair mirrored (MY) and the second
unrotated (R0), so that their pin edges face each other. Between the pin edges of
a pair is a channel of at least 14 um, so that every row there gets taps. Four
macros and two channels fill the slice, 111.8 um wide in the frozen outline,
4 x 16.72 + 2 x 22.5 um.
Each channel holds the write-queue lanes and read multiplexers of its two
macros. The band of about 25 um above the 84 um macros carries the slice's
completion input registers and the read return toward the centre.

The completion data pins of slice s (``cpl_data[128s+127:128s]``) sit on the
north edge above slice s, so completion data never runs along the strip. The
centre holds the other north pins, with ``clk`` and ``rst_n``, and the whole
payload stream on the south edge. No 512-bit bus runs the strip's length. The
longest buses are the 128-bit read returns of slices 0 and 3, which cross the
neighbouring slice to the centre edge, and no point of a slice is more than
about 221 um from the centre edge.

Power grid
----------

The grid uses M1 and M2 rails under the rows and straps on M5 and M7 (north to
south) and M6 (east to west). The straps take at most 15% of the M5 and M6
tracks and 25% of the M7 tracks. M5 straps cross every macro, whose supply pins
are M4 stripes. Supply enters at both ends of each M7 strap, on the north and
south edges.

Over each register file the grid has four times the core's M5 and M6 straps.
Three extra straps lie in each gap between the core's, with the same widths, and
end at the file's outline, so they add about 0.6% to the M5 and to the M6 track
share. A register file draws more current for its area than any other part of
the strip, and with the core's pitches alone a single M5 strap carried a file's
whole current from its M4 stripes. The core's M6 straps take 13% of the tracks,
which leaves the wide buses most of M6.

The specification limits the share of each layer's routing track length in the
core that the grid occupies, and that count by length is the one judged. A track
counts by the length of it, inside the core, that lies within the spacing reach
of grid metal (a strap, a rail or a via's pad). The core's straps run the core's
whole height or width, so for them this equals the count of tracks. A short
strap over a register file blocks only its own length, though it touches a whole
track. The count of tracks touched anywhere is given for information only. The
own check ``grid-tracks`` gives both for every layer, and run grid-e has these:

.. list-table::
   :header-rows: 1
   :widths: 12 16 20 24 12

   * - Layer
     - Direction
     - By length (judged)
     - Whole tracks touched
     - Limit
   * - M1
     - vertical
     - 12.76%
     - 100.00%
     -
   * - M2
     - horizontal
     - 9.13%
     - 14.32%
     -
   * - M3
     - vertical
     - 0.69%
     - 8.33%
     -
   * - M4
     - horizontal
     - 0.90%
     - 54.00%
     -
   * - M5
     - vertical
     - 13.97%
     - 15.96%
     - 15%
   * - M6
     - horizontal
     - 13.58%
     - 24.46%
     - 15%
   * - M7
     - vertical
     - 23.93%
     - 23.93%
     - 25%

The M1 rails run across the vertical M1 tracks, so they touch every one of them
over a short length. M3 and M4 carry only the pads of the via stacks from the
rails up to M5 and of the vias from M5 down to the macros' M4 stripes.

IR budget
~~~~~~~~~

Static IR drop is at most 3% on VDD and on VSS. The block is one flat level, so
the whole 3% belongs to it.

For the analysis the specification counts 3.0 mW for each 256x128 macro and
0.8 mW for each other macro, which can be read in two ways. Sign-off reads it as
coming on top of each macro's own Liberty power at the workload's activity,
which is mostly clock-pin power (about 3.0 mW for each 256x128 macro and 5.8 mW
for each register file at 1.06 GHz), so the macros draw 129.4 mW. Read as the
macros' whole power, they draw exactly 52.0 mW. The standard cells draw 53.4 mW
in both readings. Sign-off judges the first reading, which gives the larger
drop, and both meet the limit on run grid-e:

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 19 19

   * - Reading of the macro figure
     - Macros
     - Block
     - Drop on ``VDD``
     - Drop on ``VSS``
   * - on top of Liberty (sign-off)
     - 129.4 mW
     - 182.8 mW
     - 2.32% (sign-off 2.30%)
     - 2.47% (sign-off 2.47%)
   * - the figure alone
     - 52.0 mW
     - 105.4 mW
     - 1.70%
     - 1.60%

All four drops are estimates from OpenROAD's static analysis
(``checks/ir_estimate.tcl``) on the routed DEF of grid-e at 0.7 V, with the
instance powers of the sign-off run signoff-eco and the layers' resistance from
the platform's wire models, fed at both ends of every M7 strap as
``signoff/txg.sources.toml`` lists them. With the first reading the estimate
comes within 0.02 points of the sign-off figures, and its worst points are the
same (slice 3's bank 3 macro on ``VDD`` and the tracker's result memory on
``VSS``). With the figure alone the worst points move to standard cells: an end
cap beside slice 1's macros near the south edge on ``VDD``, and a clock buffer
in the centre on ``VSS``. You run the estimate per net and reading, for
example::

   IR_NET=VSS IR_MACROS=specification IR_LAYOUT=build/layout/final.def \
   IR_POWERS=build/signoff/txg/power/instances.tsv openroad -exit checks/ir_estimate.tcl

The source list of those runs lacked the two easternmost ``VDD`` straps and one
``VSS`` strap of grid-e and placed the north ends at y = 110.87 um, where the
straps end at 112.05 um; the committed list was refreshed since. Fed from the layout's own list, whose north points
lie at y = 111.95 um, the estimate gives 2.29% on ``VDD`` and 2.75% on ``VSS``
with the first reading, and 1.70% and 1.64% with the second. The cause of the
rise on ``VSS`` was not traced. Both lists keep every reading under the limit.

On the closure layout, the whole sign-off runs signoff-final and signoff-release
both read 2.18% on ``VDD`` and 2.65% on ``VSS`` with the first reading, at
182.9 mW, fed from the refreshed list. The second reading was not estimated on
that layout.

Clock structure
---------------

The core clock enters at the north centre. Its tree is a trunk along the strip
with one branch for each slice and one for the centre. Macro clock pins join the
register tree after clock tree synthesis, so the macros and the registers that
talk to them are balanced. ``ev_clk`` has its own small tree at the west end.

Release 1.1 adds two rules for the clock-pin slew limit of 60 ps at TT, which its
denser placement broke on 29 pins (run signoff-1.1): each branch's clock gates hang
on a feed buffer of their own beside the branch buffers, so the tree builder
balances the gated trees through it, and after the tree is built each clock gate
more than 30 um from its driver gets a second buffer of the driver's kind beside
it; each leaf whose registers stand on both sides of a macro gets a second leaf
buffer for the far side. The worst clock pin then reads 42.2 ps at TT (run
signoff-1.1b). Release 1.0's tree has neither rule.

Release 1.1.2's layout adds two rules for the port skew limit of 5% of the period:
after the tree is built, each trunk buffer above the branch buffers moves, from the
root down, to the middle between its driver and the centre of its loads, so that
the trunk takes no detour and no span runs long; and before the port stage below,
a leaf buffer whose port registers lie more than 30 ps after the mean hangs on the
net one stage higher. The builder's wire estimate had priced a trunk to slice 2
that ran east, west and east again far lower than it routed, and slice 2's
completion input registers stood 59 ps after the mean at FF (runs signoff-1.1.2b
and port-skew-1.1.2).

The port budgets count from the mean clock arrival at the registers, so the
registers on port paths are clocked near that mean. Once the tree stands, a port
register that arrives more than 15 ps before the mean gets one more buffer stage
on its leaf net. The capture registers of an input whose path keeps less than
40 ps of setup slack get one stage of useful skew, where their own paths leave
room for it and they stay within the mean plus 5% of the period less 7 ps; on
the line-rate layout these are the transmit output registers behind
``tx_tready``, whose budget of 380 ps in the block otherwise missed by 13.7 ps at
SS (run port-clocks).

The block is one flat level, so the flat timing across a hierarchy is met by the
level's own timing.

Technology
----------

A setup script builds the M7 platform at build time from the installed ASAP7
kit. It deletes M8, M9, V7 and V8 from the technology LEF, the extraction rules
and the routing layers, and changes nothing else, so the kit's decks apply as
shipped. Signals and the power grid share M1 to M7, and the GDS holds no M8, M9,
V7 or V8 shape. Synthesis uses LVT cells, with SLVT on critical paths for at most
35% of cells.

Changes since the reviewed version
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Reason
   * - The 64x64 macro holds an entry list, one record per scatter-gather
       entry with its IOVA page, instead of a packet list
     - A replay needs each fragment's page after the tracker has released it.
       The ring entries carry the packet marks, so no packet list is needed.
   * - Tags are {parity, ring index} instead of taken from a free list
     - With in-order issue each ring allocation issues once, so the tag is
       unique and needs no free list.
   * - Fragments of a queue issue in order instead of as soon as translated
     - No completion is dropped at a fault, and each pause has one fault point
       and one event.
   * - A queue's oldest packet may start early while the queue waits for a ring
       entry or chunk, and no whole packet can be sent
     - A packet larger than the ring share of its queue, or two queues with
       large packets, would otherwise deadlock the ring. Early starts taken while
       whole packets waited held the stitcher for a full ATS and host latency
       per later fragment.
   * - Reset assertion is synchronized, and ready and valid outputs fall from
       flops at the edge that starts the internal reset, instead of being gated
       by the asynchronous reset
     - An asynchronous fall can land inside a neighbour's setup window. The
       neighbours void the transfers from the first edge with the reset low.
   * - The ATS cache discards the block's outstanding requests and queued
       answers at ``rst_n``
     - An answer from before a core reset could otherwise be taken for a new
       page with the same tag.
   * - The splitter cuts one packet at a time, and waits up to 12 cycles for
       the next entry of the packet's queue
     - Cut fragment by fragment over 16 queues, 16 packets were open at once,
       more than the ring holds, and the workload reached 85% of line rate.
   * - The stitcher is offered a queue only when its head fragment has all its
       lines, and takes whole packets in the order their last reads left
     - The stitcher waited inside packets whose later fragments were read
       hundreds of cycles after the first, while whole packets of other queues
       waited in a full ring.
   * - Shared space goes to the queue being sent or cut while it lacks it, and
       a new packet starts on shared space only while more than 16 ring entries
       and 32 chunks are free
     - Started packets found the shared space taken by new packets and came in
       one fragment at a time through their reserves.
   * - Reserves are fixed places: ring entry q, chunks 2q and 2q+1 and entry
       record q
     - A release names only the ring entry and its chunks, so the pools can
       tell a reserve from a shared place by its index alone.
   * - A release walk waits for a replay lookup still in the tracker
     - A queue that faulted again during its replay kept the reference of that
       lookup, and could hold the last free translation entry.
   * - The output register loads through a multiplexer selected by
       ``tx_tready``
     - A clock gate's enable did not settle within the ready port's budget.
   * - ``TRACKER_DEPTH`` is 16 by default
     - Every depth synthesizes far above the planned size, and 16 comes
       nearest. With every 256-byte fragment on its own page an entry is held
       57 cycles, inside the 64 that 16 entries allow.
   * - The splitter holds three entries per queue, and ``desc_pause[q]`` stays
       low while q holds one
     - One queue of 256-byte entries took an entry every 6 cycles and reached
       66.7% of line rate.
   * - A packet of one fragment may take the 16 shared ring entries of the
       margin while no packet is open
     - With one-fragment packets, the margin left one queue 97 ring entries
       and four queues 100, against about 113 and 116 that their latencies
       need.
   * - The ring entry of a fragment whose lines are all in is freed when the
       stitcher takes it, and its chunks after its last line
     - Each fragment held its ring entry 5 cycles longer than its tag needed,
       and one queue missed the ring bound by 3 cycles.
   * - Whole packets whose last fragment lacks lines are no longer offered to
       the stitcher
     - After the changes above, such packets held the stitcher for up to 103
       cycles in the workload, and the payload figure fell to 97.5%.
   * - While no packet is open, a packet that one entry holds whole may start
       on the ring's margin if all its fragments find shared space (release
       1.1)
     - One queue of 512-byte entries at offset 0x100 waited for the margin at
       every packet's first fragment and reached 85.7% of line rate.
   * - The stitcher takes up to eight answered fragments ahead of the one it
       reads (release 1.1)
     - Fragments whose lines were all in kept their ring entries 15 to 30
       cycles until the reader reached them, and the workload's payload figure
       was 99.32% at worst.
   * - The skid buffer's next count, pointer, load and valid are formed for
       both values of ``tx_tready`` (release 1.1)
     - Release 1.0's tightest path at SS (+3.8 ps) ran from the ready pin
       through the fill count's adder.
   * - Three held entries per queue stay (release 1.1)
     - A fourth would let a sender with a second register stage on
       ``desc_pause`` reach line rate on one queue, at 16 x 82 bits in the fixed
       outline; the interface makes a sender within one register stage the
       condition instead.
   * - The queue that the stitcher sends and waits on is picked beside a new
       packet that waits for the margin (release 1.1.1)
     - Only that queue was held back, so neither packet could go on, and the
       payload stream stopped for good.

