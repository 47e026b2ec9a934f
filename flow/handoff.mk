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
                 $(HANDOFF_LIB) $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF)/$(DESIGN)_spares.csv

.PHONY: handoff handoff-checks handoff-selftest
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

# Spare-cell map for metal-only changes
$(HANDOFF)/$(DESIGN)_spares.csv: $(BUILD)/final/$(DESIGN).odb flow/spare_map.py
	@mkdir -p $(@D)
	python3 flow/spare_map.py --def $(BUILD)/final/$(DESIGN).def \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --out $@

# The abstract obstructs its whole bounding box, TopMetal2 included, so its
# obstructions are drawn again over the L only
$(HANDOFF)/$(DESIGN).lef: $(BUILD)/final/$(DESIGN).odb flow/lef_outline.py flow/settings.tcl
	@mkdir -p $(@D)
	python3 flow/lef_outline.py --lef $(BUILD)/final/$(DESIGN).lef --settings flow/settings.tcl --out $@

# ============================================================================
# Parasitics
# ============================================================================

# The sign-off command's extraction of the final layout
RC_FOLDER := $(BUILD)/final_rc/parasitics

$(HANDOFF_SPEF) &: $(RC_FOLDER)/slow_1p08V_125C.spef
	@mkdir -p $(HANDOFF)
	$(foreach corner,$(HANDOFF_CORNERS),cp $(RC_FOLDER)/$(corner_name_$(corner)).spef $(HANDOFF)/$(DESIGN)_$(corner).spef &&) true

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

# ============================================================================
# View checks
# ============================================================================

HANDOFF_TIMING := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/timing/handoff_$(mode)_$(corner).tsv))
SLACK_TOLERANCE := 0.002

# The hand-off SDC read on its own, objects that match nothing listed
$(HANDOFF)/timing/handoff_%.tsv: $(HANDOFF)/$(DESIGN).v $(HANDOFF_SPEF) flow/handoff_timing.tcl $(HANDOFF_COMMON) $(HANDOFF_SDC)
	@mkdir -p $(@D)
	env -u SDC_TEST_PINS_FREE TIMING_UNMATCHED=1 TIMING_CORNER=$(lastword $(subst _, ,$*)) \
	    TIMING_SDC=$(HANDOFF)/$(DESIGN)_$(firstword $(subst _, ,$*)).sdc TIMING_REPORT=$@.new \
	    $(call layout_stage,flow/handoff_timing.tcl,$(@D)/handoff_$*.log) > /dev/null
	mv $@.new $@

handoff-checks: $(HANDOFF_VIEWS) $(FLOW_TIMING) $(HANDOFF_TIMING)
	python3 tests/handoff/check_lef.py --lef $(HANDOFF)/$(DESIGN).lef --netlist $(HANDOFF)/$(DESIGN).v --settings flow/settings.tcl
	python3 tests/handoff/check_liberty.py --netlist $(HANDOFF)/$(DESIGN).v --sdc constraints/$(DESIGN)_func.sdc \
	    --signoff signoff/$(DESIGN).toml $(HANDOFF_LIB)
	python3 tests/handoff/check_sdc.py --tolerance $(SLACK_TOLERANCE) --sdc $(HANDOFF_SDC) \
	    --flow $(FLOW_TIMING) --handoff $(HANDOFF_TIMING) | tee $(HANDOFF)/timing/comparison.txt

# Each fault is planted in a copy of one view, and its check must fail on
# that copy and name the item. The SDC faults are timed at the slow corner.
LEF_FAULTS := pin_edge:edge pin_missing:pins notch_obstruction:notch topmetal2:topmetal2
LIB_FAULTS := no_arc:arc no_clock:clock
SDC_FAULTS := unmatched:unmatched uncertainty:slack offset:slack
SELFTEST   := $(BUILD)/handoff_selftest

# $(call expect_fail,FAULT,ITEM,CHECK COMMAND)
define expect_fail
	if $(3) > $(SELFTEST)/$(1)/check.txt 2>&1; then \
	    echo "handoff-selftest: $(1) was not caught"; exit 1; \
	fi; \
	grep -q "^FAIL $(2) " $(SELFTEST)/$(1)/check.txt || { echo "handoff-selftest: $(1) failed without $(2)"; exit 1; }; \
	echo "handoff-selftest: $(1) caught: $$(grep -m1 "^FAIL $(2) " $(SELFTEST)/$(1)/check.txt)"
endef

handoff-selftest: $(HANDOFF_VIEWS) $(FLOW_TIMING)
	@for case in $(LEF_FAULTS); do \
	    fault=$${case%%:*}; item=$${case#*:}; mkdir -p $(SELFTEST)/$$fault; \
	    python3 tests/handoff/plant_fault.py $$fault $(HANDOFF)/$(DESIGN).lef $(SELFTEST)/$$fault/$(DESIGN).lef || exit 1; \
	    $(call expect_fail,$$fault,$$item,python3 tests/handoff/check_lef.py --lef $(SELFTEST)/$$fault/$(DESIGN).lef \
	        --netlist $(HANDOFF)/$(DESIGN).v --settings flow/settings.tcl); \
	done
	@for case in $(LIB_FAULTS); do \
	    fault=$${case%%:*}; item=$${case#*:}; mkdir -p $(SELFTEST)/$$fault; \
	    python3 tests/handoff/plant_fault.py $$fault $(HANDOFF)/$(DESIGN)_slow.lib $(SELFTEST)/$$fault/$(DESIGN)_slow.lib || exit 1; \
	    $(call expect_fail,$$fault,$$item,python3 tests/handoff/check_liberty.py --netlist $(HANDOFF)/$(DESIGN).v \
	        --sdc constraints/$(DESIGN)_func.sdc --signoff signoff/$(DESIGN).toml $(SELFTEST)/$$fault/$(DESIGN)_slow.lib); \
	done
	@for case in $(SDC_FAULTS); do \
	    fault=$${case%%:*}; item=$${case#*:}; mkdir -p $(SELFTEST)/$$fault; \
	    python3 tests/handoff/plant_fault.py $$fault $(HANDOFF)/$(DESIGN)_func.sdc $(SELFTEST)/$$fault/$(DESIGN)_func.sdc || exit 1; \
	    env -u SDC_TEST_PINS_FREE TIMING_UNMATCHED=1 TIMING_CORNER=slow TIMING_SDC=$(SELFTEST)/$$fault/$(DESIGN)_func.sdc \
	        TIMING_REPORT=$(SELFTEST)/$$fault/handoff_func_slow.tsv \
	        $(call layout_stage,flow/handoff_timing.tcl,$(SELFTEST)/$$fault/timing.log) > /dev/null || exit 1; \
	    $(call expect_fail,$$fault,$$item,python3 tests/handoff/check_sdc.py --tolerance $(SLACK_TOLERANCE) \
	        --sdc $(SELFTEST)/$$fault/$(DESIGN)_func.sdc --flow $(HANDOFF)/timing/flow_func_slow.tsv \
	        --handoff $(SELFTEST)/$$fault/handoff_func_slow.tsv); \
	done
