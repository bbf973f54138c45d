Final back-end run and its sign-off
===================================

The clock tree, routing and ECO ran on the placement whose scan chains go out along their
band and back to the east edge and whose M5 straps keep clear of the macro pin edges. The
tree is built in one pass through the five branch buffers (slice 0, slice 1, centre, slice
2, slice 3), with every macro on a leaf buffer of its own. Slew and capacitance are now
repaired on the scan enable tree as well, with a 20% margin before routing and 10% in the
ECO, because the first timing sign-off found 21 pins over Liberty's 320 ps limit there and
on data nets that the routes had lengthened.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (SS)
     - Hold WNS (FF)
     - Router markers
   * - clock tree (estimated wires)
     - -16.2 ps
     - +5.6 ps
     -
   * - routed, extracted
     - -9.1 ps
     - +1.9 ps
     - 278
   * - after the ECO (flow's extraction)
     - -4.9 ps
     - +0.3 ps
     - 288
   * - sign-off, func
     - -8.4 ps
     - -0.4 ps
     -

Global routing reported 762 tracks of overflow against the 25% reduced capacity and judged
it within what detailed routing can fill (0.3% of the die above 100%, tightest at 181, 2 um).
The design has 119,304 cells (no fill or taps) of 18,128 um2, of which 32,182 are hold
buffers and 1,417 clock buffers.

Sign-off (the whole run, build/signoff/txg) judged the layout as below; the report lines are
in runs/signoff-excerpt.txt.

- Setup misses only at the output clock gate's enable from tx_tready (-8.4 ps, SS). The gate's
  582 registers need three levels of tree behind it, so its clock pin is reached about
  200 ps before their mean. Splitting the gate in the layout (run v3) cost more on the
  enables than it gained; a gate per region with its own enable register in the RTL is the cure.
- Hold misses by 0.4 ps at FF on one path into u_paybuf.read_data_q[222]. A second ECO round
  on this database, tried on a copy, raised the FF hold slack to +8.7 ps with setup unchanged
  (-5.0 ps); the stage runs one round, so it is not in this layout.
- One pin over the slew limit at SS (_086904_/A, 333 ps against 320).
- LVS: three shorts (VDD and VSS to the pin nets of u_paybuf.u_tag_mem1, and one signal pair),
  and DRC: M5.S.2 and V5.S.1-2-3 at the same macro's west pin edge (341.05, 104.3) and at the
  crowded south edge of slice 1 (183.1, 4.7). The 278 router markers are at that pin edge:
  an M5 track runs through every pin of the macro (placed at x 341.045), so the router drops
  V4 onto the pins and the via's M4 reaches the macro's own supply stripes 48 nm inside the
  edge. The macro's x must put its pin span between two M5 tracks, as the other register
  files happen to be.
