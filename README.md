# Nandina-SLIC

Nandina-SLIC is the symbol-level code and multipath interference canceller of an HSPA handset modem, in IHP SG13G2. It sits between the first and second equalizer passes, regenerates the pilot and up to 15 SF16 data codes of one slot for two receive antennas at two samples per chip, and subtracts them from the buffered received samples. The block is one flat level, `nandina_slic`, with twelve 512 x 64 single-port SRAMs: eight hold a ring of 1.6 slots of received samples and four hold 3.2 slots of first-pass symbols. The base revision runs `core_clk` at 119.04 MHz; the late-change revision reaches 122.88 MHz by timing ECO on the routed base.

![routed layout](runs/routed.png)

The specification is in `doc/`: the plan (`doc/plan.rst`), the interface (`doc/interface.rst`), the word lengths (`doc/word_lengths.rst`), the verification plan and runs (`doc/verification.rst`), the design review table (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`).

## Targets and results

Figures are from the whole sign-off runs recorded in `runs/r07_closure_signoff.rst` (`runs/signoff.csv`), on the layout that the flow of commit 3692a4d builds (the records and hand-off views are in commit c3b0d0f), unless a row names another run. The base revision ends **SIGNOFF PASS** (30 checks passed; frozen, levels, faults and record not applicable) and the 122.88 MHz revision ends **SIGNOFF PASS** (31 passed). `signoff/pending` is empty. The release run from a clean checkout (`make release`) has not been run; see "Open".

| target | specification | measured | run |
| --- | --- | --- | --- |
| throughput, `FIGURE slot_cycles` | at most 40,960 cycles | 40,960 | sign-off bench, `+test=workload` |
| regeneration error | at least 30 dB below chip power | -32.1 dB or better, bit-true, single path and Vehicular A at offsets 0, 1/4, 1/2 chip | `python3 model/regen_error.py` |
| testbench | every run passes, on RTL and netlists | 12 of 12 runs; gatesim passes on the synthesized and the final netlist | whole sign-off run |
| coverage | 90% of lines and branches | 99.7% of lines, 99.5% of branches | whole sign-off run |
| mutants | 85% of 30, 70% of 20 in control | 96.7%, 100% | whole sign-off run |
| size | about 31,000 cells, `WINDOW_CHIPS` 16 to 24 | 36,033 cells at `WINDOW_CHIPS` = 16 (35,694 at RTL freeze, 40,820 at 20) | whole sign-off run, runs/r01_first_synthesis.rst |
| outline | 3:2 at 54% starting utilization, fixed at RTL freeze | 2344.7 x 1563.1 um, 3,665,063 um2 | whole sign-off run (goal on `die_area_um2`) |
| setup at 119.04 MHz, slow corner | WNS >= 0 | +0.266 ns | whole sign-off run, base |
| setup at 122.88 MHz, slow corner | WNS >= 0 | +0.003 ns | whole sign-off run, late change |
| hold, every corner | no violation | +0.032 ns fast, +0.063 ns typical, +0.107 ns slow (both revisions) | whole sign-off runs |
| clock | port registers within 0.5 ns of the mean, pin slew 150 ps | 0.390 ns; pin slew 81 ps | whole sign-off runs |
| slew, capacitance, fanout | Liberty and SDC limits | clean | whole sign-off runs |
| static IR drop | within 3% per rail | 0.18% (2.12 mV base, 2.19 mV late change) | whole sign-off runs |
| power on the workload | reported | 48.4 mW at 119.04 MHz, 50.0 mW at 122.88 MHz (clock 17.0 and 17.6 mW) | whole sign-off runs |
| DRC, LVS, routing | clean | clean (main rules; the extra rules are not run) | whole sign-off runs |
| antenna | clean | clean | whole sign-off runs |
| scan shift, four-state reset | every chain shifts, no control output unknown | both pass on the final netlist (10,038 scan flops on 8 chains) | `make scan-shift`, `make four-state` |
| 122.88 MHz by ECO | signed off, at most 3% of instances touched | signed off with 0 instances touched | see "Late change" |

## Status

RTL freeze: the RTL is frozen as of commit 1e3cfff at `WINDOW_CHIPS` = 16, with the outline 2344.7 x 1563.1 um that 3:2 and 54% starting utilization give (the plan, section "RTL freeze", has the derivation). One synthesis change followed it, with the RTL unchanged: the per-slice copies of the filter's step count are kept apart (36,033 cells). The outline is fixed in the floorplan script.

Closed:
- specification, interface, word lengths, review table and integration notes in `doc/`;
- reference model and generated cases;
- full-size RTL of every unit with all twelve SRAMs;
- testbench of twelve runs, passing on RTL and netlists, with coverage and mutants above their bars, all in CI;
- constraints for `func` and `shift`; the flow from synthesis to GDS with scan chains, the designed floorplan and grid, a balanced clock tree with clock gates copied per branch region, buffers at the SRAM read outputs, wire estimates fitted to the kit's extraction, repair on the global routes, detailed routing with no overflow or router violation, and closing rounds judged on per-corner extraction with antenna buffers where diodes do not serve;
- the base revision signed off at 119.04 MHz, and the late-change revision signed off at 122.88 MHz from the frozen base;
- scan shift simulation through all eight chains and the four-state reset simulation, each seen to fail once on a bad input;
- hand-off views of both revisions (GDS, abstract LEF with the keep-out open, Liberty per corner, netlist, SPEF per corner, SDC, pin table), the small ones committed in `handoff/` and `handoff/eco/` and held to a fresh build by each sign-off; the two pin tables match row for row.

Open:
- The release run: `make release` (both sign-offs with `--release`) from a clean checkout with an empty build folder has not been run, so release 1.0 is not recorded and no v1.0 tag is set.
- The kit's extra DRC rules have not been run on either revision (`make extra-drc-base`, `extra-drc-eco`, over an hour each).
- The stricter antenna deck (`make antenna-strict-base`, `antenna-strict-eco`) finds on both revisions two gate shapes beside the pin edge of SRAM bank 1 at a cumulative ratio of 200.5 against 200 (8 markers over four layers), within the ratio of 220 that may stand; they are listed, not repaired (runs/r07_closure_signoff.rst).
- The late change keeps only 3 ps of setup slack at sign-off at 122.88 MHz; the ECO rounds found nothing to repair.
- The ECO rounds were not each run through `signoff run --only equiv,frozen` on their own databases; they changed nothing, and the whole late-change sign-off passes `equiv` and `frozen` on the final round.

Known points:
- The locked limits give `cells = 62000`, twice the specification's figure of about 31,000 cells. The size check therefore allows up to 93,000 synthesized cells. The design is held to the specification's figure here, and is 16% above it at the smallest accepted window.
- The whole sign-off runs without the kit's extra DRC rules (`[decks] extra_rules = false`, as at a release of over 10,000 cells) and without metal density.
- The kit's antenna rule, as the tools read it, gives a diode no credit, so the closing rounds put a buffer beside a gate pin that the diodes leave over the ratio (two in the recorded run).
- The fabric clock's transfer gate in the crossing is not copied per region (the fabric tree has no branches), and three of its leaf nets are routed to more than 2.5 times their span.
- The closing rounds report no rerouted nets, because the nets of the changed cells have no wires left when the script reaches them; the detailed route connects them again, and LVS passes.
- The overrun check runs at the chip boundary where the filter starts a chip, about 18 cycles before its ring read. At the specified receive rates this is safe. A writer that sent a chip every two cycles could overwrite a chip between its check and its read.
- One mutant of the filter's correction-register clock enable changes `clean_data` only while `clean_valid` is low, which the interface leaves free, so no port-level test can catch it.
- The testbench's fabric-reset run cannot tell the old configuration set from the new one, since both give the same output in the case used. It shows that the set is never a mix.
- The scan shift simulation checks shifting only, with a clock-to-output delay of 0.1 ns on the flops and no other delays, and toggles `scan_en` but not `test_mode`. A registered `scan_en` would not be caught by the toggles alone; the netlist trace shows that every SCE pin reaches the port through buffers only.

## Late change

The 122.88 MHz revision (`signoff/nandina_slic_eco.toml`, `core_clk` at 8.1380 ns, the same uncertainty, derates and port shares) starts from the signed-off routed base of `runs/r07_closure_signoff.rst`. The rounds are `flow/eco_round.tcl`, applied in order by `flow/eco.mk`, each timed on its own extraction.

| round | setup WNS, slow (func) | hold WNS slow / fast | failing endpoints | instances touched (this round, since base) | share of the base's 51,388 |
| --- | --- | --- | --- | --- | --- |
| 0, frozen base at 8.1380 ns | +0.003 ns | +0.107 / +0.032 ns | 0 | 0, 0 | 0 |
| 1 | +0.003 ns | +0.107 / +0.032 ns | 0 | 0, 0 | 0 |
| 2 | +0.003 ns | +0.107 / +0.032 ns | 0 | 0, 0 | 0 |

The clock-tree check finds the tree unchanged, and the pin table of the final DEF matches `handoff/nandina_slic_pins.csv` row for row (`make eco-handoff`).

## Layout of the repository

| folder | content |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file, top `nandina_slic` |
| `tb/` | self-checking top-level testbench `nandina_slic_tb` |
| `model/` | floating-point and bit-true reference model, case generator, word-length and regeneration-error studies |
| `tests/cases/` | test cases generated by `model/gen_cases.py` |
| `constraints/` | SDC for the modes `func` and `shift`, and the flow's SDC |
| `flow/` | Yosys and OpenROAD scripts by stage, driven by `flow/flow.mk` |
| `signoff/` | sign-off configurations of both revisions, the locked limits and the pending list |
| `handoff/` | the small hand-off views of the base (LEF, Liberty, SDC, pin table), generated by `make handoff`, and of the late change in `handoff/eco/`, generated by `make eco-handoff`; each held to a fresh build by its sign-off |
| `runs/` | table of runs and a record of each run that decided something |

## Tools and commands

The project needs the `signoff` command (the sign-off, installed on the machine), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog 13, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
| --- | --- |
| `bash .ci/run` | the test command (`make ci`): model self-check, the marker-count self-test, `signoff run --only lock,design,bench,coverage,mutants`, the flow through detailed placement with its checks and the floorplan check, and `signoff run --early` on the placed database |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make bench` | the testbench through the sign-off command |
| `make synth`, `floorplan`, `place`, `clock-tree`, `cts`, `global-route`, `route`, `close`, `finish` | one flow stage each, a database saved after each |
| `make scan-shift`, `four-state` | the scan shift and four-state simulations of the final netlist (`make scan-shift-broken` runs the first on a copy with one chain broken, and must fail) |
| `make handoff` | the hand-off views in `build/handoff`: GDS, abstract LEF, Liberty and SPEF for each corner, netlist, SDC and the pin table |
| `make eco-finish` | the late-change ECO rounds on the routed base (`ECO_ROUNDS`, default 2), each judged on its own extraction, then the final database, GDS and the clock-tree topology check |
| `make eco-handoff` | the late change's hand-off views in `build/handoff_eco`, with its pin table compared with the base's |
| `make antenna-strict-base`, `antenna-strict-eco`, `extra-drc-base`, `extra-drc-eco` | checks beyond the release bar on each revision's final GDS: a stricter copy of the kit's antenna deck, built in `build/extra`, and the kit's extra DRC rules |
| `make evidence EVIDENCE=DIR` | report excerpts and the two layout pictures of a finished flow and sign-off run, for a run record |
| `make signoff` | every stage from a clean checkout to GDS, the scan shift and four-state simulations, the hand-off views and the whole sign-off run of the base (`make signoff-base`), then the ECO rounds, the late change's hand-off views and its sign-off run (`make signoff-eco`) |
| `make release` | `make signoff`, then `signoff run --release` for both configurations |
