Hand-off views of release 1.1 (handoff-1.1b)
=============================================

``make handoff`` built every view from ``build/eco/layout/final.odb`` of run signoff-1.1b:
the layout that a clean clone of commit 51a777b rebuilt from release 1.1's RTL (the layout
of run eco-gf2, reproduced to the picosecond). It ran in that clone on 2026-12-25 at 18:45,
beside the ``--release`` run. The database hash in ``build/eco/handoff/manifest.txt`` is
``3e2291f5...``. It replaces handoff-1.1 (runs/handoff-1.1.rst), whose layout failed
sign-off's clock-pin slew.

.. list-table::
   :header-rows: 1

   * - View
     - Result
   * - abstract, pin order
     - 1,797 pins (1,093 north, 583 south, 86 west and 33 east, each edge in the
       order of its pin file, then ``VDD`` and ``VSS``), no shape above M7;
       ``pin_order.txt`` equals handoff-1.1's, and so release 1.0's, line for line
       but for its header, which names the database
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
     - +11.4 ps
     - +28.1 ps
     - 266.7 to 353.1 ps
     - 110.6 to 116.4 ps
   * - TT
     - +122.3 ps
     - +17.3 ps
     - 207.4 to 283.2 ps
     - 85.2 to 91.8 ps
   * - FF
     - +164.9 ps
     - +12.2 ps
     - 174.1 to 245.0 ps
     - 70.8 to 77.9 ps

Against handoff-1.1, ``clk`` arrives 17 to 35 ps later at the three corners, with the
clock gates' feed buffers on the trunk beside the branch buffers, over a spread of 86.4 ps
at SS instead of 104.7 ps, and ``ev_clk`` 8 to 11 ps later. The FF view's hold slack of
5.0 ps on the input ``cpl_data[13]`` on handoff-1.1 is not repeated: the worst hold slack
of the FF view is +12.2 ps, as in the flow.
