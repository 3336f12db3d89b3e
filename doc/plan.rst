Nandina-SLIC plan
=================

Function
--------

Nandina-SLIC is the symbol-level code and multipath interference canceller of the HSPA handset modem. It sits between the first and second equalizer passes and serves two receive antennas at two samples per chip. From the first-pass symbols of up to 15 SF16 data codes, the amplitudes of the pilot and the codes and the channel taps of each antenna, it regenerates the received signal of one slot and subtracts it from the buffered samples of that slot. The second equalizer pass then works on samples from which the regenerated codes have been removed.

The block is one flat sign-off level, ``nandina_slic``, in IHP SG13G2. It contains twelve single-port SRAMs of 512 x 64 bits and 35,694 cells at ``WINDOW_CHIPS`` = 16 after synthesis. The core domain cleans one slot, both antennas, in 40,960 cycles of ``core_clk``, which is 344 us at 119.04 MHz and 333 us at 122.88 MHz against a slot of 667 us. The fabric domain holds the AHB-Lite register file.

The block ships in two revisions. The base revision signs off with ``core_clk`` at 119.04 MHz, 31 times the chip rate. The late-change revision runs at 122.88 MHz, 32 times the chip rate, and is reached from the frozen base by timing ECO (section "Late change").

The ports, registers and the rules seen at them are specified in "Nandina-SLIC interface", and the arithmetic in "Nandina-SLIC word lengths".

Data flow
---------

Received samples enter on the west edge. The receive intake pairs the two beats of a chip into one 64-bit word and writes it into the chip buffer, a ring of 4096 chips (1.6 slots) in eight SRAMs. First-pass symbols also enter on the west edge. The symbol intake collects the codes of one symbol period into a 256-bit word, with lane k holding code k, and writes it into the symbol buffer, four SRAMs side by side that hold 512 symbol periods (3.2 slots). Channel taps enter on the south edge and are written into the tap file of the regeneration filter. Configuration sets are written over AHB-Lite and cross into the core domain one set at a time.

The sequencer starts a slot when all of its inputs are present. The symbol buffer is then read once per symbol period. The estimator turns each lane into a soft-symbol estimate scaled by the code amplitude, and the spreader forms one regenerated chip every 16 cycles from the estimates, the OVSF codes and the scrambling code. The chip enters the delay line of the regeneration filter, whose ``WINDOW_CHIPS`` slices each hold one chip, the taps that multiply it and one real multiplier. The filter forms four output samples per chip, one for each antenna and phase. The chip buffer is read once per chip so that the received word meets the finished samples, and the subtractor removes the regenerated signal, rounds and saturates the result and sends two beats per chip to the east edge.

The window of the filter starts four chips before the first channel path. Without this lead, the phase-1 sample of chip n holds 0.63 c(n+1) from the precursor of the pulse shape (root-raised cosine, roll-off 0.22), which a causal window cannot regenerate, and the phase-1 residual stays near -3 dB. The spreader therefore runs four chips ahead of the chip-buffer read, and the last four output chips of slot k use the first four chips of slot k+1. The exact arithmetic is given in "Nandina-SLIC interface", section "Sample arithmetic".

.. list-table:: Units
   :header-rows: 1

   * - module
     - unit
     - function
   * - ``nandina_slic``
     - top
     - ports, reset synchronizers and units, parameter ``WINDOW_CHIPS`` (20, accepted from 16 to 24)
   * - ``slic_rx_intake``
     - receive intake
     - registers the sample pins, pairs phase 0 and phase 1 into one word per chip, keeps the free-running chip count and reports each slot start with its receive slot number and the count of its chip 0
   * - ``slic_chip_buffer``
     - chip buffer
     - ring of 4096 chips in eight macros, one-word holding register for a write that meets a read, 64 capture flops per macro and the macro select
   * - ``slic_sym_intake``
     - symbol intake
     - registers the symbol pins, assembles one 256-bit word per symbol period, accepts a slot only while the sequencer holds it and drives ``sym_ready``
   * - ``slic_sym_buffer``
     - symbol buffer
     - four macros side by side at one address, 512 words of 256 bits, and their capture registers
   * - ``slic_estimator``
     - soft-symbol estimator
     - conditional-mean estimate of each lane by table interpolation for QPSK and 16QAM, scaled by the code amplitude, in two buffers so that the next symbol is estimated while the current one is spread
   * - ``slic_spreader``
     - spreader
     - OVSF sign of each code, downlink Gold scrambling generator, sum of the pilot and 15 codes at one code per cycle, scrambling and rounding to the 10-bit chip
   * - ``slic_regen_filter``
     - regeneration filter
     - tap pin registers, index decode, written-index mask, commit and bank control, adder tree and accumulator over the slices
   * - ``slic_regen_slice``
     - filter slice and tap file
     - chip c(n+4-j) of the delay line, three tap banks (load, waiting, active) of four complex taps each, and one 12 x 10 bit multiplier
   * - ``slic_subtractor``
     - subtractor
     - received minus regenerated sample, rounding and saturation to 8 bits, output register and output FIFO under ``clean_ready``
   * - ``slic_sequencer``
     - sequencer
     - slot tables of both rings, start, drop and overrun decisions, configuration queue of two sets, tap-set state, chip counters and the read addresses of both rings
   * - ``slic_ahb_regs``
     - register file
     - AHB-Lite slave in the fabric domain with the registers and status flags of the interface
   * - ``slic_cdc``
     - clock crossing
     - configuration transfer register with a four-phase request and acknowledge, and the status events from core to fabric
   * - ``slic_sram_512x64``
     - wrapper
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist`` with BIST inputs tied off, ``A_DLY`` at 1, bit mask all ones and the enable held low in ``test_mode``
   * - ``slic_clock_gate``
     - wrapper
     - ``sg13g2_slgcp_1`` with its test enable on ``scan_en``
   * - ``slic_sync``
     - wrapper
     - two-flop synchronizer
   * - ``slic_reset_sync``
     - wrapper
     - two-flop reset synchronizer, asserted asynchronously and bypassed in ``test_mode``

Chip schedule
-------------

One chip takes 16 core cycles. The engine runs the same schedule without a gap across slots that follow one another.

.. list-table:: Work in one chip period
   :header-rows: 1

   * - stage
     - work
   * - estimator
     - one lane per cycle into the back buffer, all 16 lanes within 64 cycles of the 256-cycle symbol period, and the buffers swap at the symbol boundary
   * - spreader
     - adds one code per cycle, the pilot in cycle 0, so chip c(n+5) is formed while the filter works on output chip n
   * - filter
     - four output samples, (a, p) = (0, 0), (1, 0), (0, 1), (1, 1), four cycles each, and in each cycle every slice forms one of re x re, im x im, re x im and im x re, so all ``WINDOW_CHIPS`` multipliers run in every cycle
   * - chip buffer
     - one read of chip n at a fixed cycle, timed so that the read word meets the four finished samples
   * - output
     - two beats, phase 0 then phase 1

The four samples of a chip and the received word meet at the subtractor. From the read of chip n the stages are fixed as follows.

.. list-table:: Read to port
   :header-rows: 1

   * - clock edge
     - stage
   * - 0
     - the macro samples the read address from the sequencer's flops
   * - 1
     - the macro's own 64 capture flops load its output
   * - 2
     - macro select and subtraction of the four samples
   * - 3
     - rounding and saturation into the output register, phase-0 beat on the pins
   * - 4
     - phase-1 beat on the pins

With ``clean_ready`` high, the phase-0 beat leaves three edges after the read, within the five cycles that the interface allows, and an assertion in the RTL holds it to five. ``clean_ready`` drives the enable of the output register directly, so the phase-1 beat follows in the next cycle. The output FIFO is bypassed while it is empty. It takes the beats of the chips in flight while ``clean_ready`` is low, and the engine waits at a chip boundary while the FIFO has no room for them.

The throughput figure ``slot_cycles`` is the interval between the first cleaned beats of two consecutive slots whose inputs are ready back to back. It is 2560 x 16 = 40,960 cycles and must not exceed that. The pipeline fill after the engine has been idle is a latency paid once and is not part of ``slot_cycles``. It consists of the symbol read, the estimate of symbol 0, the spreading of the chips that output chip 0 needs, two multiplier and two adder-tree stages and the read-to-port stages, 146 cycles from the start to the first cleaned beat for a slot that is not consecutive (144 without data codes). When the engine is idle, the first cleaned beat of a slot leaves at most 256 core cycles after the slot starts, with ``clean_ready`` high.

Memories
--------

.. list-table::
   :header-rows: 1

   * - buffer
     - macros
     - word
     - address
     - reads
     - writes
   * - chip buffer
     - 8 x 512 x 64
     - one chip, both phases of both antennas, phase 0 in bits 31:0
     - low 12 bits of the free-running chip count, bits 11:9 select the macro
     - one per 16 cycles at a fixed cycle
     - one per chip received, at most one every second cycle
   * - symbol buffer
     - 4 x 512 x 64 side by side
     - one symbol period, 16 lanes of 16 bits, macro m holds lanes 4m to 4m+3
     - low 9 bits of the free-running symbol count
     - one per symbol period (256 cycles)
     - one per symbol period received

Both rings are addressed by free-running write counts. The count of each slot's chip 0 and symbol 0 is latched at its start flag and kept in the slot tables of the sequencer. A frame holds 38,400 chips and 2,400 symbol periods, which are not multiples of 4096 and 512, so an address taken from the position in the frame would let the next frame overwrite slot 14 before it is read (38,400 mod 4096 = 1536). Every distance in a ring, such as the chips written since a slot's chip 0, is a difference of counts.

The chip buffer is single-ported. Its read has a fixed cycle in the chip period, and a write that falls in that cycle waits one cycle in a one-word holding register. The symbol buffer also reads first, and the symbol intake holds its word one cycle with ``sym_ready`` low. Each macro has 64 capture flops of its own, with no logic before them, placed against its pin edge, because the macro's clock-to-output leaves about 1 ns of the cycle (section "Timing budget"). The macro select comes one cycle later. The capture registers are clock-gated and load only on a read of their macro.

Slot k may start while the writer has written at most 4092 chips since chip 0 of slot k. A complete slot therefore leaves 4092 - 2560 = 1532 chips, or 399 us, in which it can start. At each chip boundary the chip that enters the filter is checked against the same bound, and so is the chip that ends its 16 filter steps, three cycles before its ring read. In those three cycles the writer can add at most two chips, since a chip is two beats, so the chip is read before it can be overwritten however the beats are paced. The check at entry alone would leave about 18 cycles before the read, in which a burst of beats could overwrite the chip. Once a slot runs, the engine reads one chip every 16 cycles while the writer adds one every 31 or 32, so the distance to the writer grows. A slot that is not consecutive reads its chip 0 only after its fill, about 143 cycles after its start, so one that starts within about five chips of the limit fails a check at chip 0 and is cut with the overrun flag before any of its beats leaves. No overwritten word is read in either case.

The symbol buffer lowers ``sym_ready`` while it holds 512 words that have not been released. A word is released once the estimator has read it, or unread once its slot has been dropped.

Slot sequencing
---------------

The exact rules are given in "Nandina-SLIC interface", sections "Chip engine and slot rules", "First-pass symbols", "Channel taps" and "AHB-Lite slave". In summary, slot k starts when its samples are complete within the ring limit, its 160 symbol periods and symbol 0 of slot k+1 are in the symbol buffer, its tap set is in the waiting bank and the configuration sets of slots k and k+1 are in the core's configuration queue. A slot that misses the limit is dropped with the missing-input flag. Slot k is consecutive when slot k-1 was processed last, ran to its end and no core reset came since. A consecutive slot reuses the chips that the filter holds, and any other slot starts its delay line from zero.

All inputs of slot k must therefore reach the block within 1532 chips (399 us) after the last sample beat of slot k. These are its tap set, its symbols, symbol 0 of slot k+1 and the configuration sets of slots k and k+1.

Configuration sets
~~~~~~~~~~~~~~~~~~

Firmware commits one configuration set for every slot, empty slots included, with the receive slot number that it applies to. The core's queue holds two sets, current and next, and the capture register of the clock crossing a third. Slot k starts only when the sets for k and k+1 are both in the queue, because its last four output chips are formed from chips of slot k+1. The estimator changes to the set of slot k+1 when it begins symbol 0 of that slot, and the spreader changes at chip 0 of slot k+1, four chips before the filter changes to the taps of slot k+1. Each of them therefore uses the set of the slot that its symbol or chip belongs to.

Each set carries the states of the scrambling generator for chip 0 of its slot, at position 2560 t in the frame for receive slot t. The core computes them while the set waits in the capture register, by jumps of fixed length on the x and y registers of the generator (18 bits each), and a set enters the queue only with its states. The spreader loads them at its slot boundary, so no stall occurs at a slot boundary, a frame boundary, a dropped slot or a change of scrambling code. The Q branch, Z_n(i + 131072), is formed from the same states by fixed masks.

A slot whose successor has no data codes needs no symbol 0 of the successor. Its four look-ahead chips carry the pilot only.

Tap sets
~~~~~~~~

Each slice holds three tap banks. The load bank is written from ``tap_data``. A committed set moves to the waiting bank as soon as that bank is free, and the waiting set is copied into the active bank when the slot that it names starts. The filter changes to the new active bank at the first output chip of that slot. The sets for slots k and k+1 can thus both wait while the active bank still serves slot k-1, which happens when a slot starts late behind back-pressure or late symbols. The third bank costs 4 x 24 flops per slice, 1,920 flops at ``WINDOW_CHIPS`` = 20, and the outline includes them (section "Floorplan").

Symbols and realignment
~~~~~~~~~~~~~~~~~~~~~~~

The first beat of symbol 0 of each slot carries the receive slot number. The symbol intake accepts the slot only while the sequencer holds it. Otherwise it takes and drops every beat of the slot and sets the symbol-discard flag. After a core reset the first-pass equalizer may still be sending symbols of a slot whose samples were lost, and this rule realigns the two streams at the next slot boundary. After a core reset no slot is processed until ``rx_frame_start`` has been seen, because the receive slot number is counted from it.

Configuration path
------------------

A write of ``COMMIT`` copies the configuration registers and the slot number into the transfer register of the clock crossing and raises the request. The request reaches the core through a two-flop synchronizer, and the core takes the set once it has room and acknowledges it through a second synchronizer. The transfer register changes only on ``COMMIT``, and a ``COMMIT`` during a transfer is refused, so the core always samples a stable, whole set. ``fab_rst_n`` clears the request flag but not the transfer register, so a fabric reset during capture leaves the core with either the old set or the new one. Status events cross from core to fabric with one four-phase handshake per kind, and events of one kind that meet in flight are merged.

The AHB-Lite address-phase inputs feed the decode and the ``ahb_hreadyout`` and ``ahb_hrdata`` flops directly, because the data phase must answer without a wait state. The bus budget leaves 45% of the fabric period, 4.7 ns, for this path inside the block. Write data arrives in the data phase and is written at its end, so a read whose address phase falls in the data phase of a write gets one wait state and then returns the value just written.

The address-phase registers have no reset, and ``ahb_hreadyout`` resets low. The register file leaves reset two ``fab_clk`` cycles after ``fab_rst_n`` rises, but the bus may address the block in the first cycle after. Such a transfer is captured by the address-phase registers and held with ``ahb_hreadyout`` low until the logic leaves reset, and it then completes as usual. This departs from the AHB-Lite protocol, which has a slave drive HREADYOUT high during reset. With HREADYOUT high the transfer would end with OKAY while the register file is still in reset, and a write would be lost. Because the address-phase registers have no reset, the bus must present IDLE with ``ahb_hready`` high in at least one cycle of the fabric reset, as a bus in reset does.

Word lengths
------------

The arithmetic is defined bit for bit in "Nandina-SLIC word lengths", section "Bit-true definition", which the RTL and the reference model share. The word lengths were chosen by interval analysis of every accumulator and by analytic propagation of quantization noise, checked against the floating-point model, so that the regeneration error stays at least 30 dB below chip power.

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - received and cleaned sample, each component
     - 8-bit signed
   * - first-pass symbol, each component
     - 8-bit signed
   * - soft gain G
     - 8-bit unsigned, 4 fractional bits
   * - code amplitude A_k
     - 8-bit unsigned
   * - soft-symbol estimate a
     - 10-bit signed
   * - code sum S
     - 14-bit signed
   * - scrambled sum before rounding
     - 15-bit signed
   * - regenerated chip c
     - 10-bit signed, in quarters of a received-sample step
   * - tap h
     - 12-bit signed, 10 fractional bits
   * - filter sum y
     - 27-bit signed for ``WINDOW_CHIPS`` up to 24

Clocks, modes and resets
------------------------

.. list-table:: Clock periods
   :header-rows: 1

   * - clock
     - ``func``, base
     - ``func``, late change
     - ``shift``
   * - ``core_clk``
     - 8.4005 ns (119.04 MHz)
     - 8.1380 ns (122.88 MHz)
     - 40 ns (25 MHz)
   * - ``fab_clk``
     - 10.4166 ns (96 MHz)
     - 10.4166 ns
     - 40 ns

In ``func`` both ``scan_en`` and ``test_mode`` are 0, and in ``shift`` both are 1. Setup is met at the slow corner (1.08 V, 125 C) and hold at the slow and fast corners, with 5% OCV derate. The setup uncertainty is 250 ps on ``core_clk`` and 300 ps on ``fab_clk``, and the hold uncertainty is 50 ps.

The two clocks are asynchronous. Paths between them run only through the clock crossing and are bounded by a maximum delay of one core period without a hold check. The bound holds because the transfer register, the only word that crosses, is stable for at least two core cycles before the synchronized request that qualifies it, and every other crossing is a single bit into a synchronizer.

Each reset is asserted asynchronously and released through a two-stage ``slic_reset_sync`` in its own domain. The minimum low time is 4 cycles of the domain's clock, with both clocks running. The four cycles cover the two synchronizer stages, one cycle in which the registers without reset load from the idle inputs (for the fabric domain, the AHB-Lite address phase of an IDLE transfer) and one cycle of margin. A fabric reset must also outlast the withdrawal of a configuration request. The core sees the request fall through its synchronizer and lowers its acknowledge within four core cycles (33.6 ns at 119.04 MHz), while the fabric logic leaves reset no earlier than 4 + 2 fabric cycles (62.5 ns) after ``fab_rst_n`` falls. A new commit therefore never meets the acknowledge of the withdrawn one.

A reset of one domain alone clears only that domain. The exact lists are given in "Nandina-SLIC interface", section "Clocks and resets".

* ``core_rst_n`` clears the ring pointers, slot tables, tap-bank state, configuration queue, chip engine and output FIFO. Data already written is abandoned, and status events not yet passed to the fabric are lost. A configuration commit that the core had not yet taken is delivered after the reset. Processing resumes at the first ``rx_frame_start``.
* ``fab_rst_n`` returns every register to its reset value and withdraws a pending request. Slots already in the core continue, and a status event in flight can set its flag after the reset.

While a domain is in reset, including the two synchronizer cycles, none of its ports accepts a transfer.

Scan and clock gating
---------------------

Every flop is a mux-D scan flop, and a flop without a functional reset has its reset pin tied off. The flops form eight chains that are stitched by placement, chains 0 to 6 on ``core_clk`` and chain 7 on ``fab_clk``, so no chain mixes clocks. No chain ends on the first stage of a synchronizer. The core chains are balanced at N / 7 flops each for N core flops, about 1,150 at ``WINDOW_CHIPS`` = 20, which takes 46 us per load at 25 MHz. The scan ports stand in the RTL with ``scan_out`` tied low, and the flow replaces the ties with the chains.

``test_mode`` bypasses both reset synchronizers, so that the reset pins reach the flops directly, and holds every SRAM enable low, so that shift neither writes nor reads a macro. The macros are not on the chains, and their BIST inputs are tied off by tie cells of their own, at most eight pins each, so that no tie net runs from one macro to the next. ``scan_en`` and ``test_mode`` are not registered at their pins, because a pin flop on a chain would change them during shift.

Registers that hold their value in most cycles are clock-gated through ``slic_clock_gate``, with ``scan_en`` as the test enable so that every gated flop shifts. A gated register needs no hold multiplexer, which saves area on the tap banks in particular.

.. list-table:: Gated registers
   :header-rows: 1

   * - registers
     - clock enabled by
   * - tap load bank of each slice
     - a tap beat addressed to it
   * - tap waiting bank
     - a committed set moving in
   * - tap active bank
     - the start of the slot that the waiting set names
   * - delay line
     - the chip boundary, once per 16 cycles
   * - SRAM capture registers, per macro
     - a read of that macro
   * - estimator buffers
     - the estimate of a symbol into the back buffer
   * - register file
     - an AHB-Lite write

Timing budget
-------------

The RTL is pipelined for the late-change period of 8.138 ns at the slow corner, with scan flops, clock gates, 5% derate and 250 ps of uncertainty, because the late change may only resize, buffer and move cells. A scan flop's clock-to-output is taken as 0.5 ns and a full-adder level as 0.9 ns, since the kit has no full-adder cell. With about 0.3 ns of setup time, (8.138 - 0.25 - 0.3) / 1.05 - 0.5 = 6.7 ns remain for logic in a stage, which is seven full-adder levels. Stages are planned with six, to leave room for wires and fanout buffers.

.. list-table:: Pipelined paths
   :header-rows: 1

   * - path
     - logic
     - stages
   * - multiplier, 12 x 10 bits
     - partial products, 10 rows reduced to 2 in five full-adder levels, 22-bit carry-propagate adder
     - 2
   * - adder tree over up to 24 products
     - 24 rows reduced to 2 in seven full-adder levels, 27-bit carry-propagate adder
     - 2
   * - SRAM read to capture flop
     - none
     - 1
   * - AHB-Lite address phase to ``ahb_hreadyout`` and ``ahb_hrdata``
     - decode and read multiplexer, 45% of the fabric period less 0.3 ns
     - 1

The SRAM read is the tightest path. The macro's clock-to-output at the slow corner is 6.42 to 6.56 ns, depending on its load.

.. list-table:: SRAM read to capture flop
   :header-rows: 1

   * - item
     - 8.4005 ns
     - 8.138 ns
   * - period less setup uncertainty
     - 8.150 ns
     - 7.888 ns
   * - clock-to-output of 6.56 ns with 5% derate
     - 6.888 ns
     - 6.888 ns
   * - left for setup time, wire and skew
     - 1.26 ns
     - 1.00 ns
   * - left after a setup time of 0.15 ns
     - 1.1 ns
     - 0.85 ns

The setup time of the capture flop lies between 0.15 and 0.35 ns at the slow corner, depending on the slews, so about 1 ns is left at best. Each macro therefore has its own capture flops against its pin edge, with no logic before them, and the select between macros comes one cycle later. The macro's clock may also lead its capture flops (section "Clock tree"), which adds to this margin.

The base flow repairs setup with a margin of 0.26 ns, the difference between the two periods, so that the frozen base has few paths that fail at 8.138 ns.

Floorplan
---------

Outline and sizes
~~~~~~~~~~~~~~~~~

The outline is a 3:2 rectangle, W wide and H high, fixed at RTL freeze and shared by both revisions. Starting utilization is the standard-cell area at the start of global placement (the synthesized and scan-inserted netlist with its ties, before repair and clock tree) divided by the core area less the macro footprints and the keep-out. It is 54%, which gives

    A_std = 0.54 ((1.5 H - 2 m) (H - 2 m) - A_mac - (H/5 - m)^2)

with m the core margin (17.76 um east and west, 18.90 um north and south, whole sites and rows) and A_mac = 12 x 784.48 x 191.34 um = 1.801 mm2 for the macros. H follows from A_std, the standard-cell area that the first synthesis reports, found by bisection. Since RTL freeze the floorplan script takes H = 1563.13 um as fixed (section "RTL freeze").

The estimate by units is A_std = A_0 + ``WINDOW_CHIPS`` x A_s. A slice takes A_s = 0.031 mm2, of which 288 tap-bank flops of 63.5 um2 take 0.018 mm2, and the rest of the block takes A_0 = 0.24 mm2. At ``WINDOW_CHIPS`` = 20 the block thus has 0.74 mm2 with two tap banks and 0.86 mm2 with the third bank, about 8,400 scan flops in all.

.. list-table:: Outline by window
   :header-rows: 1

   * - ``WINDOW_CHIPS``
     - A_std
     - outline W x H
     - keep-out side
     - macro share of the outline
   * - 16
     - 0.74 mm2
     - 2250 x 1500 um
     - 300 um
     - 53%
   * - 20
     - 0.86 mm2
     - 2330 x 1550 um
     - 310 um
     - 50%
   * - 24
     - 0.98 mm2
     - 2410 x 1600 um
     - 320 um
     - 47%

RTL freeze
~~~~~~~~~~

The RTL is frozen as of commit 1e3cfff, the last change to any RTL file, at ``WINDOW_CHIPS`` = 16. Its synthesis has 35,694 cells without buffers (the sign-off counts 35,676 logic cells and 35,792 in all). The scan-inserted netlist with its ties covers A_std = 871,790 um2 at the start of global placement, so the outline is fixed at W x H = 2344.7 x 1563.1 um (3:2), with a keep-out square of 312.6 um, and the floorplan check measures 54.1% starting utilization. From the freeze on, an RTL change needs a reason from a report, a review or a failing test, and changes the outline only through a new freeze.

One synthesis change followed the freeze, with the RTL unchanged. Each filter slice has its own copy of the step count, so that the tap selects of a slice are driven from inside it, and the tap intake holds the slot bits twice. Flat synthesis merged each set into one flop, so that one step register drove the selects of all 16 slices over 0.84 pF and set the worst routed path (runs/, closure record). The synthesis script now marks these registers to be kept, which adds 60 flops and gives 36,045 cells. The outline stays at its frozen size, where the starting utilization becomes 54.3%.

After release 1.2 the RTL changed twice, in the sequencer, the subtractor and the top, for failing tests. The sequencer discards configuration and tap sets that no held slot can use, a set for neither the oldest slot held nor its successor gives its place to a set that the start rule needs, and the chip leaving the filter is checked against the writer again before its ring read; the subtractor takes back the output credit of a chip that is not read (review rows L6 to L9). The outline stays at its frozen size.

The first synthesis (runs/) replaces this estimate. At ``WINDOW_CHIPS`` = 20 it counted 40,820 cells, about 1,290 for each slice, so the window is set to 16, the accepted value nearest the planned 31,000 cells. At 16 the block has 35,694 cells without buffers and 0.872 mm2 of scan-inserted standard cells, which is 15% above the planned count and is stated rather than trimmed. The floorplan script solves the equation above for H with m = 17.76 um in x and 18.90 um in y (whole sites and rows), which gives an outline of 2344.7 x 1563.1 um, a keep-out of 312.6 um and a starting utilization of 54.1% (runs/, placement record). The model keeps the bit-true regeneration error at or below -32.1 dB at this window ("Nandina-SLIC word lengths", section "Regeneration error").

Macro field and channels
~~~~~~~~~~~~~~~~~~~~~~~~

::

    north                                           core_clk
    +--------------------------------------------+-------------------+
    | SYM  R0  pins down | SYM  R0  pins down    | estimator |  PLL  |
    |== C3: symbol capture, lane select =========| spreader  | keep- |
    | SYM  MX  pins up   | SYM  MX  pins up      |           |  out  |
    | CHIP R0  pins down | CHIP R0  pins down    |-----------+-------|
    |== C2: chip capture, write bus =============| filter slices     |
    | CHIP MX  pins up   | CHIP MX  pins up      | with tap banks    |
    | CHIP R0  pins down | CHIP R0  pins down    | and adder tree    |
    |== C1: chip capture, write bus =============|-------------------|
    | CHIP MX  pins up   | CHIP MX  pins up      | subtractor        | clean_*
    |--------------------------------------------| and output FIFO   |
    | south band: sequencer, register file,      |                   |
    | clock crossing, tap intake                 |                   |
    +--------------------------------------------+-------------------+
    west: sym_* at C3, rx_* at C1 and C2    south: tap_*, ahb_*, test

The twelve macros form a field of six rows in two columns in the west of the core. The pins of a macro lie on its south edge in R0, so R0 and MX are the only orientations, and every pin edge faces one of three channels. C3 is served by the four symbol-buffer macros, and C1 and C2 by four chip-buffer macros each. Each channel takes four chip-buffer macros whose capture registers the first level of the read select combines, so that only 64 read bits per channel run east. The floorplan script reads these pairs from the synthesized select tree rather than assuming them. Synthesis pairs macro m with macro m+4, so macros 0, 1, 4 and 5 face C2 and macros 2, 3, 6 and 7 face C1. Grouping by address bit 11 instead put 256 read bits across the macro rows, and the trial global route overflowed in about 16,000 cells of its grid, against 7 with the pairs of the select tree (runs/, placement record). Rows whose pin edges face away from each other stand back to back without a channel.

The SRAMs block Metal1 to Metal4, and Metal5 runs east to west, so no wire crosses a macro row from north to south. A strip along the west edge of the core and a spine between the two macro columns carry the vertical wiring between the channels and the south band, which is about 150 nets (the 64-bit write bus with its address and enables, and the read addresses and controls of both buffers). On Metal2 and Metal4 at a pitch of 0.48 um, with half the tracks usable, these need 150 x 0.48 / (2 x 0.5) = 72 um in all. The routed block needs more, because the capture enables, selects and scan paths of the chip buffer also run between C1 and C2. With a spine of 45 um the global route overflowed there and sent such nets round the whole field, one of them with 1.5 pF (runs/, clock tree and routing record). The strip is therefore 30 um and the spine 90 um wide, and the field is w_f = 2 x 784.48 + 120 = 1689 um wide.

Each pin edge keeps a halo of 40 um, the kit flow's macro halo, so a channel is at least 80 um high. Its height is also set so that its cells start at 60% density, h_ch = max(80 um, A_ch / (0.6 w_f)).

Logic column and south band
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The logic column lies east of the field over the full core height. From north to south it holds the estimator and spreader beside the symbol channel and the keep-out, the filter slices with their tap banks, the adder tree, and the subtractor beside the cleaned-sample pins. Each tap bank stays next to its multiplier, so the three wide sets of wiring (the symbol word in C3, the read buses in C1 and C2 and the tap fan-out in the slices) meet only in the column. The south band lies under the macro field and holds the sequencer, register file, clock crossing and tap intake, which keeps the column's density down and lets the south pins spread over the band. The band takes the height that the macro rows and channels leave, h_b = (H - 2 m) - 6 x 191.34 um - 3 h_ch.

.. list-table:: Regions at WINDOW_CHIPS = 20, estimate
   :header-rows: 1

   * - region
     - size
     - cells
     - starting density
   * - logic column
     - 606 x 1518 um less the keep-out, 0.82 mm2
     - 0.50 mm2
     - 61%
   * - south band
     - 1689 x 66 um
     - 0.06 mm2
     - 55%
   * - channels C1, C2 and C3
     - 1689 x 101 um each
     - 0.30 mm2 together
     - 60%
   * - west strip and spine
     - 30 um and 90 um wide
     - buffers only
     -

The column holds 0.38 mm2 for the units with two tap banks and 0.12 mm2 for the third bank. At ``WINDOW_CHIPS`` = 16 the placed block measured 61.2% in the column, 62.6% in the band and 48.9 to 52.6% in the channels (runs/, placement record). The clock tree and repair add 15 to 20% to each region, so the floorplan check reports the starting density of the column, the band and each channel, and the column must stay near 60% at the start.

Keep-out and pins
~~~~~~~~~~~~~~~~~

The north-east corner of the die holds a square keep-out for the modem's chip-rate PLL, a fifth of the outline's height on a side. It has placement and routing blockages on every layer, and no grid shape or pin lies inside it.

Pins are placed by edge as given in "Nandina-SLIC interface", section "Timing at the ports". ``sym_*`` lies on the west edge beside C3 and ``rx_*`` beside C1 and C2. ``clean_*`` lies on the east edge beside the subtractor. ``tap_*``, ``ahb_*``, the test ports, ``fab_clk`` and both resets lie on the south edge under the band, and ``core_clk`` lies on the north edge just west of the keep-out.

Clock tree
----------

The core tree starts at the ``core_clk`` pin in the north. A root buffer beside the pin drives a trunk down the logic column, which feeds a level buffer at the height of each channel and one at the south band. Each level buffer drives a branch buffer beside the trunk for the column rows at its height and one at the middle of its channel for the channel's cells, and one buffer for each pair of macros that face the channel. The band has a channel branch only. The tree builder grows the tree below each branch and below each clock gate, with leaves of at most eight sinks (the fanout limit of the kit's Liberty) and repeaters every 300 um. It leaves the small trees below clock gates unclustered, with leaves up to 800 um across, which break the clock-pin transition limit of 150 ps at the typical corner. Before the balance, the sinks of each leaf that spans more than 120 um with its driver are therefore grouped by place within 60 um, and each group gets a leaf buffer of its own. The registers of the west strip, which hold the ``rx_*`` and ``sym_*`` port registers, get a branch buffer of their own in the strip at the height of each channel, because the channel branch fed them over 2.5 mm of wire, 1.1 ns after the mean. The tree is not edited after the balance. Clock wires run on Metal2 to Metal5 (section "Wire estimates").

A clock gate hangs on the branch of its registers. Before the tree is built, each clock gate of ``core_clk`` whose registers lie in the regions of several branches gets a copy for each further region, with the same enable and test enable, and each gate is put at the middle of its registers. In the closing run before this rule, the capture gate of the clock crossing fed 191 registers in the south band and in channel C1 from the channel's branch; its tree crossed the first macro row twice, the routed leaf nets ran to four times their span, and a scan-chain head in the band was clocked 0.59 ns after the mean at sign-off, while the placement estimate had put it within 0.14 ns. The copies (40 at ``WINDOW_CHIPS`` = 16) keep every gated tree inside one region, so that the estimate that the balance uses sees no detour. The flow's clock report counts the scan-chain heads and tails among the port registers, as the sign-off does.

The subtrees that the tree builder grows differ in depth. The branches differ by up to 0.9 ns, and within a branch the registers behind clock gates arrive up to 0.5 ns after the ungated ones. The clock-tree script therefore balances the tree with delay buffers in two steps. Inside each branch, delay goes ahead of the topmost gate-free buffers and ahead of the clock gates whose registers are early, up to the latest group of that branch. Then delay goes ahead of each early branch, up to the latest branch. Each step runs in rounds, because the delay of one stage is only an estimate (0.1 ns), and the registers are timed again after each round.

The clock pin of each macro must not arrive later than its capture flops. A macro clock that leads adds its lead to the margin of the read path, and hold stays safe while the lead is well below the macro's clock-to-output of 2.35 ns at the fast corner. The macro buffers are therefore balanced to a lead of 0.3 ns on the mean arrival at the registers.

The fabric tree starts at the ``fab_clk`` pin in the south and stays local to the south band, where the register file and the fabric side of the crossing lie. The port registers of each interface sit near their pins on short branches, because the port budgets are counted from the clock's arrival at them.

Power grid
----------

The standard cells are fed by Metal1 rails along the rows, which connect to TopMetal1 straps. Metal5 straps run east to west over the macro rows only, three pairs for each row, where they cross the macros' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` stripes, which run upright on Metal4, and connect to them. This leaves about 93% of the Metal5 tracks over the macros to signals, and none of the Metal5 tracks of the logic areas is taken by the grid. TopMetal1 and TopMetal2 straps carry the current across the block, and the supply pins ``VDD`` and ``VSS`` are on TopMetal2. ``VDDARRAY!`` is joined to ``VDD``. No grid shape enters the keep-out.

Static IR drop is held within 3% of the supply on each rail, measured from the TopMetal2 pins. The Metal5 strap pitch over the macro field is the widest that keeps this limit, so that most Metal5 tracks stay free for the signals that run east to west over the macros.

Physical closure
----------------

Wire estimates
~~~~~~~~~~~~~~

Every stage before detailed routing estimates wires with the resistance and capacitance per um given below. They are fitted by least squares to the kit's extraction of a routed block, net by net, against the routed length on each layer and the vias on each cut (runs/, closure record). Capacitance is scaled by 1.12 at the slow corner and by 0.88 at the fast corner, as the sign-off's extraction does.

.. list-table:: Wire estimates, nominal
   :header-rows: 1

   * - layer
     - capacitance (fF/um)
     - resistance (ohm/um)
     - kit flow's values (fF/um, ohm/um)
   * - Metal2
     - 0.149
     - 0.44
     - 0.169, 2.54
   * - Metal3
     - 0.183
     - 0.44
     - 0.183, 1.54
   * - Metal4
     - 0.175
     - 0.44
     - 0.166, 0.63
   * - Metal5
     - 0.204
     - 0.44
     - 0.086, 0.68
   * - via, each cut
     - 
     - 20
     - 2

The kit flow's values put Metal5 at less than half of its extracted capacitance, and the lower layers at up to six times their resistance. With them, the placement and global-route estimates met the setup margin on nets that extracted at two to four times the estimated load. Metal2 to Metal5 extract to the same resistance, so clock nets take all four layers. On Metal4 and Metal5 alone, the clock reached the west strip round the field, and one leaf feed of the C2 branch carried 0.56 pF.

Repair
~~~~~~

Repair works to a transition of 1 ns on every net, well inside the library's 2.5 ns, because long nets in the column with transitions of 1.5 to 2.6 ns cost up to 1 ns a stage once routed. The shared address, write-data and enable nets of the macros are buffered by design before repair. Each group of macro pins within 250 um, which is the pair of macros that face each other across a channel, gets a buffer of its own in the channel, so that repair buffers only the trunk from the driver to the channel. The SRAM inputs allow 0.595 ns of transition. Each SRAM read-data output whose capture register lies more than 100 um from the pin drives it through an ``sg13g2_buf_4`` placed at the pin (108 of the 768 outputs at ``WINDOW_CHIPS`` = 16). The macro's output allows 64 fF, and a capture net of 200 um reached 66.8 fF once detailed routing had lengthened it past the 20% margin of repair at global route; the buffer carries the wire instead. By the Liberty view the macro's clock-to-output falls by about 0.1 ns from 50 fF to 3 fF, about what the buffer adds, and the read paths kept 0.86 ns or more at global route in the run that introduced the buffers.

Setup is repaired with the late change's margin of 0.26 ns after the tree and again on the global routes. On the global routes, electrical repair keeps a fifth of each transition and capacitance limit in hand for the detailed routes, since an SRAM output that met its 64 fF there extracted at 67 fF. Each repair on the global routes is followed by a full global route, because an incremental route after repair passed on an overflow. A full route stops the stage on any overflow. Hold is repaired at both corners with a margin of 0.03 ns. The delay cells (``sg13g2_dlygate4sd*``) serve hold repair only and are barred from synthesis, electrical repair and setup repair.

Closing rounds
~~~~~~~~~~~~~~

The routed block is closed in rounds. Each round reads the parasitics extracted from the round before, resizes cells in place for setup and adds delay cells for hold with the clock tree held, legalizes only new and resized cells, reroutes the nets of the cells that changed, and repairs antennas on the new wires with the clock nets released. Buffering is left out of the rounds, because repair has no parasitics for the nets that it makes: in a trial round, a fanout buffer that it added drove 0.24 pF from ``sg13g2_buf_1`` and cost 1.2 ns. Extraction runs in a session of its own, because it drops the router's patches from the wires that it reads, and each round is judged on its own extraction with the capacitance scaled per corner.

Repeatability
~~~~~~~~~~~~~

A clean build must give the same layout and views in any checkout path and environment at the fixed thread count of 8. Every step therefore takes cells, nets and branches in an order fixed by the database (block order, or a sort on names or coordinates) and never in the order of object handles or of tables keyed by memory addresses. Detailed placement leaves out the placer's ``optimize_mirroring``, whose order follows memory addresses; the project's own mirroring step that replaced it in release 1.0.1 is gone too, because the clock stage's legalization put every cell back into its row's orientation, so that no routed layout carried a mirrored cell. Outputs carry no time of writing: extractions are written with a fixed ``*DATE`` line and the GDS without time stamps. CI holds the placed database of its own flow to a committed digest (``flow/place_digest.txt``), which is renewed only when the flow changes on purpose, and ``make release`` lists the SHA-256 of every stage database, so that two builds can be compared stage by stage.

Fill
~~~~

The block carries its own fill, so that it meets the kit's density rules as delivered (the kit's layout rules, sections 5.6 Activ:filler, 5.9 GatPoly:filler, 5.16 to 5.18 Metal1, Metal(n) and Metal(n):filler, 5.22 to 5.26 TopMetal1, TopMetal2 and their fillers). The density rules count the whole outline, since the block's GDS has no boundary layer: Activ 35 to 55%, GatPoly at least 15%, Metal1 to Metal5 35 to 60%, TopMetal1 and TopMetal2 25 to 70%, and in every 800 x 800 um window (stepped by 400 um, with extra windows along the north and east edges) Activ 25 to 65% and each of Metal1 to Metal5 25 to 75%. Release 1.0.1's base layout, without fill, read Activ 33.46%, GatPoly 18.99%, Metal1 32.67%, Metal2 24.60%, Metal3 28.53%, Metal4 25.74%, Metal5 7.34%, TopMetal1 5.45% and TopMetal2 5.42%, with 27 windows under 25% on Metal2 to Metal5, all in the logic column or over the macro field on Metal5 (fill record in runs/).

Two facts bound what fill can do. The twelve SRAMs cover 49.2% of the outline and draw on Metal1 to Metal4 (their abstract's pins and obstructions), so those layers take no fill over them, and their own layouts give Metal2 38.1% and Metal3 41.4% inside their outlines. The keep-out covers 2.7% and takes no fill at all. Metal2 therefore needs about 10.4% of the outline in fill from the 48% that is left, where the routing leaves free room (at least 1 um wide after 0.42 um from every shape) of 18.2% of the outline.

Metal fill is written into the database (DEF FILLS) by the fill stage after the last closing round (``flow/fill.tcl``, procedures in ``flow/metal_fill.tcl``), with the router's ``density_fill`` over the whole outline less each layer's distance from it. The script finds by query the zones that fill keeps out of: the keep-out (the hard placement blockage) on every layer, each SRAM's outline on the layers that the SRAM draws on, the block's pins, and the surroundings of critical nets (below). ``density_fill`` sees wires, special wires and cell shapes but not blockages or pins, so the zones are handed to it as the shapes of a temporary special net, which is removed after filling; every fill shape is then held to the zones once more and taken out if it touches one (none did in the runs of this release). The GDS takes the fill from the DEF on the kit's filler datatype 22. The rules of each layer come from the kit's: fill shapes 1 to 5 um wide on Metal1 to Metal5 (MFil.a1, MFil.a2) and 5 to 10 um on TopMetal1 and TopMetal2 (TMnFil.a, TMnFil.a1), at least 0.42 um apart and 0.42 um from other metal (MFil.b, MFil.c), 3 um on the top metals (TMnFil.b, TMnFil.c). The distance to other metal of the same layer is the rule's least value only where a layer needs it for its density, because each fill shape beside a signal wire adds to its capacitance:

.. list-table::
   :header-rows: 1

   * - layer
     - shapes (um)
     - between fills
     - to other metal
     - from the outline
     - reason
   * - Metal1
     - 1 to 5 wide, 1 to 5 long
     - 0.42
     - 1.0
     - 2.0
     - 32.7% before fill; 1.0 um gives about 6%
   * - Metal2
     - 1 to 5 wide, 1 to 5 long
     - 0.42
     - 0.42
     - 2.0
     - needs the kit's least distances to reach 35% with margin
   * - Metal3
     - 1 to 5 wide, 1 to 5 long
     - 0.42
     - 0.6
     - 2.0
     - 28.5% before fill; 0.6 um gives about 8%
   * - Metal4
     - 2 x 5
     - 0.6
     - 1.0
     - 2.0
     - 25.7% before fill, and under the SRAMs' layers; 1.2 um between fills left it at 35.1% in a trial ECO round
   * - Metal5
     - 2 x 5
     - 1.2
     - 1.0
     - 2.0
     - free over the whole outline, so the coarse pattern (about 50% where empty) gives about 32%
   * - TopMetal1, TopMetal2
     - 5 x 10
     - 3.0
     - 4.9
     - 5.0
     - the kit's 4.9 um to TRANS (TMnFil.d) taken as the distance to all top metal

Fill keeps further from the nets on setup paths that come within 0.5 ns of their required time (up to five paths an endpoint, by the sign-off's functional constraints on the round's extraction): no fill within 1 um of their wires on the same layer, and none within 0.5 um of their footprint on the layers just above and below. Without that, fill taken as grounded cost the base's worst path 0.187 ns (+0.217 to +0.030 ns), mostly on the long read-data wires of the chip buffer driven by ``nand2_1`` and ``nand3_1`` cells; with it, 0.021 ns (+0.196 ns), at a cost of about 0.3% of the outline in Metal2 fill (fill record in runs/).

Activ fill is needed, since Activ is under 35%, and may not lie over any cell, filler cells included. It is added to the GDS alone when the layout is streamed (``flow/activ_fill.py``): squares of 4.6 um at a 5.1 um pitch and then of 1.5 um at a 2 um pitch, each free area on a grid of its own, keeping 1.1 um from the extent of every placed cell and macro (which covers the kit's 0.42 um to Activ, 1.1 um to Cont and GatPoly and 1.0 um to NWell and nBuLay), 1 um from the outline and out of the keep-out. It lies mostly in the margin between the core and the outline. GatPoly needs no fill.

The sign-off's extraction does not read fill: the same extraction of the base with and without the fill in the database gave the same SPEF byte for byte (fill record in runs/). Fill stays floating on silicon, and its coupling is bounded from above by taking every fill shape as a wire at ground: ``flow/metal_fill.tcl`` copies the fill into special wires of one grounded net in the session that extracts, and ``make fill-bound`` times both revisions with that extraction at the slow and fast corners under the sign-off's constraints, derates and uncertainty, holding setup and hold to zero slack (``flow/fill_bound_check.py``). The ECO rounds of the late change extract the same way, so that they repair against the bound, and repair setup to 0.05 ns beyond zero, because the new wires and the fill written again after routing moved the repaired paths by up to 0.02 ns in a trial. Each round removes all metal fill before its repair and writes it again after routing, keeping clear of the nets that were critical before the round and of every net that the round rerouted.

Late change
-----------

Once the base signs off at 119.04 MHz, the logic, macros, pins, grid and clock-tree topology are frozen. The 122.88 MHz revision is reached by timing ECO rounds on the routed database of the base. A round may resize cells, insert buffers and make legal moves. Clock buffers may be resized but not added, removed or moved to another net. A resize is listed by round in ``flow/eco.mk`` (``ECO_CLOCK_RESIZE_N``) and, with its reason, under ``except`` in the frozen sections of the late change's sign-off configurations; the current late change resizes one branch buffer in round 1.

Each round is a script that runs on the routed database and is proved equivalent to the frozen netlist, and its WNS, TNS and touched-instance count are recorded in runs/. All rounds together may touch at most 3% of the frozen netlist's instances, about 1,000 at 33,000 cells. The final round signs off at 122.88 MHz under the same limits as the base.

Each round's own database is run through the sign-off's ``equiv`` and ``frozen`` items with ``signoff/nandina_slic_eco_round.toml`` (``make eco-round-checks``, part of ``make signoff``), which holds the same frozen start and kept items as the late change's configuration and takes the round number as ``-D round=N``.

Spare cells
-----------

Both revisions carry spare cells, so that a functional fix after tapeout can be made in metal and vias alone, without new base layers. The spares go into the base layout and are inherited by the late change, which is built on it. They serve no function until an ECO uses them, and they are not counted in the planned cell count: the block's cells are given with and without them.

What they must serve
~~~~~~~~~~~~~~~~~~~~

The spares are sized for the fixes that a register-file or control block of this kind needs after tapeout: a new read-only field or a changed decode (a wide AND of address and size bits, and an OR into read data), a changed polarity, an enable gated by one more term, a compare or parity term, a changed select, a register to retime one signal, and a buffer to carry a lengthened wire or break an antenna ratio, since a metal-only change may add no instance. The worked case below (section "Metal-only ECO") is the largest planned change and sets the extra spares at the bus registers.

Mix of a cluster
~~~~~~~~~~~~~~~~

Spares come in clusters of 14 logic and sequential cells with their tie cells. The cells are the smallest drives of the kit that serve the list above, since a spare's area adds leakage for the life of the part, except the buffer, which must drive a spread net:

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - area (um2)
     - inputs tied
     - serves
   * - ``sg13g2_inv_1``
     - 2
     - 10.9
     - low
     - polarity, complements for a decode
   * - ``sg13g2_nand2_1``
     - 2
     - 14.5
     - low
     - AND and OR terms (with inverters), gating
   * - ``sg13g2_nor2_1``
     - 2
     - 14.5
     - high
     - AND and OR terms, gating
   * - ``sg13g2_nand4_1``
     - 1
     - 10.9
     - low
     - a decode of four bits
   * - ``sg13g2_nor4_1``
     - 1
     - 10.9
     - high
     - a decode of four zero bits
   * - ``sg13g2_a21oi_1``
     - 1
     - 9.1
     - low
     - AND-OR-invert, a term added to an enable
   * - ``sg13g2_o21ai_1``
     - 1
     - 9.1
     - low
     - OR-AND-invert
   * - ``sg13g2_xor2_1``
     - 1
     - 14.5
     - low
     - compare, parity, a conditional inversion
   * - ``sg13g2_mux2_1``
     - 1
     - 18.1
     - low
     - a changed select
   * - ``sg13g2_buf_4``
     - 1
     - 14.5
     - high
     - a long or widely spread net, an antenna break
   * - ``sg13g2_sdfrbp_1``
     - 1
     - 69.0
     - low (``D``, ``SCD``, ``SCE``, ``CLK``, ``RESET_B``)
     - a register with reset, the kit's scan flop
   * - ``sg13g2_tielo``
     - 4
     - 29.0
     - 
     - 26 low inputs, at most 8 each
   * - ``sg13g2_tiehi``
     - 2
     - 14.5
     - 
     - 9 high inputs, at most 8 each

A cluster holds 20 cells and 240 um2. Each type's inputs are tied to whichever of all-low and all-high gives the lower leakage in the kit's typical Liberty view (for example ``nand4_1`` 89 nW low against 330 nW high, ``nor4_1`` 106 nW high against 174 nW low, ``buf_4`` 292 nW high against 383 nW low). Each tie cell drives at most eight inputs, the fanout limit of the kit's Liberty, and only inputs of its own cluster. Every spare output is left open.

The spare flop has every input tied low. ``RESET_B`` low holds it reset, so its outputs are known from power-up in simulation and in silicon, and ``CLK`` low keeps it off every clock net. It is not on a scan chain. A flop on a chain must be clocked to shift, so stitching the spares would put about 120 more sinks on the clock tree, with their clock power in every cycle, for flops that are rarely used. An ECO that uses a spare flop must therefore connect its ``CLK`` to a leaf net of the tree in reach (a change of a clock net, listed under the ``clock_tree`` exception of that revision's sign-off with its reason), move ``RESET_B`` to the domain's reset and ``D`` to its data, and leaves the flop off the chains, which costs the test coverage of one register. Stitching, the floorplan check and the scan shift simulation leave the cells named ``spare_*`` out of the chains and instead check that every input of each unused spare is driven by a tie cell and every output is open.

Spares for the bus read data
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A new read-only value ORs a constant into some read-data bits, and those paths have the least setup slack of the bus (below). Each register that drives ``ahb_hrdata`` therefore gets an inverter and a NAND2 of its own, which make the OR of its data input with a decode (D OR dec = NAND2(INV(D), NOT dec)). They are placed in groups of four registers, at the middle of each group, as a bus cluster of four ``inv_1``, four ``nand2_1`` and two ``tielo`` (10 cells and 81 um2), eight clusters for the 32 bits.

Names and handling
~~~~~~~~~~~~~~~~~~

Every spare and its ties are named ``spare_<cluster>_<cell>_<n>`` (for example ``spare_17_nand4_0`` and ``spare_17_tielo_1``), so that every check and an ECO find them by the prefix. The logic spares and the ties are ``dont_touch``, so that repair neither resizes nor removes them. The spare flop is not ``dont_touch``, because a ``dont_touch`` flop stops the kit flow's tree builder (ODB-0370); with its clock pin tied it has no timing arc that repair could act on. After the detailed placement of the placement stage every spare is ``FIXED``. Each later stage that locks cells around a legalization (the closing rounds, their antenna buffers and the late change's rounds) records each cell's placement status before and restores it afterwards, so that no spare comes out movable.

Pitch and place
~~~~~~~~~~~~~~~

A spare must lie near the logic that it will join, because its wires add load to a path that was closed without them. The rule is that every logic cell lies within 100 um of the middle of a cluster. A stage after global placement (``flow/spares.tcl``) puts the bus clusters first, then clusters on a grid of 125 um over the core, which leaves every point of a full grid square within 88 um of a corner. A grid point that falls outside the rows (in a macro, its halo or the keep-out) is dropped. The stage then takes the logic cells in the order of their rows and positions and adds a cluster at each one that still has none within 90 um, which covers the channels between macro rows, the west strip and the spine, where grid points fall into macros. The 10 um in hand are for legalization, which moves the clusters with the rest. A cluster is laid out in two rows of about 32 um, so that each of its cells lies within about 16 um of its middle.

The floorplan check measures the rule on the placed design and fails above 100 um. It also reports, for each spare type, the largest distance from a logic cell to the nearest spare of that type, and the spares by type, their count and area.

Timing at the bus registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The read-data registers of the bus (``ahb_hrdata``) have the least setup slack of the bus paths at the slow corner: 0.440 ns on bit 13 and 0.528 ns on bit 9 in release 1.1's base, by the sign-off's extraction and constraints. A trial on that database put an inverter and a NAND2 (the OR of one bit) at a distance d from each capture register, with the new wires' capacitance taken from the flow's fitted estimate and a fifth for detours, and without fill. The slack of bit 13 fell to 0.339 ns at d = 0, 0.298 ns at 25 um, 0.257 ns at 50 um and 0.175 ns at 100 um, and bit 9 to 0.427, 0.364, 0.300 and 0.175 ns. With the bus clusters within about 20 um of their registers, the OR costs 0.10 to 0.14 ns and leaves about 0.3 ns on every bit, against 0.175 ns with the grid alone. The refusal paths (from ``ahb_haddr``, ``ahb_hsize`` and ``ahb_hready`` to the response registers) take their one gate from the grid (section "Worked case: VERSION").

Count and cost
~~~~~~~~~~~~~~

The core has about 1.62 mm2 outside the macros and the keep-out, which takes about 105 clusters at 125 um; the channels, strip and spine add about 15. About 120 clusters and eight bus clusters make about 2,500 cells (7% of the cells) and 0.029 mm2 (3.4% of the standard-cell area before repair). Starting utilization keeps its definition (section "Outline and sizes") and is measured before the spares, so they leave it as it was; the floorplan check reports the density of each region with the spares. The spares re-place the whole base, which is therefore closed and signed off again, and the late change's rounds run again from it. The first build with spares has 139 clusters (86 on the grid and 53 added for cover) and the eight bus clusters, 2,860 cells, 5.3% of the placed cells and 3.1% of the cell area; the floorplan check reads 54.5% starting utilization, as on release 1.1's build, and the utilization of the core less macros and keep-out at the end is 68.2% against 66.2% without spares (spare-cell record in runs/).

Metal-only ECO
--------------

Rules
~~~~~

A metal-only ECO starts from a revision's signed-off final database and changes no base layer: it adds, removes, moves and resizes no instance, fill cells and Activ fill included. It makes a change by rewiring spares and existing pins, with these rules:

- Each gate of the change is mapped by hand onto a spare type (section "Worked case: VERSION"). The script takes the gates in order from the existing pins outward, and for each the nearest unused spare of its type to the middle of the pins already placed that it joins, so that the choice repeats. Read-data ORs take the spares of their own register.
- A used spare's inputs are taken off their tie nets and connected to the change's nets. An input that the function does not need is joined to another input of the same gate only on NAND and NOR types. On any other type it is tied to its non-controlling value (``a21oi`` ``B1`` low, ``o21ai`` ``B1`` high, a flop's ``SCE`` low and ``RESET_B`` high). A tie cell whose loads are all gone stays in place with its output open.
- An existing net is never split inside: the change takes the whole net at its driver, either as an input to new logic or by moving all of its loads to the new logic's output. A gate whose loads all move stays in place with its output open.
- Every net with a pin added or removed is rerouted, in a scratch session from the DEF where every other net is held as special wiring, so that the router cannot move a neighbour or a clock trunk; its wiring is then spliced into the patched design. The router may use Metal1 to Metal3 only. A rerouted net loses its old wiring on every layer, so before the run the script lists the layers of the old wiring of every net that it will reroute. Those layers, Metal1 to Metal3 and their vias may change, and every other layer is listed as unchanged in the revision's sign-off.
- Metal fill is taken out only where it conflicts with a new wire or via, on that wire's own layer, by the fill rules' distances. The outline is not filled again, and no keep-clear zone is added on another layer, so that a layer without new wiring keeps its mask.
- The checks that require spares to be tied read the list of used spares that the ECO writes, and hold only the others to their ties.
- The database and the GDS are written again; the antenna, density and grounded-fill timing runs follow on them. The layer comparison of the two GDS files requires every layer below Metal1 (Activ fill included) to be equal and lists the metal and via layers that differ as the masks that the metal revision changes.

The sign-off configuration of each metal revision has a ``[frozen]`` table whose start is the revision's signed-off final database, keeps ``base_layers``, ``pins``, ``pin_order``, ``outline`` and ``clock_tree``, and lists in ``layers`` the layers that must stay unchanged, from the list above. Its ``files.synth`` is the synthesis of the patched RTL (``eco/``, one patch of ``slic_ahb_regs.sv`` for both revisions with the multiple of the chip rate as a parameter), against which the ``equiv`` item proves the metal netlist.

Worked case: VERSION
~~~~~~~~~~~~~~~~~~~~

The change adds a read-only register ``VERSION`` at 0x2C ("Nandina-SLIC interface", section "AHB-Lite slave"): bits 15:8 give the core clock as a multiple of the chip rate (31 in the 119.04 MHz revision, 32 in the 122.88 MHz revision) and bits 7:0 the metal revision (1). The RTL change is one more case in the read select and one term of the refusal.

Refusal. The RTL change is one term of the refusal: ``index > COMMIT`` becomes ``index > VERSION``, so that only the word access of 0x2C leaves it (halfword, misaligned and upper-address accesses of index 11 stay refused by their own terms). The refusal as a whole cannot be split in the netlist, since synthesis gives it two nets (the refusal itself, which feeds the response registers ``ahb_hreadyout`` and ``ahb_hresp`` and the registered refusal, and its complement, which feeds the wait-state register) and merges the other terms into both. The index term, however, stays a net of its own, ``a5 AND (a4 OR a3 AND a2)`` (``a`` for ``ahb_haddr``), which feeds nothing but the refusal. ``index > VERSION`` is ``a5 AND a4``, the NOR of the inverted address bits that the decode already holds, so the change is one NOR2 that takes all loads of the old term. The gate that drove the old term keeps its place with its output open.

A first mapping ANDed the whole refusal with the inverse of an exact 15-input match of 0x2C, reusing five decode terms (a NOR2, a NOR4, two NAND2 and an inverter). It put two gate levels and about 100 um of wire after the refusal net, and the grounded-fill timing of the metal revision missed setup on ``ahb_hresp`` and ``ahb_hreadyout`` by 0.210 ns: those two registers had about 0.5 ns, not the 1.5 ns of the registered refusal and the wait-state register that the trial measured (metal-only ECO record in runs/). The index term is one level, from the inverted address bits, which arrive earlier than the term that it replaces.

Read data. The read select takes ``read_index`` (the address index, or the registered index during a wait state), and index 11 reads zero today, so VERSION is an OR into each read-data bit that is one:

- ndec = NAND4(ri3, INV(ri2), ri1, ri0), low for index 11, driven through a spare ``buf_4`` to the read-data registers, which lie up to 530 um apart;
- for each bit b that is one: D_b,new = NAND2(INV(D_b), ndec), that is D_b OR dec, from the bus cluster of bit b's register.

The 119.04 MHz revision sets bits 0 and 8 to 12 (0x1F01), which takes six inverters and six NAND2, and the 122.88 MHz revision bits 0 and 13 (0x2001), two of each. With the decode (an inverter, a NAND4 and the buffer) and the NOR2 of the refusal, the change takes 16 spares in the base revision and 8 in the late change. Reads that decode index 11 but are refused (0x2D, 0x6C, or 0x2C as a halfword) return ERROR as before, now with the VERSION value on ``ahb_hrdata``, which carries no defined value with ERROR.

Timing. The refusal gains no gate level: the NOR2 replaces an AND-OR-invert whose inputs came through the address index decode. The decode branch of a read-data bit (index select, inverter, NAND4, buffer, NAND2) is about 1 ns at the slow corner, against 2.26 ns from the index select through the existing read select, so it sets no path. Each bit that is one gains an inverter and a NAND2 on its existing path, about 0.10 to 0.14 ns with the bus clusters (section "Timing at the bus registers"), which leaves about 0.3 ns on bit 13. The new wires get no fill keep-clear zone, so ``make fill-bound`` on the metal revisions times them with the fill taken as grounded. Hold slack only grows, since every new gate adds delay. The ECO record in runs/ gives the paths through the new logic before and after, at the slow and fast corners.

The spare-cell layouts without the ECO answer 0x2C with ERROR, as release 1.1 does. Only the metal revisions answer it with ``VERSION``.
