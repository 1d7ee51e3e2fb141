Runs
====

Each row is one run of the flow or of the sign-off command that decided something. The records beside this file give the cause and the fix. Slack is the worst setup (WNS) and hold slack at the slow and fast corner respectively, in ps, with ideal clocks before the clock tree. Area is the standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synth-1
     - 0d87be2
     - synthesis, four lag engines
     - -3 (estimate)
     -
     -
     -
     -
     - 9,590
     - sizing.rst
   * - synth-2
     - 8ffba0f
     - synthesis, two lag engines
     - -1 (estimate)
     -
     -
     -
     -
     - 8,383
     - sizing.rst
   * - place-1
     - 0d87be2
     - detailed placement, outline 317.52 x 211.68 um
     - -36.4
     -
     -
     - 0 (trial route)
     -
     -
     - placement.rst
   * - place-2
     - 8ffba0f
     - detailed placement, outline 310.23 x 206.82 um
     - +5.5
     - 0
     -
     - 0 (trial route)
     -
     - 10,003
     - placement.rst
   * - place-3
     - d64b86e
     - detailed placement, committed constraints, all modes
     - +12.5
     - 0
     - -6.6
     - 0 (trial route)
     -
     - 10,003
     - placement.rst
   * - bench-1
     - 0d87be2
     - testbench on the RTL, four lag engines
     -
     -
     -
     -
     -
     -
     - sizing.rst
   * - bench-2
     - 8ffba0f
     - testbench on the RTL, two lag engines
     -
     -
     -
     -
     -
     -
     - sizing.rst
   * - route-1
     - 9a8144c
     - GDS, flow's extraction
     - +41.0
     - 0
     - +10.2
     - 0
     - 0 (router)
     - 10,725
     - route.rst
   * - signoff-1
     - ae52741, with the clock tree and routing stages not yet committed
     - whole sign-off without the function group
     - +59.7
     - 0
     - +12.4
     - 0
     - 19 routing markers
     - 10,711
     - signoff.rst
   * - signoff-2
     - 9a8144c (route-1)
     - whole sign-off, recorded
     - +45.8
     - 0
     - +11.8
     - 0
     - 10 routing markers
     - 10,725
     - signoff.rst
   * - route-2
     - 32ec426
     - GDS, notch faces kept clear
     - +41.0
     - 0
     - +10.2
     - 0
     - 0
     - 10,725
     - route.rst
   * - signoff-3
     - 32ec426
     - whole sign-off, recorded
     - see signoff.rst
     - 0
     - see signoff.rst
     - 0
     - see signoff.rst
     - 10,725
     - signoff.rst

The RTL was frozen at commit 4899a28, after the testbench, mutants, coverage, gate-level simulation and the equivalence and RTL checks had passed on it. An RTL change after the freeze needs a reason from a report, a review or a failing test, named in its commit.
