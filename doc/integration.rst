gabbro-cle integration notes
============================

gabbro_cle is the channel-loss estimator and equalizer preset selector of one receive lane of the retimer, and each of the sixteen lanes carries one copy. It is one flat block in the ASAP7 kit with 13 SRAM macros. During link training it takes the lane's ADC words, estimates the loss of the channel and offers the lane's DSP equalizer a preset word with a CTLE peaking code and three DFE seeds. The ports, their protocols and the register ring are specified in the interface specification (gabbro-cle interface), and the arithmetic, memories, clocking and floorplan in the block plan (gabbro-cle block plan).

Measured figures name the run that made them. Run names such as signoff-4 are those of the project's record of runs (Runs). signoff-4 is the ``make signoff`` of release 1.0, from a clean checkout of commit 2505cb5, and its own checks are the project's checks that ``make signoff`` runs after the sign-off on the same layout. Pin positions, chain lengths and supply shapes are read from that layout's DEF.

Release 1.1
-----------

Release 1.1 clamps each DFE seed of the preset word to one main cursor, -4,096 to 4,095 in units of 1/4,096, because the lane's DSP equalizer loads the low 13 bits of each 14-bit field into its tap register. Release 1.0 sent seeds up to -8,192 and 8,191, and a seed beyond one main cursor then reached the tap register with the wrong sign. The preset word keeps its layout. The change is a functional ECO on release 1.0's routed database (run record Release 1.1: the seed clamp ECO): 90 cells were added in the select unit and 72 removed, and no other cell was moved or resized.

Nothing else changes for the retimer top. The outline, the pins and their order, the supplies and their pins, the clocks, modes and constraints, the register map and the scan chains are those of release 1.0, and the frozen check of the ECO's sign-off (eco-1) found no change to ports, pins, pin order, outline, clock tree or placement. The figures in this manual come from release 1.0's runs and hold for release 1.1 too, unless a row names an ECO run. ``make handoff`` builds release 1.1's views into build/handoff-1.1, and ``make handoff HANDOFF_RELEASE=1.0`` builds release 1.0's into build/handoff-1.0.

The two releases' timing views differ only where the router moved wires. ``make views-compare`` compared every table of the six views of views-2 (2,228 to 2,234 tables each) with release 1.0's:

.. list-table::
   :header-rows: 1

   * - Views
     - Largest difference
     - Tables over 0.5 ps
     - Pin capacitance
   * - func_hi, func_lo, scan_shift at SS
     - 4.4 ps, clock-to-output of preset_data[4]
     - 14 or 15, clock-to-output of preset_data[4], [6], [17] and [19]
     - within 0.083 fF
   * - func_hi, func_lo, scan_shift at FF
     - 1.8 ps, clock-to-output of preset_data[4]
     - 8, clock-to-output of preset_data[4] and [6]
     - within 0.083 fF

The setup and hold arcs of the inputs moved by 0.07 ps at most. The views check passed on release 1.1's views (views-2, 11,471 items).

Release 1.2, the 112 Gb/s grade
-------------------------------

Release 1.2 is the block for the retimer's 112 Gb/s part, whose lanes run at 56 GBd with a word clock of 1,166.67 MHz (857.142 ps). It has release 1.1's function and register map and is its own layout, made at that clock (run record Release 1.2: the 112 Gb/s grade). The 106.25 Gb/s part keeps release 1.1. The top picks a grade by the views that it reads: ``make handoff`` builds release 1.1's views into build/handoff-1.1, and ``make handoff HANDOFF_RELEASE=1.2`` builds the grade's into build/handoff-1.2, with the same list of files.

The grade fits the same place on the retimer top. Its outline, notch, pins, pin order and pin shapes, obstructions and supply pins are release 1.1's: the sign-off's frozen check found ports, pins, pin order and outline unchanged from release 1.1's routed DEF (grade-signoff-2), and the two LEF abstracts are equal in size, pins, pin shapes and obstructions (views-3). The scan chains keep their ports and lengths but not their order of flops.

For the top, the grade changes the following:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2
   * - clk_hi, and clk_core in func_hi
     - 903.53 ps
     - 857.142 ps, uncertainties 27 ps setup and 8 ps hold as before
   * - Sample bus input delay in func_hi, max / min
     - 407 / 250 ps
     - 386 / 250 ps, against clk_hi at the pin
   * - Preset budget in func_hi (40%)
     - 361.4 ps
     - 342.9 ps
   * - Training handshake budget in func_hi (50%)
     - 451.8 ps
     - 428.6 ps
   * - Timing views and released constraints
     - build/handoff-1.1
     - build/handoff-1.2, at the grade's clocks
   * - clk_core insertion from clk_hi / clk_lo, slow corner, sign-off's extraction
     - 319.6 / 321.8 ps
     - 325.2 / 326.1 ps
   * - clk_core skew, sign-off's extraction
     - 27.2 ps
     - 31.8 ps
   * - SRAM power for the static drop, per 256x128 / 64x64
     - 6 / 2 mW
     - 6.4 / 2.2 mW
   * - Power on the high-rate workload, typical corner, with the SRAMs' power
     - 119.5 mW (release-2)
     - 126.0 mW (grade-signoff-2)

func_lo, scan_shift, clk_ring and the ring's 5 ns budgets are the same in both grades. The top's clock tree must be balanced to the grade's insertion, which is about 5 ps later than release 1.1's, and its hold at the sample bus must be checked with the grade's views, since the bus's worst hold slack in flat timing is 35.2 ps against 142.2 ps in release 1.1 (views-3). The grade's clock mux must create no clk_core phase under 428.6 ps, and its switching simulation shows none under 22 ns (clock_mux_sim.rpt of the grade's views).


Release 1.3, spare cells
------------------------

Release 1.3 is the 106.25 Gb/s block's next tape-out database. It has release 1.1's function, register map, clocks, modes and constraints, and is a new layout of release 1.1's sources that carries 59 clusters of spare cells for metal-only ECOs (block plan, section Spare cells; run record Release 1.3: spare cells for metal-only ECOs). The top takes release 1.3's views and GDS in place of release 1.1's: ``make handoff HANDOFF_RELEASE=1.3`` builds them into build/handoff-1.3, with the same list of files.

The block fits the same place on the retimer top. Its outline, notch, pins, pin order, pin shapes, obstructions and supply pins are release 1.1's: the sign-off's frozen check found ports, pins, pin order and outline unchanged from release 1.1's routed DEF, and the LEF abstract equals release 1.1's in size, all 468 pins with their 524 shapes, and all 1,073 obstruction rectangles (views-4). The scan chains keep their ports and lengths but not their order of flops, since the layout is new.

For the top, release 1.3 changes the following:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.3
   * - Timing views, netlists, SPEF, released constraints and GDS
     - build/handoff-1.1, on the router's extraction
     - build/handoff-1.3, from the layout with spares, on the sign-off's extraction of each corner
   * - clk_core insertion from clk_hi / clk_lo, slow corner, flow's extraction
     - 315.5 / 317.2 ps
     - 319.2 / 320.3 ps
   * - clk_core skew, flow's extraction
     - 26.6 ps
     - 35.3 ps
   * - Sample bus worst hold slack at the pins, func_hi, SS, views' flat timing
     - 142.2 ps
     - 30.0 ps
   * - Power on the high-rate workload, typical corner, own measurement with the SRAMs' allowance
     - 119.3 mW (power-3)
     - 119.1 mW (power-5)

Each view's port slack with the constraints' input drivers agrees with the sign-off's own within 2 ps on all 192 bus checks, and no view shows a negative slack (views-4). The models themselves carry no input driver, as before, so the top's own drivers apply. Everything else is the same: the clocks, their uncertainties and port budgets, the outline, the macro places and the power grid. The top's clock tree must be balanced to release 1.3's insertion, which is about 4 ps later than release 1.1's, and its hold at the sample bus must be checked with release 1.3's views. A later metal-only ECO of release 1.3 changes only M1 to M7 inside the block and keeps its pins, so the top keeps its own masks and takes the new GDS and views.


Release 1.4, clamp flags
------------------------

Release 1.4 adds the clamp flags of the DFE seeds at result index 0x09 (interface specification, section Results), so that firmware can tell a clamped seed from one at the limit by itself. It is a metal-only ECO on release 1.3's routed database (run record Release 1.4: clamp flags at result index 0x09): 16 spare cells take the new logic, and no cell was added, removed, moved or resized. Everything the top sees of the block but its function at index 0x09 is release 1.3's.

For the top, release 1.4 changes the following:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
     - Release 1.4
   * - Masks
     - 
     - V1, M2, V2, M3, V3, M4, V4 and M5 differ (shapes only in release 1.3 / only in release 1.4: 44 / 67, 40 / 123, 47 / 219, 16 / 105, 2 / 7, 1 / 5, 1 / 3, 1 / 1); every base layer, M1, V5, M6, V6 and M7 is unchanged (scripts/compare_gds.py, eco-flags-3)
   * - Netlist and SPEF
     - release 1.3's
     - 16 spares connected, 31 nets changed (16 new, 15 with new pins); the top takes the new netlist and SPEF
   * - GDS
     - release 1.3's
     - build/eco/clamp_flags/final/gabbro_cle.gds, with the masks above
   * - Pins, pin order, outline, placement, clock tree, base layers
     - 
     - unchanged, by the sign-off's frozen check against release 1.3's routed DEF; the clock tree gains the five new flip-flops as sinks
   * - LEF abstract
     - release 1.3's
     - equal to release 1.3's in size, all 468 pins with their 524 shapes, and all 1,073 obstruction rectangles (scripts/compare_abstracts.py, views-5); the top need not take it again
   * - Timing views and released constraints
     - release 1.3's
     - new files from release 1.4's layout and the sign-off's extraction (``make handoff HANDOFF_RELEASE=1.4``); every port's slack within 2 ps of the sign-off's, no negative slack (views-5)

The top keeps every mask above M5 and below V1, and orders the eight masks listed. It takes release 1.4's netlist, SPEF, GDS, timing views and constraints, and keeps release 1.3's abstract, which release 1.4's equals.

Release 1.5, 256x256 SRAMs
--------------------------

Release 1.5 is the block for a retimer top that takes fewer, larger memories. It has release 1.4's function, register map, clocks, modes and constraints, with the averager's two sets of six 256x128 SRAMs replaced by two sets of three ``fakeram7_256x256`` (block plan, section Derivative on 256x256 SRAMs; run record Release 1.5: the averager on 256x256 SRAMs). It is a new layout in release 1.3's footprint: the sign-off's frozen check found ports, pins, pin order and outline unchanged from release 1.3's routed DEF (wide-signoff-3), and the LEF abstract equals release 1.3's in size, all 468 pins with their 524 shapes, and all 1,073 obstruction rectangles (views-6). ``make handoff HANDOFF_RELEASE=1.5`` builds its views into build/handoff-1.5, with the same list of files.

For the top, release 1.5 changes the following:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3 and 1.4
     - Release 1.5
   * - GDS, netlists, SPEF, timing views and released constraints
     - build/handoff-1.3 or build/handoff-1.4
     - build/handoff-1.5, on the sign-off's extraction of each corner
   * - Macro instances (each ``u_macro`` inside the named wrapper)
     - u_front/u_avg_ram_a0 to a5 and b0 to b5 (fakeram_256x128), u_back/u_fft/u_fft_ram (fakeregfile_64x64)
     - u_front/u_avg_ram_a0 to a2 and b0 to b2 (fakeram7_256x256), u_back/u_fft/u_fft_ram (fakeregfile_64x64)
   * - Macro power for the top's IR budget
     - 6 mW each 256x128, 2 mW the 64x64 (74 mW)
     - 12 mW each 256x256, 2 mW the 64x64 (74 mW)
   * - Memory test: collars and words
     - 12 of 256 words x 128 bits, one of 64 x 64
     - 6 of 256 words x 256 bits, one of 64 x 64
   * - SRAM row (die coordinates)
     - x = 26.46 to 308.91 um, y = 120.96 to 204.96 um
     - x = 33.64 to 309.14 um, y = 120.96 to 204.96 um, three facing pairs with 24 um channels
   * - Scan chains: ports, lengths
     - same ports; 15 chains of 919 or 920 flops on clk_core, one of 171 on clk_ring
     - same ports; 15 chains of 911 or 912 flops on clk_core (the clamp flags included), one of 171 on clk_ring
   * - clk_core insertion from clk_hi / clk_lo, slow corner, sign-off's extraction
     - 322.9 / 323.7 ps
     - 313.2 / 315.8 ps
   * - Power on the high-rate workload, sign-off (typical corner, macros at the figures above)
     - 119.43 / 119.33 mW
     - 108.89 mW

The macros' supply pins are reached by the block's own grid, and the block's supply pins on M7 are release 1.3's, so the top's grid and its IR budget see the same 74 mW of macro power in the same area of the die. The static drop inside the block is 0.75% on VDD and 0.74% on VSS (wide-signoff-3). Each view's port slack with the constraints' input drivers agrees with the sign-off's own within 2 ps on all 192 bus checks where the view is the more optimistic, and no compared port has a negative slack (views-6). The top's clock tree must be balanced to release 1.5's insertion, 8 to 10 ps earlier than release 1.3's, and its hold at the sample bus must be checked with release 1.5's views. The memory test and any repair or BIST insertion at the top must address the three 256x256 macros of each set by the names above. Everything else is release 1.3's: the outline, the notch, the pins and their order, the supply pins, the clocks, their uncertainties and port budgets.

Release 1.6, idle power
-----------------------

Release 1.6 is release 1.5's derivative with the capture's clock stopped and the sample bus isolated at its pins while no estimate runs (block plan, section Idle power; run record Release 1.6: idle power recovery). Its function at the ports, register map, clocks, modes and constraints are release 1.5's, and so are its macros. It is a new layout in release 1.3's footprint: the sign-off's frozen check found ports, pins, pin order and outline unchanged from release 1.3's routed DEF (lp-signoff-3), and the LEF abstract equals release 1.3's in size, all 468 pins with their 524 shapes, and all 1,073 obstruction rectangles (views-7). ``make handoff HANDOFF_RELEASE=1.6`` builds its views into build/handoff-1.6, with the same list of files.

For the top, release 1.6 changes the following:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.5
     - Release 1.6
   * - GDS, netlists, SPEF, timing views and released constraints
     - build/handoff-1.5
     - build/handoff-1.6, on the sign-off's extraction of each corner
   * - Block's own power idle after training, high rate, bus streaming / held (typical corner, without the macros' views)
     - 5.54 / 2.21 mW
     - 1.06 / 0.94 mW
   * - The same at low rate
     - 2.76 / 1.15 mW
     - 0.59 / 0.53 mW
   * - Idle with the macros' views, high rate, bus streaming (for the top's budget, sixteen lanes)
     - 6.44 mW (103 mW)
     - 1.96 mW (31.3 mW)
   * - High-rate workload, block's own / sign-off's figure with the 74 mW macro allowance
     - 23.86 / 108.89 mW
     - 21.02 / 106.1 mW
   * - Standard-cell leakage at the slow (100 C) / typical / fast (0 C) corner
     - 0.608 / 0.077 / 0.048 mW
     - 0.633 / 0.082 / 0.051 mW
   * - Sample bus between estimates
     - registered at every core clock edge
     - each pin drives its port buffer and one isolation gate behind it, which holds the rest of the bus at 0; the pins' load and timing budgets are as before
   * - clk_core insertion from clk_hi / clk_lo, slow corner, sign-off's extraction
     - 313.2 / 315.8 ps, skew 24.4 ps
     - 326.0 / 326.8 ps, skew 37.0 ps
   * - Scan chains: ports, lengths
     - 15 chains of 911 or 912 flops on clk_core, one of 171 on clk_ring
     - the same; the capture's enable register is in a chain

Figures come from power-8 and lp-signoff-3 on lp-4. The macros' idle power (0.90 mW) is their typical-only views' leakage, whatever the corner. Nothing that the top sees at the ports changes between estimates: the sample bus is sampled only from edge T0 + 2 of an estimate, and the first word that the estimate uses is word 4, as before (interface specification, section Sample bus). Each view's port slack with the constraints' input drivers agrees with the sign-off's own within 2 ps on all 191 compared checks where the view is the more optimistic (worst +0.4 ps), and no compared port has a negative slack (lowest +2.5 ps, scan_in hold at the fast corner; views-7). The top's clock tree must be balanced to release 1.6's insertion, 11 to 13 ps later than release 1.5's, and its hold at the sample bus must be checked with release 1.6's views. Everything else is release 1.5's: the outline, the notch, the pins and their order, the supply pins, the macro instances and their power for the IR budget, the clocks, their uncertainties and port budgets.

Releases 1.6.2, 1.4.2 and 1.2.2, reset mends
--------------------------------------------

Releases 1.6.2, 1.4.2 and 1.2.2 are releases 1.6, 1.4 and 1.2 with the reset handling mended (run records Releases 1.6.1, 1.4.1 and 1.2.1: reset mends, and Releases 1.6.2, 1.4.2 and 1.2.2: settings status through a core reset). They replace releases 1.6.1, 1.4.1 and 1.2.1, which carry every mend but the one for SETTINGS_STATUS in the table below. Their ports, register map, clocks, modes, constraints and macros are those of the releases they replace, and each is a new layout in that release's footprint: the sign-off's frozen check found ports, pins, pin order and outline unchanged from release 1.3's routed DEF for releases 1.6.2 and 1.4.2 and from release 1.1's for release 1.2.2. Release 1.4.2 is not a metal-only change of release 1.4, so every mask is new. ``make handoff HANDOFF_RELEASE=1.6.2`` builds release 1.6.2's views into build/handoff-1.6.2, and HANDOFF_RELEASE=1.4.2 and 1.2.2 name the other two.

For the top, the mended releases change the following:

.. list-table::
   :header-rows: 1

   * - Item
     - Releases 1.6, 1.4 and 1.2
     - Releases 1.6.2, 1.4.2 and 1.2.2
   * - Core clock while ``rst_n`` is low
     - stops once the running chain has given the core two or more edges, or never starts where ``rst_n`` falls with the clock stopped
     - runs from clk_lo until ``rst_n`` rises, starting within 10 clk_lo periods where ``rst_n`` falls with the clock stopped
   * - Training and preset outputs at the end of a minimum-length ``rst_n``
     - 0 only if the clock ran in reset
     - 0 from any start state
   * - Settings after a core reset during a rate switch's stop
     - could be lost until the next settings write or ring reset
     - sent again once the core leaves reset
   * - A result fetch that completes while the core is in reset
     - could return the word after the reset
     - returns the word that the core took before it
   * - SETTINGS_STATUS when ``rst_n`` falls while a settings copy waits in the core (releases 1.6.1, 1.4.1 and 1.2.1 as the older releases)
     - can read 0 for one ring cycle, at the third clk_ring edge after the fall
     - stays 1 until the copy sent again after the reset is applied
   * - Core out of reset after the rise of ``rst_n``
     - 6 to 9 clk_lo periods
     - 9 to 12 clk_lo periods, within the same limit of 24
   * - clk_core insertion from clk_hi / clk_lo, slow corner, sign-off's extraction
     - release 1.6: 326.0 / 326.8 ps, skew 37.0 ps
     - release 1.6.2: 321.2 / 324.7 ps, skew 32.3 ps
   * - Block's own idle power at high rate, bus streaming / held, release 1.6 against 1.6.2
     - 1.06 / 0.94 mW
     - 1.09 / 0.97 mW

Figures come from status-1.6-record, power-10 and the own checks of release 1.6.2 (runs/settings_status.rst). Release 1.6.2's views (views-9) pass the views check's 11,471 items, and each of the 191 port checks that compare them with the sign-off lies within its tolerance; the views give the scan inputs' hold at the fast corner as +5.9 ps, where the sign-off gives +11.8 ps. The difference is the clock reconvergence pessimism of the block's own clock path from the clock pin to the register at which the scan inputs' budgets are set, which the sign-off's timer removes and the views do not (6.1 ps at the fast corner, 11.1 ps at the slow); a register in the top shares no such path with the block's capturing registers, so the top should time the scan inputs with the views' figure. The views of releases 1.4.2 and 1.2.2 (views-10, views-11) pass the same check and all 192 of their port comparisons, with the lowest view hold +10.6 ps (scan_in, release 1.4.2) and +12.1 ps (train_rate_hi, release 1.2.2). A top that holds ``preset_ready`` at 1 through a reset should expect ``preset_valid`` to fall on a core edge in reset, as before; a word taken at that edge is not reported (interface specification, section Requests that meet).

Outline
-------

The die is an L-shaped polygon, a rectangle with its bottom-right corner cut out. Its vertices are, in um:

.. list-table::
   :header-rows: 1

   * - Vertex
     - x (um)
     - y (um)
   * - lower left
     - 0
     - 0
   * - upper left
     - 0
     - 206.82
   * - upper right
     - 310.23
     - 206.82
   * - right end of the notch's top face
     - 310.23
     - 93.15
   * - inner corner of the notch
     - 186.138
     - 93.15
   * - lower end of the notch's left face
     - 186.138
     - 0

The bounding box is 310.23 x 206.82 um (64,161.8 um2), and the L itself covers 52,602.6 um2. The core lies 1.08 um inside every edge of the die, the notch's faces included. The sizes are derived in the block plan, section Floorplan.

The notch, 124.092 um wide and 93.15 um tall, is left for the lane's DSP equalizer. It lies outside the die, and the block has no rows, cells, supply straps or wires in it, so the top can place the DSP's cells there and route on any layer. The preset port stands on the notch's top face, where the DSP meets it.

The twelve averager SRAMs stand in one row along the top edge (x = 26.46 to 308.91 um, y = 120.96 to 204.96 um). The FFT memory stands in the left arm against the notch's left face (x = 174.69 to 183.05 um, y = 64.80 to 92.80 um).

The block uses M1 to M7. Signals are routed on M2 to M7 and clocks on M5 to M7, and the supply grid takes M1, M2 and M5 to M7. M8, M9 and Pad hold nothing of the block and are free for the top over the whole die.

The block keeps its wires 0.1 um inside the notch's faces, horizontal layers along the top face and vertical layers along the left face. The sign-off's spacing check treats the area outside the die as metal at the wide-metal space of 0.072 um, and wires closer than that failed it. Only the preset pins reach the top face.

Pins
----

Every signal pin is a 0.288 um long, 0.024 um wide shape that runs inward from the die edge on a routing track. The M5 pins stand on tracks clear of the M5 supply straps. Pins are on M5 along the bottom edge, the top edge and the notch's top face, and on M4 along the left edge. Positions are pin centres along the edge, in um from the die's lower left corner. Bus bits rise from left to right along horizontal edges and from bottom to top along the left edge. The block has 466 signal pins and the two supply pins described under Supply.

Bottom edge, y = 0, left of the notch:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Layer
     - x (um)
   * - adc_data[167:0]
     - in
     - 168
     - M5
     - 2.028 to 90.876
   * - adc_valid
     - in
     - 1
     - M5
     - 91.788
   * - clk_hi
     - in
     - 1
     - M5
     - 92.748
   * - clk_lo
     - in
     - 1
     - M5
     - 94.332
   * - adc_data[335:168]
     - in
     - 168
     - M5
     - 95.244 to 184.092

Left edge, x = 0:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Layer
     - y (um)
   * - clk_scan
     - in
     - 1
     - M4
     - 2.028
   * - scan_mode
     - in
     - 1
     - M4
     - 6.636
   * - rst_n
     - in
     - 1
     - M4
     - 11.244
   * - train_rate_hi
     - in
     - 1
     - M4
     - 15.852
   * - train_start
     - in
     - 1
     - M4
     - 25.068
   * - train_busy
     - out
     - 1
     - M4
     - 29.676
   * - train_done
     - out
     - 1
     - M4
     - 34.284
   * - train_error
     - out
     - 1
     - M4
     - 38.892
   * - scan_en
     - in
     - 1
     - M4
     - 48.108
   * - scan_in[k], k = 0 to 15
     - in
     - 16
     - M4
     - 52.716 + 9.216 k
   * - scan_out[k], k = 0 to 15
     - out
     - 16
     - M4
     - 57.324 + 9.216 k
   * - ring_rst_n
     - in
     - 1
     - M4
     - 204.780

Top edge, y = 206.82, above the ring node and left of the SRAM row:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Layer
     - x (um)
   * - ring_in_valid
     - in
     - 1
     - M5
     - 2.028
   * - ring_in_data[7:0]
     - in
     - 8
     - M5
     - 3.132 to 11.532
   * - clk_ring
     - in
     - 1
     - M5
     - 13.260
   * - ring_out_data[7:0]
     - out
     - 8
     - M5
     - 14.364 to 22.764
   * - ring_out_valid
     - out
     - 1
     - M5
     - 24.492

Notch's top face, y = 93.15, x = 186.138 to 310.23 um, with the pins reached from the notch below:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Layer
     - x (um)
   * - preset_valid
     - out
     - 1
     - M5
     - 188.172
   * - preset_ready
     - in
     - 1
     - M5
     - 189.804
   * - preset_data[63:0]
     - out
     - 64
     - M5
     - 192.060 to 308.220

Clocks
------

The block takes four clocks at its ports and makes its core clock, clk_core, from them.

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - clk_hi
     - port, word clock of the LC PLL
     - 1,106.77 MHz
     - 903.53 ps
     - 27 ps
     - 8 ps
   * - clk_lo
     - port, word clock of the ring PLL
     - 537.11 MHz
     - 1,861.82 ps
     - 37 ps
     - 8 ps
   * - clk_scan
     - port, scan shift clock from outside the PLLs
     - 100 MHz
     - 10 ns
     - 300 ps
     - 8 ps
   * - clk_ring
     - port, register ring clock from outside the PLLs
     - 100 MHz
     - 10 ns
     - 300 ps
     - 8 ps
   * - clk_core
     - generated at ``u_clock_mux/u_scan_mux/Y``
     - master's
     - master's
     - master's
     - 8 ps

The four port clocks are asynchronous to each other. clk_core is synchronous to its master of the mode and to no other clock.

Core clock
~~~~~~~~~~

The core clock is made inside the block by the clock mux. A glitch-free mux passes clk_hi or clk_lo as the rate select ``train_rate_hi`` asks, and a static test mux after it passes clk_scan while ``scan_mode`` is 1. The mux controller runs on clk_lo, which must therefore run at high rate too. Both word clocks must run while ``rst_n`` is low and afterwards. The mux is described in the document Clock mux.

.. list-table::
   :header-rows: 1

   * - Mode
     - clk_core from
     - Held by case analysis
   * - func_hi
     - clk_hi
     - scan_mode 0, scan_en 0, the clk_lo chain closed
   * - func_lo
     - clk_lo
     - scan_mode 0, scan_en 0, the clk_hi chain closed
   * - scan_shift
     - clk_scan
     - scan_mode 1, scan_en 1

The training and preset ports and the scan ports of chains 0 to 14 are synchronous to clk_core. Their budgets count from the mean arrival of clk_core at the block's registers. The registers at the other end of these ports must therefore be clocked from the master of clk_core in the mode, with an arrival balanced to that mean arrival, and any difference comes out of the budget. The sample bus is the exception and counts from the word clock at the block's pin.

Rate switch
~~~~~~~~~~~

``train_rate_hi`` is asynchronous and is synchronized once, into clk_lo. A switch proceeds as follows:

1. The training controller changes ``train_rate_hi`` and holds the new level for at least two clk_lo periods. A shorter change may be missed or may cause two switches.
2. On an edge of the old clock, the core ends a running estimate with error code 3, or withdraws a waiting preset with error code 3, and stops accepting ``train_start``.
3. clk_core stops for 10 to 40 clk_lo periods.
4. clk_core resumes at the new rate, and the core accepts ``train_start`` again.

A change back during a switch waits until the switch has completed and then starts another switch. A withdrawal drops ``preset_valid`` on a core clock edge without a transfer, and the DSP must then keep its previous presets and ignore ``preset_data``. Only a rate switch or ``rst_n`` withdraws a preset. The full protocol is given in the interface specification, sections Training handshake, Presets and Rate switch.

Clock tree
~~~~~~~~~~

clk_core has one tree for all modes, rooted at the mux beside the word-clock pins. Its sinks are the core's registers and the 14 clock pins of the 13 SRAMs. The top's tree must allow for the insertion and skew below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
     - Run
   * - insertion over all clk_core sinks from the clk_hi pin, func_hi, flow's extraction
     - 288.9 to 315.5 ps
     - 350 ps
     - signoff-4, own checks
   * - insertion over all clk_core sinks from the clk_lo pin, func_lo, flow's extraction
     - 290.6 to 317.2 ps
     - 350 ps
     - signoff-4, own checks
   * - the same from clk_hi on the sign-off's extraction
     - 292.5 to 319.6 ps
     - 350 ps
     - signoff-4, own checks
   * - the same from clk_lo on the sign-off's extraction
     - 294.6 to 321.8 ps
     - 350 ps
     - signoff-4, own checks
   * - skew of clk_core, SRAM clock pins included, func_hi and func_lo
     - 26.6 ps (flow's), 27.2 ps (sign-off's extraction)
     - 80 ps
     - signoff-4, own checks
   * - skew of clk_core at the registers, sign-off's clock check
     - 27.5 ps
     -
     - signoff-4
   * - stop of clk_core at a rate switch, switching simulation
     - 12.00 to 13.00 clk_lo periods, 13.05 with late synchronizers
     - 10 to 40 clk_lo periods
     - own checks

Insertion and skew are at the slow corner. The trunk runs from the mux straight through the left arm, and the latest sinks are the slice registers and SRAMs in the top-left part of the SRAM row. The clock mux figures come from the switching simulation (``make clock-mux-sim``) on the RTL, which the release's own checks ran again.

Resets
------

Both resets are asynchronous and active low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domains
     - Minimum low time
     - After the rise
   * - rst_n
     - clk_hi, clk_lo, clk_core
     - 16 clk_lo periods, with both word clocks running
     - the core leaves reset within 24 clk_lo periods and can accept ``train_start`` at its first core clock edge out of reset
   * - ring_rst_n
     - clk_ring
     - 4 clk_ring periods
     - the ring node takes bytes from the third clk_ring edge and counts packets from there

When ``rst_n`` falls with the clock running, ``preset_valid``, ``train_busy``, ``train_done`` and ``train_error`` fall at one of the first two core clock edges, and an estimate in progress is lost. The core clock then runs from clk_lo until ``rst_n`` rises, after which the mux starts the clock of the rate that ``train_rate_hi`` gives. Where ``rst_n`` falls while the clock is stopped, for a rate switch or at power-on, the clk_lo chain starts within 10 clk_lo periods, so the four outputs are 0 by the end of a reset of the minimum length (from releases 1.2.1, 1.4.1 and 1.6.1; earlier releases stop the clock in reset). Until the ring domain has sent its copy of the settings again, the core holds the reset values, and an estimate accepted before then uses them.

When ``ring_rst_n`` falls, ``ring_out_valid`` and ``ring_out_data`` fall to 0 at the first clk_ring edge. The settings registers return to their reset values and are sent to the core, which takes them at its next edge with ``train_busy`` at 0. An estimate in progress keeps the settings it started with. With both resets low for their minimum times, every register reaches its reset value from any start state. The details are in the interface specification, section Resets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
     - Run
   * - rise of rst_n to the core out of reset, switching simulation
     - 5.98 to 9.05 clk_lo periods
     - 24 clk_lo periods
     - own checks
   * - core clock edges after the fall of rst_n, switching simulation
     - 3 or more
     - 2
     - own checks

Port timing
-----------

The block was closed against the budgets below in each mode, at the slow and fast corners with parasitics extracted from the layout. A budget is the time spent outside the block, before the pin for an input and after it for an output, given as max / min in ps. Training budgets are 50% of the core period, preset budgets 40%, and the maximum delay of the sample bus is 45% of the word clock period. Every input is driven by BUFx4_ASAP7_75t_R, and every output carries 4.0 fF. Derates are 5% early and late, and 10% on the SRAMs, whose timing views are typical only. Every output comes straight from a register.

Sample bus:

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Reference
     - func_hi
     - func_lo
     - scan_shift
   * - adc_data[335:0], adc_valid
     - in
     - word clock at the pin (clk_hi, clk_lo), clk_core in scan_shift
     - 407 / 250
     - 838 / 250
     - 5,000 / 0

Training port:

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Reference
     - func_hi
     - func_lo
     - scan_shift
   * - train_start
     - in
     - clk_core, mean arrival
     - 451.77 / 0
     - 930.91 / 0
     - 5,000 / 0
   * - train_busy, train_done, train_error
     - out
     - clk_core, mean arrival
     - 451.77 / 0
     - 930.91 / 0
     - 5,000 / 0
   * - train_rate_hi
     - in
     - clk_lo, mean arrival
     - 930.91 / 0
     - 930.91 / 0
     - 930.91 / 0

Preset port:

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Reference
     - func_hi
     - func_lo
     - scan_shift
   * - preset_ready
     - in
     - clk_core, mean arrival
     - 361.41 / 0
     - 744.73 / 0
     - 5,000 / 0
   * - preset_data[63:0], preset_valid
     - out
     - clk_core, mean arrival
     - 361.41 / 0
     - 744.73 / 0
     - 5,000 / 0

Register ring:

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Reference
     - func_hi
     - func_lo
     - scan_shift
   * - ring_in_data[7:0], ring_in_valid
     - in
     - clk_ring, mean arrival
     - 5,000 / 0
     - 5,000 / 0
     - 5,000 / 0
   * - ring_out_data[7:0], ring_out_valid
     - out
     - clk_ring, mean arrival
     - 5,000 / 0
     - 5,000 / 0
     - 5,000 / 0

Test ports, each timed against the clock of its chain's flip-flops:

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Reference
     - func_hi
     - func_lo
     - scan_shift
   * - scan_in[14:0], scan_en, scan_mode
     - in
     - clk_core, mean arrival
     - 451.77 / 0
     - 930.91 / 0
     - 5,000 / 0
   * - scan_out[14:0]
     - out
     - clk_core, mean arrival
     - 451.77 / 0
     - 930.91 / 0
     - 5,000 / 0
   * - scan_in[15]
     - in
     - clk_ring, mean arrival
     - 5,000 / 0
     - 5,000 / 0
     - 5,000 / 0
   * - scan_out[15]
     - out
     - clk_ring, mean arrival
     - 5,000 / 0
     - 5,000 / 0
     - 5,000 / 0

The resets have no hold check. Each is bounded by a maximum delay from its pin that ignores clock latency, which brings it to every synchronizer within one high-rate period of its arrival. ``rst_n`` also has an arrival against clk_lo, which the first stage of the mux controller's synchronizer needs.

.. list-table::
   :header-rows: 1

   * - Port
     - Figure
     - func_hi
     - func_lo
     - scan_shift
   * - rst_n
     - arrival against clk_lo, mean arrival
     - 0
     - 0
     - 930.91
   * - rst_n, ring_rst_n
     - maximum delay from the pin
     - 903.53
     - 903.53
     - 1,834.44

With these budgets signoff-4 measured the slack below, with parasitics from the sign-off's extraction and 5% OCV.

.. list-table::
   :header-rows: 1

   * - Check
     - Slow corner
     - Fast corner
     - Run
   * - setup, func_hi
     - +62.1 ps
     - +259.0 ps
     - signoff-4
   * - setup, func_lo
     - +296.9 ps
     - +363.3 ps
     - signoff-4
   * - setup, scan_shift
     - +286.3 ps
     - +347.6 ps
     - signoff-4
   * - hold, worst of every mode
     - +33.6 ps
     - +11.3 ps
     - signoff-4

The top times the block with its hand-off views, which ``make handoff`` builds into build/handoff-1.1/ (release 1.0's with ``HANDOFF_RELEASE=1.0``). They hold a Liberty model for each mode and corner, and beside them the released SDC of each mode.

Register ring
-------------

The block is one node of the daisy-chained register ring on clk_ring. ``ring_in_data`` and ``ring_in_valid`` come from the previous node, and ``ring_out_data`` and ``ring_out_valid`` go to the next. The node registers every byte and passes it on at the next edge, so it adds one clk_ring cycle to the ring. A packet is four valid bytes: a command byte with the hop count, an address byte and two data bytes. The node serves a packet that reaches it unserved with a hop count of zero. The packet format is given in the interface specification, section Register ring.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - ID
     - read
     - 0xCE01
     - block identifier
   * - 0x01
     - LOCK_THRESH
     - read, write
     - 96
     - mismatch count below which lock is declared
   * - 0x02
     - LOL_THRESH
     - read, write
     - 192
     - mismatch count above which lock is lost
   * - 0x03
     - LOCK_TIMEOUT
     - read, write
     - 4096
     - last word that may seed the replica
   * - 0x04
     - AVG_PERIODS
     - read, write
     - 255
     - number of averaged periods less one
   * - 0x08
     - SETTINGS_STATUS
     - read
     - 1
     - the settings have not yet reached the core
   * - 0x10
     - RESULT_INDEX
     - read, write
     - 0
     - result word to fetch, and a write starts a fetch
   * - 0x11
     - RESULT_DATA
     - read
     - 0
     - the fetched result word
   * - 0x12
     - RESULT_STATUS
     - read
     - 0
     - RESULT_DATA holds the word last asked for

Unlisted addresses read 0 and ignore writes. A setting written during an estimate applies from the next estimate. The result words (status, preset word, fit coefficients, main cursor, loss table and correlations) are fetched through RESULT_INDEX and RESULT_DATA. Fields, result indexes and the rules for reading results while they change are given in the interface specification, sections Registers, Settings and Results.

Scan
----

The block has 16 scan chains. Chains 0 to 14 hold the flip-flops on clk_core, and chain 15 holds those of the register ring on clk_ring. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock in shift
     - Length (flip-flops)
     - scan_out against scan_in
   * - 0, 3, 7, 11
     - clk_scan, through clk_core
     - 919
     - inverted
   * - 1, 2, 4, 5, 6, 8, 9, 10, 12, 13, 14
     - clk_scan, through clk_core
     - 920
     - as shifted in
   * - 15
     - clk_ring
     - 171
     - inverted

The chains hold 13,967 scan flip-flops. Within each chain the flip-flops of one clock gate follow each other. To shift, ``scan_mode`` is held at 1, which makes clk_core follow clk_scan, and ``scan_en`` at 1, which also opens every clock gate of the core. Chains 0 to 14 then shift on clk_scan and chain 15 on clk_ring, both at 100 MHz, the rate they were timed at. The two clocks are asynchronous to each other.

The chains use ASAP7's SDFH scan flip-flop, which has only an inverted output, and each stage drives the next from that output. The data therefore inverts at every stage, and a chain of odd length delivers the complement of the bits shifted in. The lengths above were counted in the routed layout, along with the parity of the buffers and inverters between stages, which is even on every chain.

The 28 registers of the clock mux on clk_hi and clk_lo and the five stages of the core and ring reset synchronizers, which have an asynchronous reset, are on no chain.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - scan shift simulation of the routed netlist
     - every one of the 16 chains shifts a 984-bit sequence correctly
     - signoff-4, own checks

Supply
------

The supply pins are the block's M7 straps, VDD and VSS, each made of 29 vertical shapes. The block has no metal above M7, so the top's grid can cross the block on M8 and M9 and drop onto these pins.

.. list-table::
   :header-rows: 1

   * - Rail
     - Layer
     - Shapes
     - Width
     - Pitch
     - Centres (um)
   * - VDD
     - M7
     - 29
     - 0.544 um
     - 10.8 um
     - x = 4.104 + 10.8 k, k = 0 to 28
   * - VSS
     - M7
     - 29
     - 0.544 um
     - 10.8 um
     - x = 3.080 + 10.8 k, k = 0 to 28

Shapes k = 0 to 16 of each rail run from y = 1.071 to 205.749 um across the left arm and the band above it. Shapes k = 17 to 28 stand above the notch and run from y = 93.222 to 205.749 um.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch
   * - M1, M2
     - rails along the cell rows
     - 0.018 um
     - 0.54 um
   * - M5
     - straps, also across every SRAM to its M4 supply pins
     - 0.12 um
     - 5.4 um
   * - M6
     - straps
     - 0.288 um
     - 5.4 um
   * - M7
     - straps, the supply pins
     - 0.544 um
     - 10.8 um

The grid stops at the notch's faces.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
     - Run
   * - static IR drop
     - 0.75% (5.2 mV)
     - 3% per rail
     - signoff-4

The block uses a quarter of the IR-drop limit. The figure is a static drop at the power of the workload given under Power, with the SRAMs at their specified power. It was fed over the 29 M7 shapes of each rail without the top's bump plan, and the drop of the top's grid and bumps down to these pins comes on top of it.

Power
-----

Power was computed on the routed netlist from the switching activity of a simulated run, at the typical corner with extracted parasitics and every clock propagated on the routed tree. Each figure adds the specification's flat power of the SRAMs, 6 mW for each 256x128 and 2 mW for the 64x64 (74 mW of every total), whatever their activity, as the sign-off does; the column before it gives the power without that allowance, with the SRAMs at their Liberty power.

.. list-table::
   :header-rows: 1

   * - Mode
     - State
     - Without SRAM allowance
     - Power
     - Run
   * - func_hi
     - testbench workload, whole run (81.6 us)
     - 45.3 mW
     - 119.5 mW (sign-off); 119.3 mW (power-2)
     - signoff-4, power-2
   * - func_lo
     - testbench workload at low rate, whole run (131.0 us)
     - 28.1 mW
     - 102.1 mW
     - power-2
   * - func_hi
     - idle after training, sample bus streaming
     - 7.4 mW
     - 81.4 mW
     - power-2
   * - func_lo
     - idle after training, sample bus streaming
     - 4.5 mW
     - 78.5 mW
     - power-2
   * - func_hi
     - idle after training, sample bus held
     - 3.9 mW
     - 77.9 mW
     - power-2
   * - func_lo
     - idle after training, sample bus held
     - 2.8 mW
     - 76.8 mW
     - power-2

Idle is a 20 us window that starts about 8 us after the estimate has ended, with the ring quiet and ``preset_ready`` at 1. Every one of the block's 12 clock gates is shut in it, so what remains is the clock tree up to the gates, the capture register of the sample bus, whose clock is not gated, the hold buffers on the sample inputs while the bus streams, and leakage (1.76 mW, of which the SRAMs take 1.68 mW). A lane whose ADC keeps streaming after training draws the streaming figure; the held figure is what the block draws when the bus holds still. Both word clocks run in every figure, as section Clocks requires.

The SRAMs' power is their specified figure, not a measurement, and the SRAM allowance alone is 74 mW of each total. Glitch power is not counted. The activity is four-state, which misses about 0.5 mW of the sequential power on the workload at high rate, as the run record Power sets out. Rate switches, resets and scan shift were not measured.

Estimates and open items
------------------------

* Paths through the SRAMs rest on their typical-only timing views, and their slack is an estimate.
* The SRAMs' power is their specified figure, and the power and IR-drop figures rest on it.
* The IR drop is static and fed at the block's M7 pins without the top's bump plan.
* The sign-off judges power on the high-rate workload only. The figures at low rate and when idle are the project's own measurement (power-2), made on the release layout as the sign-off measures power, and no limit applies to them.
* The sign-off's own checks do not judge insertion against 350 ps or skew against 80 ps. The project's clock report does, on the flow's and on the sign-off's extraction.
* The switching simulation of the clock mux uses zero-delay cells and no model of a metastable output, so glitch freedom in the layout rests on the gating checks at the mux's AND gates and on the timing into its falling-edge registers.
* ASAP7 has no LVS deck, and the LVS of signoff-4 traced metal and vias to the cells' pins and extracted no devices. The DRC of signoff-4 judged sample windows of the die and does not judge the 66,613 markers in the rules that stock blocks of the kit also break.
* Only scan shift is constrained. The constraints have no capture mode.
* No check of the sign-off judges the hand-off views. The project's views check (``make views-check``) compares the abstract with the routed DEF and each timing model with flat timing of its mode and corner, and was not run by the top's placer or router.
