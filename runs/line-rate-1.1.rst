Line rate of release 1.1
========================

Release 1.0's short-packet run (``+test=short``) held only packets of one
256-byte fragment. Release 1.1's bench adds two cases that the plan's throughput
goal covers: 512-byte entries at offset 0x100, each cut into two 256-byte
fragments, on one, four and sixteen queues, and a host that sends a line of
each due read in turn (it interleaves the lines of its outstanding reads) on one
and sixteen queues. Each case runs four seeds at an ATS latency of 48 and a host
latency of 380 cycles, and is measured over the 4,096 cycles from the 1,024th
payload beat, as the workload is. The run's FIGURE lines give the lowest rate
over every case and seed, so the goals ``bench_short_completion_line_pct`` and
``bench_short_payload_line_pct`` judge the new cases too.

On release 1.0's RTL (run lr11-0, both simulators alike) the new cases missed
line rate by far: 84.01% completions and 84.40% payload at worst, on four
queues of 512-byte entries. These failing figures are the reason for the RTL
change of release 1.1.

Lost cycles by cause
--------------------

A probe, bound into the design outside the repository, counted over the
window of each case, run alone on seeds 1 to 4 (lr11-0). The hold is the time
from a fragment's ring allocation to the release of its entry.

.. list-table::
   :header-rows: 1

   * - Case
     - Rate (completion / payload)
     - What limited it
     - Ring in use
     - Hold (cycles)
   * - 512-byte entries, 1 queue
     - 85.74 / 85.69
     - the splitter waited 342 cycles for the 16-entry margin, which every
       packet's first fragment needed
     - 96.8 of 113
     - 451.5
   * - 512-byte entries, 4 queues
     - 85.08 to 86.04 / 84.94 to 85.62
     - the margin (489 to 495 cycles); 18 to 27 fragments taken before their
       lines were in
     - 99.6 of 116
     - 464 to 471, of which 22 to 27 waiting to be taken
   * - 512-byte entries, 16 queues
     - 94.07 / 94.19
     - the margin (397 cycles)
     - 108.9 of 128
     - 466.3, of which 14.7 queueing at the host
   * - Interleaving host, 1 queue
     - 98.68 to 100.00
     - the ring (0.2 to 0.7 shared entries free)
     - 112.2 to 112.8 of 113
     - 449.0 to 457.3; the host's late last line adds up to 5.4 (at most 14)
       and the wait to be taken 4.5
   * - Interleaving host, 16 queues
     - 95.92 to 97.41
     - the shared pool empty for about 3,100 cycles
     - 127.0 to 127.3 of 128
     - 522 to 530 against 512; the last line late by 49 to 60 (at most 144),
       the wait to be taken 43 to 49

Of the 449 to 451 cycles of a one-queue fragment's hold, 428 are the two
latencies, 3 the fragment's lines and about 18 the block's own pipeline
(allocation to issue 7, issue to request 3, last line to tag release 3, tag
release to the stitcher's take 3, take to ring release 1). A host that shares
its line slots among every due read finishes reads in bursts, and with sixteen
queues the stitcher then works through each burst at one fragment every four
cycles while the ring stays full, so the host runs dry.

Changes
-------

Each change was measured on top of the one before, in the whole
``+test=short`` run.

- lr11-a, splitter admission (design review M2): while no packet is open, a
  packet that one entry holds whole, with at most 16 later fragments, may start
  on the margin if all its ring entries and chunks are free in the shared pools,
  or if no other queue holds an entry. Before, only packets of one fragment
  could. Once it starts it is open, so every other new packet again needs more
  than the margin, and the splitter follows it alone until it is whole. One
  queue of 512-byte entries reached 100.00% each way.
- lr11-b, the stitcher takes up to eight answered fragments ahead of the one
  whose lines it reads, in place of one. A fragment whose lines are all in
  releases its ring entry when it is taken, not when the reader reaches it. The
  mean wait from a fragment's last line to its take fell from 15.8 to 5.1
  cycles on sixteen queues, and the workload's payload figure reached 100.00%
  on the four seeds of the bench's chain.
- lr11-c, the stitcher's skid buffer forms its next fill count, read pointer,
  load and valid for both values of ``tx_tready`` a cycle ahead, and the pin
  only selects between them (runs/eco-1.1.rst gives the timing). The function
  is unchanged: an inductive proof of the old against the new stitcher paired
  and proved all 15,865 register pairs, the equivalence checker proved the new
  RTL equal to release 1.0's synthesized netlist, and a mutant of the change
  failed both. lr11-c is release 1.1's RTL.

Tried and dropped:

- For 512-byte entries on four and sixteen queues: admission on any free
  entry (sixteen queues fell to 91.0 to 92.6%, because the other queues are
  held to their reserves while the packet waits for space); admission only
  with all fragments free, and with the queue's own reserve counted (one queue
  98.8% with either); early starts only for packets that are not yet whole (no
  change); an exact link from each whole packet to its last fragment (four
  queues 88.2 to 94.8%, sixteen 98.5%); the ring release in the answer's own
  cycle (sixteen queues 99.15%, four 92.9 to 94.9%, but the workload's payload
  fell to 98.71% on four queues and 99.61% on sixteen).
- For the interleaving host: the same ring release in the answer's cycle; a
  path past the issuer's request queue, which saves a cycle (one queue 100.00%
  on three seeds and 99.61% on the fourth, the sixteen-queue workload 99.12%);
  a take loop of three cycles (sixteen queues fell to 86 to 88%); reads held to
  8 or 16 lines ahead of line rate (the sixteen-queue interleaving case reached
  100.00% on all four seeds, but the sixteen-queue workload fell to 93.80%
  completions).

Figures
-------

.. list-table:: ``+test=short``, percent of line rate, completion / payload, seeds 1 to 4
   :header-rows: 1

   * - Case
     - lr11-0 (release 1.0)
     - lr11-a
     - lr11-c (release 1.1)
   * - 256-byte packets, 1, 4 and 16 queues, and on own pages
     - 100.00 / 100.00
     - 100.00 / 100.00
     - 100.00 / 100.00
   * - 512-byte entries, 1 queue
     - 85.74 / 85.69 on every seed
     - 100.00 / 100.00
     - 100.00 / 100.00
   * - 512-byte entries, 4 queues
     - 85.67 / 85.38, 84.01 / 84.40, 86.04 / 85.28, 85.08 / 85.62
     - 91.97 / 92.07, 91.16 / 91.36, 88.77 / 89.50, 88.57 / 88.72
     - 90.94 / 91.87, 90.53 / 90.72, 93.90 / 93.60, 94.97 / 95.43
   * - 512-byte entries, 16 queues
     - 94.07 / 94.19 on every seed
     - 94.68 / 94.87, 94.68 / 94.87, 95.17 / 95.17, 94.68 / 94.87
     - 93.80 / 94.19, then 95.65 / 95.75 on seeds 2 to 4
   * - Interleaving host, 1 queue
     - 99.71 / 99.90, 98.68 / 98.68, 99.71 / 99.90, 100.00 / 100.00
     - unchanged
     - unchanged
   * - Interleaving host, 16 queues
     - 96.66 / 97.00, 96.85 / 96.70, 97.53 / 97.63, 96.70 / 96.39
     - unchanged
     - unchanged
   * - FIGURE lines (lowest)
     - 84.01 / 84.40
     - 88.57 / 88.72
     - 90.53 / 90.72

.. list-table:: ``+test=workload``, payload percent, seeds 1 to 4 (completions 100.00 in every run)
   :header-rows: 1

   * - Queues
     - lr11-0 (release 1.0)
     - lr11-a
     - lr11-c (release 1.1)
   * - 16
     - 100.00, 99.51, 99.32, 100.00
     - 100.00, 99.05, 98.73, 99.32
     - 100.00 on each seed of the chain
   * - 4 (``+queues=4``)
     - 99.98, 99.78, 100.00, 100.00
     - 99.90, 100.00, 100.00, 99.98
     - 100.00 on each seed of the chain

The bench runs seeds 1 to 4 in one chain, and a case's traffic depends on the
random stream that the cases before it leave. Started alone, the sixteen-queue
workload gives 99.32% payload at seed 2, 99.19% at seed 5 and 99.98% at seed 6
on release 1.1 (99.51% at seed 2 on release 1.0), so the 100.00% above holds for
the chain only (design review E7). The sender that registers ``desc_pause`` twice
(``+test=queues``) reaches 88.82% completions and 88.94% payload on one queue
on lr11-c, as on release 1.0 (design review M3).

Longest latencies at line rate
------------------------------

``make line-rate-latency`` bisects the host latency, with the ATS latency at 48
cycles, for the longest at which all four seeds of a case keep 100.00% each way
(run lat-1.0 on release 1.0's RTL, lat-1.1 on release 1.1's).

.. list-table:: Longest ATS + host latency at line rate (cycles)
   :header-rows: 1

   * - Case
     - Queues
     - lat-1.0
     - lat-1.1
   * - 256-byte packets
     - 1
     - 428
     - 428
   * - 256-byte packets
     - 16
     - 472
     - 472
   * - 256-byte packets, own pages
     - 16
     - 472
     - 472
   * - 512-byte entries
     - 1
     - 364
     - 428
   * - 512-byte entries
     - 16
     - 388
     - 312
   * - Interleaving host
     - 1
     - 424
     - 424
   * - Interleaving host
     - 16
     - 92
     - 92

Release 1.1 moves one queue of 512-byte entries to the bound of one-fragment
packets, but sixteen queues of 512-byte entries now keep line rate only up to
312 cycles, where release 1.0 kept it up to 388 (at 316 cycles release 1.1 gives
100.00% completions and 99.80% payload at worst). The interleaving host on
sixteen queues misses from 96 cycles on both releases, by its completion figure
alone (99.88% at 96 cycles, payload 100.00%). The section Causes of the two
latency losses below gives the cause of each, found after release 1.1. Each search ran
all four seeds at every probed latency, with eight simulations side by side
(152 s for lat-1.0 and 181 s for lat-1.1, the bench's build included).

The script failed, as it must, on a case number that the run does not have (the
bench ends in BENCH FAIL although it prints FIGURE lines of 100.00, and the
script reports the missing BENCH PASS), on a path to a missing bench (exit
status 127), on a stand-in bench that prints only FIGURE lines (no case
figures), and on a time-out.

``make line-rate-latency`` now also bisects the two cases that the testbench
runs on four queues (``+short_queues=4`` selects the 256-byte packets and the
512-byte entries; the own-page case and the interleaving host have no
four-queue run). Run lat-1.1b searched all nine cases on release 1.1's
sources, with four simulations side by side, in 70 s after a build of 118 s.
The seven other cases gave the figures of lat-1.1. The four-queue cases on release 1.0's RTL
come from the same script given a bench already built from release 1.0's RTL
and release 1.1's testbench (run lat-1.0b).

.. list-table:: Four-queue searches (runs lat-1.0b and lat-1.1b)
   :header-rows: 1

   * - Case
     - Queues
     - lat-1.0b
     - lat-1.1b
   * - 256-byte packets
     - 4
     - 436 (at 440: 99.68 / 99.71)
     - 436 (at 440: 99.68 / 99.71)
   * - 512-byte entries
     - 4
     - 164 (at 168: 100.00 / 99.63)
     - none (at 48: 100.00 / 99.90)

The search for four queues of 512-byte entries on release 1.1 did not end: the
case misses at a host latency of 0, so the script reports ``open: misses at
host 0`` and ``make line-rate-latency`` exits with status 1. Below 328 cycles
the case loses 0.02% to 0.4% of its payload at most latencies, with
completions at 100.00, on both releases. Among the latencies tried (a sweep of
48 to 408 cycles and the bisections' own probes), release 1.1 held only at 96,
and release 1.0 held at 80, 140 and 164 but missed at 48 and 112, below the
164 that its bisection reports. The probe shows the signature of the
sixteen-queue loss: second fragments cut up to 87 cycles after their first,
and fragments taken before their lines are in. A single latency figure does not describe this case, and
the row stays open with its lowest figures.

The script still fails on bad input. A case that the run does not have (5:1)
ends in BENCH FAIL after FIGURE lines of 100.00, and so do the own-page case
and the interleaving host on four queues (1:4, 3:4), which the script reports
as a missing BENCH PASS. A path to a missing bench gives exit status 127, a
stand-in bench that prints only the FIGURE lines and BENCH PASS gives ``0 case
figures instead of 4``, and a time-out of 1 s is reported as such. Each of
these searches is listed as not ended and the script exits with status 1.

Causes of the two latency losses
--------------------------------

A probe bound into the design from outside the repository traced each
fragment from its ring allocation to its release, the stitcher's read cycles
and the read path, over the window of each case, seeds 1 to 4 run in one chain
as ``make line-rate-latency`` runs them. The probe sources and logs are not in
the repository.

Sixteen queues of 512-byte entries below 388 cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The loss comes from the splitter admission of lr11-a alone. The sweep below
(run cause-a) ran the case at every 8 cycles of host latency from 200 to 376
on release 1.0, on release 1.1, and on release 1.0 with one of the two changes
in place. The take-ahead and the ``tx_tready`` precompute (lr11-b with lr11-c)
give exactly release 1.0's figures at every latency. The admission alone
misses from 320 cycles on, as release 1.1 does, and loses more there, so the
take-ahead softens the loss rather than causing it.

.. list-table:: Lowest figures over seeds 1 to 4, completion / payload (%), ATS latency 48 (run cause-a)
   :header-rows: 1

   * - ATS + host (cycles)
     - Release 1.0
     - Release 1.1
     - 1.0 with lr11-a only
     - 1.0 with lr11-b and lr11-c only
   * - 312
     - 100.00 / 100.00
     - 100.00 / 100.00
     - 100.00 / 100.00
     - 100.00 / 100.00
   * - 320
     - 100.00 / 100.00
     - 100.00 / 99.98
     - 100.00 / 99.71
     - 100.00 / 100.00
   * - 336
     - 100.00 / 100.00
     - 100.00 / 99.71
     - 100.00 / 99.32
     - 100.00 / 100.00
   * - 360
     - 100.00 / 100.00
     - 100.00 / 100.00
     - 99.95 / 99.80
     - 100.00 / 100.00
   * - 384
     - 100.00 / 100.00
     - 100.00 / 100.00
     - 99.76 / 99.56
     - 100.00 / 100.00
   * - 392
     - 99.95 / 99.90
     - 99.66 / 99.46
     - 99.41 / 99.46
     - 99.95 / 99.90
   * - 424
     - 94.34 / 94.34
     - 96.88 / 96.88
     - 92.41 / 92.70
     - 94.34 / 94.34

Release 1.1 does not miss at every latency above 316: it holds at 360, 384
and 400 and misses at 320 to 352, 368, 376, 392 and from 408 on. The bisection of lat-1.1
reports the first edge that it meets, so its 312 is the end of the lowest
range that holds, not a bound above which every latency misses.

Release 1.0 keeps the 16-entry margin for packets already started. At 320
cycles its ring holds 108.6 entries on average, with 16.3 shared entries free,
and a shared entry is free in every cycle. The admission of lr11-a lets a
packet that one entry holds whole take the margin while no packet is open. On
sixteen queues the host is the bottleneck at these latencies (its reads queue
there for 130 to 170 cycles), so every entry that the splitter may take is
taken, and the shared pool runs down to 0. A queue whose packet then starts
goes to its reserve entry for the first fragment, and its second fragment
waits for a shared entry. Several queues do this at once, and the shared
entries come back in bursts about a hold later, so second fragments wait up to
98 cycles on release 1.1 (108 with the admission alone). The two reads of such a packet then leave far apart.

.. list-table:: Probe counts in the first window (seed 1), sixteen queues of 512-byte entries (run cause-a)
   :header-rows: 1

   * - Design, ATS + host
     - Ring in use
     - Shared free
     - Cycles with no shared entry
     - Second fragments cut more than 3 cycles after the first (longest)
     - Fragments taken before their lines
     - Read cycles waiting on a line
     - Payload (%)
   * - Release 1.0, 320
     - 108.6
     - 16.3
     - 0
     - 0 (3)
     - 0
     - 0
     - 100.00
   * - Release 1.1, 312
     - 126.8
     - 1.1
     - 539
     - 8 (6)
     - 0
     - 0
     - 100.00
   * - Release 1.1, 320
     - 121.9
     - 3.6
     - 277
     - 12 (93)
     - 7
     - 1
     - 99.98
   * - Release 1.1, 336
     - 118.8
     - 4.9
     - 216
     - 22 (97)
     - 9
     - 5
     - 99.88
   * - 1.0 with lr11-a only, 336
     - 118.5
     - 5.5
     - 195
     - 24 (108)
     - 10
     - 16
     - 99.61

At these latencies every queue holds three or more whole packets, so the
order unit does not track the last fragment of each queue's oldest packet, and
the arrival of the head fragment's lines stands for the whole packet (design
specification, Data flow). A packet whose second read left late is therefore offered as soon as
its first fragment is in. The stitcher takes both fragments, reads the first,
and then waits on the second fragment's lines. The completions keep line rate
and only the payload loses, one cycle for each read cycle lost. This trace of
seed 1 at 320 cycles shows one such packet:

::

    3253  queue 11 cuts its first fragment into ring entry 11 (its reserve), 0 shared entries free
    3254  queue 12 does the same into entry 12, and queue 13 into entry 13 at 3258
    3321  the shared pool, empty since before 3253, holds 17 free entries again
    3327  queue 11 cuts its second fragment into entry 20, 74 cycles after its first
    3735  the four lines of entry 11 arrive (tag 8b), up to 3738
    3748  the stitcher starts queue 11; no queue has the last fragment of its oldest packet tracked
    3754  it takes entry 20 before its lines are in
    3755  the four lines of entry 20 arrive (tag 14), up to 3758
    3760  the read of entry 20's first line waits: one cycle without a payload beat

Below 316 cycles the pool also runs dry (539 cycles in the window at 312), but
the second fragments wait at most 6 cycles and no packet is offered before its
lines are in. Which latencies miss depends on how the bursts of returned
entries line up with the hold, which is why the misses are not contiguous.

An RTL fix must keep a started packet's later fragments from waiting on an
empty shared pool while the margin is admitted. A probe variant outside the
repository (run admit-h2) tested one form: a packet of more than one fragment
takes the margin only while the pool also holds one entry for every other
queue that holds an entry, so that each of them can still finish a packet that
it opens on its reserve. Sixteen queues of 512-byte entries then held to 384
cycles and missed at 392 (99.95 / 99.90), as release 1.0 does, four queues
rose to 96.39 / 96.14 at 428 cycles (90.06 / 90.36 on release 1.1), and the
one-fragment cases and one queue of 512-byte entries kept 100.00. But the
sixteen-queue case fell to 94.07 / 94.19 at 428 cycles (95.65 / 95.75 on
release 1.1), and the workload fell to 99.76% payload on sixteen queues and
99.68% on four, where seed 1 fails the bench. The variant is not a fix. A
variant that kept a multi-fragment packet's first fragment off its reserve
unless the pool held the packet's later fragments (run admit-f) made sixteen
queues of 512-byte entries miss from 312 cycles, and one queue missed at 428
cycles (99.02 / 99.12). The
exact link from each whole packet to its last fragment, tried for release 1.1
and dropped, is the other half: it would stop the stitcher from starting a
packet whose second read left late.

Interleaving host on sixteen queues from 96 cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring is full in this case, although 96 cycles of latency need about 30
entries. At an ATS latency of 48 and a host latency of 48 (run cause-b, seed
1), 127.2 of the 128 entries are in use on average and no shared entry is free
in 3,323 of the 4,096 cycles of the window. About 85 of them are held by
fragments whose lines are all in and which wait 341 cycles on average for the
stitcher. Release 1.0 and release 1.1 give the same figures to the
cycle, at 92 and at 96 cycles.

The backlog forms at the start of each case, before the window. The splitter
fills the ring within 256 cycles, and the 128 reads fall due together. The
interleaving host sends a line of every due read in turn, so it finishes none
of them until it has sent about three lines of each, and the stitcher, which
starts only packets whose lines are all in, sends no beat for 537 of the first
768 cycles while a line comes in every cycle. From then on lines come in and
beats leave at one per cycle, so the backlog cannot shrink, except in a cycle
in which the host has nothing to send.

.. list-table:: Ring contents of seed 3 at ATS 48 + host 48, every 256 cycles from the case's reset (run cause-b)
   :header-rows: 1

   * - Cycles from reset
     - Ring in use
     - Waiting for translation or issue
     - At the host
     - All lines in, not taken
     - Cycles without a beat in the last 256
   * - 256
     - 128
     - 2
     - 126
     - 0
     - 256
   * - 512
     - 128
     - 0
     - 128
     - 0
     - 256
   * - 768
     - 128
     - 9
     - 43
     - 75
     - 25
   * - 1,792 (window)
     - 128
     - 12
     - 30
     - 86
     - 0
   * - 3,584 (window)
     - 128
     - 14
     - 26
     - 87
     - 0
   * - 5,632 (window)
     - 128
     - 13
     - 42
     - 72
     - 0

With the in-order host (256-byte packets, same seed and latencies), the same
count of fragments with all lines in and not taken stays at 2, and the reads
that the ring holds beyond the latency wait at the host instead, where they
cover any pause in the read requests.

The read side is thus left with about 43 entries, which cover the ATS wait
(36 cycles), the host latency (49), the lines and their delay by interleaving
(84) and the block's own cycles. A read request pauses whenever queues wait
for a new page's translation, because the splitter can cut only one fragment
per freed entry. In the 71 cycles before the completion gap at cycle 4,748 of
seed 1, only 7 reads went out, 48 of those cycles had a head fragment waiting
on its translation and none translated, the splitter cut 18 fragments, the
ring held 126 or more entries in 64 cycles, and the tracker always had a free
entry. The host bridges such a pause only with the due lines that it has not
yet sent, and their number falls as the host latency takes more of the read
side's entries:

.. list-table:: Host lines due and not yet sent, first three seeds (run cause-b)
   :header-rows: 1

   * - ATS + host (cycles)
     - Mean
     - Cycles with none, seeds 1 to 3
     - Cycles without a completion line, seeds 1 to 3
   * - 88
     - 32.0 to 32.1
     - 0, 0, 0
     - 0, 0, 0
   * - 92
     - 27.6 to 28.1
     - 0, 0, 0
     - 0, 0, 0
   * - 96
     - 25.8 to 27.3
     - 3, 0, 6
     - 2, 0, 5
   * - 104
     - 21.5 to 24.1
     - 1, 3, 14
     - 0, 1, 6

An RTL fix must keep the backlog of fragments with all their lines in from
holding ring entries, or keep it from forming. The ring entry could be freed
when the fragment's tag completes, with the ring word kept beside the
fragment's chunks until it is sent, so that the backlog is bounded by the 220
shared chunks and the read side always has the ring. That changes the ring's
holding rule in Pools and reserves and the stitcher's take. Limiting the reads
ahead of line rate would stop the backlog from forming, but held to 8 or 16
lines ahead it cost the sixteen-queue workload 6% (see Changes above).
Without a fix the loss is bounded by the backlog left from the case's start:
each cycle without a completion drains one line of it, so the figure creeps
back towards 100% over a long run, and it reappears whenever traffic starts
from idle with more reads than the host can return before their last lines.

Synthesis
---------

.. list-table:: Synthesis at the slow corner, with the layout estimate of the synthesis step
   :header-rows: 1

   * - RTL
     - Standard cells
     - Flip-flops
     - Cell area (um\ :sup:`2`)
     - Estimated slack at 943 ps
     - Starting utilization in the fixed outline
   * - release 1.0
     - 84,792
     - 25,076
     - 13,850.9
     - 19 ps
     - 50.9%
   * - release 1.1 (lr11-c)
     - 85,544
     - 25,518
     - 14,005.2
     - 2 ps
     - 51.1%

Nearly all of the 442 new flip-flops are the take-ahead queue's eight places of 60 bits, which replace one. The
worst estimated path is still the stitcher's pop into the order unit's queue
state, which the change does not touch; its slack moved with the rest of the
netlist. One new path, from the stitcher's candidate address through the line
check, the issue and the take back to the candidate address, is estimated at
+17 ps. An earlier form of lr11-b had a path into the queue's count at +2 ps,
which the RTL now avoids by counting both outcomes of the take and selecting
one late.

What still misses
-----------------

Four cases stay under line rate after the changes above and the variants
tried, and stand in signoff/pending: 512-byte entries on four queues (90.53%)
and on sixteen queues (93.80%), limited by the ring (four queues may use 116
entries, 464 cycles, against a hold of about 480, of which about 35 cycles
queue at the host behind reads issued in bursts when a page's translation
returns), and the interleaving host on one queue (98.68%) and on sixteen
queues (96.39%), where every cycle saved in the block lets reads leave closer
together, which the host then interleaves further. The bench's whole run now
takes longer than its budget, because the short-packet run holds 33 measured
cases; see the README's Status.
