Workload on the specification's mix (workload-plan-1.1.1)
=========================================================

The testbench's workload run takes ``+mix=plan`` for the specification's traffic: 16 queues,
packets of 1 to 4 entries of 256 to 4,096 bytes on 256-byte boundaries, a fifth of the entries
after a gap of 256 to 1,792 bytes, ATS latency 48 and host latency 380 cycles, every ready high,
no faults, and the sender at its first allowed edge. It runs the queues in turn and then with each
packet sent to a queue drawn at random, and holds every case to 100.00% each way in the 4,096
cycles from the 1,024th payload beat. ``make workload-plan`` runs seeds 1 to 40 in each order, one
seed a run, in Verilator at the bench's clock (0.943 ns). The bench's default workload, which the
twelve runs and sign-off use, is unchanged: entries of 256 to 2,048 bytes with no gaps, 30% of the
packets a single 256- or 512-byte entry, queues in turn.

Result
------

On release 1.1.1 (RTL of commit 7abd7df, the tree at 53960cc) the run fails in both orders:

.. code-block:: text

   workload: turn: lowest completions 21.22% (seed 20), payload 3.44% (seed 20); 34 of 40 seeds missed, 0 of them not drained within the run's cycles
   workload: random: lowest completions 47.58% (seed 13), payload 39.89% (seed 13); 38 of 40 seeds missed, 0 of them not drained within the run's cycles

Of the missing seeds, 23 of 34 in turn and 22 of 38 at random keep 100.00% of the completion lines
and lose payload beats only. Seven seeds in turn and twelve at random fall below 90% on both
figures.

Cause
-----

Two causes were known before this run (design review H4 and H7). A queue that lacks space is
offered an early start while no whole packet has all its lines, and a packet started that way
when the shared space is gone is cut one fragment at a time. And a whole packet whose lines are
not all in can be taken early, after which the stitcher waits inside it.

An idle-cycle probe (``runs/probes/workload-plan-1.1.1/diag.svh``, included into the bench under
``TXG_DIAG``) sorted every window cycle without a payload beat. With both causes removed (probe P2
below) the remaining idle cycles fall in short episodes like this one (16 queues in turn, seed
36, cycles counted from the window's start):

.. code-block:: text

   DIAG 1976 idle closed whole=00e0 full=0000 head_arr=f8eb ...   stitcher done, no packet has all its lines
   DIAG 1999 idle closed whole=00e0 full=0020 ...                  queue 5's last lines in, 23 cycles later
   DIAG 2001 start q5 full=0020 whole=00e0 ...
   DIAG 2004 idle open q5   ...   DIAG 2011 idle open q5          8 more cycles to the first beat
   DIAG idle: closed-none 56 closed-offered 12 open-retry 0 open-lines 24

The stitcher sends a packet only when its last fragment's lines are in. The host answers the
reads in order, one after another, so the packets finish arriving one after another, and the
stitcher runs dry whenever the next packet is longer than the lag that it has built up. Each such
episode also costs about 12 cycles from the offer to the first beat. Completions stay at line rate
through it, so every idle cycle adds to the lag, and the lag grows until it covers the longest
packet's arrival. That takes longer than the 1,024 beats before the window on this mix, whose
packets run to 16 KB, and not on the bench's default mix.

Taking a whole packet before its lines are in (cut-through) saves those cycles only if its lines
come next. They often do not: the block issues reads far ahead of the host's one line per cycle,
so the host's queue of reads is several hundred cycles long. On probe P4 below (in turn, seed 36)
the stitcher took queue 5's whole packet with its first fragment in and then waited 628 cycles on
a later fragment's lines.

Probes
------

Each probe changes the order block (``rtl/txg_order.v``), or the splitter's constants on top of
P2, and was measured on seeds 1 to 40 in each order with ``+mix=plan``. None reached 100.00% on a
single order. ``make bench`` was run on P13 alone, no probe was laid out, and none is in the tree.
The patches against release 1.1.1 are kept under ``runs/probes/workload-plan-1.1.1/`` (P1 is
commit 1d03904).

.. list-table::
   :header-rows: 1

   * - Probe
     - Change
     - Seeds missed, in turn / at random
     - Lowest completions / payload, in turn
     - Lowest completions / payload, at random
   * - release 1.1.1
     - none
     - 34 / 38
     - 21.22 / 3.44
     - 47.58 / 39.89
   * - P1
     - bar on early starts of packets not yet whole while a whole packet waits, for up to 512
       counted cycles (commit 1d03904)
     - 34 / 38
     - 87.60 / 82.42
     - 86.72 / 78.74
   * - P2
     - P1, and a whole packet is never offered as an early start
       (``p2-no-early-whole.patch``)
     - 35 / 37
     - 87.60 / 84.08
     - 86.72 / 78.74
   * - P3
     - P2, and with no packet whose lines are all in, the oldest whole packet by the order of
       issue is offered (``p3-through-oldest.patch``)
     - 30 / 34
     - 77.29 / 69.60
     - 80.27 / 72.73
   * - P4
     - P3, and the queue being sent stays offered while the stitcher retries inside its packet
       (``p4-through-retry.patch``)
     - 30 / 34
     - 78.17 / 70.14
     - 80.96 / 73.41
   * - P5
     - P2, and a whole packet is offered before its lines are in once at most 3 reads are still
       to come up to its last fragment's read, counted from the reads issued and the tags freed
       (``p5-through-near.patch``); at 8 and 16 reads, 35 / 37 and 34 / 37 seeds missed
     - 33 / 33
     - 65.62 / 51.22
     - 86.30 / 82.84
   * - P6
     - P5 without the bound, offering the whole packet with its first fragment in and the fewest
       reads to come (``p7-through-fewest.patch`` with ``through_valid`` also requiring
       ``ready_whole_any`` and not ``ready_full``)
     - 31 / 31
     - 67.72 / 60.69
     - 87.74 / 80.10
   * - P7
     - P6 over every whole packet whose last fragment has issued, offered only once its first
       fragment is in (``p7-through-fewest.patch``)
     - 38 / 39
     - 86.87 / 79.91
     - 80.27 / 72.73

   * - P8
     - P2, with the splitter waiting 15 cycles instead of 12 for the next entry of the packet being
       cut (``p8-stay-wait.patch``)
     - 35 / 37
     - 87.60 / 84.08
     - 86.72 / 78.74
   * - P9
     - P2, with the shared margins raised from 16 ring entries and 32 chunks to 48 and 96
       (``p9-margins.patch``)
     - 40 / 40
     - 78.52 / 78.88
     - 78.59 / 80.69
   * - P10
     - P2 without the bar's 512-cycle limit: a packet not yet whole starts early only while no
       whole packet exists
     - 34 / 35
     - 100.00 / 97.56
     - 100.00 / 96.97
   * - P11, P12
     - P5 at 16 reads and P7, each without the bar's limit
     - as P5 at 16 reads and P7, seed by seed
     -
     -
   * - P13
     - P2 with the bar's count cleared whenever a fragment that does not end its packet is
       looked up, so the bar lifts only after 512 barred cycles in which no open packet grows
       (``p13-bar-on-progress.patch``)
     - 34 / 35
     - 100.00 / 97.56
     - 100.00 / 96.97
   * - P14
     - P13, and a whole packet is offered before its lines are in once at most one read is still
       to come up to its last fragment's read (``p14-through-last-read.patch``)
     - 34 / 32
     - 100.00 / 97.75
     - 100.00 / 97.66

P1 and P2 remove the deep misses of the early starts on most seeds and leave the short episodes
above. On P2 the bar still lifts every 512 barred cycles, since its count clears only when an
early start is taken, and each lift lets a packet start early and crawl (33 idle cycles a seed in
turn with the stitcher waiting inside such a packet, on average). P10 and P13 end that: no seed
waits inside a packet for a later fragment, every seed keeps 100.00% of the completion lines, and
the payload loss, 0.8% on average, is left to the episodes of the stitcher running dry and the
start latency. P13 keeps a bound on the bar: on the order run, queue 0's 64 KB packet, which can
only start early, starts 894 cycles after its entry and ends after 1,917 (bound 3,000). But on
P13 the bench's own workload run fails on its seed 1 (4,092 payload beats of 4,096), as the bar of
P1 did, the short-packet run's lowest figures rise from 90.53% and 90.72% to 91.53% and 91.80%,
and the directed run misses only its two listed cases. P14 shows that offering a packet
whose last read is the next to complete recovers little of the start latency. P8 changes
nothing, and P9 loses the space that line rate needs. P3 and P4 lose more than they gain, for the reason given under Cause. P5 to P7 count the
reads still to come: on P6, queue 14's packet was taken with 51 reads to come and waited about 320
cycles, while queue 15's packet, 29 reads away but with its first fragment not yet in, finished
first. P7 waits for the packet that finishes first and loses as much on the episodes in which that
packet's first fragment is late. On every probe some seeds still fall below 90% on both figures;
those seeds were not traced.

Candidate with a start hold
---------------------------

A candidate that combines three changes reaches line rate on the specification's mix but not on
the bench's own workload, so it is not in the tree (``c1-start-hold.patch`` against release
1.1.1, touching the order block, stitcher, splitter, payload buffer and top):

- the bar on early starts lifts only after 512 cycles in a row in which it holds a queue back
  and no whole packet is offered, and a whole packet is never offered as an early start;
- when no packet has all its lines in, the oldest whole packet is offered once the first line of
  its last read has returned, since the host sends a read's lines one after another;
- the stitcher holds a packet start while completions have come in each of the last 15 cycles,
  fewer than 48 shared chunks are free and fewer than 256 completion lines wait untaken, which
  builds the lead that store and forward needs once, when traffic starts.

.. code-block:: text

   make workload-plan (the candidate applied to release 1.1.1's tree):
   workload: turn: lowest completions 100.00% (seed 1), payload 100.00% (seed 1); 0 of 40 seeds missed, 0 of them not drained within the run's cycles
   workload: random: lowest completions 100.00% (seed 1), payload 100.00% (seed 1); 0 of 40 seeds missed, 0 of them not drained within the run's cycles

   make function (same tree):
   FAIL  bench        15 of 16 items passed, 96 s
         fail run/test=workload: BENCH FAIL: cycle 8859: the workload moved 4051 completion lines and 4055 payload beats in its 4096-cycle window

On the bench's default mix, whose packets are short and often single 256- or 512-byte entries,
the hold delays starts while the ring rather than the buffer binds, and seed 1 loses 1.1% of
its completion lines and 1.0% of its payload beats, so sign-off's bench, coverage and mutant
checks fail. Holding only while at least 16 or 32 shared ring entries are free as well lets the default run
pass on its own seed, but its figure over the chain of four seeds falls to 99.32% payload, below
the goal, and 68 and 66 of the 80 seeds of the specification's mix stay below line rate, since
the ring is then nearly always the scarcer pool. The short-packet, order, banks and resets runs passed on both of these variants.
A whole sign-off run of the candidate was started and stopped in routing once the function check
had failed.

Two later forms of the hold also miss the default mix. Holding only while the host still has
more than 448 lines to return (``c2-host-guard.patch``) keeps 199 of 200 cases of the
specification's mix at line rate over seeds 1 to 100 (random seed 78 gives 99.95% payload, as on
the first candidate, and tracker depths 24 and 32 give the same), but the default mix's seed 1
falls to 98.80% each way. Holding only while the reads at the host average at least seven lines
as well (``c3-read-size.patch``) keeps the default mix's completions at 100.00% on seeds 1 to 12
and its payload at 100.00% on seeds 1, 3, 6 and 7 only, and lets 6 of the 200 cases of the
specification's mix miss (lowest payload 97.31%). The bench runs pass on all three forms except
the default workload. Run alone, one seed a run (``+test=workload +seed=N +seeds=1``, bench of
commit 53960cc), release 1.1.1 itself keeps the default mix at
line rate only on seeds 1, 3, 4, 9 and 11 of seeds 1 to 12 (lowest 98.80% payload, seed 8), so
the bench's figure holds for its chain of seeds 1 to 4 and not for every start.

The lead that store and forward needs on 16 KB packets, about 256 lines, is not in the plan's
ring and buffer budget, which covers only the ATS latency, the host latency and the pipeline. On
the specification's mix the buffer has room for it; on the default mix, whose short fragments are
bound by ring entries, holding that lead costs completions. A mend likely needs more ring entries
and buffer, or reads issued in packet order so that packets arrive back to back. Neither was
tried. Two weaknesses of the candidate are known by reasoning: its count of waiting lines
takes the lines of completions that a paused queue drops and never gives them back, so after a
fault the hold builds less lead, and its bar can keep clearing while other queues offer
one-fragment packets on their reserves, so a 64 KB packet that can only start early may wait
on (design review H5).

Not checked
-----------

- The bench's runs on any probe but P13, and mutants and coverage on every probe.
- Tracker depths other than 16, and traffic other than this mix, on any probe.
- Whether the figures reach 100.00% once the window starts later, with the lag built up. The
  plan's measure was kept.
