Whole sign-off run of release 1.1 (signoff-1.1b)
=================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit 51a777b, outside
the project's own folder, with an empty ``build/``, on 2026-12-25 from 16:20 to 18:42
(8,520 s), alone on the machine but for a probe of 2 minutes during synthesis. It rebuilt
the platform, release 1.0's pin stage (the frozen check's reference), synthesis (85,544
cells, 25,518 flip-flops, as on signoff-1.1) and release 1.1's layout, which reproduced run
eco-gf2 to the picosecond (+10.0 ps of setup at SS and +12.2 ps of hold at FF after the
ECO, no router violation, no slew or capacitance violation). The sign-off step then ran
with ``-j 8`` and ``--record`` (its last check ended at 7,374 s), followed by the
project's own checks. Commit 51a777b differs from signoff-1.1's 1d92588 in the clock tree
stage alone (the leaf split of run eco-csp and the clock gate feeds of eco-gf2) and in
documents and run records.

Verdict: **SIGNOFF OPEN** (26 passed; open: routing, goals; not applicable: lock, antenna,
rebuilt, levels, faults, record). The two open checks are on rows of signoff/pending: the
routing check's rule item, which the command cannot run on the cut technology ('tool:'),
and the short-packet run's two line-rate goals, missed after two kept changes and eight
dropped variants (runs/line-rate-1.1.rst). The lock check reads N/A in a clone outside the
project's folder; ``signoff lock`` in the project itself compares equal. The own checks
all passed, so make returned exit status 0.

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 7147 s
   OPEN  routing      5 of 6 items passed, 7374 s  (the 'tool:' row, DRT-0233)
   PASS  ir           2 of 2 items passed, 7366 s
   OPEN  goals        3 of 5 items passed, 0 s     (bench_short_completion_line_pct 90.53, bench_short_payload_line_pct 90.72)
   SIGNOFF OPEN txg (not signed off): 26 passed; open: routing, goals; not applicable: lock, antenna, rebuilt, levels, faults, record

Every other check passed: size, structure, bench, design, placement, equiv, crossings,
coverage, frozen (die, core, ports, pins and pin order equal release 1.0's pin stage), rtl,
lvs, grid, gatesim, mutants (the three old survivors only), drc, power, electrical,
parasitics, slack, corners, macros, exceptions, constrained and sdc. The printout, notes
left out, is in runs/signoff-excerpt.txt. The run wrote runs/signoff.csv (17 figures),
which is committed as written.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-1.1b (51a777b)
     - signoff-1.1 (1d92588)
   * - setup, func (ps)
     - SS +7.7 (``tx_tready`` to ``u_stitcher.tdata_q[260]``), TT +107.9, FF +153.9
     - SS +17.8, TT +103.6, FF +147.0
   * - hold, func and shift (ps)
     - SS +25.2, TT +16.7, FF +11.3
     - SS +24.2, TT +17.7, FF +11.9
   * - setup, shift (ps)
     - SS +550.7, TT +650.0, FF +696.5
     - SS +494.7, TT +606.4, FF +662.4
   * - slew and capacitance
     - 0 pins over at any corner in either mode; worst slew 0.286 ns at SS against 0.32
     - 0 pins over; 0.276 ns
   * - port skew of ``clk`` (ps, bound 47.15), 0 of 1,542 port registers over
     - SS 33.7, TT 38.1, FF 40.5 (``u_stitcher.tdata_q[273]``)
     - SS 26.7, TT 23.4, FF 26.6
   * - clock-pin slew at TT (ps, bound 60)
     - 42.2 (``u_stitcher.skid[1].data[162]``), 0 of 25,518 pins over
     - 69.1, 29 pins over (failed)
   * - static IR drop (bound 3%)
     - ``VDD`` 2.08% (14.6 mV), ``VSS`` 2.64% (18.5 mV), at 182.3 mW
     - 2.29%, 2.66%, at 182.6 mW
   * - DRC
     - passed: 258 rules run; 126,242 markers in the 14 rule classes that stock blocks
       break, not judged
     - passed
   * - LVS
     - 0 shorts, 0 of 114,493 nets open, every one of the 1,797 ports labelled
     - 0 of 109,915 nets open
   * - routing
     - 0 of 114,491 signal nets open, 0 shorts, none outside the die, none above M7;
       1,538,860 um of wire; the rule item stopped with DRT-0233 (the 'tool:' row)
     - the same items; 1,546,430 um
   * - goals
     - workload 100/100%; short-packet run 90.53/90.72% (open rows)
     - the same
   * - cells, area
     - 85,544 synthesized; 110,840 placed, 18,254 um\ :sup:`2` of placed cells
       (57.2% of the core with the macros)
     - 85,544; 106,264, 17,875 um\ :sup:`2`

The clock gate feeds cost 9.1 ps of setup at SS and 7.0 to 13.9 ps of ``clk`` port skew,
but keep within every bound: the clock-pin slew at TT, which failed signoff-1.1 at 69.1 ps,
is 42.2 ps at worst. Release 1.0's tightest path, ``tx_tready`` to the stitcher's fill
count (+3.8 ps at SS in signoff-release), is not among sign-off's worst paths; in the
flow's own extraction of this run's database (an own probe, ``report_checks`` at the slow
corner from ``tx_tready`` to the fill count's registers) it has +76.5 ps, and the worst
``tx_tready`` path, to the transmit data registers, +0.04 ps there against +7.7 ps at
sign-off.

Own checks after the run, all passed: scan shift (16 chains, 25,486 flip-flops, every one
shifts 256 bits), unknown outputs, SLVT share (9.0%, 9,996 of 110,840 cells), grid tracks
(by length M5 13.97%, M6 13.58%, M7 23.93%), GDS layers (no M8, M9, V7 or V8 shape),
outline (6.00:1, starting utilization 51.1%), clock tree (``clk`` 86.3 ps of skew against
the own bound of 94.3 ps, 296.5 to 382.7 ps of insertion, mean 348.5 ps; ``ev_clk`` 5.7 ps
and 129.8 ps) and route rules (0 violations on 114,116 routed nets).

The bench check noted that its runs took 42 s in all, over the 40 s of its guidance, with
the machine otherwise idle (row ``bench_run_time``).
