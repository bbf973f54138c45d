Sign-off runs and layouts of release 1.1.2 (signoff-1.1.2a, signoff-1.1.2, lay-rd, lay-d68, lay-d70, signoff-1.1.2b, signoff-1.1.2c)
=====================================================================================================================================

Four whole runs (``make signoff SIGNOFF_FLAGS=--record``, each from a clean clone) were started on
release 1.1.2's RTL. The first two reached no verdict; signoff-1.1.2b ended in SIGNOFF FAIL on the
port skew of ``clk``, and signoff-1.1.2c, with the clock tree stage of run port-skew-1.1.2, in
SIGNOFF OPEN.

signoff-1.1.2a (commit 8246580, the RTL of commit 06117c6)
---------------------------------------------------------

This form held every new packet start while fewer than 32 lines waited. Its layout stage ran to
the end:

- synthesis: 91,617 cells, 26,793 of them registers, 91,596 standard cells, SLVT 4.9%
- clock tree: +0.2 ps setup at SS (``tx_tready`` to ``u_stitcher.tdata_q[431]``), +5.0 ps hold
  at FF
- global routing: 11,376 tracks of overflow, 7,382 of them on M6, within what detailed routing
  filled
- detailed routing: 27 router violations, then 0 after the repair; after the ECO +10.1 ps setup at
  SS and +10.1 ps hold at FF, and 0 slew or capacitance violations

The run was stopped by hand in its mutant check, once the one-queue loss of that form had been
found in simulation (run workload-1.1.2). The same check in CI caught 25 of 30 mutants, against
the 85% that it needs.

signoff-1.1.2 (commit 6a062ae)
------------------------------

Synthesis gave 91,544 cells (91,523 standard cells, 26,793 registers, SLVT 4.4%), and the clock
tree stage +0.3 ps setup at SS and +5.2 ps hold at FF. Global routing then stopped:

::

    M6             1207424        652851           54.07%             3 /  0 / 30290
    Total          8190631       2952748           36.05%            10 / 10 / 44423
    [WARNING GRT-9012] 8% of the die asks for more than detailed routing can fill, up to 139% near (182.4, 45.6) um.
    [ERROR GRT-0116] Global routing finished with congestion.

The tightest gcells lie over slice 1's third payload macro (x 168.8 to 185.5 um). The placement's wire length was 1,191,587 um against 1,146,236 um for
signoff-1.1.2a, whose netlist differs only in the stitcher's hold, and the placer had put 1,796 of
the splitter's cells west of x = 200 um against 1,302.

lay-rd
------

A layout of commit 6a062ae with the second global placement also routability-driven
(``-routability_driven``, in a work tree) gave the same placement and the same congestion report,
byte for byte, so the placer's routability estimate already ran without the option. It was not
kept.

lay-d68 and lay-d70
-------------------

Release 1.1 had the same failure at a target density of 0.60, with the splitter's cells spread
west over slice 1 and too many nets across its last macro, and a target of 0.65 cured it (run
eco-d65). Release 1.1.2 has 7% more cells than release 1.1.1, so two work-tree layouts of commit
6a062ae were placed more densely:

.. list-table::
   :header-rows: 1

   * - Run
     - Target density
     - Clock tree, SS setup / FF hold
     - Global routing
   * - signoff-1.1.2
     - 0.65
     - +0.3 / +5.2 ps
     - stopped, 44,423 tracks of overflow
   * - lay-d68
     - 0.68
     - +0.2 / +5.5 ps
     - stopped by hand after 9 of its iterations, the overflow falling from 91,102 to 18,478
       tracks
   * - lay-d70
     - 0.70
     - +0.2 / +5.4 ps
     - 2,873 tracks of overflow, no gcell edge short of tracks

The flow now places at 0.70 (commit 928c624, whose message calls lay-d68's overflow rising when it
was falling). lay-d70 was stopped in detailed routing, since the whole run below builds the same
layout.

signoff-1.1.2b (commit 928c624)
-------------------------------

The whole run of release 1.1.2 with the placement at 0.70, from a clean clone, started at
06:19 UTC. Its layout stage reproduced lay-d70 to the clock tree (+0.2 ps setup at SS, +5.4 ps
hold at FF), routed with no router violation, and after the ECO had +10.0 ps of setup at SS and
+12.0 ps of hold at FF, with no slew or capacitance violation. These checks of the sign-off step
passed: design, size, structure, bench, placement, coverage, crossings, equiv, frozen, rtl,
gatesim, mutants (the four survivors of the draw ``all`` that release 1.1.1 had, and one of the
draw ``control`` in the order block's new logic), lvs, grid, drc (134,872 markers in the 14 rule
classes that stock blocks break, not judged), power, parasitics, electrical (worst slew 0.274 ns
at SS against 0.32), macros, slack and corners. Slack, from the sign-off's own reports:

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-1.1.2b (928c624)
     - signoff-1.1.1 (7abd7df)
   * - setup, func (ps)
     - SS +14.1 (``tx_tready`` to ``u_stitcher.tdata_q[8]``), TT +101.4, FF +149.4
     - SS +5.1, TT +91.7, FF +134.6
   * - hold, func and shift (ps)
     - SS +24.3, TT +17.1, FF +11.3
     - SS +22.1, TT +18.5, FF +12.1
   * - setup, shift (ps)
     - SS +526.1
     - SS +567.7

Verdict: **SIGNOFF FAIL** (25 passed; failed: clocks; open: routing, goals; not applicable:
lock, antenna, rebuilt, levels, faults, record), at 8,760 s of the sign-off step. The run wrote
runs/signoff.csv (17 figures), committed as written.

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 8743 s
           fail port_skew/func/TT/clk: 0.05278 ns (at most 0.04715), u_paybuf.slice_lanes[2].u_slice.cpl_data_q[30]$_DFF_P_/CLK at 0.2897, mean 0.2369; 25 of 1542 port registers over
           fail port_skew/func/FF/clk: 0.055745 ns (at most 0.04715), u_paybuf.slice_lanes[2].u_slice.cpl_data_q[30]$_DFF_P_/CLK at 0.2504, mean 0.1946; 25 of 1542 port registers over
   OPEN  routing      5 of 6 items passed, 8760 s  (the 'tool:' row, DRT-0233 again)
   OPEN  goals        3 of 5 items passed, 0 s     (bench_short_completion_line_pct 95.73, bench_short_payload_line_pct 96.31)
   SIGNOFF FAIL txg (not signed off): 25 passed; failed: clocks; open: routing, goals; not applicable: lock, antenna, rebuilt, levels, faults, record

exceptions, constrained and sdc passed too. The port skew at SS passed. The 25 registers over the
budget at TT and FF are completion input registers of slice 2, clocked about 53 ps after the mean
arrival of the port registers; release 1.1.1's layout at 0.65 kept every port register within
34.6 ps at SS and 29.7 ps at FF. The cause and the mend are in runs/port-skew-1.1.2.rst. The
routing check's rule item stopped again on DRT-0233 with signoff 1.6d, so the 'tool:' row stays.

signoff-1.1.2c (layout at commit 07fe32c, sign-off step at 913c70f)
-------------------------------------------------------------------

The whole run of release 1.1.2 with the clock tree stage of run port-skew-1.1.2 (the trunk
straightened, late port leaves fed one stage higher). A clean clone of commit 07fe32c started
``make signoff SIGNOFF_FLAGS=--record`` at 11:17 UTC on 2026-12-27 and built the layout: the same
synthesis and placement as signoff-1.1.2b, and the clock tree, routing and ECO of run port-skew-b
to the picosecond (+10.0 ps setup at SS and +12.3 ps hold at FF after the ECO, 0 router
violations, 0 slew or capacitance violations). Its sign-off step was stopped a few minutes in,
since signoff/pending still held the two port skew rows of signoff-1.1.2b, and sign-off fails a
row under which nothing fails. Commit 913c70f took them out (and changed documents only); the
clone was brought to it, and ``make signoff SIGNOFF_FLAGS=--record`` ran again at 11:38 UTC on the
same layout, whose stages make found unchanged by their inputs' hashes.

Verdict: **SIGNOFF OPEN** (26 passed; open: routing, goals; not applicable: lock, antenna,
rebuilt, levels, faults, record), at 8,576 s of the sign-off step. The run wrote runs/signoff.csv
(17 figures), committed as written. Every check that ran passed but the two open ones: design,
size, structure, bench, coverage, equiv, crossings, frozen, rtl, mutants (26 of 30 with the
draw ``all``, 19 of 20 with ``control``: the same survivors as signoff-1.1.2b), gatesim, power,
lvs, drc (136,463 markers in the rule classes that stock blocks break, not judged), placement,
parasitics, electrical, slack, corners, grid, exceptions, constrained, clocks, sdc, macros and
ir. From the sign-off's own reports:

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-1.1.2c
     - signoff-1.1.2b
     - signoff-1.1.1
   * - setup, func (ps)
     - SS +8.0 (``tx_tready`` to ``u_stitcher.load_q``), TT +88.8, FF +136.1
     - SS +14.1, TT +101.4, FF +149.4
     - SS +5.1, TT +91.7, FF +134.6
   * - hold, func and shift (ps)
     - SS +22.9, TT +17.8, FF +12.1
     - SS +24.3, TT +17.1, FF +11.3
     - SS +22.1, TT +18.5, FF +12.1
   * - setup, shift (ps)
     - SS +509.0
     - SS +526.1
     - SS +567.7
   * - ``clk`` port skew, limit 47.15 ps
     - SS 28.7, TT 26.7, FF 30.0; 0 of 1,542 over
     - SS 45.8, TT 52.8, FF 55.7; 25 over at TT and FF
     - SS 34.6, TT 29.9, FF 29.7
   * - clock-pin slew at TT, limit 60 ps
     - 42.3 ps
     - 43.9 ps
     - 43.3 ps
   * - worst slew, limit 0.32 ns
     - 0.280 ns at SS
     - 0.274 ns
     - 0.302 ns
   * - static IR drop, limit 3%
     - VDD 2.62%, VSS 2.75% at 187.2 mW
     - VDD 2.43%, VSS 2.75% at 187.0 mW
     - VDD 2.30%, VSS 2.58% at 183.7 mW
   * - placed cells
     - 119,566
     - 119,738
     - 112,119

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 8359 s
   OPEN  routing      5 of 6 items passed, 8576 s  (the 'tool:' row, DRT-0233 again)
   OPEN  goals        3 of 5 items passed, 0 s     (bench_short_completion_line_pct 95.73, bench_short_payload_line_pct 96.31)
   SIGNOFF OPEN txg (not signed off): 26 passed; open: routing, goals; not applicable: lock, antenna, rebuilt, levels, faults, record

The latest ``clk`` port registers are now slice 1's completion input registers at TT and FF and
a transmit output register at SS. Of the own checks that followed, seven passed (scan-shift,
xcheck, slvt-share at 9.7%, grid-tracks, gds-layers, outline with the starting utilization of
52.3% as a listed miss, route-rules with 0 violations on 123,219 nets) and clock-tree failed its
own skew bound (112.3 ps against 94.3 ps; listed as ``clock_skew_clk``), so make returned an
error after the verdict. The routing check's rule item stopped again on DRT-0233 with signoff
1.6d, so the 'tool:' row stays. The hand-off views of this layout are run handoff-1.1.2.
