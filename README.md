# Ponza-TXG: transmit gather translator

`txg` is the transmit gather translator of a 400G SmartNIC, one block per PCIe Gen5 x16 host
link. It takes scatter-gather entries in I/O virtual addresses on a 256-bit descriptor stream,
translates their pages through the device's ATS cache, reads the data from host memory with up to
256 tags, and sends byte-packed packets on a 512-bit AXI4-Stream to the transmit pipeline, in order
within each of 16 queues. A translation fault pauses only its queue, sends a page-request event and
replays from the faulted fragment on resume. The block is one flat level on ASAP7 with the metal
stack cut at M7, clocked at 1.06 GHz, with 21 SRAM macros.

![Routed layout of the frozen RTL (run freeze-final)](doc/figures/routed.png)

The block is **not signed off**. See "Status" below.

## Targets and results

Figures come from the frozen RTL (commit ede14f5) and its layout (flow at commit 85c035a,
runs freeze-* in runs/runs.csv), and from the whole sign-off run signoff-freeze on that layout
(excerpts in runs/signoff-excerpt.txt). SS is 0.63 V and 100 C, with 5% OCV.

| Target (requirements) | Limit | Measured | Run | Met |
|---|---|---|---|---|
| Core clock | 943 ps at SS, setup uncertainty 28.3 ps | +16.4 ps at SS, +101.9 ps at TT, +147.3 ps at FF | signoff-freeze | yes |
| Event clock | 2.0 ns, asynchronous | included in the setup figure above | signoff-freeze | yes |
| Scan shift | 10 ns, 300 ps setup uncertainty | +534.7 ps at SS | signoff-freeze | yes |
| Hold, SS and FF, both modes | 8 ps uncertainty | +4.9 ps at SS, +3.6 ps at TT, +3.9 ps at FF, in both modes | signoff-freeze | yes |
| Port budgets | north, south, west as specified | checked by the sign-off `sdc` and `slack` checks | signoff-freeze | yes in the early run of CI; see below for the whole run |
| Full scan | every flip-flop but the synchronizers | 16 chains, 23,725 flip-flops, 32 synchronizer flip-flops unchained; every chain shifts 256 bits | freeze-final, own check scan-shift | yes |
| Clock gating | ICG cells, test enable on `scan_en` | ICG clock gates kept from the RTL wrappers | freeze-synth | yes |
| Outline | 6:1 strip at 50% starting utilization | die 672.84 x 112.05 um, 6.00:1, 50.0% | freeze-place, own check outline | yes |
| Grid track share | M7 25%, M5 and M6 15% | M7 23.93%, M5 13.39%, M6 11.76% | freeze-final, own check grid-tracks | yes |
| No M8, M9, V7 or V8 in the GDS | none | 0 shapes | freeze-final, own check gds-layers | yes |
| Static IR drop | 3% per rail | 4.37% on VDD at 182 mW (typical corner, workload activity; SRAM power as the specification counts it) | signoff-freeze | no |
| SLVT share | at most 35% of cells | 7.4% (8,623 of 116,087) | freeze-final, own check slvt-share | yes |
| Throughput | one 64-byte line per cycle each way | 100.00% completion, 100.00% payload (`+test=workload`) | bench at ede14f5 | yes |
| Size | about 47,000 placed cells, 21 macros | 80,507 cells synthesized, 116,087 placed and routed, 21 macros | freeze-synth, freeze-final | no (estimate missed) |
| DRC and LVS | no class of error beyond a stock block's | DRC: no marker outside the classes that stock blocks break; LVS: every pin and port on its net (metal traced, macros as black boxes) | signoff-freeze | yes |
| Clock skew, insertion | own bounds: 10% and 50% of the period | clk 66.1 ps and 231.7 ps; ev_clk 5.1 ps and 79.0 ps | freeze-final, own check clock-tree | yes |

## Status

The RTL is frozen at commit ede14f5 (`TRACKER_DEPTH` = 16), with the outline that 50% starting
utilization gives: a die of 672.84 x 112.05 um. From here an RTL change needs a reason from a report,
a review finding or a failing test.

Closed, in the whole sign-off run signoff-freeze on the routed layout: lock, size, design, structure,
bench, placement, coverage, equivalence with the synthesized netlist and with the RTL, crossings,
gate-level simulation, LVS, DRC, power, electrical rules, parasitics, setup and hold slack in both
modes at every corner, corners and grid. The project's own checks pass on the same layout: scan shift
through all 16 chains, no unknown control output after reset in four states, SLVT share, grid track
share, GDS layers, outline and clock skew (runs/own-checks.rst describes them).

Open, each listed with its figure in signoff/pending:

- Static IR drop is 4.37% on VDD against 3%. The supply enters only at the long edges and the straps
  are near their track limits, so the next attempts are lower power (fewer hold buffers) and the
  grid's use of the remaining M5 and M6 share.
- The clock check (clock-pin slew and port-register skew) had not finished in the whole run when this
  state was recorded, and no whole run has been recorded in runs/signoff.csv yet.
- The mutant check failed in that run (80%) because the run used the testbench before commit 63d53b7;
  the present testbench catches 26 of 30 (87%) and 16 of 20 control mutants, and CI runs it.
- The block is far over its size estimate: 80,507 cells at synthesis and 116,087 after routing,
  against about 47,000 (doc/plan.rst, section Size).
- Line rate holds for the workload's mix, but a probe with only 256-byte one-fragment packets
  reached 66 to 85% of line rate.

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
| `make model` | the Murphi models (outside CI; needs Debian's rumur) |
