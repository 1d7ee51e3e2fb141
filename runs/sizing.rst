Sizing by lag engines
=====================

The first synthesis of the complete RTL (run synth-1, four lag engines, the slow corner with RVT and LVT cells) gave 67,186 cells, 14,930 of them registers, and 9,590 um2 of standard cells. That is a third over the planned 50,000 cells. The front holds most of it: each of the six slices carries its row update and correlator lane (about 4,500 cells a slice), and the 65 correlation results stay in 2,080 flip-flops.

The engine count is the sizing parameter, so the same RTL was synthesized at other counts with the parameter overridden:

.. list-table::
   :header-rows: 1

   * - Lag engines
     - Cells
     - Registers
     - Estimate cycles (workload run)
   * - 2
     - 58,264
     - 13,942
     - 51,597 (bench-2)
   * - 3
     - 62,262
     - 14,446
     - not run
   * - 4
     - 67,186
     - 14,930
     - 48,861 (bench-1)
   * - 8
     - 82,948
     - 16,916
     - not run

Two engines come nearest the planned size. The fit took 1,650 cycles against the 2,600 of the first plan, which leaves room for the 16 passes that two engines add, so the workload estimate still meets the limit of 52,000 cycles with 403 to spare. The block is built with two engines. At 58,041 cells (run synth-2, after the constraints' final form) it remains 16% over the planned size, and nothing was padded or removed to move that figure.

The margin of 403 cycles is thin. A lock at a raw error rate of 10% takes about 100 cycles more (model case err10), and a lock that needs the whole of its usual range of 400 cycles would leave about 30.

By unit, synth-2 gives the table below. Combinational cells are counted to the unit whose registers they feed, and areas are the LEF areas.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Area (um2)
   * - u_front (capture, lock, averager, correlator)
     - 34,913
     - 9,964
     - 5,552
   * - u_back (spectrum, fit, select)
     - 18,728
     - 3,397
     - 2,646
   * - control, ports, ring, clock mux
     - 4,387
     - 591
     - 533
   * - macros
     - 13
     - 0
     - 17,088
