Whole sign-off run of release 1.1 (signoff-1.1)
===============================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit 1d92588, outside
the project's own folder, with an empty ``build/``, on 2026-12-25. It rebuilt the platform,
release 1.0's pin stage (the frozen check's reference), synthesis (85,544 cells, as in
eco-1a) and release 1.1's layout at a placement density of 0.65, which reproduced run
eco-d65 to the picosecond (+21.4 ps of setup at SS and +12.2 ps of hold at FF after the
ECO, no router violation), in 13 minutes from 10:45. The sign-off step then ran with
``-j 8`` and ``--record``, followed by the project's own checks.

The first attempt did not finish. From 11:34 a ``--release`` run shared the machine, and
at about 11:56 the kernel stopped the whole run's sign-off process for lack of memory
(16.2 GB resident; each sign-off run holds about that much, and the machine has 47 GB).
Up to then every check that had ended had passed (lock and rebuilt N/A, size, structure,
design, bench, crossings, coverage, equiv, placement, grid, frozen, rtl, mutants and
gatesim). The ``--release`` run was stopped, the one tracked file that the picture step
had redrawn in the clone (doc/figures/routed.png) was checked out again, and ``make
signoff SIGNOFF_FLAGS=--record`` was run again in the same clone at 12:05. Make found
every layout stage up to date by the hashes of its inputs and ran only the sign-off step
and the own checks, alone on the machine. The sign-off step took 7,557 s (126 min), from
12:05 to 14:11.

Verdict: **SIGNOFF FAIL** (25 passed; failed: clocks; open: routing, goals; not applicable:
lock, antenna, rebuilt, levels, faults, record). The lock check reads N/A in a clone outside
the project's folder; ``signoff lock`` in the project itself compares equal.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 3293 s
   PASS  electrical   13 of 13 items passed, 3274 s
   FAIL  clocks       14 of 16 items passed, 7254 s
           fail slew/func/TT: 69.077 ps (at most 60), u_paybuf.read_data_q[203]$_DFF_P_/CLK; 29 of 25518 pins over
           fail slew/shift/TT: 69.077 ps (at most 60), u_paybuf.read_data_q[203]$_DFF_P_/CLK; 29 of 25518 pins over
   OPEN  routing      5 of 6 items passed, 7271 s  (the 'tool:' row, DRT-0233)
   PASS  ir           2 of 2 items passed, 7557 s
   OPEN  goals        3 of 5 items passed, 0 s     (bench_short_completion_line_pct 90.53, bench_short_payload_line_pct 90.72)
   SIGNOFF FAIL txg (not signed off): 25 passed; failed: clocks; open: routing, goals; not applicable: lock, antenna, rebuilt, levels, faults, record

Every other check passed: size, structure, design, bench, crossings, coverage, equiv,
placement, frozen (die, core, ports, pins and pin order equal release 1.0's pin stage),
grid, rtl, mutants (the three old survivors only), gatesim, lvs, drc, parasitics, corners,
power, macros, exceptions, constrained and sdc. The printout, notes left out, is in
runs/signoff-excerpt.txt. The run wrote runs/signoff.csv (17 figures), which is committed
as written.

The failure
-----------

Sign-off's clocks check bounds the slew at every register clock pin at TT by 60 ps. On this
layout 29 pins exceed it, at up to 69.1 ps; release 1.0's tree had 55.9 ps at worst. An own
probe of the routed database with the typical Liberty and the hand-off's extraction
(not committed) finds 29 clock pins over 60 ps too: 27 on two leaf nets of the payload
buffer's gated read-return clock, ``clknet_leaf_3__028230_`` (15) and
``clknet_leaf_3__028233_`` (12), the clock pin of that gate (``u_paybuf.u_return_gate``,
70.0 ps) and the clock pin of one lane gate of slice 2 (61.2 ps). Each leaf
is a ``BUFx12f`` at x = 203.4 um near the south edge driving 32 of the read-return registers
(``u_paybuf.read_data_q``), which the placement at 0.65 put on both sides of slice 1's bank 3
macro (x = 199 to 237 um, y = 1 to 15 um); their wires, 117 and 111 um, run round the macro.
The clock tree stage builds to 55 ps on its own estimate, which does not see that route. The
failure is listed as ``clock_pin_slew_tt`` in signoff/pending (a project's row: the run
stays SIGNOFF FAIL). The clock tree stage now splits such leaves (run eco-csp,
runs/eco-1.1.rst), which leaves the two gate pins over the limit by the same probe; they are
the next work, followed by a new whole run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - setup, func (ps)
     - SS +17.8 (``tx_tready`` to ``u_stitcher.tdata_q[301]``), TT +103.6, FF +147.0
   * - hold, func and shift (ps)
     - SS +24.2, TT +17.7, FF +11.9
   * - setup, shift (ps)
     - SS +494.7, TT +606.4, FF +662.4
   * - slew and capacitance
     - 0 pins over at any corner in either mode; worst slew at SS 0.276 ns against 0.32
   * - port skew of ``clk`` (ps, bound 47.15)
     - SS 26.7 (``u_stitcher.tdata_q[242]``), TT 23.4, FF 26.6; 0 of 1,542 port registers
       over (release 1.0: SS 45.3)
   * - clock-pin slew at TT (ps, bound 60)
     - 69.1, 29 of 25,518 pins over (failed)
   * - static IR drop (bound 3%)
     - ``VDD`` 2.29% (16 mV), ``VSS`` 2.66% (18.6 mV), at 182.6 mW
   * - DRC
     - passed: no marker outside the rule classes that stock blocks break (14 classes
       of markers in ``violations.txt``)
   * - LVS
     - 0 shorts, 0 of 109,915 nets open, every one of the 1,797 ports labelled
   * - routing
     - 0 of 109,913 signal nets open, 0 shorts, none outside the die, none above M7;
       the rule item stopped with DRT-0233 (the 'tool:' row)
   * - goals
     - workload 100/100%; short-packet run 90.53/90.72% (open rows)
   * - cells, area
     - 85,544 synthesized; 106,264 placed, 17,875 um\ :sup:`2` of placed cells

Release 1.0's tightest path, ``tx_tready`` to the stitcher's fill count (+3.8 ps at SS in
signoff-release), is no longer among sign-off's worst paths. In the flow's own extraction
of this run's database (the same own probe, ``report_checks`` from ``tx_tready`` to the fill
count's registers) it has +52.3 ps at SS; the worst ``tx_tready`` paths now end at the
transmit data registers (+17.8 ps at sign-off).

Own checks after the run: scan shift (16 chains, 25,486 flip-flops, every one shifts 256
bits), unknown outputs, SLVT share (9.0%, 9,543 of 106,264 cells), grid tracks (by length M5
13.97%, M6 13.58%, M7 23.93%), GDS layers (no M8, M9, V7 or V8 shape), outline (6.00:1,
starting utilization 51.1%) and route rules (0 violations on 109,528 routed nets) pass.
The clock tree check fails its own skew bound, 104.8 ps against 94.3 ps (listed as
``clock_skew_clk``): ``clk`` arrives from a macro clock pin clocked a stage early for hold to
365.0 ps (``u_paybuf.read_data_q[452]``), mean 317.4 ps; ``ev_clk`` has 6.8 ps of skew.
Since an own check failed, make returned exit status 2 after the sign-off verdict.

The two gate pins were mended in commit 51a777b (runs eco-gf and eco-gf2,
runs/eco-1.1.rst), whose whole run signoff-1.1b passed the clocks check with 42.2 ps at
worst (runs/signoff-1.1b.rst).
