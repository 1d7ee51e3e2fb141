Clock mux
=========

``cle_clock_mux`` makes the core clock. It is a glitch-free mux of the two word clocks, clk_hi and clk_lo, followed by a static test mux that passes clk_scan when ``scan_mode`` is 1. A controller on clk_lo makes every decision of the mux. It takes the rate select and ``rst_n`` through one synchronizer each, and drives the enable requests of both clock chains from a single registered decision, so the two chains can never act on different samples of the select.

Each word clock has its own chain, which ends in a register on that clock's falling edge. The register opens an AND gate on its clock, and the two gated clocks are ORed. A chain opens and closes only while its clock is low, so the mux passes whole clock phases. The controller turns a chain on only after the other chain's falling-edge register has been seen off through a synchronizer into clk_lo.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Function
   * - clk_hi, clk_lo
     - in
     -
     - word clocks
   * - clk_scan
     - in
     -
     - scan shift clock
   * - scan_mode
     - in
     - static
     - selects clk_scan as the core clock
   * - rst_n
     - in
     - async
     - block reset, active low
   * - rate_hi_async
     - in
     - async
     - the port ``train_rate_hi``
   * - core_quiet
     - in
     - clk_core
     - 1 while the core is in reset, and once it has answered a switch request
   * - clk_core
     - out
     -
     - core clock
   * - mux_started
     - out
     - clk_lo
     - the first chain after reset has been seen on, the ready input of the core's reset synchronizer
   * - switch_pending
     - out
     - clk_lo
     - switch request to the core
   * - rate_hi
     - out
     - clk_lo
     - the rate of the running chain, changed only while clk_core is stopped or the core is in reset

Clock path
----------

The clock path is built from instantiated cells of the kit, so that the constraints can name their pins. The generated clocks of the three modes are defined on ``u_scan_mux/Y``, with clk_hi, clk_lo or clk_scan as the master.

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell
     - Pins
   * - u_gate_hi_and
     - AND2x2_ASAP7_75t_R
     - A clk_hi, B gate_hi, Y clk_hi_gated
   * - u_gate_lo_and
     - AND2x2_ASAP7_75t_R
     - A clk_lo, B gate_lo, Y clk_lo_gated
   * - u_func_or
     - OR2x2_ASAP7_75t_R
     - A clk_hi_gated, B clk_lo_gated, Y clk_func
   * - u_scan_mode_inv
     - INVx1_ASAP7_75t_R
     - A scan_mode, Y scan_mode_n
   * - u_scan_mux
     - AO22x2_ASAP7_75t_R
     - A1 clk_func, A2 scan_mode_n, B1 clk_scan, B2 scan_mode, Y clk_core

The enable pins B of the two AND gates change only on their own clock's falling edge, so a clock gating check on them holds with half a period of margin.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Register
     - Clock
     - Reset
     - Function
   * - u_rst_sync
     - clk_lo
     - none
     - rst_n, two stages, whose inverted output is the reset of the mux
   * - u_select_sync
     - clk_lo
     - none
     - rate_hi_async, two stages
   * - quiet_meta, quiet
     - clk_lo
     - to 1
     - core_quiet, two stages
   * - u_hi_seen_sync, u_lo_seen_sync
     - clk_lo
     - none
     - gate_hi and gate_lo seen from clk_lo, two stages each
   * - state, hold_count, enable_hi, enable_lo, rate_hi, mux_started, switch_pending
     - clk_lo
     - synchronous
     - controller
   * - u_reset_hi_sync
     - clk_hi
     - none
     - the reset of the mux, two stages
   * - u_enable_hi_sync
     - clk_hi
     - none
     - enable_hi, two stages
   * - gate_hi
     - clk_hi falling
     - from u_reset_hi_sync
     - opens u_gate_hi_and
   * - gate_lo
     - clk_lo falling
     - none
     - follows enable_lo and opens u_gate_lo_and

enable_lo is already on clk_lo, so the clk_lo chain has no synchronizer and gate_lo takes it half a cycle later. gate_lo has no reset of its own because it follows enable_lo, which is reset.

Controller
----------

.. list-table::
   :header-rows: 1

   * - State
     - Waits for
     - Then
   * - STOPPED
     - reset released, both enable requests cleared, both chains seen off
     - rate_hi takes the synchronized select, and the chain that it names is enabled
   * - ENABLE
     - the enabled chain seen on
     - mux_started rises, switch_pending falls
   * - RESUME
     - quiet seen 0
     - RUN
   * - RUN
     - the synchronized select differs from rate_hi
     - switch_pending rises
   * - REQUEST
     - quiet seen 1
     - both enable requests fall
   * - DISABLE
     - both chains seen off
     - the hold count starts
   * - HOLD
     - 9 clk_lo cycles
     - rate_hi toggles and the new chain is enabled, then ENABLE

The reset of the mux puts the controller in STOPPED from any state and clears the clk_hi enable request, mux_started and switch_pending. The clk_lo request is raised in reset once the clk_hi chain has been seen off at two clk_lo edges in a row with its request cleared, and falls at once if the clk_hi chain is seen on. In STOPPED out of reset the controller first clears both requests.

Rate switch
~~~~~~~~~~~

A switch follows the states from RUN round to RUN. The controller raises switch_pending and waits until the core's answer on core_quiet has crossed into clk_lo. It then turns the old chain off and waits until the chain is seen off. After the hold it toggles rate_hi, turns the new chain on and waits until that chain is seen on. It then drops switch_pending and returns to RUN once the core has dropped core_quiet.

The new rate is the inverse of the old one and is not taken from the select, so a switch once begun always completes. A select that changed back during the switch is seen again in RUN and starts a second switch. A pulse on the select that no sample catches causes no switch.

The controller also passes through RESUME after reset. core_quiet is 1 while the core is in reset, and a request raised just as the core leaves reset would otherwise be answered by that stale value while the core accepts ``train_start``.

Reset
~~~~~

``rst_n`` reaches the controller through two stages without an asynchronous reset. The running chain therefore keeps clk_core going while the core's own reset synchronizer has already asserted, and the core's synchronous resets land on those edges. The controller then clears the clk_hi request, and the clk_hi chain also takes the reset of the mux through its own synchronizer, which closes it about one clk_lo cycle before the request would. The clk_lo chain runs from then until ``rst_n`` rises, so the core sees edges in every reset. This matters where ``rst_n`` falls while the clock is stopped, for a switch or at power-on, since no edge would otherwise reach the port registers and the settings handshake before the release. Releases 1.0 to 1.6 clear both requests in reset and stop the clock.

The two-edge wait before the clk_lo request covers a clk_hi chain that was opening as the reset arrived. Its gate closes through the reset synchronizer within 1.7 T_lo of the reset, before gate_lo can open at edge 3.5.

After ``rst_n`` rises the controller clears the clk_lo request, waits until both chains are seen off, then enables the chain that the synchronized select names. A select that changes as ``rst_n`` rises is sampled once, so exactly one chain starts, and a switch follows if the select then differs. mux_started rises once the chain is seen on, and the core leaves reset at its third core clock edge after it sees mux_started.

Timing
------

The figures below are in clk_lo periods (T_lo, 1,861.82 ps) with T_hi = 903.53 ps = 0.485 T_lo. The stop of a switch is the low phase of clk_core from the old clock's last falling edge to the new clock's first rising edge.

A switch from low to high rate closes the clk_lo chain half a cycle after the controller's decision at edge 0. The controller sees the chain off at edge 3 and, after the hold, enables the clk_hi chain at edge 12. The first rising edge of clk_hi passes 2 to 3 T_hi later, so the stop is 11.5 T_lo plus 2 to 3 T_hi, or 12.5 to 13.0 T_lo. A switch from high to low rate closes the clk_hi chain 0.73 to 1.21 T_lo after the decision, and the controller sees it off at edge 3 or 4. The first rising edge of clk_lo then comes at edge 13 or 14, and the stop is 12.0 to 13.0 T_lo. A synchronizer that resolves late acts as if its input had arrived just after the edge, so it lengthens the stop only by its resolution time. The limit in the interface specification (section Rate switch) is 10 to 40 T_lo. Without the hold the stop would be 4 to 5 T_lo.

After ``rst_n`` rises the controller sees the release on the third clk_lo edge and clears the clk_lo request. The chain is seen off three edges later, and the chain of the select is then enabled and seen on within three more. The core leaves reset three core edges after that, 9 to 12 T_lo after the rise. The limit is 24 T_lo.

When ``rst_n`` falls with the clock running at low rate, the clk_lo chain keeps running. At high rate the clk_hi chain closes through its own reset synchronizer 1 to 2 T_lo plus 1.5 to 2.5 T_hi after the fall, so the core sees at least three clk_hi edges, and the clk_lo chain opens about 2.5 T_lo later. Where the clock was stopped, gate_lo opens half a cycle after the fourth clk_lo edge, so the first core edge comes within 5.5 T_lo of the fall.

From an unknown state with ``rst_n`` low and both clocks running, the reset of the mux is known from the second clk_lo edge, the controller from the third, the clk_hi chain within one more T_lo and both seen-off synchronizers by the fifth edge. The clk_lo chain then opens, and every register of the mux is known within 8 T_lo, inside the minimum ``rst_n`` length of 16 T_lo. The switching simulation, started from the unknown state and from random states, sees every register known with only the clk_lo chain on after 5.0 to 8.0 T_lo.

Switching simulation
--------------------

The switching testbench runs the mux alone at 1 fs resolution, with clk_hi at 903.53 ps and clk_lo at 1,861.82 ps, both at 50% duty from random start phases, and a core model that answers switch_pending one to six core cycles after it sees it through two stages. The core model has the core's reset synchronizer, so the release of the core is measured as the core would see it. Each run starts with ``rst_n`` low for 16 T_lo, then draws 20,000 cases, each after an idle time of up to 100 ns and each followed by a wait until the mux has settled:

* a select change
* a select change reversed after 0 to 70 ns, during the switch
* a pulse of 0.5 to 5 ns on the select, in either direction
* ``rst_n`` asserted 0 to 32 ns after a select change in either direction, for 16 to 24 T_lo, which reaches past the switch's stop
* the select changing within one T_lo either side of the rise of ``rst_n`` (rising in two cases of three, falling in the third)
* a 1 ns low pulse on the select at high rate

Every phase of clk_core is measured. A phase whose two edges are edges of clk_hi and that lasts exactly 451.765 ps is counted as clk_hi's own, and likewise for clk_lo at 930.91 ps. Every other phase was created or shortened by the mux and must last 452 ps or more. The testbench also checks that:

* gate_hi and gate_lo are never 1 together
* every switch stops clk_core for 10 to 40 T_lo, changes rate_hi exactly once while clk_core is stopped, and resumes with core_quiet at 1
* clk_core never stays stopped for more than 45 T_lo while ``rst_n`` is high
* the core leaves reset within 24 T_lo of the rise of ``rst_n``, and sees at least two core edges after ``rst_n`` falls while the clock runs
* every reset gives the core at least two edges, the first within 10 T_lo of the fall, and core_quiet is 1 when ``rst_n`` rises
* after each case the mux settles at the select's rate and clk_core runs at that clock's period
* a select change gives one switch, and a pulse or reversal gives none or two, and two if it lasted 2 T_lo or more
* every register of the mux is known after 16 T_lo of reset, with the clk_lo chain on and the clk_hi chain off
* clk_core follows clk_scan in scan mode

Each seed runs three times. The first run starts from the unknown state with the RTL synchronizers. The second uses a synchronizer model in which a bit that changed less than 100 ps before a sampling edge resolves to its old or new value at random, independently in every synchronizer. The third starts the mux from a random state instead of the unknown one. The target ``clock-mux-sim`` runs seeds 1 to 4 of each in about 40 seconds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured, 12 runs
     - Limit
   * - clk_hi phases passed unchanged
     - about 2.37 million a run, 451.765 ps
     -
   * - shortest created phase
     - 4,654.55 ps, the stop as the clk_lo chain takes over from the clk_hi chain in reset
     - 452 ps
   * - mux known, only the clk_lo chain on, after power-up
     - 5.0 to 8.0 T_lo
     - 16 T_lo
   * - created high phases
     - 0
     -
   * - switch stop
     - 12.00 to 13.00 T_lo, 13.05 with late synchronizers
     - 10 to 40 T_lo
   * - rise of rst_n to the core out of reset
     - 8.98 to 12.05 T_lo
     - 24 T_lo
   * - core edges after rst_n falls with the clock running
     - 13 or more
     - 2
   * - core edges in each reset
     - 11 or more, the first at most 5.22 T_lo after the fall
     - 2, the first within 10 T_lo
   * - 1 ns low pulses at high rate that caused two switches
     - about half, the rest none
     -

The figures are those of ``make mend-lp-own-checks`` on release 1.6.2's mux, which releases 1.2.2 and 1.4.2 share, and which is release 1.6.1's. Releases 1.0 to 1.6 stop the clock in reset, and their runs check instead that both chains are stopped after 16 T_lo of reset, with ``rst_n`` asserted 0 to 12 ns after a select change. They gave a shortest created phase of 22,341.85 ps (a switch stop), the mux stopped after 1.0 to 4.0 T_lo and the core out of reset 5.98 to 9.05 T_lo after the rise. With the checks of each reset on, their mux fails with no core edge in the resets that fall during a switch's stop (``make mend-clock-mux-fault``).

The checks were shown to fail on broken copies of the mux. A copy that enables the new chain in the same cycle as it disables the old one fails with both chains enabled and created phases down to 0.09 ps. A copy without the hold fails with switch stops of 4.00 to 5.00 T_lo. A copy that takes the clk_lo chain's start decision from a second synchronizer of the select fails in the runs with the synchronizer model, with both chains enabled at the release of reset and created phases down to 2.2 ps.

The 112 Gb/s grade runs the same simulation with clk_hi at 857.142 ps (``+hi_half_fs=428571``) and a bound of 428.6 ps on created phases (``+min_phase_fs=428600``), as ``make grade-own-checks`` does. All 12 runs on release 1.2.2's mux, which is release 1.2.1's, passed. clk_hi's own phases, about 2.47 million a run at 428.571 ps, passed unchanged, the shortest created phase was the stop of 4,654.55 ps in reset, no created phase was high, switch stops lasted 12.00 to 13.05 T_lo and the core left reset 8.93 to 12.05 T_lo after the rise of ``rst_n``. Every created phase is a stop of 2.5 T_lo or more, so the bound binds only above 4.65 ns. ``make grade-clock-mux-fault`` shows that it is applied, on release 1.2's mux, whose stops are all switch stops: with a bound of 22.4 ns the run fails with a created low phase of 22,371.68 ps.

The simulation has zero-delay cells and no model of a metastable output, so glitch freedom in the layout rests on the gating check at the AND gates and on the timing of the paths into the falling-edge registers.

Four-state simulation
---------------------

The four-state testbench runs the whole block from the unknown state, at each rate. It holds ``rst_n`` low for exactly 16 T_lo and ``ring_rst_n`` for exactly 4 clk_ring periods, counted from the start of each clock, with all clocks running at random phases. From 24 T_lo after the rise of ``rst_n`` it checks that ``train_busy``, ``train_done``, ``train_error``, ``preset_valid`` and ``scan_out`` are known, and ``preset_data`` while ``preset_valid`` is 1, at every clk_lo edge and at every change. From the third clk_ring edge after the rise of ``ring_rst_n`` it checks ``ring_out_valid`` and ``ring_out_data`` in the same way. After 300 clk_lo cycles of idle it reads ID and LOCK_THRESH through the ring, fetches result word 0, and checks the values that the interface specification gives after reset. The target ``four-state-sim`` runs it with the kit's cell models for the clock gates and the clock path.
