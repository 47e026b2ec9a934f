# ----------------------------------------------------------------------------
# handoff.mk: integration views and their checks
# ----------------------------------------------------------------------------

# Included by the Makefile after back_end.mk, whose final views these rules
# take as they stand in build/final

HANDOFF         := $(BUILD)/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES   := func shift
HANDOFF_COMMON  := flow/handoff_settings.tcl flow/back_end_settings.tcl $(FLOW_COMMON)

# Sign-off names of the corners
corner_name_slow := slow_1p08V_125C
corner_name_typ  := typ_1p20V_25C
corner_name_fast := fast_1p32V_m40C

HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).spef)
HANDOFF_LIB  := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib)
HANDOFF_SDC  := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(DESIGN)_$(mode).sdc)
FLOW_TIMING  := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/timing/flow_$(mode)_$(corner).tsv))

HANDOFF_VIEWS := $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).lef \
                 $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_physical.v \
                 $(HANDOFF_LIB) $(HANDOFF_SPEF) $(HANDOFF_SDC)

.PHONY: handoff
.SECONDARY: $(FLOW_TIMING)

handoff: $(HANDOFF_VIEWS)

# ============================================================================
# Layout and netlists
# ============================================================================

$(HANDOFF)/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN).v: $(BUILD)/final/$(DESIGN).odb
	@mkdir -p $(@D)
	cp $(BUILD)/final/$(DESIGN).v $@

$(HANDOFF)/$(DESIGN)_physical.v: $(BUILD)/final/$(DESIGN).odb
	@mkdir -p $(@D)
	cp $(BUILD)/final/$(DESIGN)_physical.v $@

# The abstract obstructs its whole bounding box, TopMetal2 included, so its
# obstructions are drawn again over the L only
$(HANDOFF)/$(DESIGN).lef: $(BUILD)/final/$(DESIGN).odb flow/lef_outline.py flow/settings.tcl
	@mkdir -p $(@D)
	python3 flow/lef_outline.py --lef $(BUILD)/final/$(DESIGN).lef --settings flow/settings.tcl --out $@

# ============================================================================
# Parasitics
# ============================================================================

# The sign-off command's extraction of the final layout, from route-checks or
# the whole sign-off run, whichever is newer. When both are older than the
# final DEF, the extraction is run here.
RC_FOLDERS := $(BUILD)/signoff_route/parasitics $(BUILD)/signoff/$(DESIGN)/parasitics

$(HANDOFF_SPEF) &: $(BUILD)/final/$(DESIGN).odb
	@mkdir -p $(HANDOFF)
	@source=""; \
	for folder in $(RC_FOLDERS); do \
	    current=1; \
	    for name in $(foreach corner,$(HANDOFF_CORNERS),$(corner_name_$(corner))); do \
	        [ $$folder/$$name.spef -nt $(BUILD)/final/$(DESIGN).def ] || current=0; \
	    done; \
	    if [ $$current = 1 ] && { [ -z "$$source" ] || [ $$folder/$(corner_name_slow).spef -nt $$source/$(corner_name_slow).spef ]; }; then \
	        source=$$folder; \
	    fi; \
	done; \
	if [ -z "$$source" ]; then \
	    env -u SDC_TEST_PINS_FREE $(SIGNOFF) run signoff/$(DESIGN).toml --only parasitics --out $(BUILD)/handoff_rc || exit 1; \
	    source=$(BUILD)/handoff_rc/parasitics; \
	fi; \
	echo "handoff: SPEF from $$source"; \
	echo "$$source" > $(HANDOFF)/spef_source.txt; \
	$(foreach corner,$(HANDOFF_CORNERS),cp $$source/$(corner_name_$(corner)).spef $(HANDOFF)/$(DESIGN)_$(corner).spef &&) true

# ============================================================================
# Constraints
# ============================================================================

# Worst slack of the final netlist under the flow's constraints, held as in
# sign-off, and the arrival that each port budget counts from
$(HANDOFF)/timing/flow_%.tsv: $(HANDOFF)/$(DESIGN).v $(HANDOFF_SPEF) flow/handoff_timing.tcl $(HANDOFF_COMMON) \
                              $(foreach mode,$(HANDOFF_MODES),constraints/$(DESIGN)_$(mode).sdc)
	@mkdir -p $(@D)
	env -u SDC_TEST_PINS_FREE TIMING_CORNER=$(lastword $(subst _, ,$*)) \
	    TIMING_SDC=constraints/$(DESIGN)_$(firstword $(subst _, ,$*)).sdc TIMING_REPORT=$@.new \
	    $(call layout_stage,flow/handoff_timing.tcl,$(@D)/flow_$*.log) > /dev/null
	mv $@.new $@

$(HANDOFF)/$(DESIGN)_%.sdc: constraints/$(DESIGN)_%.sdc flow/handoff_sdc.py \
                            $(HANDOFF)/timing/flow_%_slow.tsv $(HANDOFF)/timing/flow_%_typ.tsv $(HANDOFF)/timing/flow_%_fast.tsv
	python3 flow/handoff_sdc.py --sdc $< --arrivals $(wordlist 3,5,$^) --out $@

# ============================================================================
# Timing views
# ============================================================================

# One session a corner, from the functional constraints without the driving
# cell and on the sign-off parasitics
$(HANDOFF)/$(DESIGN)_%.lib: $(BUILD)/final/$(DESIGN).odb $(HANDOFF)/$(DESIGN)_%.spef flow/handoff_view.tcl $(HANDOFF_COMMON) constraints/$(DESIGN)_func.sdc
	env -u SDC_TEST_PINS_FREE VIEW_CORNER=$* $(call layout_stage,flow/handoff_view.tcl,$(HANDOFF)/view_$*.log) > /dev/null
