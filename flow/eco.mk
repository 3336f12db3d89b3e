ECO_ROUNDS ?= 2
ECO_BASE_DB ?= build/flow/results/ihp-sg13g2/nandina_slic/base/6_final.odb
ECO_RESULTS ?= build/flow/results/ihp-sg13g2/nandina_slic/eco
ECO_REPORTS ?= build/flow/reports/ihp-sg13g2/nandina_slic/eco
ECO_LOGS ?= build/flow/logs/ihp-sg13g2/nandina_slic/eco
ECO_STAMPS := $(ECO_RESULTS)/stamps
ECO_MODES := func shift

NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

# repair settings, with the limits off unless given. Setup is repaired to 0.05 ns beyond zero, since the new wires
# and the fill written again after routing move the repaired paths by up to 0.02 ns (fill record in runs/)
ECO_SETUP_MARGIN ?= 0.05
ECO_SETUP_MOVES ?= sizeup,split
ECO_HOLD_BUFFER_PERCENT ?= 1.0
ECO_MAX_PASSES ?=
ECO_MAX_REPAIRS ?=
ECO_REPAIR_DESIGN ?= 0
# clock buffers that round 1 resizes in place ("instance master"). The branch buffer below clock_branch_C2_column
# that feeds the spreader's counter registers (u_spreader/_2532_, _2533_) goes from buf_8 to buf_1, which brings
# their clock about 0.14 ns later: their paths start in the sequencer on branch C1 west, whose clock arrives about
# 0.45 ns after theirs, run through the estimator's slot select, where a NAND3 of the only size that the library has
# drives 71 fF, and missed 8.138 ns by 0.10 ns after two rounds of sizing and load splitting. Timed on the base's
# hand-off SPEF at 8.138 ns, the resize takes them to +0.038 and +0.107 ns; no other endpoint's setup slack falls
# below the base's worst of the rest (-0.073 ns, which the rounds repair), and the least hold slack stays +0.030 ns
ECO_CLOCK_RESIZE_1 ?= clkbuf_3_0_0_clock_branch_C2_column_regs sg13g2_buf_1
ECO_ANTENNA_PASSES ?= 3
ECO_SETTINGS = ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_SETUP_MOVES=$(ECO_SETUP_MOVES) ECO_HOLD_BUFFER_PERCENT=$(ECO_HOLD_BUFFER_PERCENT) \
  ECO_MAX_PASSES=$(ECO_MAX_PASSES) ECO_MAX_REPAIRS=$(ECO_MAX_REPAIRS) ECO_REPAIR_DESIGN=$(ECO_REPAIR_DESIGN) \
  ECO_ANTENNA_PASSES=$(ECO_ANTENNA_PASSES)

ECO_SCRIPTS := flow/setup.tcl flow/eco_report.tcl flow/metal_fill.tcl
ECO_SDC := constraints/nandina_slic_eco_flow.sdc constraints/nandina_slic_flow.sdc constraints/nandina_slic_func.sdc \
  constraints/nandina_slic_eco_func.sdc constraints/nandina_slic_eco_shift.sdc constraints/nandina_slic_shift.sdc
ECO_NUMBERS := $(shell seq 1 $(ECO_ROUNDS))
ECO_LAST := $(ECO_RESULTS)/eco_$(ECO_ROUNDS).odb

# a step depends on a stamp that changes only with the text of its sources and its settings, as in the base flow
eco_stamp = $(shell mkdir -p $(ECO_STAMPS) && sum=$$( { echo '$(3)'; cat $(2); } | md5sum | cut -d' ' -f1) && \
  { [ "$$(cat $(ECO_STAMPS)/$(1) 2>/dev/null)" = "$$sum" ] || echo "$$sum" > $(ECO_STAMPS)/$(1); } && echo $(ECO_STAMPS)/$(1))

# eco_openroad STEP ENVIRONMENT SCRIPT
define eco_openroad
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	@echo "$(1): openroad $(3)"
	@$(2) RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS) NUM_CORES=$(NUM_CORES) \
	  openroad -no_splash -exit -threads $(NUM_CORES) $(3) > $(ECO_LOGS)/$(1).log 2>&1 || \
	  { tail -40 $(ECO_LOGS)/$(1).log; echo "$(1) failed, log in $(ECO_LOGS)/$(1).log"; exit 1; }
endef

.PHONY: eco-finish eco-clock-tree eco-handoff $(addprefix eco-round-,0 $(ECO_NUMBERS))
.PRECIOUS: $(ECO_RESULTS)/eco_%_slow.spef $(ECO_RESULTS)/eco_%_fast.spef

# round 0 is the signed-off base
$(ECO_RESULTS)/eco_0.odb: $(ECO_BASE_DB)
	@mkdir -p $(@D)
	@cp $< $@

# parasitics of each round's database, in a session of their own, with the metal fill taken as grounded wires:
# the sign-off's extraction does not read fill, so the rounds repair against the upper bound of its coupling
# (plan, section "Fill")
ECO_FILL_GROUNDED ?= 1
$(ECO_RESULTS)/eco_%_slow.spef $(ECO_RESULTS)/eco_%_fast.spef: $(ECO_RESULTS)/eco_%.odb \
  $(call eco_stamp,extract,flow/eco_extract.tcl flow/spef_date.tcl flow/metal_fill.tcl,ECO_FILL_GROUNDED=$(ECO_FILL_GROUNDED))
	$(call eco_openroad,eco_$*_extract,ECO_DB=$< ECO_SPEF=$(ECO_RESULTS)/eco_$* ECO_FILL_GROUNDED=$(ECO_FILL_GROUNDED),flow/eco_extract.tcl)

# each round is judged on its own extraction in the sign-off modes
define eco_time
	$(call eco_openroad,eco_$*_$(1),ECO_DB=$< ECO_SPEF_SLOW=$(word 2,$^) ECO_SPEF_FAST=$(word 3,$^) \
	  ECO_SDC=constraints/nandina_slic_eco_$(1).sdc ECO_TIMING=$@,flow/eco_time.tcl)
endef

$(ECO_REPORTS)/eco_%_func.txt: $(ECO_RESULTS)/eco_%.odb $(ECO_RESULTS)/eco_%_slow.spef $(ECO_RESULTS)/eco_%_fast.spef \
  $(call eco_stamp,time,flow/eco_time.tcl $(ECO_SCRIPTS) $(ECO_SDC))
	$(call eco_time,func)

$(ECO_REPORTS)/eco_%_shift.txt: $(ECO_RESULTS)/eco_%.odb $(ECO_RESULTS)/eco_%_slow.spef $(ECO_RESULTS)/eco_%_fast.spef \
  $(call eco_stamp,time,flow/eco_time.tcl $(ECO_SCRIPTS) $(ECO_SDC))
	$(call eco_time,shift)

eco-round-0: $(foreach mode,$(ECO_MODES),$(ECO_REPORTS)/eco_0_$(mode).txt)
	@$(foreach mode,$(ECO_MODES),echo "base, $(mode)"; sed -n '3,6p' $(ECO_REPORTS)/eco_0_$(mode).txt;)

# eco_round N PREVIOUS, where ECO_CLOCK_RESIZE_N lists the clock buffers that round N resizes in place,
# as "instance master" pairs
define eco_round
$(ECO_RESULTS)/eco_$(1).odb: $(ECO_RESULTS)/eco_$(2).odb $(ECO_RESULTS)/eco_$(2)_slow.spef $(ECO_RESULTS)/eco_$(2)_fast.spef $(ECO_BASE_DB) \
  $(call eco_stamp,round_$(1),flow/eco_round.tcl $(ECO_SCRIPTS) $(ECO_SDC),$(ECO_SETTINGS) $(ECO_CLOCK_RESIZE_$(1)))
	$$(call eco_openroad,eco_$(1),ECO_ROUND=$(1) ECO_BASE=$(ECO_BASE_DB) ECO_INPUT=$(ECO_RESULTS)/eco_$(2).odb \
	  ECO_SPEF_SLOW=$(ECO_RESULTS)/eco_$(2)_slow.spef ECO_SPEF_FAST=$(ECO_RESULTS)/eco_$(2)_fast.spef \
	  ECO_SDC=constraints/nandina_slic_eco_flow.sdc ECO_OUTPUT=$$@ ECO_REPORT=$(ECO_REPORTS)/eco_$(1).txt \
	  $$(ECO_SETTINGS) ECO_CLOCK_RESIZE="$$(ECO_CLOCK_RESIZE_$(1))",flow/eco_round.tcl)

eco-round-$(1): eco-round-$(2) $(foreach mode,$(ECO_MODES),$(ECO_REPORTS)/eco_$(1)_$(mode).txt)
	@sed -n '/^after repair/,$$$$p' $(ECO_REPORTS)/eco_$(1).txt
	@$(foreach mode,$(ECO_MODES),echo "round $(1), $(mode)"; sed -n '3,6p' $(ECO_REPORTS)/eco_$(1)_$(mode).txt;)
endef
$(foreach n,$(ECO_NUMBERS),$(eval $(call eco_round,$(n),$(word $(n),0 $(ECO_NUMBERS)))))

# the last round's database, written out as the base flow's finish does
$(ECO_RESULTS)/6_final.odb: $(ECO_LAST) $(call eco_stamp,finish,flow/eco_finish.tcl flow/setup.tcl flow/report.tcl)
	$(call eco_openroad,6_final,ECO_INPUT=$<,flow/eco_finish.tcl)

ECO_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb $(call eco_stamp,gds,flow/gds_no_timestamp.py flow/activ_fill.py)
	@echo "6_final: klayout def2stream"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ECO_PLATFORM)/sg13g2.lyt --output $(ECO_RESULTS)/klayout.lyt \
	  --lef-files $(ECO_PLATFORM)/lef/sg13g2_tech.lef $(ECO_PLATFORM)/lef/sg13g2_stdcell.lef $(ECO_PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
	  --reference-dir $(ECO_RESULTS) --map-files $(ECO_PLATFORM)/sg13g2.map
	@GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  klayout -zz -rd design_name=nandina_slic -rd in_def=$(ECO_RESULTS)/6_final.def \
	  -rd in_files="$(ECO_PLATFORM)/gds/sg13g2_stdcell.gds $(ECO_PLATFORM)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds" -rd seal_file="" \
	  -rd out_file=$(basename $@)_stamped.gds -rd tech_file=$(ECO_RESULTS)/klayout.lyt -rd layer_map=$(ECO_PLATFORM)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_LOGS)/6_final_gds.log 2>&1 || \
	  { tail -40 $(ECO_LOGS)/6_final_gds.log; echo "6_final failed, log in $(ECO_LOGS)/6_final_gds.log"; exit 1; }
	@klayout -zz -rd in_file=$(basename $@)_stamped.gds -rd def_file=$(ECO_RESULTS)/6_final.def -rd out_file=$(basename $@)_activ.gds \
	  -rd report=$(ECO_REPORTS)/activ_fill.txt -r flow/activ_fill.py >> $(ECO_LOGS)/6_final_gds.log 2>&1 || \
	  { tail -20 $(ECO_LOGS)/6_final_gds.log; echo "6_final failed, log in $(ECO_LOGS)/6_final_gds.log"; exit 1; }
	@klayout -zz -rd in_file=$(basename $@)_activ.gds -rd out_file=$@ -r flow/gds_no_timestamp.py >> $(ECO_LOGS)/6_final_gds.log 2>&1 || \
	  { tail -20 $(ECO_LOGS)/6_final_gds.log; echo "6_final failed, log in $(ECO_LOGS)/6_final_gds.log"; exit 1; }
	@rm -f $(basename $@)_stamped.gds $(basename $@)_activ.gds

# the clock tree may differ from the base's only in the sizes of its buffers
eco-clock-tree: $(ECO_RESULTS)/6_final.odb
	@mkdir -p $(ECO_LOGS)
	@CLOCK_TREE_BASE=$(ECO_BASE_DB) CLOCK_TREE_DB=$< openroad -no_splash -exit -threads $(NUM_CORES) flow/check_clock_tree.tcl \
	  > $(ECO_LOGS)/check_clock_tree.log 2>&1; status=$$?; grep -v "^\[INFO" $(ECO_LOGS)/check_clock_tree.log; exit $$status

eco-finish: eco-round-$(ECO_ROUNDS) $(ECO_RESULTS)/6_final.gds eco-clock-tree

# hand-off views of the late-change revision, as the base's: the same script on the final ECO database with the
# late change's constraints, and the pin table compared with the base's, which the two revisions share
ECO_HANDOFF := build/handoff_eco
eco-handoff: $(ECO_HANDOFF)/nandina_slic_pins.csv

$(ECO_HANDOFF)/nandina_slic_pins.csv: $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.odb flow/handoff.tcl flow/spef_date.tcl flow/pin_table.py flow/metal_fill.tcl \
  build/handoff/nandina_slic_pins.csv
	@mkdir -p $(ECO_HANDOFF) $(ECO_LOGS)
	@for corner in slow fast; do \
	  echo "eco handoff: $$corner"; \
	  HANDOFF_DIR=$(ECO_HANDOFF) HANDOFF_CORNER=$$corner HANDOFF_DB=$(ECO_RESULTS)/6_final.odb \
	    HANDOFF_SDC=constraints/nandina_slic_eco_func.sdc \
	    openroad -no_splash -exit -threads $(NUM_CORES) flow/handoff.tcl > $(ECO_LOGS)/handoff_$$corner.log 2>&1 || \
	    { tail -20 $(ECO_LOGS)/handoff_$$corner.log; exit 1; }; \
	  echo "eco handoff: $$corner, metal fill as grounded wires"; \
	  HANDOFF_DIR=$(ECO_HANDOFF) HANDOFF_CORNER=$$corner HANDOFF_DB=$(ECO_RESULTS)/6_final.odb HANDOFF_VIEW=fill_bound \
	    HANDOFF_SDC=constraints/nandina_slic_eco_func.sdc \
	    openroad -no_splash -exit -threads $(NUM_CORES) flow/handoff.tcl > $(ECO_LOGS)/handoff_fill_bound_$$corner.log 2>&1 || \
	    { tail -20 $(ECO_LOGS)/handoff_fill_bound_$$corner.log; exit 1; }; \
	done
	@cp $(ECO_RESULTS)/6_final.gds $(ECO_HANDOFF)/nandina_slic.gds
	@python3 flow/pin_table.py $(ECO_RESULTS)/6_final.def --sdc constraints/nandina_slic_func.sdc -o $(ECO_HANDOFF)/compare_pins.csv
	@python3 flow/pin_table.py $(ECO_HANDOFF)/compare_pins.csv --compare build/handoff/nandina_slic_pins.csv
	@mv $(ECO_HANDOFF)/compare_pins.csv $@
	@ls $(ECO_HANDOFF)

# each round's database proved equivalent to the frozen netlist and held to the frozen base by the sign-off's equiv
# and frozen items, one run a round with its own output folder
.PHONY: eco-round-checks
eco-round-checks: eco-round-$(ECO_ROUNDS)
	@for n in $(ECO_NUMBERS); do \
	  signoff run signoff/nandina_slic_eco_round.toml -D round=$$n --only equiv,frozen --out build/signoff/eco_round_$$n \
	    -j $(NUM_CORES) -v > $(ECO_LOGS)/round_$${n}_checks.log 2>&1 || { cat $(ECO_LOGS)/round_$${n}_checks.log; exit 1; }; \
	  echo "round $$n:"; grep -E '^(PASS|FAIL)|^figures|^SIGNOFF' $(ECO_LOGS)/round_$${n}_checks.log; \
	done
