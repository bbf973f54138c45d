Own checks on the placed and the first routed layout
====================================================

The project's own checks cover the targets that the sign-off command does not
measure. You run them with ``make own-checks CHECK_STAGE=final`` (or another stage
of ``build/layout``), and ``make own-checks-fails`` shows each of them failing on its
bad input in ``tests/cases/own_checks``. Each prints one PASS or FAIL line per item,
and the results of a stage go to ``build/checks/STAGE/summary.txt``.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Check
     - Reads
     - Passes when
   * - scan-shift
     - the stage's netlist, ``scan_chains.txt``
     - 256 random bits shifted at 100 MHz with ``scan_en`` high leave each of the
       16 chains after exactly its length, inverted where the chain file says so
   * - xcheck
     - the RTL, in four states
     - no valid, ready, ``desc_pause``, ``tx_tlast``, ``tx_tkeep`` or ``tx_tdest``
       is X or Z in 800 core cycles after reset, idle and then with a register
       write, three entries, one translation fault, its event and its resume
   * - slvt-share
     - the stage's database
     - at most 35% of the logic cells are SLVT (taps, fillers and macros aside)
   * - grid-tracks
     - the stage's database
     - supply straps take at most 15% of the M5 and M6 tracks and 25% of the M7
       tracks; writes the table, and for the final stage
       ``build/handoff/grid_tracks.txt``
   * - gds-layers
     - the stage's GDS, the platform's layer map
     - no shape on any datatype of M8, M9, V7 or V8, and shapes on M1 to M7
   * - outline
     - the floorplan database
     - the die is 6:1 (within 0.3) with its long edges north and south, and the
       netlist's cells with the macros fill 50% (within 2 points) of the core
       before placement
   * - clock-tree
     - the stage's database, the functional constraints
     - parasitics come from the routed wires, and at the slow corner the spread of
       clock arrivals over every register and macro clock pin is at most 10% of
       the clock's period, and the latest arrival at most half of it

A track counts as taken where a wire of the layer's least width would sit closer to
a strap than the spacing rule for that strap's width, and each track counts by the
length of it that straps take inside the core. The clock bounds (94.3 ps of skew and
471.5 ps of insertion for ``clk``, 200 ps and 1.0 ns for ``ev_clk``) are the
project's own; the port budgets count from the mean register arrival, and the
skew at the port registers is judged by sign-off alone.

Results
-------

The placed run read ``5_place`` of 23:00 and the routed run ``final`` of 23:08,
with the chain file of 22:58.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Check
     - Placed (``5_place``)
     - Routed (``final``)
   * - scan-shift
     - PASS, 16 chains (15 of 1,509 or 1,510 flip-flops, one of 103)
     - PASS, 16 chains, build 296 s, run under 1 s
   * - xcheck
     - PASS, 803 core and 380 event samples, 24 payload beats, 1 event
     - (RTL, same run)
   * - slvt-share
     - PASS, 337 of 88,360 cells, 0.4%
     - PASS, 405 of 114,347 cells, 0.4%
   * - grid-tracks
     - PASS, M5 13.82%, M6 11.84%, M7 23.86%
     - PASS, same figures
   * - gds-layers
     - FAIL, no GDS at this stage
     - PASS, no M8, M9, V7 or V8 shape; all of M1 to M7 drawn
   * - outline
     - PASS, die 665.982 x 111.240 um (5.99:1), 50.0% of 72,409.7 um\ :sup:`2`
     - (floorplan, same run)
   * - clock-tree
     - FAIL, no tree: the ``clk`` port drives 8,338 of 22,708 sinks
     - FAIL, the extractor refused the layout (62 faults); placement estimate
       below

The grid table handed off with the routed run:

.. code-block:: text

   layer  direction  pitch_um  tracks  straps tracks_touched  share_pct  limit_pct result
   M5     vertical      0.048   13829     384          1920      13.82       15.0 PASS
   M6     horizontal    0.064    1705      29           203      11.84       15.0 PASS
   M7     vertical      0.064   10372     225          2475      23.86       25.0 PASS

Clock figures
-------------

The extraction of ``final`` stopped on nets that touch the metal of other nets:

.. code-block:: text

   [WARNING RCX-0572] Net _025003_ touches metal of another net.
   [ERROR RCX-0577] 62 faults of the layout; no parasitics are kept.
   FAIL clock_parasitics extraction refused the layout (RCX-0577), figures below estimated from placement

These are the 62 shorts that the router left at the pin edge of
``u_paybuf.u_tag_mem1.u_macro``. The figures below are therefore estimates from
placement, at the slow corner, and stand only until a clean route extracts.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Stage
     - Clock
     - Skew (ps)
     - Latest arrival (ps)
     - Mean arrival (ps)
   * - ``6_cts``
     - ``clk``
     - 48.0
     - 381.0
     - 350.1
   * - ``6_cts``
     - ``ev_clk``
     - 1.6
     - 142.6
     - 141.9
   * - ``final``
     - ``clk``
     - 58.7
     - 352.1
     - 322.9
   * - ``final``
     - ``ev_clk``
     - 2.5
     - 127.9
     - 127.0

The latest ``clk`` pin is the write clock of the entry list macro
(``u_order.u_entry_mem.u_macro/wclk``), and the earliest a slice-edge register of
slice 3.

Bad inputs
----------

``make own-checks-fails`` ran on the placed stage, and every check failed at the
item that its bad input aims at:

.. code-block:: text

   FAIL scan_chain_3 1508 flip-flops, true, 119 of 256 bits differ
   FAIL xcheck_tx_tvalid unknown in 100 of 803 samples after reset
   FAIL slvt_share 3 of 4 cells SLVT, 75.0% (at most 35%)
   FAIL grid_M5 1 straps take 23.45% of 371 tracks (at most 15%), 87 tracks touched
   FAIL gds_no_M8 1 shapes on layer 80
   FAIL outline_aspect die 1.00:1, width over height (6 +- 0.3, long edges north and south)
   FAIL clock_skew_clk 235.3 ps (at most 94.3, 10% of 943.0)

With the chain file's polarity of chain 3 alone changed, all 256 bits of that chain
differed, so the scan check sees both the length and the inversion.

What is open
------------

* clock-tree fails on ``final`` until the route is free of shorts; its figures are
  placement estimates.
* The scan check simulates shift only. Its cells come from the kit's typical Liberty,
  with the project's own model of the clock gate, which Liberty gives as a state
  table. Capture is not simulated, because capture at speed is not a required mode.
* The unknown-output check runs on the RTL, not on a netlist.
