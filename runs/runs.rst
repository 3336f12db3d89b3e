Nandina-SLIC runs
=================

Every figure is at the slow corner (1.08 V, 125 C) with 5% derate and the specified uncertainty, ``core_clk`` at 8.4005 ns. Columns that a run did not reach are marked "not reached".

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - WINDOW_CHIPS
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC count
     - cell area (um2)
   * - :doc:`r01_first_synthesis`
     - 3078ed5
     - 20
     - synthesis
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - 834,412 (40,820 cells)
   * - :doc:`r02_placement`
     - 725b2ab
     - 16
     - detailed placement
     - -0.401
     - -11.81
     - not reached
     - not reached
     - not reached
     - 928,527 (42,808 cells)
   * - :doc:`r03_clock_tree_route`
     - 0008903
     - 16
     - detailed route
     - met after the tree's repair (estimate)
     - 0 (estimate)
     - met after repair (estimate)
     - 116
     - 0 (router)
     - not measured
   * - :doc:`r04_first_signoff`
     - 0008903
     - 16
     - GDS, whole sign-off
     - -19.50
     - -1,996
     - -3.666
     - 116
     - 1,396 (NBL.c, NBL.d, NW.b1, off-grid)
     - 1,010,809 (49,468 cells)
   * - :doc:`r05_second_signoff`, routed block
     - 103b3f4
     - 16
     - GDS, whole sign-off
     - -4.636
     - -1,612
     - -0.371
     - 0
     - 0
     - 1,011,463 (49,245 cells)
   * - :doc:`r05_second_signoff`, after the closing stage
     - a3aa3eb
     - 16
     - GDS, whole sign-off
     - -2.872
     - -221
     - -0.331
     - 0
     - 0
     - 1,017,543 (49,909 cells)
   * - :doc:`r06_closure`, trial B routed block
     - not committed (017e9e5 without kept step registers)
     - 16
     - detailed route, own extraction
     - -0.349
     - -0.56
     - -0.736
     - 0
     - 0 (router)
     - not measured
   * - :doc:`r06_closure`, closing run
     - 017e9e5
     - 16
     - GDS, whole sign-off
     - +0.248
     - 0
     - +0.030
     - 0
     - 0
     - 1,074,526 (51,505 cells)
   * - :doc:`r07_closure_signoff`, first run with gate copies and SRAM output buffers
     - not committed (3692a4d without the antenna buffers)
     - 16
     - GDS, whole sign-off
     - +0.266
     - 0
     - +0.032
     - 0
     - 0 (one antenna net)
     - 1,070,722 (51,388 cells)
   * - :doc:`r07_closure_signoff`, base sign-off
     - 3692a4d (recorded in c3b0d0f)
     - 16
     - GDS, whole sign-off, SIGNOFF PASS
     - +0.266
     - 0
     - +0.032
     - 0
     - 0
     - 1,070,726 (51,388 cells)
   * - :doc:`r07_closure_signoff`, late change at 8.1380 ns
     - 3692a4d (recorded in c3b0d0f)
     - 16
     - GDS, whole sign-off, SIGNOFF PASS
     - +0.003 (at 8.1380 ns)
     - 0
     - +0.032
     - 0
     - 0
     - 1,070,726 (51,388 cells)
   * - :doc:`r08_release`, first clean run (release of 9d45f59)
     - 9d45f59
     - 16
     - GDS, whole sign-off of the base, SIGNOFF FAIL (``rebuilt``: views committed from a kept build)
     - +0.239
     - 0
     - +0.030
     - 0
     - 0
     - 1,070,391 (51,380 cells)
   * - :doc:`r08_release`, release 1.0, base
     - 14f0833
     - 16
     - GDS, whole sign-off and ``--release``, SIGNOFF PASS
     - +0.239
     - 0
     - +0.030
     - 0
     - 0
     - 1,070,391 (51,380 cells)
   * - :doc:`r08_release`, release 1.0, late change at 8.1380 ns
     - 14f0833
     - 16
     - GDS, whole sign-off and ``--release``, SIGNOFF PASS
     - +0.008 (at 8.1380 ns)
     - 0
     - +0.030
     - 0
     - 0
     - 1,070,413 (51,380 cells)
   * - :doc:`r09_repeatable_flow`, builds A and B of release 1.0's flow in two checkout paths
     - 401feca
     - 16
     - detailed placement: databases differ (HPWL 2,629,949.9 and 2,629,944.5 um after mirroring)
     - 0 (placement estimate)
     - 0
     - not reached
     - not reached
     - not reached
     - not reached
   * - :doc:`r09_repeatable_flow`, clean build C, base (build D the same)
     - 18cc306 (views and record in 061fa6c)
     - 16
     - GDS, whole sign-off with ``--record``, SIGNOFF PASS
     - +0.217
     - 0
     - +0.031
     - 0
     - 0
     - 1,070,650 (51,419 cells)
   * - :doc:`r09_repeatable_flow`, clean build C, late change at 8.1380 ns (build D the same)
     - 18cc306 (views and record in 061fa6c)
     - 16
     - GDS, whole sign-off with ``--record``, SIGNOFF PASS
     - +0.004 (at 8.1380 ns)
     - 0
     - +0.031
     - 0
     - 0
     - 1,070,680 (51,419 cells)
   * - :doc:`r10_release_1_0_1`, release 1.0.1, base (second build F: the same sums)
     - 061fa6c
     - 16
     - GDS, whole sign-off and ``--release``, SIGNOFF PASS
     - +0.217
     - 0
     - +0.031
     - 0
     - 0
     - 1,070,650 (51,419 cells)
   * - :doc:`r10_release_1_0_1`, release 1.0.1, late change at 8.1380 ns (second build F: the same sums)
     - 061fa6c
     - 16
     - GDS, whole sign-off and ``--release``, SIGNOFF PASS
     - +0.004 (at 8.1380 ns)
     - 0
     - +0.031
     - 0
     - 0
     - 1,070,680 (51,419 cells)
   * - :doc:`r11_fill`, trial fills on release 1.0.1's base, grounded-fill bound
     - 6a5d47e to ed319a9
     - 16
     - fill stage, extraction and timing trials, trial ECO rounds, sign-off ``drc`` and ``lvs`` items
     - +0.196 with the fill grounded (+0.217 by the sign-off's extraction)
     - 0
     - +0.029
     - 0
     - 0 after grid snapping (303,156 off-grid markers before)
     - 1,070,650 (51,419 cells)
   * - :doc:`r12_release_1_1`, release 1.1, base (second build H: the same sums)
     - 4c66e92 (flow of ed319a9)
     - 16
     - GDS with fill, whole sign-off with density and ``--release``, SIGNOFF PASS
     - +0.217; +0.200 with the fill grounded
     - 0
     - +0.031
     - 0
     - 0
     - 1,070,650 (51,419 cells)
   * - :doc:`r12_release_1_1`, release 1.1, late change at 8.1380 ns (second build H: the same sums)
     - 4c66e92 (flow of ed319a9)
     - 16
     - GDS with fill, whole sign-off with density and ``--release``, SIGNOFF PASS
     - +0.111 (at 8.1380 ns); +0.061 with the fill grounded
     - 0
     - +0.032
     - 0
     - 0
     - 1,070,819 (51,421 cells)
   * - :doc:`r13_spare_cells`, base with spares, build S
     - cca9e5e
     - 16
     - GDS with fill, whole sign-off with density: every item but ``record`` (cell area over release 1.1's row)
     - +0.263; +0.264 with the fill grounded
     - 0
     - +0.032
     - 0
     - 0
     - 1,103,462 (54,154 cells, 2,860 spares)
   * - :doc:`r13_spare_cells`, late change with spares at 8.1380 ns, build S
     - cca9e5e
     - 16
     - GDS with fill, whole sign-off with density: every item but ``record`` (touched share under release 1.1's row)
     - +0.097 (at 8.1380 ns); +0.073 with the fill grounded
     - 0
     - +0.032
     - 0
     - 0
     - 1,103,498 (54,154 cells)
   * - :doc:`r14_metal_eco`, base, metal revision 1 (VERSION), on build S
     - see the record
     - 16
     - metal-only ECO, GDS, layer comparison, grounded-fill timing, whole sign-off (see the record)
     - +0.198 with the fill grounded
     - 0
     - +0.030 with the fill grounded
     - 0
     - 0 in the scratch routing
     - 1,103,462 (16 spares used)
   * - :doc:`r14_metal_eco`, late change, metal revision 1 (VERSION), on build S
     - see the record
     - 16
     - metal-only ECO, GDS, layer comparison, grounded-fill timing, whole sign-off (see the record)
     - +0.057 (at 8.1380 ns) with the fill grounded
     - 0
     - +0.030 with the fill grounded
     - 0
     - 0 in the scratch routing
     - 1,103,498 (8 spares used)
   * - :doc:`r15_release_1_2`, release 1.2, base with spares (second build B: the same sums)
     - ae2a45f
     - 16
     - GDS with fill, whole sign-off with density and ``--release``, SIGNOFF PASS
     - +0.263; +0.264 with the fill grounded
     - 0
     - +0.032
     - 0
     - 0
     - 1,103,462 (54,154 cells)
   * - :doc:`r15_release_1_2`, release 1.2, late change at 8.1380 ns (second build B: the same sums)
     - ae2a45f
     - 16
     - GDS with fill, whole sign-off with density and ``--release``, SIGNOFF PASS
     - +0.097 (at 8.1380 ns); +0.073 with the fill grounded
     - 0
     - +0.032
     - 0
     - 0
     - 1,103,498 (54,154 cells)
   * - :doc:`r15_release_1_2`, release 1.2, base, metal revision 1 (VERSION) (second build B: the same sums)
     - ae2a45f
     - 16
     - metal-only ECO, GDS, layer comparison, whole sign-off with ``frozen``, density and ``--release``, SIGNOFF PASS
     - +0.241; +0.198 with the fill grounded
     - 0
     - +0.032
     - 0
     - 0
     - 1,103,462 (16 spares used)
   * - :doc:`r15_release_1_2`, release 1.2, late change, metal revision 1 (VERSION) (second build B: the same sums)
     - ae2a45f
     - 16
     - metal-only ECO, GDS, layer comparison, whole sign-off with ``frozen``, density and ``--release``, SIGNOFF PASS
     - +0.097 (at 8.1380 ns); +0.057 with the fill grounded
     - 0
     - +0.031
     - 0
     - 0
     - 1,103,498 (8 spares used)
   * - :doc:`r16_sequencer_repair`, release 1.3, base (first build of the repair: spare stage stopped at FLW-0801, then global route at 51 and 82 overflows)
     - 033cb4f
     - 16
     - global route (overflow)
     - -0.514 after detailed placement, before repair
     - not reached
     - not reached
     - 51 (50 iterations), 82 (100)
     - not reached
     - not reached
   * - :doc:`r16_sequencer_repair`, release 1.3, base
     - fffb440
     - 16
     - GDS with fill, whole sign-off, SIGNOFF OPEN (``parasitics``, ``tool:`` row)
     - +0.267; +0.252 with the fill grounded
     - 0
     - +0.031
     - 0
     - 0
     - 1,100,278
   * - :doc:`r16_sequencer_repair`, release 1.3, late change at 8.1380 ns
     - fffb440
     - 16
     - two ECO rounds, GDS, whole sign-off, SIGNOFF OPEN (``parasitics``, ``tool:`` row)
     - +0.072; +0.050 with the fill grounded
     - 0
     - +0.031
     - 0
     - 0
     - 1,100,356
   * - :doc:`r16_sequencer_repair`, release 1.3, base, metal revision 1 (VERSION)
     - 5cd3af8
     - 16
     - metal-only ECO, GDS, layer comparison, whole sign-off, SIGNOFF PASS
     - +0.047; +0.017 with the fill grounded
     - 0
     - +0.030
     - 0
     - 0
     - 1,100,278 (16 spares used)
   * - :doc:`r16_sequencer_repair`, release 1.3, late change, metal revision 1 (VERSION)
     - 5cd3af8
     - 16
     - metal-only ECO, GDS, layer comparison, whole sign-off, SIGNOFF OPEN (``parasitics``, ``tool:`` row)
     - +0.072 (at 8.1380 ns); +0.050 with the fill grounded
     - 0
     - +0.030
     - 0
     - 0
     - 1,100,356 (8 spares used)
   * - :doc:`r17_set_yield`, base (first build of the yield rules, stopped after the clock stage)
     - a27c35b
     - 16
     - clock tree, global route started
     - -0.337 after the clock stage (sample slot event through the tap yield to a load-bank clock gate)
     - -1.190
     - not reached
     - not reached
     - not reached
     - not reached
   * - :doc:`r17_set_yield`, base (yield rules from flops; route reserves of release 1.3)
     - ff98748
     - 16
     - global route (overflow)
     - 0.000 after detailed placement, -0.216 after the clock stage
     - -0.429
     - not reached
     - 109 (60 iterations, channel C2)
     - not reached
     - not reached
   * - :doc:`r17_set_yield`, base (Metal5 without reserve)
     - 44711d4
     - 16
     - global route cleared after 81 iterations; repair stopped on GRT-0232
     - -8.696 at the start of repair
     - -1381.5
     - not reached
     - 0, then GRT-0232 in the incremental route of repair_timing
     - not reached
     - not reached
   * - :doc:`r17_set_yield`, base
     - 61ce436
     - 16
     - GDS with fill, whole sign-off, SIGNOFF OPEN (``parasitics``, ``tool:`` row)
     - +0.158; +0.149 with the fill grounded
     - 0
     - +0.030
     - 0
     - 0
     - 1,110,678
   * - :doc:`r17_set_yield`, late change at 8.1380 ns
     - 61ce436
     - 16
     - two ECO rounds, GDS, hand-off; target missed
     - -0.103 (flow's timing on the hand-off SPEF); -0.116 with the fill grounded
     - -0.164 with the fill grounded
     - +0.032
     - 0
     - 0
     - not measured
   * - :doc:`r17_set_yield`, base's metal revision (``VERSION`` on spares)
     - 9079e01
     - 16
     - metal-only ECO, GDS, whole sign-off, SIGNOFF OPEN (``slack``, ``parasitics``)
     - -0.0375; -0.060 with the fill grounded (``u_ahb_regs/_1076_/D``)
     - -0.037
     - +0.030
     - 0
     - 0
     - 1,110,678
   * - :doc:`r17_set_yield`, base with repair on the global routes to a 0.75 ns transition (tried, reverted in d7b69c9)
     - 5d2978d
     - 16
     - two closing rounds and the fill bound; stopped in its first ECO step
     - -0.399 after detailed routing (11 endpoints), -0.071 after closing round 1, +0.032 with the fill grounded after round 2
     - -1.43 after detailed routing
     - +0.033 with the fill grounded
     - 0
     - 0
     - not measured
   * - :doc:`r17_set_yield`, late change at 8.1380 ns, one clock buffer resized in round 1
     - 43eb674 (sign-off at 928951e)
     - 16
     - two ECO rounds, GDS, hand-off, whole sign-off, SIGNOFF OPEN (``parasitics``, ``tool:`` row)
     - +0.0174; +0.013 with the fill grounded
     - 0
     - +0.032
     - 0
     - 0
     - 1,110,988
