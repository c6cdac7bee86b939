DESIGN_TOP := bobbinet
LANES ?= 4
THREADS ?= 8
BUILD_DIR ?= build/bobbinet
FLOW_DIR := flow
FLOW_SDC ?= constraints/bobbinet_flow.sdc
SDC_FILES := $(FLOW_SDC) $(wildcard $(dir $(FLOW_SDC))*.sdc)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_PARAMETERS ?= LANES=$(LANES)

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist \
	RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist

export DESIGN_TOP LANES THREADS BUILD_DIR FLOW_DIR FLOW_SDC RTL_FILES TOP_PARAMETERS
export PLATFORM_DIR SRAM_DIR SRAM_MACROS

# Abc hangs with a long TMPDIR
export TMPDIR := /tmp

OPENROAD := openroad -no_init -exit -threads $(THREADS)
STAGES := $(BUILD_DIR)/stages
REPORTS := $(BUILD_DIR)/reports
LOGS := $(BUILD_DIR)/logs

.PHONY: synth floorplan scan pdn global-place place ci-flow check-floorplan clean-flow test FORCE

synth: $(BUILD_DIR)/1_synth.odb
floorplan: $(BUILD_DIR)/2_floorplan.odb
scan: $(BUILD_DIR)/3_scan.odb
pdn: $(BUILD_DIR)/4_pdn.odb
global-place: $(BUILD_DIR)/5_global_place.odb
place: $(BUILD_DIR)/6_detail_place.odb $(REPORTS)/timing_placed.txt $(REPORTS)/placed.png

# Content stamps
# A stamp is rewritten only when the sha256 of a stage's inputs changes, so a
# fresh checkout with new file dates reruns nothing that is already built.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F) changed"; fi
endef

# Run one stage with its log and run time
define run_stage
	@mkdir -p $(REPORTS) $(LOGS)
	@start=$$(date +%s); \
	$(1) > $(LOGS)/$(2).log 2>&1 || { tail -30 $(LOGS)/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" | tee -a $(REPORTS)/runtimes.txt
endef

COMMON := $(FLOW_DIR)/libraries.tcl

$(STAGES)/synth: FORCE
	$(call stamp,$(RTL_FILES) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/abc.script $(FLOW_DIR)/synth_finish.tcl $(COMMON),$(RTL_FILES) $(TOP_PARAMETERS) $(SRAM_MACROS))

$(STAGES)/floorplan: FORCE
	$(call stamp,$(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/pads.tcl $(FLOW_DIR)/macros.tcl $(FLOW_DIR)/scan_flops.tcl $(COMMON),)

$(STAGES)/scan: FORCE
	$(call stamp,$(FLOW_DIR)/scan_replace.tcl $(FLOW_DIR)/scan_flops.tcl $(COMMON),)

$(STAGES)/pdn: FORCE
	$(call stamp,$(FLOW_DIR)/pdn.tcl $(COMMON),)

$(STAGES)/global_place: FORCE
	$(call stamp,$(FLOW_DIR)/global_place.tcl $(FLOW_DIR)/timing_setup.tcl $(SDC_FILES) $(COMMON),$(FLOW_SDC))

$(STAGES)/detail_place: FORCE
	$(call stamp,$(FLOW_DIR)/detail_place.tcl $(FLOW_DIR)/timing_setup.tcl $(SDC_FILES) $(COMMON),$(FLOW_SDC))

$(STAGES)/report: FORCE
	$(call stamp,$(FLOW_DIR)/report_timing.tcl $(FLOW_DIR)/timing_setup.tcl $(SDC_FILES) $(COMMON),$(FLOW_SDC))

$(STAGES)/picture: FORCE
	$(call stamp,$(FLOW_DIR)/layout_picture.py,)

$(BUILD_DIR)/1_synth.odb: $(STAGES)/synth
	$(call run_stage,yosys -c $(FLOW_DIR)/synth.tcl,1_1_yosys)
	$(call run_stage,$(OPENROAD) $(FLOW_DIR)/synth_finish.tcl,1_synth)
	@grep "cells without" $(REPORTS)/synth_cells.txt

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/1_synth.odb $(STAGES)/floorplan
	$(call run_stage,$(OPENROAD) $(FLOW_DIR)/floorplan.tcl,2_floorplan)
	@cat $(REPORTS)/floorplan.txt

$(BUILD_DIR)/3_scan.odb: $(BUILD_DIR)/2_floorplan.odb $(STAGES)/scan
	$(call run_stage,$(OPENROAD) $(FLOW_DIR)/scan_replace.tcl,3_scan)

$(BUILD_DIR)/4_pdn.odb: $(BUILD_DIR)/3_scan.odb $(STAGES)/pdn
	$(call run_stage,$(OPENROAD) $(FLOW_DIR)/pdn.tcl,4_pdn)

$(BUILD_DIR)/5_global_place.odb: $(BUILD_DIR)/4_pdn.odb $(STAGES)/global_place
	$(call run_stage,$(OPENROAD) $(FLOW_DIR)/global_place.tcl,5_global_place)

$(BUILD_DIR)/6_detail_place.odb: $(BUILD_DIR)/5_global_place.odb $(STAGES)/detail_place
	$(call run_stage,$(OPENROAD) $(FLOW_DIR)/detail_place.tcl,6_detail_place)

$(REPORTS)/timing_placed.txt: $(BUILD_DIR)/6_detail_place.odb $(STAGES)/report
	$(call run_stage,$(OPENROAD) $(FLOW_DIR)/report_timing.tcl,report_timing)
	@grep -A12 "^worst slack" $@

$(REPORTS)/placed.png: $(BUILD_DIR)/6_detail_place.odb $(STAGES)/picture
	$(call run_stage,klayout -zz -r $(FLOW_DIR)/layout_picture.py,layout_picture)

# CI
# Runs through global placement and stops on an unconstrained endpoint, an
# SDC object that matches nothing, an illegal macro or an unconnected supply.
ci-flow: $(BUILD_DIR)/5_global_place.odb
	@mkdir -p $(LOGS)
	@status=0; \
	$(OPENROAD) $(FLOW_DIR)/ci_checks.tcl > $(LOGS)/ci_checks.log 2>&1 || status=1; \
	grep -E "^ci-flow|^unconnected" $(LOGS)/ci_checks.log; \
	if awk '/^ci-flow: reading the SDC/ {on = 1} /^ci-flow: SDC read/ {on = 0} on && /(WARNING|ERROR) STA/' \
		$(LOGS)/ci_checks.log | grep .; then echo "ci-flow: FAIL the SDC names objects that do not exist"; status=1; fi; \
	openroad -python -exit scripts/check_floorplan.py $(BUILD_DIR)/5_global_place.odb \
		> $(LOGS)/check_floorplan.log 2>&1 || status=1; \
	grep -E "MISS|^floorplan check" $(LOGS)/check_floorplan.log; \
	exit $$status

check-floorplan: $(BUILD_DIR)/6_detail_place.odb
	@mkdir -p $(LOGS)
	@status=0; \
	openroad -python -exit scripts/check_floorplan.py $(BUILD_DIR)/6_detail_place.odb \
		> $(LOGS)/check_floorplan.log 2>&1 || status=1; \
	grep -E " (ok|MISS)$$|^floorplan check|^utilization with|^standard cells|^    " $(LOGS)/check_floorplan.log; \
	exit $$status

clean-flow:
	rm -rf $(BUILD_DIR)

FORCE:

# Test command of the README and CI
test:
	@bash scripts/run_tests.sh
