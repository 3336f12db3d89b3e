FLOW_BUILD := build/flow
RESULTS := $(FLOW_BUILD)/results/ihp-sg13g2/nandina_slic/base
REPORTS := $(FLOW_BUILD)/reports/ihp-sg13g2/nandina_slic/base
LOGS := $(FLOW_BUILD)/logs/ihp-sg13g2/nandina_slic/base
GLOBAL_ODB := $(RESULTS)/3_3_place_gp.odb
PLACED_ODB := $(RESULTS)/3_place.odb

# one thread count for every run, so that placement and routing repeat exactly
NUM_CORES := 8
WINDOW_CHIPS ?= 16
CORE_PERIOD := 8.4005

RTL_FILES := rtl/slic_pkg.sv $(filter-out rtl/slic_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_SCRIPTS := flow/setup.tcl flow/report.tcl flow/scan.tcl
FLOW_SDC := constraints/nandina_slic_flow.sdc constraints/nandina_slic_func.sdc
MODE_SDC := constraints/nandina_slic_func.sdc constraints/nandina_slic_shift.sdc

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export PDK_ROOT
export FLOW_HOME
export RESULTS_DIR := $(RESULTS)
export REPORTS_DIR := $(REPORTS)
export NUM_CORES WINDOW_CHIPS CORE_PERIOD
export RTL_FILES

# a stage depends on a stamp that changes only when the text of its sources does, so that a build
# folder kept across checkouts is reused after a fresh clone, whose files all carry new dates
STAMPS := $(FLOW_BUILD)/stamps
content_stamp = $(shell mkdir -p $(STAMPS) && sum=$$( { echo $(WINDOW_CHIPS) $(CORE_PERIOD); cat $(2); } | md5sum | cut -d' ' -f1) && \
  { [ "$$(cat $(STAMPS)/$(1) 2>/dev/null)" = "$$sum" ] || echo "$$sum" > $(STAMPS)/$(1); } && echo $(STAMPS)/$(1))

# run STEP SCRIPT: a script's output goes to its log, and its tail to the terminal when it fails
define run_openroad
	@mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	@echo "$(1): openroad $(2)"
	@$(3) openroad -no_splash -exit -threads $(NUM_CORES) $(2) > $(LOGS)/$(1).log 2>&1 || \
	  { tail -40 $(LOGS)/$(1).log; echo "$(1) failed, log in $(LOGS)/$(1).log"; exit 1; }
endef

.PHONY: synth floorplan place clock-tree cts global-route handoff route close fill finish ci-place check-place check-floorplan picture congestion

synth: $(RESULTS)/1_synth.v
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
global-route: $(RESULTS)/5_1_grt.odb
clock-tree: $(RESULTS)/4_1_cts.odb
route: $(RESULTS)/5_route.odb
close: $(CLOSE_LAST:.odb=.spef)
finish: $(RESULTS)/6_final.gds

$(RESULTS)/1_synth.v: $(call content_stamp,1_synth,$(RTL_FILES) flow/synth.tcl)
	@mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	@echo "1_synth: yosys flow/synth.tcl"
	@yosys -q -l $(LOGS)/1_synth.log -c flow/synth.tcl > /dev/null || \
	  { tail -40 $(LOGS)/1_synth.log; echo "1_synth failed, log in $(LOGS)/1_synth.log"; exit 1; }

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.v $(call content_stamp,2_floorplan,flow/floorplan.tcl flow/grid.tcl $(FLOW_SCRIPTS) $(FLOW_SDC))
	$(call run_openroad,2_floorplan,flow/floorplan.tcl)

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(call content_stamp,3_3_place_gp,flow/global_place.tcl $(FLOW_SCRIPTS))
	$(call run_openroad,3_3_place_gp,flow/global_place.tcl)

# spare cells after global placement (plan, section "Spare cells")
SPARES_ODB := $(RESULTS)/3_4_place_spares.odb
$(SPARES_ODB): $(RESULTS)/3_3_place_gp.odb $(call content_stamp,3_4_place_spares,flow/spares.tcl $(FLOW_SCRIPTS))
	$(call run_openroad,3_4_place_spares,flow/spares.tcl)

$(RESULTS)/3_place.odb: $(SPARES_ODB) $(call content_stamp,3_place,flow/detail_place.tcl $(FLOW_SCRIPTS))
	$(call run_openroad,3_place,flow/detail_place.tcl)

$(RESULTS)/4_1_cts.odb: $(RESULTS)/3_place.odb $(call content_stamp,4_1_cts,flow/clock.tcl flow/clock_report.tcl $(FLOW_SCRIPTS) $(FLOW_SDC))
	$(call run_openroad,4_1_cts,flow/clock.tcl)

$(RESULTS)/4_cts.odb: $(RESULTS)/4_1_cts.odb $(call content_stamp,4_cts,flow/clock_repair.tcl $(FLOW_SCRIPTS) $(FLOW_SDC))
	$(call run_openroad,4_cts,flow/clock_repair.tcl)

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(call content_stamp,5_1_grt,flow/global_route.tcl $(FLOW_SCRIPTS))
	$(call run_openroad,5_1_grt,flow/global_route.tcl)

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb $(call content_stamp,5_route,flow/route.tcl $(FLOW_SCRIPTS))
	$(call run_openroad,5_route,flow/route.tcl)

$(RESULTS)/5_route.spef: $(RESULTS)/5_route.odb $(call content_stamp,5_route_spef,flow/extract.tcl flow/spef_date.tcl flow/round_report.tcl $(FLOW_SCRIPTS))
	$(call run_openroad,5_route_spef,flow/extract.tcl,EXTRACT_DB=5_route.odb EXTRACT_SPEF=$(RESULTS)/5_route.spef)

# closing rounds on the routed block, each judged on the extraction of the round before
CLOSE_ROUNDS := 2
CLOSE_LAST := $(RESULTS)/5_3_close_$(CLOSE_ROUNDS).odb

define close_round
$(RESULTS)/5_3_close_$(1).odb: $(2).spef $(call content_stamp,5_3_close_$(1),flow/close.tcl flow/round_report.tcl $(FLOW_SCRIPTS))
	$$(call run_openroad,5_3_close_$(1),flow/close.tcl,CLOSE_ROUND=$(1) CLOSE_INPUT=$(notdir $(2)).odb CLOSE_SPEF=$(2).spef CLOSE_OUTPUT=5_3_close_$(1).odb)

$(RESULTS)/5_3_close_$(1).spef: $(RESULTS)/5_3_close_$(1).odb $(call content_stamp,5_3_close_$(1)_spef,flow/extract.tcl flow/spef_date.tcl flow/round_report.tcl $(FLOW_SCRIPTS))
	$$(call run_openroad,5_3_close_$(1)_spef,flow/extract.tcl,EXTRACT_DB=5_3_close_$(1).odb EXTRACT_SPEF=$(RESULTS)/5_3_close_$(1).spef)
endef
$(eval $(call close_round,1,$(RESULTS)/5_route))
$(foreach round,$(shell seq 2 $(CLOSE_ROUNDS)),$(eval $(call close_round,$(round),$(RESULTS)/5_3_close_$(shell expr $(round) - 1))))

# metal fill after the last closing round (plan, section "Fill")
FILL_ODB := $(RESULTS)/5_4_fill.odb
fill: $(FILL_ODB)
$(FILL_ODB): $(CLOSE_LAST:.odb=.spef) $(call content_stamp,5_4_fill,flow/fill.tcl flow/metal_fill.tcl $(FLOW_SCRIPTS))
	$(call run_openroad,5_4_fill,flow/fill.tcl,FILL_INPUT=$(notdir $(CLOSE_LAST)) FILL_OUTPUT=5_4_fill.odb)

$(RESULTS)/6_final.odb: $(FILL_ODB) $(call content_stamp,6_final,flow/finish.tcl $(FLOW_SCRIPTS))
	$(call run_openroad,6_final,flow/finish.tcl,FINISH_INPUT=5_4_fill.odb)

# the stream merges the routed DEF with the cell and sram layouts, by the kit flow's own klayout scripts
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_GDS := $(PLATFORM_DIR)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds


# the kit flow's stream-out writes the time of writing into the GDS, which is written again without it
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb $(call content_stamp,6_final_gds,flow/gds_no_timestamp.py flow/activ_fill.py)
	@echo "6_final: klayout def2stream"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt --output $(RESULTS)/klayout.lyt \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
	  --reference-dir $(RESULTS) --map-files $(PLATFORM_DIR)/sg13g2.map
	@GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  klayout -zz -rd design_name=nandina_slic -rd in_def=$(RESULTS)/6_final.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_GDS)" -rd seal_file="" -rd out_file=$(basename $@)_stamped.gds \
	  -rd tech_file=$(RESULTS)/klayout.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/6_final_gds.log 2>&1 || \
	  { tail -40 $(LOGS)/6_final_gds.log; echo "6_final failed, log in $(LOGS)/6_final_gds.log"; exit 1; }
	@klayout -zz -rd in_file=$(basename $@)_stamped.gds -rd def_file=$(RESULTS)/6_final.def -rd out_file=$(basename $@)_activ.gds \
	  -rd report=$(REPORTS)/activ_fill.txt -r flow/activ_fill.py >> $(LOGS)/6_final_gds.log 2>&1 || \
	  { tail -20 $(LOGS)/6_final_gds.log; echo "6_final failed, log in $(LOGS)/6_final_gds.log"; exit 1; }
	@klayout -zz -rd in_file=$(basename $@)_activ.gds -rd out_file=$@ -r flow/gds_no_timestamp.py >> $(LOGS)/6_final_gds.log 2>&1 || \
	  { tail -20 $(LOGS)/6_final_gds.log; echo "6_final failed, log in $(LOGS)/6_final_gds.log"; exit 1; }
	@rm -f $(basename $@)_stamped.gds $(basename $@)_activ.gds

# ci: the structural checks in each mode after global placement, then the floorplan check on the placed design
CHECK_DB ?= $(GLOBAL_ODB)
PLACED_DB ?= $(PLACED_ODB)
START_DB ?= $(RESULTS)/2_floorplan.odb

define check_place_with
	@echo "check_place: $(CHECK_DB) with $(1)"
	@CHECK_DB=$(CHECK_DB) CHECK_SDC=$(1) openroad -no_splash -exit -threads $(NUM_CORES) flow/check_place.tcl \
	  > $(LOGS)/check_place_$(basename $(notdir $(1))).log 2>&1 || \
	  { grep -E "FAIL|Error" $(LOGS)/check_place_$(basename $(notdir $(1))).log; exit 1; }

endef

define check_floorplan
	@echo "check_floorplan: $(PLACED_DB), starting from $(START_DB)"
	@CHECK_DB=$(PLACED_DB) START_DB=$(START_DB) openroad -no_splash -exit -threads $(NUM_CORES) flow/check_floorplan.tcl \
	  > $(LOGS)/check_floorplan.log 2>&1 || { grep -E "FAIL|Error" $(LOGS)/check_floorplan.log; exit 1; }
	@grep -E "^starting utilization|^chain|^spares" $(LOGS)/check_floorplan.log
	@grep -A8 "^region" $(LOGS)/check_floorplan.log
endef

ci-place: $(GLOBAL_ODB) $(PLACED_ODB)
	$(foreach sdc,$(MODE_SDC) $(firstword $(FLOW_SDC)),$(call check_place_with,$(sdc)))
	$(check_floorplan)

# the three spare checks are seen to fail on one spare input left untied: stitching, the floorplan check and the
# chain trace of the scan shift simulation
SPARE_TEST := build/selftest/spares
.PHONY: spare-selftest
spare-selftest: $(SPARES_ODB) $(PLACED_ODB)
	@mkdir -p $(SPARE_TEST)
	@CHECK_DB=$(SPARES_ODB) openroad -no_splash -exit -threads $(NUM_CORES) tests/spares/untie_stitch.tcl > $(SPARE_TEST)/stitch.log 2>&1; \
	  grep -q "FLW-0106" $(SPARE_TEST)/stitch.log || { tail -5 $(SPARE_TEST)/stitch.log; echo "stitching passed an untied spare"; exit 1; }
	@grep -h "selftest:\|FLW-0106" $(SPARE_TEST)/stitch.log
	@CHECK_DB=$(PLACED_DB) START_DB=$(START_DB) CHECK_SPARE_UNTIE=1 openroad -no_splash -exit -threads $(NUM_CORES) flow/check_floorplan.tcl \
	  > $(SPARE_TEST)/floorplan.log 2>&1; test $$? -eq 1 && grep -q "^FAIL: spare .* is not tied" $(SPARE_TEST)/floorplan.log || \
	  { tail -5 $(SPARE_TEST)/floorplan.log; echo "the floorplan check passed an untied spare"; exit 1; }
	@grep -h "^selftest:\|^FAIL: spare" $(SPARE_TEST)/floorplan.log
	@echo "read_db $(PLACED_ODB)" > $(SPARE_TEST)/write_verilog.tcl; echo "write_verilog $(SPARE_TEST)/placed.v" >> $(SPARE_TEST)/write_verilog.tcl
	@openroad -no_splash -exit $(SPARE_TEST)/write_verilog.tcl > $(SPARE_TEST)/write_verilog.log 2>&1
	@python3 tb/gate/scan_chains.py untie-spare $(SPARE_TEST)/placed.v $(SPARE_TEST)/untied.v
	@mkdir -p $(SPARE_TEST)/trace; python3 tb/gate/scan_chains.py trace $(SPARE_TEST)/untied.v $(SPARE_TEST)/trace > $(SPARE_TEST)/trace.log; \
	  test $$? -eq 1 && grep -q "^FAIL spare .* is not connected" $(SPARE_TEST)/trace.log || \
	    { tail -5 $(SPARE_TEST)/trace.log; echo "the chain trace passed an untied spare"; exit 1; }
	@grep -h "^FAIL spare" $(SPARE_TEST)/trace.log
	@echo "spare checks: stitching, the floorplan check and the chain trace each fail on an untied spare input"

# the spare checks alone, on any database of the flow (the floorplan check reads placed ones only)
SPARE_DB ?= $(RESULTS)/6_final.odb
.PHONY: check-spares
check-spares:
	@CHECK_DB=$(SPARE_DB) openroad -no_splash -exit -threads $(NUM_CORES) flow/check_spares.tcl > $(LOGS)/check_spares.log 2>&1; \
	  status=$$?; grep -E "^spares|^FAIL|^check_spares" $(LOGS)/check_spares.log; exit $$status

check-place:
	$(foreach sdc,$(MODE_SDC) $(firstword $(FLOW_SDC)),$(call check_place_with,$(sdc)))

check-floorplan:
	$(check_floorplan)

# placement picture, with the global router's overflow when a congestion report is given
PICTURE_DB ?= $(RESULTS)/3_place.odb
CONGESTION ?=

picture:
	@PICTURE_DB=$(PICTURE_DB) PICTURE_SHAPES=$(REPORTS)/picture_shapes.txt \
	  openroad -no_splash -exit -threads $(NUM_CORES) flow/picture.tcl > $(LOGS)/picture.log 2>&1
	@klayout -zz -rd shapes=$(REPORTS)/picture_shapes.txt -rd image=$(REPORTS)/$(basename $(notdir $(PICTURE_DB))).png \
	  -rd width=1500 -rd congestion=$(CONGESTION) -r flow/picture.py
	@echo "picture: $(REPORTS)/$(basename $(notdir $(PICTURE_DB))).png"

# trial global route after placement, for the congestion map; nothing is saved
congestion: $(RESULTS)/3_place.odb
	$(call run_openroad,3_congestion,flow/congestion.tcl)
	@grep -A12 "Final congestion report" $(LOGS)/3_congestion.log

# hand-off views of the routed block: GDS, abstract LEF, a Liberty view and SPEF for each corner, netlist, SDC and
# the pin table; the small ones are committed in handoff/ and held to this build by the sign-off
HANDOFF := build/handoff
handoff: $(HANDOFF)/nandina_slic_pins.csv

$(HANDOFF)/nandina_slic_pins.csv: $(RESULTS)/6_final.gds $(RESULTS)/6_final.odb flow/handoff.tcl flow/spef_date.tcl flow/pin_table.py flow/metal_fill.tcl
	@mkdir -p $(HANDOFF)
	@for corner in slow fast; do \
	  echo "handoff: $$corner"; \
	  HANDOFF_DIR=$(HANDOFF) HANDOFF_CORNER=$$corner HANDOFF_DB=$(RESULTS)/6_final.odb \
	    openroad -no_splash -exit -threads $(NUM_CORES) flow/handoff.tcl > $(LOGS)/handoff_$$corner.log 2>&1 || \
	    { tail -20 $(LOGS)/handoff_$$corner.log; exit 1; }; \
	  echo "handoff: $$corner, metal fill as grounded wires"; \
	  HANDOFF_DIR=$(HANDOFF) HANDOFF_CORNER=$$corner HANDOFF_DB=$(RESULTS)/6_final.odb HANDOFF_VIEW=fill_bound \
	    openroad -no_splash -exit -threads $(NUM_CORES) flow/handoff.tcl > $(LOGS)/handoff_fill_bound_$$corner.log 2>&1 || \
	    { tail -20 $(LOGS)/handoff_fill_bound_$$corner.log; exit 1; }; \
	done
	@cp $(RESULTS)/6_final.gds $(HANDOFF)/nandina_slic.gds
	@python3 flow/pin_table.py $(RESULTS)/6_final.def --sdc constraints/nandina_slic_func.sdc -o $@
	@ls $(HANDOFF)

# repeatability: the placed database of the CI flow, written as DEF, is held to the digest committed in
# flow/place_digest.txt, so that a step whose result follows the checkout path, the environment or the machine fails
# CI; the digest is a generated file, renewed by make place-digest-renew only when the flow changes on purpose
PLACE_DIGEST := flow/place_digest.txt
.PHONY: place-digest place-digest-renew place-digest-selftest

$(RESULTS)/3_place.def: $(PLACED_ODB) flow/write_def.tcl
	@DEF_DB=$< DEF_OUT=$@ openroad -no_splash -exit -threads $(NUM_CORES) flow/write_def.tcl > $(LOGS)/3_place_def.log 2>&1 || \
	  { tail -20 $(LOGS)/3_place_def.log; exit 1; }

place-digest: $(RESULTS)/3_place.def
	@python3 flow/layout_digest.py $< --check $(PLACE_DIGEST)

place-digest-renew: $(RESULTS)/3_place.def
	@python3 flow/layout_digest.py $< --write $(PLACE_DIGEST) \
	  --source "3_place.odb of the CI flow (make ci-place) at WINDOW_CHIPS=$(WINDOW_CHIPS), $(NUM_CORES) threads, written as DEF"

# the check is seen to fail: on a flipped cell, on a DEF without nets and on a missing digest
place-digest-selftest:
	@mkdir -p build/selftest
	@python3 flow/layout_digest.py tests/layout_digest/placed.def --write build/selftest/placed_digest.txt --source selftest > /dev/null
	@python3 flow/layout_digest.py tests/layout_digest/placed.def --check build/selftest/placed_digest.txt > /dev/null
	@python3 flow/layout_digest.py tests/layout_digest/mirrored.def --check build/selftest/placed_digest.txt > /dev/null; test $$? -eq 1
	@python3 flow/layout_digest.py tests/layout_digest/no_nets.def --check build/selftest/placed_digest.txt > /dev/null; test $$? -eq 2
	@python3 flow/layout_digest.py tests/layout_digest/placed.def --check build/selftest/no_digest.txt > /dev/null; test $$? -eq 2
	@echo "layout digest: passes on the same layout, fails on a flipped cell, a DEF without nets and a missing digest"
