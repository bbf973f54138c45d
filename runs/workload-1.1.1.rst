Workload with queues drawn at random (workload-1.1.1)
=====================================================

The bench's workload sends its packets to the queues in a fixed chain and keeps line rate. With
``+random_queues`` each packet of the measured case goes to one of the 16 queues drawn at random,
and the mix follows the customer's traffic: one to four entries of 256 to 4,096 bytes on 256-byte
boundaries, a fifth entry after a gap of up to 1,792 bytes, ATS latency 48 and host latency 380
cycles, every ready held high and the sender at its first allowed edge. The window is the 4,096
cycles from the 1,024th beat. The figures at tracker depths 24 and 32 come from the bench of
commit 03c1e7f, whose ``+define+TXG_TRACKER_DEPTH=N`` set the design's parameter and the model's
depth. The tree's bench sets only the model's depth with it, since sign-off's design check allows
no override of the design's parameters, so a build at another depth also needs a copy of
rtl/txg.v with that default. All figures below are from Verilator at the bench's clock (0.943 ns) on
release 1.1 with the splitter, order, tracker and payload buffer changes that precede this record
(RTL 3de20ea), unless a row says otherwise.

Cause
-----

On the worst seed (13, tracker depth 16) the ring was nearly full and the shared space was gone
for most of the window:

.. code-block:: text

   workload, 16 queues chosen at random, seed 13: completion lines 47.58%, payload beats 39.89%
   ring entries in use 121.1 of 128, shared entries free 0.3, cycles with no shared entry 3264
   cuts 222, reads 225, splitter attempts refused 3238 (ring 3170, chunk 2191)

A queue that lacks space is offered to the stitcher for an early start while no whole packet has
all its lines. When the shared space is gone at that moment, the started packet's later fragments
can only be cut from the space that its own sends free, one fragment at a time, and the stitcher
holds the packet until its end. The whole packets of other queues, whose lines are in or on the
way, wait behind it, and their space is not freed either. With the fixed chain this seldom
happens, because the queue being cut is also the next one sent.

The ring budget of the plan's Throughput section assumes that a fragment is cut while the ones
before it are read, so its lines are in when the stitcher gets to it. A fragment of the crawling
packet is cut only after one of its own sends frees space, and then waits for its translation and
its read, about 48 + 380 cycles, while the stitcher stays in the packet. The port then carries the
few beats of one fragment in each such round trip.

The change described below, a bar on early starts, is not in release 1.1.1: its first layout did
not route (see "Layout of the bar" below). Release 1.1.1 keeps release 1.1's offer of early
starts, and its figure for this workload is the first row of each table.

Change
------

While a whole packet waits for its lines, the order block offers early starts only to the
queue being sent and to queues whose head packet is whole, which need no more cuts. An early
start of a packet that is not yet whole is barred for at most 512 cycles, counted while it is
held back, and the count clears when an early start is taken. After 512 cycles the release 1.1
rule applies again. The queue being sent always stays offered, so a started packet can finish.

The bar can't starve a queue. While a queue X waits for an early start and a whole packet exists,
the counter rises every cycle, and when no whole packet exists X is offered. After 512 counted
cycles the offer is exactly the release 1.1 offer until some early start is taken, so X waits at
most 512 cycles longer than under release 1.1 for each early start that is taken. The order run
shows it: queue 0's 64 KB packet, which can only start early beside a queue 1 packet whose last
lines are held back and a stream of one-fragment packets on queue 2, starts 894 cycles after its
entry against 382 on release 1.1 and ends at 1,917 cycles against the bound of 3,000.

Attempts
--------

Every attempt changed only the offer of early starts in the order block (``ready_now``). The
figures are the lowest completion and payload rates over seeds 1 to 60 of the random-queue
workload at tracker depth 16, then the fixed-chain workload's four seeds (``+test=workload``,
which must stay at 100.00%) and the short-packet run's lowest (90.53% and 90.72% before).

.. list-table::
   :header-rows: 1

   * - Offer of early starts while a whole packet waits for lines
     - Random queues, lowest (seed)
     - Fixed chain
     - Short packets
   * - None barred (RTL 3de20ea)
     - 47.58 (13) / 39.89 (13)
     - 100.00 / 100.00
     - 90.53 / 90.72
   * - Sending queue only, unbounded
     - 100.00 / 96.97 (24)
     - seed 1: 100.00 / 99.90, fails
     - 91.53 / 91.80
   * - Sending queue only, up to 1, 4 and 16 packets sent
     - 47.58 / 39.89, 75.15 / 59.01, 88.23 (18) / 78.74 (26)
     - seed 1 100.00 / 100.00, lowest payload 98.90, 97.34, 99.02
     - 91.53 / 91.80 (1 packet), others not run
   * - Sending queue and whole heads, unbounded
     - 94.68 (59) / 87.79 (24)
     - 100.00 / 100.00
     - 90.53 / 90.72
   * - The same, up to 16 and 64 packets sent
     - 88.77 (14) / 85.64 (14), 94.68 (59) / 87.79 (24)
     - 100.00 / 100.00
     - 90.53 / 90.72
   * - The same, up to 256, 512, 768 and 1,024 cycles
     - 34.18 (8) / 28.17 (8), 86.72 (15) / 78.74 (26), 87.45 (52) / 78.74 (26) for both longer
       bounds
     - 100.00 / 100.00
     - 90.53 / 90.72 (256 and 512)

Barring the sending queue alone also stopped whole heads of queues that lack space, and on the
fixed chain's seed 1 this cost 4 payload beats. The unbounded forms and the packet bounds fail
the order run, because the held packet of queue 1 keeps a whole packet waiting for lines while
queue 2 sends few packets (5 in 3,000 cycles), so the 64 KB packet of queue 0 never starts. A
bound in cycles passes it, and the 64 KB packet starts later by exactly the bound (638, 894, 1,150
and 1,406 cycles after its entry). Bounds beyond 512 cycles raise no lowest figure but seed 52's
completions, so 512 is kept, which leaves the order run 1,083 cycles of margin. Before the splitter change of RTL af0cbd2, three other forms were
tried on release 1.1 and dropped: barring only while the shared space is empty (46.80 / 30.10),
offering the splitter's focus queue beside the sending queue (77.15 / 73.00), and offering the
queues that are not being cut (94.68 / 87.79).

Results
-------

Random-queue workload, seeds 1 to 60 each, 16 queues (``+test=workload +random_queues +seed=N
+seeds=1``). The fixed chain is the bench's run (``+test=workload``, seeds 1 to 4) and the short
packets are the bench's short-packet run.

.. list-table::
   :header-rows: 1

   * - RTL
     - Tracker depth
     - Lowest completions (seed)
     - Lowest payload (seed)
     - Mean
     - Seeds at 100.00 / 100.00
     - Fixed chain
     - Short packets
   * - 3de20ea
     - 16
     - 47.58 (13)
     - 39.89 (13)
     - 95.32 / 92.84
     - 4
     - 100.00 / 100.00
     - 90.53 / 90.72
   * - 15e8a5e
     - 16
     - 86.72 (15)
     - 78.74 (26)
     - 99.06 / 97.16
     - 4
     - 100.00 / 100.00
     - 90.53 / 90.72
   * - 15e8a5e
     - 24, 32
     - 86.72 (15)
     - 78.74 (26)
     - 99.06 / 97.16
     - 4
     - not run
     - not run

Every seed gives the same figures at tracker depths 16, 24 and 32, on 15e8a5e and on release 1.1
before 3de20ea (47.58 / 39.89 at the lowest, mean 95.31 / 92.83), so the tracker is not what
limits this traffic.
The seeds still below line rate are led by seed 26 (91.63 / 78.74) and seed 24 (99.54 / 81.25).
The bench (``BENCH_JOBS=4 make bench``) on 15e8a5e:

Every run passed in both simulators except the directed review run, which fails as signoff/pending
lists it, with the same two lines as on 3de20ea:

.. code-block:: text

   bench: verilator test=order: pass in 1.9 s
   bench: verilator test=short: pass in 28.9 s
   FIGURE short_completion_line_pct 90.53
   FIGURE short_payload_line_pct 90.72
   queue 0's 64 KB packet started 894 and ended 1917 cycles after its entry, while queue 2 sent 0 packets
   BENCH FAIL: cycle 38489: queue 1 stops 1000 cycles after entry 15, queue 2 20 entries of 4 KB: not drained after 8000 cycles, no port progress since cycle 26904
   bench: every run passed or is pending

The runs that can hang (queues, random with seed 1, faults, pause, order and the directed review
run) were also run alone on the change and end as above.

Figures that hold
-----------------

The figures below were measured on RTL eb20ba0 (with the bar) and then on release 1.1.1's RTL
(commit 7abd7df, without it, tracker depth 16 only). On release 1.1.1 every seed of every
short-packet case and latency bound that was run again (all the rows at depth 16 below, and
the latencies 433, 434, 467 and 468 at random and 436 and 472 in turn) gave the same completion
and payload figures as on eb20ba0, seed by seed. The
workload mix row is the bar's; release 1.1.1 gives 47.58% and 39.89% there (seed 13, the
Results section). The measurements were made in Verilator at the bench's clock (0.943 ns),
with the ATS latency at 48 cycles. Each seed ran as a run of its own (``+seed=N +seeds=1``),
because a seed's figures depend on the cycle at which its case starts: on 16 queues of 512-byte
entries with queues drawn at random, seed 2 gives 98.54% of completions alone and 97.41% as the
second case of a run of seeds 1 to 3. "In turn" is the bench's order of the queues and
"random" is ``+random_queues``. The short-packet cases ran seeds 1 to 50 and the workload seeds
1 to 60.

.. list-table::
   :header-rows: 1

   * - Case
     - Queues
     - ATS + host
     - Order
     - Tracker depth
     - Lowest completions (seed)
     - Lowest payload (seed)
     - Seeds at 100.00 / 100.00
   * - 512-byte entries at 0x100
     - 4
     - 428
     - in turn
     - 16, 24, 32
     - 89.43 (22)
     - 88.62 (49)
     - 0 of 50
   * - 512-byte entries at 0x100
     - 4
     - 428
     - random
     - 16, 24, 32
     - 88.23 (39)
     - 88.77 (11)
     - 0 of 50
   * - 512-byte entries at 0x100
     - 16
     - 428
     - in turn
     - 16
     - 95.56 (7)
     - 95.65 (7)
     - 0 of 50
   * - 512-byte entries at 0x100
     - 16
     - 428
     - in turn
     - 24, 32
     - 95.65 (1)
     - 95.75 (1)
     - 0 of 50
   * - 512-byte entries at 0x100
     - 16
     - 428
     - random
     - 16, 24, 32
     - 93.90 (32)
     - 93.60 (32)
     - 1 of 50
   * - 512-byte entries at 0x100
     - 16
     - 360
     - in turn
     - 16
     - 100.00
     - 99.88 (43)
     - 49 of 50
   * - 512-byte entries at 0x100
     - 16
     - 360
     - in turn
     - 24, 32
     - 100.00
     - 100.00
     - 50 of 50
   * - 512-byte entries at 0x100
     - 16
     - 360
     - random
     - 16, 24, 32
     - 100.00
     - 99.22 (11)
     - 41 of 50
   * - 512-byte entries at 0x100
     - 16
     - 400
     - in turn
     - 16, 24, 32
     - 100.00
     - 100.00
     - 50 of 50
   * - 512-byte entries at 0x100
     - 16
     - 400
     - random
     - 16, 24, 32
     - 98.58 (18)
     - 98.73 (13)
     - 5 of 50
   * - 512-byte entries at 0x100
     - 4
     - 96
     - in turn
     - 16, 24, 32
     - 100.00
     - 99.34 (27)
     - 22 of 50
   * - 512-byte entries at 0x100
     - 4
     - 96
     - random
     - 16, 24, 32
     - 100.00
     - 99.51 (6)
     - 16 of 50
   * - Interleaving host
     - 16
     - 92
     - in turn
     - 16, 24, 32
     - 99.98 (27, 15, 4)
     - 100.00
     - 48, 43, 39 of 50
   * - Interleaving host
     - 16
     - 92
     - random
     - 16, 24, 32
     - 99.98 (22), 99.98 (10), 99.95 (34)
     - 100.00
     - 47, 48, 48 of 50
   * - Workload mix
     - 16
     - 428
     - random
     - 16, 24, 32
     - 86.72 (15)
     - 78.74 (26)
     - 4 of 60

On eb20ba0 the random-queue workload gives the bar's figures of the Results section at every
depth.
Two cases that the integration notes give as keeping line rate miss over 50 seeds: 512-byte
entries on four queues at 96 cycles keep it on 22 seeds in turn and 16 at random, and the
interleaving host on sixteen queues at 92 cycles loses one or two completion lines on up to 11
seeds.

The longest latency for 256-byte one-fragment packets (``+short_case=0``) with queues drawn at
random was found by a bisection of the host latency in steps of 4 cycles from 380 and 476, as
the latency check makes it, holding a latency only when every one of seeds 1 to 50 gave
100.00% each way. Every latency from 3 cycles below to 3 cycles above the bisection's last
hold was then run (but 461 and 462 on sixteen queues at depth 16), and every 4 cycles below
down to 48 (host latency 0). A bound is kept only where every
latency so run at or below it holds. One run of seeds 1 to 50 one after another (``+seed=1
+seeds=50``) was also made at each bound and every 4 cycles below it, down to 364 and 368 on
four queues and 396 and 400 on sixteen, and each of them holds.

.. list-table::
   :header-rows: 1

   * - Queues
     - Tracker depth
     - Longest ATS + host that holds
     - Latencies above it that miss: lowest completions / payload (seed), seeds at 100.00
   * - 4
     - 16
     - 433
     - 434: 99.90 / 99.90 (48), 48 of 50. 435: 99.90 (27) / 99.90 (25), 45 of 50. 436: 99.93 /
       99.90 (20), 47 of 50
   * - 4
     - 32
     - 433
     - 434 and 435 as at depth 16
   * - 16
     - 16
     - 467
     - 468: 99.85 / 99.85 (9), 49 of 50. 476: 99.83 / 99.80 (33), 39 of 50
   * - 16
     - 32
     - 466
     - 467: 99.88 / 99.88 (9), 49 of 50. 469 holds alone and misses in one run of seeds 1 to 50
       (99.93 / 99.90, 48 of 50). 470: 99.85 / 99.80 (8), 48 of 50

The bounds of the integration notes (436 on four queues and 472 on sixteen) do not hold at
random: four queues give 99.93 / 99.90 at 436, and sixteen queues miss from 468 at depth 16.
With the queues in turn, seeds 1 to 50 hold at 432 and 436 on four queues and at 468 and 472 on
sixteen, at both depths.

The bench was built from the latency check's sources with the depth define, and six simulations
ran at once:

.. code-block:: text

   verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module txg_tb \
     +define+TXG_TRACKER_DEPTH=16 <design.json files> tb/macros/*.v <cell model> \
     tb/txg_model.sv tb/txg_tb.sv tb/txg_checks.sv
   bench +test=short +short_case=2 +short_queues=16 +host_latency=352 +random_queues +seed=N +seeds=1 +period_ns=0.943
   bench +test=short +short_case=3 +short_queues=16 +host_latency=44 +seed=N +seeds=1 +period_ns=0.943
   bench +test=workload +random_queues +seed=N +seeds=1 +period_ns=0.943
   bench +test=short +short_case=0 +short_queues=4 +random_queues +ats_latency=48 +host_latency=385 +seed=N +seeds=1 +period_ns=0.943

Every run ended in BENCH PASS, except the workload's runs, whose only failure is the rate of
their own seed, as the workload holds it. The listed cases took 1,980 runs, and the latency
bounds 22,000 single-seed runs and 80 runs of 50 seeds.

Not run: the latency bounds at tracker depth 24, the one-cycle steps more than 3 cycles below a
bound, the runs of seeds one after another below the latencies given above and for the listed
cases, and any case on one queue.

Not checked
-----------

Line rate is not restored: 56 of 60 seeds stay below 100.00% on one figure or both, and seed 26
loses a fifth of its payload beats. Its cause was not traced. The depth 24 and 32 builds, whose bench
passed the define to the design's ``TRACKER_DEPTH`` parameter, gave the same figure on every
seed. The synthesis cost of the bar alone was not
measured, and none of the figures of this record was run in the simulator.

Layout of the bar
-----------------

The tree with the bar (commit eb20ba0) was laid out as the first stage of a whole run from a
clean clone (run layout-1.1.1b), beside the same flow's layout of the RTL without the bar (run
layout-1.1.1a, commit 3de20ea of the splitter, order and tracker mends). Synthesis gave 86,722
cells against 86,430, and placement +17.3 ps at 55.9% against +21.9 ps at 56.0%.

.. list-table::
   :header-rows: 1

   * - Stage
     - layout-1.1.1a (no bar)
     - layout-1.1.1b (bar)
   * - global route, first routes' overflow (tracks)
     - 194,222
     - 234,404
   * - global route, setup at SS before and after repair
     - -279.4 and -45.9 ps
     - -594.8 and -202.8 ps
   * - detailed route, violations left and after mending
     - 0
     - 349, then 245
   * - extracted, setup at SS
     - -11.8 ps
     - -23.4 ps
   * - ECO, last round
     - +10.0 ps, 0 router violations
     - +1.1 ps, 247 router violations, 28 slew and capacitance violations

The worst global-route congestion of both lies in the first row of the south edge, where the
payload output pins are (capacity 22 to 25 tracks, usage up to 35 near x 184 and 208 um in
layout-1.1.1b). The bar adds 292 cells at synthesis, all in the order block, far from the south edge, so
by reasoning the difference comes from a different placement rather than from the bar's own
wires. No setting was found in the time left that was justified
by the cause, so the run was stopped in its ECO stage and the bar was taken back out (commit
b95b515). A layout that takes the bar needs the south edge's first row relieved first.

