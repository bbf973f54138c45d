Hand-off views of release 1.1.2 (handoff-1.1.2)
================================================

``make handoff`` built every view from ``build/layout/final.odb`` of run signoff-1.1.2c:
the layout that a clean clone of commit 07fe32c built from release 1.1.2's RTL with the
clock tree stage of run port-skew-1.1.2 (the layout of run port-skew-b, reproduced to the
picosecond). It ran in that clone on 2026-12-27 from 11:35 to 11:38 UTC, before the
sign-off step of the same run; the sign-off step ran at commit 913c70f, which differs
from 07fe32c only in documents and the pending list, on the same layout. The database
hash in ``build/handoff/manifest.txt`` is ``1d02b53a...``. It replaces handoff-1.1.1
(runs/handoff-1.1.1.rst) for the current RTL.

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
     - by length M5 13.97%, M6 13.58%, M7 23.93%, as on releases 1.0 to 1.1.1; as
       whole tracks touched M5 15.96%, M6 24.46%, M7 23.93%

Timing of each session, from the views' constraints and the full extraction:

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst setup slack
     - Worst hold slack
     - clk arrival at its 26,721 clock pins
     - ev_clk arrival at its 119 clock pins
   * - SS
     - +11.6 ps
     - +25.5 ps
     - 228.0 to 340.2 ps
     - 128.5 to 136.5 ps
   * - TT
     - +106.1 ps
     - +18.2 ps
     - 175.3 to 256.6 ps
     - 100.1 to 106.3 ps
   * - FF
     - +150.2 ps
     - +12.3 ps
     - 145.6 to 212.1 ps
     - 83.9 to 89.4 ps

Against handoff-1.1.1, ``clk`` reaches 1,099 more clock pins (release 1.1.2's order
block), spreads over 112.2 ps at SS instead of 106.2 ps, and arrives 11 to 18 ps sooner at
every corner, since the straightened trunk takes no detour; ``ev_clk`` arrives 2 to 9 ps
later. The views' inputs have an ideal edge, and the top's driver adds its own delay to the
input paths. No view is committed.
