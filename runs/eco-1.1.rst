Layout of release 1.1
=====================

Release 1.1's RTL (eco/txg-1.1.patch on release 1.0's sources) was laid out with
release 1.0's stage scripts on its floorplan, macro places and pins:
``make layout-final`` in build/eco, on 2026-12-25 (run eco-1a). It did not close.
Six more attempts followed (below). The one kept, run eco-d65, places the logic at a
target density of 0.65 instead of 0.60 and routes with no violation; it is the layout of
commit 1d92588 and of the whole run signoff-1.1, which failed the clock-pin slew at TT.
Four clock tree runs followed on its placement (eco-c45, eco-csp, eco-gf, eco-gf2, at the
end of this record); eco-gf2 is the layout of commit 51a777b, release 1.1's whole run
signoff-1.1b (SIGNOFF OPEN, runs/signoff-1.1b.rst).

.. list-table:: Release 1.0 (signoff-release's build) against eco-1a and eco-d65, slow corner unless named
   :header-rows: 1

   * - Stage
     - Release 1.0
     - eco-1a (density 0.60)
     - eco-d65 (density 0.65)
   * - Synthesis: cells, flip-flops, estimated slack
     - 84,792, 25,076, +19 ps
     - 85,544, 25,518, +2 ps
     - as eco-1a
   * - Starting utilization
     - 50.9%
     - 51.1%
     - 51.1%
   * - Placement: legalized HPWL
     - 1,113,497 um
     - 1,192,737 um
     - 1,119,136 um
   * - Placement: worst slack, TNS
     - +20.3 ps, 0
     - -24.8 ps, -455.8 ps
     - +20.4 ps, 0
   * - Signal nets with pins on both sides of x = 216 um (placed)
     - 1,193
     - 1,254
     - 1,068
   * - Clock tree: worst setup SS, hold FF
     - +0.5 ps, +5.9 ps
     - -2.1 ps, +5.3 ps
     - +0.5 ps, +5.5 ps
   * - First global route: overflow in tracks over the adjusted capacity (of it on M6)
     - 17,480 (11,812)
     - 17,240 (11,684)
     - 1,416 (931)
   * - Global route: wire, overflow after incremental routing, before its reroute
     - 1,866,946 um, 3,375
     - 2,027,448 um, 16,160
     - 1,831,652 um, 18,541
   * - Detailed route: violations left, wire, M7 wire
     - 105, 1,579,938 um, 127,476 um
     - 1,250, 1,716,538 um, 159,301 um
     - 0, 1,545,870 um, 135,595 um
   * - Extracted, before the ECO: setup SS, hold FF
     - -86.9 ps, +5.7 ps
     - -66.2 ps, +2.0 ps
     - +17.7 ps, +5.7 ps
   * - After the ECO stage: setup SS, hold FF, router violations
     - +4.6 ps, +12.4 ps, 0 (+3.8 ps at sign-off)
     - -23.7 ps, +12.6 ps, 1,335
     - +21.4 ps, +12.2 ps, 0

The overflow after incremental routing is the figure before the router's own reroute
around congestion; after it, every gcell edge of release 1.0 and of eco-d65 had free
tracks, and one edge of eco-1a had none.

The router stopped after its seventh round with the count falling too slowly,
and named the wires over the payload macro of slice 1, bank 3 as the cause (its
messages are kept in tools/logs/eco-1a-route.txt). The flow's own lines:

.. code-block:: text

   layout: detailed route left 1250 violations
   layout: 1146 violations after mending
   layout: extracted, slow corner, worst setup slack -66.2 ps, worst hold slack 18.3 ps
   layout: ECO round 3 of 3
   layout: routed, slow corner, worst setup slack -22.3 ps, worst hold slack 21.5 ps
   layout: routed database has 1123 router violations
   layout: 1335 router violations left
   layout: after the ECO, slow corner, worst setup slack -23.7 ps, worst hold slack 21.6 ps
   layout: after the ECO, fast corner, worst setup slack 106.4 ps, worst hold slack 12.6 ps

.. figure:: ../doc/figures/routed_eco-1a.png

   The routed layout of run eco-1a after its ECO stage, with the unfinished route
   (drawn by flow/txg/picture_routed.tcl and halved by flow/shrink_picture.py).

 Of the 1,250 violations, 1,166 lie in one column from x = 200 to 240 um,
over that macro and the splitter beside it (456 end-of-line keep-outs, 393
shorts, 162 end-of-line spacings). Release 1.0's 105 lay elsewhere.

The wire grew by 7 to 9% for 0.9% more cells. The stitcher's cells (10th to
90th percentile) spread from y = 7.6 to 38.3 um on release 1.0 to 8.6 to 86.9 um,
with the eight clock gates of the take-ahead queue at y = 85.6 to 90.7 um and the
stitcher's candidate registers at y = 92 to 97 um (68 to 78 on release 1.0),
pulled north toward the order unit's ring macro. The stitcher's datapath, which
sits along the south edge, is then joined to them by vertical wires through the
column of slice 1. That the eight 60-bit places of the take-ahead queue cause
the spread is the working hypothesis; a run with four places is the next test.

Release 1.0's ECO took a worse extracted setup (-86.9 ps) to +4.6 ps on a clean
route, so the timing misses of eco-1a follow from the route. The worst setup paths after the ECO run from
``tx_tready`` to the transmit output registers (-23.7 ps): those registers are
clocked by their useful-skew leaf at 376.7 ps with placement parasitics but at
309.2 ps in the extraction of the routed database, whose shorted clock and data
wires (RCX-0572, nets touching another net's metal) make that extraction
unreliable. Next come the stitcher's pop into the order unit's queue state
(-17.9 ps), as on release 1.0 before its ECO. No sign-off check was run on this
layout.

Four and six places (run eco-d4)
--------------------------------

To test the hypothesis, the take-ahead queue's depth was made a parameter and set
to four and to six, and each was synthesized and placed with the same scripts
(placement only; not routed). A control rebuild of eight places reproduced
eco-1a's placement exactly (HPWL 1,192,737.4 um, -24.8 ps).

.. list-table:: Placement, slow corner
   :header-rows: 1

   * - Places
     - Cells
     - Flip-flops
     - HPWL (um)
     - Worst slack, TNS
     - Stitcher's cells, y (um)
   * - release 1.0 (one)
     - 84,792
     - 25,076
     - 1,113,497
     - +20.3 ps, 0
     - 7.6 to 38.3
   * - 4
     - 85,142
     - 25,271
     - 1,154,910
     - +14.7 ps, 0
     - 7.3 to 72.1
   * - 6
     - 84,949
     - 25,395
     - about 1,150,000
     - +10.3 ps, 0
     - 9.5 to 62.1
   * - 8 (eco-1a)
     - 85,544
     - 25,518
     - 1,192,737
     - -24.8 ps, -455.8 ps
     - 8.6 to 86.9

Fewer places took back about half of the wire and met placement timing, but the
stitcher stayed spread north, and the splitter's ring-free registers moved north
east toward it, so the places are not the whole cause; the ring release from the
stitcher into the splitter may pull placement too (not shown). Both depths also
lost line rate: four places gave 99.90% workload payload on seed 3 and 90.36% at
worst in the short-packet run, six places 99.58% on seed 4, so release 1.1 keeps
eight. With six places the two simulators gave different workload figures on
seed 4 (99.58% and 99.22%); that was not explained and was not seen with eight.

Stitcher kept south (run eco-r1)
--------------------------------

A placement of release 1.1's netlist, placement only, with the 6,249 stitcher
cells kept by an inclusive region in x = 230 to 450 um, y = 0 to 50 um (the
area they held on release 1.0), gave 1,445,135 um of legalized HPWL (+21% over
eco-1a) and -40.0 ps of placed setup slack (TNS -2,457 ps). The stitcher's
connections to the north therefore carry real traffic in release 1.1: the
take-ahead queue is written from the order unit's ring macro at the north edge
and is read by the candidate logic, and the placer's spread is the cheaper
compromise. The region was dropped; its script was not committed.

On eco-1a's placement, the stitcher's cells north of y = 50 um are mostly the
take-ahead places (488 cells), then 190 of the skid buffer's and 96 park-count
cells. Their signal pins meet cells of the order unit 3,374 times and of the
payload buffer 1,332 times (repair buffers aside), so the places sit beside the
order unit that fills them, and the lines between them and the payload buffer's
slices run north to south. Global routing of eco-1a put its largest congestion in
the column x = 200 to 240 um (release 1.0's lay at x = 160 to 200 um, smaller),
where the splitter and slice 1 meet. The next layout work starts from there.

Thinned column (run eco-b1)
---------------------------

A soft placement blockage held the cell density at 40% in x = 195 to 245 um,
where eco-1a's global route overflowed most. Placement met timing (+21.4 ps, TNS
0, HPWL 1,212,248 um) and the clock tree stage gave +1.1 ps at SS, but global
routing then failed (GRT-0116): the logic moved west, and 2,408 nets had to
cross the edge at x = 184.7 um, where the router counts 1,786 tracks, with the
tightest gcells at 144% near (182.4, 22.8) um beside slice 0's and slice 1's
macros. The wires between the west slices of the payload buffer and the logic to
their east are what the column carries, so thinning it moves the overflow rather
than removing it. The blockage was dropped and not committed.

Nets across the column
----------------------

Counted on the placed databases, the signal nets whose pins lie on both sides of
x = 220 um number 1,251 on eco-1a against 1,179 on release 1.0 (+6%): 218
against 227 inside the payload buffer, 197 against 168 inside the splitter, 68
against 44 inside the stitcher, 46 against 9 between the payload buffer and the
stitcher, and 661 against 682 through repair buffers alone. Release 1.0 already
routed this column with little to spare (global-route overflow 3,375 and 105
detailed-route violations before its ECO), so a few percent more wire and the
stitcher's new vertical spread are enough to leave it unroutable with release
1.0's settings.

Lower placement density (run eco-p55)
-------------------------------------

Global placement at a target density of 0.55 instead of 0.60 met placement
timing (+29.0 ps, HPWL 1,197,385 um) and the clock tree stage gave +0.2 ps at
SS, but global routing failed as in eco-b1 (GRT-0116): 2,387 nets must cross the
edge at x = 172.7 um against 1,710 tracks, with the tightest gcells at 142%
near (182.4, 52.4) um. Spreading the logic further from slice 0 and slice 1 only
lengthens the wires that leave them. eco-1a, at 0.60, had passed global routing
with its tightest gcells at 135% over slice 1, bank 3, and release 1.0 at 122%
near (181.3, 43.3) um. The setting was dropped.

Where the column's wires come from
----------------------------------

The first global route of eco-1a put 11,684 of its 17,240 tracks of overflow on M6.
Slice 1's bank 3 macro covers x = 208.0 to 224.7 um and y = 1.1 to 85.1 um and blocks
M1 to M4, so M6 is the only east-west layer over it; there the router counted 6 M6
tracks a gcell and routed 7 to 9. Of the 1,181 detailed-route violations in x = 200
to 240 um, 940 lay on M6. On eco-1a's routed database, 2,209 signal nets have a wire
across x = 216 um, 1,131 of them over the macro (y below 85 um). The largest group
(672 nets) is driven by the splitter's held entries (the c_addr, w_iova and b_iova
registers of its 16 queues), on both sides of the line: the placer had put 1,938 of
the held entries' 4,352 cells west of x = 224 um (1,858 on release 1.0), in the rows
above and between slice 1's macros, and each queue's three places and its cut logic
are joined by wires back across the macro.

Held entries kept in the centre (runs eco-h1 and eco-h2)
-------------------------------------------------------

An inclusive region of x = 226 to 446 um (the centre between the west and east
slices) held the 4,352 held-entry cells (eco-h1), or every named cell of the splitter
and the stitcher (eco-h2). The placer then kept all other cells out of the region's
box and warned that the target density was too low for the area left (GPL-0302):
legalized HPWL 1,625,931 um and -435.1 ps of placed setup (eco-h1), 1,641,114 um and
-432.9 ps (eco-h2). Both were stopped after placement and dropped; eco-r1's region
lost its wire the same way. The scripts were not committed.

Target density 0.65 (run eco-d65, kept) and 0.70 (run eco-d70)
---------------------------------------------------------------

eco-p55 showed that spreading the logic (0.55) sends more of it west and lengthens the
wires back. The opposite step packs the splitter closer to the logic that it feeds, so
global placement ran at 0.65 and, beside it, at 0.70, with nothing else changed.

At 0.65 the held entries west of x = 224 um fell to 1,151 cells, the placed nets
across x = 216 um to 1,068 (1,254 on eco-1a), the first global route's overflow to
1,416 tracks (931 on M6), and the routed nets across x = 216 um to 1,577 (812 over the
macro; 2,209 and 1,131 on eco-1a). The detailed route reached 0 violations in its
tenth round, within 4 minutes on seven cores, and the ECO stage ended at +21.4 ps of
setup at SS and +12.2 ps of hold at FF with no slew, capacitance or router violation
(table above). The placement stage takes its density from PLACE_DENSITY: 0.60 for
release 1.0 (flow/flow.mk), 0.65 for release 1.1 (eco/eco.mk), so that RELEASE=1.0
still builds release 1.0's layout.

At 0.70 the placement met timing (+16.8 ps, HPWL 1,098,172 um) but 1,425 held-entry
cells stayed west, 1,136 placed nets crossed x = 216 um, and the first global route
overflowed by 10,737 tracks with its tightest gcells at 135% near (221.2, 75.2) um,
north of the same macro, where the denser centre now meets the column; after repair
the global route read -12.9 ps at SS. It was stopped during detailed routing and
dropped.

Sign-off of eco-d65's layout
----------------------------

The whole run signoff-1.1 rebuilt this layout from a clean clone of commit 1d92588 and
failed one check: the clock-pin slew at TT, 69.1 ps against 60 ps on 29 pins, on two leaves
of the payload buffer's gated read-return clock whose registers the placement at 0.65 put on
both sides of slice 1's bank 3 macro near the south edge (runs/signoff-1.1.rst). Timing,
port skew (26.7 ps at SS), electrical, IR, DRC, LVS and the routing check's opens and shorts
passed. Mending those leaves is the next layout work.

Clock leaves round the macro (runs eco-c45 and eco-csp)
--------------------------------------------------------

Both start from signoff-1.1's placement and were judged with an own probe of the routed
database (the hand-off's typical Liberty and extraction, every clock pin's slew at TT,
not committed); neither has been judged by the sign-off command.

- eco-c45: the clock tree stage built to a slew of 45 ps instead of 55. After the ECO:
  +10.9 ps at SS, +10.7 ps of hold at FF, 0 router violations; but one leaf of slice 1's
  read registers still ran round the same macro, with 32 registers on both sides and 123 um
  of wire, and 14 of them read 68.1 ps at TT. A tighter target does not reach the cause,
  which the builder's estimate does not see. Dropped.
- eco-csp (kept): after the tree is built, each leaf whose registers stand on both sides of
  a macro, within the macro's height, gets a second buffer of its kind, fed from the same
  net and placed among the registers on the macro's far side, which it takes over
  (flow/txg/cts.tcl, enabled by CLOCK_LEAF_SPLIT for release 1.1 only). It split 31
  leaves. After the ECO: +10.5 ps at SS, +10.6 ps of hold at FF, 0 router violations, no
  slew or capacitance violation. No register clock pin is over 55 ps at TT now. Two clock
  pins stay over 60 ps: those of the read-return clock gate (``u_paybuf.u_return_gate``,
  71.1 ps) and of one lane gate of slice 2 (61.6 ps), which sit directly on the branch nets
  ``clk_centre`` (7 sinks, 235 um of wire) and ``clk_slice2``, far from their branch
  buffers; they were 70.0 and 61.2 ps on signoff-1.1 and are counted among its 29. They
  are the next work, before a new whole run.

Clock gates on long tree nets (runs eco-gf and eco-gf2)
--------------------------------------------------------

Both start from eco-d65's placement (the placement is rebuilt unchanged by ``make
layout-final``) with the leaf split of eco-csp, and were judged with the same own probe
of the routed database at TT; eco-gf2's layout is the one that commit 51a777b builds.

- eco-gf: before the tree is built, each branch's clock gates move from the branch net to
  a buffer of their own (BUFx12f at the gates' centre, on the trunk beside the branch
  buffers), so that the builder balances the gated trees through it. Clock tree stage
  +0.6 ps at SS, +5.5 ps of hold at FF; after the ECO +10.1 ps at SS, +11.2 ps at FF,
  0 router violations. The return gate and slice 2's lane gate fell under 55 ps, but the
  builder left slice 3's lane gate 4 (``u_paybuf.slice_lanes[3].u_slice.lanes[4]``)
  directly on slice 2's gate feed net, 80.5 um from its buffer among ten leaf buffers:
  68.0 ps at TT. Kept as the first half of eco-gf2.
- eco-gf2 (kept, commit 51a777b): after the tree is built and the leaves are split, each
  clock gate more than 30 um from the buffer that drives it gets a second buffer of that
  buffer's kind, fed from the same net and placed beside the gate (ten gates: the read
  gates of slices 0 and 2, the return gate, slice 3's lane gate 4, one lane gate of slice 1
  and five of the stitcher's gates). Both steps are enabled by CLOCK_GATE_FEED for release
  1.1 only. Clock tree stage +0.3 ps at SS, +5.6 ps at FF; extracted before the ECO
  -3.2 ps at SS, -2.1 ps at FF; after the ECO (three rounds) +10.0 ps at SS, +12.2 ps of
  hold at FF, 0 router violations, no slew or capacitance violation. By the own probe at
  TT the worst clock pin reads 42.8 ps (a stitcher holding register on a leaf) and no
  clock pin is over 45 ps; the worst setup slack at TT is +122.3 ps, hold +17.3 ps. This
  layout is judged by sign-off in the whole run from a clean clone of its commit.
