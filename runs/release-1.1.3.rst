Release-bars run of release 1.1.3 (release-1.1.3)
=================================================

``signoff run signoff/txg.toml --release -j 8 --out build/signoff/release`` ran once on the
build of run signoff-1.1.3 (the layout of commit bfc14b7, unchanged), from a clean clone of
commit f3c09d5 with that commit's configuration, signoff/pending and the runs/signoff.csv
that signoff-1.1.3 wrote, from 02:46 to 04:11 UTC on 2026-12-28 (5,061 s), alone on the
machine. The ``--release`` bars allow nothing open, so the rows of signoff/pending that the
plain run reports as open count against this run.

Verdict: **SIGNOFF FAIL** (27 passed; failed: routing, goals; not applicable: lock, antenna,
rebuilt, levels, faults)

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 5047 s
   PASS  sdc          23 of 23 items passed, 5049 s
   ERROR routing      5 of 6 items passed, 5061 s
           error rules: openroad exited with 1: [ERROR DRT-0233] V9 does not have any vias.; see build/signoff/release/routing/tile17.log [open: tool: the routing check' ...
   FAIL  goals        3 of 5 items passed, 0 s
           fail bench_short_completion_line_pct: 95.73 (at least 100) [open: 95.73% completions, the lowest over the short-packet run's 33 cases ...
           fail bench_short_payload_line_pct: 96.31 (at least 100) [open: 96.31% payload, the lowest over the short-packet run's 33 cases ...
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL txg (not signed off): 27 passed; failed: routing, goals; not applicable: lock, antenna, rebuilt, levels, faults

The two failures are the two rows that the plain run signoff-1.1.3 reports as open, and
nothing else: the routing check's rule item, where the command's router stops on the cut
technology with DRT-0233 (the 'tool:' row), and the short-packet run's two line-rate goals,
95.73% and 96.31% against 100%. The record check, which the plain run with ``--record``
leaves out, passed 19 of 19 items against runs/signoff.csv as signoff-1.1.3 wrote it. The
routing check prints ERROR here where the plain run prints OPEN for the same item under its
'tool:' row. Every other check passed, as in signoff-1.1.3. The release bars are therefore
not met, and release 1.1 stays the last released commit.
