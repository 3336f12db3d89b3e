# Nandina-SLIC

Nandina-SLIC is the symbol-level code and multipath interference canceller of an HSPA handset modem, in IHP SG13G2. It sits between the first and second equalizer passes, regenerates the pilot and up to 15 SF16 data codes of one slot for two receive antennas at two samples per chip, and subtracts them from the buffered received samples. The block is one flat level, `nandina_slic`, with twelve 512 x 64 single-port SRAMs: eight hold a ring of 1.6 slots of received samples and four hold 3.2 slots of first-pass symbols. The base revision runs `core_clk` at 119.04 MHz; the late-change revision reaches 122.88 MHz by timing ECO on the routed base.

![routed layout](runs/routed.png)

The specification is in `doc/`: the plan (`doc/plan.rst`), the interface (`doc/interface.rst`), the word lengths (`doc/word_lengths.rst`), the verification plan and runs (`doc/verification.rst`), the design review table (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`).

## Targets and results

Figures are from release 1.0: the release run of commit 14f0833 from a clean checkout with an empty build folder (`make release`), recorded in `runs/r08_release.rst` and `runs/signoff.csv`, unless a row names another run. The base revision ends **SIGNOFF PASS** (31 checks passed; frozen, levels and faults not applicable) and the 122.88 MHz revision ends **SIGNOFF PASS** (32 passed; levels and faults not applicable), and `signoff run --release` passes for both. `signoff/pending` is empty.

| target | specification | measured | run |
| --- | --- | --- | --- |
| throughput, `FIGURE slot_cycles` | at most 40,960 cycles | 40,960 | sign-off bench, `+test=workload` |
| regeneration error | at least 30 dB below chip power | -32.1 dB or better, bit-true, single path and Vehicular A at offsets 0, 1/4, 1/2 chip | `python3 model/regen_error.py` |
| testbench | every run passes, on RTL and netlists | 12 of 12 runs; gatesim passes on the synthesized and the final netlist | whole sign-off run |
| coverage | 90% of lines and branches | 99.7% of lines, 99.5% of branches | whole sign-off run |
| mutants | 85% of 30, 70% of 20 in control | 96.7%, 100% | whole sign-off run |
| size | about 31,000 cells, `WINDOW_CHIPS` 16 to 24 | 36,033 cells at `WINDOW_CHIPS` = 16 (35,694 at RTL freeze, 40,820 at 20) | whole sign-off run, runs/r01_first_synthesis.rst |
| outline | 3:2 at 54% starting utilization, fixed at RTL freeze | 2344.7 x 1563.1 um, 3,665,063 um2 | whole sign-off run (goal on `die_area_um2`) |
| setup at 119.04 MHz, slow corner | WNS >= 0 | +0.239 ns | whole sign-off run, base |
| setup at 122.88 MHz, slow corner | WNS >= 0 | +0.008 ns | whole sign-off run, late change |
| hold, every corner | no violation | +0.030 ns fast, +0.069 ns typical, +0.119 ns slow (both revisions) | whole sign-off runs |
| clock | port registers within 0.5 ns of the mean, pin slew 150 ps | 0.293 ns in `func` (0.464 ns in `shift`, against its 1.2 ns); pin slew 84 ps | whole sign-off runs |
| slew, capacitance, fanout | Liberty and SDC limits | clean | whole sign-off runs |
| static IR drop | within 3% per rail | 0.18% (2.16 mV) base, 0.19% (2.23 mV) late change | whole sign-off runs |
| power on the workload | reported | 48.4 mW at 119.04 MHz, 50.0 mW at 122.88 MHz (clock 17.0 and 17.6 mW) | whole sign-off runs |
| DRC, LVS, routing | clean | clean (main rules); the kit's extra rules, run once on each revision, count no marker | whole sign-off runs; `make extra-drc-base`, `extra-drc-eco` |
| antenna | clean | clean | whole sign-off runs |
| scan shift, four-state reset | every chain shifts, no control output unknown | both pass on the final netlist (10,038 scan flops on 8 chains) | `make scan-shift`, `make four-state` |
| 122.88 MHz by ECO | signed off, at most 3% of instances touched | signed off with 4 instances resized and moved (share 0.00016 by the goal's count) | see "Late change" |

## Status

RTL freeze: the RTL is frozen as of commit 1e3cfff at `WINDOW_CHIPS` = 16, with the outline 2344.7 x 1563.1 um that 3:2 and 54% starting utilization give (the plan, section "RTL freeze", has the derivation). One synthesis change followed it, with the RTL unchanged: the per-slice copies of the filter's step count are kept apart (36,033 cells). The outline is fixed in the floorplan script.

Closed:
- specification, interface, word lengths, review table and integration notes in `doc/`;
- reference model and generated cases;
- full-size RTL of every unit with all twelve SRAMs;
- testbench of twelve runs, passing on RTL and netlists, with coverage and mutants above their bars, all in CI;
- constraints for `func` and `shift`; the flow from synthesis to GDS with scan chains, the designed floorplan and grid, a balanced clock tree with clock gates copied per branch region, buffers at the SRAM read outputs, wire estimates fitted to the kit's extraction, repair on the global routes, detailed routing with no overflow or router violation, and closing rounds judged on per-corner extraction with antenna buffers where diodes do not serve;
- the base revision signed off at 119.04 MHz, and the late-change revision signed off at 122.88 MHz from the frozen base, both from a clean checkout with an empty build folder and with `--release`;
- scan shift simulation through all eight chains and the four-state reset simulation, each seen to fail once on a bad input;
- hand-off views of both revisions (GDS, abstract LEF with the keep-out open, Liberty per corner, netlist, SPEF per corner, SDC, pin table), the small ones committed in `handoff/` and `handoff/eco/` and held to a fresh build by each sign-off; the two pin tables match row for row;
- release 1.0 (see "Release 1.0").

Open:
- Nothing of the two revisions' targets. The checks beyond the release bar leave two listed points: the stricter antenna deck (`make antenna-strict-base`, `antenna-strict-eco`) finds on both revisions four gate shapes, at (1762.7 to 1764.0, 711.7 to 713.6) and (1761.8, 276.9 to 278.6) um, at cumulative ratios of 201.8 and 200.1 against 200 (16 markers over Metal4 to TopMetal2), within the ratio of 220 that may stand; they are listed, not repaired; and the wells table of the kit's deck, in both the main and the extra runs, writes NW.b1 markers (2,064 on each revision), all inside the twelve SRAM outlines, which the sign-off takes as the kit's black boxes and does not count (runs/r08_release.rst).
- The late change keeps 8 ps of setup slack at sign-off at 122.88 MHz: round 1 repaired the three failing endpoints and stopped there, as the rounds stop once met.
- The figures of the earlier record "Base sign-off and late change" (runs/r07_closure_signoff.rst) came from a detailed placement made in a kept build folder that a clean build does not repeat (runs/r08_release.rst); they are superseded by the release run's.

Known points:
- The locked limits give `cells = 62000`, twice the specification's figure of about 31,000 cells. The size check therefore allows up to 93,000 synthesized cells. The design is held to the specification's figure here, and is 16% above it at the smallest accepted window.
- The whole sign-off runs without the kit's extra DRC rules (`[decks] extra_rules = false`, as at a release of over 10,000 cells; they were run once on each revision's final layout, see "Open") and without metal density.
- The kit's antenna rule, as the tools read it, gives a diode no credit, so the closing rounds put a buffer beside a gate pin that the diodes leave over the ratio (two in the run of runs/r07_closure_signoff.rst; none was needed in the release run).
- The fabric clock's transfer gate in the crossing is not copied per region (the fabric tree has no branches), and three of its leaf nets are routed to more than 2.5 times their span.
- The closing rounds report no rerouted nets, because the nets of the changed cells have no wires left when the script reaches them; the detailed route connects them again, and LVS passes.
- The overrun check runs at the chip boundary where the filter starts a chip, about 18 cycles before its ring read. At the specified receive rates this is safe. A writer that sent a chip every two cycles could overwrite a chip between its check and its read.
- One mutant of the filter's correction-register clock enable changes `clean_data` only while `clean_valid` is low, which the interface leaves free, so no port-level test can catch it.
- The testbench's fabric-reset run cannot tell the old configuration set from the new one, since both give the same output in the case used. It shows that the set is never a mix.
- The scan shift simulation checks shifting only, with a clock-to-output delay of 0.1 ns on the flops and no other delays, and toggles `scan_en` but not `test_mode`. A registered `scan_en` would not be caught by the toggles alone; the netlist trace shows that every SCE pin reaches the port through buffers only.

## Late change

The 122.88 MHz revision (`signoff/nandina_slic_eco.toml`, `core_clk` at 8.1380 ns, the same uncertainty, derates and port shares) starts from the signed-off routed base of the release run. The rounds are `flow/eco_round.tcl`, applied in order by `flow/eco.mk`, each timed on its own extraction at the sign-off's corners, and each round's database is run through the sign-off's `equiv` and `frozen` items on its own (`make eco-round-checks`). Figures from the release run (runs/r08_release.rst):

| round | setup WNS / TNS, slow (func) | hold WNS slow / fast | failing endpoints | added / resized / moved / removed (this round) | share of the base's 51,380 (round, since base) | equiv and frozen on the round's database |
| --- | --- | --- | --- | --- | --- | --- |
| 0, frozen base at 8.1380 ns | -0.023 / -0.057 ns | +0.119 / +0.030 ns | 3 | none | 0, 0 | the base itself |
| 1 | +0.008 / 0 ns | +0.119 / +0.030 ns | 0 | 0 / 4 / 4 / 0 | 0.00016, 0.00016 | pass, pass |
| 2 (final) | +0.008 / 0 ns | +0.119 / +0.030 ns | 0 | 0 / 0 / 0 / 0 | 0, 0.00016 | pass, pass |

The share counts a resized cell that also moved twice, as the sign-off's goal does: (0 + 0 + 4 + 4) / 51,380. Round 1 resized two `sg13g2_nand2_1` to `nand2_2` and two buffers one size up on the chip buffer's read path into the subtractor; round 2 found nothing to repair. The clock-tree check finds the tree unchanged, and the pin table of the final DEF matches `handoff/nandina_slic_pins.csv` row for row (`make eco-handoff`).

## Release 1.0

Release 1.0 is commit 14f0833, tagged `v1.0`. Its release run (`make release` on a clean clone with an empty build folder, 8 threads) built both revisions and ended SIGNOFF PASS in all four sign-off runs: the base's whole run (31 passed) and its `--release` run, the late change's whole run (32 passed) and its `--release` run, with each ECO round's own `equiv` and `frozen` run passing; the record is `runs/r08_release.rst`. The routed databases, GDS, netlists and SPEF are built by `make` and not committed; their SHA-256 from the release run:

```
89eef734142da1b7ca17851f64751ac1e591f7267d55c9a0896e202e687614fb  flow/results/ihp-sg13g2/nandina_slic/base/6_final.odb
1062743624b9f34c6c9e4947dda7c11dc946d0659a935febd8795bb405e516e8  flow/results/ihp-sg13g2/nandina_slic/base/6_final.gds
901d22d227ce6bc37cd8f53460ae99fc15e08cd0c3ac8ec182813108cae492f1  flow/results/ihp-sg13g2/nandina_slic/eco/6_final.odb
fa8d17ca394817bfdab9f259a99b1522b21ec469d70aa186b5f326f4a651ee4e  flow/results/ihp-sg13g2/nandina_slic/eco/6_final.gds
1062743624b9f34c6c9e4947dda7c11dc946d0659a935febd8795bb405e516e8  handoff/nandina_slic.gds
bde37de921aba67a1d48c2795be3fdcab357572699a6f3dcaedb8975fdfaecdd  handoff/nandina_slic.v
78846a314ca913dee478951b68e882e8758aba7528fa06283db22ea5410de86e  handoff/nandina_slic_slow.spef
b77c2e358869fcc6206efe184f41d33df35aac405eb06570df3669e1ac7cca58  handoff/nandina_slic_fast.spef
fa8d17ca394817bfdab9f259a99b1522b21ec469d70aa186b5f326f4a651ee4e  handoff_eco/nandina_slic.gds
641e92f8fd5fa68b478209ff4fb4c6e0093ae83cd4e6dac38bdbe4e8da24c33b  handoff_eco/nandina_slic.v
460756e8e6a4907ec5a6f6bec9a8d82b1307406d0732487310ef55da0bd95c0e  handoff_eco/nandina_slic_slow.spef
4f6938f8b754c3c548ce1d249a1e4b5dd27907830e571a54c8c382ecda6c77f2  handoff_eco/nandina_slic_fast.spef
```

(paths under the build folder; `build/release/SHA256SUMS` of the run, committed as `runs/r08_evidence/release_sha256.txt`). The GDS header carries the time of writing, so another build gives another GDS sum for the same layout (the first clean build's GDS differs from the release run's from byte 18 on); its base database and netlist had the same sums as the release run's.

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
| `make eco-round-checks` | each ECO round's database through the sign-off's `equiv` and `frozen` items, with `signoff/nandina_slic_eco_round.toml` |
| `make release` | `make signoff`, then `signoff run --release` for both configurations and the SHA-256 of the built views (`make release-sums`, in `build/release/SHA256SUMS`) |
