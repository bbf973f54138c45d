Clock tree in one pass through the branch buffers
=================================================

The first tree (run cts-a) was built in three calls: the gated nets behind the 112 clock
gates, then the five branch nets, then the trunk from the clock pin to the branch buffers.
Each call balanced only its own nets, so the branches ended far apart at the slow corner:

.. code-block:: text

   u_splitter.held[11].w_iova[12]/CLK            370.7 ps  (centre, behind a gate)
   u_paybuf.slice_lanes[1].u_slice.edge_address[26]/CLK   471.5 ps  (slice 1)
   hold, w_iova[12] -> edge_address[26]/SI       -59.5 ps

Hold repair then met 17,000 failing ends and stopped at its limit of 19,616 buffers with
-52 ps left. The macro clock pins, hung straight on the nearest register's leaf net, had
99 ps of wire to them, because the leaf net had to run round the register file to reach
its pin edge.

The tree is now built in one call. The five branch buffers stay in place, and the builder
balances through them and through the clock gates. Each macro gets a leaf buffer of its
own, a copy of the leaf driver of its nearest ungated register, hung on that driver's
parent net and placed beside the macro's clock pins.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Setup WNS (SS)
     - Hold WNS (FF)
     - Hold buffers
   * - cts-a
     - three calls, macros on leaf nets
     - -65.3 ps
     - -52.2 ps
     - 19,616 (limit)
   * - cts-b
     - one call, macros on own leaf buffers
     - -41.4 ps
     - +5.9 ps
     - 20,802

The tree in cts-b has 333 to 371 ps of insertion delay at SS, 38 ps of skew and a largest
register clock slew of 53 ps at SS. The remaining setup miss is the clock gating check of
u_stitcher.u_output_gate from tx_tready: the gate's clock pin is reached 208 ps before the
registers' mean, because its 582 registers need three levels of tree, and the ICGx1 setup
time is 76 ps. The builder's -clone_clock_gates made no copy and -useful_skew 60 found
nothing to spend (run cts-c), so the gate is left to a split in the netlist.
