# Ponza-TXG: transmit gather translator

`txg` is the transmit gather translator of a 400G SmartNIC, one block per PCIe Gen5 x16 host
link. It takes scatter-gather entries in I/O virtual addresses on a 256-bit descriptor stream,
translates their pages through the device's ATS cache, reads the data from host memory with up to
256 tags, and sends byte-packed packets on a 512-bit AXI4-Stream to the transmit pipeline, in order
within each of 16 queues. A translation fault pauses only its queue, sends a page-request event and
replays from the faulted fragment on resume. The block is one flat level on ASAP7 with the metal
stack cut at M7, clocked at 1.06 GHz, with 21 SRAM macros.

![Routed layout of the release (run grid-e)](doc/figures/routed.png)

The block is **not signed off**: the last whole sign-off run ended in SIGNOFF FAIL. See "Status" below.

## Targets and results

Figures come from the frozen RTL (commit ede14f5) and two layouts of it: grid-d (flow at commit
8475938), which the whole sign-off run signoff-rel judged, and grid-e (flow at commit 665c5b9, the
present flow's layout), which adds a hold ECO to grid-d and was judged by the partial run signoff-eco (runs/runs.csv;
excerpts in runs/signoff-excerpt.txt). SS is 0.63 V and 100 C, with 5% OCV.

| Target (requirements) | Limit | Measured | Run | Met |
|---|---|---|---|---|
| Core clock | 943 ps at SS, setup uncertainty 28.3 ps | grid-e: +11.6 ps at SS, +97.7 ps at TT, +141.8 ps at FF (grid-d: +17.8 ps at SS) | signoff-eco, signoff-rel | yes |
| Event clock | 2.0 ns, asynchronous | included in the setup figure above | signoff-eco | yes |
| Scan shift | 10 ns, 300 ps setup uncertainty | +605.0 ps at SS | signoff-eco | yes |
| Hold, SS and FF, both modes | 8 ps uncertainty | grid-e: +22.7 ps at SS, +17.6 ps at TT, +9.9 ps at FF in both modes; grid-d missed by 0.7 ps at FF on one end | signoff-eco, signoff-rel | yes on grid-e |
| Port budgets and port skew | north, south, west as specified | sdc, constrained and slack pass; port registers within 20.2 ps of the mean clock arrival (limit 47.2 ps) | signoff-rel | yes on grid-d |
| Full scan | every flip-flop but the synchronizers | 16 chains, 23,704 flip-flops, synchronizer flip-flops unchained; every chain shifts 256 bits | grid-e, own check scan-shift | yes |
| Clock gating | ICG cells, test enable on `scan_en` | ICG clock gates kept from the RTL wrappers | freeze-synth | yes |
| Outline | 6:1 strip at 50% starting utilization | die 672.84 x 112.05 um, 6.00:1, 50.0% | grid-e, own check outline | yes |
| Grid track share | M7 25%, M5 and M6 15% | M7 23.93%, M5 13.96%, M6 13.58%, counted by track length (doc/plan.rst, section Power grid) | grid-e, own check grid-tracks | yes |
| No M8, M9, V7 or V8 in the GDS | none | 0 shapes | grid-e, own check gds-layers | yes |
| Static IR drop | 3% per rail | 2.30% on VDD and 2.47% on VSS at 183 mW (typical corner, workload activity, macro power as the specification counts it on top of Liberty's) | signoff-eco | yes |
| SLVT share | at most 35% of cells | 7.4% (9,046 of 122,382) | grid-e, own check slvt-share | yes |
| Throughput | one 64-byte line per cycle each way | 100.00% completion, 100.00% payload (`+test=workload`) | signoff-rel (goals) | yes |
| Size | about 47,000 placed cells, 21 macros | 80,507 cells synthesized, 122,382 placed and routed, 21 macros | freeze-synth, grid-e | no (estimate missed) |
| DRC and LVS | no class of error beyond a stock block's | DRC: no marker outside the classes that stock blocks break; LVS: every pin and port on its net (metal traced, macros as black boxes) | signoff-eco | yes |
| Routing rules | no violation | 0 violations of the router's rules on 125,684 nets; the sign-off routing check cannot run its rule item on the cut stack | grid-e, own check route-rules | own check only |
| Clock slew, skew, insertion | sign-off: 60 ps slew at TT; own bounds: 10% and 50% of the period | slew 48.2 ps; clk 71.5 ps of skew and 354.4 ps of insertion at SS; ev_clk 6.8 ps and 126.1 ps | signoff-rel, own check clock-tree on grid-e | yes |

## Status

The RTL is frozen at commit ede14f5 (`TRACKER_DEPTH` = 16), with the outline that 50% starting
utilization gives: a die of 672.84 x 112.05 um. From here an RTL change needs a reason from a report,
a review finding or a failing test.

The whole run signoff-rel on grid-d ended in **SIGNOFF FAIL**. It passed lock, size, design,
structure, bench, coverage, crossings, equivalence with the synthesized netlist and with the RTL,
LVS, mutants, gate-level simulation, placement, power, DRC, electrical rules, parasitics, corners,
grid, exceptions, constrained, sdc, macros and goals. It failed on:

- slack: hold missed by 0.7 ps at FF on one path into `u_paybuf.read_data_q[98]`, where the flow's
  own extraction read +4.4 ps. The ECO stage now mends hold up to 10 ps (layout grid-e), and the
  partial run signoff-eco finds all 36 slack items met (+9.9 ps hold at FF).
- routing: the check's router stops on the cut technology (DRT-0233, V9 has no via once M9 is gone).
  This is a fault of the command on the stack that the specification requires, so it stands in
  signoff/pending as a 'tool:' row; the project's own check route-rules stands in for the rule item,
  and the check's opens, shorts and inside items pass.
- ir, clocks and record: each failed only because its pending row had nothing left to cover. Static
  drop (2.30% VDD, 2.46% VSS), the clock check (slew 48.2 ps, port skew 20.2 ps) and the record all
  passed, and the rows are removed.

No whole run of grid-e has ended yet, so the release layout has no verdict of its own. Its partial
run signoff-eco passed structure, placement, equivalence, LVS, grid, electrical rules, parasitics,
slack, corners, macros, DRC and power, and static drop. The project's own checks pass on grid-e: scan
shift through all 16 chains, no unknown control output after reset in four states, SLVT share, grid
track share, GDS layers, outline, clock skew and routing rules (runs/own-checks.rst).

Open, each in signoff/pending:

- The routing check's rule item, as above ('tool:').
- runs/signoff.csv records signoff-rel on grid-d; grid-e has 3.2% more cell area, so its first whole
  run must be recorded again.
- The block is far over its size estimate: 80,507 cells at synthesis and 122,382 after routing,
  against about 47,000 (doc/plan.rst, section Size).
- Line rate holds for the workload's mix, but a probe with only 256-byte one-fragment packets
  reached 66 to 85% of line rate.
- The grid's track share meets its limits by track length; counted as whole tracks touched, the
  straps over the register files take 16.0% of M5 and 24.5% of M6.

Weaknesses that are known and not open items of the sign-off:

- Three of the 30 mutants of the sign-off draw survive. Two can't be seen at the ports: a reload of
  a queue's held-entry registers on its last fragment, which no one reads before the next load
  (`rtl/txg_splitter.v`, `allocate_last_entry`), and the reset value of a park count that is read only
  after it is written (`rtl/txg_stitcher.v`, `park_count`). The third changes which of two queues goes
  first when their oldest whole packets start to age in the same cycle (`rtl/txg_order.v`,
  `whole_before`), an order that the interface leaves free.
- The write queue's yield level (design review R9) is never reached by any port pattern tried.
- The message Murphi model does not cover the RTL's mixed shared and reserved pool allocation.
- The clock check of the own checks read too low a clock arrival before commit f4bdc90 (66.1 ps of
  skew and 231.7 ps of insertion on the frozen layout of run freeze-final); earlier records that
  quote it are wrong by that much.

Every figure in the SRAM paths rests on the fakeram views, which have typical Liberty only, so those
timing, power and IR figures are estimates.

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

## Building

You need the installed tools that tools/README.rst lists (synthesis, place and route,
simulation, equivalence), the open tools (OpenROAD, Yosys, Verilator, KLayout) and the sign-off
command `signoff`. Only a `signoff` verdict of SIGNOFF PASS counts as signed off. `build/` holds every
result and is never committed; make it a link to a cache folder if you like.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks of the sign-off command (lock, design, bench, mutants), synthesis, layout through placement, equivalence of the placed netlist with the RTL, the floorplan and scan check (and its bad input), early sign-off of the placed layout |
| `make bench` | every testbench run in both simulators |
| `make layout-final` | clock tree, routing, ECO and GDS |
| `make signoff` | the whole sign-off run on the final layout, then the project's own checks |
| `signoff run signoff/txg.toml --record` | a whole run that also writes runs/signoff.csv, the figures that the record check compares (the file is generated by this command) |
| `make model` | the Murphi models (outside CI; needs Debian's rumur) |
