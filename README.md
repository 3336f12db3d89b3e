# Nandina-SLIC

Nandina-SLIC is the symbol-level code and multipath interference canceller of an HSPA handset modem, in IHP SG13G2. It sits between the first and second equalizer passes, regenerates the pilot and up to 15 SF16 data codes of one slot for two receive antennas at two samples per chip, and subtracts them from the buffered received samples. The block is one flat level, `nandina_slic`, with twelve 512 x 64 single-port SRAMs: eight hold a ring of 1.6 slots of received samples and four hold 3.2 slots of first-pass symbols. The base revision runs `core_clk` at 119.04 MHz; the late-change revision reaches 122.88 MHz by timing ECO on the routed base.

![routed base of the release 1.4 build, cells by unit and spare cells in magenta (runs/r17_set_yield.rst)](runs/r17_evidence/6_final.png)

The specification is in `doc/`: the plan (`doc/plan.rst`), the interface (`doc/interface.rst`), the word lengths (`doc/word_lengths.rst`), the verification plan and runs (`doc/verification.rst`), the design review table (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`).

## Targets and results

The RTL changed after release 1.3 (commit cef6b41) to repair a fault of the sequencer (see "Work toward release 1.4"), so every configuration was built again: the base from a clean clone with an empty build folder and 8 threads, and the late change and both metal revisions from it in the same build folder, 8 threads. The figures below are from that build of 61ce436 (the base) with the late change's rounds run again at 43eb674, which resizes one clock buffer in round 1, and from their whole sign-off runs, recorded in `runs/r17_set_yield.rst`, unless a row names another run. **Nothing of this build is signed off.** The base ends **SIGNOFF OPEN**, with every check passed but `parasitics`, which is open with a `tool:` row in `tb/pending`. The late change meets 122.88 MHz (+0.0174 ns) and ends **SIGNOFF OPEN** on `parasitics` alone, with the same `tool:` row. The base's metal revision, which adds `VERSION` on spare cells in metal and vias alone, misses 119.04 MHz by 0.0375 ns on the bus read path through the `VERSION` decode and ends **SIGNOFF OPEN** on `slack` and `parasitics`. The late change's metal revision meets 122.88 MHz (+0.0174 ns) and ends **SIGNOFF OPEN** on `parasitics` alone (see "Open"). Release 1.3 stays the last release, with its own sign-off (runs/r16_sequencer_repair.rst); its layouts carry the fault that this RTL repairs.

| target | specification | measured | run |
| --- | --- | --- | --- |
| throughput, `FIGURE slot_cycles` | at most 40,960 cycles | 40,960 | sign-off bench, `+test=workload` |
| regeneration error | at least 30 dB below chip power | -32.1 dB or better, bit-true, single path and Vehicular A at offsets 0, 1/4, 1/2 chip | `python3 model/regen_error.py` |
| testbench | every run passes, on RTL and netlists | 12 of 12 runs on the RTL and on the base's synthesized and final netlists; run `ahb` fails on release 1.3's RTL | whole sign-off run of the base; runs/r17_set_yield.rst |
| coverage | 90% of lines and branches | 99.7% of lines, 99.5% of branches | whole sign-off run |
| mutants | 85% of 30, 70% of 20 in control | 93.3%, 100% | whole sign-off run |
| size | about 31,000 cells, `WINDOW_CHIPS` 16 to 24 | 36,089 cells at `WINDOW_CHIPS` = 16 (35,694 at RTL freeze, 40,820 at 20) | whole sign-off run, runs/r01_first_synthesis.rst |
| outline | 3:2 at 54% starting utilization, fixed at RTL freeze | 2344.7 x 1563.1 um, 3,665,063 um2 | whole sign-off run (goal on `die_area_um2`) |
| setup at 119.04 MHz, slow corner | WNS >= 0 | base +0.158 ns, +0.149 ns with the fill grounded; **missed** in the base's metal revision: -0.0375 ns, -0.060 ns with the fill grounded (see "Open") | whole sign-off runs; `make fill-bound-base`, `fill-bound-metal1` |
| setup at 122.88 MHz, slow corner | WNS >= 0 | late change +0.0174 ns, +0.013 ns with the fill grounded (one clock buffer resized in round 1, see "Late change"); the late change's metal revision +0.0174 ns, +0.013 ns with the fill grounded | whole sign-off runs at 928951e and 122f072; `make fill-bound-eco`, `fill-bound-eco_metal1` |
| hold, every corner | no violation | base +0.030 ns fast, +0.057 ns typical, +0.116 ns slow; with the fill grounded +0.026 ns fast, +0.113 ns slow; late change +0.032 / +0.057 / +0.117 ns | whole sign-off runs; `make fill-bound-base` |
| clock | port registers within 0.5 ns of the mean, pin slew 150 ps | base and late change 0.309 ns in `func` and `shift` (against 0.5 and 1.2 ns); pin slew 81 ps | whole sign-off runs |
| slew, capacitance, fanout | Liberty and SDC limits | clean in the base and the late change | whole sign-off runs |
| static IR drop | within 3% per rail | base 0.372% (4.46 mV), late change 0.384% (4.60 mV) | whole sign-off runs |
| power on the workload | reported | base 50.4 mW at 119.04 MHz (clock 18.8 mW), late change 52.0 mW at 122.88 MHz (clock 19.3 mW) | whole sign-off runs |
| DRC, LVS, routing | clean | clean in the base and the late change (main rules and density rules) | whole sign-off runs |
| parasitics | every loaded net extracted | open in all four layouts of this build: the tie net `spare_120_low_1` of a spare cluster read as two networks by the sign-off's extraction, while its wires are one piece (`tool:` row in `tb/pending`) | whole sign-off runs; see "Open" |
| density | the kit's density rules | every global and window rule met in the base and the late change; lowest margins Activ 36.15% and Metal2 36.56% (late change 36.35%) against 35% | whole sign-off run (the `drc` item) |
| antenna | clean | clean in the base and the late change | whole sign-off runs |
| scan shift, four-state reset | every chain shifts, no control output unknown | both pass on the final netlists of the base and of both metal revisions (10,039 scan flops on 8 chains; spare flops on no chain, their ties checked) | `make scan-shift`, `four-state`, `metal-gate-metal1`, `metal-gate-eco_metal1` |
| 122.88 MHz by ECO | at most 3% of instances touched | 1 instance added, 35 resized (one of them the clock buffer), 23 moved in two rounds (share 0.00108 by the goal's count, 108 nets rerouted); `equiv` and `frozen` pass on each round's database | whole sign-off run at 928951e, `make eco-round-checks`; see "Late change" |
| spare cells, metal-only change | a later fix in metal and vias alone (release 1.2) | 2,760 spare cells in 134 clusters and 8 bus clusters; `make check-spares` clean on the final base (every logic cell, the clock root included, within 96.3 um of a cluster's middle; 5.87% of the cells, 3.31% of the cell area); the base's metal revision adds `VERSION` on 16 spares and 39 nets, every layer below Metal1 unchanged and nine masks changed (`make layer-compare-metal1`), and misses setup by 0.037 ns; the late change's adds `VERSION` on 8 spares and 24 nets, nine masks changed (`make layer-compare-eco_metal1`), and meets 122.88 MHz | runs/r17_set_yield.rst |

## Status

RTL freeze: the RTL is frozen as of commit 1e3cfff at `WINDOW_CHIPS` = 16, with the outline 2344.7 x 1563.1 um that 3:2 and 54% starting utilization give (the plan, section "RTL freeze", has the derivation). One synthesis change followed it, with the RTL unchanged: the per-slice copies of the filter's step count are kept apart (36,033 cells). After release 1.2 the sequencer, the subtractor and the top changed to repair three faults (release 1.3, 36,036 cells), and after release 1.3 the sequencer changed again to repair one more (36,089 cells). The outline is fixed in the floorplan script.

Closed:
- specification, interface, word lengths, review table and integration notes in `doc/`;
- reference model and generated cases;
- full-size RTL of every unit with all twelve SRAMs;
- testbench of twelve runs, passing on RTL and netlists, with coverage and mutants above their bars, all in CI;
- constraints for `func` and `shift`; the flow from synthesis to GDS with scan chains, the designed floorplan and grid, a balanced clock tree with clock gates copied per branch region, buffers at the SRAM read outputs, wire estimates fitted to the kit's extraction, repair on the global routes, detailed routing with no overflow or router violation, and closing rounds judged on per-corner extraction with antenna buffers where diodes do not serve;
- the repair of three sequencer faults after release 1.2 (stale configuration and tap sets, and the overrun check at the ring read), each with a test that fails on release 1.2's RTL, and of one more after release 1.3 (a set for neither the oldest slot held nor its successor gives its place to the set that the start rule needs), with a test over every slot number of a set in transfer at a core reset that fails on release 1.3's RTL;
- the base revision at 119.04 MHz, built again from a clean checkout with an empty build folder after the last repair, with every check of its whole sign-off run passed but `parasitics` (see "Open");
- the late-change revision at 122.88 MHz by two ECO rounds on that base, one of which resizes a clock buffer, with every check of its whole sign-off run passed but `parasitics` (see "Late change" and "Open");
- in release 1.3: spare cells in both revisions and a metal revision of each that adds the read-only `VERSION` register on the spares in metal and vias alone (runs/r16_sequencer_repair.rst); for the RTL after the last repair the metal revisions are open (see "Open");
- scan shift simulation through all eight chains and the four-state reset simulation, each seen to fail once on a bad input;
- hand-off views of all four layouts (GDS with its fill, abstract LEF with the keep-out open, Liberty per corner, netlist, SPEF per corner by the sign-off's extraction and with the fill grounded, SDC, pin table), the small ones committed in `handoff/`, `handoff/eco/`, `handoff/metal1/` and `handoff/eco_metal1/` and held to a fresh build by each sign-off; the pin tables match row for row;
- the block's own fill: metal fill on Metal1 to TopMetal2 in the database by a fill stage after the last closing round and after each ECO round, Activ fill in the GDS, none in the keep-out or over the SRAMs' layers, fill kept clear of critical nets; both revisions meet the kit's density rules in the whole sign-off, and meet setup and hold with the fill taken as grounded wires as well as by the sign-off's extraction, which does not read fill (`runs/r11_fill.rst`, plan and integration notes, section "Fill");
- a flow that repeats across checkout paths and environments: the two steps whose results followed the memory addresses of the tool's objects were found by running each on its own from one saved database in two environments, and replaced (detailed placement's mirroring, later removed as it reached no routed layout; the clock stage's branch order); extractions and GDS are written without the time of writing; every stage database and view of two clean builds in different paths is the same, and CI holds its own placed database to a committed digest (`runs/r09_repeatable_flow.rst`);
- release 1.3 (see "Release 1.3"), after releases 1.2, 1.1, 1.0.1 and 1.0; release 1.4 is not made (see "Work toward release 1.4").

Open:
- The base's metal revision of the build of 61ce436 misses 119.04 MHz: -0.0375 ns of setup slack at the slow corner in its whole sign-off run (SIGNOFF OPEN on `slack` and `parasitics`, every other check passed, `frozen` included) and -0.060 ns with the fill grounded, at one endpoint, `u_ahb_regs/_1076_/D`, on the bus read path from `ahb_hready` through the `VERSION` decode on spare cells (release 1.3: +0.047 ns, release 1.2: +0.241 ns). By the flow's timing on the base's hand-off SPEF the base keeps +0.332 ns on that path, and the metal change costs it 0.37 ns: about 0.14 ns upstream, because the `VERSION` decode's NAND4 in spare cluster 7 taps the read index net `u_ahb_regs/read_index[3]` about 100 um from its driver and loads it with that wire, and about 0.23 ns at the register, for the inverter and NAND2 that set the bit and the longer wire to them (the plan's section "Timing at the bus registers" allowed 0.10 to 0.14 ns for the OR and nothing for the index load). A fix needs the base changed (a spare cluster nearer the read index drivers, or more margin on the bus read paths) and a base rebuild; the ECO script was not changed. The miss stands in `tb/pending` (`nandina_slic_metal1:slack`). Its routing needed four passes (5, 3, 1 and 0 violations; fb3bad8 allows five, where three had been allowed).
- The late change's rounds judge their repair on estimates for the nets that they reroute: round 1 ended at +0.030 ns by its own estimate and at -0.202 ns on its extraction, on sequencer paths whose buffers it had upsized and whose 650 um net came out slower once rerouted; round 2 repaired them (runs/r17_set_yield.rst). Two rounds sufficed here, with no margin to spare beyond the rounds' 0.05 ns target (+0.013 ns with the fill grounded).
- The sign-off's `parasitics` item fails in all four layouts of this build (in release 1.3 it failed in the base, the late change and the late change's metal revision), and is listed in `tb/pending` with a `tool:` reason: the sign-off's extraction reads the tie net `spare_120_low_1` (eight inputs of the spare cluster at (885, 905) um, beside the spine in channel C2) as two resistor networks, while the net's routed wires are one piece and the sign-off's LVS passes. The flow's own extraction of the routed database cuts it the same way; release 1.3 showed the same on another tie net (`spare_bus1_low_0`) of another layout. `make route-connectivity` stands in: it lists the nets that a whole run's extraction leaves in pieces and checks that each one's wires in the final DEF are one piece (wires and vias only; LVS covers the pins). The base therefore ends **SIGNOFF OPEN**, and `signoff run --release`, which allows nothing open, cannot pass for it. `make route-connectivity-base`, `route-connectivity-eco`, `route-connectivity-metal1` and `route-connectivity-eco_metal1` pass.
- The global route's track reserves changed to reach a route without overflow on this netlist: a third on Metal2, a fifth on Metal3, none on Metal4 and Metal5 (release 1.3: a third, a third, a tenth, a tenth). The detailed route of the base ended with no violation, but Metal3 keeps less room for the router than before, and the clock tree of this build is slower at its far leaves (core clock latency up to 3.27 ns at the slow corner against 2.84 ns in release 1.3), with IR drop 0.372% against 0.170% and power 50.4 against 48.7 mW; the causes of the last three were not analysed.
- One mutant survives beside the filter's known one: `~failed` held at 1 in the engine's `go`. The chip that then enters the filter fails the second overrun check before its read, so no port-level run can tell it apart (verification plan, section "Results").
- The density margins are small on two layers: Activ 36.15% and Metal2 36.56% against 35% in the base. Activ can only be filled outside the cells (mostly the margin between core and outline), and Metal2 fill is already at the kit's least distances outside the SRAMs; a later change that takes room from either must be checked against them.
- The build of 61ce436 was made once, on an Intel Xeon (family 6, model 85); no second clean build of its routed stages was compared with it. A clean clone of 5d2978d, whose stages before the global route are 61ce436's, rebuilt the synthesis, placement and clock-tree databases with the same SHA-256 on the same machine. Kernel and tool builds were the same as for releases 1.2 and 1.3. The sums hold for the installed OpenROAD, Yosys and KLayout; another tool version gives another layout, and the placed-database digest is renewed when the flow changes on purpose.
- The checks beyond the release bar (the stricter antenna deck, `make antenna-strict-*`, and the kit's extra DRC rules, `make extra-drc-*`) were not run on the layouts of releases 1.3 and of this build; on release 1.2's four layouts they counted no marker (runs/r15_release_1_2.rst).
- Each metal revision of release 1.3 changes nine masks (Metal1 to Metal5, Via1 to Via4), because the rerouted nets' old wiring reached Metal5 and the scratch routing takes a changed net's old wiring out rather than adding a branch to it; a revision on fewer masks would need that (runs/r14_metal_eco.rst).

Known points:
- The locked limits give `cells = 62000`, twice the specification's figure of about 31,000 cells. The size check therefore allows up to 93,000 synthesized cells. The design is held to the specification's figure here, and is 16% above it at the smallest accepted window.
- The whole sign-off runs without the kit's extra DRC rules (`[decks] extra_rules = false`, as at a release of over 10,000 cells; see "Open" for their runs on the released layouts).
- The kit's antenna rule, as the tools read it, gives a diode no credit, so the closing rounds put a buffer beside a gate pin that the diodes leave over the ratio (two in the run of runs/r07_closure_signoff.rst; none was needed in the release runs of 1.0 and 1.0.1; one in the first closing round of release 1.2's base, `FLW-0602` in its log, runs/r15_release_1_2.rst; none in release 1.3's).
- The fabric clock's transfer gate in the crossing is not copied per region (the fabric tree has no branches), and on the layout of runs/r07_closure_signoff.rst three of its leaf nets were routed to more than 2.5 times their span (not measured again on the later layouts).
- The closing rounds report no rerouted nets, because the nets of the changed cells have no wires left when the script reaches them; the detailed route connects them again, and LVS passes.
- One mutant of the filter's correction-register clock enable changes `clean_data` only while `clean_valid` is low, which the interface leaves free, so no port-level test can catch it.
- The testbench's fabric-reset run cannot tell the old configuration set from the new one, since both give the same output in the case used. It shows that the set is never a mix.
- The scan shift simulation checks shifting only, with a clock-to-output delay of 0.1 ns on the flops and no other delays, and toggles `scan_en` but not `test_mode`. A registered `scan_en` would not be caught by the toggles alone; the netlist trace shows that every SCE pin reaches the port through buffers only.

## Work toward release 1.4

Release 1.4 is not made. The RTL and its tests are done; of the four configurations, the base and the late change are built and end SIGNOFF OPEN on the `parasitics` item alone, and the base's metal revision misses its clock (see "Open"). The late change's metal revision is built and ends SIGNOFF OPEN on `parasitics` alone. The record is `runs/r17_set_yield.rst`.

Changed since release 1.3:
- The RTL changed after RTL freeze, in `rtl/slic_sequencer.sv` only, to repair a fault found by a case worked at the ports (review row L9): release 1.3 kept a queued configuration set, and a tap set in the waiting bank, for any of k, k+1 and k+2, so a set of the old frame's slot 2 that was in transfer at a core reset, or a tap set of slot 1 or 2 sent after it, held a place that the new frame's slot 0 needed, and slot 0 was dropped. With slot k the oldest slot held, a configuration set in the capture register for k or k+1 that finds no place now takes that of a queued set for neither k nor k+1, and a committed tap set for k replaces an unreserved waiting set for another slot in the same cycle; neither acts while slot k is past its limit or five slots are held ("Nandina-SLIC interface", sections "Channel taps" and "AHB-Lite slave"). Both are judged from flops alone, after a first version that read the sample slot event put -0.337 ns on a clock-gate path.
- Run `ahb` repeats its core-reset frame for every slot number of the set in transfer, with a stale tap set of the same number; it fails for slot numbers 1 and 2 on release 1.3's RTL and passes now. The bench still has twelve runs; run `ahb` takes about 15 s.
- The global route's track reserves (`flow/setup.tcl`) are a third on Metal2, a fifth on Metal3 and none on Metal4 and Metal5, because the first global route of the new netlist overflowed in channel C2 with release 1.3's reserves, and with Metal5's alone at zero the repair's incremental route stopped on congestion. The metal ECO may take five routing passes instead of three. The placed-database digest is renewed.
- The base was built again from a clean clone (36,089 cells, +0.158 ns at 119.04 MHz); `make check-spares` is clean on it, where release 1.3's clock root lay 103.2 um from a cluster.
- The late change's round 1 resizes one clock buffer of branch C2 column (`ECO_CLOCK_RESIZE_1` in `flow/eco.mk`), and the frozen sections of `signoff/nandina_slic_eco.toml` and `signoff/nandina_slic_eco_round.toml` list it under `except` with the reason (43eb674); with it the late change meets 122.88 MHz (see "Late change").
- Tried and reverted: electrical repair on the global routes to a 0.75 ns transition (5d2978d, reverted in d7b69c9). It buffered the weak gates on the two missed paths, but the routed base kept only +0.032 ns with the fill grounded (runs/r17_set_yield.rst).

Release 1.3's layouts no longer match the RTL. Its ECO rounds, metal ECO and patches are the scripts that this build uses too, so no script is left over; to rebuild release 1.3, check out cef6b41.

## Release 1.3

Release 1.3 is commit cef6b41. The repository keeps no tag; this section and the run record name the commit. The repair, its tests and the rebuild are recorded in `runs/r16_sequencer_repair.rst`.

Changed since release 1.2:
- The RTL changed after RTL freeze, in `rtl/slic_sequencer.sv`, `rtl/slic_subtractor.sv` and `rtl/nandina_slic.sv`, to repair three faults found by cases worked at the ports (review rows L6 to L8): a configuration set still in transfer at a core reset, or a tap set committed after its own slot was dropped, kept a place that the next slot needed, and a burst of sample beats between a chip's overrun check and its ring read could overwrite the chip. With slot k the oldest slot held, configuration and tap sets for none of k, k+1 and k+2 are now discarded at once, and the chip that ends its filter steps is checked against the writer again three cycles before its ring read ("Nandina-SLIC interface", sections "Chip engine and slot rules", "Channel taps" and "AHB-Lite slave"). The start limit of 4092 chips and the 1532 chips of slack are unchanged.
- The testbench is no longer locked. Runs `ahb`, `overrun` and `taps` have new phases for the three faults and the two tap banks; they fail on release 1.2's RTL and pass now. The bench still has twelve runs.
- The interface, the integration notes, the plan and the verification plan state eleven rules that a reader could not settle before, among them `sym_ready` after each symbol period, the wait state after a refused write, when a configuration set leaves the core, and the latency of a slot that is not consecutive.
- The flow takes the register behind each `ahb_hrdata` pin through placement buffers in the spare stage, gives the first global route 100 congestion iterations, and the metal ECO takes the bus read index at the D pin of its register; `make route-connectivity` is new (see "Open").
- All four configurations were built again from a clean clone: the base at 119.04 MHz, the late change at 122.88 MHz by two ECO rounds, and the metal revision of each by the metal-only ECO that adds `VERSION` on spare cells. Outline, pins, LEF, grid, floorplan and clock-tree topology are unchanged; the hand-off Liberty and SDC are new.

Runs: one build of all four configurations from a clean clone with an empty build folder and 8 threads, then a whole sign-off run of each with `--record` at the commit that first held its views, and a second whole run of the base and the late change with the pending rows in place; the verdicts are in "Targets and results" and the record. At cef6b41, with every row committed, `signoff run --release` of the base's metal revision ended **SIGNOFF PASS** (32 passed, `record` included), and a second whole run of the late change's metal revision ended SIGNOFF OPEN (31 passed, `parasitics` open). The placed database of a CI dry run on a clean clone of 6d1fb80 matched `flow/place_digest.txt`, and that dry run passed (`.ci/run`, 1,157 s beside the sign-off runs). The routed databases, GDS, netlists and SPEF are built by `make` and not committed, and their sums were not written for this release.

Release 1.2's layouts no longer match the RTL. Its ECO rounds, metal ECO and patches are the scripts that the new layouts use too (the metal ECO now finds the bus read index at its register's D pin, which on release 1.2's layout is the same net), so no script is left over; to rebuild release 1.2, check out ae2a45f.

## Release 1.2

Release 1.2 is commit ae2a45f. The repository keeps no tag; this section and the run record name the commit. Its release run is recorded in `runs/r15_release_1_2.rst`, the spare cells in `runs/r13_spare_cells.rst` and the metal-only ECO in `runs/r14_metal_eco.rst`.

Changed since release 1.1 (the RTL in `rtl/`, constraints, floorplan, outline, pins, grid, clock-tree topology, locked testbench and targets are unchanged):
- Spare cells in both revisions (plan, section "Spare cells"): a stage after global placement (`flow/spares.tcl`) puts 139 clusters of 20 cells (inverters, NAND2, NOR2, NAND4, NOR4, AND-OR-invert, OR-AND-invert, XOR2, MUX2, `buf_4`, a scan flop with reset, and their ties) on a 125 um grid and wherever logic was still over 90 um from one, and 8 clusters of four inverters and four NAND2 at the registers that drive `ahb_hrdata`: 2,860 cells, 5.28% of the cells and 3.06% of the cell area; every logic cell lies within 92.9 um of a cluster. Logic spares are `dont_touch`, every spare stays fixed through every later stage, and the spare flops are on no clock net and no chain; stitching, the floorplan check and the scan shift simulation check their ties instead (each seen to fail on one untied input, `make spare-selftest`).
- Both revisions rebuilt with the spares: the base closes at +0.263 ns (was +0.217 ns), the late change's rounds resized 9 cells and moved 4 (share 0.00024, was 0.00068) and end at +0.097 ns (+0.073 ns with the fill grounded). Utilization of the core less macros and keep-out 68.2% (was 66.2%); IR drop 0.148% and 0.153% (was 0.175% and 0.181%); power 48.2 and 49.8 mW (was 48.4 and 50.0 mW). Their hand-off Liberty and SDC are new; LEF and pin tables are unchanged.
- A metal revision of each (`signoff/nandina_slic_metal1.toml`, `signoff/nandina_slic_eco_metal1.toml`) adds the read-only register `VERSION` at 0x2C ("Nandina-SLIC interface", section "AHB-Lite slave"): 0x00001F01 in the 119.04 MHz revision and 0x00002001 in the 122.88 MHz revision; the spare-cell layouts without the ECO still answer 0x2C with ERROR. `eco/` holds the RTL and testbench patches, which make applies to copies in the build folder; `make metal-bench` (in CI) passes both patched benches and sees them fail on the unpatched RTL. The ECO (`flow/metal_eco.tcl`, `metal_route.tcl`, `metal_finish.tcl`) rewires 16 spares (base) and 8 spares (late change) near the AHB registers, adds, removes, moves and resizes no instance, routes the 38 and 24 changed nets on Metal1 to Metal3 in a scratch session with every other net held, and takes out only the fill that meets the new wires. Every layer below Metal1 is unchanged (`flow/layer_compare.py`, seen to fail on a bad input); nine masks change (Metal1 to Metal5, Via1 to Via4). The sign-off's `frozen` item holds the base layers, pins, pin order, outline, clock tree and the top metals with their vias. Setup +0.241 ns (base's revision, +0.198 ns with the fill grounded) and +0.097 ns at 122.88 MHz (late change's, +0.057 ns).
- The Makefile's `signoff`, `release`, `release-sums` and `stage-sums` cover all four configurations, and `runs/signoff.csv` holds rows for all four, recorded with `--record` and committed before the release run.

Release run: `make release` on a clean clone of ae2a45f with an empty build folder, 8 threads (20:23 to 01:46 UTC). All four whole runs ended **SIGNOFF PASS** (base 31 passed; late change, base metal revision and late-change metal revision 32 passed each), each ECO round's own `equiv` and `frozen` run passed, and all four `signoff run --release` runs ended SIGNOFF PASS. Each whole run's `record` item found its figures equal to the rows of `runs/signoff.csv`. A second clean build of the same commit (a checkout path 89 characters longer, an 11,000-character variable, another locale and temporary folder) gives the same SHA-256 for all 32 built views and all 86 stage files. The routed databases, GDS, netlists and SPEF are built by `make` and not committed; their SHA-256 (paths under the build folder, `build/release/SHA256SUMS`):

```
2e4d0149c09321d866b0752eda4083923b3415e03271106af337ff4aa06f7e42  flow/results/ihp-sg13g2/nandina_slic/base/6_final.odb
2d103f3dd334d90efbb05e4b92f48c2fe56eeebb4115e2c485469ad6eca31e9e  flow/results/ihp-sg13g2/nandina_slic/base/6_final.gds
a1ca52bba1cd8b3d807372e39afb2857c87392709154abc8fe67cb2f3a70fe93  flow/results/ihp-sg13g2/nandina_slic/eco/6_final.odb
8f4b1f01b17a25b19de8b4b1593b6be03a49db0f9735b235b3ec9f47e45b15f1  flow/results/ihp-sg13g2/nandina_slic/eco/6_final.gds
f6eecaac65f9bbdaadc66f2f47de81787f1193ea1caad82a86bcc6019d9931dd  flow/results/ihp-sg13g2/nandina_slic/metal1/6_final.odb
f12b6dd71d32572bfe451700dadd412e5758bf45382f1a8504cec6db2590cc47  flow/results/ihp-sg13g2/nandina_slic/metal1/6_final.gds
a445c540d8c717a71ca042ec28d5f7c94f959c212f546913c43cab441529e686  flow/results/ihp-sg13g2/nandina_slic/eco_metal1/6_final.odb
5026579410035b441f53b976747f7dc1d04846abc9b939cba52e185c2308c812  flow/results/ihp-sg13g2/nandina_slic/eco_metal1/6_final.gds
2d103f3dd334d90efbb05e4b92f48c2fe56eeebb4115e2c485469ad6eca31e9e  handoff/nandina_slic.gds
7063eadfc400ffe94790e80d8c38332e408cc9d1184f651a21161f035955b93a  handoff/nandina_slic.v
914d05fc18bd8d6b14ae59c84e1b9955c07f851173c3051dd785ec923d3abe8b  handoff/nandina_slic_slow.spef
c088b5a0ab39a01a1106330cfef10a937fc80bde4040deab6d33bb1b11c74100  handoff/nandina_slic_fast.spef
fc3cf29615ee7b1bc69fefc58ee4f62029a0358758d5fc2b6e7c3b2c94def91b  handoff/nandina_slic_fill_bound_slow.spef
41d093a03787561bc7b88b273fc0e2a992c03875c7ddbdadb6b2efc8c62daebb  handoff/nandina_slic_fill_bound_fast.spef
8f4b1f01b17a25b19de8b4b1593b6be03a49db0f9735b235b3ec9f47e45b15f1  handoff_eco/nandina_slic.gds
8b57fe45735c6847b55d6b42f255f27dcc7673acc361cc93880ea30693ff97f6  handoff_eco/nandina_slic.v
aa6a66d946c4a632693e5215ea1d4485e26a0adbed1737b09d229378b7b70d3b  handoff_eco/nandina_slic_slow.spef
e5ecedb508f0463d446cbabc294e36738db46e96098a72df18c0bd72b1c4f39e  handoff_eco/nandina_slic_fast.spef
7151121265741005581f6d279867452ff46b31a2f8ae7c742a528c47606b2fa0  handoff_eco/nandina_slic_fill_bound_slow.spef
a8c2358917adceac1360211463841c82d0ab54cb7104cdb3cc95fcdbc1b64486  handoff_eco/nandina_slic_fill_bound_fast.spef
f12b6dd71d32572bfe451700dadd412e5758bf45382f1a8504cec6db2590cc47  handoff_metal1/nandina_slic.gds
093ea3a2db6339f91489308f35035bbe86f8543c69ae22e74bf5a96d5038eef5  handoff_metal1/nandina_slic.v
94f578d3713aa7824868dcc4664381845a785f91f8e3553d7f289b6da9b5fc4f  handoff_metal1/nandina_slic_slow.spef
7c5afa034d8330a3891d9a9ad0247cefb1765f004b35e574a63776c8ca27ae8d  handoff_metal1/nandina_slic_fast.spef
016af00f92c292d34a0a48ed6b0b00fc94a607be942e13ac55580bd42b0806c3  handoff_metal1/nandina_slic_fill_bound_slow.spef
087644bdd8d2310b9c458d572cfe2b4f7f850d924263ae54121190dc08a9ec7c  handoff_metal1/nandina_slic_fill_bound_fast.spef
5026579410035b441f53b976747f7dc1d04846abc9b939cba52e185c2308c812  handoff_eco_metal1/nandina_slic.gds
258fc357ec22540e64517d7a4f9eb017404c7d52825f8846c2369ecdeb2d18c1  handoff_eco_metal1/nandina_slic.v
6057c2452a584d1e883d699a6ae777b68557a4dc4e018a4453dcf82aff1ca9d9  handoff_eco_metal1/nandina_slic_slow.spef
60f075e2a4f40bdbd6339af87a3954e9a6122bf7389216cd1a4eec67df903944  handoff_eco_metal1/nandina_slic_fast.spef
5190e047e946174fc27fb4c81be550b48ac3acccf69dc6a0dd4e6a8592040882  handoff_eco_metal1/nandina_slic_fill_bound_slow.spef
3302b5819130a2e4995498f5d2133263254360ae14ad4ce1d23b903f6358c9a0  handoff_eco_metal1/nandina_slic_fill_bound_fast.spef
```

## Late change

The 122.88 MHz revision (`signoff/nandina_slic_eco.toml`, `core_clk` at 8.1380 ns, the same uncertainty, derates and port shares) starts from the filled routed base of the same build. The rounds are `flow/eco_round.tcl`, applied in order by `flow/eco.mk`. Each round removes all metal fill, repairs setup to 0.05 ns beyond zero and hold, reroutes, and writes the fill again, kept clear of the critical and rerouted nets. Each is timed on its own extraction with the fill taken as grounded wires, at the sign-off's corners and constraints, and each round's database is run through the sign-off's `equiv` and `frozen` items on its own (`make eco-round-checks`). Round 1 also resizes one clock buffer in place, as the plan allows (`ECO_CLOCK_RESIZE_1` in `flow/eco.mk`): `clkbuf_3_0_0_clock_branch_C2_column_regs`, from `sg13g2_buf_8` to `sg13g2_buf_1`, which brings the clock of the spreader's counter registers (`u_spreader/_2532_`, `_2533_`) about 0.14 ns later. Their paths start in the sequencer on branch C1 west, whose clock arrives about 0.45 ns after theirs, and run through the estimator's slot select, where a NAND3 of the only size the library has drives 71 fF; without the resize the rounds left them at -0.116 ns with the fill grounded, since sizing and load splitting could not shorten them. The sign-off's `frozen` item lists the buffer under `except` with that reason. On the build of 61ce436 (runs/r17_set_yield.rst), with the fill grounded:

| round | setup WNS / TNS, slow (func) | hold WNS slow / fast | failing endpoints | added / resized / moved (this round) | share of the base's 54,614 (round, since base; each touched instance once) | equiv and frozen on the round's database |
| --- | --- | --- | --- | --- | --- | --- |
| 0, frozen filled base at 8.1380 ns | -0.114 / -0.334 ns | +0.113 / +0.026 ns | 10 | none | 0, 0 | the base itself |
| 1 (the clock buffer resized) | -0.202 / -2.383 ns | +0.112 / +0.032 ns | 36 | 1 / 16 / 9 | 0.0005, 0.0005 (0.0003) | pass, pass |
| 2 (final) | +0.013 / 0 ns | +0.114 / +0.032 ns | 0 | 0 / 21 / 15 | 0.0007, 0.0011 (0.0007) | pass, pass |

Round 1's repair met its 0.05 ns target by its own estimate, but on its extraction 36 sequencer endpoints failed, on paths whose buffers it had upsized and whose long net came out slower once rerouted; round 2 repaired them on the extraction. By the sign-off's own extraction the final database has +0.0174 ns of setup slack and +0.032 ns of hold slack at the fast corner (whole run at 928951e). The project's clock-tree check finds 1 cell resized and no other difference, and the pin table of the final DEF matches `handoff/nandina_slic_pins.csv` row for row (`make eco-handoff`). The first rounds on this base, without the resize, are in the same record. Figures from the build of release 1.3 (runs/r16_sequencer_repair.rst), with the fill grounded:

| round | setup WNS / TNS, slow (func) | hold WNS slow / fast | failing endpoints | added / resized / moved / removed (this round) | share of the base's 53,904 (round, since base) | equiv and frozen on the round's database |
| --- | --- | --- | --- | --- | --- | --- |
| 0, frozen filled base at 8.1380 ns | -0.010 / -0.010 ns | +0.126 / +0.028 ns | 1 | none | 0, 0 | the base itself |
| 1 | +0.039 / 0 ns | +0.126 / +0.031 ns | 0 | 2 / 8 / 3 / 0 | 0.00024, 0.00024 | pass, pass |
| 2 (final) | +0.050 / 0 ns | +0.127 / +0.031 ns | 0 | 0 / 3 / 3 / 0 | 0.00011, 0.00035 | pass, pass |

The share counts a resized cell that also moved twice, as the sign-off's goal does: (2 + 0 + 11 + 6) / 53,904 since the base. By the sign-off's own extraction, which does not read fill, the final database has +0.072 ns of setup slack and +0.031 ns of hold slack. The base missed 8.1380 ns with the fill grounded by 0.010 ns, on the chip buffer's read path into the subtractor (`u_subtractor/_1301_`), which round 1 repaired and round 2 brought to the rounds' 0.05 ns margin. The clock-tree check finds the tree unchanged, and the pin table of the final DEF matches `handoff/nandina_slic_pins.csv` row for row (`make eco-handoff`). Release 1.2's rounds are in runs/r15_release_1_2.rst, release 1.1's on the base without spares in runs/r12_release_1_1.rst.

## Release 1.1

Release 1.1 is commit 4c66e92. The repository keeps no tag; this section and the run record name the commit. Its release run is recorded in `runs/r12_release_1_1.rst`, and the fill stage in `runs/r11_fill.rst`.

Changed since release 1.0.1 (the RTL, constraints, floorplan, pins, grid, clock-tree topology and targets are unchanged):
- The block carries its own fill. A fill stage after the last closing round (`flow/fill.tcl`, `flow/metal_fill.tcl`) writes metal fill on Metal1 to TopMetal2 into the database, with each layer's shapes and distances from the kit's fill rules, nothing in the keep-out or over the SRAMs on the layers they draw on, and fill kept 1 um from the wires of nets on setup paths within 0.5 ns of their required time; the stream adds Activ fill to the GDS outside every cell (`flow/activ_fill.py`). Every fill shape lies on the 5 nm grid.
- The locked limits run the kit's density rules in the whole sign-off of both revisions, and both pass every global and window rule.
- The sign-off's extraction does not read fill (the same SPEF with and without it). `make fill-bound` times both revisions with the metal fill taken as grounded wires and holds them to zero slack; the ECO rounds extract the same way, repair setup to 0.05 ns beyond zero, and remove and write the fill again in each round. The hand-off carries the SPEF of both extractions.
- The mirroring step of detailed placement is gone, since no routed layout carried it; the placed-database digest was renewed. `make ci` prints no count of its own.
- The pending list is `tb/pending`, and the testbench files are locked as they stood at release 1.0.1.
- The base layout is release 1.0.1's with its fill added: its last closing round, hand-off Liberty, SDC, LEF, netlist and SPEF are the same files, and its sign-off figures are the same. The late change's rounds are new (2 cells added, 21 resized, 12 moved), with setup +0.111 ns by the sign-off's extraction (was +0.004 ns) and +0.061 ns with the fill grounded.

Release run: `make release` on a clean clone of ed319a9 with an empty build folder, 8 threads (08:25 to 10:52 UTC), built both revisions with their fill and signed off the base (SIGNOFF PASS, 31 passed); the late change's whole run passed every item but `record`, since `runs/signoff.csv` still held release 1.0.1's touched share (0.00019 against 0.00068). The figures were recorded from a second clean build of ed319a9 (another checkout path 76 characters longer, an 11,000-character variable, another locale and temporary folder), whose 16 built views and 57 stage files have the same SHA-256 as the release run's; that file is commit 4c66e92. `make -j2 release` at 4c66e92 in the release run's build folder then found every stage up to date and ran the sign-off again: both whole runs ended SIGNOFF PASS (base 31 passed, late change 32 passed; levels and faults not applicable, frozen too for the base), and so did both `--release` runs; each ECO round's own `equiv` and `frozen` run passed. The routed databases, GDS, netlists and SPEF are built by `make` and not committed; their SHA-256 (paths under the build folder, `build/release/SHA256SUMS`):

```
68217a311f49e669a0277168ce78faa6d1a5598e374c7450e36b2b902d0a7620  flow/results/ihp-sg13g2/nandina_slic/base/6_final.odb
c69bc125184a3854c2f61dd2d500c6a382c1c84de7e0cb4c44cf1bb82ae7e12a  flow/results/ihp-sg13g2/nandina_slic/base/6_final.gds
2b032927ce4a9cb9b2c331f1c1e5a65ccd0af84975c69f3300942e5778217793  flow/results/ihp-sg13g2/nandina_slic/eco/6_final.odb
0329a36aaa1141989e86ed2035285b7c2fadc25fbd04b4ad2f2e93430c87ba88  flow/results/ihp-sg13g2/nandina_slic/eco/6_final.gds
c69bc125184a3854c2f61dd2d500c6a382c1c84de7e0cb4c44cf1bb82ae7e12a  handoff/nandina_slic.gds
b30ee3d5e7da4b74ca4a6862428393021eb54970515a9c0f46a3eb2f47abcbfb  handoff/nandina_slic.v
824a4ec9aed19fd1ad56217d6fe71b16f3b06e0f26e20b64a432f2e8cb7ce85c  handoff/nandina_slic_slow.spef
93f249e2ecd81161ef8e74ca97e07f27f93b65968dbb903d9345dce20fde6672  handoff/nandina_slic_fast.spef
f2082d1c8e55f9272536395088ea3b5028bff5b7400e4c73b44c47ad29fd9c48  handoff/nandina_slic_fill_bound_slow.spef
c7ed5ead76fe724d87bfe24cba800c200222ff0c19bfa80c783a4366132dc065  handoff/nandina_slic_fill_bound_fast.spef
0329a36aaa1141989e86ed2035285b7c2fadc25fbd04b4ad2f2e93430c87ba88  handoff_eco/nandina_slic.gds
0f68a7a42ae0cb4e884970efe89cb38659e042be7422ab40fcfb4146227bd07d  handoff_eco/nandina_slic.v
3508e24c18f9fb42e68b57d0c107d7748a59c809a5db6c801af1ca57437d2155  handoff_eco/nandina_slic_slow.spef
427bac9c14e8dc3a5db3b2c3c0600e488118562dc82cbc12356aa7be68a4a2ee  handoff_eco/nandina_slic_fast.spef
699c85425841a09e7083951cd792905d04b6e25c214d1fc1edb59205194cb72c  handoff_eco/nandina_slic_fill_bound_slow.spef
72ee0f0f680820de673686432a55041d99e8a1ef9dab2e5798b9fa1249b3fb77  handoff_eco/nandina_slic_fill_bound_fast.spef
```

## Release 1.0.1

Release 1.0.1 is commit 061fa6c. The repository keeps no tag; this section and the run record name the commit. Its release run is recorded in `runs/r10_release_1_0_1.rst`.

Changed since release 1.0 (the RTL, constraints, floorplan and targets are unchanged):
- Detailed placement mirrors cells with `flow/mirror.tcl`, in an order fixed by the database, in place of `optimize_mirroring`, whose order followed the memory addresses of the nets; the clock stage takes its branches in block order instead of sorting their object handles. A build of release 1.0's commit in another checkout path and environment gave another layout, whose Liberty and SDC views did not match those of the release (runs/r09_repeatable_flow.rst).
- The GDS of both revisions is written without time stamps, and every extraction with a fixed `*DATE` line, so that a rebuild gives the same bytes.
- CI compares the placed database of its own flow with a committed digest (`flow/place_digest.txt`, `make place-digest`), and `make release` also lists the SHA-256 of every stage database (`make stage-sums`).
- The layout differs from release 1.0's in the clock tree's delay buffers, which took other names and places, and in what followed: base setup slack +0.217 ns (was +0.239), late change +0.004 ns (was +0.008) after round 1 resized six cells (was four). The LEF and the pin tables are unchanged; the Liberty and SDC views of both revisions are new.

Release run: `make release` on a clean clone of 061fa6c with an empty build folder, 8 threads, 2 h 29 min. Every sign-off run in it ended SIGNOFF PASS: the base's whole run (31 passed) and its `--release` run, each ECO round's own `equiv` and `frozen` run, the late change's whole run (32 passed) and its `--release` run. A second clean build of the same commit, in a checkout path 62 characters longer with an 11,000-character variable, another locale and another temporary folder, gave the same sums for all 12 built views below and for all 52 stage files (`runs/r10_evidence/stage_sha256.txt`). The routed databases, GDS, netlists and SPEF are built by `make` and not committed; their SHA-256 (paths under the build folder, `build/release/SHA256SUMS`):

```
070088c7fedd7fc5b26a55d450c5e02c00138e5e9f83b308aa7742220d3ba73d  flow/results/ihp-sg13g2/nandina_slic/base/6_final.odb
0cc1d3d9419c28274fd808b41e279411ba324fbd1a1f702534011d395e242f09  flow/results/ihp-sg13g2/nandina_slic/base/6_final.gds
4cb2474cc40af8dffe1217a0e7d8323a216e09842738112bd22f7420eacc2ce1  flow/results/ihp-sg13g2/nandina_slic/eco/6_final.odb
cff24b0eb8631eb92aec6c08650a92e58afc4db0d039914f9d15b902a61984c8  flow/results/ihp-sg13g2/nandina_slic/eco/6_final.gds
0cc1d3d9419c28274fd808b41e279411ba324fbd1a1f702534011d395e242f09  handoff/nandina_slic.gds
b30ee3d5e7da4b74ca4a6862428393021eb54970515a9c0f46a3eb2f47abcbfb  handoff/nandina_slic.v
824a4ec9aed19fd1ad56217d6fe71b16f3b06e0f26e20b64a432f2e8cb7ce85c  handoff/nandina_slic_slow.spef
93f249e2ecd81161ef8e74ca97e07f27f93b65968dbb903d9345dce20fde6672  handoff/nandina_slic_fast.spef
cff24b0eb8631eb92aec6c08650a92e58afc4db0d039914f9d15b902a61984c8  handoff_eco/nandina_slic.gds
292de1a196992d7822ece9b4e9373f7c9d0a8870b194b902d82bb1d4d77a2554  handoff_eco/nandina_slic.v
e88b3b723dd783e69f1ae7c461ddd9c1dbf35812766689805f0fb37f34cbed33  handoff_eco/nandina_slic_slow.spef
a8fabaf9da3bf807886f0185f260352555d4700eb42ca0c80981d02ae3e98af1  handoff_eco/nandina_slic_fast.spef
```

## Release 1.0

Release 1.0 was commit 14f0833, recorded in `runs/r08_release.rst` with the SHA-256 of its built views (`runs/r08_evidence/release_sha256.txt`). Its claim that the clean flow repeats held only in the checkout path and environment of its runs, and its GDS sums changed from build to build with the time of writing; release 1.0.1 replaces it. The record's mention of a tag `v1.0` held only in the working repository: the landed repository keeps no tag.

## Layout of the repository

| folder | content |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file, top `nandina_slic` |
| `tb/` | self-checking top-level testbench `nandina_slic_tb` and the pending list `tb/pending` |
| `model/` | floating-point and bit-true reference model, case generator, word-length and regeneration-error studies |
| `tests/cases/` | test cases generated by `model/gen_cases.py` |
| `tests/marker_summary/`, `tests/layout_digest/`, `tests/spares/`, `tests/route_connectivity/` | inputs on which the marker count, the layout digest and the route-connectivity check are seen to fail, and the stitching run on an untied spare |
| `eco/` | the patch of `slic_ahb_regs.sv` and of the testbench for the metal revisions (`VERSION`), applied to copies in the build folder, and their bench-only sign-off configuration |
| `constraints/` | SDC for the modes `func` and `shift`, and the flow's SDC |
| `flow/` | Yosys and OpenROAD scripts by stage, driven by `flow/flow.mk`, and `flow/place_digest.txt`, the digest of the placed database (generated by `make place-digest-renew`) |
| `signoff/` | sign-off configurations of both revisions and of their metal revisions, and the locked limits |
| `handoff/` | the small hand-off views of the base (LEF, Liberty, SDC, pin table), generated by `make handoff`, of the late change in `handoff/eco/`, generated by `make eco-handoff`, and of the metal revisions in `handoff/metal1/` and `handoff/eco_metal1/`, generated by `make handoff-metal1` and `handoff-eco_metal1`; each held to a fresh build by its sign-off |
| `runs/` | table of runs and a record of each run that decided something |

## Tools and commands

The project needs the `signoff` command (the sign-off, installed on the machine), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog 13, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
| --- | --- |
| `bash .ci/run` | the test command (`make ci`): model self-check, the marker-count, layout-digest and route-connectivity self-tests, `signoff run --only lock,design,bench,coverage,mutants`, the metal revisions' patched benches (`make metal-bench`), the flow through detailed placement with its checks, the floorplan check and the spare self-test, the placed database against `flow/place_digest.txt`, and `signoff run --early` on the placed database |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make bench` | the testbench through the sign-off command |
| `make synth`, `floorplan`, `place`, `clock-tree`, `cts`, `global-route`, `route`, `close`, `finish` | one flow stage each, a database saved after each |
| `make scan-shift`, `four-state` | the scan shift and four-state simulations of the final netlist (`make scan-shift-broken` runs the first on a copy with one chain broken, and must fail) |
| `make handoff` | the hand-off views in `build/handoff`: GDS, abstract LEF, Liberty and SPEF for each corner (and the SPEF with the fill grounded), netlist, SDC and the pin table |
| `make fill` | the base's fill stage after the last closing round (`build/.../base/5_4_fill.odb`); `make finish` then writes the final database and the GDS with its Activ fill |
| `make eco-finish` | the late-change ECO rounds on the filled routed base (`ECO_ROUNDS`, default 2), each removing and writing the fill again and judged on its own extraction with the fill grounded, then the final database, GDS and the clock-tree topology check |
| `make fill-bound`, `fill-bound-base`, `fill-bound-eco` | each revision timed at the slow and fast corners in both modes with its metal fill taken as grounded wires, every report held to zero slack by `flow/fill_bound_check.py` |
| `make eco-handoff` | the late change's hand-off views in `build/handoff_eco`, with its pin table compared with the base's |
| `make antenna-strict-base`, `antenna-strict-eco`, `antenna-strict-metal1`, `antenna-strict-eco_metal1`, `extra-drc-base`, `extra-drc-eco`, `extra-drc-metal1`, `extra-drc-eco_metal1` | checks beyond the release bar on each revision's final GDS: a stricter copy of the kit's antenna deck, built in `build/extra`, and the kit's extra DRC rules |
| `make evidence EVIDENCE=DIR` | report excerpts and the two layout pictures of a finished flow and sign-off run, for a run record |
| `make signoff` | every stage from a clean checkout to GDS, the scan shift and four-state simulations, the hand-off views, the fill bound and the whole sign-off run of the base (`make signoff-base`), then the ECO rounds, the late change's hand-off views, the ECO round checks, its fill bound and its sign-off run (`make signoff-eco`) |
| `make eco-round-checks` | each ECO round's database through the sign-off's `equiv` and `frozen` items, with `signoff/nandina_slic_eco_round.toml` |
| `make signoff-metal` | the metal revisions after `make signoff-base` and `signoff-eco`: patched copies and their synthesis, both ECOs, hand-off views, grounded-fill timing, gate simulations and both whole sign-off runs; part of `make signoff` |
| `make release` | `make signoff`, then `signoff run --release` for all four configurations and the SHA-256 of the built views (`make release-sums`, in `build/release/SHA256SUMS`) and of every stage database (`make stage-sums`, in `build/release/STAGE_SHA256SUMS`) |
| `make spare-selftest`, `check-spares` | stitching, the floorplan check and the chain trace each seen to fail on one untied spare input; the spare checks alone on any database (`SPARE_DB`, default the base's final one) |
| `make metal-bench` | the patched `VERSION` testbench of both revisions through the sign-off, passing on the patched RTL and failing on the unpatched RTL on exactly its new checks |
| `make metal1`, `eco_metal1` | the metal-only ECO of each revision on its signed-off final database (`VERSION`), the GDS, and the layer comparison with the start's GDS (`layer-compare-metal1`, `layer-compare-eco_metal1`); then `fill-bound-metal1`, `handoff-metal1`, `metal-paths-metal1` (the bus paths before and after), `metal-gate-metal1` (scan shift and four-state) and the same for `eco_metal1` |
| `make route-connectivity`, `route-connectivity-base` (and `-eco`, `-metal1`, `-eco_metal1`), `route-connectivity-selftest` | the nets that a whole sign-off run's extraction leaves in pieces, and whether their routed wires in the final DEF are one piece (it reads the sign-off's SPEF, so that run comes first); the self-test, in CI, sees both steps fail on bad inputs |
| `make place-digest`, `place-digest-renew`, `place-digest-selftest` | the placed database, written as DEF, against the committed digest; the digest written anew after a change of the flow made on purpose; the comparison seen to fail on bad inputs |
