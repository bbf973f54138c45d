Hand-off views of the release layout (handoff-3)
================================================

``make handoff`` built every view from ``build/layout/final.odb`` of run grid-e, the
layout of the flow at commit 665c5b9, whose ECO stage mends hold up to 10 ps. That
stage left a worst setup slack of +15.0 ps at SS, a worst hold slack of +10.6 ps at
FF and no router violation. The database hash in ``build/handoff/manifest.txt`` is
``2cf78d16...``. Run handoff-2 built the same views from grid-d, whose figures
differ only in hold.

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
     - +15.1 ps
     - +23.7 ps
   * - TT
     - +111.7 ps
     - +15.1 ps
   * - FF
     - +153.0 ps
     - +9.8 ps

Extraction found no connection fault at any corner. On grid-d the same sessions
read +0.8 ps of FF hold, where sign-off read -0.7 ps on one end.
