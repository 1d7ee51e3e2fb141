Clock tree
==========

The tree of route-2 ran its trunk up the notch's left face and along the band under the SRAM row, and left 4 to 6 ps of insertion margin. With the spectrum unit's second clock gate (commit 736d6e5) the same flow measured 357.7 ps, over the 350 ps limit, with u_front/u_avg_slice2/use_wrap[5] as the latest sink. The margin was too thin for placement noise, so both trunks were built on one placement through detailed routing and compared.

Trunk
-----

route-3 and route-4 ran `make gds` on the RTL and flow of commit 736d6e5 on four threads, the first with CTS_TRUNK_ON_NOTCH = 1 and the second with 0, which keeps the trunk as the tree builder lays it, straight through the left arm. Synthesis, floorplan and placement were identical. Clock figures are from `make clock-report` (slow corner, flow's extraction), timing from `make route-report`, hold buffers from scripts/hold_classes.py on the routed netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3, notch face
     - route-4, left arm
   * - insertion from clk_hi, func_hi (ps)
     - 312.2 to 357.7
     - 291.6 to 321.7
   * - insertion from clk_lo, func_lo (ps)
     - 313.6 to 359.1
     - 293.2 to 323.2
   * - skew, SRAM clock pins included (ps)
     - 45.5
     - 30.0
   * - hold buffers, all
     - 6,264
     - 5,292
   * - hold buffers on the sample bus
     - 2,467
     - 1,727
   * - setup, func_hi slow (ps)
     - +44.9
     - +58.5
   * - hold, fast (ps)
     - +11.5
     - +8.5
   * - global route usage, overflow
     - 14.17%, 0
     - 14.20%, 0
   * - wire length (um)
     - 609,636
     - 610,875

The trunk through the left arm is kept: 36 ps less insertion, 15 ps less skew, a thousand fewer hold buffers and 14 ps more setup slack, for the same congestion. The sample bus's hold padding falls with the insertion, since its earliest arrival is fixed at 250 ps after the word clock at the pin. The plan's trunk up the notch face was meant to reach the far end of the L, but the tree builder's own trunk reaches it sooner. A construction from the bounded-radius, bounded-cost routing-tree references was not tried, since the tree builder's trunk already left 28 ps of margin.

Clock gate per region
---------------------

The spectrum unit had one clock gate for the FFT in the left arm and the loss in dB in the band above the notch. Commit 736d6e5 gives each its own gate (u_fft_gate and u_loss_gate). route-9 built the RTL of commit e1a9a25, with one gate, through the flow of route-8, so the two differ only in the gate.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-9, one gate
     - route-8, a gate per region
   * - insertion from clk_hi (ps)
     - 287.1 to 320.2
     - 288.9 to 315.5
   * - insertion from clk_lo (ps)
     - 290.1 to 323.1
     - 290.6 to 317.2
   * - skew (ps)
     - 33.0
     - 26.6
   * - hold buffers
     - 4,038
     - 3,785
   * - setup, func_hi slow (ps)
     - +44.7
     - +55.7
   * - hold, fast (ps)
     - -0.4
     - +10.4

Final tree
----------

The layout signed off in signoff-4 (commit 2505cb5) is that of route-8. Its figures at the slow corner, on the flow's extraction and on the sign-off's own (`make clock-report-signoff`, which reads the sign-off's SS.spef):

.. list-table::
   :header-rows: 1

   * - Mode
     - Insertion, flow's extraction (ps)
     - Skew (ps)
     - Insertion, sign-off's extraction (ps)
     - Skew (ps)
   * - func_hi, from clk_hi
     - 288.9 to 315.5
     - 26.6
     - 292.5 to 319.6
     - 27.2
   * - func_lo, from clk_lo
     - 290.6 to 317.2
     - 26.6
     - 294.6 to 321.8
     - 27.2

The margin to 350 ps is 28 ps or more on either extraction. The sign-off's own clock check read 27.5 ps of skew at the registers and 31.1 ps of clock slew at the typical corner.
