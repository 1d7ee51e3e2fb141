Hold padding
============

The layout of signoff-3 carried 6,007 hold buffers, 8.7% of its 68,996 cells. scripts/hold_classes.py counts them by the endpoint that each chain of buffers serves, on the routed netlist: it follows each hold buffer through buffers and inverters to the registers or macro pins behind it, and back to the driver ahead of it. Area is the cells' LEF area, and power comes from the sign-off's table of instance power on the workload (power/instances.tsv), as a share of the block's power with its SRAMs.

Causes
------

SRAM inputs. The SRAM macros need 50 ps of hold at every corner, while their address, write-enable and data registers drive the pins through one inverter, about 45 ps after the SRAM's own clock edge at the fast corner. Each pin needed one or two buffers.

Sample bus. The bus's earliest arrival is 250 ps after the word clock at the pin, and the capture registers' clock arrives some 300 ps after it at the slow corner. Each of the 337 inputs needed 60 to 70 ps of delay, four to six buffers.

Scan shift. SDFH's scan input has no hold of its own to speak of, and a flop's QN comes 35 to 50 ps after its clock at the fast corner. That covers a step between flops of one leaf, but the chains were stitched by position alone and crossed from one clock gate's branch to another's every few flops, where the branches differ by 20 to 25 ps. Most such steps fell below the hold margin of 15 ps.

Synchronizers. In func_lo, clk_core is clk_lo behind the tree, so the mux controller's clk_lo registers are timed into the first stages of the core's reset and rate synchronizers with 240 ps of skew against them. These are 3 endpoints with up to 17 buffers each.

Global routing. About 2,100 of the buffers come from the repair on the global routes, where the hold slack of many endpoints fell below the margin that the repair after the tree had left them. A run with setup repair limited to a few cells at a time there (route-13) put the same 2,133 buffers in, so the sizing of that step is not the cause.

The 5 ns chain seen with a 25 ps hold margin was not seen again. route-14 ran the flow of commit 736d6e5 with HOLD_SLACK_MARGIN = 25: it took 12,322 hold buffers, 6,776 of them on scan inputs, and its longest chain was 17 buffers ahead of u_core_reset/stage[0] (the synchronizer class above). The database of the earlier trial was not kept, so the chain could not be traced.

Fixes
-----

Each was run on its own or with the others, on one placement where the placement did not change (route-4 onward, four threads):

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - SRAM
     - Sample bus
     - Synchronizers
     - Scan
     - Rest
     - All
     - Area (um2)
     - Skew (ps)
   * - route-4
     - trunk through the left arm
     - 1,681
     - 1,727
     - 38
     - 1,496
     - 350
     - 5,292
     - 442.8
     - 30.0
   * - route-5
     - with delay cells for hold
     - 1,143
     - 1,657
     - 21
     - 1,512
     - 372
     - 4,705
     - 335.4
     - 30.2
   * - route-6
     - SRAM clocks two levels up, no delay cells
     - 754
     - 2,180
     - 38
     - 1,529
     - 498
     - 4,999
     - 411.8
     - 43.0
   * - route-7
     - delay cells and SRAM clocks two levels up
     - 712
     - 1,892
     - 22
     - 1,529
     - 510
     - 4,665
     - 339.0
     - 42.1
   * - route-8
     - delay cells and scan order by clock gate
     - 1,214
     - 1,982
     - 15
     - 252
     - 322
     - 3,785
     - 281.7
     - 26.6
   * - route-11
     - route-8 with the first capture stage clocked early (three levels)
     - 1,177
     - 1,645
     - 19
     - 338
     - 483
     - 3,662
     - 270.4
     - 63.3
   * - route-12
     - the same, four levels
     - 1,218
     - 1,425
     - 19
     - 384
     - 727
     - 3,773
     - 277.0
     - 84.6

Kept: the delay cells (HB1xp67 to HB4xp67), released to hold repair only after the tree and on the global routes; 587 fewer buffers and a quarter less area for the same padding. The scan order: the stitcher keeps the flops of one clock gate together within each half of a chain, so that a shift step crosses branches a few times a chain, and the scan class fell from 1,512 to 252.

Not kept: an SRAM clock taken two levels above its leaf clocks the SRAM some 25 ps ahead of its registers and took 430 to 930 buffers off its inputs, but its large buffers loaded the upper nets, the registers' insertion rose 6 ps, the skew 12 ps, and the read data and the sample bus took as many buffers. An early branch for the sample bus's first capture stage cut the bus's padding by 337 to 557 buffers, but the two capture stages have no logic between them, so the padding moved to the step between them, and the skew rose to 63 and 85 ps (over the limit). route-10, an earlier form of that branch with a buffer for each leaf on the upper nets, put the latest register at 350.7 ps and the skew at 116 ps.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - signoff-3, buffers
     - area (um2)
     - power (mW)
     - signoff-4, buffers
     - area (um2)
     - power (mW)
   * - SRAM inputs
     - 1,703
     - 147.9
     - 0.41
     - 1,214
     - 79.5
     - 0.51
   * - sample-bus capture registers
     - 2,045
     - 170.5
     - 0.90
     - 1,982
     - 163.0
     - 0.78
   * - synchronizer first stages (func_lo)
     - 48
     - 4.5
     - 0.00
     - 15
     - 1.4
     - 0.00
   * - scan inputs
     - 1,813
     - 150.0
     - 0.28
     - 252
     - 16.5
     - 0.02
   * - the rest
     - 398
     - 30.9
     - 0.06
     - 322
     - 21.4
     - 0.04
   * - all
     - 6,007
     - 503.9
     - 1.65 (1.4%)
     - 3,785
     - 281.7
     - 1.34 (1.1%)

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3
     - signoff-4
   * - cells without fill and taps
     - 68,996
     - 66,560
   * - setup, func_hi slow (ps)
     - +46.5
     - +62.1
   * - hold, worst, fast (ps)
     - +11.5
     - +11.3
   * - power on the workload (mW)
     - 120.0
     - 119.5

The sample bus remains the largest class, at 0.65% of the block's power. Its padding follows from the bus's 250 ps earliest arrival against the tree's insertion of about 290 ps at the capture registers, and of the fixes tried only the shorter trunk reduced it without moving it elsewhere.
