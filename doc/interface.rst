Interface specification
=======================

The transmit gather translator (``txg``) takes scatter-gather entries in I/O
virtual addresses, translates their pages through the device's ATS cache, reads
the data from host memory and sends it as byte-packed packets on a 512-bit
AXI4-Stream. The NIC carries one block for each PCIe Gen5 x16 host link. This
document gives everything that you can see at the block's ports and registers.
The specification of the design gives how the block does it.

Clocks and handshakes
---------------------

The core runs on ``clk`` (943 ps). The event port runs on ``ev_clk`` (2.0 ns),
which is asynchronous to ``clk``. Every input is registered in the first flop
stage next to its pin, and every output comes straight from a flop.

A transfer happens at a rising edge of the port's clock at which valid and ready
are both 1. A sender holds valid and its data until the transfer. The block keeps
to this rule on its own outputs, with one exception: at a core reset it may
withdraw an event that it is offering (see Resets). The ATS response and the
completion ports have no ready, so every edge with valid at 1 is a transfer, and
the block takes one of each in every cycle.

Ports
-----

The Verilog module header lists the ports in the order of this table.
``TRACKER_DEPTH`` is a parameter, 16 by default, from 16 to 32.

============== ===== ===== ======= ==================================================
Port           Dir   Width Clock   Use
============== ===== ===== ======= ==================================================
clk            in    1             core clock, 943 ps
rst_n          in    1             core reset, active low
ev_clk         in    1             event clock, 2.0 ns, asynchronous to ``clk``
ev_rst_n       in    1             event reset, active low
desc_valid     in    1     clk     descriptor beat valid
desc_ready     out   1     clk     descriptor beat ready
desc_data      in    256   clk     scatter-gather entry or register write
desc_pause     out   16    clk     one bit per queue: do not send for this queue
ats_req_valid  out   1     clk     translation request valid
ats_req_ready  in    1     clk     translation request ready
ats_req_data   out   96    clk     translation request
ats_rsp_valid  in    1     clk     translation answer valid (no ready)
ats_rsp_data   in    64    clk     translation answer
rd_req_valid   out   1     clk     host read request valid
rd_req_ready   in    1     clk     host read request ready
rd_req_data    out   128   clk     host read request
cpl_valid      in    1     clk     completion line valid (no ready)
cpl_tag        in    8     clk     tag of the read
cpl_line       in    3     clk     line number within the read
cpl_data       in    512   clk     the whole 64-byte host line
tx_tvalid      out   1     clk     payload beat valid
tx_tready      in    1     clk     payload beat ready
tx_tdata       out   512   clk     payload, byte i at ``tx_tdata[8i+7:8i]``
tx_tkeep       out   64    clk     byte enables
tx_tlast       out   1     clk     last beat of a packet
tx_tdest       out   4     clk     queue of the packet
evt_out_valid  out   1     ev_clk  page-request event valid
evt_out_ready  in    1     ev_clk  page-request event ready
evt_out_data   out   64    ev_clk  page-request event
evt_in_valid   in    1     ev_clk  resume command valid
evt_in_ready   out   1     ev_clk  resume command ready
evt_in_data    in    16    ev_clk  resume command
scan_en        in    1             scan shift enable, 0 in functional operation
scan_in        in    16            scan chain inputs
scan_out       out   16            scan chain outputs
============== ===== ===== ======= ==================================================

Chains 0 to 14 hold the core flops and chain 15 the event domain. The chains are
stitched in the layout, so ``scan_out`` is 0 in the RTL.

Descriptor stream
-----------------

Every beat on ``desc_data`` has a kind in bits [255:254].

====== =====================================================
Kind   Beat
====== =====================================================
0      scatter-gather entry
1      register write
2, 3   reserved: the beat is discarded
====== =====================================================

A scatter-gather entry has these fields. Bits [253:85] should be 0 and are
ignored.

========= ===================================================
Bits      Field
========= ===================================================
[63:0]    IOVA of the entry's first byte
[79:64]   length in bytes, 1 to 65,535, where 0 means 65,536
[83:80]   queue
[84]      last: this entry ends its packet
========= ===================================================

An entry must end at or below the top of the 64-bit IOVA space.

A packet is the sequence of one queue's entries from the entry after that
queue's previous last entry up to and including its next entry with last set.
Queues are independent, so the entries of different queues can be mixed in any
way on the stream.

Registers
---------

A register write carries the address in bits [7:0] and the data in bits
[95:64]. Its other bits are ignored. Every register resets to 0, a write to any
other address is ignored, and the registers cannot be read.

.. list-table::
   :header-rows: 1
   :widths: 15 20 30 35

   * - Address
     - Register
     - Bits
     - Use
   * - 0x00
     - requester_id
     - [15:0] requester ID
     - placed in every read request
   * - 0x10 + q
     - queue_pasid[q]
     - [19:0] PASID, [20] PASID valid
     - placed in queue q's translation requests

A write takes effect at the edge after its beat is accepted. Every translation
request or read request built for an entry accepted after the write carries the
new value. A request for an entry accepted before the write may carry either
value. Change a queue's PASID only while the queue has no entry in flight,
because a later fragment on a page whose translation the block still holds
shares the translation that was made with the old PASID.

Flow control on the descriptor stream
-------------------------------------

``desc_ready`` is 1 whenever the core is out of reset. The block never refuses a
beat for lack of space, because ``desc_pause`` keeps every queue within its
holding space.

The block holds up to three entries of each queue that are not yet fully cut
into fragments. ``desc_pause[q]`` is 1 in the cycle that begins at the edge at
which an entry of queue q is accepted. It is also 1 in the cycle that begins at
edge t when, in the cycle before, queue q held two or more such entries (the one
accepted at edge t-1 counts), or from the queue's pause at a translation fault
until, after its resume, the block has looked up again every fragment of the
queue that it had cut from the faulted one on. A queue that holds one entry
therefore takes its next entry at once, so one queue alone can keep up with
256-byte entries.

You may send a beat of queue q at edge t only if ``desc_pause[q]`` was 0 in the
cycle that began at edge t-1 or in the cycle that began at edge t-2. A sender
that reacts one cycle late therefore sends at most one beat of queue q after
``desc_pause[q]`` has risen. The block keeps every beat sent under this rule and
takes it up in order. A beat that breaks the rule (a fourth entry of the queue)
is discarded. Register writes and reserved beats use no holding space, so you
may send them at any time.

Translation requests and answers
--------------------------------

The block asks for one translation for each queue and IOVA page that it needs.
Fragments of one queue on one page share a translation while the block holds it,
and the requests leave in the order in which the pages were first needed. A
fragment never shares a translation whose answer was a fault. A later fragment
on that page sends a new request instead, never two at once, until the queue
pauses.

========= ==========================================================
Bits      Translation request (``ats_req_data``)
========= ==========================================================
[51:0]    IOVA page number (IOVA[63:12])
[71:52]   PASID of the queue
[72]      PASID valid
[77:73]   request tag, 0 to ``TRACKER_DEPTH`` - 1
[81:78]   queue
[95:82]   0
========= ==========================================================

The ATS cache answers every request exactly once, in any order, at least one
cycle after the request's transfer. The block can have up to ``TRACKER_DEPTH``
requests outstanding, one for each tag, so at the default depth it uses tags 0
to 15.

========= ==========================================================
Bits      Translation answer (``ats_rsp_data``)
========= ==========================================================
[45:0]    host page number (host physical address [57:12])
[50:46]   request tag
[51]      fault: no translation (page not present or no permission)
[63:52]   0 (ignored)
========= ==========================================================

A tag waits for its answer from its request's transfer until the answer
arrives. The block ignores an answer whose tag is not waiting, with no other
effect.

Read requests
-------------

Each entry is cut at every 512-byte-aligned address, and each piece (a
fragment) is read with one request. A fragment of IOVA a and length n therefore
lies in one 512-byte block and one page, and touches
``lines = (a[5:0] + n + 63) >> 6`` host lines, from 1 to 8.

========= ==========================================================
Bits      Read request (``rd_req_data``)
========= ==========================================================
[63:0]    host address of the first byte, {host page, IOVA[11:0]}
[73:64]   length in bytes, 1 to 512
[81:74]   tag
[97:82]   requester ID
[127:98]  0
========= ==========================================================

Bits [63:58] of the address are 0. A read never crosses a 512-byte-aligned
block. The reads of one queue leave in the order of its fragments, and the
reads of different queues interleave in any order. A tag is not used again
until every line of its read has arrived. The block assigns tags as
{parity, ring index}, where the ring index (bits [6:0]) is the fragment's place
in the fragment ring and the parity (bit 7) alternates each time that place is
used, but your checks should rely only on the rule above.

Completions
-----------

Each read returns every 64-byte host line that it touches exactly once. Line L
(``cpl_line`` = L) is the L-th line counted from the line that holds the read's
first byte, for L from 0 to lines - 1. ``cpl_data`` carries the whole aligned
host line, byte i at ``cpl_data[8i+7:8i]``, including bytes outside the read.
Lines may come in any order and interleaved between tags, one line per cycle at
most, and the first may come one cycle after the read request's transfer.

A read is outstanding from its request's transfer until all its lines have
arrived. The block drops a completion whose tag has no read outstanding. It also
drops a completion whose line number is lines or more. Neither has any other
effect. A line sent twice breaks the rule above, and its outcome is not
specified.

Payload stream
--------------

Each packet leaves as beats with ``tx_tdest`` equal to its queue. Its bytes are
the bytes of its entries in order, packed with no gap. Every beat except the
last has ``tx_tkeep`` all ones. The last beat has ``tx_tlast`` at 1 and the low
n bits of ``tx_tkeep`` set, for n from 1 to 64. The stream follows the
AXI4-Stream rules, and ``tx_tvalid`` may be 0 between the beats of a packet.

Packets of one queue leave in order. The block sends a packet to its end before
it starts another, except when a queue is paused by a fault in the middle of a
packet. Beats of other queues then go out, and the paused queue's packet goes
on after its resume from the byte where it stopped. The block may leave the
paused packet at any time while the queue waits on its fault, and after the
resume other queues' packets, parked or not, may still go out before the resumed
packet goes on (the order is free). You must therefore track an open packet for
each value of ``tx_tdest``.

Page-request events and resumes
-------------------------------

When a queue meets a translation fault it is paused, and the block sends one
page-request event for it.

========= ==========================================================
Bits      Page-request event (``evt_out_data``)
========= ==========================================================
[51:0]    IOVA page number that faulted
[55:52]   queue
[63:56]   0
========= ==========================================================

When the page is in place, the management complex sends a resume.

========= ==========================================================
Bits      Resume command (``evt_in_data``)
========= ==========================================================
[3:0]     queue
[15:4]    0 (ignored)
========= ==========================================================

``evt_in_ready`` is an ordinary ready. It can be 0 for up to 3 ``ev_clk``
cycles in a row after resumes are taken, while they cross to the core.

The fault and resume rules are these:

* The queue pauses at its oldest fragment whose page faulted (fragment k). Its
  older fragments are read and sent as usual. Its payload stops at the last full
  beat before fragment k, and the bytes of the partial beat after it wait in the
  block and go on after the resume. No read of fragment k or a later fragment
  of the queue leaves while it is paused.
* A resume for a paused queue makes the block translate fragment k and the later
  fragments again, in order, and read them. Requests that the block queued
  before the pause can still leave after the resume, ahead of the replay's. If
  fragment k faults again, the queue pauses again and sends another event.
* A resume that arrives while the block is still stopping the queue takes effect
  when the stopping is finished. It is not lost.
* A resume for a queue that is not paused when the core sees it is ignored.
* Other queues keep flowing while any number of queues are paused.
* The order of events between queues is free.

Throughput
----------

With fragments of 256 bytes or more, and with the ATS cache and host answering
within the latencies that the specification of the design derives in its section
Throughput, the block takes one completion line and sends one payload beat in
every cycle. This holds for one queue alone as well, but only with a sender that
acts on ``desc_pause`` within one register stage, that is, one that sends the
queue's next entry at the first edge that the sending rule allows. A sender with
a second register stage on the pause keeps the rule and loses no beat, but one
queue of 256-byte packets then reaches 88.8% of line rate.

Release 1.1.2 does not reach line rate in every such case. Two-fragment packets
of 512-byte entries at offset 0x100 on four or sixteen queues and a host that
sends a line of each due read in turn stay below it. The specification's section Throughput gives the
figures at the specified latencies.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or
resource, or states that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A fragment of queue q on page p is looked up in the cycle after another
       fragment of q allocated a translation entry for p
     - It shares that entry. Once every fragment on it has been issued (its
       read request built, which can be before the request transfers on
       ``rd_req``) or released by a pause, and its answer has come back, the
       entry is freed, and a later fragment on p sends a new request. An entry
       whose answer was a fault is never shared. Two queues never share an
       entry.
   * - A fault on fragment k of queue q while other pages of q are outstanding
     - Reads of q's fragments older than k continue and their payload is sent.
       Answers for q's younger pages are still taken when they come, and no
       other queue's request can reuse their tags before that. After the resume,
       a younger page may or may not be requested again (the block shares an
       answer that has not yet come back).
   * - Two faults in one queue, the younger fragment's page answered first
     - Nothing happens until the queue reaches the older fragment. The queue
       pauses at the older fragment and sends one event, for the older page.
       After the resume, the younger page is translated again, and if it faults
       again the queue pauses there and sends a second event.
   * - A completion for a tag with no read outstanding, or with a line number
       at or beyond its read's line count
     - Dropped, with no other effect.
   * - A payload read and a completion write on one bank group of the payload
       buffer in one cycle
     - Not visible at the ports. The read goes first and the line waits in the
       block. No completion line is lost in any pattern of tags and lines, and the
       payload rate may drop below one beat per cycle.
   * - A resume that arrives twice, or for a queue that is not paused
     - Ignored, with no effect at any port. If the queue has paused again by the
       time the second resume is seen, that resume starts the replay, which meets
       the fault again and sends another event.
   * - A register write between two entries
     - Requests for the later entry carry the new value. Requests for the earlier
       entry carry the old or the new value (the order is free).
   * - ``desc_pause[q]`` rises while a beat of q is still on its way
     - The beat is kept and taken up after the queue's held entries.
   * - Reads, payload and events of different queues
     - Queues are independent, so the order between them is free, except that a
       packet is sent to its end before another starts, as given in Payload
       stream.

Resets
------

``rst_n`` resets the core and ``ev_rst_n`` resets the event domain. Each is
synchronized in its own domain, for assertion and release alike, and the
internal reset starts and ends at a rising edge of the domain's clock. Every
valid and ready output of the domain is a flop that falls at the edge at which
the internal reset starts, which is the fourth rising edge after the reset input
falls at the latest. The ready outputs rise again at the edge at which the
internal reset ends, the fourth rising edge after the reset input rises at the
latest.

Hold either reset low for at least 16 ``ev_clk`` cycles (32 ns), with both
clocks running. The same length applies when both resets are asserted
together.

============= ======================= ======================================
Output        During its reset        After its reset
============= ======================= ======================================
desc_ready    0                       1
desc_pause    0                       0 (every queue empty and not paused)
ats_req_valid 0                       0 until the first request
rd_req_valid  0                       0 until the first read
tx_tvalid     0                       0 until the first beat
evt_out_valid 0                       0 until an event is due
evt_in_ready  0                       1 until resumes are taken
============= ======================= ======================================

Data outputs carry no meaning while their valid is 0.

A core reset alone has these effects:

* Every register returns to 0, so you must write the registers again.
* Every entry, fragment, translation, tag and buffered line is lost. Every queue
  is empty and not paused.
* Events that the core had queued toward the event port are dropped. An event
  that the block is offering on ``evt_out`` may be withdrawn, with
  ``evt_out_valid`` falling without a transfer. While the core reset crosses to
  the event side, ``evt_in_ready`` may be 0, and any resume that arrives around
  the reset is ignored because no queue is paused.

An event reset alone has these effects:

* Events not yet transferred, and resumes not yet acted on by the core, are
  lost.
* After the event reset, the core sends the event of every paused queue again.
  The management complex answers it with a resume as usual. A resume that
  duplicates one sent before the reset is ignored as above.
* Descriptor, translation, read and payload traffic goes on.

At a reset the neighbours must do the following:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Neighbour
     - At the reset
   * - Every neighbour of the core ports
     - Treat every transfer on a core port as void from the first edge at which
       ``rst_n`` is low until ``desc_ready`` is seen high again. This includes
       translation answers and completions, which have no ready.
   * - Host DMA engine
     - Discard this block's outstanding reads at ``rst_n``. No completion of a
       read requested before the reset may arrive after the void period.
   * - ATS cache
     - Discard this block's outstanding requests and queued answers at
       ``rst_n``. No answer to a request sent before the reset may arrive after
       the void period.
   * - Transmit pipeline
     - Discard every open packet (one whose last beat it has not seen) at
       ``rst_n``.
   * - Management complex
     - Treat every transfer on the event port as void from the first edge at
       which ``ev_rst_n`` is low until ``evt_in_ready`` is seen high again. Drop
       an event that was offered but not transferred, and do not send again a
       resume sent before the reset. Accept an event withdrawn at a core reset.

Transfers count again from the first edge at which ``desc_ready`` (core ports)
or ``evt_in_ready`` (event port) is 1. The block takes a transfer at that edge
like any other: a descriptor beat, translation answer or completion at the first
edge at which ``desc_ready`` is 1, and a resume at the first edge at which
``evt_in_ready`` is 1, are acted on.
