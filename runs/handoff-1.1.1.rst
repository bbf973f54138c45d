Hand-off views of release 1.1.1 (handoff-1.1.1)
================================================

``make handoff`` built every view from ``build/layout/final.odb`` of run signoff-1.1.1: the
layout that a clean clone of commit 7abd7df rebuilt from release 1.1.1's RTL (the layout of
run layout-1.1.1a, reproduced to the picosecond). It ran in that clone on 2026-12-26 from
12:49 to 12:55 UTC, beside the sign-off step of the same run. The database hash in
``build/handoff/manifest.txt`` is ``cbad3b15...``. It replaces handoff-1.1b
(runs/handoff-1.1b.rst) for the current RTL.

.. list-table::
   :header-rows: 1

   * - View
     - Result
   * - abstract, pin order
     - 1,797 pins (1,093 north, 583 south, 86 west and 33 east, each edge in the
       order of its pin file, then ``VDD`` and ``VSS``), no shape above M7; the
       pin document check passed on every edge
   * - netlists
     - ``txg.v`` without taps and fillers; ``txg_fill.v`` with every placed cell;
       ``txg_pg.v``, every cell with its supply pins
   * - SS, TT, FF
     - one session each, with the views' constraints (no driving cell); no
       connection fault in any extraction
   * - grid tracks
     - by length M5 13.97%, M6 13.58%, M7 23.93%, as on releases 1.0 and 1.1; as
       whole tracks touched M5 15.96%, M6 24.46%, M7 23.93%

Timing of each session, from the views' constraints and the full extraction:

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst setup slack
     - Worst hold slack
     - clk arrival at its 25,622 clock pins
     - ev_clk arrival at its 119 clock pins
   * - SS
     - +10.9 ps
     - +23.6 ps
     - 245.5 to 351.7 ps
     - 124.5 to 127.6 ps
   * - TT
     - +112.0 ps
     - +18.3 ps
     - 188.2 to 272.4 ps
     - 97.2 to 99.7 ps
   * - FF
     - +151.4 ps
     - +8.7 ps
     - 156.7 to 229.7 ps
     - 81.6 to 84.0 ps

Against handoff-1.1b, ``clk`` spreads over 106.2 ps at SS instead of 86.4 ps, its earliest
pins arrive 21.2 ps sooner, and ``ev_clk`` arrives 11 to 14 ps later. The FF view's worst
hold slack, +8.7 ps, is 3.6 ps below the flow's figure for the same database (+12.3 ps,
timed with the inputs' driving cell); its path was not looked up. The views' inputs have an
ideal edge, and the top's driver adds its own delay to the input paths. No view is committed.
