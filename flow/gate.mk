GATE_BUILD := build/gate
RESULTS ?= build/flow/results/ihp-sg13g2/nandina_slic/base
NETLIST ?= $(RESULTS)/6_final.v
BREAK_AT ?= 3:700

.PHONY: scan-shift scan-shift-broken four-state

scan-shift:
	@bash tb/gate/run.sh scan-shift $(NETLIST) $(GATE_BUILD)/scan_shift

# the same check on a copy with one SCD moved, which must fail at that chain and position
scan-shift-broken:
	@BREAK=$(BREAK_AT) bash tb/gate/run.sh scan-shift $(NETLIST) $(GATE_BUILD)/scan_shift_broken

four-state:
	@bash tb/gate/run.sh four-state $(NETLIST) $(GATE_BUILD)/four_state
