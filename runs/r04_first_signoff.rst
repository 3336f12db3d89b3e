First whole sign-off run
========================

The whole sign-off (``signoff run signoff/nandina_slic.toml``, 8 jobs, 11 minutes) ran once on the first routed block, the layout of :doc:`r03_clock_tree_route` (commit 0008903, with the router options of the next commit). The verdict was SIGNOFF FAIL. Nine checks failed only because their pending rows, written before any layout existed, had nothing left under them (placement, macros, grid, routing, lvs, corners, sdc, constrained, exceptions). The scan shift simulation and the four-state simulation passed on the same netlist.

.. list-table:: Checks that found faults
   :header-rows: 1

   * - check
     - report line
     - cause
   * - rtl, equiv, structure, crossings, power, ir, gatesim (final)
     - ``Cannot add cell `\clock_branch_C1_column' because a signal with the same name was already created``
     - the clock-tree script names each added buffer and its output net alike, which a Verilog module cannot hold
   * - parasitics
     - ``196 of 48224 loaded nets have no or partial parasitics``: clock_macro_C3_east, clock_branch_band_west, ...
     - the same names
   * - electrical
     - ``u_chip_buffer/_2509_/Y 1726 fF (at most 300)``, ``u_chip_buffer/bank[4].u_capture_gate.u_cell/GATE 31.63 ns``, 698 slew and 178 capacitance pins over
     - nets between C1 and C2 routed round the whole macro field, from x = 0 to 1749 um and up to the north edge, because the 45 um spine had no room left
   * - electrical
     - ``clkbuf_0_clock_branch_C1_column_regs/X 32 (at most 8)``, 39 pins over
     - the tree builder's register-tree roots drive up to 32 loads
   * - slack
     - setup -19.50 ns (slow), hold -3.67 ns (slow), -2.50 ns (fast): ``clkbuf_leaf_0_clock_branch_C1_west/X`` 2.58 ns on a clock net of 1,097 fF
     - the detoured nets, a clock net among them
   * - clocks
     - ``port_skew ... 1.4462 ns (at most 0.5), u_cdc/_360_/CLK at 3.81``, clock pin slew 722 ps
     - the same clock net
   * - drc
     - ``NBL.c`` 96, ``NBL.d`` 632, ``NW.b1`` 640 markers, all on the east and west edges of the macros
     - the cells stood 0.48 um beside the macros, inside the 3.2 um that the wells need from the macro's buried layer
   * - drc
     - ``topmetal2_drw_Offgrid`` and ``topmetal2_pin_Offgrid``, 14 each, at x = 2030.069 um
     - straps trimmed at the keep-out by the spacing rule end off the 5 nm grid
   * - antenna
     - 4 nets, ratios 230 to 245 against 200
     - long Metal2 and Metal3 runs left after one round of repair

Checks that passed: lock, design, size, bench (16 of 16), coverage (99.7% of lines, 99.5% of branches), mutants, routing (no router violation on 3,719,361 um of wire and 387,520 vias), lvs and goals.

.. list-table:: Fixes for the next run
   :header-rows: 1

   * - fault
     - fix
   * - names of clock buffers and nets
     - the finishing stage renames each net that shares an instance's name before the database and netlist are written
   * - detours between C1 and C2
     - spine of 90 um instead of 45 um; a trial global route of the same netlist then overflowed by 14 instead of 116, with 472,501 of demand instead of 518,332
   * - fanout of the tree roots
     - the clock-tree script splits every clock net over 8 loads by place before the balance (80 buffers on the earlier tree)
   * - well spacing at the macros
     - a halo of 3.84 um beside the macros
   * - off-grid strap ends
     - the grid script moves the ends of supply shapes and pins onto the 5 nm grid (47 shapes)

Not checked in this run: the kit's extra DRC rules (left out, as at a release of over 10,000 cells), metal density, and power and IR drop, which did not run because of the netlist names.
