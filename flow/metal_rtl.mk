METAL := build/metal1
METAL_REVISIONS := base eco
METAL_CONFIG := eco/bench_metal1.toml
METAL_THREADS := 4
METAL_PATCHES := eco/slic_ahb_regs.patch eco/tb.patch
METAL_LATE_PATCH := eco/slic_ahb_regs_late_change.patch
METAL_RTL := rtl/slic_pkg.sv $(filter-out rtl/slic_pkg.sv,$(sort $(wildcard rtl/*.sv)))
METAL_SOURCES := $(METAL_RTL) $(wildcard tb/*.sv) tb/pending $(METAL_PATCHES) $(METAL_LATE_PATCH)

# core clock as a multiple of the chip rate, extra patches and synthesis folder of each revision
METAL_MULTIPLE_base := 31
METAL_MULTIPLE_eco := 32
METAL_EXTRA_base :=
METAL_EXTRA_eco := $(METAL_LATE_PATCH)
METAL_SYNTH_base := metal1
METAL_SYNTH_eco := eco_metal1

# runs that hold the VERSION checks, and so must fail on the unchanged rtl/
METAL_VERSION_RUNS := test=ahb test=resets,seed=1 test=resets,seed=2

# the late change kept the base's netlist and closed 122.88 MHz by timing ECO rounds, so both metal
# revisions are synthesized at the base's period
METAL_CORE_PERIOD := 8.4005
METAL_SYNTH_RESULTS := build/flow/results/ihp-sg13g2/nandina_slic

WINDOW_CHIPS ?= 16
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

.PHONY: metal-bench $(foreach step,copy design bench unpatched synth,$(METAL_REVISIONS:%=metal-$(step)-%))

# one sign-off at a time, each with its own thread limit
.NOTPARALLEL: metal-bench

metal-bench: $(METAL_REVISIONS:%=metal-bench-%) $(METAL_REVISIONS:%=metal-unpatched-%)
	@echo "metal-bench: both revisions pass their bench, and the unchanged rtl/ fails it on the VERSION checks alone"

# patched copies
$(METAL_REVISIONS:%=metal-copy-%): metal-copy-%: $(METAL)/%/copied

$(METAL_REVISIONS:%=$(METAL)/%/copied): $(METAL)/%/copied: $(METAL_SOURCES)
	@rm -rf $(METAL)/$* && mkdir -p $(METAL)/$*/rtl $(METAL)/$*/tb
	@cp rtl/*.sv $(METAL)/$*/rtl/ && cp -R tb/. $(METAL)/$*/tb/
	@for patch in $(METAL_PATCHES) $(METAL_EXTRA_$*); do \
	  echo "$*: patch $$patch"; \
	  patch -s -p1 -d $(METAL)/$* --fuzz=0 --batch --no-backup-if-mismatch -r - < $$patch || \
	    { echo "$$patch does not apply to the $* copy of rtl/ and tb/"; exit 1; }; \
	done
	@touch $@

# design descriptions
$(METAL_REVISIONS:%=metal-design-%): metal-design-%: $(METAL)/%/design.json $(METAL)/unpatched_%/design.json

$(METAL_REVISIONS:%=$(METAL)/%/design.json): $(METAL)/%/design.json: $(METAL)/%/copied design.json eco/metal_design.py
	python3 eco/metal_design.py --rtl $(METAL)/$*/rtl --tb $(METAL)/$*/tb --multiple $(METAL_MULTIPLE_$*) --out $@

# the patched bench against the unchanged rtl/
$(METAL_REVISIONS:%=$(METAL)/unpatched_%/design.json): $(METAL)/unpatched_%/design.json: $(METAL)/%/copied design.json eco/metal_design.py
	python3 eco/metal_design.py --rtl rtl --tb $(METAL)/$*/tb --multiple $(METAL_MULTIPLE_$*) --out $@

# benches
metal_signoff = signoff run $(METAL_CONFIG) -D revision=$(1) --only design,bench --out $(METAL)/signoff/bench_$(1) -j $(METAL_THREADS)

$(METAL_REVISIONS:%=metal-bench-%): metal-bench-%: $(METAL)/%/design.json
	$(call metal_signoff,$*)
	@python3 eco/bench_verdict.py $(METAL)/signoff/bench_$*

# signoff ends with exit 1 when a check fails, and with 2 when it cannot read the configuration
$(METAL_REVISIONS:%=metal-unpatched-%): metal-unpatched-%: $(METAL)/unpatched_%/design.json
	@echo "unchanged rtl/ with the $* bench, which must fail"
	@$(call metal_signoff,unpatched_$*); status=$$?; \
	  [ $$status -eq 1 ] || { echo "signoff ended with exit $$status, where the bench must fail with 1"; exit 1; }
	@python3 eco/bench_verdict.py $(METAL)/signoff/bench_unpatched_$* --fail $(METAL_VERSION_RUNS) --word VERSION

# synthesis of the patched rtl
define metal_synth
	@mkdir -p $(dir $@) $(METAL)/synth/$(1)
	@echo "$(1): yosys flow/synth.tcl on $(METAL)/$(1)/rtl"
	@RTL_FILES="$(METAL_RTL:rtl/%=$(METAL)/$(1)/rtl/%)" RESULTS_DIR=$(dir $@) REPORTS_DIR=$(METAL)/synth/$(1) \
	  WINDOW_CHIPS=$(WINDOW_CHIPS) CORE_PERIOD=$(METAL_CORE_PERIOD) \
	  yosys -q -l $(METAL)/synth/$(1)/1_synth.log -c flow/synth.tcl > /dev/null || \
	  { tail -40 $(METAL)/synth/$(1)/1_synth.log; echo "$(1): synthesis failed, log in $(METAL)/synth/$(1)/1_synth.log"; exit 1; }
	@echo "$(1): $@, $$(awk '/cells$$/ { cells = $$1 } END { print cells }' $(METAL)/synth/$(1)/synth_stat.txt) cells"
endef

metal-synth-base: $(METAL_SYNTH_RESULTS)/$(METAL_SYNTH_base)/1_synth.v
metal-synth-eco: $(METAL_SYNTH_RESULTS)/$(METAL_SYNTH_eco)/1_synth.v

$(METAL_SYNTH_RESULTS)/$(METAL_SYNTH_base)/1_synth.v: $(METAL)/base/copied flow/synth.tcl
	$(call metal_synth,base)

$(METAL_SYNTH_RESULTS)/$(METAL_SYNTH_eco)/1_synth.v: $(METAL)/eco/copied flow/synth.tcl
	$(call metal_synth,eco)
