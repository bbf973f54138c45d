Hand-off views of release 1.1.3 (handoff-1.1.3)
================================================

``make handoff`` built every view from ``build/layout/final.odb`` of run signoff-1.1.3: the
layout that a clean clone of commit bfc14b7 built from release 1.1.3's RTL with the flow of
release 1.1.2. It ran in that clone on 2026-12-28 from 01:34 to 01:36 UTC, while the
sign-off step of the same run was checking the clocks, on the same layout. The database
hash in ``build/handoff/manifest.txt`` is ``b98ce71c...``. It replaces handoff-1.1.2
(runs/handoff-1.1.2.rst) for the current RTL.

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
     - by length M5 13.97%, M6 13.58%, M7 23.93%, as on releases 1.0 to 1.1.2; as
       whole tracks touched M5 15.96%, M6 24.46%, M7 23.93%

Timing of each session, from the views' constraints and the full extraction:

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst setup slack
     - Worst hold slack
     - clk arrival at its 26,737 clock pins
     - ev_clk arrival at its 119 clock pins
   * - SS
     - +11.0 ps
     - +22.6 ps
     - 215.2 to 349.5 ps
     - 110.6 to 117.0 ps
   * - TT
     - +117.2 ps
     - +17.6 ps
     - 163.9 to 267.2 ps
     - 85.0 to 93.2 ps
   * - FF
     - +159.9 ps
     - +11.1 ps
     - 136.2 to 223.4 ps
     - 70.7 to 79.9 ps

Against handoff-1.1.2, ``clk`` reaches 16 more clock pins (the order block's flag of a
known oldest mark, one a queue), spreads over 134.3 ps at SS instead of 112.2 ps, from an
earliest pin 12.8 ps sooner and a latest 9.3 ps later, and ``ev_clk`` arrives 18 to 20 ps
sooner at SS. The layout was built anew from release 1.1.3's synthesis, so the tree differs
throughout. The views' inputs have an ideal edge, and the top's driver adds its own delay to
the input paths. No view is committed.
