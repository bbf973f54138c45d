Mends of release 1.1.1 (mends-1.1.1)
=====================================

Release 1.1.1 mends three faults of release 1.1's RTL, each with a bench case that fails on
release 1.1 and passes on the mended RTL (design review H1 to H3). No interface signal or
register changed. The runs below were made on 2026-12-26 with the bench of the commits that
added each case, ``BENCH_JOBS`` 4, the clock period of 0.943 ns and the default
``TRACKER_DEPTH`` of 16.

Splitter focus stall (H1)
-------------------------

A packet that the stitcher had started early waited for its next fragment, whose entry stood
in the splitter, while the splitter followed another queue's new packet of several
fragments. That packet waited for the margin with its reserve held. While the focus queue
lacks space and shared space is free, ``focus_ready`` holds that queue alone, so no other
queue is picked. The stitcher waits for ``queue_ready`` of its queue, which for a packet
that is not whole needs the queue's starved bit, and that bit and the sending queue's claim
are set only by an attempt on that queue. Nothing then moves again.

The mend offers the sending queue to the splitter beside a focus queue that waits for space,
while the stitcher waits on that queue's next fragment (``open_waiting``). The queue takes
its reserve until it lacks space itself, when the existing claim of the sending queue makes
it the focus. Both new terms are registers, off the pick path. Two wider forms cost
throughput and were dropped: every queue with an open packet offered beside the focus (the
workload fell to 97.12% payload and 97.14% completions on seeds 2 and 4), and the sending
queue offered whenever its packet was not whole (99.83% payload on the workload's own
seed).

The directed case of ``+test=queues`` builds the state: queue 4's packet of 96 fragments,
its last page's lines held, leaves 16 shared ring entries free, queue 9's 20-fragment entry
runs out of space so that the stitcher starts it early, and queue 10's new 4-fragment
packet is refused by the margin with its reserve held before queue 9's last entry (3,127
bytes) arrives::

   release 1.1:  BENCH FAIL: cycle 10582: queue 9's packet, started early, did not end in 3000
                 cycles while queue 10's new packet waited for the margin
   release 1.1.1: queue 9's packet ended 155 cycles after its last entry was sent

``+test=random`` now ends with eight packets of 6 to 12 entries given to the sender at once,
answers after 1 or 2 cycles, first lines after 1 to 200 cycles and stalls of 20 to 400
cycles on the three readies, with no limit on the fragments in flight. It fails if no beat
leaves for 3,000 cycles or if fewer than 112 fragments are ever held (it failed so with one
packet). It passes on release 1.1 as well: 180 short random runs found no stall there, and
two probes of 3,000,000 cycles ran out of cycles still moving.

By reasoning, a started packet of a queue that the stitcher does not send (opened in a gap
of the focus, or before a pause) is still not picked while a new packet waits for the
margin. No run has shown a stall from it.

Fault at the end of an event reset (H2)
---------------------------------------

While ``event_link_reset`` is 1, the event queue loaded the paused queues. A fault reported
in the last core cycle of the event reset reaches ``paused`` only at that edge, and the
one-cycle fault report was not taken in that branch, so the queue stayed paused with no
event. The branch now takes the fault report too. ``+test=cdc_resets`` holds a fault answer,
resets the event domain alone for 32 ns and releases the answer at each of 26 core cycles
around the reset's end, from two points of the core cycle::

   release 1.1:  BENCH FAIL: cycle 25802: no page-request event for queue 1 after its fault
                 answer 33 core cycles into a 32 ns event reset
   release 1.1.1: every one of the 52 steps gives its event, and the packet ends after the resume

Stray answers and lines (H3)
----------------------------

A tracker entry took an answer in any cycle of its requested state, which begins at
allocation, and a ring index took lines once its tag word was written at issue. An answer
or line for a request still in the block was therefore used. A sent bit per tracker entry,
set one edge after the request's transfer, and one per ring index, set one edge after the
read's transfer and cleared one edge after its last line, now gate both, judged at the
answer's or line's arrival edge. ``+test=tags`` sends stray answers, with and without the
fault bit, for the request on offer with ``ats_req_ready`` low and for tags with no request,
and stray lines for the read on offer with ``rd_req_ready`` low and for the next tag of a
ring index::

   release 1.1:  BENCH FAIL: cycle 7371: event for queue 0 page 0000a45d0006d, which never faulted
   release 1.1 (lines alone): BENCH FAIL: cycle 7509: queue 8 packet 5 byte 0 (IOVA
                 0080226800045000, fragment 25): got b5 expected 6a
   release 1.1.1: 598 stray answers and 398 stray lines sent, BENCH PASS

A stray that arrives at the very edge of its request's transfer is not sent by the bench.

Sign-off's mutant draw on the mended RTL (``make function``) leaves one new survivor: the
clear of a ring index's sent bit at its next tag write, stuck at 0
(``rtl/txg_paybuf.v``, line 148). A ring index is written again only after its last line
has cleared the bit, so the clear never acts. The bench's internal checks now hold that
reason on every run, and fail at cycle 588 of ``+test=workload`` on a copy that never clears
the bit.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.1
     - release 1.1.1
   * - ``+test=queues``, ``+test=cdc_resets``, ``+test=tags``
     - fail
     - pass, in both simulators and from a random start state
   * - workload, completion and payload (chain of seeds 1 to 4)
     - 100.00 / 100.00%
     - 100.00 / 100.00%
   * - short-packet run, completion and payload
     - 90.53 / 90.72%
     - 90.53 / 90.72%
   * - bench, Verilator, twelve runs together
     - 42 s
     - 42.5 s
   * - synthesis, cells and flip-flops
     - 85,544 and 25,518
     - 86,409 and 25,694
   * - layout run layout-1.1.1a, setup at SS and hold at FF after the ECO
     - +10.0 and +12.2 ps (eco-gf2)
     - +10.1 and +12.3 ps
