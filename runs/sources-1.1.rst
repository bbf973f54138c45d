Release 1.1's sources in rtl/ and tb/ (sources-1.1)
===================================================

Up to commit fa3b4ba, rtl/ and tb/ held release 1.0's sources, and make applied release
1.1's change as a patch (``eco/txg-1.1.patch``) to a copy in ``build/eco/src``, which every
target of release 1.1 built from. The patch was applied to rtl/ and tb/ themselves with
``patch -p1``, and the patch, the copy and the second sign-off configuration were removed
(commit dba25fd). The folded files are exactly those that run signoff-1.1b built release 1.1
from: ``diff -r`` against that build's ``build/eco/src/rtl`` and ``build/eco/src/tb`` finds
no difference, and each of the 18 RTL files has the hash that its synthesis recorded in
``inputs.sha``.

Equivalence
-----------

The folded RTL was proved equal to signoff-1.1b's synthesized netlist (85,544 cells,
``build/eco/synth/txg.v`` of a clean clone of commit 51a777b) with the project's own target,
on 2026-12-25 from 21:56:07 to 21:56:47 UTC. ``build/sources-1.1/synth`` held copies of
that synthesis's ``liberty.txt`` and ``stages/``, which the target reads as the library list
and the proof's hints; ``$BUILD_11B`` stands for signoff-1.1b's build folder::

   make equiv SYNTH_DIR=build/sources-1.1/synth EQUIV_DIR=build/sources-1.1/equiv \
       EQUIV_NETLIST=$BUILD_11B/eco/synth/txg.v

The target's own lines::

   equivalence: scan_out taken off the ports of a copy of .../eco/synth/txg.v
   equivalence: findings of the reference (kind, count): warning 1, x 1,
   equivalence: exit 0

The checker found no difference: registers compared freely, both clocks listed, ``scan_en``
held at 0, glitch checks off, and the 21 macros compared at their pins (its closing lines
are in ``tools/logs/sources-1.1-equiv.txt``). The proof took 40 s of wall time and 1 min
32 s of processor time on eight threads. The reference's two findings are the removed
``scan_out`` port and x values, each the default arm of one of 41 parallel case
selections, which the job lets take any value.

.. list-table::
   :header-rows: 1

   * - Sources
     - Compared with
     - Outcome
   * - rtl/ after commit dba25fd
     - signoff-1.1b's synthesized netlist
     - equivalent, exit 0, 40 s
   * - rtl/ and tb/ after commit dba25fd
     - signoff-1.1b's ``build/eco/src``
     - identical (``diff -r``)

Checks on the folded sources
----------------------------

``make bench`` (``BENCH_JOBS=4``, 4 min 39 s) passed every run in both simulators and both
random-start runs. The workload gave 100.00% completion and payload lines, and the
short-packet run 90.53% and 90.72%, as in signoff-1.1b.

The frozen check of ``signoff/txg.toml``, whose start is now the committed reference
``signoff/txg_1.0_pins.def`` (rows, macros and pins of release 1.0's pin stage), was run
alone (``signoff run CONFIG --only frozen``) on signoff-1.1b's final layout, with a copy of
the configuration whose files name that build:

.. list-table::
   :header-rows: 1

   * - Start
     - Verdict
   * - ``signoff/txg_1.0_pins.def``
     - PASS, 4 of 4 items (ports, pins, pin_order, outline), 216 s
   * - a copy with ``tx_tvalid`` moved 5.76 um east
     - FAIL, 2 of 4: pins (1 change), pin_order (3 changes)
   * - a copy with the die 1.08 um taller
     - FAIL, 3 of 4: outline (die was 672.84 x 113.13, is 672.84 x 112.05)

The check reads the start as a netlist too and refuses one without a cell (``start.v holds
no cell in txg``), so the reference keeps the 21 placed macros. Its figures
``cells_added`` (110,840) and ``nets_rerouted`` then count every cell and net of the final
layout, and mean nothing; no limit or record reads them.

``make ci`` (run ci-sources-1.1, ``BENCH_JOBS=4``, commit bf4ae64, 18 min 2 s) passed all
eight steps. The function step passed design, bench (16 of 16), coverage and mutants.
Its synthesis wrote a netlist byte for byte equal to signoff-1.1b's (85,544
cells, 25,518 flip-flops, SHA-256 ``f76e39f0...``), placement ended at +20.4 ps at a
target density of 0.65, the placed netlist was proved equal to the RTL (exit 0), and the
early sign-off passed sdc, constrained, exceptions and placement. The lock check was not
applicable, because the clone had no lock folder beside it.

Not checked here: the whole sign-off run, the layout past placement and the hand-off views
of the folded sources, whose inputs are release 1.1's unchanged.
