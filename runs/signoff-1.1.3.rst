Whole sign-off run of release 1.1.3 (signoff-1.1.3)
=====================================================

Release 1.1.3 changes the RTL of release 1.1.2 in the splitter, the payload buffer, the
stitcher and the order block (run workload-1.1.3, design review H12 to H14); the flow,
constraints, floorplan, pins and power grid are release 1.1.2's. A clean clone of commit
bfc14b7 built the layout with ``make layout-final`` on 2026-12-28 from 00:15 UTC, in about
eight minutes on eight cores. A clean clone of commit 0be1e20, which adds to bfc14b7 only the
pending list's new wording, ran ``make signoff SIGNOFF_FLAGS=--record`` from 00:32 UTC on the
same build folder, whose layout stages make found unchanged by their inputs' hashes. The
sign-off step took 4,816 s.

Verdict: **SIGNOFF OPEN** (26 passed; open: routing, goals; not applicable: lock, antenna,
rebuilt, levels, faults, record). The run wrote runs/signoff.csv (17 figures), committed as
written. Every check that ran passed but the two open ones: size, structure, design, bench,
placement, equiv, coverage, frozen, rtl, gatesim, grid, crossings, mutants (26 of 30 with the
draw ``all``, 18 of 20 with ``control``), drc (131,998 markers in 13 rule classes that stock
blocks break, not judged), power, electrical, parasitics, lvs, slack, corners, ir, macros,
exceptions, constrained, clocks and sdc. The routing check's rule item stopped again on
DRT-0233, so its 'tool:' row stays; the short-packet goals are 95.73% and 96.31%, as on release
1.1.2.

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-1.1.3
     - signoff-1.1.2c
   * - setup, func (ps)
     - SS +19.2 (``u_order.replaying[1]`` to ``u_splitter.compute_addr[32]``), TT +103.7, FF
       +148.0 (``tx_tready`` to ``u_stitcher.tdata_q[329]`` at TT and FF)
     - SS +8.0 (``tx_tready`` to ``u_stitcher.load_q``), TT +88.8, FF +136.1
   * - hold, func and shift (ps)
     - SS +21.4, TT +17.0, FF +9.8 (``u_issuer.tag_write_tag[0]`` to the write address of
       ``u_paybuf.u_tag_mem1``)
     - SS +22.9, TT +17.8, FF +12.1
   * - setup, shift (ps)
     - SS +590.4
     - SS +509.0
   * - ``clk`` port skew, limit 47.15 ps
     - SS 33.6, TT 32.8, FF 32.4; 0 of 1,539 over
     - SS 28.7, TT 26.7, FF 30.0; 0 of 1,542 over
   * - clock-pin slew at TT, limit 60 ps
     - 47.4 ps, 0 of 26,809 pins over
     - 42.3 ps
   * - worst slew, limit 0.32 ns
     - 0.288 ns at SS
     - 0.280 ns
   * - static IR drop, limit 3%
     - VDD 2.29%, VSS 2.70% at 186.9 mW
     - VDD 2.62%, VSS 2.75% at 187.2 mW
   * - cells at synthesis (sign-off's count)
     - 92,043
     - 91,523
   * - placed cells (own check slvt-share)
     - 114,409, 8.8% SLVT
     - 119,566, 9.7% SLVT
   * - LVS
     - 0 of 118,468 nets open, 0 shorts, 1,797 ports labelled
     - 0 of 123,685 nets open
   * - global-route overflow, router violations
     - 2,368 tracks, 0 violations (own check route-rules: 0 on 117,984 nets)
     - 2,456 tracks, 0 violations

The new layout has 5,157 fewer placed cells than release 1.1.2's on nearly the same
synthesized netlist; which kind of buffer went was not traced. Hold at FF is 2.3 ps closer to its
limit than on release 1.1.2, on a path into a tag memory's write address, and setup at SS
11.2 ps further from it. Of the own checks that followed, seven passed (scan-shift, 16 chains;
xcheck; slvt-share at 8.8%; grid-tracks; gds-layers; outline, with the starting utilization of
52.3% as a listed miss; route-rules) and clock-tree failed its own skew bound: 134.3 ps of
``clk`` skew against 94.3 ps (112.3 ps on release 1.1.2), from the order block's entry memory's
write clock, a macro clocked one tree stage early for hold, at 243.8 ps to the payload
buffer's read data register at 378.1 ps. The row ``clock_skew_clk`` lists it, and make
returned an error after the verdict.

Sign-off's function checks were repeated at commit e2c86be, whose directed test review13 has
the final form of its case ``oldest_behind_two`` (``make function``, its own output folder):
the same items passed, with the same six mutant survivors and the same figures. One survivor
is new, in release 1.1.3's logic of the order block: the issuer's valid held at 1 where a
queue's line mark is copied into its oldest mark (draw ``control``). The copy then also happens
in idle cycles, but only while the oldest mark is not read, so no port shows it; the project's
bench now checks the oldest mark internally and fails on a copy with that mutant in every run
tried (commit 847491a). The hand-off views of this layout are run handoff-1.1.3.
