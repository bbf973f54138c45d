Port skew of clk on release 1.1.2's layout (run port-skew-1.1.2)
================================================================

Run signoff-1.1.2b failed sign-off's clocks check on the port skew of ``clk`` at TT and FF:
52.8 ps and 55.7 ps against the budget of 5% of the period, 47.15 ps, with 25 of 1,542 port
registers over, all of them slice 2's completion input registers
(``u_paybuf.slice_lanes[2].u_slice.cpl_data_q``). At SS the same registers stood 45.8 ps
after the mean and passed. This record finds the cause, gives the fix and the figures of
each variant. Every variant starts from signoff-1.1.2b's placement (release 1.1.2, commit
928c624, ``5_place.odb``) and differs only from the clock tree stage on.

Cause
-----

The late registers hang on three leaves of slice 2's branch (``clk_slice2``) near the north
edge; the whole branch is late. In sign-off's FF path the branch's clock runs from the root
(x = 331 um) east to ``clkbuf_leaf_0_clk`` (434 um), back west to ``clkbuf_2_0__f_clk``
(317 um), to ``clkbuf_leaf_5_clk`` beside it, and then east again to the branch buffer
``clk_slice2_buffer`` (457 um): some 360 um of trunk for 126 um of distance. The last span of
about 150 um was routed over 227 um of M6 and M7 with detours round the congestion, and its
stage took 71.3 ps at FF. The builder balances the tree with its own wire estimate, which
prices that span far lower: at the clock tree stage the estimate put the registers 23 ps
after the mean at SS and 35 ps at FF, and the flow's extraction after the ECO 38 ps and
53 ps, against 48 ps and 59 ps in sign-off's extraction. A wire's delay holds across
corners while the cells' delays shrink, so the branch stands further from the mean at FF.

Fix
---

The clock tree stage (``flow/txg/cts.tcl``, ``flow/txg/port_clocks.tcl``; make variable
``CLOCK_TRUNK_STRAIGHTEN``, 1 from now on) does two things that the builder does not:

1. Once the tree is built, each buffer of the trunk above the branch buffers moves, from the
   root down and in two passes, to the middle between its driver and the centre of its
   loads. A detour is taken out and a long span is cut into two halves.
2. Before the port rounds, a leaf buffer whose port registers lie more than 30 ps after the
   mean (``PORT_CLOCK_LATE_PS``) leaves its net and hangs on the net one stage higher. The
   port rounds then give a stage back to any port register left more than 15 ps early.

Variants
--------

Figures are the flow's own: slack after the ECO stage, and the port registers' clock
arrival against the mean (the constraints' reference register) with the flow's extraction
of the ECO database, one corner loaded at a time (probe script of this run, outside the
tree). Read by the same probe from sign-off's own extraction, signoff-1.1.2b's latest port
registers stood 10 ps (SS) and 6 ps (FF) later than in the flow's, and port-skew-a's at FF
0.2 ps later (+36.4 ps; a sign-off run of the clocks check alone on port-skew-a was
stopped before its verdict, once that figure was read).

.. list-table::
   :header-rows: 1
   :widths: 16 36 16 16 16

   * - Variant
     - Clock tree stage
     - Setup SS / hold FF after the ECO (ps)
     - Port registers to the mean, slow (ps)
     - Port registers to the mean, fast (ps)
   * - signoff-1.1.2b
     - as committed at 928c624
     - +10.0 / +12.0
     - -20.7 to +40.9
     - -11.9 to +52.7
   * - port-skew-a
     - step 1 alone
     - +10.0 / +12.1
     - -29.7 to +37.9
     - -14.0 to +36.2
   * - port-skew-b
     - steps 1 and 2 (committed)
     - +10.0 / +12.3
     - -28.5 to +29.6
     - -13.7 to +23.7

In port-skew-a the straightened trunk brought slice 2's latest port registers from 38 ps to
17 ps after the mean at SS, but left slice 0's branch, at the west end, 24 to 38 ps late; its
port registers were not early enough for the port rounds to move, and nothing moved late
ones. Step 2 fed slice 0's five leaves from above their branch buffer (port-skew-b), and
the spread at the fast corner fell to 37.4 ps, from 50.2 ps with step 1 alone and 64.6 ps
on signoff-1.1.2b's tree. The committed flow is
port-skew-b; the whole run of release 1.1.2 on it is recorded in runs/signoff-1.1.2.rst.
