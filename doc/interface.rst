gabbro-cle interface
====================

This is what is seen at the ports and through the register ring of ``gabbro_cle``. The arithmetic behind the results is given in the block plan (plan.rst), section Arithmetic.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Function
   * - clk_hi
     - in
     -
     - word clock at high rate, 1,106.77 MHz
   * - clk_lo
     - in
     -
     - word clock at low rate, 537.11 MHz
   * - clk_scan
     - in
     -
     - scan shift clock, 100 MHz
   * - clk_ring
     - in
     -
     - register ring clock, 100 MHz
   * - rst_n
     - in
     - async
     - reset of the word-clock and core domains, active low
   * - ring_rst_n
     - in
     - async
     - reset of the ring domain, active low
   * - adc_data[335:0]
     - in
     - clk_core
     - 48 samples of 7 bits, sample i in bits 7i+6 to 7i, sample 0 first on the line
   * - adc_valid
     - in
     - clk_core
     - the word is valid
   * - train_rate_hi
     - in
     - async
     - rate select, 1 for high rate
   * - train_start
     - in
     - clk_core
     - request for an estimate
   * - train_busy
     - out
     - clk_core
     - an estimate is running or its preset is waiting
   * - train_done
     - out
     - clk_core
     - the last estimate delivered its preset
   * - train_error
     - out
     - clk_core
     - the last estimate ended without a preset
   * - preset_data[63:0]
     - out
     - clk_core
     - preset word
   * - preset_valid
     - out
     - clk_core
     - preset word offered
   * - preset_ready
     - in
     - clk_core
     - the DSP takes the preset word
   * - ring_in_data[7:0], ring_in_valid
     - in
     - clk_ring
     - ring bytes from the previous node
   * - ring_out_data[7:0], ring_out_valid
     - out
     - clk_ring
     - ring bytes to the next node
   * - scan_mode
     - in
     - static
     - test mode, selects clk_scan as the core clock
   * - scan_en
     - in
     - clk_scan
     - scan shift enable
   * - scan_in[15:0], scan_out[15:0]
     - in, out
     - clk_scan
     - scan chains

Every output comes straight from a register. Ports on clk_core are timed against the core clock's mean arrival at the registers, except the sample bus, which is timed against the word clock at its pin.

Training handshake
------------------

``train_start`` is a level. It is accepted at a core clock edge where it is 1 while the core is out of reset, ``train_busy`` is 0 and no rate switch is in progress. That edge is T0 of the estimate. In this section and in Presets, an output is 1, or falls, from edge N when its register changes at edge N - 1, so edge N is the first edge that samples the new value. ``train_busy`` is 1 from edge T0 + 1 until the edge after the estimate ends, and ``train_done`` and ``train_error`` fall at edge T0 + 1. An estimate ends in one of two ways:

* its preset word is accepted on ``preset_data`` at edge Tp, and ``train_done`` is 1 from edge Tp + 1;
* it fails, and ``train_error`` is 1 from the edge after the failure is found, with the error code in the status word.

``train_done`` and ``train_error`` then hold until the next estimate is accepted or the core is reset. A controller raises ``train_start`` and holds it until it sees ``train_busy``. A ``train_start`` held past that starts another estimate when the first ends, and ``train_start`` while ``train_busy`` is 1 is otherwise ignored.

.. list-table::
   :header-rows: 1

   * - Error code
     - Cause
     - ``train_error`` is 1 from
   * - 1
     - lock timeout: no window passed by word ``LOCK_TIMEOUT``
     - 3 edges after word s + 19 of the last window's seed word s where s + 19 is at or after word ``LOCK_TIMEOUT``, else 4 edges after word ``LOCK_TIMEOUT`` (edge T0 + 5 when ``LOCK_TIMEOUT`` is 0)
   * - 2
     - lock lost during averaging
     - 5 edges after the last word of the failing window
   * - 3
     - rate switch during the estimate, or while its preset was waiting
     - an edge of the old clock (see Rate switch)
   * - 4
     - no main cursor: h[0] of zero or less
     - the edge after the select unit finds the cursor

The rate of an estimate is the rate of the core clock at T0. A change of ``train_rate_hi`` starts a rate switch (see Rate switch below), which ends a running estimate with error code 3.

Presets
-------

``preset_valid`` rises at the end of the estimate, with ``preset_data`` stable while it is 1. The word is transferred at an edge where ``preset_valid`` and ``preset_ready`` are both 1, and ``preset_valid`` falls at the next edge. ``preset_ready`` may be held at 1 or 0 for any time. The word is withdrawn, without a transfer, only by a rate switch (error code 3) or by ``rst_n``, in both cases on a core clock edge.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 4:0
     - ctle_code, CTLE peaking code 0 to 31
   * - 5
     - rate_hi, the estimate's rate
   * - 21:6
     - nyquist_loss, fitted loss at Nyquist without its constant, 1/256 dB, two's complement
   * - 35:22
     - dfe1, first post-cursor over the main cursor, 1/4,096, two's complement, -4,096 to 4,095
   * - 49:36
     - dfe2, second post-cursor, as dfe1
   * - 63:50
     - dfe3, third post-cursor, as dfe1

The DFE seeds are clamped to one main cursor from release 1.1 on, because the lane's equalizer takes the low 13 bits of each field. Release 1.0 clamped them to -8,192 to 8,191.

A seed is clamped where its quotient is 4,096 or more in magnitude, or where the division saturates, and a clamped seed reads 4,095 or -4,096. A quotient of -4,096 is therefore clamped, to the value that it has, and only a quotient of exactly 4,095 reads as a limit without being clamped. From release 1.4 on, result index 0x09 tells a clamped seed from that one: it holds the clamp flags of the last preset word (see Results below), and a seed that reads -4,096 always has its flag set. A clamped seed means post-cursor interference beyond the equalizer's DFE range, so firmware that sees a flag set retrains at the low rate or reports the lane.

A new estimate cannot start while a preset waits, since ``train_busy`` stays 1 until the preset is taken.

Sample bus
----------

The sample bus is registered at every core clock edge while an estimate needs it, valid or not. The word sampled at edge T0 + d is word d of the estimate. Up to release 1.5 the bus is registered at every edge, also between estimates. From release 1.6 on, the capture takes every edge from T0 + 2 until the lock and the averager have taken their last word, and every edge while the core is in reset. Words 0 and 1 are therefore not taken, which the estimate never needs, since the lock's first seed candidate is word 4. Between estimates the capture's clock is stopped and the bus is isolated at the pins, so each pin drives one buffer input, as before, and nothing behind the buffer's isolation gate switches, whether the ADC streams or not. An invalid word advances the pattern phase by 48 UI like any other, counts as 48 zero samples in the average and is left out of the lock's mismatch counts. The averager never stalls. The sample bus is referred to the word clock at the pin: input delay 45% of the period at most (407 ps at high rate in the 106.25 Gb/s grade, 386 ps in the 112 Gb/s grade, 838 ps at low rate), and the hold-side arrival at least 250 ps after the edge.

Speed grades
------------

The block is built in two speed grades with the same ports, pins, register map and function, those of release 1.1. Only the high-rate word clock differs: the 112 Gb/s part of the retimer runs each lane at 56 GBd, so its clk_hi is 56 GBd / 48 = 1,166.67 MHz. At low rate, in scan shift and on the register ring both grades are alike.

.. list-table::
   :header-rows: 1

   * - Grade
     - Release
     - clk_hi period
     - Sample bus at high rate, max / min
     - Preset budget at high rate
     - Training budget at high rate
   * - 106.25 Gb/s
     - 1.1
     - 903.53 ps
     - 407 / 250 ps
     - 361.4 ps
     - 451.8 ps
   * - 112 Gb/s
     - 1.2
     - 857.142 ps
     - 386 / 250 ps
     - 342.9 ps
     - 428.6 ps

The estimate takes the same number of core cycles in both grades, so at high rate it ends 5.1% sooner in the 112 Gb/s grade.

Register ring
-------------

The ring runs on ``clk_ring``. Each node registers the byte that it takes and passes it on at the next edge, so a node adds one cycle. Bytes with ``ring_in_valid`` at 1 are counted in groups of four from the ring's reset, and each group is a packet. A packet's bytes need not be on consecutive edges.

.. list-table::
   :header-rows: 1

   * - Byte
     - Bits
     - Meaning
   * - 0
     - 7
     - write (1) or read (0)
   * - 0
     - 6
     - done: a node has served the packet
   * - 0
     - 5:0
     - hop count: the number of nodes still to pass
   * - 1
     - 7:0
     - register address
   * - 2
     - 7:0
     - data bits 7 to 0
   * - 3
     - 7:0
     - data bits 15 to 8

A node that takes byte 0 with done at 0 and a hop count of zero serves the packet and passes byte 0 on with done set. With done at 0 and a nonzero hop count it passes byte 0 on with the count less one. With done at 1 it passes the packet unchanged. A served write takes bytes 2 and 3 into the register when byte 3 is taken, and passes them on unchanged. A served read passes on, in place of bytes 2 and 3, the register's value at the edge that takes byte 2. Addresses that the table does not list read 0, and writes to them or to read-only registers are ignored.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - ID
     - read only
     - 0xCE01
     - block identifier
   * - 0x01
     - LOCK_THRESH
     - read, write
     - 96
     - bits 9:0, a lock window's mismatch count below which lock is declared
   * - 0x02
     - LOL_THRESH
     - read, write
     - 192
     - bits 9:0, an averaging window's mismatch count above which lock is lost
   * - 0x03
     - LOCK_TIMEOUT
     - read, write
     - 4096
     - bits 15:0, the last word that may seed the replica
   * - 0x04
     - AVG_PERIODS
     - read, write
     - 255
     - bits 7:0, the number of averaged periods less one
   * - 0x08
     - SETTINGS_STATUS
     - read only
     - 1
     - bit 0, the settings have not yet reached the core
   * - 0x10
     - RESULT_INDEX
     - read, write
     - 0
     - bits 7:0, the result word to fetch; a write starts a fetch
   * - 0x11
     - RESULT_DATA
     - read only
     - 0
     - the fetched result word
   * - 0x12
     - RESULT_STATUS
     - read only
     - 0
     - bit 0, RESULT_DATA holds the word that the last write of RESULT_INDEX asked for

Unused bits read 0 and are not stored.

Settings
~~~~~~~~

Registers 0x01 to 0x04 are the settings. The ring domain holds them and sends a copy to the core after each write. The core takes every copy as it arrives, and applies the last one at the first edge where ``train_busy`` is 0, which can be the edge T0 of the next estimate. An estimate uses the settings that the core holds at T0, so a setting written during an estimate applies from the next estimate on, and an estimate never sees a setting change. While the core is idle a write reaches it within 8 ring cycles of the edge that takes the packet's byte 3. SETTINGS_STATUS is 1 from that write until the core has applied the copy, and falls at the second or third clk_ring edge after the core edge that applies it.

Results
~~~~~~~

The core's results are read through a window. A write of RESULT_INDEX clears RESULT_STATUS and sends the index to the core, which reads the word at one core clock edge and sends it back. RESULT_DATA and RESULT_STATUS change together. While the core runs they change at the third clk_ring edge after the edge that takes byte 3 of the RESULT_INDEX write, or by the eighth where another RESULT_INDEX write was taken in the ten ring cycles before. A fetch that meets a core in reset, or a core clock stopped by a rate switch, and a write that replaces such a fetch complete within 10 ring cycles of the first core edge out of reset or after the switch. A write of RESULT_INDEX while a fetch is open replaces its index, and RESULT_STATUS rises only for the newest index.

.. list-table::
   :header-rows: 1

   * - Index
     - Word
   * - 0x00
     - status: bit 0 train_busy, bit 1 train_done, bit 2 train_error, bit 3 locked, 1 from the lock decision of the running or last estimate and 0 from edge T0 + 3 of the next estimate and after a core reset (it stays 1 after an estimate that locked and then failed), bits 6:4 error code, 0 while train_error is 0, bit 7 the core clock's rate (1 high), bits 15:8 the number of estimates ended since reset, modulo 256
   * - 0x01 to 0x04
     - preset word bits 15:0, 31:16, 47:32, 63:48 of the last estimate that produced one
   * - 0x05 to 0x07
     - fit coefficients a0, a1, a2
   * - 0x08
     - main cursor h[0]
   * - 0x09
     - clamp flags of the preset word at 0x01 to 0x04 (from release 1.4; earlier releases read 0): bits 0, 1 and 2 are 1 where dfe1, dfe2 and dfe3 of that word was clamped, bits 15:3 are 0
   * - 0x10 to 0x30
     - loss[0] to loss[32]
   * - 0x40 to 0xC1
     - R_i for i = 0 to 64, bits 15:0 at 0x40 + 2i and bits 31:16 at 0x41 + 2i

Other indexes read 0. Results are written as the estimate computes them: the correlations during correlation, the loss table after the FFT, the fit coefficients at the end of each fit iteration, the cursor when select starts, and the preset word and its clamp flags together, at the core clock edge at which select produces the word (an estimate that ends with error code 4 leaves the previous preset word and its flags). They are not cleared by a new estimate or by a reset. A fetch returns the word as it stood at the core clock edge that took the request, so a value read in two halves, or a set of words read while an estimate runs, can mix two estimates. The estimate count in the status word changes when an estimate ends. A reader that reads it before and after a set of words, with ``train_busy`` at 0 both times, knows that the set belongs to one estimate.

Rate switch
-----------

``train_rate_hi`` is asynchronous. A change of it that lasts two clk_lo periods or more starts a rate switch. The core then ends a running estimate with error code 3, or withdraws a waiting preset with error code 3, on an edge of the old clock, and stops accepting ``train_start``. The core clock then stops, for between 10 and 40 clk_lo periods, and resumes at the new rate. A ``train_start`` held through the switch is accepted within 46 clk_lo periods of the edge that raised error code 3. A change back during the switch waits until the switch completes, and then starts another switch. A change shorter than two clk_lo periods may be missed, or may cause two switches. A DSP that sees ``preset_valid`` fall without a transfer keeps its previous presets.

Resets
------

rst_n
~~~~~

``rst_n`` is asynchronous. Its minimum length is 16 clk_lo periods, which covers the controller's synchronizer, the start of the clk_lo chain and the core edges that clear the outputs. Both word clocks must run while it is low and afterwards.

While the core clock runs, ``preset_valid``, ``train_busy``, ``train_done`` and ``train_error`` fall at one of the first two core clock edges after ``rst_n`` falls, and the core stops taking ``train_start``, ``preset_ready`` and ring transfers at that edge. An estimate in progress is lost. The core clock then runs from clk_lo until ``rst_n`` rises. Where ``rst_n`` falls while the core clock is stopped, for a rate switch or at power-on, the clock starts from clk_lo within 10 clk_lo periods and the four outputs fall at its first edge, so they are 0 at the end of a reset of the minimum length. After ``rst_n`` rises the mux stops the clk_lo chain, starts the clock of the rate that ``train_rate_hi`` gives, and the core leaves reset within 24 clk_lo periods of the rise. Releases 1.0 to 1.6 stop the core clock in reset instead, so there the outputs fall only while the clock runs. At the first core clock edge out of reset the core can accept ``train_start``. The core's copy of the settings holds the reset values of the settings registers until the ring domain has sent its own again, which it does when it sees the core leave reset. An estimate accepted before then uses the reset values. SETTINGS_STATUS stays 1 through the reset where the core had not applied the last copy as ``rst_n`` fell, and otherwise reads 1 from the fourth clk_ring edge after the fall at the latest. It falls at the sixth clk_ring edge after the core leaves reset, or at the tenth when a copy was on its way to the core as ``rst_n`` fell, since the core applies that copy before the new one. An estimate accepted at the first core edge out of reset holds the copy until it ends.

The ring domain sees nothing of a core reset but the delay of a fetch or of a settings copy. A fetch whose word the core had sent before the reset completes with that word, also while the core is in reset, and any other fetch or copy completes after the reset.

ring_rst_n
~~~~~~~~~~

``ring_rst_n`` is asynchronous, and its minimum length is 4 clk_ring periods. The ring node's outputs change only on clk_ring edges, because the next node samples them on its own clock: ``ring_out_valid`` and ``ring_out_data`` fall to 0 at the first clk_ring edge after ``ring_rst_n`` falls. From that edge, while ``ring_rst_n`` is low and at the first two clk_ring edges after it rises, the node takes no byte and ``ring_out_valid`` stays 0. The node takes bytes from the third clk_ring edge after the rise, and counts packets from there. The settings registers return to their reset values, and the ring domain sends them to the core, which takes them at its next edge with ``train_busy`` at 0. An open fetch is dropped.

The core sees nothing of a ring reset but the new settings, so an estimate in progress completes with the settings that it started with.

Both resets together
~~~~~~~~~~~~~~~~~~~~

With both resets low for their minimum lengths, every register of the block reaches its reset value from any start state, and both domains start as described above.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - train_start while train_busy
     - ignored; a train_start still held when the estimate ends starts the next one
   * - a ring write of a setting during an estimate
     - the register reads the new value at once; the core takes it after the estimate ends; the running estimate is unchanged
   * - a ring read of results while they change
     - each word is read whole at one core edge; a value in two halves or a set of words can mix two estimates, which the estimate count shows
   * - a new estimate against a preset waiting for preset_ready
     - not accepted until the preset is taken, because train_busy stays 1
   * - a rate change during an estimate
     - the estimate ends with error code 3 on an edge of the old clock, then the clock switches
   * - a rate change while a preset waits
     - the preset is withdrawn on an edge of the old clock with error code 3, then the clock switches
   * - a settings copy and train_start at one edge
     - the copy is taken and the estimate uses it
   * - rst_n while a preset waits
     - preset_valid falls on a core edge; a word that the DSP takes at that edge is not reported, since the reset clears train_done
