Sign-off
========

signoff-1 ran every check but the function group on the first routed layout. It failed three checks. crossings listed 207 crossings with no entry, so the configuration now names each crossing with its scheme and reason. sdc found the scan ports' budgets measured against clk_scan, whose mean arrival no chain shares, so each scan port is now timed against the clock of its chain's flops, and the stitcher gives the ring's flops the last chain. routing found 19 spacing markers where the preset pins met the notch's obstructions.

signoff-2 ran the whole sign-off on route-1 and passed every check but routing, which kept 10 spacing markers on M4 to M6:

.. code-block:: text

   FAIL  routing      4 of 7 items passed, 1302 s
           fail rules/Metal_Spacing/M4: 6 ... preset_data[61] at 248.310 93.183 um ...
           fail rules/Metal_Spacing/M5: 3 ... at 186.105 93.097 um ...
           fail rules/Metal_Spacing/M6: 1 ... at 186.111 93.072 um

Wires ran along the notch's top and left faces 0.02 to 0.03 um from the die's edge, which the checker treats as metal at the wide-metal space of 0.072 um; the router had not flagged them. Thin obstructions 0.1 um inside the faces, horizontal layers at the top face and vertical layers at the left face, keep the wires clear (route-2), and `signoff run --only routing` then passed.

signoff-3 ran the whole sign-off with --record on route-2 (commit 32ec426) in 23 minutes on eight cores:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    12 of 12 items passed
   PASS  lvs          7 of 7 items passed
   PASS  bench        17 of 17 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        81 of 81 items passed
   PASS  corners      14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  macros       11 of 11 items passed
   PASS  power        6 of 6 items passed
   PASS  routing      5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  constrained  26 of 26 items passed
   PASS  clocks       33 of 33 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          32 of 32 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        1 of 1 items passed
   SIGNOFF PASS gabbro_cle: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2
     - signoff-3
   * - setup slack, worst (func_hi, slow)
     - +45.8 ps
     - +46.5 ps
   * - hold slack, worst (fast)
     - +11.8 ps
     - +11.5 ps
   * - clock skew at the registers
     - 30.3 ps
     - 30.8 ps
   * - clock slew at the typical corner
     - 30.7 ps
     - 30.6 ps
   * - static IR drop
     - 0.75% (5.3 mV)
     - 0.75% (5.3 mV)
   * - power on the workload
     - 120.0 mW
     - 120.0 mW
   * - router markers
     - 10
     - 0
   * - coverage, lines and branches
     -
     - 98.8%, 97.8%
   * - estimate cycles
     - 51,597
     - 51,597

The figures are recorded in runs/signoff.csv. Notes that the run printed and that bound what it shows: paths through the SRAMs rest on their typical-only timing views (with a 10% derate), so they are estimates, and so are the SRAMs' power and the IR drop, which take the specification's 6 mW and 2 mW; the drop is static, fed over the 29 M7 pin shapes of each rail, with no bump plan of the retimer top; the rtl check rests on 20,000 random cycles for 741 of 43,929 compare points in the FFT's multipliers; ASAP7 has no LVS deck, so lvs traced metal and vias to the cells' pins and extracted no devices; drc ran on 135 of the die's 672 windows and does not judge the 67,159 markers in the 15 rules that stock blocks break too. The mutation check caught 26 of 30 and 16 of 20; the eight survivors change nothing a test at the ports can see, as far as the analysis in the testbench's record of them goes (a clock gate's tail after reset, an abort in the cycle a unit finishes, a stale rate bit in a one-edge window across a rate switch, a leading-one bit that needs a bin power of 2^40).

signoff-4 is the first whole sign-off from a clean checkout: `make signoff SIGNOFF_FLAGS="--record -j 8"` in a fresh clone of commit 2505cb5 with an empty build folder rebuilt synthesis, the layout and the GDS, ran the whole sign-off and the project's own checks, and ended with the clock report on the sign-off's own extraction, in 27 minutes on eight cores. The clone lies outside the project's usual place, so the lock check had nothing to compare there (N/A); it passes in CI, which runs it in the project itself.

.. code-block:: text

   PASS  slack        81 of 81 items passed, 350 s
   PASS  power        6 of 6 items passed, 667 s
   PASS  routing      5 of 5 items passed, 928 s
   PASS  gatesim      24 of 24 items passed, 987 s
   PASS  clocks       33 of 33 items passed, 1057 s
   PASS  drc          3 of 3 items passed, 1289 s
   PASS  mutants      2 of 2 items passed, 1457 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: bench_estimate_cycles=51597 synth_cells=58838 die_area_um2=64162 core_area_um2=63050 cell_area_um2=10520
            wire_length_um=4.8858e+05 power_mw=119.55 period_ns=0.90353 setup_slack_ns=0.062138 hold_slack_ns=0.01131
   SIGNOFF PASS gabbro_cle: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS SLVT 3.3% of 66547 instances, limit 25%
   clock-mux-sim: PASS
   four-state-sim: PASS
   scan-shift-sim: PASS, 16 chains
   PASS func_hi insertion 319.6 ps < 350 ps      (sign-off's SS extraction)
   PASS func_lo insertion 321.8 ps < 350 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3
     - signoff-4
   * - setup slack, worst (func_hi, slow)
     - +46.5 ps
     - +62.1 ps
   * - hold slack, worst (fast)
     - +11.5 ps
     - +11.3 ps
   * - clock skew at the registers
     - 30.8 ps
     - 27.5 ps
   * - clock latency, worst mode and corner
     -
     - 286.3 ps
   * - static IR drop
     - 0.75% (5.3 mV)
     - 0.75% (5.2 mV)
   * - power on the workload
     - 120.0 mW
     - 119.5 mW
   * - cells after synthesis
     - 58,639
     - 58,838
   * - cells placed
     -
     - 66,547
   * - die area (goal at most 64,162 um2)
     - 64,161.8 um2
     - 64,161.8 um2
   * - coverage, lines and branches
     - 98.8%, 97.8%
     - 99.2%, 98.5%
   * - mutants caught
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20
   * - estimate cycles
     - 51,597
     - 51,597

The notes of signoff-3 on estimates still hold: paths through the SRAMs rest on their typical-only views with a 10% derate, the SRAMs' power and the IR drop take the specification's 6 mW and 2 mW, the drop is static over the M7 pin shapes, lvs traced metal and vias without device extraction, and drc judged sample windows. runs/signoff.csv was recorded by signoff-4.

release-1 ran `signoff run signoff/gabbro_cle.toml --release -j 8` on the layout of signoff-4, from a checkout of commit 4c218fe in the project's place, so that the lock was compared too, in 22 minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1169 s
   PASS  mutants      2 of 2 items passed, 1328 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS gabbro_cle: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of signoff-4, and the record check found them within its bounds of runs/signoff.csv.

Release 1.1
-----------

signoff-5 and eco-2 are one ``make signoff`` in a fresh clone of commit 1c3ce7e with an empty build folder, in 83 minutes on the shared machine (CI ran beside it for its first 20 minutes). It rebuilt release 1.0's layout, signed it off (signoff-5), ran the project's own checks, and showed with ``make release-def-check`` that the rebuilt routed DEF is release 1.0's:

.. code-block:: text

   SIGNOFF PASS gabbro_cle: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   release-def-check: PASS, build/final/gabbro_cle.def is release 1.0's (8723097791ce4d6e57040e6b894615ae05f3c0e7c973b31c05cde31dc77f059d)

The check was seen to fail on a copy of that DEF with one space added (``make release-def-check RELEASE_DEF=...``). The same ``make signoff`` then built the ECO's layout, whose routed DEF (SHA-256 a517e615...) equals eco-1's, signed it off (eco-2), and ran the ECO's own checks and end-point report:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 548 s
           note: placement: frozen.except allows 72 changes
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 88 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS gabbro_cle_seed_clamp: 30 passed; not applicable: lock, antenna, rebuilt, levels
   PASS func_hi insertion 319.6 ps < 350 ps
   PASS func_hi skew 27.2 ps < 80 ps
   PASS SLVT 3.2% of 66565 instances, limit 25%

The clone lies outside the project's usual place, so the lock check had nothing to compare in either run. Every figure of eco-2 equals eco-1's (runs/eco.rst).

release-2 ran ``signoff run signoff/gabbro_cle_seed_clamp.toml --release -j 8`` on the layout of eco-2, from a checkout of commit 41c3e3e in the project's place, so that the lock was compared too, in 54 minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 1 s
   PASS  mutants      2 of 2 items passed, 3143 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 86 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS gabbro_cle_seed_clamp: 31 passed; not applicable: antenna, rebuilt, levels

Its figures equal those of eco-1 and eco-2, and the record check found them within its bounds of runs/signoff.csv.

Release 1.2
-----------

signoff-6, eco-3 and grade-3 are one ``make signoff SIGNOFF_FLAGS="-j 8"`` in a fresh clone of commit f2f2c20 with an empty build folder, in 113 minutes on the shared machine (CI and the release run of the grade ran beside it for about 50 minutes). It rebuilt release 1.0's layout and signed it off (signoff-6), ran release 1.0's own checks, built release 1.1's ECO, showed both routed DEFs to be the released ones, signed off the ECO (eco-3) with its own checks and end-point report, and then built the 112 Gb/s grade and signed it off (grade-3) with its own checks:

.. code-block:: text

   SIGNOFF PASS gabbro_cle: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   release-def-check: PASS, build/final/gabbro_cle.def is release 1.0's (8723097791ce4d6e57040e6b894615ae05f3c0e7c973b31c05cde31dc77f059d)
   release-def-check: PASS, build/eco/seed_clamp/final/gabbro_cle.def is release 1.1's (a517e6159533f5796b0d58f23c6e184c3cf0f4bfaee0fc1383cb6dd1d7be8892)
   SIGNOFF PASS gabbro_cle_seed_clamp: 30 passed; not applicable: lock, antenna, rebuilt, levels
   SIGNOFF PASS gabbro_cle_112g: 30 passed; not applicable: lock, antenna, rebuilt, levels
   PASS func_hi insertion 325.2 ps < 350 ps
   PASS SLVT 4.3% of 67105 instances, limit 25%
   grade-clock-mux-fault: PASS, the simulation failed on a bound of 22400000 fs
   make signoff: releases 1.0, 1.1 and 1.2 signed off in 113 minutes

The grade's routed DEF of grade-3 (SHA-256 a550f96c...) equals grade-2's, and its figures equal grade-signoff-2's. signoff-6 and eco-3 give release 1.0's and release 1.1's figures again, setup +62.1 ps and hold +11.3 ps. The clone lies outside the project's usual place, so the lock check had nothing to compare there.

release-3 ran ``signoff run signoff/gabbro_cle_112g.toml --release -j 8`` on the layout of grade-2, from a checkout of commit 649eecf in the project's place, so that the lock was compared too, in 36 minutes:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 270 s
   PASS  drc          3 of 3 items passed, 1860 s
   PASS  mutants      2 of 2 items passed, 2058 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       1 of 1 items passed, 100 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS gabbro_cle_112g: 31 passed; not applicable: antenna, rebuilt, levels

Mutants caught 26 of 30 and 16 of 20 control mutants, and coverage was 99.2% of lines and 98.5% of branches, as in release 1.1, since the sources are the same. The record check found every figure within its bounds of runs/signoff.csv.

CI (``.ci/run`` in a clean clone of commit f2f2c20, empty build folder and HOME) passed in 16 minutes, with the grade's lock, design and bench checks and its flow through placement with the early sign-off added ("ci: 13 passed, 0 failed"), beside the start of the make signoff above.

Release 1.3
-----------

spares-signoff-1 ran ``signoff run signoff/gabbro_cle_spares.toml --record -j 8`` on the layout of spares-4 (layout inputs of commit 96da8fa) in 38 minutes, beside the power run of the same layout, and passed. It wrote the configuration's 14 figures to runs/signoff.csv (commit 3a04073):

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 221 s
   PASS  equiv        6 of 6 items passed, 284 s
   PASS  slack        81 of 81 items passed, 576 s
   PASS  clocks       33 of 33 items passed, 1509 s
   PASS  drc          3 of 3 items passed, 2030 s
   PASS  mutants      2 of 2 items passed, 2192 s
   PASS  faults       1 of 1 items passed, 96 s
   figures: bench_estimate_cycles=51597 synth_cells=59004 die_area_um2=64162 power_mw=119.43 setup_slack_ns=0.0441 hold_slack_ns=0.010621
   SIGNOFF PASS gabbro_cle_spares: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen check found ports, pins, pin order and outline unchanged from release 1.1's routed DEF. The equivalence and RTL checks proved the routed netlist, spares and all, equal to release 1.1's RTL with scan_en at 0: the spares drive nothing. The fault entry of release 1.1 (release 1.0's clamp) failed the bench, as it must. The spares needed no entry of the configuration.

release-4 ran ``signoff run signoff/gabbro_cle_spares.toml --release -j 8`` on the layout of spares-4, from a checkout of commit 3a04073 in the project's place, so that the lock was compared too, in 34 minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 289 s
   PASS  drc          3 of 3 items passed, 1794 s
   PASS  mutants      2 of 2 items passed, 1987 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       1 of 1 items passed, 72 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS gabbro_cle_spares: 31 passed; not applicable: antenna, rebuilt, levels

Its record check compared its figures with spares-signoff-1's in runs/signoff.csv and passed all 16 items.

signoff-7, eco-4, grade-4 and spares-signoff-2 are one ``make signoff SIGNOFF_FLAGS="-j 8"`` in a fresh clone of commit 79d068e with an empty build folder, on a newly set up machine, in 137 minutes (CI ran beside it for its first 21 minutes). It rebuilt the layouts of releases 1.0, 1.1, 1.2 and 1.3 in turn, showed each routed DEF to be the released one, and signed off each with its own checks:

.. code-block:: text

   release-def-check: PASS, build/final/gabbro_cle.def is release 1.0's (8723097791ce4d6e57040e6b894615ae05f3c0e7c973b31c05cde31dc77f059d)
   SIGNOFF PASS gabbro_cle: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   release-def-check: PASS, build/eco/seed_clamp/final/gabbro_cle.def is release 1.1's (a517e6159533f5796b0d58f23c6e184c3cf0f4bfaee0fc1383cb6dd1d7be8892)
   SIGNOFF PASS gabbro_cle_seed_clamp: 30 passed; not applicable: lock, antenna, rebuilt, levels
   release-def-check: PASS, build/grade_112g/final/gabbro_cle.def is release 1.2's (a550f96c008f2aece519c389a3aaed2febe0e17a0a835f5dcb969fde3f17f5ba)
   SIGNOFF PASS gabbro_cle_112g: 30 passed; not applicable: lock, antenna, rebuilt, levels
   release-def-check: PASS, build/spares/final/gabbro_cle.def is release 1.3's (03e9cf24f85d4e6c572bf539148827baa3131f30bb129f93acd7a8396b90995e)
   SIGNOFF PASS gabbro_cle_spares: 30 passed; not applicable: lock, antenna, rebuilt, levels
   spares: 1062 cells in 59 clusters, 118 tie cells
   PASS spare check: 0 of 6 items fail
   PASS fault copies: the check failed on every one as expected
   make signoff: releases 1.0, 1.1, 1.2 and 1.3 signed off in 137 minutes

Each sign-off's figures equal those of the run it repeats: setup +62.1 ps and hold +11.3 ps for releases 1.0 and 1.1 (signoff-6, eco-3), +36.9 and +12.2 ps for release 1.2 (grade-3), and +44.1 and +10.6 ps for release 1.3 (spares-signoff-1), whose record check passed all 16 items against runs/signoff.csv. The own checks of release 1.3 gave the insertion and skew of spares-4 again (319.2 / 320.3 ps and 35.3 ps on the flow's extraction, 322.9 / 323.7 ps and 35.0 ps on the sign-off's), SLVT 4.0% of 68,189 instances, 16 chains shifting 984 bits without error on the routed netlist, four-state and clock mux switching passing, the spare plan check and the spare check passing, and the spare check failing on each of its bad copies. The clone lies outside the project's usual place, so the lock check had nothing to compare there.

CI (``.ci/run`` in a clean clone of commit 79d068e, empty build folder and HOME) passed in 21 minutes, with release 1.3's lock, design and bench checks and its flow through global placement with the spare check and the early sign-off ("ci: 15 passed, 0 failed").

flags-signoff-1 and flags-signoff-2 (release 1.4)
-------------------------------------------------

flags-signoff-1 (``signoff run signoff/gabbro_cle_clamp_flags.toml --record``) on the first layout of the edit list failed five checks. The bench had 13 runs (at most 12), so flags_error4 now runs with cases. frozen failed on layer M1, which the sign-off reads as changed by every new V1 via, although the M1 mask keeps every shape; M1 left the held list. gatesim, equiv and rtl found two faults of the edit list: dfe_2_q's load net is the inverse of the one taken (_027227_ holds the register), so clamp_2_q loaded on the wrong edges, and the read-out gated the flags with word_select[9] alone, where index 9 wins the result mux only if no higher index is selected (_037360_ is that condition's inverse). Both were corrected in the edit list (runs/clamp_flags.rst).

flags-signoff-2, on eco-flags-3, passed in 33 minutes on eight threads:

.. code-block:: text

   PASS  frozen       16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   PASS  goals        7 of 7 items passed
   PASS  faults       2 of 2 items passed
   figures: bench_estimate_cycles=51597 die_area_um2=64162 power_mw=119.33 period_ns=0.90353 setup_slack_ns=0.0441 hold_slack_ns=0.010621
   SIGNOFF PASS gabbro_cle_clamp_flags: 30 passed; not applicable: antenna, rebuilt, levels, record

release-5 ran ``signoff run signoff/gabbro_cle_clamp_flags.toml --release -j 8`` on the layout of eco-flags-3 (the DEF whose SHA-256 runs/release-1.4.def.sha256 records), from a checkout of commit c7d4a8b in the project's place, so that the lock was compared too, in 38 minutes beside a power run and the hand-off views:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       16 of 16 items passed, 232 s
   PASS  drc          3 of 3 items passed, 2033 s
   PASS  mutants      2 of 2 items passed, 2187 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       2 of 2 items passed, 110 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_estimate_cycles=51597 synth_cells=60866 die_area_um2=64162 core_area_um2=63050 cell_area_um2=10720 wire_length_um=4.8592e+05 power_mw=119.33 period_ns=0.90353 setup_slack_ns=0.0441 hold_slack_ns=0.010621 timed_endpoints=89443 exceptions=22 excepted_endpoints=862 max_delays_ns=14.6
   SIGNOFF PASS gabbro_cle_clamp_flags: 31 passed; not applicable: antenna, rebuilt, levels

Its record check compared its figures with flags-signoff-2's in runs/signoff.csv and passed all 16 items. The faults check notes that the project's copies for the fault runs lack 259 built files of over 1 MB, since the project folder is over 3 GB with build/; both fault entries failed the bench as they must.

CI with release 1.4
-------------------

``.ci/run`` on a clean clone of commit b4eee5f, with an empty HOME and build folder, ran the 17 targets of ``make ci`` (release 1.4's cases check and the lock, design and bench checks of its configuration among them) and ended 'ci: 17 passed, 0 failed' in 22 minutes, beside other runs on the machine. The ECO stage itself is left out of CI: it needs release 1.3's routed database, whose routing and the stage would add about eight minutes to a run that already takes 16 to 22.

``.ci/run`` on a clean clone of commit cb5e1dc (release 1.4's records, hand-off and power targets), with an empty HOME and build folder, ended 'ci: 17 passed, 0 failed' in 22 minutes, beside ``make signoff`` in another clone.

make signoff with release 1.4 (signoff-8, eco-5, grade-5, spares-signoff-3, flags-signoff-3)
----------------------------------------------------------------------------------------------

signoff-8, eco-5, grade-5, spares-signoff-3 and flags-signoff-3 are one ``make signoff SIGNOFF_FLAGS="-j 8"`` in a fresh clone of commit 9277734 with an empty build folder and HOME, in 193 minutes (CI and a power run went beside it for part of the time). It rebuilt the layouts of releases 1.0 to 1.4 in turn, showed each routed DEF to be the released one, release 1.4's included, and signed off each with its own checks:

.. code-block:: text

   release-def-check: PASS, build/final/gabbro_cle.def is release 1.0's (8723097791ce4d6e57040e6b894615ae05f3c0e7c973b31c05cde31dc77f059d)
   SIGNOFF PASS gabbro_cle: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   release-def-check: PASS, build/eco/seed_clamp/final/gabbro_cle.def is release 1.1's (a517e6159533f5796b0d58f23c6e184c3cf0f4bfaee0fc1383cb6dd1d7be8892)
   SIGNOFF PASS gabbro_cle_seed_clamp: 30 passed; not applicable: lock, antenna, rebuilt, levels
   release-def-check: PASS, build/grade_112g/final/gabbro_cle.def is release 1.2's (a550f96c008f2aece519c389a3aaed2febe0e17a0a835f5dcb969fde3f17f5ba)
   SIGNOFF PASS gabbro_cle_112g: 30 passed; not applicable: lock, antenna, rebuilt, levels
   release-def-check: PASS, build/spares/final/gabbro_cle.def is release 1.3's (03e9cf24f85d4e6c572bf539148827baa3131f30bb129f93acd7a8396b90995e)
   SIGNOFF PASS gabbro_cle_spares: 30 passed; not applicable: lock, antenna, rebuilt, levels
   release-def-check: PASS, build/eco/clamp_flags/final/gabbro_cle.def is release 1.4's (14f728120afea4dbd6f41eb9a1169217be0cb99fb8587c1ca83717298c2cedfc)
   SIGNOFF PASS gabbro_cle_clamp_flags: 30 passed; not applicable: lock, antenna, rebuilt, levels
   PASS SLVT 4.0% of 68189 instances, limit 25%
   PASS spare check: 0 of 7 items fail
   make signoff: releases 1.0, 1.1, 1.2, 1.3 and 1.4 signed off in 193 minutes

Each sign-off's record check passed all 16 items against runs/signoff.csv, and its setup and hold equal those of the run it repeats: +62.1 and +11.3 ps for releases 1.0 and 1.1, +36.9 and +12.2 ps for release 1.2, +44.1 and +10.6 ps for releases 1.3 and 1.4. Release 1.4's ECO stage, rebuilt from release 1.3's rebuilt database in the clone, gave the same routed DEF byte for byte. Its own checks gave the insertion and skew of eco-flags-3 again (319.2 / 320.3 ps and 35.3 ps on the flow's extraction, 322.9 / 323.7 ps and 35.0 ps on the sign-off's), 16 chains shifting 984 bits without error on the routed netlist, four-state and clock mux switching passing, and the routing comparison and the spare check with the used spares passing. In the clone, release 1.3's layout took 4.5 minutes (18:00:49 to 18:05:14) and release 1.4's ECO stage about 4, which is why CI, at 22 minutes, leaves both out. The clone lies outside the project's usual place, so the lock check had nothing to compare there.

A first ``make signoff`` in a clean clone of commit 73f33b1 was stopped during release 1.0's sign-off, because it overlapped release-5; it is not counted.

Release 1.5 (wide-signoff-3, release-6) and the rebuild of releases 1.0 to 1.4 (rebuild-1)
------------------------------------------------------------------------------------------

wide-signoff-3 is the sign-off of release 1.5 with --record, SIGNOFF PASS with 30 checks (runs/wide_sram.rst). release-6 then ran ``signoff run signoff/gabbro_cle_wide_sram.toml --release -j 8 --out build/signoff/release-1.5`` on the same layout at commit bdd9153, in 48 minutes beside CI and the own checks:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS gabbro_cle_wide_sram: 31 passed; not applicable: antenna, rebuilt, levels

CI at the same commit (a fresh clone, empty HOME, ``.ci/run``) passed its 20 targets, release 1.5's cases, function and placement among them, in 24 minutes beside that run. Its configuration names the 256x128 macro as well, with no instance of it in the layout, only so that the frozen check can read its start, release 1.3's routed DEF; without it that check could not read the DEF (wide-signoff-1).

The flow's scripts now find the averager SRAMs' master and pair count by query (flow/outline.tcl, macros.tcl, pins.tcl, pdn.tcl, checks.tcl). rebuild-1 ran ``make gds eco-gds grade-gds spares-gds NUM_CORES=4``, ``make flags-gds`` and ``make release-def-check`` in a fresh clone of commit c73d423 with an empty build folder, in 25 minutes, and found all five routed DEFs equal to the recorded ones:

.. code-block:: text

   release-def-check: PASS, build/final/gabbro_cle.def is release 1.0's (8723097791ce...)
   release-def-check: PASS, build/eco/seed_clamp/final/gabbro_cle.def is release 1.1's (a517e6159533...)
   release-def-check: PASS, build/grade_112g/final/gabbro_cle.def is release 1.2's (a550f96c008f...)
   release-def-check: PASS, build/spares/final/gabbro_cle.def is release 1.3's (03e9cf24f85d...)
   release-def-check: PASS, build/eco/clamp_flags/final/gabbro_cle.def is release 1.4's (14f728120afe...)

It ran no sign-off. flow/grt_post.tcl changed after that commit, in a branch that only release 1.5's settings take. ``make release-def-check`` now covers release 1.5 too, and fails when release 1.3's DEF stands in release 1.5's place. ``make signoff`` with release 1.5 has not yet run from a clean checkout.

wide-signoff-4 is ``make signoff-1.5 SIGNOFF_FLAGS="-j 12"`` in a fresh clone of commit 0730afa with an empty build folder, in 46 minutes with nothing beside it. It rebuilt the layouts of releases 1.0 to 1.3 that release 1.5 starts from, then release 1.5's (synthesis, floorplan, spare plan, placement, tree, routing with the scan enable's repair, GDS), showed its routed DEF to be the released one, signed it off and ran its own checks:

.. code-block:: text

   release-def-check: PASS, build/wide_sram/final/gabbro_cle.def is release 1.5's (17b1c9400b0e...)
   SIGNOFF PASS gabbro_cle_wide_sram: 30 passed; not applicable: lock, antenna, rebuilt, levels
   floorplan checks passed
   scan-shift-sim: PASS, 16 chains
   PASS spare check: 0 of 6 items fail

Its figures equal wide-signoff-3's, and the record check passed. The clone lies outside the project's usual place, so the lock check had nothing to compare there (N/A); it passes in the project and in CI. The whole ``make signoff`` of releases 1.0 to 1.5 in one run followed (wide-signoff-5, below).

make signoff with release 1.5 (signoff-9, eco-6, grade-6, spares-signoff-4, flags-signoff-4, wide-signoff-5)
------------------------------------------------------------------------------------------------------------

signoff-9, eco-6, grade-6, spares-signoff-4, flags-signoff-4 and wide-signoff-5 are one ``make signoff SIGNOFF_FLAGS="-j 12"`` in a fresh clone of commit e87ad3a with an empty build folder and HOME, in 166 minutes (CI ran beside it for its first 24 minutes). It rebuilt the layouts of releases 1.0 to 1.5 in turn, showed each routed DEF to be the released one, and signed off each with its own checks:

.. code-block:: text

   release-def-check: PASS, build/final/gabbro_cle.def is release 1.0's (8723097791ce4d6e57040e6b894615ae05f3c0e7c973b31c05cde31dc77f059d)
   SIGNOFF PASS gabbro_cle: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   release-def-check: PASS, build/eco/seed_clamp/final/gabbro_cle.def is release 1.1's (a517e6159533f5796b0d58f23c6e184c3cf0f4bfaee0fc1383cb6dd1d7be8892)
   SIGNOFF PASS gabbro_cle_seed_clamp: 30 passed; not applicable: lock, antenna, rebuilt, levels
   release-def-check: PASS, build/grade_112g/final/gabbro_cle.def is release 1.2's (a550f96c008f2aece519c389a3aaed2febe0e17a0a835f5dcb969fde3f17f5ba)
   SIGNOFF PASS gabbro_cle_112g: 30 passed; not applicable: lock, antenna, rebuilt, levels
   release-def-check: PASS, build/spares/final/gabbro_cle.def is release 1.3's (03e9cf24f85d4e6c572bf539148827baa3131f30bb129f93acd7a8396b90995e)
   SIGNOFF PASS gabbro_cle_spares: 30 passed; not applicable: lock, antenna, rebuilt, levels
   PASS spare check: 0 of 6 items fail
   release-def-check: PASS, build/eco/clamp_flags/final/gabbro_cle.def is release 1.4's (14f728120afea4dbd6f41eb9a1169217be0cb99fb8587c1ca83717298c2cedfc)
   SIGNOFF PASS gabbro_cle_clamp_flags: 30 passed; not applicable: lock, antenna, rebuilt, levels
   PASS spare check: 0 of 7 items fail
   release-def-check: PASS, build/wide_sram/final/gabbro_cle.def is release 1.5's (17b1c9400b0e83b236512e0bc6f0e946b7656503fabe2f346fd4a6089893c707)
   SIGNOFF PASS gabbro_cle_wide_sram: 30 passed; not applicable: lock, antenna, rebuilt, levels
   PASS SLVT 3.2% of 68723 instances, limit 25%
   scan-shift-sim: PASS, 16 chains
   PASS spare check: 0 of 6 items fail
   make signoff: releases 1.0, 1.1, 1.2, 1.3, 1.4 and 1.5 signed off in 166 minutes

Each sign-off's record check passed all 16 items against runs/signoff.csv. Release 1.5's figures equal wide-signoff-3's: setup +48.7 ps, hold +10.8 ps, power 108.89 mW, 59,065 cells after synthesis, estimate 51,597 cycles; its own checks gave insertion 309.0 / 312.4 ps and skew 22.6 ps on the flow's extraction, 313.2 / 315.8 ps and 24.4 ps on the sign-off's, the floorplan checks, the scan shift through 16 chains on the routed netlist, four-state and clock mux switching, and the spare check passing. The spare check's own fault copies failed as expected in release 1.3's own checks. Twelve sign-off threads and nothing but CI beside it made the run shorter than the 193 minutes of release 1.4's five (signoff-8 to flags-signoff-3 on eight threads). The clone lies outside the project's usual place, so the lock check had nothing to compare there (N/A); it passes in the project and in CI.

CI (``.ci/run`` in a fresh clone of commit 8d2f85a, empty HOME and build folder) ended 'ci: 21 passed, 0 failed' in 24 minutes beside that run, with ``make wide-sweep-fault`` among its targets. Commit 8d2f85a differs from e87ad3a in that target, its fault, two review scripts and records, none of which is an input of a sign-off.


Release 1.6 from a clean checkout (lp-signoff-4)
-------------------------------------------------

``make signoff-1.6 SIGNOFF_FLAGS="-j 12"`` ran in a fresh clone of commit 1789519 with an empty build folder and took 45 minutes 39 seconds. It built releases 1.0 to 1.3's layouts, which release 1.6's spare plan and frozen check start from, and release 1.6's layout, whose routed DEF ``make release-def-check RELEASES=1.6`` found equal to runs/release-1.6.def.sha256. The sign-off gave SIGNOFF PASS with 30 checks, its record check 16 of 16 against lp-signoff-3's figures. Its lock check had nothing to compare, because the clone has no lock beside it; release-7 compared the lock in the project's own checkout. The own checks passed: the isolation and floorplan checks, insertion and skew on both extractions, SLVT 3.8%, scan shift through all 16 chains, the four-state and clock mux simulations, and the spare plan and spare checks. The one-run ``make signoff`` of releases 1.0 to 1.6 followed in the next round (lp-signoff-5, below).


make signoff with release 1.6 (signoff-10, eco-7, grade-7, spares-signoff-5, flags-signoff-5, wide-signoff-6, lp-signoff-5)
---------------------------------------------------------------------------------------------------------------------------

signoff-10, eco-7, grade-7, spares-signoff-5, flags-signoff-5, wide-signoff-6 and lp-signoff-5 are one ``make signoff SIGNOFF_FLAGS="-j 12"`` in a fresh clone of commit 0c81008 with an empty build folder, in 204 minutes (CI ran beside it for 25 minutes, and a trace of the clock tree for one). It rebuilt the layouts of releases 1.0 to 1.6 in turn, showed each routed DEF to be the released one, and signed off each with its own checks:

.. code-block:: text

   release-def-check: PASS, build/final/gabbro_cle.def is release 1.0's (8723097791ce4d6e57040e6b894615ae05f3c0e7c973b31c05cde31dc77f059d)
   SIGNOFF PASS gabbro_cle: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   release-def-check: PASS, build/eco/seed_clamp/final/gabbro_cle.def is release 1.1's (a517e6159533f5796b0d58f23c6e184c3cf0f4bfaee0fc1383cb6dd1d7be8892)
   SIGNOFF PASS gabbro_cle_seed_clamp: 30 passed; not applicable: lock, antenna, rebuilt, levels
   release-def-check: PASS, build/grade_112g/final/gabbro_cle.def is release 1.2's (a550f96c008f2aece519c389a3aaed2febe0e17a0a835f5dcb969fde3f17f5ba)
   SIGNOFF PASS gabbro_cle_112g: 30 passed; not applicable: lock, antenna, rebuilt, levels
   release-def-check: PASS, build/spares/final/gabbro_cle.def is release 1.3's (03e9cf24f85d4e6c572bf539148827baa3131f30bb129f93acd7a8396b90995e)
   SIGNOFF PASS gabbro_cle_spares: 30 passed; not applicable: lock, antenna, rebuilt, levels
   PASS spare check: 0 of 6 items fail
   release-def-check: PASS, build/eco/clamp_flags/final/gabbro_cle.def is release 1.4's (14f728120afea4dbd6f41eb9a1169217be0cb99fb8587c1ca83717298c2cedfc)
   SIGNOFF PASS gabbro_cle_clamp_flags: 30 passed; not applicable: lock, antenna, rebuilt, levels
   PASS spare check: 0 of 7 items fail
   release-def-check: PASS, build/wide_sram/final/gabbro_cle.def is release 1.5's (17b1c9400b0e83b236512e0bc6f0e946b7656503fabe2f346fd4a6089893c707)
   SIGNOFF PASS gabbro_cle_wide_sram: 30 passed; not applicable: lock, antenna, rebuilt, levels
   PASS spare check: 0 of 6 items fail
   release-def-check: PASS, build/low_power/final/gabbro_cle.def is release 1.6's (d5f66e09e83f8c2c12b856f49afc7df9a3622b9e01fd396ec9f00342fd010b7e)
   SIGNOFF PASS gabbro_cle_low_power: 30 passed; not applicable: lock, antenna, rebuilt, levels
   isolation check: PASS, 337 pins each with one port buffer and behind it one isolation cell, at most 3.25 um away (limit 5.0 um)
   PASS SLVT 3.8% of 67493 instances, limit 25%
   scan-shift-sim: PASS, 16 chains
   PASS spare check: 0 of 6 items fail
   make signoff: releases 1.0, 1.1, 1.2, 1.3, 1.4, 1.5 and 1.6 signed off in 204 minutes

Each of the seven sign-offs' record checks passed all 16 items against runs/signoff.csv, so each release's figures are its recorded ones. Release 1.6's own checks gave insertion 322.5 / 322.6 ps and skew 36.2 ps on the flow's extraction, 326.0 / 326.8 ps and 37.0 ps on the sign-off's, SLVT 3.8%, the scan shift through all 16 chains on the routed netlist, the isolation, floorplan, four-state, clock mux, spare plan and spare checks passing; the other releases' own checks passed with their recorded figures, and release 1.3's spare check failed on every one of its fault copies as expected. The run took 38 minutes longer than the 166 minutes of releases 1.0 to 1.5 (wide-signoff-5): release 1.6's build and sign-off took about 30 minutes, and CI shared the machine for 25 minutes. The clone lies outside the project's usual place, so the lock check had nothing to compare there (N/A); it passes in the project and in CI (release-7 compared release 1.6's lock).

CI (``.ci/run`` in a fresh clone of commit e6d628e, empty HOME and build folder; ci-lp-2) ended 'ci: 24 passed, 0 failed' in 25 minutes 28 seconds beside that run. Commit e6d628e differs from 0c81008 in a review target of the clock tree and its two review scripts, none of which is an input of a sign-off or of CI's targets.
