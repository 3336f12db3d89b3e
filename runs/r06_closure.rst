Closure of the base revision
============================

After the second sign-off run the flow's own estimate met setup with the 0.26 ns margin after the tree, while the routed block read -4.636 ns at sign-off. This record gives the cause of that gap, the flow changes that follow from it, and the runs that show their effect.

Estimate against extraction
---------------------------

``flow/estimate_gap.tcl`` takes the 20 worst setup paths of the routed block of the second sign-off run on its own extraction and times the same paths three ways, with the placement estimate, with the global-route estimate and extracted. All 20 run from ``u_regen_filter/_32540_`` into the tap sums of slice 3, and their slack reads +0.53 to +1.24 ns by placement, -0.71 to -1.73 ns by global route and -2.73 to -3.50 ns extracted. The worst path, net by net (load in fF, transition in ns, slow corner):

.. list-table:: Worst path of the routed block, second sign-off run
   :header-rows: 1

   * - net
     - driver
     - box (um)
     - routed (um)
     - load placement / global route / extracted
     - transition placement / extracted
   * - ``slice[0].u_slice.step[2]``
     - ``sg13g2_sdfrbpq_1``
     - 450
     - 1791 (Metal5 1122)
     - 87 / 220 / 419
     - 0.56 / 2.64
   * - ``_10070_``
     - ``sg13g2_inv_1``
     - 1006
     - 1682
     - 228 / 312 / 303
     - 1.44 / 2.23
   * - ``net16454``
     - ``sg13g2_buf_2``
     - 472
     - 707
     - 124 / 126 / 155
     - 0.40 / 0.50
   * - ``_12528_``
     - ``sg13g2_nand2_1``
     - 711
     - 1039
     - 126 / 155 / 183
     - 1.17 / 1.70

The other 15 nets of the path are short and agree within 15%. Four causes carry the difference.

#. The wire estimates. The kit flow's per-layer values give Metal5 0.086 fF/um, and a least-squares fit of the extraction over 22,253 routed nets (``flow/wire_lengths.tcl`` and ``flow/calibrate_rc.py``, half of the nets within 10%) gives 0.204 fF/um, or 0.229 at the slow corner. The same fit gives 0.44 ohm/um on every layer from Metal2 to Metal5 and 20 ohm a via, where the kit flow's values have 0.63 to 2.54 ohm/um and 2 ohm. The placement estimate used 0.173 fF/um for every net against 0.200 fitted at the slow corner.
#. Weak drivers on long nets. A transition of up to 2.5 ns passes the library's limit, so electrical repair left ``sg13g2_inv_1`` and ``sg13g2_nand2_1`` on nets of 700 to 1,000 um, and setup repair saw no reason to touch them while the estimate met.
#. Detours. The first net of the path has a box of 450 um and was routed over 1,791 um, most of it on Metal5.
#. Clock nets on Metal4 and Metal5 only. Their resistance extracts the same as Metal2 and Metal3, and with fewer tracks the clock wires to the west strip ran round the field. In a trial global route with the new wire estimates, one feed of the C2 branch carried 0.56 pF and delayed the clock of the ``u_rx_intake`` registers by 0.84 ns, so that their inputs missed hold by 0.72 to 0.88 ns.

A fifth cause falsified the closing stage's own view: the SPEF that the flow wrote after routing named 333 clock nets like their driving buffers, so reading it back attached their parasitics to nodes that do not exist (``STA-1652``) and left those nets without wires.

Flow changes
------------

* Wire estimates fitted to the extraction, per corner (plan, section "Wire estimates"), and clock nets on Metal2 to Metal5.
* Repair to a transition of 1 ns on every net, in the flow's own constraints only.
* The macro nets driven by a designed buffer for each macro pair (614 buffers).
* Wide clock leaves split into clusters of 60 um before the balance (359 leaves, 971 clusters), and no tree edit after the balance.
* Nets renamed apart from instances right after the tree, so every later SPEF reads back.
* Setup and hold repair on the global routes, each repair followed by a full global route that stops the stage on an overflow.
* Closing rounds on the routed block, each judged on its own extraction, with antenna repair on the new wires.
* Delay cells for hold repair only.

Trial runs
----------

Each trial ran the flow from placement (or synthesis) to the routed block with the changes listed, 8 threads. Setup and hold are the flow's own figures on its extraction of the routed block, before the closing rounds, and the global-route figure is the flow's estimate after its repair.

.. list-table:: Trial runs
   :header-rows: 1

   * - trial
     - changes
     - global route, after repair
     - routed, extracted
     - after closing rounds
   * - A
     - repair on the global routes, macro pair buffers, leaf clusters, kit flow's wire values
     - met with the 0.26 ns margin
     - setup -0.753 ns (68 ends), hold -0.112 / -0.107 ns
     - not run
   * - B
     - A with the fitted wire values, clock on Metal2 to Metal5, repair to 1 ns
     - setup -0.930 ns
     - setup -0.349 ns (2 ends), hold -0.736 / -0.643 ns
     - setup -0.435 ns, hold met; sign-off -0.792 ns
   * - C
     - B with the slice step registers kept, constraints read after the parasitics, SPEF scaled per corner, rounds that resize and add delay cells only
     - met with the margin, each unit +0.17 ns or more
     - setup met, hold met at slow, -0.019 ns at fast (15 ends)
     - met at both corners; sign-off +0.265 ns setup, +0.030 ns hold
   * - D
     - C with ties per macro, a strip branch of the clock, leaf clusters that count their driver, repair with a fifth in hand on the global routes, and the outline held at its frozen size
     - met with the margin
     - setup met, hold met at slow, -0.031 ns at fast (8 ends)
     - met at both corners; sign-off +0.248 ns setup, +0.030 ns hold

Trial A showed that repair on the global routes works once the route has no overflow: the routed block went from -4.636 ns to -0.753 ns. An incremental global route after repair ended with an overflow of 1 in two routing cells at the corner of C1 and the spine, so each repair is now followed by a full global route with 100 congestion iterations, which stops the stage on any overflow.

In trial B the extracted setup came out better than the global-route estimate, as it should with estimates fitted to the extraction. Its hold misses of up to 0.74 ns were on the ``rx_*`` inputs. The constraints chose the register nearest the clock's mean arrival for the port budgets when they were read, which was before any parasitics, and the chosen register was far from the mean once the wires were known. The sign-off reads its parasitics first. The closing rounds of trial B made setup worse (-1.047 ns after the first round): ``repair_design`` added a fanout buffer, ``sg13g2_buf_1`` on 0.24 pF, on the reset tree, since repair has no parasitics for the nets that it makes.

Trial C met setup and hold at sign-off, with antenna, DRC, LVS, routing, IR drop, power, equivalence, crossings, structure, gatesim, bench, coverage and mutants passing. It left three items: clock-pin transition at the typical corner (79 pins over 150 ps, worst 287 ps), the transition on 12 SRAM BIST inputs whose tie ran on from one macro to the next (up to 1.39 ns against 0.595 ns), and one SRAM output at 66.7 fF against 64 fF. The extra flops also grew the outline by 0.26%, over the goal on ``die_area_um2``, because the floorplan script still derived the outline from the cell area, so the outline is now fixed in the script.

Closing run
-----------

Trial D is the flow of the commit that records this run, rebuilt from synthesis with 8 threads, and its whole sign-off run is recorded in ``runs/signoff.csv``. The verdict is SIGNOFF OPEN: 27 checks pass and two stay open, each in ``signoff/pending``.

.. image:: r06_evidence/6_final.png

.. list-table:: Sign-off figures, func mode
   :header-rows: 1

   * - figure
     - second sign-off run
     - closing run
   * - setup slack, slow corner
     - -2.872 ns (522 endpoints)
     - +0.248 ns; at 8.1380 ns the same layout misses one endpoint by 0.015 ns (late-change section)
   * - hold slack, slow and fast corner
     - -0.331 / -0.165 ns
     - +0.087 / +0.030 ns (+0.066 ns typical)
   * - transition over the limit
     - 402 pins
     - none
   * - capacitance over the limit
     - 31 pins
     - 1 pin, an SRAM output at 66.8 fF against 64 fF
   * - clock-pin transition, typical corner
     - 195 ps, 21 pins over 150 ps
     - 82 ps
   * - port registers against the mean arrival
     - 0.605 ns
     - 0.590 ns, 2 of 152 over 0.5 ns (``u_cdc/_448_`` and one more, slow corner only)
   * - antenna
     - 38 nets
     - clean
   * - DRC (main rules), LVS, routing
     - clean
     - clean
   * - IR drop, power
     - 0.15%, 43.7 mW
     - 0.19% (2.28 mV), 47.8 mW
   * - cell area, placed cells
     - 1,017,543 um2
     - 1,074,526 um2, 51,505 cells
   * - die area
     - 3,665,060 um2
     - 3,665,063 um2 (goal 3,658,000 to 3,672,000)

The stages of the closing run, from the flow's own reports (slow corner):

.. list-table:: Closing run by stage
   :header-rows: 1

   * - stage
     - setup
     - hold slow / fast
     - changes
   * - after the tree's repair (placement estimate)
     - met with the 0.26 ns margin
     - met
     - 644 hold buffers
   * - global route, before repair
     - -4.961 ns
     - not reported
     - 
   * - global route, after repair
     - met with the margin
     - met
     - 328 buffers on 283 nets (electrical), 52 buffers and 195 resized cells (setup), 310 hold buffers
   * - routed, extracted
     - met
     - met / -0.031 ns (8 ends)
     - 
   * - closing round 1, extracted
     - met
     - met / met
     - 62 delay cells added, 7 cells resized or moved
   * - closing round 2, extracted
     - met
     - met / met
     - 3 added, 3 resized or moved

The global route after repair had no overflow (31.9% of the resources used, no layer over 55%), and the detailed route ended with no violation after antenna repair. The gap between the global-route estimate and the extraction is gone: both met, and in trial B the extraction read 0.58 ns better than the estimate. The placement estimate is still optimistic against the global route (-4.96 ns at its start), because it sees no detour, and repair on the global routes closes that difference before detailed routing.

The closing rounds count no rerouted nets: the nets of the cells that repair changed had no wires left when the script came to destroy them, and the detailed route connected them again (no router violation, LVS passes). The evidence for the run is in ``runs/r06_evidence/``: the ten worst setup paths at the slow corner and hold paths at both corners with their stage delays, the pins over their transition and capacitance limits, the clock tree by group from the flow and from the sign-off, the global-route congestion, and a picture of the ten worst setup paths on the floorplan. The congestion map has no entries, since the final global route had no overflow.

Open items
~~~~~~~~~~

* The SRAM output ``u_chip_buffer/bank[0].u_sram.u_macro/A_DOUT[62]`` drives 66.8 fF against its 64 fF. Repair on the global routes keeps a fifth of the limit in hand, and the detailed route still lengthened this capture net past it. The next step is a buffer at each SRAM output by design, as the inputs have, which needs a new placement. This is the second attempt on the class (after the transition repair of trial C).
* Two port registers, ``u_cdc/_448_`` and one more, are clocked 0.590 ns after the clock's mean arrival at the slow corner, against 0.5 ns. The flow's own estimate after the tree put every port register within 0.141 ns of the mean. Trial C passed this item with 0.42 ns, and the strip branch of trial D moved the mean, so the band's port registers now lag. This is the second attempt on the class (after the leaf split of the second sign-off run). The cause was not traced further in this run.
* The closing rounds' count of rerouted nets is not a measurement of what the router changed.

Not run: the kit's extra DRC rules and density (``[decks] extra_rules = false``), and the stricter antenna deck for nets across the macro edges.

Late change
-----------

The ECO rounds ran on the routed base of the closing run, which is not signed off, so the late change carries its two open items. At 8.1380 ns the frozen base missed one endpoint by 0.015 ns in the func mode. Round 1 resized one cell (legalization moved it too) and rerouted 2 nets, after which setup read +0.025 ns at the slow corner and hold +0.087 ns slow and +0.030 ns fast on the round's own extraction. Round 2 found nothing to repair. The touched share is 3.9e-5 of the base's 51,505 instances, the clock-tree check found the tree unchanged, and the pin table of the final DEF matches the base's.

The whole late-change sign-off run ended SIGNOFF FAIL: setup, hold, frozen, equivalence, DRC, LVS, routing, antenna and the goals on ``period_ns`` and the touched share passed, clocks and electrical stayed open with the base's items, and power and IR drop could not run because the workload string lacked its plus signs (``test=workload period_ns=8.138``). The string is corrected to ``+test=workload +period_ns=8.138``, and a run of those two checks alone (``--only power,ir --record``) passed them. With the base's two items open and the whole run not repeated after the fix, the late change is not signed off. The late change's hand-off views are not built.
