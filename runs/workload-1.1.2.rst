Workload mix mended: release 1.1.2's RTL (workload-1.1.2)
=========================================================

This run measured the RTL of commit 6a062ae (release 1.1.2), which mends the line rate on the
specification's workload mix (design review H4), in Verilator at 0.943 ns with the bench of that
commit, one seed a run unless stated. The change has three parts, each measured alone or in part
in runs workload-read-order and workload-lag-hold:

- **Reads in packet order** (the splitter, S1 of run workload-read-order): while a focus queue
  waits for space, the other queues cut only packets that they have already started.
- **Offer by line distance** (the order block, S3 of run workload-read-order with the backlog
  counted as at least 6 lines, less 6): the order block counts the lines issued to the host and
  the completion lines returned, keeps for each queue where the last two packets issued to their
  end finish in the host's line stream, and offers the oldest whole packet before its lines are in
  when the host returns them no later than the stitcher reads them. Two guards make the offer hold
  for a host that does not answer in order: it is made only while the host streams (a completion
  line in each of the last 15 cycles), and it lapses once the host's line count has passed the
  packet's end by 8 lines without the packet's lines all in.
- **Lag before the offer** (the stitcher and the order block, after S11 of run
  workload-lag-hold): the offer by line distance is made only while at least 32 lines wait in the
  buffer. Until then packets go only with their lines in, and the stitcher's waits build the lag,
  which then stays while completions come at line rate.

Results
-------

.. list-table::
   :header-rows: 1

   * - Measure
     - Release 1.1.1
     - Release 1.1.2
   * - Specification's mix, seeds 1 to 40, in turn / at random (``make workload-plan``)
     - 34 / 38 seeds missed; 21.22% completions and 3.44% payload at the lowest
     - 0 / 0; 100.00% each way on every seed
   * - Specification's mix, seeds 41 to 100, in turn / at random
     - not run
     - 0 / 0
   * - Default chain (``+test=workload``, seeds 1 to 4 in one run; sign-off's figure)
     - 100.00 / 100.00 / 100.00 / 100.00
     - 100.00 / 100.00 / 100.00 / 100.00
   * - Default mix one seed a run, seeds 1 to 60
     - 34 missed; 97.73% payload at the lowest (seed 34)
     - 9 missed (seeds 9, 15, 20, 25, 40, 46, 49, 54, 59); 99.10% at the lowest (seed 15); every
       completion figure 100.00%
   * - Short-packet run, completions / payload at worst
     - 90.53 / 90.72 (512-byte entries at offset 0x100 on four queues)
     - 95.73 / 96.31 (the same case); one-fragment packets on 1, 4 and 16 queues and 512-byte
       entries on one queue at 100.00%, as on release 1.1.1
   * - The bench's other runs and ``+test=review12``
     - pass; review12 misses ``store_pause`` and ``hold_4k_1000`` only
     - pass; review12 misses ``store_pause`` and ``hold_4k_1000`` only

The ``order`` run, which every earlier candidate with the offer by line distance failed (run
workload-lag-hold), passes: its host holds back each packet's last lines while no other read
returns, so the host does not stream and those packets wait for their lines.

Forms measured on the way
-------------------------

The figures move with small changes of timing. Commit 06117c6 held every new packet start, not
only the offer, while the host streamed and fewer than 32 lines waited. On the measures above it
gave the same mix and chain figures and 8 of 60 default seeds missed (98.78% at the lowest), but
the held lines cost the fragment ring 32 lines where one queue of 256-byte fragments has none to
spare (the specification's section Throughput: 113 fragments cover 452 cycles against 450 of
latency), so one-fragment packets on one and four queues and 512-byte entries on one queue fell
from 100.00% to 94.73%, 97.27% and 94.53%. Its function check in CI failed on mutants (25 of 30
caught, 83.3% against 85%; besides release 1.1.1's four survivors, one that holds the order
block's issue_point_held branch for a queue's last issued fragment at 1), and its whole sign-off
run was stopped by hand after its layout stage, once the one-queue loss was seen.

Forms that differ from commit 06117c6 in one point, on mix seeds 1 to 40 in each order, the
default chain and default seeds 1 to 40 alone (where 06117c6 misses 6):

- The hold lifted while any queue lacks space: 50 of 80 mix cases missed, the chain at 98.66%,
  and the one-queue cases still at about 94.8%.
- The splitter's new term taken from a register (a cycle late): the chain fell to 99.29%, 3 of 80
  mix cases and 15 of 40 default seeds missed, so the term stays combinational. Its path was the
  worst at the clock tree in S3's trial layout (-0.04 ps at SS, run layout-s3) and closed at
  +13.0 ps after the ECO.
- The lines waiting counted from the lines that pass the buffer's tag check (two cycles later,
  without dropped lines) instead of all completion lines: the chain fell to 99.39%.
- With that count, a third packet's line distance kept for each queue: the chain at 99.51%,
  3 of 40 default seeds missed.

In the one chain miss traced (seed 4 of the chain, the line count from the tag check) the
stitcher ran dry with 37 lines in the buffer that it could not take: the only queue with a whole
packet had three of them issued to their end, one more than the order block keeps the line
distance of, and no other queue had a whole packet.

Weaknesses
----------

- The default mix still misses line rate on 9 of 60 seeds run alone (``workload_seed_start``).
- A fault that replays a queue's last fragment counts that packet twice among those issued to
  their end, so the queue's packets then go only with their lines in (found by reasoning, not
  run).
- A completion line that the buffer drops (a stray tag, a paused queue's read) counts as waiting
  from then on, so after 32 such lines the offer by line distance no longer waits for a lag, and
  the seeds whose start leaves little lag miss more (found by reasoning).
- The offer assumes that the host returns reads in order, one after another, as the integration
  notes require; the guards stop it only where the host stops streaming or passes the packet's
  end.

Not checked
-----------

- Tracker depths other than 16, and the short-packet run over seeds beyond 1 to 4.
