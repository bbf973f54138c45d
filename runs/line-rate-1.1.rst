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
     - 4286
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
     - 4286
   * - Interleaving host
     - 1
     - 424
     - 424
   * - Interleaving host
     - 16
     - 92
     - 4246

Release 1.1 moves one queue of 512-byte entries to the bound of one-fragment
packets, but sixteen queues of 512-byte entries now keep line rate only up to
312 cycles, where release 1.0 kept it up to 388 (at 316 cycles release 1.1 gives
100.00% completions and 99.80% payload at worst). The cause of that loss below
the specified latencies was not found. The interleaving host on sixteen queues
misses from 96 cycles on both releases, by its completion figure alone (99.88%
at 96 cycles, payload 100.00%); its cause was not found either. Each search ran
all four seeds at every probed latency, with eight simulations side by side
(152 s for lat-1.0 and 181 s for lat-1.1, the bench's build included).

The script failed, as it must, on a case number that the run does not have (the
bench ends in BENCH FAIL although it prints FIGURE lines of 100.00, and the
script reports the missing BENCH PASS), on a path to a missing bench (exit
status 127), on a stand-in bench that prints only FIGURE lines (no case
figures), and on a time-out.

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
