Whole sign-off run of the release layout (signoff-release)
==========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran once from a clean clone of commit 5b0eb26,
outside the project's own folder, with an empty ``build/``, on 2026-12-24 from 22:04 to
01:06. It rebuilt the platform, synthesis (84,792 cells, as in signoff-final), the layout
(the same placement and routed database as signoff-final, then the ECO with the limits
round of commit c607fc2), ran the whole sign-off with ``-j 8`` and ``--record``, and then
the project's own checks. The sign-off part took 9,707 s (161.8 min); the layout before it
took 20 min. The run wrote runs/signoff.csv (17 figures), which is committed as written.

Verdict: **SIGNOFF OPEN** (25 passed; open: routing, goals). The two open items are the
rows that the requirements let stand: the routing check's 'tool:' row and the workload's
payload figure, missed after four fixes. The lock check reads N/A in a clone outside the
project's folder, since the locked copy lies beside the project and not beside the clone;
``signoff lock`` in the project itself compares equal.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 3842 s
   PASS  slack        36 of 36 items passed, 3865 s
   PASS  clocks       16 of 16 items passed, 9323 s
   PASS  ir           2 of 2 items passed, 9707 s
   OPEN  routing      5 of 6 items passed, 9347 s  (the 'tool:' row, DRT-0233)
   OPEN  goals        4 of 5 items passed, 0 s     (bench_payload_line_pct 99.32)
   SIGNOFF OPEN txg (not signed off): 25 passed; open: routing, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other check passed: size, design, structure, bench, placement, coverage, crossings,
equiv, grid, rtl, mutants, gatesim, lvs, drc, parasitics, corners, power, exceptions,
constrained, macros, sdc. The whole printout, notes left out, is in
runs/signoff-excerpt.txt.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - setup, func (ps)
     - SS +3.8 (``tx_tready`` to ``u_stitcher.fill_count[2]``), TT +82.0, FF +129.4
   * - hold, func and shift (ps)
     - SS +25.1, TT +18.1, FF +11.9 (``u_stitcher.tdata_q[262]`` to ``tdata_q[278]``)
   * - setup, shift (ps)
     - SS +525.1, TT +644.3, FF +703.0
   * - slew and capacitance
     - 0 pins over at any corner in either mode; worst slew at SS 0.284 ns against 0.32
   * - port skew of ``clk`` (ps, bound 47.15)
     - SS 45.3 (``u_stitcher.tdata_q[99]``, a register with useful skew), TT 37.1,
       FF 33.0; 0 of 1,540 port registers over
   * - clock-pin slew at TT (ps, bound 60)
     - 55.9
   * - static IR drop (bound 3%)
     - ``VDD`` 2.18% (15.3 mV), ``VSS`` 2.65% (18.6 mV), at 182.9 mW, from the 228
       supply entry points of the committed list
   * - DRC
     - 0 markers outside the 15 rule classes that stock blocks break (164 of 816
       windows)
   * - LVS
     - 0 shorts, 0 of 113,680 nets open, every one of the 1,797 ports labelled (metal
       traced to the cells' pins; no device extraction on this kit)
   * - cells, area
     - 84,792 synthesized; 110,074 placed, 17,985 um\ :sup:`2` of placed cells; die
       75,392 um\ :sup:`2`

Against signoff-final, the only layout change is the ECO's limits round: one driver made
stronger and one buffer added, so one cell more, setup at SS 0.2 ps lower (+3.8 against
+4.0 ps, as the partial run limits-signoff read), setup at TT 0.2 ps higher and the clocks
check's skew figure 0.6 ps higher (105.8 ps). Every other figure agrees within 0.1 ps or
0.1%.

Own checks after the run: scan shift (16 chains, every one shifts 256 bits), unknown
outputs, SLVT share (9.2%, 10,074 of 110,074 cells), grid tracks (by length M5 13.97%, M6
13.58%, M7 23.93%), GDS layers (no M8, M9, V7 or V8 shape), outline (6.00:1, starting
utilization 50.9%) and route rules (0 violations on 113,306 routed nets) pass. The clock
tree check fails its own skew bound, 146.3 ps against 94.3 ps (listed as
``clock_skew_clk``): ``clk`` arrives from 271.5 ps (a macro clock pin, clocked a stage
early for hold) to 417.9 ps (``u_paybuf.read_data_q[125]``), mean 346.5 ps; insertion
417.9 ps is within its bound of 471.5 ps, and ``ev_clk`` has 7.0 ps of skew. Since an own
check failed, the recipe of ``make signoff`` ended with status 1 after the sign-off
verdict, and make returned exit status 2, as in signoff-final.

The verdict of this run is the one that the README reports; the ``--release`` run on the
same build is recorded in runs/release.rst.
