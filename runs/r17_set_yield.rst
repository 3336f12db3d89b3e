Sets that give way to the oldest slot, and release 1.4
======================================================

A case worked at the ports found that release 1.3's repair of a configuration set in transfer at a core reset (review row L6) held for every slot number of that set but 2. The fault was repaired in the RTL after RTL freeze (review row L9), with a test in the project's testbench that fails on the RTL of release 1.3 (cef6b41) and passes on the repaired RTL. The RTL change needs a new layout, so all four configurations were built again, the base from a clean checkout, and each was run through the whole sign-off; the late change needed a second pass of its rounds with one clock buffer resized (section "Late change with one clock buffer resized"). The repository keeps no tag; this record names the commits.

Fault and repair
----------------

*Set of slot 2 in transfer at a core reset (L9).* With the sets of slots 14, 0 and 1 in the core and that of slot 2 waiting in transfer, a core reset cleared the core, and the set of slot 2 reached the queue after it. When the new frame's slot 0 became the oldest slot held, release 1.3's discard (``set_stale``) judged the old set only by its slot number: 2 is k+2 of the new slot 0, so it was kept. It held one of the two places of the queue, the new frame's set of slot 1 waited in the capture register, which the start rule does not count, and slot 0 was dropped at its limit with the missing-input flag although all its inputs had come about 24,500 cycles before it. With the set of slot 0 or 1 in transfer the new sets replace it, and with any other number it is discarded at once, so slot 2 was the case left. A tap set of slot 2 sent after the reset kept the waiting bank in the same way, so that the new frame's set of slot 0 could not move out of the load bank and the tap beats behind it were dropped.

The cause is one for both: a set that no slot will use kept a place that the set of a slot still due needed, because a set for k+2 is kept as a set that may still run. ``rtl/slic_sequencer.sv`` now lets the set that the start rule needs take the place:

* with slot k the oldest slot held, while the capture register holds a set for k or k+1 whose slot number no queued set has and no place in the queue is free, a queued set for neither k nor k+1 that the running slot does not pin is discarded (``set_yield``), and the set in the capture register enters the queue at the next chance;
* with slot k the oldest slot held, a committed set for k in the load bank replaces an unreserved set for another slot in the waiting bank in the same cycle (``waiting_yield`` raises the tap move), so no tap beat is dropped for it.

Neither acts while slot k is past its start limit or five slots are held, so never in the cycle of a drop, where the drop rules decide which sets stay. Both are judged from flops alone. The first version (a27c35b) held them off in the cycle of a sample slot event instead, which comes from the receive intake's logic; the tap move that the yield can raise enables the clock gates of every slice's banks, and that build read -0.337 ns after the clock stage on the path from the intake through the yield to a load-bank gate of slice 2, where release 1.3's clock stage met every path. That build was stopped at its global route, and the yield was judged from flops (ff98748). The configuration yield also left the queue's event term, since in a cycle where it acts no set can be taken anyway.

Tests
-----

Run ``ahb`` has fifteen more new frames (the bench stays at twelve runs). The first frame's steps and checks are unchanged and now run through ``frame_after_core_reset``, which serves all sixteen.

.. list-table::
   :header-rows: 1

   * - run
     - phase
     - fails on cef6b41 with
   * - ``ahb``
     - after the first new frame, for each slot number n from 0 to 14: a core reset, the sets of the three slots before n committed each once ``STATUS`` bit 8 reads 0, the set of slot n committed and read busy with the core full, a second core reset, then a whole tap set of slot n (of slot 14 for n = 0, since a tap set of slot 0 is the new frame's own) and a new frame whose sets of slots 0 and 1 are committed behind the old set of slot n; the writer goes unpaced to one chip past slot 0's limit, by which slot 0 must have started without the missing-input flag, and slot 0 is checked to its end. n = 2 is the input of the fault.
     - for n = 1 and n = 2: slot 0 dropped with the missing-input flag, not started by its limit, no beat of it, flags 0110 (missing input, tap error); 8 failures

With the bench of 6393a0f and the RTL of cef6b41, run ``ahb`` fails with 8 failures, 4 for n = 1 and 4 for n = 2, and the other eleven runs pass (``r17_evidence/bench_old_rtl.txt``). n = 1 is a second case of the same cause that the fault's input does not show: release 1.3 kept the stale tap set of slot 1 in the waiting bank as k+1 of the new slot 0, and the new set of slot 0 could not leave the load bank. On the repaired RTL, ``set_yield`` left out of the discard fails run ``ahb`` for n = 2 (flags 0010), and ``waiting_yield`` forced to 0 fails it for n = 1 and n = 2 (flags 0110), 4 lines each (``r17_evidence/ahb_forced.txt``); these forced versions were temporary edits of copies and are not in the tree. The run takes 758,755 core cycles, about 15 s, with its watchdog raised from 80,000 to 900,000 cycles for the fifteen frames.

Weaknesses of the test: as in release 1.3's phases, the writer reaches the limit at up to one beat per cycle rather than at the modem's rate; the yields' hold-off while five slots are held or the oldest slot is past its limit is not exercised by any run; a tap set of slot 0 sent after a core reset is taken as the new frame's own, since a tap commit carries no frame number, so the tap part of the loop cannot test n = 0. Of 30 mutants 28 are caught and of 20 in control logic 20, with the same two survivors as release 1.3 (verification plan, section "Results").

Rebuild
-------

Machine: Intel Xeon, family 6, model 85, 15 cores under KVM; Linux 7.3.0-fc-v793; OpenROAD 26Q2, Yosys 0.69+post, KLayout 0.30.8, signoff 1.6d, as for release 1.3.

The build is a clean clone in ``/work/rel14`` with an empty build folder and 8 threads, started at a27c35b and moved forward with ``git pull`` as the RTL and the flow were mended (``r17_evidence/build.txt``). Four things stopped or changed the first attempts:

* a27c35b: after the clock stage the flow's timing report read -0.337 ns (TNS -1.19 ns) on the path from the receive intake's sample slot event through the first version's tap yield to a load-bank clock gate of slice 2; release 1.3's clock stage met every path. The build was stopped in its global route, and the yield rules were judged from flops (ff98748, above).
* ff98748: global placement ended without a violation and the clock stage at -0.216 ns (into the queue's clock gates, through a NOR2 of 1.5 ns transition that the repair on the global routes resizes), but the first global route ended with 109 overflows after 60 congestion iterations (``GRT-0116``; Metal5 61, Metal3 38, Metal4 7, Metal2 3). 73 of them were horizontal in channel C2, most where the spine crosses it and over the macro rows beside it, and 31 more lay over the macro rows. Channel C2 held 59.2% of its free area in cells after detailed placement (release 1.3: 58.8%), the spine 51.9% (48.0%). From the same clock-tree database, a trial with Metal3's reserve at 0.2 left 29 overflows, and one with Metal5's at 0 cleared them after 81 iterations.
* 44711d4 (Metal5 without reserve): the first global route cleared its overflow after 81 iterations, but with long detours: timing at the start of repair read -8.70 ns (release 1.3: -4.05 ns), and repair_timing's incremental route stopped on ``GRT-0232`` (routing congestion too high), with ``GRT-0704`` naming a layer reserve of 10%, which only Metal4 still had.
* 6818e1e: global placement's routability mode was set to judge congestion with the global router and the route's reserves, because its default wire-density estimate read 49.6% of all tiles as overflowed (the macro field) and inflated only 0.4 to 0.6% of the cell area. The global router's estimate found the congestion under the target at the first routability iteration, so nothing would have been inflated, and the timing-driven repair inside global placement then crashed OpenROAD (signal 8 in ``dpl::Opendp::pointOffMacro``); this was reverted (dee3eb8).

61ce436 sets the reserves to a third on Metal2 (pin access), a fifth on Metal3 and none on Metal4 and Metal5, which no cell pin uses. A trial of the whole global-route stage from the clock-tree database with these reserves (4 threads) cleared the first route after 17 congestion iterations, started repair at -2.73 ns and ended it at 0.000; the build then ran the same settings at 8 threads.

Base
----

The base of 61ce436 (``make finish handoff fill-bound-base``) placed 54,614 cells (36,089 synthesized). The first global route cleared its overflow after 17 congestion iterations, repair on the global routes started at -2.73 ns and ended at 0.000, and the detailed route ended with no violation after its optimization iterations (25,214, 7,794, 3,954, 361, 232, 9, 0). The closing rounds started at -0.468 ns (26 endpoints) and ended at +0.208 ns by the flow's estimate, adding 44 and 1 cells and resizing or moving 61 and 8, with one antenna buffer (``FLW-0602``) in round 1. With the fill grounded the base has +0.149 ns of setup slack and +0.026 ns of hold slack at the fast corner (``make fill-bound-base``). ``make scan-shift`` and ``four-state`` pass on its final netlist (10,039 scan flops on 8 chains), and ``make check-spares`` is clean on its final database: 2,760 spares, 1,940 unused ones tied, 134 clusters, every logic cell within 96.3 um of a cluster's middle (``clkbuf_leaf_5_clock_branch_C1_west``), the clock root included.

Its whole sign-off run with ``--record`` in a worktree of 327b742 ended::

    327b742  SIGNOFF OPEN nandina_slic (not signed off): 29 passed; open: parasitics; not applicable: frozen, levels, faults, record   (--record)

Every check passed but ``parasitics``: ``1 of 51226 loaded nets have no or partial parasitics (unrouted or open?): spare_120_low_1`` at all three corners. The net ties eight inputs of the spare cluster at (885, 905) um, beside the spine in channel C2, to a ``sg13g2_tielo``. The flow's own extraction of the routed database (``5_route.spef``) and the hand-off SPEF cut it the same way; ``make route-connectivity-base`` finds its routed wires in one piece (36 segments, vias and patches), and the sign-off's LVS passes. It is the same kind of cut as release 1.3's ``spare_bus1_low_0`` on another net, and stands in ``tb/pending`` with a ``tool:`` reason. A second whole run with the row in place was not made.

Figures of the whole run, func mode: setup +0.158 ns at the slow corner (worst path from ``u_sequencer/_5399_`` to ``u_spreader/_2533_/D``, ``r17_evidence/excerpts/setup_slow.txt``); hold +0.030 / +0.057 / +0.116 ns at the fast, typical and slow corners; port registers within 0.309 ns of the mean; clock-pin transition 81 ps; IR drop 0.372% (4.46 mV); power 50.45 mW, 18.75 mW of it in the clock; cell area 1,110,678 um2; wire length 3,582,439 um; lowest density margins Activ 36.15% and Metal2 36.56%. Against release 1.3's base: setup +0.158 against +0.267 ns, IR drop 0.372% against 0.170%, power 50.45 against 48.68 mW, core clock latency at the slow corner 2.184 / 2.483 / 3.273 ns (minimum, mean, maximum) against 2.155 / 2.409 / 2.839 ns. The causes of the slower clock leaves, the IR drop and the power were not analysed; the route reserves, which now leave Metal4 and Metal5 without reserve, are one candidate.

Late change
-----------

The two ECO rounds on the filled base (``make eco-finish eco-handoff``) did not reach 8.1380 ns. With the fill grounded the base started at -0.114 ns (10 endpoints), round 1 (1 added, 24 resized, 16 moved, 50 nets rerouted) ended at -0.111 ns and round 2 (10 resized, 6 moved, 21 nets rerouted) at -0.116 ns, with 2 endpoints failing (``make fill-bound-eco`` stopped the chain). By the flow's timing on the hand-off SPEF, extracted as the sign-off does, the late change has -0.103 ns. The worst path is the base's: from ``u_sequencer/_5399_`` through the estimator's slot select, where ``u_estimator/_4819_`` (``sg13g2_nand3_1``; the library has no larger NAND3) drives 71 fF of wire at 0.98 ns transition into ``u_estimator/_4820_``, and on through the spreader to ``u_spreader/_2533_/D``; the launch clock arrives 0.45 ns after the capture clock. The rounds may only resize and split loads, and both left the endpoint within 0.005 ns of where it started. Two trial rounds on round 2's database, not part of the flow: with the rebuffering move added, ``repair_timing`` stopped on ``RSZ-0074`` (no tree from the global routes for ``u_spreader/_0714_``), as ``flow/eco_round.tcl`` notes for that move; with the electrical repair at the global route's margins, ``repair_design`` stopped on ``RSZ-3006``. The base's closing rounds may only resize either, so the path kept +0.158 ns at 119.04 MHz where the late change needs about 0.26 ns.

The miss stands in ``tb/pending`` (``nandina_slic_eco:slack``) with its figure. The late change's hand-off Liberty and SDC of this build are committed (01b4f11), and its whole sign-off run with ``--record`` in a worktree of 01b4f11 ended (``r17_evidence/signoff_eco.txt``)::

    01b4f11  SIGNOFF OPEN nandina_slic_eco (not signed off): 29 passed; open: parasitics, slack; not applicable: levels, faults, record   (--record)

``slack`` failed only ``setup/func/slow_1p08V_125C``: -0.1025 ns from ``u_sequencer/_5399_/Q`` to ``u_spreader/_2533_/D``, 2 of 21,222 endpoints, 0.137 ns in all; ``parasitics`` failed on ``spare_120_low_1`` as in the base, and ``make route-connectivity-eco`` finds its wires in one piece. Every other check passed, ``frozen`` included. Figures: hold +0.032 / +0.057 / +0.116 ns; IR drop 0.384% (4.60 mV); power 52.04 mW (clock 19.33 mW); touched share 0.00099 by the sign-off's count, 110 nets rerouted; lowest density margins Activ 36.15% and Metal2 36.39%. ``make eco-round-checks`` was not run on these rounds. They were run again with one clock buffer resized (section "Late change with one clock buffer resized" below), which this build's late change now is.

Metal revisions
---------------

The base's metal-only ECO used 16 spares and 39 nets, and its routing in a scratch session stopped after three passes with one held net still in a violation (5, 3 and 1 violations after passes 1 to 3; ``u_ahb_regs/net14205`` last). fb3bad8 allows five passes; run again (``make metal1 handoff-metal1 fill-bound-metal1``), the fourth pass ended with no violation (46 nets routed). The frozen-layer check and the layer comparison pass: every layer below Metal1 is unchanged and nine masks change (Metal1 to Metal5, Via1 to Via4), and the pin table matches the base's. Its timing misses 119.04 MHz at one endpoint, ``u_ahb_regs/_1076_/D``: -0.060 ns with the fill grounded (``make fill-bound-metal1`` stopped the chain) and -0.037 ns by the flow's timing on the hand-off SPEF, extracted as the sign-off does. It is the bus read path from the address pins through the ``VERSION`` decode on spare cells, which kept +0.047 ns in release 1.3 and +0.241 ns in release 1.2; the ECO takes the spares nearest the pins it joins. The hand-off Liberty and SDC are committed (9079e01) with pending rows for ``parasitics`` (its hand-off SPEF cuts ``spare_120_low_1`` too) and ``slack``, and its whole sign-off run with ``--record`` in a worktree of 9079e01 ended (``r17_evidence/signoff_metal1.txt``)::

    9079e01  SIGNOFF OPEN nandina_slic_metal1 (not signed off): 29 passed; open: parasitics, slack; not applicable: levels, faults, record   (--record)

``slack`` failed only ``setup/func/slow_1p08V_125C``: -0.0375 ns from ``ahb_hready`` to ``u_ahb_regs/_1076_/D``, 1 of 21,222 endpoints; ``parasitics`` failed on ``spare_120_low_1`` as in the base, whose wires ``make route-connectivity-metal1`` finds in one piece. Every other check passed, ``frozen`` (base layers, pins, outline, clock tree and top metals) included; hold +0.030 ns at the fast corner, IR drop and power as the base's. ``make metal-gate-metal1`` (scan shift and four-state on its final netlist) passes. The late change's metal revision was not built, since it starts from the late change.

Global route at a 0.75 ns transition (tried, reverted)
------------------------------------------------------

Both paths that the first late change and the base's metal revision missed ran through a single-drive gate on a long wire in the routed base: ``u_estimator/_4819_`` (``nand3_1``, 71 fF, 0.98 ns transition) and ``u_ahb_regs/_0697_`` (``o21ai_1``, 52 fF, 0.81 ns). On the base's hand-off SPEF, 324 cell outputs had a transition over 0.6 ns and 64 over 0.75 ns at the slow corner. 5d2978d set the electrical repair on the global routes to 0.75 ns (0.6 ns with the fifth in hand) instead of the 1 ns of the earlier stages, and the base was built again from the clock-tree database of 61ce436's build; a clean clone of 5d2978d built beside it gave byte-equal synthesis, placement, clock-tree and global-route databases. The repair buffered 502 nets with 666 buffers (61ce436: 279 nets, 363 buffers), both weak nets among them, and setup repair ended with no endpoint under the 0.26 ns margin (61ce436: two). But the routed base had less headroom: the flow's timing after detailed routing read -0.399 ns (11 endpoints; 61ce436: -0.468 ns, 5), closing round 1 ended at -0.071 ns on the chip buffer's read path into the subtractor (``u_chip_buffer/_3115_`` to ``u_subtractor/_1299_``, through two of the new repeaters on wires of 0.25 and 0.34 pF), and after round 2 the base met 119.04 MHz by only +0.032 ns with the fill grounded (61ce436: +0.149 ns), so the late change would have missed by more. The build was stopped in its first ECO step, and d7b69c9 reverted the setting; the base of 61ce436 stays.

Late change with one clock buffer resized
-----------------------------------------

The first late change's two failing endpoints, ``u_spreader/_2533_`` and ``_2532_``, are captured on branch C2 column about 0.45 ns before their launch register ``u_sequencer/_5399_`` on branch C1 west sees the clock, and the rounds' sizing could not shorten their data path. The plan (section "Late change") lets a round resize clock buffers in place. Each clock buffer between the two registers and branch C2's level buffer was tried at every size of its family on the base's hand-off SPEF at 8.1380 ns, with the rest of the tree unchanged (a temporary script, not committed): ``clkbuf_3_0_0_clock_branch_C2_column_regs``, which feeds the leaves of the spreader's counter registers, from ``sg13g2_buf_8`` to ``sg13g2_buf_1`` took the two endpoints from -0.105 and -0.036 ns to +0.038 and +0.107 ns, with no other endpoint below the base's worst of the rest (-0.073 ns, on the paths that the rounds repair) and the least hold slack unchanged (+0.030 ns). Leaf buffers alone fixed one endpoint each; larger steps higher in the branch broke hold (down to -0.83 ns).

43eb674 sets ``ECO_CLOCK_RESIZE_1`` in ``flow/eco.mk`` to that resize and lists the buffer under ``except`` in the frozen sections of ``signoff/nandina_slic_eco.toml`` and ``signoff/nandina_slic_eco_round.toml``, with the reason. The rounds were run again on the same filled base (``make eco-finish eco-handoff fill-bound-eco``), with the fill grounded:

.. list-table::
   :header-rows: 1

   * - round
     - setup WNS / TNS, slow (func)
     - hold WNS slow / fast
     - failing endpoints
     - added / resized / moved (this round)
     - share of the base's 54,614 (round, since base; each touched instance once)
   * - 0, frozen filled base at 8.1380 ns
     - -0.114 / -0.334 ns
     - +0.113 / +0.026 ns
     - 10
     - none
     - 0, 0
   * - 1 (the clock buffer resized)
     - -0.202 / -2.383 ns
     - +0.112 / +0.032 ns
     - 36
     - 1 / 16 / 9
     - 0.0005, 0.0005 (0.0003)
   * - 2 (final)
     - +0.013 / 0 ns
     - +0.114 / +0.032 ns
     - 0
     - 0 / 21 / 15
     - 0.0007, 0.0011 (0.0007)

Round 1's repair ended at +0.030 ns by its own estimate, but its extraction read -0.202 ns on 36 sequencer endpoints (``u_sequencer/_5870_`` and its neighbours, -0.024 ns before the round): the round had upsized ``u_sequencer/place12787`` (``buf_8`` to ``buf_16``) and ``place12785`` (``buf_2`` to ``buf_4``) on that path, and the rerouted net between them, about 650 um long, came out 0.18 ns slower. Round 2 repaired them on the extraction. The round estimate thus differs from its extraction by up to 0.23 ns on rerouted long nets, a weakness of the rounds that the second round covered here. The project's clock-tree check finds 1 cell resized and 0 other differences, and the pin table matches the base's. ``make eco-round-checks`` (``equiv`` and ``frozen`` on each round's own database) passes both rounds; ``frozen`` notes that its ``except`` allowed the one clock-tree change.

Its whole sign-off run with ``--record`` in a worktree of 928951e ended (``r17_evidence/signoff_eco_2.txt``)::

    928951e  SIGNOFF OPEN nandina_slic_eco (not signed off): 30 passed; open: parasitics; not applicable: levels, faults, record   (--record)

Every check passed but ``parasitics``, which fails on the base's tie net ``spare_120_low_1`` as before and stands with its ``tool:`` row; ``make route-connectivity-eco`` finds its routed wires in one piece (36 segments, vias and patches). ``slack`` passed all 42 items: setup +0.0174 ns at the slow corner at 8.1380 ns, worst path from ``u_chip_buffer/_3117_`` to ``u_subtractor/_1299_`` (``r17_evidence/excerpts/setup_slow_eco_2.txt``), +0.013 ns with the fill grounded (``make fill-bound-eco``); hold +0.032 / +0.057 / +0.117 ns at the fast, typical and slow corners. ``frozen`` passed with its note that ``except`` allowed one clock-tree change. Figures: touched share 0.00108 by the goal's count, 108 nets rerouted; IR drop 0.384% (4.60 mV); power 52.03 mW (clock 19.32 mW); port registers within 0.309 ns of the mean; clock-pin transition 81 ps; lowest density margins Activ 36.15% and Metal2 36.35%. The figures are in ``runs/signoff.csv``. The pending row ``nandina_slic_eco:slack`` was taken out before the run (928951e).

Late change's metal revision
----------------------------

The late change's metal-only ECO (``make metal-design-eco metal-synth-eco``, then ``make eco_metal1 handoff-eco_metal1 fill-bound-eco_metal1``) starts from the late change above. It used 8 spares and 24 nets; its routing in a scratch session took four passes (3, 3, 1 and 0 violations, 30 nets routed in the last), with held nets of the bus registers and one of the sequencer routed again. The frozen-layer check and the layer comparison pass: every layer below Metal1 is unchanged and nine masks change (Metal1 to Metal5, Via1 to Via4). With the fill grounded it has +0.013 ns of setup slack at 8.1380 ns and +0.032 ns of hold slack at the fast corner (``make fill-bound-eco_metal1``). Its hand-off Liberty and SDC are committed (122f072), and its whole sign-off run with ``--record`` in a worktree of 122f072 ended (``r17_evidence/signoff_eco_metal1.txt``)::

    122f072  SIGNOFF OPEN nandina_slic_eco_metal1 (not signed off): 30 passed; open: parasitics; not applicable: levels, faults, record   (--record)

``parasitics`` failed on ``spare_120_low_1`` as in the late change, with its ``tool:`` row; every other check passed, ``slack`` and ``frozen`` included. Setup +0.0174 ns at the slow corner, the late change's worst path; the worst bus path (``ahb_hready`` to ``u_ahb_regs/_1076_/D``, bit 8, which this revision does not set) keeps +0.167 ns against +0.332 ns in the base by the flow's timing on the base's hand-off SPEF, since the ``VERSION`` decode loads the read index as in the base's revision; hold +0.032 ns at the fast corner; IR drop 0.384%, power 52.03 mW; 31 nets rerouted against the late change. ``make route-connectivity-eco_metal1`` finds the tie net's wires in one piece. ``make metal-gate-eco_metal1`` (scan shift and four-state on its final netlist) passes.

Not run on this build: a second clean build to compare sums with, the stricter antenna deck and the kit's extra DRC rules, any ``signoff run --release``.

CI
--

A CI dry run of 8b670cb (``.ci/run`` on a clean clone with an empty HOME and ``PATH=/usr/local/bin:/usr/bin:/bin``, beside the late change's sign-off run and the metal ECO) passed in 1,410 s; its placed database matched ``flow/place_digest.txt`` (5f647359634b45c8) and the early sign-off run on it passed (``r17_evidence/ci_dry_run.txt``).

A CI dry run of 43eb674 (the late change's settings in place) passed in 1,420 s beside the late change's sign-off run and the metal ECO (``r17_evidence/ci_dry_run_2.txt``), and one of 122f072 passed in 1,109 s beside the late change's metal revision's sign-off run (``r17_evidence/ci_dry_run_3.txt``); both placed databases matched ``flow/place_digest.txt`` (5f647359634b45c8). The commits after 122f072 change only the README, the plan's section "Late change" (one sentence), this record and other files under ``runs/``, none of which CI reads.
