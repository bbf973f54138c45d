Release-bars run of release 1.1 (release-1.1)
=============================================

``signoff run signoff/txg_eco.toml --release -j 8 --out build/eco/signoff/release`` ran
once on the build of run signoff-1.1b (the clean clone of commit 51a777b, its layout
unchanged), with that commit's sign-off configuration and signoff/pending and the
runs/signoff.csv that signoff-1.1b had just written, from 18:43 to 20:42 on 2026-12-25
(7,133 s). The hand-off views (handoff-1.1b), the routed picture and a timing probe of
the flow ran beside it in its first 20 minutes; nothing else shared the machine. The ``--release`` bars allow nothing
open, so the rows of signoff/pending that the plain run reports as open count against this
run.

``signoff/txg.toml`` is release 1.0's configuration: it judges the build of ``RELEASE=1.0`` (build/), which holds
release 1.0's RTL and layout. Release 1.1's configuration, with the same checks and limits
over release 1.1's build (build/eco) and its frozen check against release 1.0's pin stage,
is ``signoff/txg_eco.toml``, so that is the one run here.

Verdict: **SIGNOFF FAIL** (27 passed; failed: routing, goals; not applicable: lock, antenna,
rebuilt, levels, faults)

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 3055 s
   PASS  slack        36 of 36 items passed, 3076 s
   PASS  ir           2 of 2 items passed, 6602 s
   PASS  clocks       16 of 16 items passed, 7116 s
   ERROR routing      5 of 6 items passed, 7118 s
           error rules: openroad exited with 1: [ERROR DRT-0233] V9 does not have any vias.; see build/eco/signoff/release/routing/tile17.log [open: tool: the routing check' ...
   FAIL  goals        3 of 5 items passed, 0 s
           fail bench_short_completion_line_pct: 90.53 (at least 100) [open: 90.53% completions, the lowest over the short-packet run's 33 cases (512-byte entries at offset  ...
           fail bench_short_payload_line_pct: 90.72 (at least 100) [open: 90.72% payload, the lowest over the short-packet run's 33 cases (512-byte entries at offset 0x100 o ...
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL txg (not signed off): 27 passed; failed: routing, goals; not applicable: lock, antenna, rebuilt, levels, faults

The two failures are the two rows that the plain run signoff-1.1b reports as open, and
nothing else: the routing check's rule item, where the command's router stops on the cut
technology with DRT-0233 (the 'tool:' row), and the short-packet run's two line-rate
goals, 90.53% and 90.72% against 100%. The record check, which the plain run with
``--record`` leaves out, passed 19 of 19 items against runs/signoff.csv as signoff-1.1b
wrote it, and every figure of this run equals signoff-1.1b's (setup +7.7 ps at SS, hold
+11.3 ps at FF, 182.3 mW, 18,254 um\ :sup:`2` of placed cells). The routing check prints
ERROR here, since its rule item could not run, where the plain run prints OPEN for the same
item under its 'tool:' row. Every other check passed, as in signoff-1.1b. The release bars
are therefore not met, for the reasons that the README's release section lists.
