# Nandina-SLIC

Nandina-SLIC is the symbol-level code and multipath interference canceller of an HSPA handset modem, in IHP SG13G2. It sits between the first and second equalizer passes, regenerates the pilot and up to 15 SF16 data codes of one slot for two receive antennas at two samples per chip, and subtracts them from the buffered received samples. The block is one flat level, `nandina_slic`, with twelve 512 x 64 single-port SRAMs: eight hold a ring of 1.6 slots of received samples and four hold 3.2 slots of first-pass symbols. The base revision runs `core_clk` at 119.04 MHz; the late-change revision reaches 122.88 MHz by timing ECO on the routed base.

![routed layout](runs/routed.png)

The specification is in `doc/`: the plan (`doc/plan.rst`), the interface (`doc/interface.rst`), the word lengths (`doc/word_lengths.rst`), the verification plan and runs (`doc/verification.rst`), the design review table (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`).

## Targets and results

Figures are from the whole sign-off run recorded in `runs/r05_second_signoff.rst` (`runs/signoff.csv`), on the layout that the flow of commit a3aa3eb builds, unless a row names another run. The block is not signed off: the verdict is SIGNOFF OPEN with setup, hold, slew, clock and antenna items in `signoff/pending`.

| target | specification | measured | run |
| --- | --- | --- | --- |
| throughput, `FIGURE slot_cycles` | at most 40,960 cycles | 40,960 | sign-off bench, `+test=workload` |
| regeneration error | at least 30 dB below chip power | -32.1 dB or better, bit-true, single path and Vehicular A at offsets 0, 1/4, 1/2 chip | `python3 model/regen_error.py` |
| testbench | every run passes, on RTL and netlists | 12 of 12 runs; gatesim passes on the synthesized and the final netlist | whole sign-off run |
| coverage | 90% of lines and branches | 99.7% of lines, 99.5% of branches | whole sign-off run |
| mutants | 85% of 30, 70% of 20 in control | 96.7%, 100% | whole sign-off run |
| size | about 31,000 cells, `WINDOW_CHIPS` 16 to 24 | 35,694 cells at `WINDOW_CHIPS` = 16 (40,820 at 20) | runs/r01_first_synthesis.rst |
| outline | 3:2 at 54% starting utilization | 2344.7 x 1563.1 um, 54.1% | runs/r02_placement.rst, floorplan check |
| setup at 119.04 MHz, slow corner | WNS >= 0 | -2.872 ns, 522 of 21,029 endpoints | whole sign-off run |
| hold, every corner | no violation | -0.331 ns slow, -0.165 ns fast, 105 endpoints at the fast corner | whole sign-off run |
| clock | port registers within 0.5 ns of the mean, pin slew 150 ps | 0.605 ns on one register, 195 ps on 21 pins; register skew 0.51 ns slow, 0.35 ns fast (placement estimate) | whole sign-off run, runs/r03_clock_tree_route.rst |
| slew, capacitance, fanout | Liberty and SDC limits | 402 slew and 31 capacitance pins over, fanout clean | whole sign-off run |
| static IR drop | within 3% per rail | 0.15% (1.86 mV) | whole sign-off run |
| power on the workload | reported | 43.7 mW (clock 12.7 mW, SRAMs 3.0 mW) | whole sign-off run |
| DRC, LVS, routing | clean | clean (main rules; extra rules and density not run) | whole sign-off run |
| antenna | clean | 38 nets over the ratio of 200 | whole sign-off run |
| scan shift, four-state reset | every chain shifts, no control output unknown | both pass on the final netlist | `make scan-shift`, `make four-state` |
| 122.88 MHz by ECO | signed off, at most 3% of instances touched | not started | |

## Status

RTL freeze: the RTL is frozen as of commit 1e3cfff at `WINDOW_CHIPS` = 16, with 35,694 synthesized cells and the outline 2344.7 x 1563.1 um that 3:2 and 54% starting utilization give (the plan, section "RTL freeze", has the derivation). An RTL change from here on needs a reason from a report, a review or a failing test.

Closed:
- specification, interface, word lengths, review table and integration notes in `doc/`;
- reference model and generated cases;
- full-size RTL of every unit with all twelve SRAMs;
- testbench of twelve runs, passing on RTL and netlists, with coverage and mutants above their bars, all in CI;
- constraints for `func` and `shift`; the flow from synthesis to GDS with scan chains, the designed floorplan and grid, a balanced clock tree, global and detailed routing with no overflow or router violation, and a closing stage;
- DRC and LVS clean, IR drop and power measured, equivalence, crossings and structure passing;
- scan shift simulation through all eight chains and the four-state reset simulation, each seen to fail once on a bad input.

Open (each in `signoff/pending`):
- setup (-2.872 ns) and hold (-0.331 ns), slew and capacitance on the routed block: the closing stage's repair judges the nets it changes by placement estimates, so the sign-off still finds misses;
- one port register 0.605 ns after the clock's mean arrival and 21 clock pins over 150 ps of slew;
- 38 antenna violations on nets that the closing stage rerouted;
- the 122.88 MHz revision.

Known points:
- The locked limits give `cells = 62000`, twice the specification's figure of about 31,000 cells. The size check therefore allows up to 93,000 synthesized cells. The design is held to the specification's figure here, and is 15% above it at the smallest accepted window.
- The whole sign-off runs without the kit's extra DRC rules (`[decks] extra_rules = false`, as at a release of over 10,000 cells) and without metal density.
- The overrun check runs at the chip boundary where the filter starts a chip, about 18 cycles before its ring read. At the specified receive rates this is safe. A writer that sent a chip every two cycles could overwrite a chip between its check and its read.
- One mutant of the filter's correction-register clock enable changes `clean_data` only while `clean_valid` is low, which the interface leaves free, so no port-level test can catch it.
- The testbench's fabric-reset run cannot tell the old configuration set from the new one, since both give the same output in the case used. It shows that the set is never a mix.
- The scan shift simulation checks shifting only, with a clock-to-output delay of 0.1 ns on the flops and no other delays, and toggles `scan_en` but not `test_mode`. A registered `scan_en` would not be caught by the toggles alone; the netlist trace shows that every SCE pin reaches the port through buffers only.

## Layout of the repository

| folder | content |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file, top `nandina_slic` |
| `tb/` | self-checking top-level testbench `nandina_slic_tb` |
| `model/` | floating-point and bit-true reference model, case generator, word-length and regeneration-error studies |
| `tests/cases/` | test cases generated by `model/gen_cases.py` |
| `constraints/` | SDC for the modes `func` and `shift`, and the flow's SDC |
| `flow/` | Yosys and OpenROAD scripts by stage, driven by `flow/flow.mk` |
| `signoff/` | sign-off configuration and its locked limits |
| `runs/` | table of runs and a record of each run that decided something |

## Tools and commands

The project needs the `signoff` command (the sign-off, installed on the machine), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog 13, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
| --- | --- |
| `bash .ci/run` | the test command (`make ci`): model self-check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through detailed placement with its checks and the floorplan check, and `signoff run --early` on the placed database |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make bench` | the testbench through the sign-off command |
| `make synth`, `floorplan`, `place`, `clock-tree`, `cts`, `global-route`, `route`, `close`, `finish` | one flow stage each, a database saved after each |
| `make scan-shift`, `four-state` | the scan shift and four-state simulations of the final netlist (`make scan-shift-broken` runs the first on a copy with one chain broken, and must fail) |
| `make handoff` | the hand-off views in `build/handoff`: GDS, abstract LEF, Liberty for each corner, netlist, SPEF and SDC |
| `make signoff` | every stage from a clean checkout to GDS, the scan shift and four-state simulations, then the whole sign-off run |
