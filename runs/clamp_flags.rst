Release 1.4: clamp flags at result index 0x09
==============================================

Release 1.4 adds the clamp flags of the DFE seeds at result index 0x09 (interface specification, sections Presets and Results) as a metal-only ECO on release 1.3's routed database. Its sources are release 1.1's with the patch in eco/clamp_flags (``make flags-src``), synthesized by ``make flags-synth`` for the sign-off's equivalence check. ``make flags-gds`` runs the ECO stage on the database that ``make spares-eco-start`` saves, as the flow variant clamp_flags in build/eco/clamp_flags.

The plan
--------

The RTL change adds three registers beside the preset word: the clamp of dfe1 and dfe2, kept as each seed is written (clamp_1_q, clamp_2_q), and the three published flags (clamp_flags), written with the preset word. dfe3 is the seed that the preset word takes at the edge that writes it, so its flag is the clamp condition at that edge. A capture stage is needed besides the published register, because dfe1's and dfe2's clamp conditions are gone by the time the preset word is written.

Each signal that the change needs is a net of release 1.3's netlist (6_final.v of spares-4):

.. list-table::
   :header-rows: 1

   * - Signal
     - Net
     - Driver
   * - clamp condition, saturate_q or quotient_q[12]
     - _029395_
     - _077026_ (INVx1, the inverse of _029394_ = AND2 of both registers' QN)
   * - load of dfe_1_q
     - net3205
     - rebuffer3221, B2 of dfe_1_q's AO32 input gates
   * - load of dfe_2_q
     - _027228_
     - _074853_; dfe_2_q's OAI22 input gates hold on _027227_ and load on its inverse
   * - load of the preset word
     - net4261
     - rebuffer4277, B2 of the preset register's AO32 input gates
   * - index 9 wins the result mux of group 0 (inverse)
     - _037360_
     - _084487_ (OR2x2); the higher indexes 10 to 15 take precedence and read 0
   * - group 0's word before the flags, bits 0, 1, 2
     - _051341_, _058658_, _051344_
     - AO32x2 gates _097211_, _103960_, _097214_, which drive group_word[0][0..2]
   * - clock of the select unit's registers
     - clknet_leaf_0__015604_, clknet_leaf_2__015604_, clknet_leaf_4__015604_
     - leaf buffers of the gated clock of u_back/u_select/u_gate (enable start or active_q, test enable scan_en)

The new registers are spare scan flip-flops (SDFHx1, LVT). Each uses its scan mux as its load enable: SE takes the load net, SI the new value, and D the flop's own output through a spare inverter (QN to Q). No mux gate is needed, and the register holds its value on every other edge. The flags flops are clocked by the same gated clock as the preset word, on the leaf nearest to each, so they see the preset word's edges and no others. They have no reset, as the preset word has none: reset and a new estimate clear neither. The flops stay outside the scan chains, because their SE and SI carry the function. Left untested by scan therefore: the five flops' stuck-at faults, their feedback inverters, the SE and SI inputs and the read-out gates' flag inputs, about 30 faults in 16 cells. The chains, their lengths and release 1.3's patterns stay as they are.

.. list-table::
   :header-rows: 1

   * - Function
     - Spares (cluster at)
     - Clock leaf
   * - clamp_1_q, clamp_2_q and their inverters
     - spare_c22_sdff_0, spare_c22_sdff_1, spare_c22_inv_0, spare_c22_inv_1 (134.5, 83.7)
     - clknet_leaf_0__015604_, driver 0.6 um away
   * - clamp_flags[0], [1] and their inverters
     - spare_c20_sdff_0, spare_c20_sdff_1, spare_c20_inv_1, spare_c20_nor2_0 as an inverter (149.5, 69.6)
     - clknet_leaf_2__015604_, whose sinks reach to (149.4, 71.0)
   * - clamp_flags[2] and its inverter
     - spare_c25_sdff_0, spare_c25_inv_0 (174.5, 94.5)
     - clknet_leaf_4__015604_, about 13 um from its nearest sink
   * - index 9's select, from _037360_
     - spare_c20_nor2_1 as an inverter
     -
   * - read-out, bit 0, 1, 2: the old word OR (select AND flag)
     - spare_c20_mux2_0 (AO22); spare_c20_aoi21_0 with spare_c20_inv_0; spare_c20_aoi22_0 with spare_c20_nand2_0
     -

Cluster c20 stands beside the three AO32 gates (1 to 2 um) and 12 to 20 um from the select unit's registers; c22 and c25 are the next clusters with free scan flops, 25 to 35 um from the load nets. The paths that the change lengthens had, in release 1.3's sign-off at the slow corner, between 117 and 1,100 ps of setup slack in func_hi and func_lo (flags-report on slack-spares), so a spare at 30 um (under 80 ps, block plan section Spare cells) fits every one of them. The 16 spares are listed in build/eco/clamp_flags/final/spares_used.txt, made from the edit list.

The new nets are routed on M2 and M3 with the vias V1 and V2, which carry a wire of 60 um in under 20 ps. A net of the release that gains a pin keeps its wires: the stage routes the new pins, with the net's nearest pin, as a net of its own on M2 and M3, and scripts/eco_splice.py adds that wiring to the release's wires. Every other metal and via layer is to stay as it is.

The run
-------

``make flags-gds`` (eco-flags-3, inputs of commit 53217d3) took about four minutes on eight threads:

.. code-block:: text

   spare eco: 59 pins moved, 40 nets touched, 25 routed from scratch (stub)
   spare eco: every cell as in the release, 194205 cells
   eco splice: 9 nets joined, 72266 nets written, 0 untouched nets differ
   nets compared 72266, changed 31
   PASS routing changes within the lists

The router's mend after the splice (flow/eco_read_def.tcl) left no violation but the 132 markers between the output pins and the notch's routing blockage that the router notes with every layout of this floorplan, and the one uncounted M6 marker (see below). The changed nets are the edit list's: 16 new and 15 of the release. By layer (scripts/compare_def_routes.py, route elements removed and added):

.. list-table::
   :header-rows: 1

   * - Layer
     - M2
     - M3
     - M4
     - M5
     - V1
     - V2
     - V3
     - V4
   * - removed / added
     - 79 / 177
     - 43 / 136
     - 3 / 6
     - 1 / 2
     - 52 / 75
     - 50 / 222
     - 2 / 7
     - 1 / 3

The plan's M2 and M3 did not hold. Two joins of the read-out gates into the old wires of group 0's data inputs (_051341_, _051344_) reach an M3 stub through M4, where M2 and M3 are full beside cluster c20. The mend after the splice moved parts of clknet_leaf_2__015604_ and _027228_ on M4 and M5, where a join's restored anchor wire met another net's new wire. M6 to M9 and V5 to V8 are unchanged, and so is M1, although the sign-off counts a V1 via on M1 (frozen layer/M1 failed on that in the first sign-off run). Tried first: routing the joins as extensions of the old wires (keep mode, M2 to M7 changed), giving the old nets the layer range (their whole wires routed again), and lowering the design's layers (every net with wire above routed again).

Masks
-----

``scripts/compare_gds.py`` on release 1.3's and release 1.4's GDS (26 s):

.. code-block:: text

   cells: 0 only in old, 0 only in new, 0 changed
   instances in the top: 958091 old, 958293 new, 94 removed, 296 added
     21/0     V1                    44        67         0.0360         0  differs
     20/0     M2                    40       123         5.1313         0  differs
     25/0     V2                    47       219         0.0862         0  differs
     30/0     M3                    16       105         2.6516         0  differs
     35/0     V3                     2         7         0.0039         0  differs
     40/0     M4                     1         5         0.1324         0  differs
     45/0     V4                     1         3         0.0023         0  differs
     50/0     M5                     1         1         0.0207         0  differs
   no layer changed outside the expected list

The instances added and removed are vias. Every base layer, M1, M6, M7 and V5, V6 shows no difference.

Timing through the change
-------------------------

``make flags-report`` times the paths through each of the 31 nets on release 1.3's layout (where the net exists) and on release 1.4's, a mode and a corner a session, each on its own sign-off's extraction (slack-spares and flags-signoff-2):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Release 1.3, through these nets: setup / hold (ps)
     - Release 1.4: setup / hold (ps)
     - Block worst, both releases: setup / hold (ps)
   * - func_hi, slow
     - +153.8 / +117.4
     - +109.5 / +50.1
     - +43.4 / +22.6
   * - func_hi, fast
     - +518.7 / +48.7
     - +499.3 / +19.8
     - +243.7 / +10.6
   * - func_lo, slow
     - +1,102.1 / +117.4
     - +1,057.8 / +50.1
     - +291.3 / +22.6
   * - func_lo, fast
     - +1,467.0 / +48.7
     - +1,447.6 / +19.8
     - +359.7 / +10.6
   * - scan_shift, slow
     - +8,977.3 / +117.4
     - +8,933.0 / +50.1
     - +288.8 / +22.6
   * - scan_shift, fast
     - +9,342.2 / +48.7
     - +9,322.8 / +19.8
     - +359.7 / +10.6

The worst setup through the change is the select of index 9 (_037360_ to group 0's registers), 44 ps shorter than before for the new wire and gates; the worst hold is the capture of dfe1's clamp (eco_clamp_1), +19.8 ps at the fast corner, so no hold fix was needed. The block's worst slacks are release 1.3's.

What the new sinks did to their leaves was read by flow/review/leaf_sinks.tcl: the clock arrival and slew at every sink of the three leaf nets at the slow corner, func_hi constraints of the final stage, on each release's routed database with its sign-off's extraction (release 1.3: the SS extraction of its sign-off's timing check, build/signoff/slack_spares; release 1.4: flags-signoff-2's), by ``make flags-leaf-report FLAGS_BEFORE_SIGNOFF=build/signoff/slack_spares``, which compares the two with scripts/review/leaf_shift.py (seen to fail on a file with an unparsed line and on one that lost a leaf's driver):

.. list-table::
   :header-rows: 1

   * - Leaf net
     - Old sinks
     - New sinks (arrival, slew)
     - Old sinks' arrival, release 1.3 to 1.4
     - Old sinks' arrival change
     - Slew change, worst
   * - clknet_leaf_0__015604_
     - 44
     - spare_c22_sdff_0 and _1 (302.5 ps, 31.9 ps)
     - 303.2 to 304.7 ps, then 304.1 to 305.6 ps
     - +0.87 to +0.88 ps
     - +1.7 ps
   * - clknet_leaf_2__015604_
     - 46
     - spare_c20_sdff_0 and _1 (306.3 and 306.2 ps, 36.1 ps)
     - 303.3 to 304.7 ps, then 304.0 to 305.9 ps
     - +0.67 to +1.21 ps
     - +2.2 ps
   * - clknet_leaf_4__015604_
     - 48
     - spare_c25_sdff_0 (307.6 ps, 36.5 ps)
     - 304.7 to 305.8 ps, then 305.6 to 306.8 ps
     - +0.90 to +1.37 ps
     - +2.6 ps

Each leaf buffer drives one or two more pins and their wire, which delays its output by 0.6 to 0.9 ps, and every old sink of those leaves gets its clock about 1 ps later. The new sinks get their clock from 0.7 ps before to 0.8 ps after the range of their leaf's other sinks in release 1.4. Release 1.4's worst hold and setup are release 1.3's, and the insertion and skew of the whole tree moved by 0.1 ps at most (Own checks, below), so the shift is within what the sign-off's timing check reads as unchanged.

Own checks
----------

``make flags-own-checks`` on eco-flags-3 passed: the floorplan check on release 1.3's placed DEF (whose placement the frozen check holds), clk_core insertion 319.2 and 320.3 ps and skew 35.3 ps at the slow corner on the flow's extraction (322.9 and 323.7 ps, 35.0 ps on the sign-off's), as release 1.3's within 0.1 ps with the five new sinks on three leaves, SLVT 4.0% of 68,189 instances, the scan shift through all 16 chains on the routed netlist, the four-state and clock mux simulations, the routing comparison and the spare check with the 16 used spares (it fails on a used list that names a cell outside the plan, and on one that leaves a used spare out). With the used spares taken out, seven kinds have points beyond 30 um of a free spare around cluster c20 (worst 44.6 um for inv), so the next change there takes spares from further away.

Release, hand-off and pictures
------------------------------

release-5 (``signoff run signoff/gabbro_cle_clamp_flags.toml --release -j 8``) passed with 31 checks on eco-flags-3's layout, its record check equal to flags-signoff-2's figures (signoff.rst). runs/release-1.4.def.sha256 records that layout's routed DEF (14f728120afe...), and ``make release-def-check RELEASES="1.3 1.4"`` passes on it; with ``RELEASE_DEF_1.4=build/spares/final/gabbro_cle.def`` (release 1.3's DEF in its place) the check printed 'release-def-check: FAIL, build/spares/final/gabbro_cle.def has 03e9cf24..., release 1.4 has 14f72812...' and make stopped with an error.

``make signoff`` from a clean checkout of commit 9277734 rebuilt releases 1.0 to 1.4 in 193 minutes; release 1.4's ECO stage, run on the rebuilt release 1.3, gave the recorded DEF byte for byte, and flags-signoff-3 passed with its record check and own checks (signoff.rst).

power-6 measured the layout on the high-rate and low-rate workloads and idle after training: every figure equals release 1.3's to 0.01 mW, and the change costs 0.15 uW on the high-rate workload, of which about 7 nW is the clock of the five spare flip-flops; idle, their gated clock is off (power.rst). views-5 built the hand-off views of release 1.4 on the sign-off's extraction: the views check passed, every port's slack lies within 2 ps of the sign-off's and none is negative, and the abstract equals release 1.3's (handoff.rst).

The routed layout is doc/images/routed-clamp_flags.png (``make doc/images/routed-clamp_flags.png``). doc/images/eco-clamp_flags.png (``make doc/images/eco-clamp_flags.png``, flow/eco_image.tcl with ECO_NETS and ECO_CELLS) shows the corner of clusters c20, c22 and c25 with every cell and only the wires of the 31 rerouted nets; the nine other names of the stage's net list are the joins' own nets (eco_join_*), which the splice merged into the nets that they join, so they are drawn as part of those.

Weaknesses and what is open
---------------------------

- The plan's M2 and M3 did not hold: M4, V3, M5 and V4 changed too (above).
- No test case reaches a quotient of exactly -4,096, which the model and the RTL flag as a clamp; the interface specification says so (magnitude 4,096 or more).
- The new flip-flops are outside the scan chains, so about 30 stuck-at faults of the 16 used spares are not tested by scan.
- The first own-checks attempt wrote a placed DEF over release 1.4's final DEF and restitched release 1.3's chain file in build/; both were restored (the chain file from spares-eco-start, checked by its SHA-256; the DEF written again from the routed database and compared), and the sign-off had read the layout before that.
- The five new flip-flops shift the clock of their leaves' other sinks by 0.7 to 1.4 ps (above); the worst slacks did not move, and the paths of those sinks were not listed one by one.
- The sign-off's power reads 0.09 mW less than release 1.3's, where the project's own measurement differs by 0.15 uW; not traced (power.rst).
