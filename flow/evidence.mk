# report excerpts and pictures for a run record, from a finished flow and sign-off run
RESULTS ?= build/flow/results/ihp-sg13g2/nandina_slic/base
REPORTS ?= build/flow/reports/ihp-sg13g2/nandina_slic/base
LOGS ?= build/flow/logs/ihp-sg13g2/nandina_slic/base
NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export RESULTS_DIR ?= $(RESULTS)
export REPORTS_DIR ?= $(REPORTS)
export NUM_CORES FLOW_HOME PDK_ROOT

SIGNOFF_DIR ?= build/signoff/nandina_slic
EVIDENCE ?= build/evidence
EVIDENCE_WORK ?= $(REPORTS)
EVIDENCE_DB ?= $(RESULTS)/6_final.odb
EVIDENCE_SPEF ?= $(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef
EVIDENCE_PATH_COUNT ?= 10
EVIDENCE_NAME := $(basename $(notdir $(EVIDENCE_DB)))
CONGESTION_REPORT := $(REPORTS)/congestion_route.rpt

.PHONY: evidence excerpts evidence-pictures

evidence: excerpts evidence-pictures

excerpts:
	@python3 flow/excerpts.py --signoff $(SIGNOFF_DIR) --reports $(REPORTS) --logs $(LOGS) $(EVIDENCE)/excerpts

# the congestion report is drawn only when it has entries and is newer than the stage before global route,
# since the router leaves an old report in place when it ends without overflow
evidence-pictures:
	@mkdir -p $(EVIDENCE) $(EVIDENCE_WORK)
	@echo "evidence: openroad flow/path_picture.tcl on $(EVIDENCE_DB)"
	@PICTURE_DB=$(EVIDENCE_DB) PICTURE_SPEF=$(EVIDENCE_SPEF) PICTURE_PATH_COUNT=$(EVIDENCE_PATH_COUNT) \
	  PICTURE_SHAPES=$(EVIDENCE_WORK)/$(EVIDENCE_NAME)_shapes.txt PICTURE_PATHS=$(EVIDENCE_WORK)/$(EVIDENCE_NAME)_paths.txt \
	  openroad -no_splash -exit -threads $(NUM_CORES) flow/path_picture.tcl > $(EVIDENCE_WORK)/path_picture.log 2>&1 || \
	  { tail -20 $(EVIDENCE_WORK)/path_picture.log; exit 1; }
	@klayout -zz -rd shapes=$(EVIDENCE_WORK)/$(EVIDENCE_NAME)_shapes.txt -rd width=1500 \
	  -rd title="$(EVIDENCE_NAME), cells by unit (flow/picture.py)" -rd image=$(EVIDENCE)/$(EVIDENCE_NAME).png -r flow/picture.py
	@klayout -zz -rd shapes=$(EVIDENCE_WORK)/$(EVIDENCE_NAME)_shapes.txt -rd paths=$(EVIDENCE_WORK)/$(EVIDENCE_NAME)_paths.txt \
	  -rd cells=pale -rd width=1500 -rd image=$(EVIDENCE)/$(EVIDENCE_NAME)_setup_paths.png \
	  -rd title="$(EVIDENCE_NAME), $(EVIDENCE_PATH_COUNT) worst setup paths, func mode, slow corner, $(if $(EVIDENCE_SPEF),parasitics $(notdir $(EVIDENCE_SPEF)),placement parasitics) (flow/path_picture.tcl)" \
	  -r flow/picture.py
	@if [ -s $(CONGESTION_REPORT) ] && [ $(CONGESTION_REPORT) -nt $(LOGS)/4_cts.log ] && grep -q "bbox" $(CONGESTION_REPORT); then \
	  klayout -zz -rd shapes=$(EVIDENCE_WORK)/$(EVIDENCE_NAME)_shapes.txt -rd congestion=$(CONGESTION_REPORT) -rd cells=pale \
	    -rd width=1500 -rd title="global route overflow, $(notdir $(CONGESTION_REPORT)) (flow/picture.py)" \
	    -rd image=$(EVIDENCE)/$(EVIDENCE_NAME)_overflow.png -r flow/picture.py || exit 1; \
	else \
	  echo "evidence: no overflow map, $(CONGESTION_REPORT) is missing, empty or older than $(LOGS)/4_cts.log"; \
	fi
	@ls -l $(EVIDENCE)/$(EVIDENCE_NAME)*.png
