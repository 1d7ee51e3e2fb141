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
