Hand-off views of release 1.1 (handoff-1.1)
===========================================

``make handoff`` built every view from ``build/eco/layout/final.odb`` of run signoff-1.1:
the layout that a clean clone of commit 1d92588 rebuilt from release 1.1's RTL (the layout
of run eco-d65, reproduced to the picosecond). It ran in that clone on 2026-12-25, beside
the sign-off run, in 2 min 23 s. The database hash in ``build/eco/handoff/manifest.txt`` is
``ca2a25c5...``.

.. list-table::
   :header-rows: 1

   * - View
     - Result
   * - abstract, pin order
     - 1,797 pins (1,093 north, 583 south, 86 west and 33 east, each edge in the
       order of its pin file, then ``VDD`` and ``VSS``), no shape above M7;
       ``pin_order.txt`` equals release 1.0's (handoff-6) line for line but for its
       header, which names the database
   * - netlists
     - ``txg.v`` without taps and fillers; ``txg_fill.v`` with every placed cell;
       ``txg_pg.v``, every cell with its supply pins
   * - SS, TT, FF
     - one session each, with the views' constraints (no driving cell); no
       connection fault in any extraction
   * - grid tracks
     - by length M5 13.97%, M6 13.58%, M7 23.93%, as on release 1.0; as whole
       tracks touched M5 15.96%, M6 24.46%, M7 23.93%

Timing of each session, from the views' constraints and the full extraction:

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst setup slack
     - Worst hold slack
     - clk arrival at its 25,446 clock pins
     - ev_clk arrival at its 119 clock pins
   * - SS
     - +21.5 ps
     - +22.9 ps
     - 231.8 to 336.5 ps
     - 99.3 to 106.1 ps
   * - TT
     - +120.1 ps
     - +18.6 ps
     - 179.8 to 257.7 ps
     - 76.3 to 82.3 ps
   * - FF
     - +162.2 ps
     - +5.0 ps
     - 151.1 to 214.9 ps
     - 63.3 to 69.2 ps

The worst hold path of the FF view runs from the input ``cpl_data[13]`` through one
buffer into slice 0's completion register: with the views' ideal input edge it keeps
5.0 ps, against +12.2 ps in the flow, whose constraints drive every input from a
``BUFx2``. The top's own driver adds its delay to this path. Against release 1.0
(handoff-6), ``clk`` arrives up to 61 ps earlier at SS and over a spread of 104.7 ps
instead of 146.3 ps, and ``ev_clk`` 58 to 79 ps earlier at the three corners.
