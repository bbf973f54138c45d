Whole sign-off run of release 1.1.1 (signoff-1.1.1)
===================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit 7abd7df, outside the
project's own folder, with an empty ``build/``, on 2026-12-26 from 12:36 to 15:06 UTC. It
rebuilt the platform, release 1.0's pin stage (the frozen check's reference), synthesis
(86,430 cells, 86,409 of them standard cells) and release 1.1.1's layout, which reproduced run
layout-1.1.1a to the picosecond (+10.1 ps of setup at SS and +12.3 ps of hold at FF after the
ECO, no router violation, no slew or capacitance violation). The sign-off step then ran with
``-j 8`` and ``--record`` (its last check ended at 7,992 s), followed by the project's own
checks. ``make handoff`` (run handoff-1.1.1) and a CI run of commit e14fca6 (9 of 9 steps
passed) ran beside it.

Two earlier attempts were stopped. The first, of commit eb20ba0, held the bar on early starts;
its layout (run layout-1.1.1b) left 245 router violations and +1.1 ps at SS, and it was
stopped in its ECO stage (runs/workload-1.1.1.rst). The second, of commit 93cfff8, reproduced
layout-1.1.1a, but its design check failed on the bench's override of the design's tracker
depth (``bench/parameters``), and its mutant check could not build its bench on the netlist,
which has no such parameter; the bench's instance takes the design's default again since
commit 7abd7df.

Verdict: **SIGNOFF OPEN** (26 passed; open: routing, goals; not applicable: lock, antenna,
rebuilt, levels, faults, record). The two open checks are on rows of signoff/pending: the
routing check's rule item, which the command cannot run on the cut technology ('tool:'), and
the short-packet run's two line-rate goals (90.53% and 90.72%). The lock check reads N/A in a
clone outside the project's folder; ``signoff lock`` in the project itself compares equal.
Every other check passed: size, design, structure, bench, placement, equiv, coverage,
crossings, frozen (die, core, ports and pins equal release 1.0's pin stage), rtl, mutants
(four survivors), gatesim, drc, power, parasitics, electrical, slack, corners, grid, lvs, ir,
macros, exceptions, constrained, clocks and sdc. The run wrote runs/signoff.csv (17 figures),
which is committed as written. Of the own checks that followed, the clock tree's own skew
bound failed (106.2 ps of ``clk`` skew against 94.3 ps), so make returned exit status 2 after
the verdict; every other own check passed.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 3128 s
   PASS  lvs          7 of 7 items passed, 3239 s
   PASS  ir           2 of 2 items passed, 7668 s
   PASS  clocks       16 of 16 items passed, 7968 s
   OPEN  routing      5 of 6 items passed, 7992 s  (the 'tool:' row, DRT-0233)
   OPEN  goals        3 of 5 items passed, 0 s     (bench_short_completion_line_pct 90.53, bench_short_payload_line_pct 90.72)
   SIGNOFF OPEN txg (not signed off): 26 passed; open: routing, goals; not applicable: lock, antenna, rebuilt, levels, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-1.1.1 (7abd7df)
     - signoff-1.1b (51a777b, release 1.1)
   * - setup, func (ps)
     - SS +5.1 (``tx_tready`` to ``u_stitcher.tdata_q[409]``), TT +91.7, FF +134.6
     - SS +7.7, TT +107.9, FF +153.9
   * - hold, func and shift (ps)
     - SS +22.1, TT +18.5, FF +12.1
     - SS +25.2, TT +16.7, FF +11.3
   * - setup, shift (ps)
     - SS +567.7
     - SS +550.7
   * - slew and capacitance
     - 0 pins over at any corner in either mode; worst slew 0.302 ns at SS against 0.32
     - 0 pins over; 0.286 ns
   * - port skew of ``clk`` (ps, bound 47.15), 0 of 1,545 port registers over
     - SS 34.6, TT 29.9, FF 29.7 (``u_stitcher.tdata_q[262]`` and ``[436]``)
     - SS 33.7, TT 38.1, FF 40.5
   * - clock-pin slew at TT (ps, bound 60)
     - 43.3 (``u_stitcher.partial[262]``), 0 of 25,694 pins over
     - 42.2, 0 of 25,518 pins over
   * - static IR drop (bound 3%)
     - ``VDD`` 2.30% (16.1 mV), ``VSS`` 2.58% (18.1 mV), at 183.7 mW
     - 2.08%, 2.64%, at 182.3 mW
   * - DRC
     - passed: 258 rules run; 133,374 markers in the 14 rule classes that stock blocks
       break, not judged
     - passed; 126,242 markers not judged
   * - LVS
     - 0 shorts, 0 of 115,771 nets open, every one of the 1,797 ports labelled
     - 0 shorts, 0 of 114,493 nets open
   * - routing
     - 0 of 115,769 signal nets open, 0 shorts; 1,636,850 um of wire; the rule item
       stopped with DRT-0233 (the 'tool:' row)
     - the same items; 1,538,860 um
   * - goals
     - workload 100/100%; short-packet run 90.53/90.72% (open rows)
     - the same
   * - cells, area
     - 86,430 synthesized (86,409 standard cells); 112,119 placed, 18,372 um\ :sup:`2` of
       cells
     - 85,544; 110,840, 18,254 um\ :sup:`2`

Own checks after the run: scan shift (16 chains, 25,662 flip-flops, every one shifts 256
bits), unknown outputs, SLVT share (9.7%, 10,892 of 112,119 cells), grid tracks (by length
M5 13.97%, M6 13.58%, M7 23.93%), GDS layers (no M8, M9, V7 or V8 shape), outline (6.00:1,
starting utilization 51.3%) and route rules (0 violations on 115,391 routed nets) passed. The
clock tree check failed its own skew bound: ``clk`` arrives from 274.1 to 380.3 ps (mean
338.5 ps), 106.2 ps of skew against 94.3 ps, from a payload macro's clock pin, clocked a
tree stage early for hold, to ``u_paybuf.read_data_q[487]``; ``ev_clk`` 3.1 ps of skew and
140.9 ps of insertion (row ``clock_skew_clk``). Setup at SS is 2.6 ps lower than release
1.1's, on the same ``tx_tready`` paths.

The bench check gave no note on its run time this time (row ``bench_run_time``). The mutant check left four survivors, the three of release 1.1 and the
clear of a ring index's sent bit at its tag write (``rtl/txg_paybuf.v``, line 148), which
never acts (runs/mends-1.1.1.rst).

Routing check tried again
-------------------------

On 2026-12-26 the routing check was run alone on this run's layout, with the same installed
command (``signoff run signoff/txg.toml --only routing``, signoff 1.6d, run rt-retry). It
stopped in the same way, so the 'tool:' row stays:

.. code-block:: text

   error rules: openroad exited with 1: [ERROR DRT-0233] V9 does not have any vias.
   SIGNOFF PARTIAL txg (not signed off): 0 passed; open: routing; not run: lock, design, ...
