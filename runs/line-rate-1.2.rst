Line rate of release 1.2
========================

Release 1.1 kept line rate for packets of one 256-byte fragment and for one queue
of 512-byte entries, but not for two-fragment packets on four and sixteen queues
nor for a host that interleaves its reads (runs/line-rate-1.1.rst). The ring
budget of run budget-1.1 (design specification, section Throughput, Ring budget)
shows why: a fragment held its ring entry from the cut, so the ATS wait (about
42 to 53 cycles) and the queueing at the host behind reads that left in a burst
when a page's translation returned (41 to 45 cycles on four and sixteen queues
of 512-byte entries) counted into a hold that the 128 entries could not carry.
Release 1.2 changes how long a fragment holds its entry, not the ring.

Lost cycles by cause
--------------------

.. list-table:: Hold parts that a change had to remove, release 1.1 (run budget-1.1, seeds 1 to 4)
   :header-rows: 1

   * - Case
     - Rate (completion / payload)
     - Hold (cycles)
     - Headroom (cycles)
     - Parts that made the loss
   * - 512-byte entries, 4 queues
     - 90.06 to 92.97
     - 488.5
     - -24.5
     - ATS wait 33.5, queueing at the host 40.9, and 4.6 entries left unused
       by the admission rules
   * - 512-byte entries, 16 queues
     - 95.65 / 95.75
     - 497.5
     - +14.5
     - 8.9 entries left unused by the admission rules, and second fragments
       cut up to 98 cycles after their first (cause-a)
   * - Interleaving host, 1 queue
     - 98.68 to 100.00
     - 452.2
     - -0.2
     - the late last line (1.5, at most 14)
   * - Interleaving host, 16 queues
     - 95.92 to 97.41
     - 527.4
     - -15.4
     - the late last line (52.3) and the wait to be taken (48.6); the ring
       full of fragments whose lines were in (cause-b)

Structural attempts
-------------------

Three structural changes were measured, each on release 1.1's sources with
the bench's short-packet run (``+test=short``, seeds 1 to 4 in one chain) and
workload (``+test=workload`` on sixteen queues and with ``+queues=4``, seeds 1
to 4 in one chain). Figures are completion / payload in percent of line rate.

Translation ahead of the cut (runs pf-1 to pf-2h, dropped)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The splitter looked up the pages of its held entries in the tracker before
cutting them, with three early-lookup slots per queue (the page being cut and
the next two) that each held a CAM reference until the cut left the page. The
early request took only free lookup cycles and only while four CAM entries
were free, so it never stalled a cut, and an early answer that faulted paused
nothing: the fragment's own lookup asked again.

.. list-table:: Translation ahead of the cut
   :header-rows: 1

   * - Run
     - 512-byte entries, 4 queues
     - 512-byte entries, 16 queues
     - Interleaving host, 1 / 16 queues
     - Workload, 16 queues (FIGURE)
   * - release 1.1 (pf-0)
     - 90.53 / 90.72
     - 93.80 / 94.19
     - 98.68 / 98.68, 96.70 / 96.39
     - 100.00 / 100.00
   * - pf-1, two slots a queue
     - 98.17 / 97.63
     - 94.41 / 94.24
     - 99.34 / 99.61, 97.05 / 96.92
     - 100.00 / 98.80
   * - pf-2, three slots a queue
     - 99.02 / 99.07
     - 94.73 / 94.24
     - 99.34 / 99.61, 95.90 / 95.97
     - 99.24 / 100.00
   * - pf-2 with ``TRACKER_DEPTH`` 32
     - 99.02 / 99.07
     - 99.83 / 99.83
     - 99.34 / 99.61, 97.90 / 98.22
     - seed 1 at 100.00 / 99.32, a bench failure
   * - pf-3, pf-2 with reads paced 8 or 16 lines ahead of line rate
     - not measured
     - not measured
     - 16 queues 100.00
     - seed 1 at 97.27 / 99.34 and 99.12 / 97.46, bench failures

The early lookup came only 38 to 70 cycles ahead of the cut, because the sender
is at most three held entries ahead, so one queue never saw the whole ATS
latency hidden. Sixteen queues of 512-byte entries were held by the CAM at the
default depth (about five entries free on average), and deeper CAMs made the
workload worse (depth 32: 22 of 32 seeds started alone below 100.00% payload,
against 16 on release 1.1). Pacing the reads, the second lever of this attempt,
cost the workload as it had in release 1.1. The attempt was dropped.

Ring entries at issue (runs ri-1 to ri-1d)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Fragments take a slot of a 48-slot store in the order unit at the cut (one
reserved a queue, 32 shared) and wait there for their translation. The issuer
takes the ring entry, the chunks and the tag when it issues, and the pools'
reserve, margin and admission rules move from the splitter to the issuer. The
ATS wait and the issue bursts then hold a store slot, not a ring entry. A
faulted fragment is always the head of its queue's store list, so the walk,
the event and the replay start there.

.. list-table:: Ring entries at issue, round robin among translated heads
   :header-rows: 1

   * - Run
     - 512-byte entries, 4 queues
     - 512-byte entries, 16 queues
     - Interleaving host, 1 / 16 queues
     - Workload, 16 / 4 queues
   * - ri-1
     - 96.90 to 97.02
     - 100.00 / 99.90 at worst
     - 100.00 / 99.90, 99.80 / 100.00 at worst
     - 100.00 / 98.54 (FIGURE); 4 queues seed 1 at 100.00 / 97.56, a bench
       failure
   * - ri-1b, the issuer stays on a packet until its last fragment
     - 98.93 to 99.32
     - 99.85 to 100.00
     - not measured
     - seed 1 at 100.00 / 99.32 and 100.00 / 99.22, bench failures
   * - ri-1c, oldest cut first by a 7-bit stamp
     - 96.78 to 96.92
     - 100.00 / 99.90 at worst
     - not measured
     - 27.66 / 33.13, a bench failure
   * - ri-1d, a preference for one open packet
     - 96.80 to 97.19
     - as ri-1
     - as ri-1
     - seed 1 at 100.00 / 99.61 and 100.00 / 98.34, bench failures

A probe of ri-1 found the 16-entry margin binding on four queues: 100.7 of 128
entries in use, the issuer refused for space in 3,097 of 4,096 cycles, and each
entry held 412.8 cycles (394.4 from issue to the last line, 17.4 to the take),
which carries 97% of line rate. The workload lost because issuing round robin
spread each packet's reads over 39.5 cycles, so packets became whole late.
ri-1c stalled because the 7-bit stamp comparison stops being consistent once two
ready heads are 64 or more cuts apart, which leaves no oldest head.

Issue in cut order and an owed count (runs ri-2a to ri-2m)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On top of ri-1:

- ri-2a, the issuer issues the translated head that was cut first, and the
  lowest ready queue when the stamps leave no oldest head: 512-byte entries on
  four queues 97.51 / 97.39; workload seed 1 at 99.80 on both queue counts.
- ri-2b, a packet that one entry holds whole may start when the shared pool
  covers its fragments besides those still owed to open packets of that kind;
  only packets of unknown length keep the 16-entry margin: 512-byte entries on
  four queues 100.00 on every seed, short FIGURE 99.90 / 99.90; workload 16
  queues 100.00 / 99.22 at worst, four queues seed 1 at 99.80.
- ri-2c and ri-2d, the stitcher streams a packet whose head fragment is in:
  workload 95.80 and 98.83, dropped.
- ri-2e and ri-2f, the splitter stops other queues cutting into their reserved
  slots while the packet in focus waits for a slot, and waits 24 cycles instead
  of 12 for a queue's next entry: packets interleaved at the cut fell from 40 to
  60% to nearly none; workload four queues 100.00 on every seed, sixteen queues
  97.85 at worst.
- ri-2g and ri-2h, the stitcher streams a whole packet from its first line:
  workload sixteen queues 99.90, 100.00, 100.00, 100.00 and four queues 100.00,
  but ``+test=order`` fails, because the specification offers a whole packet only
  once its last fragment's lines are in. Dropped.
- ri-2i to ri-2m, the stitcher's park of a paused queue could be written after
  the queue had resumed and issued again, which the new issue timing exposed in
  ``+test=faults``; in ri-2m a queue whose park is under way issues nothing until
  the park is written. While a first fragment waits for the margin, the open
  packets' heads issue first (a stall in ``+test=faults`` at seed 3 showed the
  stitcher waiting inside an open packet whose head was never tried).

A whole packet offered before its last line (runs ri-3b to ri-3g)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A probe of ri-2i found every loss of the workload in ri-2m to be a packet
larger than any before it: while completion lines arrive at one per cycle and
the stitcher reads one per cycle, its lag behind the arriving lines never
shrinks, so a larger packet idles the stitcher for the difference (24 cycles
on sixteen queues at seed 2, 16 at seed 4, 12 on four queues at seeds 2 to 4).
Run ri-3e offers a whole packet whose last fragment still lacks lines, as the
stitcher's last preference, only while completion lines have come in each of
the last 15 cycles, a line of the packet's queue came within them, its head
fragment has all its lines, its reads left with no other queue's read between
them, and no early start is offered.

.. list-table:: Offer before the last line, workload payload (%), seeds 1 to 4 in one chain
   :header-rows: 1

   * - Run
     - 16 queues
     - 4 queues
     - ``+test=order``
   * - ri-2m
     - 100.00, 99.41, 100.00, 99.61
     - 100.00, 99.71, 99.71, 99.71
     - passes
   * - ri-3b, only a recent line of the queue and the head's lines in
     - seed 1 at 99.90, a bench failure
     - 100.00, 100.00, 99.90, 100.00
     - fails
   * - ri-3c, once the last fragment's first line is in
     - seed 1 at 99.90, a bench failure
     - 100.00, 99.41, 100.00, 99.51
     - passes
   * - ri-3d, the five conditions, offered only when nothing whole is
     - seed 1 at 99.90, a bench failure
     - 100.00 on each seed
     - passes
   * - ri-3e, the same, offered beside whole packets
     - 100.00 on each seed
     - 100.00 on each seed
     - passes

ri-3b shows why the port must be at line rate: in ``+test=order`` a packet
whose second read the host holds looked due, and the stitcher, once in it,
held a 64 KB packet of another queue for over 3,000 cycles. Under ri-3e a read
that the host holds back after its packet has started still stalls every
queue until the read returns; no bench run does that under load.

Figures
-------

.. list-table:: ``+test=short``, completion / payload (%), seeds 1 to 4 in one chain
   :header-rows: 1

   * - Case
     - release 1.1
     - candidate (ri-2m with ri-3e)
   * - 256-byte packets, 1, 4 and 16 queues, and on own pages
     - 100.00 / 100.00
     - 100.00 / 100.00
   * - 512-byte entries, 1 queue
     - 100.00 / 100.00
     - 100.00 / 100.00
   * - 512-byte entries, 4 queues
     - 90.94 / 91.87, 90.53 / 90.72, 93.90 / 93.60, 94.97 / 95.43
     - 100.00 / 100.00 on each seed
   * - 512-byte entries, 16 queues
     - 93.80 / 94.19, then 95.65 / 95.75 on seeds 2 to 4
     - 100.00 / 100.00 on each seed
   * - Interleaving host, 1 queue
     - 99.71 / 99.90, 98.68 / 98.68, 99.71 / 99.90, 100.00 / 100.00
     - 100.00 / 99.90, 100.00 / 100.00, 100.00 / 99.90, 100.00 / 100.00
   * - Interleaving host, 16 queues
     - 96.66 / 97.00, 96.85 / 96.70, 97.53 / 97.63, 96.70 / 96.39
     - 100.00 / 100.00, 100.00 / 100.00, 99.90 / 100.00, 99.80 / 100.00
   * - FIGURE lines (lowest)
     - 90.53 / 90.72
     - 99.80 / 99.90
   * - ``+test=workload``, 16 queues (payload; completions 100.00)
     - 100.00 on each seed
     - 100.00 on each seed
   * - ``+test=workload +queues=4`` (payload; completions 100.00)
     - 100.00 on each seed
     - 100.00 on each seed

The one-queue interleaving case loses 4 cycles in the stitcher, which takes one
fragment of a queue every 4 cycles, exactly line rate for 256-byte fragments, so
any bubble stays lost; taking the next fragment while the previous one is
answered reaches into the ring's read address path and was not tried. The
sixteen-queue interleaving case's completion loss (4 and 8 cycles) was not
diagnosed. ``make line-rate-latency`` was not run on the candidate.

Synthesis
---------

.. list-table:: Synthesis at the slow corner with the layout estimate of the synthesis step
   :header-rows: 1

   * - RTL
     - Standard cells
     - Flip-flops
     - Cell area (um\ :sup:`2`)
     - Estimated slack at 943 ps
     - Starting utilization in the fixed outline
   * - release 1.1
     - 85,544
     - 25,518
     - 14,005.2
     - 2 ps
     - 51.1%
   * - ri-1
     - 93,831
     - 28,623
     - 15,518.7
     - 0 ps
     - 53.2%
   * - ri-2m
     - 101,391
     - 29,232
     - 16,566.8
     - 17 ps
     - 54.6%
   * - ri-3e
     - 101,868
     - 29,473
     - not recorded
     - 7 ps
     - about 54.7%

The store adds about 2,900 flip-flops (48 slots of the fragment's 42-bit word,
link, CAM entry, reference flag and 7-bit cut stamp), and the comparison of the
sixteen heads' stamps about 7,000 cells. The starting utilization leaves the
50 +- 2% that the floorplan check holds the design to.

Testbench, model and timing of the candidate
--------------------------------------------

The candidate's testbench fails a short-packet case that misses line rate at the
specified latencies, after all cases are measured. On release 1.1's RTL it
failed 15 case-seeds (run bench11, 512-byte entries on four and sixteen queues
and the interleaving host), and on the candidate only the interleaving host's
four. Because sign-off's coverage and mutant checks need every bench run to
pass, that check can land only with RTL that passes it. Measured with the
short run at the same traffic but without the check (runs fm1 to fm3), the
candidate's bench reached 99.84% of lines and 99.82% of branches, and caught 28
of 30 mutants and 18 of 20 in control logic after two new cases in the fault
run; four survivors were left (a held-entry reload in the splitter, a park
count's reset value, and two that change only when packets are offered).

The message model was brought to the candidate's allocation rule (run
model-1.2, commits 4db0563 and 963f9c7): a store of one slot a queue and one
shared, ring entries, chunks and tags taken at issue. It found no error in
11,801,851 states (117 s), and a store without its per-queue reserve gave the
expected deadlock behind a paused queue. With the core reset in, it ran 363 s,
past the five-minute limit, so the reset was left out of ``make model``.

Eight timing changes on ri-2m (runs pl-1 to pl-6, not in the candidate commit)
built the tracker's pending count for both values of ``ats_req_ready`` ahead,
decoded the picked store head in advance and split the head word's read over
two cycles; the bench's logs stayed cycle for cycle the same, and an
equivalence proof of the tracker against its old RTL passed (4,655 points).
Placement then met setup by +9.3 ps, the worst endpoints being the transmit
data registers behind ``tx_tready``, at 103,756 cells and 54.8% starting
utilization.

Layout of the candidate (run layout-1.2a)
-----------------------------------------

ri-2m was laid out on the release floorplan with the flow of release 1.1
(placement density 0.65). Placement met setup by +5.4 ps (release 1.1: +20.4
ps), at 60.0% utilization (55.8%), with the worst endpoints the tracker's
pending count behind the ``ats_req_ready`` port and the issuer's pick of the
head word. After the clock tree the slow corner kept +0.4 ps. Global routing
did not converge: 33,216 tracks of overflow on 22,503 gcell edges at its end,
against 1,380 on release 1.1, nearly all in the bottom rows from 150 to 250
um, where the payload buffer's read data registers of slices 0 and 1 meet the
splitter's logic. Detailed routing left 664 violations after mending, and the
extracted slow corner missed setup by 139.2 ps on the transmit data register
(``u_stitcher.tdata_q[489]``), whose read data wires detour round the crowded
rows. The ECO stage was stopped, as the run could not converge. The routed picture
(doc/figures/routed_layout-1.2a.png, drawn from the route stage's DEF by
flow/txg/picture_routed.tcl with ``PICTURE_DEF``) shows the wiring of the
centre and the west slices. The route stage's own lines::

   [INFO GRT-9038] Overflow: 33216 tracks on 22503 gcell edges, 86 edges short of tracks.
   layout: detailed route left 770 violations
   layout: 664 violations after mending
   layout: extracted, slow corner, worst setup slack -139.2 ps, worst hold slack 12.8 ps
   layout: extracted, fast corner, worst setup slack 2.6 ps, worst hold slack -3.5 ps

Review of the candidate
-----------------------

The specification with the candidate's rules was read by a reviewer who saw only
the requirements and the plan (design review, rows G6 to G9). Its directed cases
stand in ``+test=review12`` (run rv12a). Three failed on the candidate: a queue
whose packet started early and whose sender stopped for 1,000 cycles after its
15th entry, while another queue's 20 entries of 4 KB filled the store, hung (the
issuer kept trying the other queue's head, which found no chunk, and never tried
the started packet's next fragment); the same with 160 entries on their own
pages hung with all 16 translation entries held by fragments waiting at issue;
and two queues beside a paused queue that held every shared store slot fell from
100.0% to 11.2% of line rate. Run on release 1.1's RTL (run rv12-1.1), the same
cases gave no hang but a crawl in the first: the started queue moved one
fragment at a time on its reserve, at 4 to 5% of line rate for about 7,000
cycles, while the other queue's 111 fragments held every shared chunk (runs
hk-base and hk-long; it drained 9,226 cycles after the resume, past the case's
8,000-cycle budget). They gave 24.0% in the third, and no fault in the second,
which needs the store. ``make bench-directed`` passed with the run listed in
signoff/pending (exit status 0) and failed without the row (exit status 2). In ``+test=pause`` the fifteen queues
beside the paused one moved 18.3% payload on the candidate, against 64.3 to
65.9% on release 1.1: with the shared store full, each has one slot.

What still misses
-----------------

The candidate reached every short-packet case but the interleaving host, and
kept the workload, but it is not in the tree: it has the hangs above, a starting
utilization of 54.6% against 50 +- 2%, and a layout that does not route. Its
sources stand in commit c7e6641, which commit 59c1408 takes back, so that
rtl/ and tb/ hold release 1.1 again. The rows line_rate_two_fragment and
line_rate_interleaved_lines of signoff/pending give what is left.
