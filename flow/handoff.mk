# Hand-off views

HANDOFF := $(BUILD_DIR)/handoff
HANDOFF_WORK := $(BUILD_DIR)/handoff_work
HANDOFF_COMMITTED := handoff
HANDOFF_MODES := func scan_shift scan_capture scan_transition mbist jtag
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_SDC_DIR := $(dir $(FLOW_SDC))

HANDOFF_TEXT := $(HANDOFF)/bobbinet.lef \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/bobbinet_$(mode).sdc) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/bobbinet_$(corner).lib) \
	$(HANDOFF)/bobbinet_scan_chains.txt
HANDOFF_VIEWS := $(HANDOFF)/bobbinet.gds $(HANDOFF)/bobbinet.v $(HANDOFF)/bobbinet_lvs.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/bobbinet_$(corner).spef) $(HANDOFF_TEXT)

.PHONY: handoff handoff-update

# An existing database is taken as it is with
# make handoff BUILD_DIR=DIR -o DIR/10_final.odb -o DIR/10_final.gds
handoff: $(HANDOFF_VIEWS)

# The rebuilt check compares the committed views with these
signoff: handoff

$(STAGES)/handoff_views: FORCE
	$(call stamp,$(FLOW_DIR)/handoff_views.tcl,)

$(STAGES)/handoff_spef: FORCE
	$(call stamp,$(FLOW_DIR)/handoff_spef.tcl,)

$(STAGES)/handoff_sdc: FORCE
	$(call stamp,$(FLOW_DIR)/handoff_sdc.tcl $(FLOW_DIR)/handoff_sdc_check.tcl $(SDC_FILES) $(COMMON),)

$(STAGES)/handoff_model: FORCE
	$(call stamp,$(FLOW_DIR)/handoff_model.tcl,$(SRAM_MACROS))

$(STAGES)/handoff_chains: FORCE
	$(call stamp,scripts/chain_order.py,)

# Layout, as sign-off judges it
$(HANDOFF)/bobbinet.gds: $(BUILD_DIR)/10_final.gds
	@mkdir -p $(@D)
	cp $< $@

# Netlists and abstract
$(HANDOFF)/bobbinet.v $(HANDOFF)/bobbinet_lvs.v $(HANDOFF)/bobbinet.lef &: $(BUILD_DIR)/10_final.odb $(STAGES)/handoff_views
	@mkdir -p $(HANDOFF)
	$(call run_stage,$(OPENROAD) $(FLOW_DIR)/handoff_views.tcl,handoff_views)

# Parasitics
$(HANDOFF)/bobbinet_%.spef: $(BUILD_DIR)/10_final.odb $(STAGES)/handoff_spef
	@mkdir -p $(@D)
	$(call run_stage,CORNER=$* $(OPENROAD) $(FLOW_DIR)/handoff_spef.tcl,handoff_spef_$*)

# Constraints
# Each mode's SDC with its sourced files put in place. Both it and the original
# are read on the database and written back by the timer, and the two must agree.
$(HANDOFF)/bobbinet_%.sdc: $(BUILD_DIR)/10_final.odb $(STAGES)/handoff_sdc
	@mkdir -p $(@D) $(HANDOFF_WORK)
	tclsh $(FLOW_DIR)/handoff_sdc.tcl $(HANDOFF_SDC_DIR)$*.sdc $(HANDOFF_WORK)/$*.sdc
	$(call run_stage,SDC=$(HANDOFF_SDC_DIR)$*.sdc OUT=$(HANDOFF_WORK)/$*_signed_timer.sdc \
		$(OPENROAD) $(FLOW_DIR)/handoff_sdc_check.tcl,handoff_sdc_$*_signed)
	$(call run_stage,SDC=$(HANDOFF_WORK)/$*.sdc OUT=$(HANDOFF_WORK)/$*_handoff_timer.sdc \
		$(OPENROAD) $(FLOW_DIR)/handoff_sdc_check.tcl,handoff_sdc_$*)
	@cmp $(HANDOFF_WORK)/$*_signed_timer.sdc $(HANDOFF_WORK)/$*_handoff_timer.sdc \
		|| { echo "handoff: the $* SDC reads differently from $(HANDOFF_SDC_DIR)$*.sdc"; exit 1; }
	@cp $(HANDOFF_WORK)/$*.sdc $@

# Timing models, one session a corner
$(HANDOFF)/bobbinet_%.lib: $(HANDOFF)/bobbinet_%.spef $(HANDOFF)/bobbinet_func.sdc $(STAGES)/handoff_model
	$(call run_stage,CORNER=$* $(OPENROAD) $(FLOW_DIR)/handoff_model.tcl,handoff_model_$*)
	@grep -E "^(worst slack|set_driving|generated clock)" $(LOGS)/handoff_model_$*.log

# Scan chains, traced in the database against the stitch's chain file
$(HANDOFF)/bobbinet_scan_chains.txt: $(BUILD_DIR)/10_final.odb $(HANDOFF)/bobbinet_scan_shift.sdc $(STAGES)/handoff_chains
	$(call run_stage,openroad -python -exit scripts/chain_order.py $(BUILD_DIR)/10_final.odb \
		$(BUILD_DIR)/scan_chains.txt $(HANDOFF)/bobbinet_scan_shift.sdc $@,handoff_chains)
	@grep "^chain" $(LOGS)/handoff_chains.log

# Committed copy
# Only this target writes handoff/, and sign-off's rebuilt check compares that
# copy with the views of the database it judges.
handoff-update: $(HANDOFF_TEXT)
	@mkdir -p $(HANDOFF_COMMITTED)
	cp $^ $(HANDOFF_COMMITTED)/
