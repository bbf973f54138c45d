Port registers at the mean clock arrival (run port-clocks)
==========================================================

Layout lr-final missed setup at the slow corner by 13.7 ps in sign-off (run lr-signoff),
on 131 ends behind ``tx_tready``. This record finds the cause and gives the fix, with the
figures of each variant. All variants start from lr-final's placement (RTL at commit
173d7cc, ``5_place.odb`` of flow commit 1c53377) and differ only in the clock tree stage
and the ECO stage; the figures are the flow's own, from its extraction, at the slow (SS)
and fast (FF) corners.

Cause
-----

The port budgets count from the mean clock arrival at the registers (section Ports of the
specification; the constraints take the register nearest the mean as the reference pin).
The input's delay is added to that register's late arrival, and the capture register is
timed at its early arrival, so with the 5% derates each input path loses about 30 ps at
SS on top of the tree's own spread. On lr-final the mean was 349.0 ps at SS, while the
transmit output registers that capture the ready input sat about 23 ps before it
(``u_stitcher.tkeep_q[43]`` at 326.4 ps, late arrival, extracted; 275 ps early arrival in
sign-off's path). The builder balances the gated trees against the free branches only
coarsely: the gated trees (clock gate and three buffers) end later than the free ones, so
the mean lies late and the free port registers early.

The path itself is short in logic: the ready pin, one gate for the load condition, a
buffer tree to the 582 output registers, the stitcher's read pointer and fill count, and
the registers' input multiplexers (section Read path, edge 6). Its 273 ps at SS are mostly
the fan-out tree.

Fix
---

The clock tree stage (``flow/txg/port_clocks.tcl``, sourced by ``cts.tcl`` once the hold
classes are mended) does two things, each timed again after its buffers are placed:

1. Registers on port paths of ``clk`` (the capture registers of every budgeted input and
   the launch registers of every output, 1,518 of them) that the tree clocks more than
   15 ps before the mean get one more buffer stage, shared by the port registers of their
   leaf net, in up to three rounds.
2. Capture registers whose input path has less than 40 ps of setup slack, whose own paths
   keep 40 ps plus a stage, and that stay within the mean plus 5% of the period less 7 ps,
   get one stage of useful skew.

The ECO stage prices the period higher against area in its repair (the repair had stopped
short of its target with a quarter of the core free), repairs setup up to 10 ps, and runs
up to three rounds.

Variants
--------

.. list-table::
   :header-rows: 1
   :widths: 12 40 16 16 16

   * - Variant
     - Clock tree and ECO
     - Setup SS (ps)
     - Hold SS / FF (ps)
     - Port registers to the mean, SS (ps)
   * - lr-final
     - no port stage; ECO 2 rounds, setup margin 2
     - -15.6
     - +23.1 / +10.1
     - -42.9 to +28.2
   * - port-b
     - step 1 with a 5 ps tolerance, no useful skew; ECO 2 rounds, margin 2
     - -2.2
     - +26.5 / +10.0
     - -29.5 to +24.5
   * - port-a
     - steps 1 (15 ps) and 2 (566 registers on 33 leaf nets); ECO 2 rounds, margin 2
     - -0.02
     - +23.9 / +12.3
     - -36.0 to +42.1
   * - port-c
     - port-a with a third ECO round
     - +1.0
     - +23.8 / +12.4
     - -36.0 to +42.1
   * - port-d
     - port-c with the repair's price of period raised
     - +1.3
     - +23.6 / +12.4
     - not read
   * - port-e
     - port-d with the ECO's setup margin at 10 ps (the committed flow)
     - +4.4
     - +23.5 / +12.4
     - -34.6 to +43.5

The port-register spread is read on each final database with extracted wires, as the
latest arrival at the clock pins of the 1,518 port registers against the constraints'
reference pin; sign-off's clock check holds it to 5% of the period (47.2 ps). Variant
port-a's global route read -174 ps and its detailed route left 105 violations, which the
first ECO round cleared; the useful-skew stage put hold buffers on the data inputs of some
output registers, whose capture now comes after the skid buffer's.

The ready input's tree also reaches the stitcher's read pointer and fill count, which keep
their place in the tree (their own paths to the skid buffer's read leave no room for a
later clock).

Variant port-e is the committed flow. Two weaknesses stay with it: the latest port register
(``u_stitcher.tdata_q[99]``, with useful skew) lies 43.5 ps after the mean at SS in the
flow's extraction, within 3.7 ps of sign-off's 47.2 ps bound, and the flow's setup margin
of 4.4 ps rests on its own extraction, which read 1.9 ps worse than sign-off's on lr-final.
The steps before the fix that did not close the miss: two ECO rounds on lr-final (-34.6 to
-15.6 ps), and two placement regions that held the output registers or the whole stitcher
between the south edge's pin span (runs place-r1 and place-r2, -512 and -559 ps).

The whole run signoff-final rebuilt variant port-e from a clean clone of commit 5a6868d (the
same final DEF and netlist) and judged it: setup +4.0 ps at SS, and the ``clk`` port registers
within 45.3 ps of the mean at SS against the clock check's 47.15 ps, both passing
(runs/signoff-final.rst).
