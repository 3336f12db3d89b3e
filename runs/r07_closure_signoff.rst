Base sign-off and late change
=============================

This run is the flow of commit 3692a4d (recorded in c3b0d0f), from the detailed placement on (synthesis, floorplan and global placement unchanged from the closing run of "Closure of the base revision"), with 8 threads. Its whole sign-off run of the base ends SIGNOFF PASS (30 checks passed; frozen, levels, faults and record not applicable), and the whole sign-off run of the 122.88 MHz revision ends SIGNOFF PASS (31 passed). Both are recorded in ``runs/signoff.csv``.

Later finding (record "Release 1.0"): the detailed placement of this run, made from the global placement kept in the build folder from earlier runs, is not what the committed scripts give from an empty folder (HPWL after mirroring 2,629,949.9 against 2,629,942.1 um). A clean build of the same flow reads +0.239 ns of setup at the base, and its late change needed one ECO round. The figures below are those of the kept build, and the release's replace them in the README and ``runs/signoff.csv``.

Causes of the two items left open by the closing run
----------------------------------------------------

Port register 0.59 ns after the mean. The late register, ``u_cdc/_448_``, is the head of scan chain 0 (its SCD is driven from ``scan_in[0]``, so the sign-off counts it among the port registers; the flow's clock report did not count scan ports and missed it). It sits in the south band behind the capture clock gate of the clock crossing. That gate drove 191 registers spread from the band (y = 18 um) to channel C1 (y = 355 um), across the first macro row. The branch assignment took the gate's placed position in C1 and hung it on the C1 branch, and the tree builder then moved the gate to the middle of its registers, in the band. Extracted, the leaf net ``clknet_leaf_5_clock_branch_C1_west`` that crosses the row read 0.351 pF against 0.096 pF by the placement estimate, and its buffer and the next one took 0.363 and 0.335 ns against 0.243 and 0.135 ns: the route went round the macro row. The gated tree below crossed the row again. In the closing run, 21 clock nets longer than 50 um were routed to more than 2.5 times their span, most of them below the crossing's capture gate and the sequencer's two queue gates (196 registers each, from y = 18 to 676 um).

Fix (``flow/clock.tcl``): before the tree is built, each clock gate of ``core_clk`` whose registers lie in the regions of several branches gets a copy for each further region (same enable and test enable), and each gate stands at the middle of its registers and hangs on the branch of their region. 40 copies were made. The flow's clock report now counts the scan heads and tails as port registers.

SRAM output at 66.8 fF against 64 fF. The capture net of ``bank[0]`` ``A_DOUT[62]`` spanned 214 um and was routed to 266 um. Fix (``flow/detail_place.tcl``): every SRAM read-data output with a load further than 100 um from the pin drives it through an ``sg13g2_buf_4`` at the pin; 108 of the 768 outputs got one.

A new antenna miss. The first run of these changes (not recorded in ``runs/signoff.csv``) passed both items (port registers 0.390 ns from the mean, no capacitance violation) but failed antenna on one net, the enable of ``u_regen_filter/slice[15].u_slice.load[1].u_gate.u_cell`` (Metal2 ratio 239 against 200), with two diodes already on it: the kit's rule, as the tool reads it, gives a diode no credit. ``repair_antennas -jumper_only``, tried once on a copy, inserted nothing. Fix (``flow/close.tcl``): a net that the diode repair leaves over the ratio gets a buffer beside each failing gate pin, and only the new buffer moves in legalization. In this run the first closing round buffered two pins and the check after rerouting was clean.

Measured
--------

.. list-table:: Sign-off figures, func mode, from the whole sign-off runs
   :header-rows: 1

   * - figure
     - closing run (base)
     - this run, base at 8.4005 ns
     - this run, late change at 8.1380 ns
   * - setup slack, slow corner
     - +0.248 ns
     - +0.266 ns
     - +0.003 ns
   * - hold slack, fast / typical / slow
     - +0.030 / +0.066 / +0.087 ns
     - +0.032 / +0.063 / +0.107 ns
     - +0.032 / +0.063 / +0.107 ns
   * - port registers from the mean (limit 0.5 ns)
     - 0.590 ns
     - 0.390 ns
     - 0.390 ns
   * - clock-pin transition, typical (limit 150 ps)
     - 82 ps
     - 81 ps
     - 81 ps
   * - capacitance, transition, fanout
     - one SRAM output at 66.8 fF
     - clean
     - clean
   * - antenna, DRC (main rules), LVS, routing
     - clean
     - clean
     - clean
   * - IR drop, power on the workload
     - 0.19%, 47.8 mW
     - 0.18% (2.12 mV), 48.4 mW (clock 17.0)
     - 0.18% (2.19 mV), 50.0 mW (clock 17.6)
   * - placed cells, cell area
     - 51,505, 1,074,526 um2
     - 51,388, 1,070,726 um2
     - the same
   * - die area (goal 3,658,000 to 3,672,000 um2)
     - 3,665,063 um2
     - 3,665,063 um2
     - 3,665,063 um2

By the flow's own reports: after the tree (placement estimate) the 143 port registers of ``core_clk`` lay -0.188 to +0.159 ns from the mean at the slow corner; global route had no overflow (31.1% of resources), setup -0.029 ns at 8.4005 ns before the closing rounds (a sequencer path), SRAM read paths +0.86 to +1.22 ns; both closing rounds ended met at setup and hold on their own extraction. On the final database, 3 clock nets longer than 50 um are routed to more than 2.5 times their span (21 in the closing run), all below the fabric's transfer gate, which has no copies since ``fab_clk`` has no branches; and the largest SRAM output load is 34.2 fF. Evidence: ``r07_evidence/`` (report excerpts and pictures made by ``make evidence``).

Late change
-----------

The frozen base of this run meets 8.1380 ns without a change: the first timing of round 0 on its own extraction read setup +0.003 ns in func at the slow corner and hold +0.107 / +0.032 ns, and rounds 1 and 2 found nothing to repair. The touched share is 0 of the base's 51,388 instances. The sign-off of ``signoff/nandina_slic_eco.toml`` passes frozen, equivalence, the clock tree and both goals. The clock-tree check of the project finds the tree unchanged, and the pin table of the late change's final DEF matches the base's, 285 rows.

.. list-table:: ECO rounds (func, slow corner setup; hold slow / fast; own extraction of each round)
   :header-rows: 1

   * - round
     - setup WNS / TNS
     - hold WNS
     - failing endpoints
     - added / resized / moved / removed
     - share, round and since base
     - equivalence
   * - 0, frozen base
     - +0.003 / 0 ns
     - +0.107 / +0.032 ns
     - 0
     - 0 / 0 / 0 / 0
     - 0, 0
     - not run on its own
   * - 1
     - +0.003 / 0 ns
     - +0.107 / +0.032 ns
     - 0
     - 0 / 0 / 0 / 0
     - 0, 0
     - not run on its own
   * - 2 (final)
     - +0.003 / 0 ns
     - +0.107 / +0.032 ns
     - 0
     - 0 / 0 / 0 / 0
     - 0, 0
     - ``equiv`` and ``frozen`` pass in the whole late-change sign-off run

The late change keeps 3 ps of setup slack at sign-off. The rounds had nothing to spend the budget on, so the slack is what the base's 0.26 ns margin left.

Checks beyond the release bar
-----------------------------

The stricter antenna deck (``make antenna-strict-base``, ``antenna-strict-eco``) is built at run time in the build folder from the kit's deck. Its first run on this base stopped because KLayout took the report path relative to the layout's folder; the count script then failed on the missing report, as it should. With the path fixed, the deck found 8 markers on each revision's final GDS, all rule Ant.b (no diode) on Metal4, Metal5, TopMetal1 and TopMetal2 for the same two gate shapes at (1591.6, 806.3) and (1591.6, 807.8) um, beside the bank 1 SRAM's pin edge, with a cumulative ratio of 200.5 against 200: within the ratio of 220 that may stand, so none is counted a miss (``r07_evidence/excerpts/antenna_strict_base.txt`` and ``antenna_strict_eco.txt``). The two markers are listed here as a weakness of the layout, not waived by the sign-off, whose antenna check is clean. ``flow/marker_summary.py`` is seen to fail on a marker over the allowance and on a report without items (``make marker-summary-selftest``, in CI).

Not run: the kit's extra DRC rules on either revision (``make extra-drc-base``, ``extra-drc-eco``; over an hour each on this die), and the release run ``signoff run --release`` from a clean checkout.

CI
--

A CI dry run of the recording commit on a clean clone with an empty home folder failed the floorplan check: on the placed database, the buffers at the SRAM read outputs hid the capture flops from the read cones, so the check grouped the chip-buffer banks differently from the floorplan and reported four banks as not facing their channel. The floorplan itself was unchanged. The check now reads the grouping from the database that placement started from, and a second dry run passed (``.ci/run``, 7 min 47 s).
