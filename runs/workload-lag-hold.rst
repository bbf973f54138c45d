Workload mix: the stitcher's lag and a hold that builds it (workload-lag-hold)
=============================================================================

This run follows run workload-read-order. It measured where the stitcher's idle cycles come from
on candidate S3 of that run (``s3-backlog-credit.patch`` with the backlog at least 6 less 6), and
new RTL candidates, against the same measures: seeds 1 to 40 of ``+mix=plan`` in each order
(one seed a run), the bench's default workload chain (``+test=workload``, seeds 1 to 4 in one run,
the sign-off figure), the default mix one seed a run (``+test=workload +seed=N +seeds=1``, seeds 1
to 40), the short-packet run, and the bench's ``order``, ``banks`` and ``resets`` runs. All ran in
Verilator at 0.943 ns on release 1.1.1's bench (commit afa746d), with the patches applied to
release 1.1.1's RTL. None passes every measure, so rtl/ stays release 1.1.1's. The patches and the
probe are kept under ``runs/probes/workload-lag/``.

The lag is set when the run starts
----------------------------------

The probe ``diag-lag.svh`` prints the lines held in the buffer (valid bits set) every 25 cycles of
the window. While completions come at line rate, the lines held change only when the stitcher idles:
each cycle without a payload beat adds one line, and nothing takes one away. On S3's default chain
the window of seed 1 holds 24 to 25 lines and has no idle cycle; seed 2 starts with 14, and two
episodes of 3 and 4 idle cycles raise it to 17 and 21; seed 3 starts with 13 to 14, and one episode
of 11 idle cycles raises it to 25; seed 4 holds 36 to 37 and has none. So a seed misses when the
lag that its start left is too small for a later change of packet, and once an episode has raised
the lag the window runs clean.

In seed 3's episode (cycles 437 to 454 of its window) the stitcher had read queue 4's packet as
its lines arrived, so its backlog fell to 0 while queue 5's next packet, whose lines follow in the
host's stream, was offered only once its first line had arrived; its start latency then cost 11
cycles. The 13 lines held at that point belonged to other packets, which the stitcher could not
take. The probe does not follow which packets they belonged to.

Candidates
----------

- **S10** (``s10-credit-margin.patch``): S3 with the credit of the offer by line distance set to
  the backlog less a margin M, so that a packet is offered only once the stitcher stays M lines
  behind its lines (M = 12, 16 and 24; the patch holds 16).
- **S11** (``s11-lag-hold.patch``): S3, and the stitcher holds new packet starts while fewer than
  L lines are held in the buffer (lines in less lines read, two 12-bit counts) and a completion
  line has come in each of the last 15 cycles, so that the lag is built while the host streams
  (L = 32; 64 measured too). A started packet, a parked queue's resume and every start while the
  host pauses are not held.
- **S12** (``s12-lag-hold-guard.patch``): S11, and the offer by line distance lapses once the host's
  line count has passed the packet's last line by 8 lines without the packet's lines all in, for a
  host that does not answer in order.
- **S13** (``s13-whole-lag-hold.patch``): release 1.1.1 with S1's hold on new packets beside a
  waiting focus and S11's lag hold, with no offer by line distance (L = 128; 256 measured too).
- **S14** (``s14-packet-lag-hold.patch``): S13 with the hold's level taken from the packets sent:
  the longest packet read, less one line for each packet since, at most 256 lines. Less eight
  lines a packet, and the longest packet plus 32 lines (at most 288), were measured too, and a
  hold that lapses while any queue lacks space gave the same figures as without.

.. list-table::
   :header-rows: 1

   * - RTL
     - Mix seeds missed, in turn / at random (of 40); lowest payload
     - Default chain payload (seeds 1 / 2 / 3 / 4)
     - Default mix alone, seeds missed (of 40); lowest payload
     - Short-packet run, completions / payload
     - Order run
   * - release 1.1.1
     - 34 / 38; 3.44%
     - 100.00 / 100.00 / 100.00 / 100.00
     - 20; 97.73% (run workload-seed-alone-1.1.1)
     - 90.53 / 90.72
     - passes
   * - S3, backlog at least 6 less 6
     - 0 / 2; 99.93%
     - 100.00 / 99.83 / 99.73 / 100.00
     - 33; 98.36%
     - 95.73 / 96.31
     - fails (14 errors)
   * - S10, M = 12
     - 0 / 3; 99.41%
     - 100.00 / 99.44 / 99.71 / 100.00
     - 31; 98.71%
     - 95.73 / 96.31
     - fails
   * - S10, M = 16
     - 0 / 3; 99.61%
     - 100.00 / 100.00 / 99.34 / 99.71
     - 30; 97.63%
     - 95.73 / 96.31
     - fails
   * - S10, M = 24
     - 0 / 2; 99.71%
     - 100.00 / 100.00 / 100.00 / 100.00
     - 29; 98.80%
     - 95.73 / 96.31
     - fails
   * - S11, L = 32
     - 0 / 0; 100.00%
     - 100.00 / 100.00 / 100.00 / 100.00
     - 4; 99.34% (seed 39)
     - 94.53 / 94.53
     - fails
   * - S11, L = 64
     - 0 / 0; 100.00%
     - 100.00 / 100.00 / 100.00 / 100.00
     - 4; 99.17% (seed 33)
     - 88.28 / 88.31
     - fails
   * - S12, L = 32
     - 0 / 0; 100.00%
     - 100.00 / 100.00 / 100.00 / 100.00
     - 4; 99.34% (seed 39)
     - 94.53 / 94.53
     - fails (early-start stream)
   * - S13, L = 128
     - 28 / 29; 98.00%
     - 100.00 / 100.00 / 100.00 / 100.00
     - 1; 99.95% (seed 14)
     - 78.81 / 78.93
     - passes
   * - S13, L = 256
     - 0 / 0; 100.00%
     - seed 1 at 99.51 (completions too), the bench fails
     - 34; 97.80%, completions missed as well
     - 63.09 / 65.65
     - passes; the ``resets`` run fails
   * - S14, less one line a packet
     - 28 / 29; 97.85%
     - seed 1 at 99.90, the bench fails
     - 30; 99.12%
     - 95.73 / 96.31
     - passes
   * - S14, less eight lines a packet
     - 28 / 29; 97.85%
     - seed 1 at 99.90, the bench fails
     - 30; 99.02%
     - 95.73 / 96.31
     - passes
   * - S14, the longest packet plus 32 lines
     - 32 / 30; 97.88%
     - 100.00 / 99.71 / 100.00 / 99.29
     - 25; 98.97%
     - 92.97 / 92.97
     - passes

The ``banks`` run passes on every candidate, and ``resets`` on all but S13 at 256 lines, where no
payload beat leaves during the event reset. The default-mix figure of release 1.1.1 is for seeds 1 to
40 of run workload-seed-alone-1.1.1.

The order run
-------------

Every candidate with the offer by line distance (S3, S10, S11, S12) fails the bench's ``order``
run, which run workload-read-order did not run. Its phase "whole packets with all their lines go
first" has a host that holds back the lines of each packet's last fragment; the line distance
counts the other reads' lines as the host's progress and offers those packets, so the stitcher
starts them and waits inside them while a whole packet with all its lines waits (design review H7).
On S3 queues 2 to 13 each start so, 14 errors in all. S12's guard takes the offer back once the
host has passed the packet's end, and the phase then passes, but the next phase fails: queue 0's
64 KB packet, which can only start early, does not end within 3,000 cycles while queue 2 streams
one-fragment packets (queue 2 sent none); this was not traced. The offer by line distance
foretells arrival only for a host that answers in order, which the interface does not promise.

Findings
--------

- Holding new starts until 32 lines are held (S11) lifts the specification's mix to 100.00% on
  all 80 seeds and keeps the default chain, and the default mix one seed a run falls from 33
  seeds missed to 4 (99.34% at the lowest); the short-packet run loses 1.2 and 1.8 points against
  S3. A larger hold costs the short-packet run more and gains nothing.
- Without the offer by line distance (S13) the hold must cover whole packets: at 128 lines the
  specification's mix still misses 57 of 80 seeds, and at 256 lines the held lines take the space
  that the reads need, so completions miss too. A level taken from the packets sent (S14) rises
  only once long packets have gone, inside the window, where each held cycle is a miss; on one
  seed of the mix (seed 1 in turn, less eight lines a packet) 216 lines stayed in the buffer
  through the window, above the level, and the window still lost 48 beats.
- A landed form therefore still needs an offer before a packet's lines are all in that holds for a
  host that answers out of order, for example one that counts, in issue order, the reads that have
  returned whole, and offers a packet only while that count runs with the host's line count; with
  it, S11's hold of about 32 lines.
- Of the four default-mix seeds that S11 misses, one was traced (seed 39, 27 idle cycles in one
  episode): the stitcher waited on a line of a packet that it had taken as whole with all its
  lines, while the host's later lines came in. The order block judges such a packet by its last
  fragment's arrival alone, and treats the oldest of three or more whole packets of a queue as
  arrived; whether either rule offered this packet was not settled.

Not checked
-----------

- Mutants, coverage, the bench's directed runs beyond ``order``, ``banks`` and ``resets``, and a
  queue paused by a fault, on every candidate.
- Seeds beyond 40, tracker depths other than 16, and any layout of these candidates.
- The declarations that S11 to S14 add in the stitcher follow their first use, which Verilator
  accepts; they were not read by synthesis.
