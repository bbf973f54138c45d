# Ponza-TXG: transmit gather translator

`txg` is the transmit gather translator of a 400G SmartNIC, one block per PCIe Gen5 x16 host
link. It takes scatter-gather entries in I/O virtual addresses on a 256-bit descriptor stream,
translates their pages through the device's ATS cache, reads the data from host memory with up to
256 tags, and sends byte-packed packets on a 512-bit AXI4-Stream to the transmit pipeline, in order
within each of 16 queues. A translation fault pauses only its queue, sends a page-request event and
replays from the faulted fragment on resume. The block is one flat level on ASAP7 with the metal
stack cut at M7, clocked at 1.06 GHz, with 21 SRAM macros.

![Routed layout of run signoff-1.1.3 (release 1.1.3)](doc/figures/routed_signoff-1.1.3.png)

The block is **not signed off**, since only SIGNOFF PASS is. rtl/ holds release 1.1.3, which
mends three faults of release 1.1.2's RTL (see Status). Its whole sign-off run, signoff-1.1.3
(`make signoff SIGNOFF_FLAGS=--record`; a clean clone of commit bfc14b7 built the layout, and the
sign-off step ran at commit 0be1e20, which changes only the pending list's wording, on the same
layout), ended in **SIGNOFF OPEN**: 26 checks passed, and two stayed open on rows of
signoff/pending that the requirements let stand: the routing check's rule item, which the
command cannot run on the cut technology ('tool:'; the own check route-rules stands in and
passes), and the short-packet run's two line-rate goals, 95.73% and 96.31% against 100%, as on
release 1.1.2. Every timing, clock, electrical, IR, DRC, LVS and function check passed. Setup at
SS is met by 19.2 ps and hold at FF by 9.8 ps (release 1.1.2: 8.0 ps and 12.1 ps), the `clk`
port registers lie within 33.6, 32.8 and 32.4 ps of the mean clock arrival at SS, TT and FF
(budget 47.15 ps), and no pin breaks a slew, capacitance or clock-pin slew limit. The layout
keeps release 1.1.2's flow: placement at a target density of 0.70, and a clock tree stage that
straightens the clock trunk and feeds late port leaves one stage higher (runs/port-skew-1.1.2.rst).
Of the own checks that followed, the clock tree's own skew bound failed (134.3 ps of `clk` skew
against 94.3 ps; 112.3 ps on release 1.1.2), so make returned an error after the verdict; that
miss is listed (`clock_skew_clk`). The starting utilization, 52.3% of the frozen core against
50 +- 2%, is a listed miss too (`start_utilization`, run area-1.1.2): the floorplan check in CI
and the own check outline print it as MISS while its row names that figure, and fail on any other.

Release 1.1.2 keeps line rate on the specification's workload mix, which release 1.1.1 missed:
100.00% of the completion lines and payload beats on seeds 1 to 100 with the queues in turn and
with each packet sent to a queue drawn at random (`make workload-plan`, in CI, runs seeds 1 to
40; run workload-1.1.2), as release 1.1.3 does (run workload-1.1.3). The testbench's milder
default mix keeps 100.00% on its chain of seeds 1 to 4, but 5 of seeds 1 to 60 run alone miss on
release 1.1.3, at 99.37% payload at the lowest (seed 54, listed; release 1.1.2: 9, at 99.10%).
Release 1.1.1 mended three faults of release 1.1's RTL: a stall of the payload stream, an event
lost at the end of an event reset, and stray answers and completion lines that were used (see
Status). rtl/ and tb/ hold release 1.1.3's sources, and signoff/txg.toml judges them, with
release 1.0's die, core, ports and pins as the start of its frozen check. Release 1.1 (commit
fa3b4ba) is the last released block; each earlier release builds from its own commit (see
"Building" below).

## Targets and results

Figures come from the whole run signoff-1.1.3 (release 1.1.3; layout at commit bfc14b7, sign-off
step at 0be1e20) and the project's own checks that `make signoff` ran after it, unless a row names
another run; the throughput rows give release 1.1.3's RTL in simulation (run workload-1.1.3)
(runs/runs.csv, runs/signoff-1.1.3.rst; excerpts in runs/signoff-excerpt.txt). Release 1.1.2's
figures (run signoff-1.1.2c) stand in runs/signoff-1.1.2.rst, release 1.1.1's (run signoff-1.1.1)
in runs/signoff-1.1.1.rst, release 1.1's (run signoff-1.1b) in
runs/signoff-1.1b.rst and release 1.0's (run signoff-release) in runs/signoff-release.rst. SS is
0.63 V and 100 C, with 5% OCV. The SRAM paths rest on typical-only macro views, so their timing,
power and IR figures are estimates.

| Target (requirements) | Limit | Measured | Run | Met |
|---|---|---|---|---|
| Core clock | 943 ps at SS, setup uncertainty 28.3 ps | +19.2 ps at SS (`u_order.replaying[1]` to `u_splitter.compute_addr[32]`; +8.0 ps on release 1.1.2), +103.7 ps at TT, +148.0 ps at FF | signoff-1.1.3 | yes |
| Event clock | 2.0 ns, asynchronous | included in the setup figure above | signoff-1.1.3 | yes |
| Scan shift | 10 ns, 300 ps setup uncertainty | +590.4 ps at SS | signoff-1.1.3 | yes |
| Hold, SS and FF, both modes | 8 ps uncertainty | +21.4 ps at SS, +17.0 ps at TT, +9.8 ps at FF in both modes (into a tag memory's write address; release 1.1.2: +12.1 ps at FF) | signoff-1.1.3 | yes |
| Port budgets and port skew | north, south, west as specified | every budget met at every corner; `clk` port registers within 33.6 ps of the mean clock arrival at SS (limit 47.15 ps; 28.7 ps on release 1.1.2), 32.8 ps at TT, 32.4 ps at FF, 0 of 1,539 over | signoff-1.1.3 | yes |
| Slew and capacitance | Liberty's and the SDC's limits | 0 pins over at any corner in either mode (worst slew 0.288 ns against 0.32 ns at SS, worst load 38.9 fF against 46.1 fF) | signoff-1.1.3 | yes |
| Full scan | every flip-flop but the synchronizers | 16 chains, 26,777 flip-flops, synchronizer flip-flops unchained; every chain shifts 256 bits | signoff-1.1.3, own check scan-shift | yes |
| Clock gating | ICG cells, test enable on `scan_en` | ICG clock gates kept from the RTL wrappers, the take-ahead queue's eight among them | synthesis of release 1.1.3 (signoff-1.1.3) | yes |
| Outline | 6:1 strip at 50% starting utilization | die 672.84 x 112.05 um (75,392 um2, limit 75,400), 6.00:1, fixed at RTL freeze (50.0%) and kept since; 52.3% with release 1.1.3's RTL, as with release 1.1.2's, against the floorplan's 50 +- 2%, listed (`start_utilization`; no form that keeps line rate reaches 52.0%, run area-1.1.2; release 1.1.1: 51.3%) | signoff-1.1.3 (frozen check), own check outline | outline yes; starting utilization no (listed) |
| Grid track share | M7 25%, M5 and M6 15% | by track length M7 23.93%, M5 13.97%, M6 13.58%; as whole tracks touched M5 15.96%, M6 24.46% (doc/plan.rst, section Power grid) | signoff-1.1.3, own check grid-tracks | yes |
| No M8, M9, V7 or V8 in the GDS | none | 0 shapes | signoff-1.1.3, own check gds-layers | yes |
| Static IR drop | 3% per rail | 2.29% on VDD and 2.70% on VSS at 186.9 mW, the macro power counted on top of Liberty's | signoff-1.1.3 | yes |
| SLVT share | at most 35% of cells | 8.8% (10,039 of 114,409) | signoff-1.1.3, own check slvt-share | yes |
| Throughput, short packets | one 64-byte line per cycle each way | 95.73% completion, 96.31% payload at worst over the short-packet run's 33 cases (the host that sends a line of each due read in turn, sixteen queues), every case as on release 1.1.2; 512-byte entries at offset 0x100 on four queues 97.73% over seeds 1 to 50 on release 1.1.2; 100.00% for one-fragment packets of 256 bytes and for one queue of 512-byte entries (release 1.1.1: 90.53% and 90.72%) | workload-1.1.3, workload-1.1.2 | no |
| Throughput, workload | one 64-byte line per cycle each way | the specification's mix (1 to 4 entries of 256 to 4,096 bytes, a fifth after a gap): 100.00% each way on seeds 1 to 100, queues in turn and at random (release 1.1.1: 72 of seeds 1 to 40 below line rate, 3.44% payload at the lowest), also after about 100 stray completion lines; the bench's default mix: 100.00% over its chain of four seeds, 5 of seeds 1 to 60 run alone below line rate (99.37% at the lowest; release 1.1.2: 9, 99.10%) | workload-1.1.3 | yes on the specification's mix |
| Size | about 47,000 placed cells, 21 macros | 92,043 cells synthesized on release 1.1.3 (sign-off's count), 114,409 placed and routed (release 1.1.2: 91,544 and 119,566), 21 macros | signoff-1.1.3 | no (estimate missed) |
| DRC and LVS | no class of error beyond a stock block's | DRC: no marker outside the rule classes that stock blocks break (13 classes seen, 131,998 markers not judged); LVS: 0 shorts, 0 of 118,468 nets open, every one of the 1,797 ports labelled (metal traced, macros as black boxes) | signoff-1.1.3 | yes |
| Routing rules | no violation | 0 violations of the router's rules on 117,984 routed nets (own check); sign-off: 0 of 118,466 signal nets open, 0 shorts, but its rule item cannot run on the cut stack | signoff-1.1.3, own check route-rules | own check only |
| Clock slew, skew, insertion | sign-off: 60 ps slew at TT; own bounds: 10% and 50% of the period | clock-pin slew 47.4 ps at TT, 0 of 26,809 pins over; `clk` 134.3 ps of skew (own bound 94.3 ps, missed and listed; the macros clocked a stage early for hold count in it, the order block's entry memory earliest) and 378.1 ps of insertion at SS; `ev_clk` 6.4 ps and 130.6 ps | signoff-1.1.3, own check clock-tree | no (own skew bound) |

## Status

The RTL was frozen at commit ede14f5 with the outline that 50% starting utilization gives: a
die of 672.84 x 112.05 um. Two changes followed, each for a failing run: the line-rate change
(runs/line-rate.rst, design review L1), after a probe with 256-byte one-fragment packets reached
only 66.7% of line rate, and its review fix (design review M1), after a review of the change
found that a queue waiting for space could starve. The outline stayed, and release 1.0's starting
utilization came to 50.9% (52.3% on releases 1.1.2 and 1.1.3). `TRACKER_DEPTH` stays at its RTL default of 16.

The hold repair was moved to its causes (runs/hold.rst, design review L2): the clock tree stage
orders each scan chain by leaf buffer, clocks 20 of the 21 macros one tree stage early, and hold
repair may use the kit's delay cells. On the frozen RTL's placement this took the hold buffers
from 29,264 to 5,837 and the cells from 122,403 to 98,527. The release layout has 11,105 hold
buffers in 110,074 cells.

The setup miss of the line-rate layout (-13.7 ps at SS behind `tx_tready`, run lr-signoff) came
from the port budgets counting from the mean clock arrival while the ready input's capture
registers sat before it. The clock tree stage now clocks the port registers near the mean and
gives the capture registers of tight inputs a stage of useful skew, and the ECO repairs setup to
a 10 ps margin in three rounds (runs/port-clocks.rst, design review L3): +3.8 ps at SS in
signoff-release.

The whole run signoff-final (runs/signoff-final.rst, commit 5a6868d) failed only its electrical
check: two buffer inputs on a scan link, whose wire the ECO's third round routed 256 um round a
payload macro, reached 0.377 and 0.353 ns of slew against 0.32 ns, since the ECO measured before
each round and never after the last. Commit c607fc2 ends the ECO with a limits round that
measures again and mends such nets (run eco-limits, design review L4).

The whole run signoff-release (runs/signoff-release.rst) ran from a clean clone of commit
5b0eb26, which holds that fix, and recorded runs/signoff.csv. The layout took 20 minutes and the
sign-off 161.8 minutes. Its verdict is SIGNOFF OPEN with 25 checks passed: electrical 13 of 13
(worst slew 0.284 ns at SS), slack 36 of 36 (+3.8 ps setup at SS, +11.9 ps hold at FF), clocks
16 of 16 (`clk` port skew 45.3 of 47.15 ps at SS), IR 2.18% and 2.65%, DRC, LVS, the bench,
coverage, mutants and gate-level simulation. Its figures agree with signoff-final's within
0.7 ps and 0.1%, with one cell more. The own checks then passed but for the
clock tree's own skew bound (listed), so the recipe of `make signoff` failed after the
verdict and make returned exit status 2. The commits after 5b0eb26 change only documents, run records, runs/signoff.csv as the
run wrote it, the rows of signoff/pending (the row of the settled electrical failure and one
of the plan's wording went; the others name the new run), and the hand-off step, which now also
writes the netlist with taps and fillers and the power-aware netlist. The inputs of the layout
and of the sign-off are otherwise the same.

Release 1.1 (runs/line-rate-1.1.rst, runs/eco-1.1.rst, design review M2 to M4 and E1 to
E13) changed the RTL for a wider short-packet run that release 1.0 held at only 84.01% of
line rate (run lr11-0): whole-packet admission on the ring's margin, an eight-place
take-ahead queue in the stitcher, and a `tx_tready` that only selects between precomputed
next values. Its first layout (eco-1a), with release 1.0's flow, left 1,250 router violations
over slice 1's last payload macro, where M6 is the only east-west layer; the placer had spread
the splitter's held entries west of it. Six attempts followed; the one kept places at a target
density of 0.65 instead of 0.60 (eco-d65): 0 router violations and +21.4 ps at SS after the
ECO in the flow. The whole run signoff-1.1 (runs/signoff-1.1.rst) rebuilt that layout from a
clean clone of commit 1d92588 and failed the clock-pin slew at TT on 29 pins, up to 69.1 ps
against 60: two clock leaves whose registers stood on both sides of a macro, and two clock
gates far from their drivers on long branch nets. Its first attempt was stopped by the kernel
for lack of memory while a `--release` run shared the machine; the make command was run again
in the same clone, alone. Its own checks passed but for the clock tree's own skew bound
(104.8 ps), so make returned exit status 2 after the verdict.

The clock tree stage of release 1.1 then gained three rules (design review E13): a leaf that
straddles a macro gets a second leaf buffer for the far side (run eco-csp), each branch's
clock gates hang on a feed buffer of their own before the tree is built (eco-gf), and a clock
gate more than 30 um from its driver gets a second buffer beside it (eco-gf2, commit 51a777b).
The whole run signoff-1.1b (runs/signoff-1.1b.rst) rebuilt that layout from a clean clone of
51a777b in 142 minutes, sign-off included, and ended in SIGNOFF OPEN: the clock-pin slew is
42.2 ps at worst, setup at SS +7.7 ps, hold at FF +11.3 ps, and the own checks all passed,
the clock tree's own skew bound too (86.3 ps), so make returned exit status 0.

Work toward release 1.2 (runs/line-rate-1.2.rst, design review G1 to G9) first measured
where release 1.1's ring hold goes (run budget-1.1, now the plan's Ring budget) and found the
causes of two losses that release 1.1 left open (runs cause-a and cause-b). Three structural
attempts followed. The last, ring entries taken at issue from a store of fragments that wait
for their translation, reached every short-packet case but the interleaving host (99.80% and
99.90% at worst, seeds 1 to 4, runs ri-2m and ri-3e, whose sources are commit c7e6641) and
kept the workload at 100.00%, but it is not in the tree: directed cases hang it (run rv12a), a
paused queue slows two others to 11.2% (rv12a), its starting utilization is 54.6% against the
floorplan check's 50 +- 2% (synthesis of ri-2m), and its layout did not route (run
layout-1.2a: 33,216 tracks of global-route overflow, -139.2 ps at SS). It stands in the history
(commit c7e6641, taken back by 59c1408). rtl/ and tb/ hold release 1.1, whose figures below
still stand (run signoff-1.1b). The same directed cases found a long
slowdown and a loss of isolation in release 1.1 itself (`make bench-directed`, below).

Release 1.1.1 (runs/mends-1.1.1.rst, design review H1 to H7) mends three faults of release
1.1's RTL, each with a bench case that fails on release 1.1 and passes on release 1.1.1:

- The splitter served only a queue whose new packet waited for the margin, while the stitcher
  waited for the next fragment of another queue's packet that had started early, so the
  payload stream could stop for good (H1, `+test=queues`). The queue that the stitcher sends
  and waits on is now picked beside it.
- A fault answer in the last core cycle of an event reset left its queue paused with no
  page-request event (H2, `+test=cdc_resets`, which now sweeps the reset's end across a fault
  answer).
- A translation answer or a completion line that came before its request had transferred was
  used (H3, `+test=tags`). A tracker entry and a ring index now count only from their
  request's transfer, and the strays are dropped with no other effect.

Release 1.1.2 (runs/workload-1.1.2.rst, design review H4) mends the line rate on the
specification's workload mix, which release 1.1.1 missed on 72 of 80 cases (run
workload-plan-1.1.1). A queue started early while the shared space was gone was cut one
fragment at a time with whole packets waiting behind it, a packet's reads left spread among
those of other packets, and a whole packet went only with its last lines in, so the stitcher ran
dry between packets. Now, while a focus queue waits for space, the other queues cut only packets
already started; the order block offers a whole packet before its lines are in when the
streaming host brings them no later than the stitcher reads them, once 32 lines wait in the
buffer; and the offer lapses for a host that has passed the packet's end without its lines. The
probes and candidates on the way are in runs workload-plan-1.1.1, workload-read-order and
workload-lag-hold, with their patches. `make workload-plan` (seeds 1 to 40 in each order) is
now a CI step. Its first form, which held every packet start until 32 lines waited (commit
06117c6), cost one queue of 256-byte packets 5.3 points of line rate, because those lines held
ring entries that the queue has no slack for.

Release 1.1.2's layout places at a target density of 0.70 (runs/signoff-1.1.2.rst). At
release 1.1.1's 0.65 the whole run signoff-1.1.2 (a clean clone of commit 6a062ae) stopped at
global routing (GRT-0116) with 44,423 tracks of overflow, 30,290 of them on M6 over slice 1's
payload macros next to the centre, where 8% of the die asked for more than detailed routing can
fill. Release 1.1.2 has 7% more cells than release 1.1.1, and the centre's logic spread west over
slice 1, as release 1.1's had at 0.60. At 0.68 global routing still overflowed (run lay-d68),
and a routability-driven placement changed nothing (run lay-rd); at 0.70 global routing ends
with 2,873 tracks of overflow and no gcell edge short of tracks (run lay-d70).

The whole run signoff-1.1.2b, on that placement, failed its clocks check on the port skew of
`clk` at TT and FF (52.8 ps and 55.7 ps against 47.15 ps; slice 2's completion input registers,
about 53 ps after the mean arrival of the port registers), which release 1.1.1's layout met (29.7
ps at FF; runs/signoff-1.1.2.rst). The tree builder had run the trunk to slice 2 east, west and
east again, and priced its long last span, which routed with detours, far below its routed delay.
The clock tree stage now straightens the trunk, moving each trunk buffer between its driver and
its loads, and feeds a leaf whose port registers lie more than 30 ps after the mean from one stage
higher (runs/port-skew-1.1.2.rst, design review H10). On the same placement the whole run
signoff-1.1.2c then passed the clocks check, with the port registers within 30.0 ps of the mean at
every corner, and kept setup at SS (+8.0 ps) and hold at FF (+12.1 ps).

Release 1.1.2's RTL puts about 5,000 more cells on release 1.0's frozen outline: its cells and
macros fill 52.3% of the core before placement, against the floorplan's 50 +- 2%. No form of the
RTL that keeps line rate reaches 52.0% (run area-1.1.2): clock gates on the order block's marks
and line counts give 52.1% with the same function, and the two forms that fit drop the marks of
the packet before and miss line rate on the bench's default chain and on 30 of 40 seeds of its
default mix. The RTL stays, and the figure is a listed miss (`start_utilization`, design review
H11): the floorplan check, in CI, and the own check outline print it as MISS while that row names
the very figure, and fail on any other, as their bad-input cases show.

Release 1.1.3 (runs/workload-1.1.3.rst, design review H12 to H14) mends three faults of
release 1.1.2's RTL, each with a case of `+test=review13` that fails on release 1.1.2:

- A queue beside a paused queue stopped after one packet until the paused queue's resume,
  because the splitter tried no queue while its focus queue waited for space and no started
  packet could be cut (`pause_beside`). While a queue is paused, the focus queue is now tried
  again and cuts on its own reserve; without a pause the rule of release 1.1.2 stands, which
  keeps the short-packet figures.
- Completion lines that the payload buffer dropped counted as lines waiting in the stitcher's
  32-line lag and as lines returned in the order block's line distance, so about 100 stray
  lines before the specification's mix took it to 97.95% payload (`stray_lines_workload`).
  The buffer now reports each dropped line, and both counts subtract it.
- The order block lost the line mark of the oldest whole packet once two later packets of its
  queue had been issued to their end, so that packet went only with all its lines in
  (`oldest_behind_two`). It now keeps the oldest one's mark however many follow. The default
  mix run one seed at a time misses on 5 of seeds 1 to 60 (99.37% at the lowest), against 9
  (99.10%) on release 1.1.2, and the misses left are gaps at a change of packet that the offer
  by line distance leaves (listed, `workload_seed_start`).

Open, each in signoff/pending (release 1.0's rows are those of its commit):

- The routing check's rule item: the check's router stops on the cut technology (DRT-0233, V9
  has no via once M9 is gone), while the flow's router reads the same technology LEF. This is a
  fault of the command on the stack that the specification requires ('tool:'); the own check
  route-rules stands in, and the check's opens, shorts and inside items pass.
- The short-packet run's two figures (goals `bench_short_completion_line_pct` and
  `bench_short_payload_line_pct`): 95.73% and 96.31% at worst on release 1.1.3's RTL, as on
  release 1.1.2's, in simulation (90.53% and 90.72% on releases 1.1 and 1.1.1, 84.01% and 84.40% on release 1.0's),
  from two cases that stay open (runs/line-rate-1.1.rst, run workload-1.1.2):
  - 512-byte entries at offset 0x100 on four queues (98.05 to 98.54% over seeds 1 to 4, 97.73%
    at worst over seeds 1 to 50) and sixteen (100.00%; 99.90% at worst over seeds 1 to 50),
    limited by the fragment ring (design review E1, E2); one queue reaches 100.00%.
  - A host that sends a line of each due read in turn: 98.68% on one queue and 95.73% on
    sixteen (design review M4, E3).
  - Three structural attempts toward release 1.2 are recorded (runs/line-rate-1.2.rst); the
    best reaches 99.80% and 99.90% but is not in the tree (design review G5 to G8).
- Directed cases of the review of that work, run by `make bench-directed` and in CI, not by
  sign-off's bench, whose mutant check needs every one of its runs to pass (`directed_bench`).
  Two cases miss on release 1.1 (the bench of commit 40b8eb1) and on release 1.1.1 (the bench
  of commit 6948cc0), with the same lines, and the target passes the run only when exactly
  those two cases miss. In case `hold_4k_1000` a queue
  whose packet started early and whose sender stops for 1,000 cycles, while another queue's
  large packet takes the free space, then moves at 4 to 5% of line rate for about 7,000
  cycles, since the other queue holds every shared chunk (runs hk-base and hk-long, design
  review G6). In case `store_pause` two queues beside a paused queue fall from 100.0% to 24.0%
  of line rate (run rv12-1.1, design review G8).
- `make line-rate-latency` exits with status 1 on release 1.1 (not run on releases 1.1.1 to 1.1.3): the search for four queues of
  512-byte entries finds no latency above 96 cycles that keeps line rate (run lat-1.1b, row
  line_rate_two_fragment).
- The block is far over its size estimate: 92,043 cells at synthesis and 114,409 after routing
  on release 1.1.3 (91,544 and 119,566 on release 1.1.2, 86,430 and 112,119 on release 1.1.1,
  85,544 and 110,840 on release 1.1),
  against about 47,000 (doc/plan.rst, section Size).
- The clock tree's own skew bound (`clock_skew_clk`): 134.3 ps of `clk` skew on release 1.1.3's
  layout against 94.3 ps (112.3 ps on release 1.1.2, 106.2 ps on release 1.1.1, 86.3 ps on
  release 1.1). The earliest pin is a macro's clock pin (the order block's entry memory), clocked
  a tree stage early for hold on purpose; sign-off's clock checks (clock-pin slew, port skew)
  pass.
- The starting utilization (`start_utilization`): 52.3% of the frozen core on releases 1.1.2
  and 1.1.3 against 50 +- 2% (51.3% on release 1.1.1); no form of the RTL that keeps line rate reaches
  52.0% (run area-1.1.2).
- The bench's run time: 42 s for the twelve runs in sign-off's bench check in signoff-1.1b,
  alone on the machine, and 43 to 51 s beside other work, against the 40 s that its guidance
  gives, since the short-packet run now measures 33 cases; signoff-1.1.1's bench check gave no
  such note, nor did signoff-1.1.2c's (32.7 s of simulation) or signoff-1.1.3's (20.1 s), and
  the project's own Verilator
  runs took 42.5 s on release 1.1.1 (`make bench` at commit 6948cc0).
- Three low findings of the review of release 1.1 that no bench run covers
  (`review_untested_e8_e10`, design review E8 to E10).

The workload's payload figure, open on release 1.0 at 99.32%, is 100.00% on releases 1.1 to
1.1.3 over the bench's chain of four seeds of its default mix, with the queues in turn, and on
releases 1.1.2 and 1.1.3 on the specification's mix in both orders. A sender one cycle slower on
`desc_pause` (design review M3) is no longer an open row: release 1.1 keeps three held entries
per queue, and the plan, the interface and the integration notes state that one queue reaches
line rate only with a sender that acts on the pause within one register stage (88.8% with the
slower one). The own clock skew bound, open on release 1.0 (146.3 ps) and on signoff-1.1
(104.8 ps), is met on signoff-1.1b (86.3 ps), so its row went, as did the clock-pin slew row
of signoff-1.1.

Weaknesses that are known and not open items of the sign-off:

- By reasoning, a started packet of a queue that the stitcher does not send (opened in a gap of
  the splitter's focus, or before a pause) is still not picked while another queue's new packet
  waits for the margin; no run has shown a stall from it (design review H1). The sending
  queue's claim on shared space once its reserve runs short rests on reading the RTL, with no
  bench case (H6).
- The bench sends no stray translation answer or completion line at the very edge of its
  request's transfer (design review H3).
- `make bench-directed` waives the directed run's misses by case: a second, different miss
  inside one of the two listed cases passes as that case's miss. A data error, an assertion or
  a stop in any case still fails it.

- Setup at SS is met by 19.2 ps on release 1.1.3 (8.0 ps on release 1.1.2, 5.1 ps on release
  1.1.1, 7.7 ps on release 1.1, 3.8 ps on release 1.0), and hold at FF by 9.8 ps, 2.3 ps less
  than on release 1.1.2, into a tag memory's write address; the `clk` port skew keeps 13.5 ps of
  its 47.15 ps budget at SS on release 1.1.3, with the clock tree stage's straightened trunk and
  late-leaf rule, whose effect now rests on two layouts (runs/port-skew-1.1.2.rst,
  runs/signoff-1.1.3.rst).
- On release 1.1's first bench a fourth mutant of the sign-off draw survived (`make
  function`): it inverts the next value of one line's valid bit in the payload buffer
  (`rtl/txg_paybuf.v`, `line_valid`, line 551), so the bit toggles while the line is idle, and
  it changes the payload only where the stitcher waits on that line before its write reaches the
  macro. Release 1.0's workload caught it; release 1.1's faster runs read every line after its
  write. `+test=banks` now sends one long packet with idle cycles between the host's lines, so
  that the stitcher waits on 888 lines before their writes, and fails on a reproduction of the
  mutant ("got ab expected f8"), and sign-off's mutant check in CI now catches it too, leaving
  the three survivors below.
- The default mix's 100.00% holds for the bench's chain of seeds 1 to 4. Run alone, 5 of seeds
  1 to 60 miss on release 1.1.3, at 99.37% payload at the lowest (seed 54; release 1.1.2: 9 and
  99.10%; release 1.1.1: 34 and 97.73%), and 11 of seeds 1 to 150, with every completion figure
  at 100.00% (`workload_seed_start`, design review E7 and H14, runs workload-1.1.3,
  workload-1.1.2 and workload-seed-alone-1.1.1).
- The offer of a packet before its lines are in relies on the host returning each read's lines
  in order, one read after another (integration notes). A fault that replays a queue's last
  fragment makes the order block count that packet twice, and the queue's packets then go only
  with their lines in; this was found by reasoning and not run (run workload-1.1.2). Once the
  oldest whole packet leaves, the next one's line mark is known only if it is the last packet of
  its queue issued to its end, and otherwise that packet goes with its lines in; no run reached
  that state with a packet waiting for lines (run workload-1.1.3).
- A completion line that the buffer drops still counts, for at most 15 cycles, in the run of
  lines that marks the host as streaming (by reasoning, design review H13).
- Without a paused queue, a focus queue whose own reserve has come back still waits for shared
  space while no started packet can be cut, as on release 1.1.2; the stitcher's sends bring
  that space back, and no run has shown a long wait (by reasoning, design review H12).
- The review of release 1.1 found three low cases by reading the RTL, none simulated: the
  whole-packet exemption asks two chunks a fragment and counts both chunk halves together, and
  its test that no other queue holds an entry is weaker than the message model's (design review
  E8 to E10).
- Four of the 30 mutants of the sign-off draw survive on release 1.1.3 (`make function`), the
  same four as on releases 1.1.1 and 1.1.2. Release 1.1.2's change had moved the draw onto a
  fifth, which holds the order block's flag that a queue's next fragment has its translation
  (`issue_point_held`) at 1 for queue 0; the faults run resumes a queue while the tracker entry
  that its fault freed holds another queue's translated page, and catches it. The draw `control`
  keeps two survivors in the order block's line marks (18 of 20 caught). One, from release
  1.1.2 (`rtl/txg_order.v`, a queue's `packet_lines` never updated), changes only when a packet
  is offered and so shows at most in line rate; no bench run was found to show it. The other is
  new in release 1.1.3: the issuer's valid held at 1 where a queue's line mark is copied into
  its oldest mark (`rtl/txg_order.v`, line 496). The copy then also happens in idle cycles, but
  only while the oldest mark is not read, so no port shows it; the bench's internal checks now
  require that the oldest mark change only after the issuer reports the end of one of its
  queue's packets, and fail on a copy with that mutant in the workload, random, faults and short
  runs, while sign-off's mutant check, on the flattened netlist, cannot reach them. On release 1.1.1 the fourth survivor
  was new: it holds the clear of a ring index's sent bit at its next tag write at 0
  (`rtl/txg_paybuf.v`, line 148). The index's last line clears the bit before the index can be
  written again, so the clear never acts; the bench's internal checks hold this on every run
  and fail on a copy that never clears the bit. The other three are release 1.1's. Two can't be seen at the ports: a reload
  of a queue's held-entry registers on its last fragment (`rtl/txg_splitter.v`,
  `allocate_last_entry`) and the reset value of a park count (`rtl/txg_stitcher.v`,
  `park_count`). The project's own bench runs (`make bench`) check both against the model and
  were seen to catch them on mutated copies, but the sign-off's mutant check simulates a
  flattened netlist without internal names, where no bench can reach them. The third changes
  which of two queues goes first when their oldest whole packets start to age in the same cycle
  (`rtl/txg_order.v`, `whole_before`), an order that the interface leaves free.
- A write-queue yield level of 7 instead of 6 is not caught by any bench run (design review R9).
- The discard of a descriptor beat that breaks the sending rule (a fourth held entry of a queue)
  is stated in the plan and the interface but not exercised by any bench run, since the bench's
  senders keep the rule (design review M5).
- The input port registers are clocked after the mean clock arrival at the fast corner, so the
  minimum input delay of 0 makes them the largest class of hold buffers.
- The message Murphi model's hold-back rule never changes a choice at the model's size, and its
  liveness run was not repeated on the new pool rule (doc/models.rst).

## Documents

| Document | Contents |
|---|---|
| doc/plan.rst | the specification: units, sizes, floorplan, clocking, power grid |
| doc/interface.rst | everything seen at the ports and registers |
| doc/models.rst | the Murphi models of the order and replay protocol |
| doc/design_review.rst | the review table: each failing case, its fix and its test |
| doc/integration.rst | notes for the chip top |
| runs/ | the table of layout runs and a record of each run that decided something |
| tools/README.rst | the tools, their versions and which one runs each step |

## Hand-off and release

`make handoff` builds every view from the final layout; none of them is committed. The record of
the last build is runs/handoff-1.1.3.rst (handoff-1.1.3, from the layout of signoff-1.1.3 at
commit bfc14b7; release 1.1.2's, handoff-1.1.2, is runs/handoff-1.1.2.rst, release 1.1.1's, handoff-1.1.1, is runs/handoff-1.1.1.rst, release 1.1's,
handoff-1.1b, runs/handoff-1.1b.rst and release 1.0's, handoff-6, runs/handoff.rst): merged GDS, abstract (LEF) with the pin order, the routed netlist without and with
taps and fillers and the power-aware netlist, SPEF and Liberty for SS, TT and FF (one session
each, from constraints without the driving cell), the SDC of both modes and the grid's track
share by layer. The pin order is kept once, in `flow/txg/pins_*.txt` by edge: the layout places
the pins from it, and the floorplan check, the abstract step and `checks/pin_doc.py` (the
integration notes' pin table) fail on any other order.

Releases 1.1.1, 1.1.2 and 1.1.3 have their whole runs (signoff-1.1.1, signoff-1.1.2c,
signoff-1.1.3) and their hand-off views (handoff-1.1.1, handoff-1.1.2, handoff-1.1.3). The
release bars (`signoff run signoff/txg.toml --release`) were run on release 1.1.3's build only
(run release-1.1.3, runs/release-1.1.3.rst) and ended in SIGNOFF FAIL on the two rows that the
plain run reports as open (routing, goals; the record check passed 19 of 19), so release 1.1
stays the last released commit. The release bars allow nothing open; on releases
1.0 and 1.1 they ended in SIGNOFF FAIL on the rows that the plain run reported as open.

### Release 1.0

Release 1.0 of `txg` is commit 2071184, the commit that added this section (its parent is
082430b). The repository carries no tags, so each release is named by its commit. The block is not signed off: the release rests on the whole run signoff-release,
whose verdict is SIGNOFF OPEN on the first two rows below, which the requirements let stand;
the other rows are the project's own. Every figure below comes from builds of commit 5b0eb26,
whose rtl/ and tb/ are release 1.0's.

- Layout and sign-off: the whole run signoff-release, `make signoff SIGNOFF_FLAGS=--record`
  from a clean checkout of commit 5b0eb26 (runs/signoff-release.rst). The commits from
  5b0eb26 to the release change no input of synthesis or the layout; of the sign-off's inputs
  they change only signoff/pending's rows, runs/signoff.csv as that run wrote it and the
  wording of the plan, which design.json names as the specification. They add the run
  records, the documents and two netlists of the hand-off step. The figures of the README's
  targets table were compared with that run's report and agree with it.
- The release bars: `signoff run signoff/txg.toml --release` on the same build, with the
  configuration of commit 2284aef, ended in SIGNOFF FAIL (26 passed, the record check 19 of
  19 among them; failed: routing, goals), that is, on the same two rows that the plain run reports as open, since the release
  bars allow nothing open (runs/release.rst).
- Views, from `make handoff` on the release layout (none is committed; runs/handoff.rst,
  handoff-6): `txg.gds` (merged routed GDS, no M8, M9, V7 or V8 shape), `txg.lef` (abstract
  with the pin order, supply pins on M7), `txg.v`, `txg_fill.v` and `txg_pg.v` (routed
  netlists without and with taps and fillers, and power-aware), `txg_SS.spef`,
  `txg_TT.spef`, `txg_FF.spef`, `txg_SS.lib`, `txg_TT.lib`, `txg_FF.lib` (one session each;
  the SRAM paths rest on typical-only macro views and are estimates), `txg_func.sdc`,
  `txg_shift.sdc`, `txg_views.sdc`, `grid_tracks.txt`, `pin_order.txt` and `manifest.txt`.
  The integration notes are doc/integration.rst.
- Open rows of signoff/pending, with their reasons:
  - `txg:routing:rules`: tool: the routing check's router stops on the cut technology with
    DRT-0233 (V9 has no via once M9 is gone), while the flow's router reads the same
    technology LEF; the own check route-rules stands in (0 violations on 113,306 nets).
  - `txg:goals:bench_payload_line_pct`: 99.32% payload against 100%, the lowest of four
    seeds; the stitcher idles while no whole packet has all its lines. Missed after four
    fixes and three dropped variants.
  - `cells_estimate`: 110,074 placed cells against about 47,000 planned (the estimate left
    out register banks; the layout adds port buffers, the clock tree, repair and hold
    buffers).
  - `line_rate_two_fragment`: two-fragment 512-byte entries at offset 0x100 reach 85.7% on one
    queue and 94.7% on 16 (design review M2).
  - `line_rate_late_sender`: a sender one cycle slower than the bench's reaches 88.8% on one
    queue (design review M3).
  - `clock_skew_clk`: 146.3 ps of `clk` skew against the own bound of 94.3 ps, from the macro
    clock pins clocked a stage early for hold.
  - `line_rate_interleaved_lines`: the one-queue ring bound keeps 1 cycle of slack; line-by-line
    interleaving of two reads costs about 0.4%, by reasoning (design review M4).

### Release 1.1

Release 1.1 of `txg` is commit fa3b4ba, the commit that added this section (its parent is
0f3463f). The repository carries no tags, so each release is named by its commit. The block
is not signed off: the release rests on the whole run signoff-1.1b, whose verdict is SIGNOFF
OPEN on the first two rows below, which the requirements let stand; the other rows are the
project's own. At fa3b4ba rtl/ and tb/ still held release 1.0's sources, and make applied
release 1.1's change as a patch (eco/txg-1.1.patch) to a copy in build/eco, so every figure
below comes from that patched build. The change has since been folded into rtl/ and tb/,
and the folded sources were proved equal to that build's synthesized netlist (run
sources-1.1, runs/sources-1.1.rst).

- Layout and sign-off: the whole run signoff-1.1b, `make signoff SIGNOFF_FLAGS=--record`
  from a clean clone of commit 51a777b (runs/signoff-1.1b.rst); make returned exit status 0.
  The commits from 51a777b to the release change no input of synthesis or the layout; of
  the sign-off's inputs they change only signoff/pending's rows, runs/signoff.csv as that run
  wrote it and the wording of the plan, which the design description names as the
  specification. They add the run records, the documents and the routed picture. The figures
  of the README's targets table were compared with that run's report and agree with it.
- Why: release 1.1's short-packet run, which adds 512-byte entries cut into two fragments and a
  host that interleaves its reads, reached only 84.01% of line rate on release 1.0's RTL (run
  lr11-0, runs/line-rate-1.1.rst); release 1.0's tightest path (+3.8 ps at SS, `tx_tready` to
  the stitcher's fill count) leaned on useful skew, at 45.3 of 47.15 ps of port skew.
- What changed in the RTL (the patch of fa3b4ba, now folded into rtl/ and tb/): a packet that
  one entry holds whole may start on the ring's margin while no packet is open; the stitcher
  takes up to eight answered fragments ahead, so that a fragment whose lines are all in frees
  its ring entry at once; `tx_tready` only selects between precomputed next values of the skid
  buffer's count and pointer. The interface of release 1.0 is kept; the bench's model now also
  allows a park made during a fault wait (design review E5). In the layout, global placement
  packs the logic to 65% instead of 60% (design review E12), and the clock tree stage splits
  clock leaves at macros and feeds the clock gates from buffers of their own (design review
  E13); the floorplan, pins and power grid are release 1.0's.
- Figures, release 1.0 (signoff-release, 5b0eb26) against release 1.1 (signoff-1.1b,
  51a777b): short-packet run 84.01/84.40% (RTL, run lr11-0) against 90.53/90.72%; workload
  payload 99.32% against 100.00%; one queue of 512-byte entries 85.7% against 100.00% (RTL,
  lr11-c); setup at SS +3.8 against +7.7 ps; hold at FF +11.9 against +11.3 ps; `clk` port
  skew at SS 45.3 against 33.7 ps; `tx_tready` to the fill count +3.8 ps at sign-off against
  +76.5 ps in the flow's extraction of signoff-1.1b's database (sign-off's worst paths no
  longer end there); IR 2.18% and 2.65% against 2.08% and 2.64% (VDD, VSS); clock-pin slew at
  TT 55.9 against 42.2 ps; own clock skew 146.3 against 86.3 ps; synthesis 84,792 against
  85,544 cells and 25,076 against 25,518 flip-flops, estimated slack +19 against +2 ps;
  starting utilization 50.9% against 51.1% in the fixed outline; placed and routed cells
  110,074 against 110,840; longest latency at line rate with the queues in turn in runs
  lat-1.0 and lat-1.1.
- The release bars: `signoff run signoff/txg_eco.toml --release -j 8` on the same build, with
  the configuration, signoff/pending and runs/signoff.csv of that run (at fa3b4ba
  signoff/txg_eco.toml was release 1.1's configuration and signoff/txg.toml judged release
  1.0's build), ended in SIGNOFF FAIL (27 passed, the record check 19 of 19 among them; failed:
  routing, goals), that is, on the same two rows that the plain run reports as open, since the
  release bars allow nothing open (runs/release-1.1.rst, run release-1.1).
- Views, from `make handoff` on signoff-1.1b's build (none is committed; runs/handoff-1.1b.rst,
  handoff-1.1b): the same files as release 1.0's, then in build/eco/handoff. The pin order and
  the abstract's pins equal release 1.0's; the clock arrivals differ (doc/integration.rst,
  section Clocks and resets).
- Open rows of signoff/pending, with their reasons:
  - `txg:routing:rules`: tool: the routing check's router stops on the cut technology with
    DRT-0233 (V9 has no via once M9 is gone; seen again with signoff 1.6d on signoff-1.1 and
    signoff-1.1b), while the flow's router reads the same technology LEF; the own check
    route-rules stands in (0 violations on 114,116 nets).
  - `txg:goals:bench_short_completion_line_pct` and `txg:goals:bench_short_payload_line_pct`:
    90.53% and 90.72% at worst (512-byte entries on four queues); limited by the fragment
    ring; missed after two kept changes and eight dropped variants.
  - `cells_estimate`: 110,840 placed cells against about 47,000 planned.
  - `line_rate_two_fragment` and `line_rate_interleaved_lines`: the two cases behind the goal
    rows, with their figures and the fixes tried (design review M2, M4, E1 to E3).
  - `bench_run_time`: the bench's runs (42 s alone in signoff-1.1b) against the 40 s of the
    sign-off bench check's guidance.
  - `review_untested_e8_e10`: three low findings of the review, by reading, with no bench run.
- Release candidate before it: commit 1d92588 failed the whole run signoff-1.1 on the
  clock-pin slew at TT (runs/signoff-1.1.rst); its hand-off build handoff-1.1
  (runs/handoff-1.1.rst) is replaced by handoff-1.1b. A `--release` run started beside that
  run's first attempt was stopped when the kernel ran out of memory.

## Building

You need the installed tools that tools/README.rst lists (synthesis, place and route,
simulation, equivalence), the open tools (OpenROAD, Yosys, Verilator, KLayout) and the sign-off
command `signoff`. Only a `signoff` verdict of SIGNOFF PASS counts as signed off. `build/` holds every
result and is never committed; make it a link to a cache folder if you like.

Every target builds the sources in rtl/ and tb/ into build/, and `make signoff` judges them
with signoff/txg.toml. Its frozen check holds the die, core, ports and pins to release 1.0's
pin stage, which signoff/txg_1.0_pins.def keeps, so no build of release 1.0 is needed. That
file is written by `flow/frozen_reference.sh` from the pin stage's DEF of a release 1.0 build
(`make layout-pins` in a checkout of 2071184), with the rows and pins alone. `make signoff`
returns make's own exit status: 2 when a recipe fails, as it does after the sign-off verdict
when an own check fails.

Each earlier release builds from its own commit, in a clone or a worktree of its own:

| Release | Build | Notes |
|---|---|---|
| 1.0 | `git checkout 2071184 && make signoff` | that commit has no `RELEASE` setting; it builds rtl/ and tb/ as they were and signs off with its signoff/txg.toml |
| 1.1 | `git checkout fa3b4ba && make signoff` | there the default `RELEASE=1.1` applies eco/txg-1.1.patch to a copy of rtl/ and tb/, builds into build/eco and signs off with signoff/txg_eco.toml, after building release 1.0's pin stage into build/layout for its frozen check |

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks of the sign-off command (lock, design, bench, mutants), the directed bench runs, the workload on the specification's mix, synthesis, layout through placement, equivalence of the placed netlist with the RTL, the floorplan and scan check (and its bad inputs), early sign-off of the placed layout. The floorplan check prints the starting utilization, 52.3%, as MISS, since the `start_utilization` row of signoff/pending names that figure; any other figure outside 50 +- 2% fails it |
| `make bench` | every testbench run in both simulators, the directed runs included |
| `make bench-directed` | the directed runs that stand outside sign-off's bench (`+test=review12` and `+test=review13`). Each case has a key, and a missed case prints `BENCH MISS <key>:`. A failing run passes the target only if it reaches its end with `BENCH MISSED: <keys>`, has no other failure and misses exactly the cases that the `directed_bench` row of signoff/pending names. A passing run fails the target while the row still names it. |
| `make line-rate-latency` | for information, the longest ATS plus host latency at which four seeds of each short-packet case keep line rate on one, four and sixteen queues with the queues in turn (outside CI) |
| `make workload-plan` | the workload on the specification's mix, with the queues in turn and drawn at random, seeds 1 to 40 each one a run, with the lowest figures of each order; exits 1 when a seed misses line rate (a CI step) |
| `make layout-final` | clock tree, routing, ECO and GDS |
| `make signoff` | the whole sign-off run on the final layout, then the project's own checks; `SIGNOFF_FLAGS=--record` also writes runs/signoff.csv |
| `signoff run signoff/txg.toml --record` | a whole run that also writes runs/signoff.csv, the figures that the record check compares (the file is generated by this command) |
| `make handoff` | the hand-off views of the final layout into build/handoff: merged GDS, abstract (LEF) with the pin order, routed netlists (without and with taps and fillers, and power-aware), SPEF and Liberty for SS, TT and FF (one session each), the SDC of both modes and the grid's track share by layer |
| `make size-table` | cells, flip-flops and area by unit and by what the layout added |
| `make model` | the Murphi models (outside CI; needs Debian's rumur) |
