Workload mix: reads in packet order and a line-distance offer (workload-read-order)
===================================================================================

This run follows run workload-plan-1.1.1 on the specification's workload mix (16 queues, 1 to 4
entries of 256 to 4,096 bytes on 256-byte boundaries, a fifth after a gap of up to 1,792 bytes,
ATS 48 and host 380 cycles). It measured nine RTL candidates against release 1.1.1 in
Verilator at 0.943 ns, one seed a run, on seeds 1 to 40 of ``+mix=plan`` in each order, on the
bench's default workload chain (``+test=workload``, seeds 1 to 4 in one run, the sign-off
figure) and on the short-packet run. None reaches 100.00% on both the specification's mix and the
bench's default chain, so rtl/ stays release 1.1.1's and the patches are kept under
``runs/probes/workload-plan-1.1.1/``.

Cause found
-----------

A read-order probe (``diag-s3.svh`` in the same folder, for candidate S3) followed every read
from its cut to the read port. On release 1.1.1 (16 queues in turn, seed 1) a packet's reads are
spread among the reads of other packets: 48 packets around the window had 913 reads of other
packets between their own first and last read, 65 at worst, and a packet's reads took 210
cycles on average to leave. The host answers in order, so a whole packet's lines come in over
several hundred cycles, and neither store and forward nor cut-through can keep the stitcher busy
without a lag of about the longest packet.

The spread comes from the splitter. While the packet that it follows waits for shared space,
every other queue may start a new packet on its reserve. That first fragment leaves at once, and
the rest of its packet follows only when the splitter comes to it, often 500 cycles later.

Candidates
----------

- **S1** (``s1-serial-cut.patch``, the splitter alone): while the packet that the splitter
  follows waits for space, the other queues cut only packets that they have already started, on
  their reserves, and start no new one.
- **S2** (``s2-line-distance.patch``): S1, and the order block counts the lines issued to the
  host and the completion lines returned. For the oldest one or two whole packets of each queue
  that have issued to their end it keeps the line count and the place in the host's line stream
  where the packet's last read ends. Such a packet is offered before its lines are all in once
  its last line is at most 8 lines further off than its own line count, since the host returns
  one line a cycle in order and the stitcher then reads the packet no faster than its lines come.
- **S3** (``s3-backlog-credit.patch``): S2 with the stitcher's backlog (lines taken and not yet
  read) credited to the offer: a packet is offered while its last line is at most its line
  count plus the backlog, less 8 lines of start latency, away (the backlog counted as at least 7).
  Variants with the backlog at least 6 less 6, at least 8 less 6 and at least 6 less 4 were
  measured too.
- **S4** (``s4-head-not-in.patch``): S3 with the backlog at least 6 less 6, and a packet offered
  by its distance is offered, and its head answered as ready, before its head fragment's lines
  are in, so that the stitcher can take it while it still reads the packet before.
- **S5** (``s5-ring-free-at-arrival.patch``): S4, and the ring entry of a fragment taken before
  its lines are in is freed when its tag is free, not when its last line is read, since the
  tag alone needs it by then.
- **S6** (``s6-head-started.patch``): S4, with the early head allowed only once its first line is
  in the buffer.
- **S7** (``s7-single-beside.patch``): S3 with the backlog at least 6 less 6, and a queue whose
  next packet is one entry cut in one fragment may start it beside a focus that waits for space,
  since such a packet spreads no reads.
- **S8** (``s8-hold-when-chunks-scarce.patch``): S3 with the backlog at least 6 less 6, and the
  hold on new packets of S1 only while fewer than 48 shared chunks are free (96 measured too).
- **S9** (``s9-long-only.patch``): S3 with the backlog at least 6 less 6, and the offer by
  distance only for packets of 32 lines or more (64 measured too), the shorter ones going only
  with all their lines in, as on release 1.1.1.

.. list-table::
   :header-rows: 1

   * - RTL
     - Mix seeds missed, in turn / at random (of 40)
     - Lowest mix payload, at random
     - Default chain payload (seeds 1 / 2 / 3 / 4)
     - Short-packet run, completions / payload
   * - release 1.1.1
     - 34 / 38
     - 39.89% (seed 13)
     - 100.00 / 100.00 / 100.00 / 100.00
     - 90.53 / 90.72
   * - S1
     - 28 / 29
     - 97.85% (seed 24)
     - seed 1 at 99.90, the bench fails
     - not run
   * - S2
     - 0 / 1
     - 99.98% (seed 18)
     - 100.00 / 100.00 / 99.44 / 100.00
     - not run
   * - S3
     - 0 / 2
     - 99.90% (seed 22)
     - 100.00 / 99.80 / 99.61 / 99.80
     - not run
   * - S3, backlog at least 6, less 6
     - 0 / 2
     - 99.93% (seed 22)
     - 100.00 / 99.83 / 99.73 / 100.00
     - 95.73 / 96.31
   * - S3, backlog at least 8, less 6
     - 0 / 2
     - 99.98% (seeds 18 and 22)
     - seed 1 at 99.90, the bench fails
     - 95.73 / 96.31
   * - S3, backlog at least 6, less 4
     - 0 / 1
     - 99.98% (seed 18)
     - seed 1 at 99.90, the bench fails
     - 95.73 / 96.31
   * - S4
     - 0 / 0
     - 100.00%
     - 100.00 / 100.00 / 99.71 / 99.49
     - 74.88 / 70.39
   * - S5
     - 0 / 0
     - 100.00%
     - 100.00 / 98.97 / 99.61 / 100.00
     - 77.08 / 75.39
   * - S6
     - 2 / 5
     - 99.41% (seed 21)
     - 100.00 / 99.61 / 100.00 / 99.32
     - 84.11 / 84.18
   * - S7
     - 21 / 23
     - 96.41% (seed 15)
     - seed 1 at 99.63, the bench fails
     - 96.66 / 96.39
   * - S8, at 48 and at 96 chunks
     - 0 / 2
     - 99.93% (seed 22)
     - 100.00 / 99.83 / 99.73 / 100.00
     - 90.53 / 90.72
   * - S9, at 32 lines
     - 30 / 35
     - 99.51% (seed 19)
     - seed 1 at 99.80, the bench fails
     - 95.73 / 96.31
   * - S9, at 64 lines
     - 22 / 25
     - 98.54% (seed 22)
     - seed 1 at 99.90, the bench fails
     - 95.73 / 96.31
   * - S4, head early only for packets of 16 lines or more
     - 15 / 13
     - 99.73% (seed 28)
     - 100.00 / 100.00 / 99.83 / 99.63
     - 95.73 / 96.31

Every candidate keeps 100.00% of the completion lines on every seed of the mix and on the
default chain. S2 was also measured with the bar on early starts of probe P13 beside it, with
the same figures, so the bar is not part of it. On seeds 41 to 100, S2 with the bar misses no
seed in turn and 4 of 60 at random (lowest 99.78% payload, seed 56), and S4 misses no seed in
turn and 1 of 60 at random (99.85%, seed 76). On S2, offering the packets before their lines
only while no packet with all its lines is offered lost more (1 and 3 seeds of 40, default chain
99.71%), and so did offering them before their head fragment's lines are in (1 and 2 seeds of
40).

Remaining loss
--------------

With the reads in packet order the stitcher follows the host's line stream closely, so it keeps
almost no lag. Each change of packet then costs the stitcher's start latency, about 8 cycles
from the request to the first beat, unless the next packet was offered while the stitcher still
had lines to read. On the default chain's seed 3 (S3) all 16 idle cycles of the window fall in
two episodes of 8 cycles right after a packet start, and no read waited for a line. An offer can
also lapse while the backlog drains and come back too late (S3, seed 2 of the chain). On the
specification's mix the few misses are single episodes of the same kind, 1 to 8 beats.

Taking the next packet's head before its lines are in (S4) hides that latency on the
specification's mix, but the short-packet run falls to 74.88% and 70.39%, and the default chain
still misses. Freeing such a fragment's ring entry when its tag is free (S5) recovers little of
it (77.08% and 75.39%), so the longer ring hold is not the main cost. The likely cause, found by
reasoning and not traced, is that the distance counts lines, and it foretells the arrival only
while the host has reads waiting: where the ring rather than the host binds, as on the
short-packet run and the bench's default mix, the host idles between reads and a read's lines
come a host latency after its transfer, later than its place in the line stream says. The head
fragment's lines being in (S2, S3) is the evidence that a packet's reads have begun to return.
Allowing an early head only for packets of 16 lines or more keeps the short-packet run but
brings back the one-beat misses on the mix. Allowing it once the head's first line is in (S6)
loses on all three measures. Letting one-fragment packets start beside a focus that waits (S7)
spreads the reads again and loses most of the mix. Holding new packets back only while chunks
are scarce (S8) leaves the mix and the default chain exactly as S3 with the same constants, and
the short-packet run back at release 1.1.1's figures, so the hold gives the short-packet run its
gain, and the default chain's loss comes from the offers by distance. Yet keeping those offers
to long packets only (S9) loses both, so short packets need them too. A landed mend therefore
likely needs an offer that also knows when the host's reads are due, for example from the age of
the oldest read still to return, or a lag of a few lines kept once so that the next head is in
before the stitcher turns to it.

Trial layout
------------

S3 was laid out to GDS from its own checkout (make layout-final, run layout-s3): synthesis
91,461 cells with 26,764 registers (release 1.1.1: 86,430 cells), starting utilization 52.2%,
placement +18.6 ps, and at the clock tree -0.04 ps setup at SS on the splitter's pick path
(``u_splitter.compute_addr[16]``). The router left no violation, and after the ECO the layout
has +13.0 ps setup at SS, +12.1 ps hold at FF and no slew or capacitance violation. The new
term in the splitter's choice is on the pick path, so a landed form should register it.

Not checked
-----------

- Mutants, coverage and the bench's other runs, on every candidate; the short-packet run on S1,
  S2 and S3 as named. S5's new ring return was run only in these runs, with the splitter's
  checks that no entry is returned twice.
- A queue paused by a fault on S2 to S5: the line count of a queue is reset by no pause, which
  is right only while every fragment issues once.
- Tracker depths other than 16, and a sign-off run of any candidate.
