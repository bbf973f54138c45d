Release 1.1.3's RTL mends (workload-1.1.3)
==========================================

This run measured the RTL of commit bfc14b7 (release 1.1.3) against release 1.1.2 (commit
237c7a9) in Verilator at 0.943 ns, with the bench of the same commit, one seed a run unless
stated. Release 1.1.3 mends three faults of release 1.1.2's RTL (design review H12 to H14):

- **A queue beside a paused queue stopped** (the splitter). While a focus queue waited for
  space and no started packet could be cut, the candidate rule of release 1.1.2 picked no queue
  at all. A queue's mark that it lacked space changes only at an attempt, so a focus queue whose
  own reserve had come back was never tried again while a paused queue held the shared space.
  A queue beside the paused queue sent one packet and then nothing until the resume, about
  66,000 cycles later. The splitter now tries the focus queue again while any queue is paused.
- **Dropped completion lines were counted** (the payload buffer, the stitcher and the order
  block). The buffer reported every completion line, the dropped ones too, so each counted as a
  line waiting in the 32-line lag and as a line returned in the order block's line distance.
  The buffer now reports each dropped line one cycle after the line, and both counts subtract
  it.
- **The oldest whole packet's place was lost** (the order block). The block kept the line marks
  of the last two packets of a queue issued to their end, so a long packet followed by two short
  ones of the same queue went only with all its lines in. The block now keeps the last packet's
  mark and the oldest one's, which it takes when a second packet is issued to its end behind it
  and holds however many follow. One comparison serves both, and no register was added but a
  flag a queue.

Results
-------

.. list-table::
   :header-rows: 1

   * - Measure
     - Release 1.1.2
     - Release 1.1.3
   * - ``+test=review13``, case ``pause_beside`` (queue 1's four packets beside paused queue 0)
     - fails on seeds 1 to 4: the first packet leaves 49 to 64 cycles after the event, the other
       three about 65,700 cycles after it, after the resume
     - passes on seeds 1 to 3: all four leave within 202 cycles of the event
   * - ``+test=review13``, case ``stray_lines_workload`` (about 110 stray lines, then the
       specification's mix)
     - fails on seeds 1 to 4: payload 97.95 to 98.93%, completions 100.00%
     - passes: 100.00% each way
   * - ``+test=review13``, case ``oldest_behind_two`` (queue 10's long packet, nine entries over
       three pages, then two 512-byte packets of queue 10, among 1,280-byte packets of four other
       queues; the stitcher's lag is built before the window)
     - fails on seeds 1 to 4: payload 97.85%, completions 100.00%; 88 cycles without a beat, in
       75 of which queue 10 holds the only whole packet with three packets issued to their end
       and no offer
     - passes on seeds 1 to 4: 100.00% each way; the long packet is offered by its line distance
       with three packets of its queue issued to their end
   * - Specification's mix, seeds 1 to 100, in turn / at random (``make workload-plan`` runs 1 to
       40)
     - 0 / 0 missed
     - 0 / 0 missed
   * - Default mix one seed a run, seeds 1 to 60
     - 9 missed (9, 15, 20, 25, 40, 46, 49, 54, 59), 99.10% payload at the lowest (seed 15)
     - 5 missed (9, 20, 25, 54, 59), 99.37% at the lowest (seed 54)
   * - Default mix one seed a run, seeds 1 to 150
     - 17 missed, 98.73% at the lowest (seed 86)
     - 11 missed, 99.37% at the lowest (seeds 54 and 121)
   * - Short-packet run, completions / payload at worst (``+test=short``, the bench's chain)
     - 95.73 / 96.31
     - 95.73 / 96.31
   * - The bench's other runs and ``+test=review12``
     - pass; review12 misses ``store_pause`` and ``hold_4k_1000`` only
     - the same

Every completion figure of the default mix is 100.00% on both releases. The case
``oldest_behind_two`` depends on timing: with six or eight other queues the short packets
issue only after the long one has left, and with fifteen queues of 1,280-byte packets and no
lag built before the window the mended RTL still waited 11 cycles, the wait that first builds
the stitcher's lag, so the case builds the lag with a 4,096-byte packet a queue first. Its
seeds move only the addresses, so seeds 1 to 4 are one stream in time. The runs without a
fault are cycle for cycle the same with and without the splitter's change, since the focus
queue is tried again only while a queue is paused.

Forms measured on the way
-------------------------

The patches in ``runs/probes/workload-1.1.3`` apply to commit bfc14b7 and give each form.

- Focus queue tried again whenever no started packet can be cut (``focus-always.patch``,
  commit 956e378): the case ``pause_beside`` passes, but the short-packet run's lowest case (the
  host that interleaves its reads on sixteen queues, seed 3 of the chain) fell to 95.34%
  completions and 94.41% payload. The order in which queues cut changes in every run, and that
  case follows the start state closely: run alone, its seeds gave 95.92 to 97.24% with this form
  against 95.73 to 96.44% on release 1.1.2.
- A queue's mark of lacking space cleared once its whole reserve (ring entry and both chunks) is
  free (``reserve-clears-mark.patch``, with release 1.1.2's candidate rule): ``pause_beside``
  passes, and the short-packet run's lowest case gives 94.82% completions and 95.19% payload.
- The line marks of the two oldest packets kept in place of the two newest
  (``two-oldest.patch``): after a pop the mark that the newest two give is lost, and 11 of
  default seeds 1 to 60 miss, 98.05% at the lowest (27 of 1 to 150).
- A third mark register beside the two newest (``third-mark.patch``): the same default-mix
  figures as release 1.1.3, and 52.8% starting utilization against 52.3%.

Remaining misses
----------------

A probe of the order block found no cycle, in default seeds 1 to 150, in which a queue's whole
packet waited for its lines with two or more packets of the queue issued to their end and the
oldest one's mark unknown. The five misses of seeds 1 to 60 are gaps at a change of packet while
the stitcher has nothing else to send, each with the packet offered by its line distance:

- Seeds 9, 20 and 25 (99.80 to 99.95%): the offer comes a few cycles before the stitcher runs
  dry, and the stitcher's start takes about 12 cycles from the offer to the first beat (seed 20:
  offered at cycle 2,961, dry at 2,965, first beat at 2,973).
- Seed 59 (99.51%): the oldest packet's line distance says its lines come too late until 13
  cycles after the stitcher has run dry (cycles 3,397 to 3,416).
- Seed 54 (99.37%): the packet is offered and taken by its line distance, and its lines come
  later than that estimate, so the stitcher waits 25 cycles inside it (cycles 5,285 to 5,309).

These are the limits of the offer by line distance, which counts one line a cycle in the order
of the reads, and are listed (``workload_seed_start``).

Not checked
-----------

- Tracker depths other than 16.
- The order block's mark after a pop that leaves three or more packets of a queue issued to
  their end is not kept, and that packet then goes only with its lines in. No run reached that
  state with a whole packet waiting for lines.
