Release 1.1: the seed clamp ECO
===============================

Release 1.1 clamps each DFE seed to one main cursor, -4,096 to 4,095, where release 1.0 clamped it to -8,192 to 8,191 (block plan, Select). It is a functional ECO on release 1.0's routed database. The RTL, testbench and test case change is ``eco/seed_clamp/seed_clamp.patch``, which ``make eco-src`` applies to a copy of rtl/, tb/ and tests/cases in build/eco/seed_clamp/src, so that the locked sources of release 1.0 stay as they are. The ECO's sign-off configuration is ``signoff/gabbro_cle_seed_clamp.toml``.

Change and test
---------------

The select unit's seed multiplexer now takes the clamp value when the old saturation flag is set or when bit 12 of the 13-bit quotient is set, 14'h0fff for a positive seed and 14'h3000 for a negative one. Nothing else in the RTL changes.

The new case, ``reflection``, has taps of 0.15, 1.0 and 1.05 (a pre-cursor, the main cursor and a first post-cursor 5% above it), one averaged period and raised lock thresholds, because the slicer errs on about a quarter of the bits. The model locks at the main cursor with h[0] = 20 and h[1] = 21, so dfe1 is 4,300 under release 1.0 and 4,095 under release 1.1. The testbench change reads the case folder from ``+cases=``, adds ``reflection`` to the plain cases of the ``cases`` run (the bench keeps its twelve runs) and compares each dfe field on its own. Run on release 1.0's RTL, the ``cases`` run fails on this case only:

.. code-block:: text

   reflection preset word 0x0000000433023ce6, expected 0x00000003ffc23ce6
   reflection preset dfe1 4300, expected 4095

The same failure is the configuration's fault entry (``eco/seed_clamp/faults/release_clamp.patch`` drops the RTL hunk from the patch), which the sign-off's faults check caught in eco-1. All twelve runs of the bench pass on the patched RTL (eco-1 bench, 18 of 18 items). The model's tests cover the clamp at h[j] = h[0], -h[0] and one unit either side, and release 1.0's cases regenerate equal under both releases.

How the changed logic was found
-------------------------------

The patched RTL was synthesized with the release's script and settings (``make eco-synth``). That netlist is not a local edit of release 1.0's: a structural comparison of the two synthesized netlists found 9,200 of 29,951 end points with a different cone, and synthesis under the release's own record of operator choices gave the same picture. Synthesis maps the whole flat design again, so equal logic comes out in other gates. The changed logic was therefore found by function (``scripts/eco_patch.py``, ``make eco-edits``):

- release 1.0's routed netlist and the new synthesized netlist are simulated on the same 65,536 random values at every register output, macro output and input port, in eight chunks whose bits are 1 from 1/16 to 15/16 of the time, so that decodes of several register bits (the divider's last step) are reached;
- an end point (a register or macro input, or an output port, scan pins left out) whose signature differs is changed. 39 are: dfe_1_q[12:0], dfe_2_q[12:0] and preset[62:50]. Bit 13 of each seed keeps its function, since both clamps and the negated quotient agree on the sign bit;
- the new cone of each changed end point is copied from the new netlist gate by gate, down to nets whose function the routed netlist already has, which are reused. 90 gates are new;
- a gate of the routed netlist is removed when every net that it drives has lost all its loads, either to the moved end points or to other removed gates. 72 are.

Each removed cell had to go because it drives nothing once the end points take the new cone. Kept, it would be a cell with unread outputs, which the structure check rejects. None of them is a buffer or a hold cell: release 1.0 had no repair cell inside the old cone.

A first pass with 4,096 plain random values found 35 of the 39 end points. The seed registers load only in the divider's last step of a tap, so the differing values were too rare. The chunks of biased values found all 39. An equivalence run of release 1.0's synthesized netlist against the patched RTL ended undecided after 14 minutes (budget), with 39 differing points in its diagnosis. The signatures are evidence, not proof: the sign-off's equiv and rtl checks prove the ECO's netlist against the new synthesized netlist and the patched RTL, and both passed in eco-1.

.. list-table:: Netlist comparison (eco-1)
   :header-rows: 1

   * - Item
     - Count
     - Cells
   * - changed end points
     - 39
     - 13 bits each of dfe_1_q, dfe_2_q and preset[62:50]
   * - gates added
     - 90
     - 23 AO32, 19 INV, 16 OAI22, 9 AO21, 8 OA211, 7 OA331, 4 AND2, 2 OR2, 2 NOR2
   * - gates removed
     - 72
     - 37 AO32, 7 OA331, 6 AOI21, 4 INV, 4 OAI22, 3 AO21, and 11 others
   * - cells resized, moved
     - 0
     -
   * - nets rerouted
     - 277
     - 90 new, 72 gone with the removed gates, 110 that gained or lost a pin, and 5 neighbours

The ECO stage
-------------

``make eco-gds`` runs ``flow/eco.tcl`` on release 1.0's ``6_final.odb`` as the flow variant ``seed_clamp`` and then the flow's own final report and GDS merge. The stage removes the fillers, opens an incremental global route, removes the 72 gates, creates the 90 new ones and moves the 39 end points onto them. Each new gate starts at the mean position of the cells it connects to. Detailed placement then legalizes them with every release cell locked. The clock tree is not touched. For repair, every release cell and every net outside the new cone is dont_touch: repair_design and repair_timing (setup, then hold with the release's 15 ps margin) found nothing to fix and sized 18 of the new gates down. The wires of the 200 nets whose pins changed are destroyed, the incremental global route routes them, and detailed routing ends with no violation. Fill goes back where it was, except around the new cells. The stage took 2 minutes, and the final report and GDS 44 seconds.

The detailed router moved the wires of 5 other nets (``_025209_``, ``_040973_``, ``_040974_``, ``_050640_``, ``_050902_``) to make way. Their timing is inside the sign-off's figures below. In the hand-off views this shows as up to 4.4 ps on the clock-to-output arc of preset_data[4] (Hand-off views, below).

The first timing lines of the stage's log (hold -16.6 ps at the fast corner) are read before any parasitics are loaded and mean nothing. The lines after estimate_parasitics are the estimate on the placed wires.

Timing at the changed end points
--------------------------------

``make eco-report`` times the 39 end points on release 1.0's and the ECO's routed layouts with the flow's extraction, one mode and one corner a session (eco-1).

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup 1.0 (ps)
     - Setup 1.1 (ps)
     - Hold 1.0 (ps)
     - Hold 1.1 (ps)
   * - func_hi slow
     - 191.3
     - 173.3
     - 88.9
     - 95.7
   * - func_hi fast
     - 542.9
     - 526.1
     - 35.7
     - 40.1
   * - func_lo slow
     - 1,139.6
     - 1,121.6
     - 88.9
     - 95.7
   * - func_lo fast
     - 1,491.2
     - 1,474.4
     - 35.7
     - 40.1
   * - scan_shift slow
     - 9,014.8
     - 8,996.7
     - 88.9
     - 95.7
   * - scan_shift fast
     - 9,366.3
     - 9,349.5
     - 35.7
     - 40.1

The new cone is 18 ps slower at the slow corner, with 173 ps still to spare, and needed no hold buffer. The block's worst paths lie elsewhere, so the sign-off's worst slacks are release 1.0's.

Sign-off
--------

eco-1 ran the whole sign-off on the ECO's layout in the working checkout of commit 9154f47 before it was committed (``signoff run signoff/gabbro_cle_seed_clamp.toml --record``), and recorded the ECO's rows of runs/signoff.csv:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 587 s
           note: placement: frozen.except allows 72 changes
   PASS  slack        81 of 81 items passed, 487 s
   PASS  equiv        6 of 6 items passed, 494 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 158 s
   SIGNOFF PASS gabbro_cle_seed_clamp: 30 passed; not applicable: antenna, rebuilt, levels, record
   figures: cells_added=90 cells_removed=72 cells_resized=0 cells_moved=0 nets_rerouted=277

.. list-table:: Release 1.0 (signoff-4) against the ECO (eco-1), sign-off figures
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - setup func_hi, slow / fast (ps)
     - +62.1 / +259.0
     - +62.1 / +259.4
   * - setup func_lo, slow / fast (ps)
     - +296.9 / +363.3
     - +296.9 / +363.3
   * - setup scan_shift, slow / fast (ps)
     - +286.3 / +347.6
     - +286.3 / +347.6
   * - hold, worst (ps)
     - +11.3
     - +11.3
   * - placed cells
     - 66,547
     - 66,565
   * - SLVT share
     - 3.3%
     - 3.2%
   * - IR drop
     - 0.75%
     - 0.75%
   * - power on the workload (mW)
     - 119.5
     - 119.5
   * - estimate (cycles)
     - 51,597
     - 51,597

eco-2, the ECO's part of a ``make signoff`` from a clean checkout of commit 1c3ce7e, rebuilt the same layout (routed DEF SHA-256 a517e615..., equal to eco-1's) and passed the whole sign-off with the same figures (runs/signoff.rst). release-2 passed ``signoff run --release`` on it.

The ECO's own checks (``make eco-own-checks``, eco-1, and the same in eco-2) gave clk_core insertion of 315.5 ps from clk_hi and 317.2 ps from clk_lo with 26.6 ps of skew on the flow's extraction, 319.6 and 321.8 ps with 27.2 ps on the sign-off's, SLVT 3.2% of 66,565 instances, and a pass of the clock mux switching simulation, the four-state simulation on the patched RTL and the scan shift through all 16 chains of the ECO's routed netlist.

The placed-DEF floorplan check was not run on the ECO. It reads a placed DEF, it fails on any routed DEF (release 1.0's too, since hold cells stand in the routed scan paths), and the ECO keeps release 1.0's placement, which the frozen check holds.

Not checked
-----------

- Only the 39 end points' cones were compared for function. The rest of the netlist rests on the sign-off's equiv and rtl checks.
- The five neighbour nets that the router moved were not held. Holding them would need their wires made special in a scratch session, which was not tried.
