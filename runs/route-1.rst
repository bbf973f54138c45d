First route: markers at one register file's pin edge
====================================================

The route of the 22:53 placement (runs cts-1, route-1) reached global routing with 771
tracks of overflow against the 25% reduced capacity, which the router judged within what
detailed routing can fill (0.2% of the die above 100%, tightest at 181, 1 um). Setup read
-278.8 ps at SS on the global routes and -155.6 ps after repair; every failing end is a
scan port path:

.. code-block:: text

   scan_out[0] (output)                       -173.4 ps after the tree
   u_paybuf.read_data_q[29]/SI  (scan_in)     -114.9 ps
   u_paybuf.slice_lanes[0].u_slice.cpl_data_q[3]/SI  -111.0 ps

Chain 0 starts and ends in slice 0, 600 um from the scan pins on the east edge, and the
functional port budget is 380 ps. This is for the scan stitching to mend.

Detailed routing took 34 s on eight threads and stopped at 281 markers that no longer
fell. All of them lie in a 0.1 um column at x 341.0 to 341.1, y 76.5 to 108.5, the west
pin edge of u_paybuf.u_tag_mem1.u_macro:

.. code-block:: text

   150 Metal Spacing, 62 Short (M4 pin wires against the macro's VDD and VSS stripes),
    56 Lef58EolKeepOut, 8 Lef58SpacingEndOfLine, 5 Cut Spacing (V5)

The other register files route clean. An M5 strap pair at x 340.62, with its via stacks
to the rails, and an M7 strap over the pin edge leave the pins little room; the macro or
the straps must move. The stage then stopped at filler placement, which found no filler
for the RVT rows of the clock gates; fillers of all three threshold voltages are now given.
