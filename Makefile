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

.PHONY: synth floorplan scan pdn global-place place scan-stitch scan-order check-chains scan-sim cts hold-step route final gds signoff own-checks ci-flow check-floorplan clean-flow test FORCE

synth: $(BUILD_DIR)/1_synth.odb
floorplan: $(BUILD_DIR)/2_floorplan.odb
scan: $(BUILD_DIR)/3_scan.odb
pdn: $(BUILD_DIR)/4_pdn.odb
global-place: $(BUILD_DIR)/5_global_place.odb
scan-stitch: $(BUILD_DIR)/5_1_scan_stitch.odb
scan-order: $(BUILD_DIR)/6_1_scan_order.odb
place: $(BUILD_DIR)/6_1_scan_order.odb $(REPORTS)/timing_placed.txt $(REPORTS)/placed.png
cts: $(BUILD_DIR)/7_hold.odb
route: $(BUILD_DIR)/9_detail_route.odb
final: $(BUILD_DIR)/10_final.odb
gds: $(BUILD_DIR)/10_final.gds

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
	$(call stamp,$(FLOW_DIR)/global_place.tcl $(FLOW_DIR)/timing_setup.tcl $(FLOW_DIR)/wire_rc.tcl $(SDC_FILES) $(COMMON),$(FLOW_SDC))

$(STAGES)/scan_stitch: FORCE
	$(call stamp,$(FLOW_DIR)/scan_stitch.tcl $(COMMON),)

$(STAGES)/detail_place: FORCE
	$(call stamp,$(FLOW_DIR)/detail_place.tcl $(FLOW_DIR)/placement_procs.tcl $(FLOW_DIR)/sram_pins.tcl $(FLOW_DIR)/gate_enables.tcl $(FLOW_DIR)/clock_gates.tcl $(FLOW_DIR)/clock_procs.tcl $(FLOW_DIR)/timing_setup.tcl $(FLOW_DIR)/wire_rc.tcl $(SDC_FILES) $(COMMON),$(FLOW_SDC))

$(STAGES)/scan_order: FORCE
	$(call stamp,$(FLOW_DIR)/scan_reorder.tcl $(FLOW_DIR)/scan_reorder.py $(FLOW_DIR)/timing_setup.tcl $(FLOW_DIR)/wire_rc.tcl $(SDC_FILES) $(COMMON),$(FLOW_SDC))

$(STAGES)/cts: FORCE
	$(call stamp,$(FLOW_DIR)/cts.tcl $(FLOW_DIR)/placement_procs.tcl $(FLOW_DIR)/clock_procs.tcl $(FLOW_DIR)/clock_balance.tcl $(FLOW_DIR)/timing_setup.tcl $(FLOW_DIR)/wire_rc.tcl $(SDC_FILES) $(COMMON),$(FLOW_SDC))

# Hold repair, one session for each mode and corner
HOLD_STEPS := func:slow func:fast scan_shift:fast scan_shift:slow scan_capture:fast \
	scan_capture:slow scan_transition:fast scan_transition:slow mbist:fast jtag:fast
# The routed database is also repaired at the typical corner. Sign-off read 11
# hold misses there (-0.053 ns) on paths that passed at fast, since the clock
# wires' share of the skew changes with the corner.
ECO_HOLD_STEPS := $(HOLD_STEPS) func:typ
# The second round's margin only covers the difference between the flow's
# extraction and sign-off's
ECO_HOLD_MARGIN_2 := 0.03

$(STAGES)/hold: FORCE
	$(call stamp,$(FLOW_DIR)/hold_mode.tcl $(FLOW_DIR)/placement_procs.tcl $(FLOW_DIR)/wire_rc.tcl $(SDC_FILES),$(HOLD_STEPS))

$(STAGES)/global_route: FORCE
	$(call stamp,$(FLOW_DIR)/global_route.tcl $(FLOW_DIR)/placement_procs.tcl $(FLOW_DIR)/sram_pins.tcl $(FLOW_DIR)/timing_setup.tcl $(FLOW_DIR)/wire_rc.tcl $(SDC_FILES) $(COMMON),$(FLOW_SDC))

$(STAGES)/detail_route: FORCE
	$(call stamp,$(FLOW_DIR)/detail_route.tcl $(COMMON),)

$(STAGES)/eco: FORCE
	$(call stamp,$(FLOW_DIR)/eco_prepare.tcl $(FLOW_DIR)/eco_setup.tcl $(FLOW_DIR)/sram_pins.tcl $(FLOW_DIR)/placement_procs.tcl $(FLOW_DIR)/hold_mode.tcl $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/supplies.tcl $(FLOW_DIR)/timing_setup.tcl $(FLOW_DIR)/wire_rc.tcl $(SDC_FILES) $(COMMON),$(ECO_HOLD_STEPS) $(ECO_HOLD_MARGIN_2))

$(STAGES)/final: FORCE
	$(call stamp,$(FLOW_DIR)/final.tcl $(FLOW_DIR)/supplies.tcl $(FLOW_DIR)/timing_setup.tcl $(FLOW_DIR)/wire_rc.tcl $(SDC_FILES) $(COMMON),$(FLOW_SDC))

$(STAGES)/report: FORCE
	$(call stamp,$(FLOW_DIR)/report_timing.tcl $(FLOW_DIR)/timing_setup.tcl $(FLOW_DIR)/wire_rc.tcl $(SDC_FILES) $(COMMON),$(FLOW_SDC))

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

# Scan chains, with the scan-inserted netlist and the chain order file
$(BUILD_DIR)/5_1_scan_stitch.odb: $(BUILD_DIR)/5_global_place.odb $(STAGES)/scan_stitch
	$(call run_stage,$(OPENROAD) $(FLOW_DIR)/scan_stitch.tcl,5_1_scan_stitch)
	@grep "^chain" $(LOGS)/5_1_scan_stitch.log

# Shift simulation through every chain, on the scan-inserted netlist by default
SCAN_NETLIST ?= $(BUILD_DIR)/6_1_scan_order.v

scan-sim: $(BUILD_DIR)/6_1_scan_order.odb
	bash scripts/scan_shift_sim.sh $(SCAN_NETLIST) $(BUILD_DIR)/scan_chains.txt $(BUILD_DIR)/scan_shift_sim

check-chains: $(BUILD_DIR)/6_1_scan_order.odb
	openroad -python -exit scripts/check_chains.py $(BUILD_DIR)/6_1_scan_order.odb $(BUILD_DIR)/scan_chains.txt

$(BUILD_DIR)/6_detail_place.odb: $(BUILD_DIR)/5_1_scan_stitch.odb $(STAGES)/detail_place
	$(call run_stage,$(OPENROAD) $(FLOW_DIR)/detail_place.tcl,6_detail_place)

# Chains reordered by placement, with a planned scan-enable tree
$(BUILD_DIR)/6_1_scan_order.odb: $(BUILD_DIR)/6_detail_place.odb $(STAGES)/scan_order
	$(call run_stage,$(OPENROAD) $(FLOW_DIR)/scan_reorder.tcl,6_1_scan_order)
	@grep -E "^chain|^scan enable" $(LOGS)/6_1_scan_order.log

$(BUILD_DIR)/7_cts.odb: $(BUILD_DIR)/6_1_scan_order.odb $(STAGES)/cts
	$(call run_stage,CTS_INPUT=6_1_scan_order.odb $(OPENROAD) $(FLOW_DIR)/cts.tcl,7_cts)

$(BUILD_DIR)/7_hold.odb: $(BUILD_DIR)/7_cts.odb $(STAGES)/hold
	@cp $(BUILD_DIR)/7_cts.odb $(BUILD_DIR)/7_hold_work.odb
	@for step in $(HOLD_STEPS); do \
		mode=$${step%:*}; corner=$${step#*:}; \
		$(MAKE) --no-print-directory hold-step MODE=$$mode CORNER=$$corner || exit 1; \
	done
	@mv $(BUILD_DIR)/7_hold_work.odb $@

# One hold session; ECO=1 runs it on the routed database, ROUND=2 after the
# ECO's routing with the smaller margin HOLD_MARGIN
HOLD_LOG = $(if $(ECO),9_$(or $(ROUND),1)_eco_hold,7_hold)_$(MODE)_$(CORNER)

hold-step:
	$(call run_stage,$(if $(ECO),ECO=1) $(if $(HOLD_MARGIN),HOLD_MARGIN=$(HOLD_MARGIN)) MODE=$(MODE) CORNER=$(CORNER) $(OPENROAD) $(FLOW_DIR)/hold_mode.tcl,$(HOLD_LOG))
	@grep -A1 "^after repair" $(LOGS)/$(HOLD_LOG).log | tail -1

$(BUILD_DIR)/8_global_route.odb: $(BUILD_DIR)/7_hold.odb $(STAGES)/global_route
	$(call run_stage,$(OPENROAD) $(FLOW_DIR)/global_route.tcl,8_global_route)
	@awk '/Final congestion report/ {on = 1} on && /^Total[ \t]+[0-9]+[ \t]+[0-9]+/ {print "global route overflow " $$NF; found = 1; bad = ($$NF != 0)} \
		END {exit !found || bad}' $(LOGS)/8_global_route.log || { mv $@ $(BUILD_DIR)/8_global_route_overflow.odb; exit 1; }

$(BUILD_DIR)/9_detail_route.odb: $(BUILD_DIR)/8_global_route.odb $(STAGES)/detail_route
	$(call run_stage,$(OPENROAD) $(FLOW_DIR)/detail_route.tcl,9_detail_route)

# ECO on the routed database: SRAM pin and setup repair, then one hold session
# for each mode and corner, each inside an incremental global routing, then
# the diodes and the detailed routing of every net inside its guides
$(BUILD_DIR)/9_1_eco.odb: $(BUILD_DIR)/9_detail_route.odb $(STAGES)/eco
	$(call run_stage,$(OPENROAD) $(FLOW_DIR)/eco_prepare.tcl,9_1_eco_prepare)
	$(call run_stage,$(OPENROAD) $(FLOW_DIR)/eco_setup.tcl,9_1_eco_setup)
	@for step in $(ECO_HOLD_STEPS); do \
		mode=$${step%:*}; corner=$${step#*:}; \
		$(MAKE) --no-print-directory hold-step ECO=1 MODE=$$mode CORNER=$$corner || exit 1; \
	done
	$(call run_stage,ECO_OUTPUT=9_1_eco.odb $(OPENROAD) $(FLOW_DIR)/eco.tcl,9_1_eco)
	@grep -E "^(nets changed by the ECO|nets routed again|antenna diodes|antenna nets after)" $(LOGS)/9_1_eco.log

# Second round, on the extraction of the ECO's routing: the diodes and the new
# routing come after the first round's hold sessions, and the hold sessions
# see one corner at a time, so their delay cells can take a slow-corner setup
# path past its limit (-0.898 ns in runW, two delay cells on a hysteresis
# partial product). Setup sizing runs again, then the hold sessions with a
# smaller margin. The routing runs again only if this round changes a cell or
# a net.
$(STAGES)/eco_2: FORCE
	$(call stamp,$(FLOW_DIR)/eco_resize.tcl,)

$(BUILD_DIR)/9_2_eco.odb: $(BUILD_DIR)/9_1_eco.odb $(STAGES)/eco $(STAGES)/eco_2
	$(call run_stage,ECO_INPUT=9_1_eco.odb $(OPENROAD) $(FLOW_DIR)/eco_prepare.tcl,9_2_eco_prepare)
	$(call run_stage,$(OPENROAD) $(FLOW_DIR)/eco_resize.tcl,9_2_eco_resize)
	@for step in $(ECO_HOLD_STEPS); do \
		mode=$${step%:*}; corner=$${step#*:}; \
		$(MAKE) --no-print-directory hold-step ECO=1 ROUND=2 HOLD_MARGIN=$(ECO_HOLD_MARGIN_2) MODE=$$mode CORNER=$$corner || exit 1; \
	done
	$(call run_stage,ECO_OUTPUT=9_2_eco.odb $(OPENROAD) $(FLOW_DIR)/eco.tcl,9_2_eco)
	@grep -E "^(nets changed by the ECO|nets routed again|routing kept|antenna diodes|antenna nets after)" $(LOGS)/9_2_eco.log

$(BUILD_DIR)/10_final.odb: $(BUILD_DIR)/9_2_eco.odb $(STAGES)/final
	$(call run_stage,$(OPENROAD) $(FLOW_DIR)/final.tcl,10_final)

$(STAGES)/gds: FORCE
	$(call stamp,$(FLOW_DIR)/stream_out.py,)

$(BUILD_DIR)/10_final.gds: $(BUILD_DIR)/10_final.odb $(STAGES)/gds
	$(call run_stage,klayout -zz -r $(FLOW_DIR)/stream_out.py -rd def_file=$(BUILD_DIR)/10_final.def -rd gds_file=$@,10_gds)

# Sign-off
# Rebuilds whatever is missing or out of date, then runs the sign-off command
# on every check and the project's own scripts. Both always run; the target
# fails when either does.
SIGNOFF_OUT ?= build/signoff/bobbinet
# Every whole run writes its figures to runs/signoff.csv, which is committed
# from the closing and the release runs. The release run adds --release.
SIGNOFF_FLAGS ?= --record

signoff: $(BUILD_DIR)/10_final.gds
	@status=0; \
	signoff run signoff/bobbinet.toml -D build=$(BUILD_DIR) -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) 2>&1 | tee $(LOGS)/signoff.log; \
	tail -1 $(LOGS)/signoff.log | grep -qE "^SIGNOFF (PASS|OPEN)" || status=1; \
	bash scripts/own_checks.sh || status=1; \
	exit $$status

own-checks: $(BUILD_DIR)/10_final.odb
	bash scripts/own_checks.sh

$(REPORTS)/timing_placed.txt: $(BUILD_DIR)/6_detail_place.odb $(STAGES)/report
	$(call run_stage,$(OPENROAD) $(FLOW_DIR)/report_timing.tcl,report_timing)
	@grep -A12 "^worst slack" $@

$(REPORTS)/placed.png: $(BUILD_DIR)/6_detail_place.odb $(STAGES)/picture
	$(call run_stage,klayout -zz -r $(FLOW_DIR)/layout_picture.py,layout_picture)

# CI
# Runs through global placement and scan stitching, and stops on an
# unconstrained endpoint, an SDC object that matches nothing, an illegal macro,
# an unconnected supply, a floorplan target or a broken or unbalanced chain.
ci-flow: $(BUILD_DIR)/5_1_scan_stitch.odb
	@mkdir -p $(LOGS)
	@status=0; \
	$(OPENROAD) $(FLOW_DIR)/ci_checks.tcl > $(LOGS)/ci_checks.log 2>&1 || status=1; \
	grep -E "^ci-flow|^unconnected" $(LOGS)/ci_checks.log; \
	if awk '/^ci-flow: reading the SDC/ {on = 1} /^ci-flow: SDC read/ {on = 0} on && /(WARNING|ERROR) STA/' \
		$(LOGS)/ci_checks.log | grep .; then echo "ci-flow: FAIL the SDC names objects that do not exist"; status=1; fi; \
	openroad -python -exit scripts/check_floorplan.py $(BUILD_DIR)/5_1_scan_stitch.odb \
		> $(LOGS)/check_floorplan.log 2>&1 || status=1; \
	grep -E "MISS|^floorplan check" $(LOGS)/check_floorplan.log; \
	openroad -python -exit scripts/check_chains.py --structure-only $(BUILD_DIR)/5_1_scan_stitch.odb \
		$(BUILD_DIR)/scan_chains.txt > $(LOGS)/check_chains.log 2>&1 || status=1; \
	grep -E "^scan" $(LOGS)/check_chains.log; \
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

# Hand-off views (last, so that its targets are never the default)
include flow/handoff.mk
