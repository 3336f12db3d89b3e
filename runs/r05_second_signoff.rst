Second whole sign-off run
=========================

The flow ran from synthesis to GDS with the fixes of :doc:`r04_first_signoff`, and the whole sign-off ran on it twice: once on the routed block, and once after a closing stage that repairs the routed block on its extracted parasitics (``flow/close.tcl``). The second of these is the block's current state, and its figures are recorded in ``runs/signoff.csv`` (``signoff run --record``, 8 jobs, 9 minutes). The scan shift simulation (9,978 scan flops on 8 chains) and the four-state simulation passed on the final netlist of both.

.. image:: routed.png

Flow
----

With the 90 um spine the global route had no overflow (465,853 of demand against 518,332 before), and the detailed route ended with no violation. The clock tree has 0.51 ns of register skew at the slow corner and 0.35 ns at the fast one by the placement estimate, after 80 buffers split the tree roots to 8 loads and 316 delay buffers balanced it.

The closing stage reads the routed block with parasitics extracted in a session of their own, splits 29 clock leaves whose pins were over 0.2 ns of slew behind 58 buffers, and runs ``repair_design``, setup repair and hold repair (548 hold buffers) with the clock nets held, then reroutes the 461 nets of the 719 cells that it added, resized or moved. A first version extracted in the same session, and the router then stopped with ``DRT-1010 Unsupported non-orthogonal wire`` on many nets beside the macros, because extraction drops the router's patches.

.. list-table:: Sign-off figures, func mode
   :header-rows: 1

   * - figure
     - routed block
     - after the closing stage
   * - setup slack, slow corner
     - -4.636 ns (830 endpoints)
     - -2.872 ns (522 endpoints, 221 ns in all)
   * - hold slack, slow / fast corner
     - -0.371 / -0.193 ns (60 / 134 endpoints)
     - -0.331 / -0.165 ns (52 / 105 endpoints)
   * - slew over the limit, slow corner
     - 399 pins
     - 402 pins
   * - capacitance over the limit, slow corner
     - 41 pins
     - 31 pins
   * - clock pin slew, typical corner
     - 303 ps, 130 pins over 150 ps
     - 195 ps, 21 pins over
   * - port register skew, slow corner
     - 0.48 ns (passes)
     - 0.605 ns (at most 0.5)
   * - antenna
     - 4 nets
     - 38 nets
   * - DRC, LVS, routing
     - clean
     - clean
   * - power on the workload, IR drop
     - 43.4 mW, 0.15%
     - 43.7 mW, 0.15% (1.86 mV)
   * - wire length, vias
     - 3,407,636 um, 371,385
     - 3,426,263 um, 376,615

Every other check passed on both: bench, gatesim (25 items), coverage, mutants, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, parasitics, corners, sdc, constrained, exceptions, drc, lvs, power, ir and goals.

Open
----

The closing stage's repair sees the extracted parasitics for timing, but the resizer estimates the nets it changes from placement, so its own view ended with setup met and hold at +0.03 ns while the sign-off still finds 522 setup and 105 hold misses. The worst setup paths run in the estimator and the filter, the worst slews are on the shared address and data nets of the chip-buffer macros, and the port register over the limit is one of the sequencer registers behind a split clock leaf. The rerouted nets also carry 38 antenna violations, since this stage has no antenna repair. Each stands in ``signoff/pending``. The next step is a repair round that rereads the extracted parasitics after each change, with antenna repair on its reroute. An antenna repair added to the end of the closing stage, tried once in a copy of the build, stopped with ``ODB-0373`` before placing a diode, because the clock nets are still held with ``set_dont_touch`` from the repair; the stage must release them first.

With the pending list of this commit, the whole sign-off run (6 jobs, 11 minutes) ends with ``SIGNOFF OPEN nandina_slic (not signed off): 26 passed; open: antenna, slack, clocks, electrical``, and the check ``record`` finds all 16 figures within 2% of ``runs/signoff.csv``.

Not checked: the kit's extra DRC rules and metal density (left out as at a release of this size), and the late-change revision.
