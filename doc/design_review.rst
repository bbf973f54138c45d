Design review
=============

The design was reviewed before any design work by reviewers who read only the
requirements and the plan, and worked concrete cases through it (rows R). A
second reading of the plan found four more cases (rows S). Rows C are changes
made to the reviewed plan while the interface was fixed, and rows A are changes
made while the RTL was written, each after a failing case in simulation or
timing. The table gives each failing case, its severity, the fix in the design
specification, and what covers it as the design stands at RTL freeze. Rows L
are changes made after the freeze, each for a failing run, and rows M are the
cases that a review of the line-rate change (row L1) found, working from the
requirements and the plan alone. Rows E are the cases of release 1.1, a
functional change of release 1.0 for the failing cases of the short-packet run,
and what a review of that change found. Rows G are the work toward release 1.2
for the short-packet cases that release 1.1 misses: the ring budget, the causes
of two losses, the structural attempts, and what a review of the candidate found
(the candidate is not in the tree, see runs/line-rate-1.2.rst). Rows H are failing
cases of release 1.1 found after its release, the mends of release 1.1.1, and
what a review of the changed splitter rule and of the bar tried for H4 found
(H5 to H7), the failing cases of release 1.1.2's change and layout (H8 to H11), and the
faults of release 1.1.2's RTL that release 1.1.3 mends (H12 to H14). Testbench runs are named by their plusargs. Where a row is covered only in part, it says so.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A queue faults while another of its pages waits for an answer. The entry
       is freed, another queue allocates it, and the late answer is written
       into it, so that queue reads the first queue's memory. Also, an older
       translated fragment of the paused queue loses its entry and never
       issues.
     - high
     - An entry is freed only when no fragment refers to it and it is not
       waiting. Issue is in order within a queue, so every fragment older than
       the fault point has issued before the queue pauses.
     - the tracker Murphi model; ``+test=faults`` (fault with another page of
       the queue outstanding and ``rd_req_ready`` low); the bench's check at the
       end of every run that all 16 translation entries are free again
   * - R2
     - Younger fragments on translated pages take every chunk while the oldest
       waits for its answer. The oldest then finds no chunk, and nothing
       younger can be sent before it.
     - high
     - The splitter gives ring entries and chunks in split order.
     - the message Murphi model; ``+test=order`` (oldest page answered last)
   * - R3
     - One queue is paused while the shared descriptor stream keeps bringing
       its entries. They fill the pools, ``desc_ready`` falls, and every queue
       stops until software serves the page.
     - high
     - ``desc_pause`` per queue, entries held per queue in the splitter, and a
       reserved ring entry, two chunks and an entry record for every queue.
     - ``+test=pause`` (15 queues run while queue 3 is paused for 6,400 cycles
       holding about 90 shared ring entries); ``+test=queues``. The other queues
       keep flowing, at 66% of cycles rather than line rate.
   * - R4
     - A core reset alone in mid-traffic restarts tag allocation while reads
       from before the reset still return, so old lines land in a new packet.
     - medium
     - The DMA engine discards the block's outstanding reads at ``rst_n``, and
       the block drops completions for tags with no read outstanding.
     - ``+test=resets`` (core reset in mid-traffic, host model discarding);
       ``+test=tags`` (completions for free tags, and lines for reads that
       have not transferred), in both simulators
   * - R5
     - ``rst_n`` falls between edges with ``desc_valid`` and ``desc_ready``
       high. The sender counts the beat at the next edge and the block loses
       it. The same holds on the event port and the read request port.
     - medium
     - Reset assertion is synchronized, ready and valid outputs fall
       from flops at the edge that starts the internal reset, and the
       neighbours void every transfer from the first edge with the reset low
       until ready is seen high again. No asynchronous gating.
     - ``+test=resets`` and ``+test=cdc_resets`` on the RTL, also from a random
       start state; the synthesized netlists are proved equal to the RTL
   * - R6
     - A queue's packet starts with one entry, 63 packets of other queues fill
       the packet list, and its last entry can't get in. The stitcher has
       started the packet and waits, and nothing behind it can leave.
     - high
     - A packet becomes eligible only when its last fragment is in the ring
       (with the exception of S1). Entry records are freed at issue, so they
       never wait for the stitcher.
     - the message Murphi model; ``+test=order`` (a packet's entries split by
       70 other packets)
   * - R7
     - With one-fragment packets of 256 bytes, a 64-entry packet list covers
       only 256 lines, about half the line rate at the planned host latency.
       The pools were each sized against one latency, although a fragment holds
       its entry through the ATS wait, the host read and the pipeline.
     - high
     - Entry records are held only until the last fragment has issued. The
       ATS latency, host latency and block pipeline are budgeted together
       (452 cycles for one queue with 256-byte fragments). Line rate with 16
       queues also needs A1 to A3.
     - ``+test=workload`` (100.00% completion and 100.00% payload at ATS
       latency 48 and host latency 380, one-fragment packets included, in both
       simulators); ``+test=order`` (with every completion held, one queue's
       120-fragment packet sends exactly 113 reads: the 112 shared ring entries
       and its reserve)
   * - R8
     - Completions of many tags return line by line. With every chunk starting
       in bank group 0, all first lines hit one group, the write queue
       overflows and the stitcher loses read cycles.
     - medium
     - Line j of chunk c is in bank group (j + c) mod 4.
     - ``+test=banks`` (32 reads returned interleaved by line, payload at 58%
       of cycles); the RTL check, in every run, that every completion line finds
       a place in the write queue
   * - R9
     - After ``tx_tready`` has been low, 64-byte entries that all fall in one
       bank group make the stitcher read that group every cycle. The yield
       reaches the macro three cycles after the decision, a four-line write
       queue overflows and a completion is lost.
     - high
     - An 8-line write queue, its occupancy counted in the centre at the read
       address stage, and a yield at 6 lines.
     - ``+test=banks`` (64-byte entries after a stall, and in one bank group;
       then 32 whole 8-line fragments held under a low ``tx_tready`` while the
       host returns lines of one bank group only, so that the write queue
       reaches 6 of its 8 lines and the stitcher yields) and the RTL check that
       every completion line finds a place. In the project's own bench runs the
       case fails if the write queue stays under 6 lines. A yield level of 7
       is not caught: the queue then peaks at 7 and nothing overflows.
   * - R10
     - The 6-cycle read was counted from the macro access, and a midpoint
       register for the far slices would have made every read seven cycles.
     - medium
     - Counted from the read address register, with no midpoint register and
       a one-stage aligner.
     - Every run fails if a line leaves less than 7 cycles after its
       completion (input register and 6-cycle read); the shortest seen is 12.
       ``+test=banks`` bounds single fragments at 22 cycles. Sign-off timing of
       the frozen RTL meets every read stage at every corner (runs signoff-rel,
       +17.8 ps, and signoff-eco, +11.6 ps, worst setup at SS). A 7-cycle read
       would pass the bench, so the count itself rests on the timing.
   * - R11
     - The event clock's setup uncertainty was 60 ps in both modes, 0.6% of the
       shift period.
     - low
     - 300 ps in the shift mode for both clocks.
     - the shift-mode constraints, held to the limits by the early sign-off
       timing run in both modes
   * - S1
     - Whole-packet eligibility deadlocks the fragment ring: two queues with
       60-fragment packets each hold 57 fragments and neither packet's last
       fragment can enter; one packet of 114 fragments can never be whole in
       the ring; a paused queue holds every shared entry while another queue's
       packet needs them.
     - high
     - A queue's oldest packet may start early while the queue waits for a
       ring entry or chunk and no whole packet can be sent. Its later
       fragments come in through the queue's reserve as the earlier ones are
       sent.
     - the message Murphi model (early start at any time, which includes this
       rule); ``+test=order`` (two 60-fragment packets, one 114-fragment
       packet); ``+test=pause`` (a 40-fragment packet needing the reserve while
       the paused queue holds the shared entries)
   * - S2
     - A translation answer from before a core reset arrives after it, and the
       block takes it for a new page that reuses the tag.
     - high
     - The ATS cache discards the block's outstanding requests and queued
       answers at ``rst_n``, and the minimum reset length gives it the time.
     - ``+test=resets`` (core reset with answers outstanding, ATS model
       discarding)
   * - S3
     - A second fault on an older fragment of a paused queue: the queue had
       paused at a younger fragment, and the replay point and event were wrong.
     - medium
     - Fixed by in-order issue: the older fragment meets its fault first, the
       fault point is always the oldest faulted fragment, and each pause sends
       one event.
     - the tracker Murphi model; ``+test=faults`` (two faults in one queue,
       the younger answered first)
   * - S4
     - Asynchronous reset gating changes ready and valid at any time, inside a
       neighbour's setup window, so the two sides disagree on a transfer.
     - medium
     - Reset assertion is synchronized too. Ready and valid fall from flops at
       the edge that starts the internal reset, and the neighbours void
       transfers from the first edge with the reset low.
     - ``+test=cdc_resets``, in part: a core reset, an event reset or both,
       of the minimum length, start in each of the 28 core cycles after a
       fault answer while its event crosses to the event clock, and in each
       of the 16 core cycles after a resume while it crosses to the core
       clock. An event reset alone also ends in each of 26 core cycles around
       a fault answer, from two points of the core cycle, and the page-request
       event must follow. No other reset's end is swept across a crossing.
       ``+test=resets`` asserts each reset between edges with handshakes
       pending. Both run on the RTL, also from a random start state.
   * - C1
     - A replay needs the IOVA page of each fragment after the tracker has
       released it, and the ring word has no room for it.
     - change
     - The 64x64 macro holds an entry list, one record per scatter-gather
       entry, instead of a packet list. Ring entries carry the packet marks.
     - the message Murphi model; ``+test=faults`` (replay of fragments on the
       entry's later pages)
   * - C2
     - Tags from a free list cost a list and its logic, and a dropped read's
       tag had to wait for its late lines.
     - change
     - Tags are {parity, ring index}. With in-order issue each ring allocation
       issues once, so the tag is unique.
     - ``+test=tags``; ``+test=random +seed=1``
   * - C3
     - Out-of-order issue left younger reads of a paused queue in flight, whose
       completions had to be dropped while their chunks could be released.
     - change
     - A queue's fragments issue in order, each as soon as its page is
       translated.
     - the tracker Murphi model; ``+test=faults`` (each of the 16 queues
       pauses once after an entry that ends inside a beat and once after one
       that ends on a beat boundary; the payload continues from the parked
       bytes after the resume, and a park with no partial bytes finishes);
       ``+test=order``
   * - C4
     - One entry in progress per queue leaves no place for the beat that a
       sender reacting one cycle late still sends after ``desc_pause`` rises.
     - change
     - Two entries held per queue, ``desc_pause[q]`` rising at the edge that
       accepts an entry of q, and register writes using no holding space.
     - ``+test=queues`` (a sender at the limit of the pause rule);
       ``+test=pause``; ``+test=registers``
   * - C5
     - A completion with a line number at or beyond its read's line count had
       an unspecified outcome, and counted toward the read's lines, so the
       read could end before its last line.
     - change
     - Such a completion is dropped, with no other effect, and the interface
       says so.
     - ``+test=tags`` (255 such completions in one run)
   * - A1
     - The sixteen-queue workload: the splitter cut fragment by fragment round
       robin, so 16 packets (about 180 fragments) were open at once, more than
       the 128-entry ring. The ring filled with packets that were not whole,
       and the workload reached 77.6% completion and 85.4% payload of line
       rate.
     - high
     - The splitter cuts one packet at a time. It stays on the started
       packet, waits up to 12 cycles for the queue's next entry, then serves
       the others round robin, started packets first.
     - ``+test=workload`` (100.00% and 100.00%); ``+test=queues``;
       ``+test=random +seed=1``. The message Murphi model splits queues in any
       order, which includes this one.
   * - A2
     - The stitcher committed to a queue whose lines were still about 400
       cycles away (2 to 16 queues: 20% to 35% payload), held early starts for
       a full ATS and host latency per later fragment while whole packets
       waited (12%), and waited inside packets whose later fragments were read
       hundreds of cycles after the first.
     - high
     - A queue is offered only when its head fragment has all its lines, early
       starts only while no whole packet waits, and whole packets whose last
       fragment has all its lines go first, in the order their last reads left.
     - ``+test=workload``; ``+test=order`` (in two rounds over 14 queues, a
       young whole packet with all its lines starts before every older whole
       packet that still lacks its last fragment's lines, and short packets go
       before a long packet whose last read left later); ``+test=pause``;
       ``+test=faults`` (a paused queue sends up to its fault point). The
       message Murphi model lets the stitcher take any eligible packet, but it
       has no line arrival.
   * - A3
     - New packets took the shared ring entries and chunks, and started
       packets came in one fragment at a time through their reserves, each
       waiting a full ATS and host latency (workload at about 41%).
     - high
     - Shared space goes to the queue being sent, or else the queue being cut,
       while it lacks it and its packet is not whole. A new packet starts on
       shared space only while more than 16 ring entries and 32 chunks are
       free.
     - In part. ``+test=workload`` (about 85% with the margins, 100% with A1
       and A2); ``+test=pause``; ``+test=order``. The message Murphi model gives
       shared space whenever it fits, so these rules are covered by the bench
       only.
   * - A4
     - A release names only the ring entry and its chunks. With reserves kept
       as counts, the pools could not tell whether a freed place was its
       queue's reserve, and a reserve returned to the shared side would leave
       the queue without the space that R3 and S1 rely on.
     - change
     - Reserves are fixed places: queue q has ring entry q, chunks 2q and
       2q+1 and entry record q, and a freed place returns to the side its index
       gives.
     - In part. The RTL checks in every run that no place is returned twice;
       ``+test=pause``; ``+test=order`` (one queue fills the 112 shared ring
       entries and its reserve, and no more). The message Murphi model takes a ring
       entry and its chunks from one side, while the RTL picks each on its own,
       so the mixed case is covered by the bench only.
   * - A5
     - A queue faults again during its replay while a replay lookup is still
       in the tracker. The release walk passes that fragment, the lookup's
       reference is never released, and the queue can hold the last free
       translation entry.
     - high
     - The walk waits at a fragment whose replay lookup is still in the
       tracker.
     - ``+test=faults`` (replay across later pages with a repeated fault, a
       fault during younger lookups); the end-of-run check that all 16
       translation entries are free
   * - A6
     - The ready port drove the output register's clock gate, whose enable
       must settle before the edge: run final-1 missed by 4.9 ps there.
     - medium
     - The output register loads through a multiplexer selected by
       ``tx_tready``.
     - Every run checks the payload under a toggling ``tx_tready``
       (``+test=queues``). Sign-off timing of the frozen RTL meets setup on
       every path at every corner (runs signoff-rel and signoff-eco).
   * - L1
     - One queue of 256-byte one-fragment packets reached 66.7% of line rate
       both ways, 4 queues 87.3% and 16 queues 96.6%: an entry took 6 cycles
       from acceptance to its cut while ``desc_pause`` stayed high for any held
       entry, and every one-fragment packet waited for the ring's 16-entry
       margin.
     - high
     - Three held entries per queue with the pause at two, one-fragment
       packets may use the margin while no packet is open, the ring entry is
       freed when the stitcher takes a fragment with all its lines, and only
       whole packets with all their lines are offered (plan, Splitter and
       Pools and reserves).
     - ``+test=short`` (1, 4 and 16 queues, four seeds each, and every entry
       on its own page: 100.00% both ways) and ``+test=workload`` (lowest of
       four seeds: completions 100.00%, payload 99.32%, a listed miss); run
       line-rate
   * - L2
     - The released layout carried 29,264 hold buffers, a quarter of its
       cells: scan chains stitched before the clock tree put two in three
       chain neighbours on different leaf buffers, macro data pins need about
       55 ps of hold, and the repair could use no delay cell.
     - medium
     - The clock tree stage orders each chain by leaf buffer, clocks a macro
       whose inputs miss hold and spare setup one tree stage early, and hold
       repair may use the kit's delay cells.
     - Runs hold-a and hold-b (5,837 hold buffers on the same placement);
       the scan shift check through every reordered chain; sign-off slack at
       every corner of the release layout
   * - L3
     - On the line-rate layout, setup missed at SS by 13.7 ps on 131 ends
       behind ``tx_tready`` (run lr-signoff): the port delay counts from the
       mean clock arrival, and the transmit output registers that capture the
       ready input were clocked about 23 ps before that mean.
     - high
     - The clock tree stage clocks the port registers near the mean and gives
       the capture registers of tight inputs one stage of useful skew; the
       ECO repairs setup to a 10 ps margin in up to three rounds (plan, Clock
       structure).
     - Runs port-a to port-e (flow: -15.6 ps to +4.4 ps on the same
       placement) and the whole sign-off runs signoff-final and signoff-release
       (slack and clocks: +3.8 ps at SS and 45.3 of 47.15 ps of port skew in
       signoff-release)
   * - L4
     - The whole run signoff-final failed its electrical check on two buffer
       inputs of one scan link (0.377 and 0.353 ns of slew against 0.32 ns at
       SS): the ECO measured before each round and never after its last, and
       that round routed the link 256 um round a payload macro.
     - medium
     - The ECO ends with a limits round that measures slew and capacitance
       again and mends each net over its limit by a stronger driver, or by a
       buffer beside the macro that its wire goes round.
     - Run eco-limits (the flow's count from 2 to 0), the partial run
       limits-signoff (electrical 13 of 13, slack 36 of 36) and the whole run
       signoff-release from a clean checkout of 5b0eb26 (electrical 13 of 13,
       worst slew 0.284 ns at SS against 0.32 ns)
   * - M1
     - Queue 0 waits for an early start while queue 1 keeps a whole packet
       waiting for the lines of its last fragment and queue 2 streams
       one-fragment packets. Early starts were offered only when no whole
       packet waited at all, so queue 0 never started.
     - high
     - Early starts are offered whenever no whole packet is offered.
     - ``+test=order`` (queue 0's 64 KB packet must end within 3,000 cycles;
       the case fails on the previous rule after 16,431 cycles)
   * - M2
     - A packet's first fragment still needs more than 16 free shared ring
       entries, so one queue of 512-byte entries at offset 0x100, cut into two
       256-byte fragments each, keeps about 97 fragments in flight against the
       113 that line rate needs (85.7% of line rate).
     - medium
     - Release 1.1: while no packet is open, a packet that one entry holds whole,
       with at most 16 later fragments, may take the margin if all its
       fragments find shared space or no other queue holds an entry. One queue
       reaches 100.00% each way.
     - ``+test=short``, 512-byte entries on one queue, seeds 1 to 4 (runs lr11-0
       and lr11-a, runs/line-rate-1.1.rst); the message model's run with a
       margin of one entry
   * - M3
     - One queue reaches line rate only with a sender that uses both samples
       of ``desc_pause`` that the interface allows. A sender one cycle slower
       gets two entries in nine cycles.
     - medium
     - None. A fourth held place with the pause at three would cover it
       (16 x 82 bits). Release 1.1 keeps three places, and the plan, the
       interface and the integration notes state that one queue reaches line
       rate only with a sender that acts on ``desc_pause`` within one register
       stage, and give the slower sender's figure.
     - ``+test=queues`` measures the slower sender: 88.82% completions and
       88.94% payload on one queue (lr11-c)
   * - M4
     - The one-queue ring bound keeps 1 cycle of slack (451 of 452). A host
       that interleaves its reads line by line delays a read's last line by a
       few cycles.
     - low
     - None found. The stitcher's take-ahead queue and three other changes left
       the case at 98.68% on one queue (runs/line-rate-1.1.rst); it stands in
       signoff/pending.
     - ``+test=short``, host interleaving its reads on one queue, seeds 1 to 4
       (98.68 to 100.00%)
   * - M5
     - The plan and the interface state the pause timing, the discard of a
       beat that breaks the rule, the release of ring space and the held
       entries' width in slightly different terms.
     - low
     - Both documents now state the pause in the same terms (the accepting
       edge, two or more held entries counting the input register, a fault
       pause), the discard of a fourth entry, and the ring entry's release
       when the stitcher takes a fragment with all its lines; the plan's size
       section gives the held entries' width from the register list of
       synthesis (4,304 bits: 82, 82 and 105 a queue).
     - The bench's check that ``desc_pause`` rises at the accepting edge and
       stays high under a fault, in every run. The discard of a beat that
       breaks the sending rule is not exercised by any bench run, since the
       bench's senders keep the rule
   * - E1
     - Four queues of 512-byte entries at offset 0x100 reach 84.0 to 86.0% of
       line rate on release 1.0: their first fragments wait for the margin,
       and fragments taken before their lines are in hold their ring entries.
     - medium
     - The admission of row M2 and the stitcher's take-ahead queue of eight
       fragments give 90.53 to 94.97%. The ring binds: four queues may use 116
       entries (464 cycles) against a hold of about 480. Six other changes were
       tried and dropped. The case stands in signoff/pending.
     - ``+test=short``, 512-byte entries on four queues, seeds 1 to 4 (lr11-0
       to lr11-c)
   * - E2
     - Sixteen queues of 512-byte entries reach 94.1% of line rate on release
       1.0, for the margin.
     - medium
     - The same changes give 93.80 to 95.65%. Below the specified latencies the
       case now keeps line rate only up to 312 cycles of ATS and host latency,
       against 388 on release 1.0; that cause was not found. The case stands in
       signoff/pending.
     - ``+test=short``, 512-byte entries on sixteen queues, seeds 1 to 4;
       ``make line-rate-latency`` (runs lat-1.0 and lat-1.1)
   * - E3
     - A host that sends a line of each due read in turn, on sixteen queues,
       finishes reads in bursts, and a fragment's ring hold reaches 522 to 530
       cycles against 512 (95.9 to 97.6% of line rate). From 96 cycles of
       latency on, the completion figure alone misses.
     - medium
     - None found. Four changes were tried; holding reads to 8 or 16 lines
       ahead of line rate met this case but took the sixteen-queue workload to
       93.80%. The case stands in signoff/pending.
     - ``+test=short``, host interleaving its reads on sixteen queues, seeds 1
       to 4
   * - E4
     - On release 1.0's layout the tightest setup path (+3.8 ps at SS) runs
       from ``tx_tready`` through the skid buffer's fill count adder, held only
       by useful skew on its capture registers.
     - medium
     - The skid buffer forms its next fill count, read pointer, load and valid
       for both values of the pin, which only selects between them. The
       function is unchanged (inductive proof of the stitcher against release
       1.0's, and the equivalence checker on the whole block).
     - Placed slack from ``tx_tready`` to the fill count +26.0 to +78.8 ps in
       the same placement flow; on runs signoff-1.1 and signoff-1.1b the path is
       no longer among sign-off's worst (+52.3 and +76.5 ps in the flow's
       extraction); on signoff-1.1b, release 1.1's run, setup at SS is +7.7 ps
       (``tx_tready`` to the transmit data registers) and the ``clk`` port skew
       33.7 ps against 45.3 ps on release 1.0 (runs/signoff-1.1b.rst)
   * - E5
     - The bench's model judged a park only at the next beat of another queue.
       A queue that parked while it waited on its fault and was resumed before
       any other queue sent a beat then failed the check ("beat of queue 11
       while queue 10 has an open packet and no fault pause"), a legal order.
       ``+test=faults`` failed on 9 of 30 seeds on release 1.1 and 2 of 30 on
       release 1.0; the bench runs seed 1, which passed.
     - medium
     - The model also allows a park that a fault wait since the queue's last
       beat allowed.
     - ``+test=faults`` on seeds 1 to 30: 30 pass
   * - E6
     - The one-queue ring bound keeps no slack at the specified latencies: a
       two-fragment packet's first fragment holds its entry about 4 cycles
       longer, and a host latency of 381 cycles loses line rate.
     - medium
     - None; the plan and the integration notes give the measured longest
       latencies instead of a slack.
     - ``make line-rate-latency`` (run lat-1.1)
   * - E7
     - The workload's payload figure is 100.00% only for seeds 1 to 4 run in
       one chain; a run started alone at seed 2, 5 or 6 gives 99.32%, 99.19%
       and 99.98%, since a case's traffic depends on the random stream that
       earlier cases leave. On release 1.1.2, 9 of seeds 1 to 60 miss when
       run alone (99.10% at the lowest, seed 15; release 1.1.1: 34, 97.73%).
     - low
     - Open and listed (signoff/pending, ``workload_seed_start``); the plan
       states the figure as a chain from seed 1.
     - ``+test=workload +seed=N +seeds=1`` for N = 1 to 60, each alone (not in
       the bench; runs workload-1.1.2 and workload-seed-alone-1.1.1)
   * - E8
     - The whole-packet exemption asks for two shared chunks a fragment, so a
       one-chunk one-fragment packet with exactly one shared chunk free, while
       another queue holds an entry, now takes its reserve where release 1.0
       took the margin. Found by reading the RTL.
     - low
     - None yet; a throughput cost only.
     - Not covered by a bench run; listed in signoff/pending
       (``review_untested_e8_e10``)
   * - E9
     - The exemption counts shared chunks over both halves, but a fragment of
       five lines or more needs a free chunk in each. With every free shared
       chunk in one half a packet can be admitted and then wait on its reserves
       while other queues are held to theirs. Found by reading the RTL.
     - low
     - None yet; the early start still completes such a packet, as for a
       packet longer than the margin.
     - Not covered by a bench run; listed in signoff/pending
       (``review_untested_e8_e10``)
   * - E10
     - The RTL's test that no other queue holds an entry looks only at the
       entry being cut, not at waiting or back entries or the input register,
       while the message model asks whether any other queue has fragments left.
       A queue can then start without its space while another queue's entry
       waits. No deadlock was found: the early start unblocks it.
     - low
     - None yet; doc/models.rst lists the difference.
     - The message model checks only its stronger rule; listed in
       signoff/pending (``review_untested_e8_e10``)
   * - E11
     - A mutant that toggles one payload line's valid bit while the line is
       idle survived release 1.1's first bench: every run read each line after
       its write, so a spurious valid never let the stitcher read stale data.
     - medium
     - A bench phase in which the stitcher waits on lines before their writes.
     - ``+test=banks``, phase "one long packet with idle cycles between
       lines": the stitcher waits on 888 lines before their writes (shared
       chunks 32 to 251 and queue 0's reserve; not the other reserves or the
       parking chunks), and the run fails on a reproduction of the mutant
   * - E12
     - Release 1.1's first layout (eco-1a), with release 1.0's floorplan and
       flow, left 1,250 router violations over slice 1's last payload macro,
       where M6 is the only east-west layer: the placer had spread the
       splitter's held entries west of the macro, and their wires crossed
       back over it.
     - high
     - Global placement at a target density of 0.65 for release 1.1 (0.60
       stays for release 1.0): 1,068 placed nets cross the macro's column
       instead of 1,254, and the first global route overflows by 1,416 tracks
       instead of 17,240. Fewer take-ahead places, two kinds of region, a
       thinned column, a density of 0.55 and one of 0.70 were tried and
       dropped (runs/eco-1.1.rst).
     - Run eco-d65 and the whole runs signoff-1.1 and signoff-1.1b: 0 router
       violations, the routing check's opens, shorts and inside items and the
       own check route-rules (0 violations on 109,528 and 114,116 nets). The
       clock-pin slew that this placement broke on signoff-1.1 is row E13
   * - E13
     - Release 1.1's candidate (run signoff-1.1) failed sign-off's clock-pin
       slew at TT on 29 pins, up to 69.1 ps against 60: two clock leaves whose
       registers the denser placement put on both sides of slice 1's last
       macro, so their wires ran round it, and two clock gates left by the
       tree builder on long branch nets far from their drivers. The builder's
       slew target holds on its estimate, which does not see those routes.
     - high
     - In the clock tree stage, for release 1.1 only: each leaf that straddles
       a macro gets a second leaf buffer for the far side (run eco-csp); each
       branch's clock gates hang on a feed buffer of their own beside the
       branch buffers before the tree is built, and each clock gate more than
       30 um from its driver gets a second buffer of the driver's kind beside
       it (runs eco-gf, eco-gf2). A tighter tree target (45 ps, run eco-c45)
       was tried and dropped.
     - Whole run signoff-1.1b (commit 51a777b): sign-off's clocks check passes,
       worst clock pin 42.2 ps at TT, 0 of 25,518 over; setup at SS +7.7 ps,
       ``clk`` port skew 33.7 ps at SS (runs/signoff-1.1b.rst, runs/eco-1.1.rst)
   * - G1
     - Release 1.1 misses line rate with 512-byte entries on four and sixteen
       queues and with an interleaving host, and no rule tried in release 1.1
       shortened the ring hold. Where the hold goes was not measured.
     - high
     - The ring budget of the specification (Throughput, Ring budget) splits
       each case's hold into its parts: the ATS wait (33 to 53 cycles) and the
       queueing at the host behind issue bursts (41 to 45 cycles on four and
       sixteen queues of 512-byte entries) hold a ring entry without being
       needed for order; the interleaving host adds a late last line and a
       wait to be taken.
     - Run budget-1.1 (a probe of every case on one, four and sixteen queues,
       seeds 1 to 4; runs/line-rate-1.1.rst)
   * - G2
     - Sixteen queues of 512-byte entries keep line rate only up to 312 cycles
       of ATS plus host latency on release 1.1, against 388 on release 1.0.
     - medium
     - Cause found: the admission of a whole packet on the margin (lr11-a)
       spends the margin while the host is the bottleneck, so packets open on
       their reserves and their second fragments wait up to 98 cycles for a
       shared entry; such a packet is offered once its first fragment is in,
       and the stitcher waits on the second. The 312 is the first edge of the
       bisection, not a bound (the case holds at 360, 384 and 400). No fix in
       release 1.1; two admission variants were measured and dropped.
     - Run cause-a (release 1.0, 1.1 and each change alone, every 8 cycles
       from 200 to 376; runs/line-rate-1.1.rst, Causes of the two latency
       losses)
   * - G3
     - The interleaving host on sixteen queues loses completions from 96 cycles
       of latency on, on both releases, where the ring was thought not full.
     - medium
     - Cause found: the ring is full. At each case start 128 reads fall due
       together, the interleaving host finishes none until about three lines
       of each are sent, the stitcher sends little meanwhile, and 75 to 87
       fragments with all their lines stay untaken through the window; the
       backlog drains only in cycles without a completion. A fix must free the
       ring entry at the tag's completion, or take the ring entry later.
     - Run cause-b (runs/line-rate-1.1.rst)
   * - G4
     - Structural attempt 1: translation ahead of the cut (early lookups of the
       held entries' pages).
     - medium
     - Dropped: 512-byte entries on four queues reached 99.02%, sixteen queues
       94.73% (99.83% with 32 CAM entries), and the workload lost 0.76% of
       completions at seed 2; the sender is at most three entries ahead, so
       the ATS wait is never hidden whole.
     - Runs pf-1 to pf-3 (runs/line-rate-1.2.rst)
   * - G5
     - Structural attempt 2: ring entries, chunks and tags taken at issue, with
       fragments waiting for their translation in a 48-slot store; then issue
       in cut order, an owed count in place of the margin for one-entry
       packets, no interleaving of packets at the cut, and a whole packet
       offered before its last line while the completions arrive at line rate.
     - high
     - Candidate (commit c7e6641): every short-packet case at 100.00% but the
       interleaving host (99.80% and 99.90% at worst), the workload 100.00% on
       sixteen and four queues. Not in the tree (commit 59c1408), because of rows
       G6 to G9 and a starting utilization of 54.6% (50 +- 2).
     - Runs ri-1 to ri-3e (runs/line-rate-1.2.rst)
   * - G6
     - A queue's packet starts early, its sender stops for 1,000 cycles after
       the 15th entry, and another queue's packet of 20 entries of 4 KB takes
       the free space. The candidate hangs. Release 1.1 does not hang but
       crawls: the stitcher stays in the started packet, whose next fragments
       find no shared chunk while the other queue's 111 fragments, which can't
       be sent before it, hold 111 shared ring entries and every shared chunk,
       so the started queue moves one fragment at a time on its reserve, at 4
       to 5% of line rate for about 7,000 cycles (the case's 8,000-cycle budget
       runs out; with a longer one it drains 9,226 cycles after the resume).
     - high
     - Open. On the candidate the issuer keeps trying the other queue's oldest
       head, which finds no chunk, and never tries the started packet's next
       fragment. On release 1.1 the margin holds back only a new packet's
       first fragment, and a queue without an entry never lacks space, so
       nothing keeps shared space for the started packet during its sender's
       stop. A fix tried outside the tree, every fragment of another queue held
       to the margin while the stitcher sends a packet that started early, let
       the case drain at once with every sign-off run unchanged; it is not in
       the RTL.
     - ``+test=review12``, case ``hold_4k_1000`` (fails on release 1.1 and on
       the candidate; listed in signoff/pending); runs hk-base, hk-long and
       hk-fix
   * - G7
     - As G6, with the other queue's packet made of 160 entries on their own
       pages: fragments that wait at issue keep their translation references,
       so all 16 translation entries are held and the started queue's next
       lookup never comes.
     - high
     - Open, the candidate only (release 1.1 passes the case). A fix must bound
       the references of fragments that can't issue, or hold the host page in
       the store and release the reference when the translation is valid.
     - ``+test=review12``, case ``hold_pages_1000`` (the candidate fails it)
   * - G8
     - A paused queue keeps the shared places it took before its fault, so two
       other queues fall from 100.0% to 24.0% of line rate on release 1.1 (the
       shared ring entries) and to 11.2% on the candidate (the shared store
       slots) for the length of the pause.
     - medium
     - Open. A cap on one queue's shared places (about 16 store slots cover
       the translation wait of all queues at line rate) would keep the others
       flowing. The interface promises line rate without an exception for a
       pause, and the requirements that other queues keep flowing.
     - ``+test=review12``, case ``store_pause`` (fails on both; listed in
       signoff/pending)
   * - G9
     - The reviewer's further cases on the candidate: a walk that misses a
       first lookup in the tracker, a park with nothing to park, and a head
       whose cut stamp wraps behind 64 cuts.
     - medium
     - No fault: the walk waits for the queue's lookups in flight, a fault on a
       packet's first fragment starts no park, and the stamp delay is bounded
       (the late head read 97 cycles after its answer).
     - ``+test=review12``, cases ``walk_lookups``, ``park_edges`` and
       ``stamp_wrap`` (passes on both)
   * - H1
     - A packet that the stitcher started early waits for its next fragment,
       while the splitter follows another queue's new packet of several
       fragments that waits for the margin with its reserve held. Only that
       queue is picked, the sending queue never makes the attempt that marks it
       as lacking space, and the payload stream stops for good (release 1.1).
     - high
     - The queue whose packet the stitcher sends and waits on is picked beside
       the waiting focus queue, on its reserve, until it lacks space itself
       and takes the focus. By reasoning, a started packet of a queue that the
       stitcher does not send (opened in a gap of the focus, or before a pause)
       is still not picked while a new packet waits for the margin; no run has
       shown a stall from it.
     - ``+test=queues`` (the directed case fails on release 1.1);
       ``+test=random`` (long packets that fill the ring, with no limit on
       the fragments in flight; passes on release 1.1 too)
   * - H2
     - A fault answer in the last core cycle of an event reset: the reset
       branch of the event queue loads the paused queues before the fault
       reaches them, so the queue stays paused with no event.
     - high
     - The reset branch takes the fault report too.
     - ``+test=cdc_resets`` (the end of the event reset swept across a fault
       answer; fails on release 1.1)
   * - H3
     - A translation answer for a tag whose request still waits in the block,
       or a completion line for a read that has not transferred, was taken:
       a second request for the page, an event for a page that never faulted,
       or another page's data on the payload stream. Only a neighbour that
       breaks its own rule sends them.
     - low
     - A tracker entry takes an answer, and a ring index a line, only from
       the request's transfer until the answer or the read's last line.
     - ``+test=tags`` (stray answers with and without the fault bit, and
       stray lines; fails on release 1.1)
   * - H4
     - The workload on the specification's mix misses line rate in both queue
       orders. A queue that lacks space is offered an early start while no
       whole packet has all its lines. Started when the shared space is gone,
       its packet is cut one fragment at a time as its own sends free space,
       and the whole packets of other queues wait behind it. A whole packet is
       sent only with its last lines in, so the stitcher also runs dry between
       packets. Release 1.1.1 reaches 21.22% completions and 3.44% payload at
       worst over seeds 1 to 40 with the queues in turn, and 47.58% and 39.89%
       with the queues drawn at random.
     - high
     - Mended in release 1.1.2 (run workload-1.1.2). While a focus queue
       waits for space the other queues cut only packets already started, so
       a packet's reads leave together. The order block offers the oldest
       whole packet before its lines are in while the host streams and
       returns them no later than the stitcher reads them, once 32 lines wait
       in the buffer, and takes the offer back once the host has passed the
       packet's end without its lines. 100.00% each way on seeds 1 to 100 in
       each order; the earlier probes and candidates are in runs
       workload-plan-1.1.1, workload-read-order and workload-lag-hold.
     - ``make workload-plan`` (seeds 1 to 40 in each order, in CI, outside
       the bench's twelve runs), fails on release 1.1.1 on 72 of the 80 cases
   * - H5
     - The bar of H4 (not in the tree), read as 512 cycles from each new
       whole packet's wait: queues that send one-fragment packets in turn
       always keep one whole packet waiting for its lines, so a 64 KB packet
       that can only start early never starts, holds 110 shared ring entries,
       and the other queues run on their reserves at about 14% of line rate.
     - high as read; none in the bar as built
     - The bar's count runs over every cycle in which it holds an early start
       back, and only an early start of a packet that is not yet whole clears
       it, so the bar lifts after 512 such cycles however the whole packets
       come and go, and early starts then go round robin. A plan that takes
       the bar must say so.
     - ``+test=order`` on the bar (a 64 KB packet that can only start early
       starts 894 cycles after its entry, 512 more than without it)
   * - H6
     - The sending queue picked "on its reserve" beside a packet that waits
       for the margin (H1) would move one fragment per round trip, about 1.8%
       of line rate, while 13 queues' whole packets wait behind it.
     - medium as read; none in the design
     - The queue takes its reserve only until it lacks space. Its claim on
       shared space as the sending queue (first rule of Pools and reserves)
       then makes it the splitter's focus, and it takes the shared space
       that its sends free. The plan now says so.
     - by reading the RTL (``sending_wait`` and ``sending_focus`` in the
       splitter); no bench case builds this state
   * - H7
     - Under the bar of H4 (not in the tree), a queue whose head packet is
       whole but lacks lines can still be started early, so the stitcher can
       wait up to a host latency on it while another whole packet's lines
       come in. Also, the sending queue popped in the last two cycles could
       be the only queue offered.
     - low
     - Kept in the bar as release 1.1 has it: barring these starts too (the
       sending queue alone exempt) cost 4 payload beats on the workload's
       seed 1 (run workload-1.1.1). On the specification's mix it left 35 and
       37 of 40 seeds below line rate in turn and at random, against 34 and 38
       with the bar alone (probe P2 of run workload-plan-1.1.1). The stitcher
       asks the order block for the head before it starts a queue, so a stale
       offer costs a retry, not a wrong start. Release 1.1.2 also offers a
       whole packet before its lines are in, but only while the host streams
       and its line distance says the lines come in time, and takes the offer
       back once the host has passed the packet's end; the ``order`` run's
       host, which holds such lines back, then finds no such start (run
       workload-1.1.2).
     - ``+test=workload`` (the chain at 100.00%); ``+test=order``
   * - H8
     - Release 1.1.2's change moved the sign-off mutant draw onto a mutant
       that holds the order block's ``issue_point_held`` at 1 for queue 0, so
       a replayed fragment could issue before its replay lookup returns,
       with the tracker entry that its fault freed. No bench run saw it,
       since the replay usually gets the same entry back (25 of 30 caught).
     - medium
     - Covered. The faults run resumes a queue while the freed entry holds
       another queue's translated, unissued page and the replay's answer is
       late, and checks that this state was reached.
     - ``+test=faults`` (fails on a copy with the flag held for queue 0);
       sign-off's mutant check, 26 of 30 (runs signoff-1.1.2b and
       signoff-1.1.2c)
   * - H9
     - Release 1.1.2's layout at a placement density of 0.65 does not
       route: 44,423 tracks of global-route overflow on M6 over slice 1's
       payload macros, as the centre's larger logic spreads west.
     - high
     - Placement density 0.70; global routing then ends with 2,873 tracks of
       overflow (2,456 with the straightened clock trunk of signoff-1.1.2c)
       and detailed routing with no violation.
     - runs signoff-1.1.2, lay-d68, lay-d70, signoff-1.1.2b and
       signoff-1.1.2c (0 router violations)
   * - H10
     - On release 1.1.2's layout at 0.70 the port skew of ``clk`` at TT and
       FF is 52.8 ps and 55.7 ps against 47.15 ps; slice 2's completion input
       registers are clocked about 53 ps after the mean, behind a trunk that
       ran east, west and east again and routed with detours.
     - high
     - Mended in the clock tree stage: the trunk is straightened, and port
       leaves more than 30 ps after the mean are fed one stage higher (runs
       port-skew-1.1.2). Port skew 28.7, 26.7 and 30.0 ps at SS, TT and FF,
       0 of 1,542 port registers over.
     - sign-off's clocks check (run signoff-1.1.2c; signoff-1.1.2b failed it)
   * - H11
     - Release 1.1.2's cells and macros fill 52.3% of the frozen core before
       placement, against the floorplan's 50 +- 2%.
     - low
     - Open and listed (signoff/pending, ``start_utilization``). No form of
       the RTL that keeps line rate reaches 52.0%: clock-gated marks give
       52.1%, and the two forms that fit miss line rate (run area-1.1.2). The
       floorplan and outline checks print 52.3% as MISS while the row names
       it, and fail on any other figure.
     - ``make layout-check`` (CI's floorplan step), ``make
       layout-check-fails`` and the own checks' bad-input case
       ``outline-listed`` (both fail on a row that names another figure,
       ``tests/cases/pending_moved``); the own check outline
   * - H12
     - While a focus queue waits for space and no started packet can be cut,
       release 1.1.2's splitter picks no queue. A queue's mark that it lacked
       space changes only at an attempt, so a focus queue whose own reserve
       has come back is never tried again while a paused queue holds the
       shared space. A queue beside a paused queue sends one packet and then
       nothing until the other queue's resume, about 66,000 cycles later.
     - high
     - Mended in release 1.1.3 (run workload-1.1.3). While any queue is
       paused, the focus queue itself is tried again in that state and cuts
       on its reserve. Without a pause the rule of release 1.1.2 stands,
       since the shared space then comes back as the stitcher sends; trying
       the focus queue always lowered the short-packet run's lowest case to
       94.41% payload.
     - ``+test=review13``, case ``pause_beside`` (four packets within 600
       cycles of the event; fails on release 1.1.2)
   * - H13
     - The payload buffer reports every completion line, the dropped ones too
       (a tag with no read outstanding, a line number at or past its read's
       lines, a line sampled at the edge that ends a core reset). The
       stitcher counts each as a line waiting for good, so after 32 of them
       its lag flag is set before any lag is built, and the order block's
       count of lines returned moves every later packet's line distance.
       After about 100 stray lines the specification's mix falls to 97.95% to
       98.93% payload.
     - medium
     - Mended in release 1.1.3. The buffer also reports each dropped line,
       one cycle after the line, and both counts subtract it. By reasoning,
       no line of a read is dropped at a fault, since a fault stops a queue
       before the read of the faulted fragment. A dropped line still counts
       in the run of 15 lines that marks the host as streaming, for at most
       15 cycles.
     - ``+test=review13``, case ``stray_lines_workload`` (100.00% each way;
       fails on release 1.1.2)
   * - H14
     - The order block keeps the line marks of the last two packets of a
       queue issued to their end, so the oldest whole packet with two later
       packets of its queue issued behind it goes only with all its lines in,
       and the payload stops for 16 to 48 cycles while it is the only whole
       packet. The default mix run one seed at a time misses on 9 of seeds 1
       to 60 (99.10% at the lowest).
     - medium
     - Mended in release 1.1.3 for a packet with any number of packets of its
       queue issued behind it while it is the oldest. Once it leaves, the next
       one's mark is known only if that is the last issued, and otherwise
       that packet goes with its lines in; a probe of default seeds 1 to 150
       found no such packet waiting for lines. The default mix still misses on
       5 of seeds 1 to 60 (99.37% at the lowest), each a gap at a change of
       packet that the offer by line distance leaves (listed,
       ``workload_seed_start``).
     - ``+test=review13``, case ``oldest_behind_two`` (fails on release
       1.1.2); the default mix one seed a run (run workload-1.1.3)
