Release-bars run on the release layout (release-1.0)
====================================================

``signoff run signoff/txg.toml --release -j 8 --out build/signoff/release`` ran once on the
build of run signoff-release (the clean clone of commit 5b0eb26, its layout unchanged), with
the sign-off configuration, signoff/pending and runs/signoff.csv of commit 2284aef, from
01:10 to 03:50 on 2026-12-25 (159.4 min). The ``--release`` bars allow nothing open, so the
rows of signoff/pending that the plain run reports as open count against this run. For part
of its time a CI run and the hand-off views shared the machine.

Verdict: **SIGNOFF FAIL** (26 passed; failed: routing, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults)

.. code-block:: text

   PASS  ir           2 of 2 items passed, 4205 s
   PASS  electrical   13 of 13 items passed, 4283 s
   ERROR routing      5 of 6 items passed, 4294 s
           error rules: openroad exited with 1: [ERROR DRT-0233] V9 does not have any vias.; see build/signoff/release/routing/tile17.log [open: tool: the routing  ...
   PASS  slack        36 of 36 items passed, 4299 s
   PASS  clocks       16 of 16 items passed, 9546 s
   FAIL  goals        4 of 5 items passed, 0 s
           fail bench_payload_line_pct: 99.32 (at least 100) [open: 99.32% payload, the lowest over the workload's four seeds (100.00% on seed 1; completions 100.0 ...
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL txg (not signed off): 26 passed; failed: routing, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The two failures are the two rows that the plain run signoff-release reports as open, and
nothing else: the routing check's rule item, where the command's router stops on the cut
technology with DRT-0233 (the 'tool:' row), and the workload's payload figure, 99.32%
against 100%. The record check, which the plain run with ``--record`` leaves out, passed 19
of 19 items against the committed runs/signoff.csv, and every figure of this run equals
signoff-release's (setup +3.8 ps at SS, hold +11.9 ps at FF, port skew 45.3 ps, IR 2.18%
and 2.65%), except the RTL simulation's run time. The routing check prints ERROR here, since its rule
item could not run, where the plain run prints OPEN for the same item under its 'tool:' row.
Every other check passed, as in signoff-release. The release bars are
therefore not met, for the reasons that the README's release section lists.
