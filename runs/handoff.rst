Hand-off views of the closure layout (handoff-5)
================================================

``make handoff`` built every view from ``build/layout/final.odb`` of run signoff-final,
the layout that a clean checkout of commit 5a6868d rebuilt from the RTL (the line-rate RTL
with the starvation fix, the hold flow of run hold-b and the port clock stage of run
port-clocks). That layout ends with a worst setup slack of +4.4 ps at SS in the flow's
timing, a worst hold slack of +12.4 ps at FF and no router violation; its sign-off verdict
is in runs/signoff-final.rst. The database hash in ``build/handoff/manifest.txt`` is
``0cc6b40c...``. The views took 2 min 54 s. Runs handoff-2 to handoff-4 built the same
views from grid-d, grid-e and lr-final.

.. list-table::
   :header-rows: 1

   * - View
     - Result
   * - abstract, pin order, netlist
     - 1,797 pins (1,093 north, 583 south, 86 west and 33 east, each edge in the
       order of its pin file, then ``VDD`` and ``VSS``), no shape above M7; the
       integration notes' pin table names the ports in the same order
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
     - 251.3 to 396.9 ps
     - 178.2 to 185.2 ps
   * - TT
     - +104.7 ps
     - +18.6 ps
     - 189.3 to 313.4 ps
     - 142.0 to 148.3 ps
   * - FF
     - +145.6 ps
     - +12.4 ps
     - 155.0 to 266.5 ps
     - 121.3 to 127.2 ps

The views' constraints leave out the driving cell, so ``tx_tready`` switches with an
ideal edge there, and SS setup reads +10.4 ps here against +4.4 ps in the flow, whose
constraints drive every input from a ``BUFx2``.
