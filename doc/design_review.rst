Design review
=============

The design was reviewed before any design work by reviewers who read only the
requirements and the plan, and worked concrete cases through it. A second reading
of the plan found four more cases. The table gives each failing case, its
severity, the fix in the design specification, and the testbench run or other
run that covers it. Testbench runs are named by their plusargs. The last rows are
changes made to the reviewed plan while the interface was fixed.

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
       the queue outstanding and ``rd_req_ready`` low)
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
     - ``+test=pause`` (15 queues at full rate, one paused far longer than the
       ring takes to fill); ``+test=queues``
   * - R4
     - A core reset alone in mid-traffic restarts tag allocation while reads
       from before the reset still return, so old lines land in a new packet.
     - medium
     - The DMA engine discards the block's outstanding reads at ``rst_n``, and
       the block drops completions for tags that are not allocated.
     - ``+test=resets`` (core reset in mid-traffic, host model discarding);
       ``+test=tags`` (completion for a free tag)
   * - R5
     - ``rst_n`` falls between edges with ``desc_valid`` and ``desc_ready``
       high. The sender counts the beat at the next edge and the block loses
       it. The same holds on the event port and the read request port.
     - medium
     - Changed: reset assertion is synchronized, ready and valid outputs fall
       from flops at the edge that starts the internal reset, and the
       neighbours void every transfer from the first edge with the reset low
       until ready is seen high again. No asynchronous gating.
     - ``+test=resets`` and ``+test=cdc_resets``, on RTL and netlists
   * - R6
     - A queue's packet starts with one entry, 63 packets of other queues fill
       the packet list, and its last entry can't get in. The stitcher has
       started the packet and waits, and nothing behind it can leave.
     - high
     - A packet becomes eligible only when its last fragment is in the ring
       (with the exception of S1). Entry records are freed at issue, so they
       never wait for the stitcher.
     - the message Murphi model; ``+test=order`` (a packet's entries split by
       many other packets)
   * - R7
     - With one-fragment packets of 256 bytes, a 64-entry packet list covers
       only 256 lines, about half the line rate at the planned host latency.
       The pools were each sized against one latency, although a fragment holds
       its entry through the ATS wait, the host read and the pipeline.
     - high
     - Entry records are held only until the last fragment has issued. The
       ATS latency, host latency and block pipeline are budgeted together
       (452 cycles for one queue with 256-byte fragments).
     - ``+test=workload`` (both line-rate figures at the stated latencies,
       one-fragment packets included)
   * - R8
     - Completions of many tags return line by line. With every chunk starting
       in bank group 0, all first lines hit one group, the write queue
       overflows and the stitcher loses read cycles.
     - medium
     - Line j of chunk c is in bank group (j + c) mod 4.
     - ``+test=banks`` (32 reads returned interleaved by line, payload rate
       printed)
   * - R9
     - After ``tx_tready`` has been low, 64-byte entries that all fall in one
       bank group make the stitcher read that group every cycle. The yield
       reaches the macro three cycles after the decision, a four-line write
       queue overflows and a completion is lost.
     - high
     - An 8-line write queue, its occupancy counted in the centre at the read
       address stage, and a yield at 6 lines.
     - ``+test=banks`` with an assertion that no completion is dropped; a
       mutant of the yield level must be caught
   * - R10
     - The 6-cycle read was counted from the macro access, and a midpoint
       register for the far slices would have made every read seven cycles.
     - medium
     - Counted from the read address register, with no midpoint register and
       a one-stage aligner.
     - placed and routed timing, slow corner; a testbench assertion on the
       read-to-output latency in every run
   * - R11
     - The event clock's setup uncertainty was 60 ps in both modes, 0.6% of the
       shift period.
     - low
     - 300 ps in the shift mode for both clocks.
     - shift-mode timing in the sign-off run
   * - S1
     - Whole-packet eligibility deadlocks the fragment ring: two queues with
       60-fragment packets each hold 57 fragments and neither packet's last
       fragment can enter; one packet of 114 fragments can never be whole in
       the ring; a paused queue holds every shared entry while another queue's
       packet needs them.
     - high
     - A queue's oldest packet becomes eligible while the queue waits for a
       ring entry or chunk. Its later fragments come in through the queue's
       reserve as the earlier ones are sent.
     - the message Murphi model; ``+test=order`` (two 60-fragment packets, one
       114-fragment packet); ``+test=pause`` (paused queue holding the shared
       entries)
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
     - ``+test=cdc_resets``; ``+test=resets``, on RTL and netlists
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
     - the tracker Murphi model; ``+test=faults``; ``+test=order``
   * - C4
     - One entry in progress per queue leaves no place for the beat that a
       sender reacting one cycle late still sends after ``desc_pause`` rises.
     - change
     - Two entries held per queue, ``desc_pause[q]`` rising at the edge that
       accepts an entry of q, and register writes using no holding space.
     - ``+test=queues``; ``+test=pause``; ``+test=registers``
