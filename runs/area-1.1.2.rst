Starting utilization of release 1.1.2 (run area-1.1.2)
======================================================

Release 1.1.2's synthesized cells and macros fill 52.3% of the core before placement,
against the floorplan's 50 +- 2% (own checks floorplan and outline). The outline is
release 1.0's, fixed at RTL freeze, so the figure can only come down through the cells.
This run looked for the area. Every figure is synthesis's cell area in um2 of one build
of the named RTL with the tree's synthesis script (commit f72e355, 2026-12-27); the
outline check's core is 73,701.0 um2 and its macros 23,650.6 um2, so 52.0% allows at
most 14,674 um2 of cells. The simulation figures come from the Verilator build of the
tree's bench: the default chain (``+test=workload``), the specification's mix on seeds
1 to 40 in each queue order (``+mix=plan``), the default mix alone on seeds 1 to 40,
and the short-packet run. Patches of the variants are in ``runs/probes/area-1.1.2``.

.. list-table::
   :header-rows: 1
   :widths: 34 12 10 44

   * - RTL
     - Cells (um2)
     - Start
     - Simulation
   * - release 1.1.2 (6a062ae)
     - 14,867.6
     - 52.3%
     - chain 100.00%; specification's mix 0 of 80 miss; default mix alone 5 of 40 miss
       (lowest 99.10%); short run 95.73/96.31%
   * - the offer by line distance tied off (count only)
     - 14,153.0
     - 51.3%
     - not run; release 1.1.1 gave 14,133.5
   * - its comparisons replaced by a parity of the same registers (count only)
     - 14,829.6
     - 52.2%
     - not run
   * - synthesis with its longer search, which also keeps the better of two builds
     - 14,767.4
     - 52.1%
     - not run
   * - synthesis that weighs area above the clock
     - 14,846.4
     - 52.2%
     - not run
   * - one packet a queue (``one-packet.patch``): the marks of the packet before dropped,
       offers only with one whole packet issued
     - 14,668.7
     - 51.99%
     - chain fails (99.32% payload); specification's mix 1 of 80 miss (98.51%); default mix
       alone 30 of 40 miss (lowest 97.83%); short run 95.73/96.31%
   * - as before, and only while no later packet of the queue issues
       (``one-packet-started.patch``)
     - 14,611.9
     - 51.9%
     - chain fails (99.51%); specification's mix 2 of 80 miss (lowest 96.75%); default mix
       alone 30 of 40 miss (lowest 98.93%); short run 95.73/96.31%
   * - the marks and line counts behind two clock gates a queue, the stitcher's lag in one
       count, the order block's credit in 10 bits (``gated-marks.patch``; the same function)
     - 14,733.8
     - 52.1%
     - not run (no change of function)
   * - as before, with the marks in 11 bits and the line counts in 9
     - 14,734.0
     - 52.1%
     - not run
   * - the gated form with the longer search
     - 14,733.8
     - 52.1%
     - not run

Findings
--------

- The offer by line distance costs 715 um2, 1,099 flip-flops among them; its comparisons
  only about 38 um2. The rest is the registers and the logic that writes them: the marks
  and line counts of the last two packets of each of sixteen queues, their sums and the
  count of whole packets issued.
- The marks of the packet before are what keeps line rate: without them the bench's
  default chain and 30 of 40 seeds of the default mix miss, and so do one or two seeds of
  the specification's mix. Both forms that fit under 52.0% were dropped.
- The forms that keep the function reach 52.1% at best, as does synthesis's longer search;
  weighing area above the clock gains 21 um2. The narrower counts change the area by less than a build's
  own spread.
- None reaches 52.0% with the function kept, so release 1.1.2's RTL stays as it is, and
  its 52.3% stands as a listed miss: the floorplan and outline checks print it as MISS
  while the start_utilization row of signoff/pending names that very figure, and fail on
  any other figure (bad-input case ``tests/cases/pending_moved``).
