Whole sign-off run of the closure layout (signoff-final)
========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran once from a clean clone of commit 5a6868d,
outside the project's own folder, with an empty ``build/``. It rebuilt the platform,
synthesis (84,792 cells, the same as lr-final's), the layout (the same placement as
lr-final, then the clock tree with the port clock stage, routing and the ECO, whose final
DEF and netlist equal those of run port-e byte for byte), ran the whole sign-off with
``-j 8`` and ``--record``, and then the project's own checks. It took 183 min 34 s. The
run wrote runs/signoff.csv (17 figures), which is committed as written.

Verdict: **SIGNOFF FAIL** (24 passed; failed: electrical; open: routing, goals). The
lock check reads N/A in a clone outside the project's folder, since the locked copy
lies beside the project and not beside the clone; ``signoff lock`` in the project itself
compares equal.

.. code-block:: text

   FAIL  electrical   9 of 13 items passed, 4151 s
           fail slew/func/SS: 2 pins over; worst load_slew40842/A 0.3768 ns (at most 0.32), load_slew40843/A 0.3533 ns (at most 0.32)
           fail slew/func/TT: 2 pins over; worst load_slew40842/A 0.3336 ns (at most 0.32), load_slew40843/A 0.3274 ns (at most 0.32)
           fail slew/shift/SS: 2 pins over (same pins)
           fail slew/shift/TT: 2 pins over (same pins)
   PASS  slack        36 of 36 items passed, 4168 s
   PASS  clocks       16 of 16 items passed, 9508 s
   PASS  ir           2 of 2 items passed, 9542 s
   OPEN  routing      5 of 6 items passed, 9554 s  (the 'tool:' row, DRT-0233)
   OPEN  goals        4 of 5 items passed, 0 s     (bench_payload_line_pct 99.32)
   SIGNOFF FAIL txg (not signed off): 24 passed; failed: electrical; open: routing, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other check passed: size, design, structure, bench, coverage, crossings,
placement, equiv, grid, rtl, gatesim, mutants, lvs, drc, power, macros, parasitics,
corners, exceptions, constrained, sdc.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - setup, func (ps)
     - SS +4.0 (``tx_tready`` to ``u_stitcher.fill_count[2]``), TT +81.8, FF +129.5
   * - hold, func and shift (ps)
     - SS +25.1, TT +18.1, FF +11.9 (``u_stitcher.tdata_q[262]`` to ``tdata_q[278]``)
   * - setup, shift (ps)
     - SS +525.1, TT +644.3, FF +703.0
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
     - 0 shorts, 0 of 113,679 nets open, every port labelled (metal traced to the
       cells' pins; no device extraction on this kit)
   * - cells, area
     - 84,792 synthesized; 17,985 um\ :sup:`2` of placed cells; die 75,392
       um\ :sup:`2`

Own checks after the run: scan shift (16 chains, every one shifts 256 bits), unknown
outputs, SLVT share (9.2%, 10,074 of 110,073 cells), grid tracks, GDS layers, outline and
route rules (0 violations on 113,305 nets) pass; clock tree fails its own skew bound,
145.6 ps against 94.3 ps (listed as ``clock_skew_clk``), with insertion 417.2 ps, mean
346.5 ps.

The electrical failure and its fix
----------------------------------

The two pins are inputs of buffers that the ECO's third round added on a scan link from
``u_splitter`` registers: the link's wire ran 256 um round a payload macro between two
buffers 36 um apart, and a weak driver fed the other pin. Each ECO round measured before
it mended, so what the last round built was never measured; the flow's own count was 2
after the run and the stage did not print it. Commit c607fc2 ends the ECO with a limits
round that measures once more and mends each such net by a stronger driver, or, where
the driver is already strong, by a buffer beside the macro's long edge (run eco-limits).
On this run's ECO database it took the flow's count from 2 to 0, with setup at +4.6 ps,
hold at +12.4 ps at FF and no router violation.

That database was judged by a partial run, limits-signoff (``--only
electrical,slack,corners,parasitics``, out ``build/signoff/lim-timing``):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 2864 s
   PASS  parasitics   3 of 3 items passed, 2875 s
   PASS  slack        36 of 36 items passed, 2883 s
   PASS  corners      14 of 14 items passed, 2883 s
   figures: period_ns=0.943 setup_slack_ns=0.003798 hold_slack_ns=0.011912
   SIGNOFF PARTIAL txg (not signed off): 4 passed

That partial run judged a database made by running the limits round alone on this run's
saved ECO database (``ECO_ROUNDS=0``). The whole ECO stage of commit c607fc2, run afterwards
from this run's routed database (its three rounds and the limits round in one session),
wrote the same final DEF and netlist byte for byte. The stages before the ECO are
unchanged since 5a6868d, and this run rebuilt them as before. No whole run of commit
c607fc2 has been made: a whole run takes about three hours here, and the fix was ready too
late.
