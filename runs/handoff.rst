Hand-off views of the release layout (handoff-6)
================================================

``make handoff`` built every view from ``build/layout/final.odb`` of run signoff-release,
the layout that a clean checkout of commit 5b0eb26 rebuilt from the RTL (the line-rate RTL
with the starvation fix, the hold flow of run hold-b, the port clock stage of run
port-clocks and the ECO's limits round of run eco-limits). That layout ends with a worst
setup slack of +4.6 ps at SS in the flow's timing, a worst hold slack of +12.4 ps at FF,
no slew or capacitance violation and no router violation; its sign-off verdict is in
runs/signoff-release.rst. The database hash in ``build/handoff/manifest.txt`` is
``d206b480...``. The views took 2 min 28 s, beside the sign-off run, and 2 min 7 s when
they were built again with the two netlists that this build added (the netlist with taps
and fillers, and the power-aware netlist); every figure below is the same in both builds.
Runs handoff-2 to handoff-5 built the other views from grid-d, grid-e, lr-final and
signoff-final.

.. list-table::
   :header-rows: 1

   * - View
     - Result
   * - abstract, pin order
     - 1,797 pins (1,093 north, 583 south, 86 west and 33 east, each edge in the
       order of its pin file, then ``VDD`` and ``VSS``), no shape above M7; the
       integration notes' pin table names the ports in the same order
   * - netlists
     - ``txg.v`` without taps and fillers; ``txg_fill.v`` with every placed cell
       (1,010,531 taps, end caps and fillers among them); ``txg_pg.v``, every cell
       with its supply pins, as a layout-versus-netlist comparison reads it
   * - SS, TT, FF
     - one session each, with the views' constraints (no driving cell); no
       connection fault in any extraction
   * - grid tracks
     - by length M5 13.97%, M6 13.58%, M7 23.93%, each under its limit; as whole
       tracks touched M5 15.96%, M6 24.46%, M7 23.93%

Timing of each session, from the views' constraints and the full extraction:

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst setup slack
     - Worst hold slack
     - clk arrival at its 25,004 clock pins
     - ev_clk arrival at its 119 clock pins
   * - SS
     - +10.4 ps
     - +23.5 ps
     - 251.3 to 397.6 ps
     - 178.2 to 185.2 ps
   * - TT
     - +102.3 ps
     - +18.6 ps
     - 189.3 to 314.1 ps
     - 142.0 to 148.3 ps
   * - FF
     - +145.4 ps
     - +12.4 ps
     - 155.0 to 267.1 ps
     - 121.3 to 127.2 ps

The views' constraints leave out the driving cell, so ``tx_tready`` switches with an
ideal edge there, and SS setup reads +10.4 ps here against +4.6 ps in the flow, whose
constraints drive every input from a ``BUFx2``.
