Power grid over the register files
==================================

The whole run signoff-freeze measured 4.37% of static drop on ``VDD`` against the
3% limit, at 182 mW. The worst point was the register file
``u_tracker.u_result_mem.u_macro`` (30.6 mV), with the other four register files
next (20.0 to 25.9 mV), while the cells around them dropped 12 to 19 mV. The
macros take 128 of the 182 mW: each register file counts 0.8 mW from the
specification and about 5.8 mW of clock-pin power from its Liberty (1.345 pJ per
edge on each of its two clock pins), and each 256x128 macro 3.0 mW from the
specification and 3.0 mW from its Liberty.

The solver puts a macro's current on its M4 supply stripes at the macro's centre.
At the core's pitches only one or two ``VDD`` M5 straps cross a register file, so
one strap carried up to 9.5 mA from 22 stripes to two M6 straps, and the drop
inside the file's outline was as large as the drop from the strip's edge to it.

.. list-table::
   :header-rows: 1

   * - Run
     - Grid over the register files
     - Drop on ``VDD``
     - Setup (SS) / hold (FF) after the ECO
   * - signoff-freeze
     - the core's straps only
     - 4.37% (sign-off)
     - +15.8 / +4.6 ps
   * - grid-a
     - a macro grid of half pitches, which cut the core's straps at each file
     - worse at two files (estimate), dropped at placement
     -
   * - grid-b
     - one extra M5 and M6 strap in each gap between the core's
     - 3.20% (sign-off ``ir`` alone)
     - +19.1 / +8.9 ps
   * - grid-c
     - three extra straps in each gap
     - 2.91% (estimate)
     - +16.1 / +8.4 ps
   * - grid-d
     - grid-c, with the core's M6 straps at 13% of the tracks (from 12%)
     - 2.18% (estimate), 2.65% on ``VSS``
     - +12.9 / +4.4 ps

The estimates come from the same static analysis that sign-off runs, on the DEF of
each layout, fed at both ends of every M7 strap, with the instance powers of
signoff-freeze. On grid-b it gave 3.20%, as sign-off did.

The extra straps have the core's widths and reuse the vias that the grid already
has at such crossings, so they need no new via rules. They end at each file's
outline, and the M5 ones keep clear of the file's pin edge. grid-a was dropped
because a macro grid removes the core's straps over the macro, so a file then
reaches the rest of the grid only through the one or two M7 straps above it.

grid-d is the release layout (flow at commit 8475938; 0 router violations,
115,011 cells). The grid takes 13.96% of the M5 tracks, 13.58% of M6 and 23.93%
of M7 (own check grid-tracks). Its sign-off figures are in the whole run
signoff-rel.
