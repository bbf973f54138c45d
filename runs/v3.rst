Clock gates split by region: dropped
====================================

After routing, the tree of run v2 spread far wider than its estimate (333 to 371 ps at
SS before routing, 38 ps of skew):

.. code-block:: text

   routed, SS, without derates: clk first 257.5 ps, last 360.4 ps, skew 102.9 ps, slew 88.2 ps
   mean register arrival 290.1 ps (SS), 177.6 ps (FF)

The late end is the 582 output registers behind u_stitcher.u_output_gate, whose gated tree
spans 220 um of the south edge in three levels; the early end includes fill_count in the
stitcher. The router's repair_clock_tree made one round worse (skew 114.9 ps, hold -13.8 ps)
and undid it.

Run v3 split each clock gate with more than 128 registers (eleven gates: the output,
partial and return gates and the eight skid slot gates) into copies of at most 96
registers each, by x, with the same clock, enable and test enable. The tree then routed
tighter, but the enables paid for it:

.. list-table::
   :header-rows: 1

   * - Run
     - Routed arrivals (SS)
     - Largest clock slew (SS)
     - Setup WNS after the ECO
     - Hold WNS (FF)
   * - v2, gates whole
     - 257.5 to 360.4 ps
     - 88.2 ps
     - -11.3 ps
     - +5.2 ps
   * - v3, gates split
     - 264.6 to 336.7 ps
     - 70.2 ps
     - -79.0 ps
     - +7.5 ps

Each enable now drives six or seven gates spread over 200 um, and the skid slot data and
the output gate's enable from tx_tready miss by 64 to 79 ps. The split was taken out; the
tree is built as in v2. The wide gated trees stay the cause of the remaining clock skew,
and their cure is in the netlist (a gate per region with its own enable register).
