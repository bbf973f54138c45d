Hand-off views of the release layout (handoff-2)
================================================

``make handoff`` built every view from ``build/layout/final.odb`` of run grid-d, the
layout that the whole run signoff-rel judges (flow at commit 8475938). The ECO stage
of that layout left a worst setup slack of +12.9 ps at SS, a worst hold slack of
+4.4 ps at FF and no router violation. The database hash in
``build/handoff/manifest.txt`` is ``a2a99805...``.

.. list-table::
   :header-rows: 1

   * - View
     - Result
   * - abstract, pin order, netlist
     - 1,797 pins (1,093 north, 583 south, 86 west and 33 east, each edge in the
       order of its pin file, then ``VDD`` and ``VSS``), no shape above M7
   * - SS, TT, FF
     - one session each, with the views' constraints (no driving cell); SPEF of
       196 MB each
   * - grid tracks
     - M5 13.96%, M6 13.58%, M7 23.93%, each under its limit

Timing of each session, from the views' constraints and the full extraction:

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst setup slack
     - Worst hold slack
   * - SS
     - +15.2 ps
     - +5.8 ps
   * - TT
     - +111.7 ps
     - +5.0 ps
   * - FF
     - +155.1 ps
     - +0.8 ps

The ECO stage read +4.4 ps of FF hold on the same layout with the functional
constraints, which keep the driving cells.
