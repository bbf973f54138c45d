Hand-off views of the first routed layout (handoff-1)
=====================================================

``make handoff`` built every view from ``build/layout/final.odb``, the database that
the latest ECO stage wrote. That stage's log gave, after the ECO, a worst setup slack of -4.9 ps at SS, a worst hold slack of +0.3 ps at FF, and
288 router markers left. The database hash is in ``build/handoff/manifest.txt``
(``29dd0a29...``), and the GDS was checked to be merged from it.

.. list-table::
   :header-rows: 1

   * - View
     - Result
   * - abstract, pin order, netlist
     - 1,797 pins (1,795 signal ports on their edges in the order of the pin files, then
       ``VDD`` and ``VSS``), no shape above M7; 3 s
   * - SS, TT, FF
     - one session each, 45 s each with three side by side; SPEF of 195 MB each
   * - grid tracks
     - M5 13.49%, M6 11.88%, M7 23.86%, each under its limit
   * - whole run
     - 77 s on four jobs; a second ``make handoff`` with nothing changed took 2.5 s

The first extraction refused the layout: 71 nets touch another net's metal, the
shorts among the router's markers. The views are now extracted with the faults kept,
and the log warns and counts them, so the parasitics of those nets are rough until the
layout routes clean.

Timing of each session, with the views' constraints (no driving cell) and the full
extraction:

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst setup slack
     - Worst hold slack
     - ``clk`` tree in the model
   * - SS
     - +7.7 ps
     - +10.4 ps
     - 270.5 to 355.3 ps
   * - TT
     - +96.8 ps
     - +8.3 ps
     - 202.7 to 273.3 ps
   * - FF
     - +145.9 ps
     - +0.3 ps
     - 163.5 to 227.3 ps

The pin order check was seen to fail on the bad pin files in
``tests/cases/floorplan_check_pins`` (``make handoff-check-fails``): ``cpl_data[0]`` at 1.5 um
lies outside slice 1.

Setup at SS reads 12.6 ps better than the ECO's own report, because the inputs have no
driving cell here. Not checked: the views against sign-off (it has not run on this
layout), the static IR drop, and reading the views back into a top.
