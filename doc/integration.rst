Integration notes
=================

The transmit gather translator (``txg``) is a hardened block for the chip top: a
strip of 672.84 x 112.05 um on ASAP7 with the metal stack cut at M7, clocked at
943 ps. The NIC carries two copies, one for each host link. These notes give you
what the block hands off, how you build it, and what the top must provide at the
block's edges. What the ports do is given in the interface specification.

The figures of the views, pins, clocks and power below are those of release
1.1.3 (hand-off build handoff-1.1.3, from the layout of the whole sign-off run
signoff-1.1.3). Releases 1.1.1 to 1.1.3 keep release 1.0's outline, pins, pin
order and interface; where a figure of release 1.1.2 (hand-off build
handoff-1.1.2), release 1.1.1 (handoff-1.1.1), release 1.1 (handoff-1.1b) or
release 1.0 (handoff-6) differs, it is named beside it.

Hand-off views
--------------

You build the views from the routed database with::

   make layout-final     # the layout, if it is not built yet
   make handoff

``make handoff`` reads the final database, ``build/layout/final.odb``, and never
runs the layout stages again. Where there is no final database it takes the latest
routed stage (``8_eco``, then ``7_route``). You can name a stage with
``HANDOFF_STAGE=8_eco``. Each step is redone only when the content of its inputs
changes. An earlier release's views are built from a checkout of its own commit,
as the README says. The views land in ``build/handoff/``:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Contents
   * - ``txg.gds``
     - the routed layout, a copy of ``build/layout/final.gds``; the copy is refused
       unless that GDS was merged from the same database
   * - ``txg.lef``
     - the abstract, with its pins in the order of the pin files and the supply
       pins last; every layer that the block uses is blocked over its whole area
   * - ``txg.v``
     - the routed netlist, without tap and filler cells
   * - ``txg_fill.v``
     - the routed netlist with every placed cell, taps, end caps and fillers
       included
   * - ``txg_pg.v``
     - the power-aware netlist: every cell with its ``VDD`` and ``VSS`` pins
       connected, as a layout-versus-netlist comparison reads it
   * - ``txg_SS.lib``, ``txg_TT.lib``, ``txg_FF.lib``
     - timing models, one corner per session, from the functional constraints
       without their ``set_driving_cell`` lines (``txg_views.sdc``)
   * - ``txg_SS.spef``, ``txg_TT.spef``, ``txg_FF.spef``
     - parasitics of the routed wires, extracted with the M7 rules
   * - ``txg_func.sdc``, ``txg_shift.sdc``
     - the constraints of the functional and the shift mode
   * - ``grid_tracks.txt``
     - the power grid's share of the routing tracks on each strap layer
   * - ``pin_order.txt``
     - every signal port with its edge, place in the order, region, layer and
       position
   * - ``manifest.txt``
     - the hash of the database and of every view

The timing models are written without the driving cell because the model would
count that cell's delay into every arc, and the top adds its own driver. Each
corner has its own session, because with several corners loaded every model gets
the slow corner's clock-to-output, which hides hold misses at the top. The kit's
extraction rules hold one model, so the three SPEF files carry the same
parasitics and the corners differ in their Liberty only.

For flat timing of the top, read the block's ``txg.v`` with the top's netlist and
each corner's ``txg_CORNER.spef`` with ``read_spef -path`` and the instance name.

Pins
----

Every signal pin lies on the die edge, on M5 on the long edges and on M4 on the
short ones. Each edge holds its ports in the order of its pin file
(``flow/txg/pins_north.txt`` and the others), spread evenly over a region of the
floorplan. North and south are read from west to east, west and east from south
to north. The pin files are the one list of the pin order: the layout places the
pins from them, the floorplan check and ``make handoff`` fail if a pin is out of
that order or off its edge, and ``checks/pin_doc.py`` fails if the table below
names the ports in another order.

.. list-table::
   :header-rows: 1
   :widths: 9 17 16 38 20

   * - Edge
     - Neighbour
     - Span (um)
     - Ports, in order
     - Region
   * - north
     - host DMA engine
     - 1.5 to 224.3
     - ``cpl_data[0:127]``, ``cpl_data[128:255]``
     - above payload slices 0 and 1
   * - north
     - host DMA engine and ATS cache
     - 224.9 to 447.9
     - ``desc_valid``, ``desc_ready``, ``desc_pause[0:15]``,
       ``desc_data[0:255]``, ``clk``, ``rst_n``, ``cpl_valid``,
       ``cpl_tag[0:7]``, ``cpl_line[0:2]``, ``ats_req_valid``,
       ``ats_req_ready``, ``ats_req_data[0:95]``, ``ats_rsp_valid``,
       ``ats_rsp_data[0:63]``, ``rd_req_valid``, ``rd_req_ready``,
       ``rd_req_data[0:127]``
     - centre
   * - north
     - host DMA engine
     - 448.6 to 671.3
     - ``cpl_data[256:383]``, ``cpl_data[384:511]``
     - above payload slices 2 and 3
   * - south
     - transmit pipeline
     - 224.9 to 447.9
     - ``tx_tvalid``, ``tx_tready``, ``tx_tlast``, ``tx_tdest[0:3]``,
       ``tx_tdata[0:511]``, ``tx_tkeep[0:63]``
     - centre
   * - west
     - management complex event port
     - 85.3 to 110.8
     - ``ev_clk``, ``ev_rst_n``, ``evt_out_valid``, ``evt_out_ready``,
       ``evt_out_data[0:63]``, ``evt_in_valid``, ``evt_in_ready``,
       ``evt_in_data[0:15]``
     - band above the payload macros
   * - east
     - scan
     - 85.5 to 110.6
     - ``scan_en``, ``scan_in[0:15]``, ``scan_out[0:15]``
     - band above the payload macros

Completion bytes 16s to 16s+15 of each line enter above payload slice s, so the
host DMA engine must deliver ``cpl_data`` in this order along the edge. The
transmit pipeline meets the whole payload stream in the centre of the south edge.
The spans are from run ``handoff-1.1.3`` (its ``pin_order.txt``), and
equal those of releases 1.0 to 1.1.2.

Clocks and resets
-----------------

The top provides two clocks and two active-low resets. The clocks are asynchronous
to each other.

.. list-table::
   :header-rows: 1
   :widths: 14 14 20 52

   * - Port
     - Pin
     - Period
     - Note
   * - ``clk``
     - north, centre
     - 943 ps (func), 10 ns (shift)
     - core clock, setup uncertainty 28.3 ps
   * - ``ev_clk``
     - west
     - 2.0 ns (func), 10 ns (shift)
     - event clock, setup uncertainty 60 ps
   * - ``rst_n``
     - north, centre
     - asynchronous
     - core reset, synchronized inside the block
   * - ``ev_rst_n``
     - west
     - asynchronous
     - event reset, synchronized inside the block

Hold each reset low for at least 16 ``ev_clk`` cycles (32 ns) with both clocks
running, alone or together, as the interface specification gives in its section
Resets. At a reset the neighbours have these duties, from the same section:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Neighbour
     - At the reset
   * - every neighbour of the core ports
     - treat every core transfer as void from the first edge with ``rst_n`` low
       until ``desc_ready`` is seen high again, translation answers and
       completions included
   * - host DMA engine
     - discard the block's outstanding reads at ``rst_n``, so that no completion
       of an earlier read arrives after the void period
   * - ATS cache
     - discard the block's outstanding requests and queued answers at ``rst_n``
   * - transmit pipeline
     - discard every open packet at ``rst_n``
   * - management complex
     - treat the event port's transfers as void from the first edge with
       ``ev_rst_n`` low until ``evt_in_ready`` is high again, drop an event that
       was offered but not transferred, and accept an event withdrawn at a core
       reset

The block's clock tree delay is in the timing models. The top's tree must allow
for it when it balances the block against its own registers. From run
``handoff-1.1.3``, at 0 ps slew on the clock pin, earliest to latest over the
register and macro clock pins:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - 215.2 to 349.5
     - 163.9 to 267.2
     - 136.2 to 223.4
   * - ``ev_clk``
     - 110.6 to 117.0
     - 85.0 to 93.2
     - 70.7 to 79.9

Release 1.1.2 (handoff-1.1.2) differs: ``clk`` 228.0 to 340.2 ps at SS, 175.3 to
256.6 at TT and 145.6 to 212.1 at FF; ``ev_clk`` 128.5 to 136.5, 100.1 to 106.3
and 83.9 to 89.4 ps. Release 1.1.1 (handoff-1.1.1) differs: ``clk`` 245.5 to 351.7 ps at SS, 188.2 to
272.4 at TT and 156.7 to 229.7 at FF; ``ev_clk`` 124.5 to 127.6, 97.2 to 99.7 and
81.6 to 84.0 ps. Release 1.1 (handoff-1.1b) differs: ``clk`` 266.7 to 353.1 ps at SS, 207.4 to
283.2 at TT and 174.1 to 245.0 at FF; ``ev_clk`` 110.6 to 116.4, 85.2 to 91.8 and
70.8 to 77.9 ps. Release 1.0 (handoff-6) differs: ``clk`` 251.3 to 397.6 ps at SS, 189.3 to 314.1
at TT and 155.0 to 267.1 at FF; ``ev_clk`` 178.2 to 185.2, 142.0 to 148.3 and
121.3 to 127.2 ps. A top built for one release must be balanced again for
another.

The earliest ``clk`` pins are macro clock pins, which the block clocks one tree
stage early on purpose for hold. The port registers lie near the mean arrival
that the port budgets count from; the transmit output registers that capture
``tx_tready`` are clocked one stage later than the rest, within 5% of the period
of that mean (specification, Clock structure).

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``. Its grid has rails
on M1 and M2 and straps on M5 and M7 (north to south) and M6 (east to west). The
supply enters at both ends of each M7 strap, on the north and south edges, and
nowhere else: connect every strap end of ``VDD`` and ``VSS`` in the abstract on
both long edges. The M7 straps are 0.544 um wide, with one ``VDD`` and one ``VSS`` strap every
5.888 um. Over each register file the block has extra M5 and M6 straps, which end
at the file's outline.

The straps take these shares of the routing tracks, measured on the routed
database of run ``handoff-1.1.3`` (its ``grid_tracks.txt``), equal to
those of releases 1.0 to 1.1.2:

.. list-table::
   :header-rows: 1
   :widths: 12 16 14 14 22 22

   * - Layer
     - Direction
     - Tracks
     - Straps
     - Share of tracks
     - Limit
   * - M5
     - vertical
     - 13,972
     - 446
     - 13.97%
     - 15%
   * - M6
     - horizontal
     - 1,717
     - 153
     - 13.58%
     - 15%
   * - M7
     - vertical
     - 10,480
     - 228
     - 23.93%
     - 25%

A track counts as taken over the length where a wire of the layer's least width
on it would break the spacing rule to a strap.

The specification limits static IR drop to 3% on ``VDD`` and on ``VSS``. The
drops of the block and of the top add, so that limit is shared between the
levels: the top may lose at the M7 strap ends only what the block leaves.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Share of the 3% limit
     - ``VDD``
     - ``VSS``
     - Source
   * - the block, from the strap ends
     - 2.29%
     - 2.70%
     - sign-off run signoff-1.1.3, 186.9 mW at the typical corner on the
       workload, from the 228 strap ends of the committed list (release
       1.1.2, signoff-1.1.2c: 2.62% and 2.75% at 187.2 mW; release 1.1.1,
       signoff-1.1.1: 2.30% and 2.58% at 183.7 mW; release 1.1,
       signoff-1.1b: 2.08% and 2.64% at 182.3 mW; release 1.0,
       signoff-release: 2.18% and 2.65% at 182.9 mW)
   * - left for the top, to the strap ends
     - 0.38%
     - 0.25%
     - 3% less the block's drop

The block's figure counts, for each macro, the specification's 3.0 mW (each
256x128 macro) or 0.8 mW (each register file) on top of the clock-pin power that
the macros' Liberty gives at the workload's activity. Feed every strap end: the
figure assumes that each end is held at the supply.

Routing layers
--------------

The block routes signals on M2 to M7, and its clocks on M4 to M7. M1 carries only
the cells' pins and the rails. The GDS holds no shape on M8, M9, V7 or V8, and the
abstract blocks M1 to M7 over the whole block, so the top routes nothing across
it.

Latencies and the descriptor sender
-----------------------------------

Line rate rests on the latency of the paths at the north edge. Counted from a
request's transfer to its answer (ATS) and from a read request's transfer to its
first line (host), the specification gives line rate up to 48 cycles of ATS
latency and 380 cycles of host latency, and the block is measured there and not
beyond. The host must return the lines of each read in order, one read after
another. At those latencies 256-byte one-fragment packets keep line rate on one,
four and sixteen queues, and so do 512-byte entries at offset 0x100 on one queue.
These cases miss it (open items):

============================================ ====== ======================
Traffic                                      Queues Lowest figure
============================================ ====== ======================
512-byte entries at offset 0x100             4      97.73% (seeds 1 to 50)
512-byte entries at offset 0x100             16     99.90% (seeds 1 to 50)
host sending a line of each due read in turn 1      98.68% (four seeds)
host sending a line of each due read in turn 16     95.73% (four seeds)
============================================ ====== ======================

All figures are at the block's ``TRACKER_DEPTH`` of 16 (runs workload-1.1.2 and
workload-1.1.3; release 1.1.3 keeps every case of release 1.1.2).
The 512-byte figures are the lower of the two queue orders, in turn and at
random. The interleaving host was measured with the queues in turn. The specification's section Throughput gives the runs
of each case.

The descriptor sender must act on ``desc_pause`` within one register stage for one
queue to reach line rate: a sender with a second register stage keeps the sending
rule and loses nothing, but one queue then reaches 88.8% of line rate. The pause
rule itself is release 1.0's, unchanged.

A sender should also bring a packet's entries without long gaps. When a queue's
packet has started before it is whole and its sender stops for long after an
entry, another queue's large packet can take every shared chunk meanwhile, and
the started packet then goes on one fragment at a time, at 4 to 5% of line rate
(1,000 cycles of stop gave about 7,000 such cycles, run hk-base). While a queue
is paused by a fault, the shared ring entries that it took stay with it, and two
other queues then reached 24.0% of line rate (``make bench-directed``). Both are
open items (design review G6 and G8).

On the specification's workload mix (1 to 4 entries of 256 to 4,096 bytes on
256-byte boundaries, a fifth after a gap of up to 1,792 bytes, 16 queues) the
block keeps line rate with the sender taking the queues in turn and with each
packet sent to a queue drawn at random: 100.00% of the completion lines and
payload beats on seeds 1 to 100 in each order (``make workload-plan`` runs
seeds 1 to 40, runs workload-1.1.2 and workload-1.1.3). This rests on the host rule above. Once 32
lines wait in the buffer, the block starts sending a packet before all its lines
are in when the host's stream of lines will bring them in time; while the host
does not stream, or once it has passed a packet's end without that packet's
lines, packets go only with all their lines in. The testbench's own workload,
whose mix is milder (entries of 256 to 2,048 bytes with no gaps, 30% of the
packets a single 256- or 512-byte entry, queues in turn), keeps 100.00% on its
chain of seeds 1 to 4, but 5 of seeds 1 to 60 run alone miss, at 99.37% payload
at the lowest (seed 54, run workload-1.1.3). Completion lines for tags with no
read outstanding, or past their read's lines, are dropped and change nothing,
line rate included.

Estimates
---------

The 21 SRAM macros are ASAP7 fakeram views with typical Liberty only. Every
corner's model reads those typical views, with a 10% derate on the macros'
delays instead of 5%, so every path through a macro in ``txg_SS.lib`` and
``txg_FF.lib`` is an estimate. The macros have no layout in the kit, so the GDS
holds them as empty cells.

Release 1.1.3's layout is not signed off: its whole run signoff-1.1.3 ended in
SIGNOFF OPEN, with the sign-off's routing rule item, which cannot run on the cut
stack, and the short-packet run's two line-rate goals (95.73% and 96.31%) open.
Every timing, clock, electrical, IR, DRC and LVS check of that run passed, with
setup at SS met by 19.2 ps, hold at FF by 9.8 ps and the ``clk`` port registers
within 33.6 ps of the mean at every corner. Of the project's own checks, the clock
tree's own skew bound failed (134.3 ps against 94.3 ps), and the starting
utilization, 52.3% against 50 +- 2%, stands as a listed miss.

The database of run ``handoff-1.1.3`` is routed with no router violation, and its
extraction found no connection fault. In the FF view the worst hold slack is
+11.1 ps (sign-off: +9.8 ps). The views' inputs have an ideal edge, and the top's
driver adds its own delay to the input paths.
