# ----------------------------------------------------------------------------
# back_end.mk: clock tree, route and finish stages
# ----------------------------------------------------------------------------

# Included by the Makefile after its own rules, whose stamp, layout_stage,
# FLOW_COMMON and FORCE these rules use

BACK_END_COMMON := flow/back_end_settings.tcl flow/back_end_procs.tcl $(FLOW_COMMON)
KLAYOUT_PYTHON  ?= $(PYTHON_EXE)
KLAYOUT         ?= klayout
VIEW_CORNERS    := slow fast

FINAL_VIEWS := $(BUILD)/final/$(DESIGN).odb $(BUILD)/final/$(DESIGN).gds \
               $(foreach corner,$(VIEW_CORNERS),$(BUILD)/final/$(DESIGN)_$(corner).lib)

.PHONY: cts clock-report groute-cts congestion-selftest route eco final-rc finish gds views picture

# ============================================================================
# Clock tree
# ============================================================================

cts: $(BUILD)/cts/$(DESIGN).odb

$(BUILD)/cts/inputs.sha: $(BUILD)/place/$(DESIGN).odb FORCE
	$(call stamp,$(BUILD)/place/inputs.sha flow/cts.tcl $(BACK_END_COMMON) $(SDC) $(LAYOUT_SETUP_TCL))

$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/cts/inputs.sha
	$(call layout_stage,flow/cts.tcl,$(@D)/cts.log)

# Arrival by register group and corner; CLOCK_STAGE names a later stage
CLOCK_STAGE ?= cts

clock-report: $(BUILD)/$(CLOCK_STAGE)/$(DESIGN).odb
	CLOCK_STAGE=$(CLOCK_STAGE) $(call layout_stage,flow/clock_report.tcl,$(BUILD)/$(CLOCK_STAGE)/clock_report.log)

# ============================================================================
# Congestion after the tree
# ============================================================================

# Global route of the tree stage with the route stage's settings, kept on
# overflow, with the worst areas and the congestion picture
groute-cts: $(BUILD)/groute_cts/congestion.png

$(BUILD)/groute_cts/congestion.rpt: $(BUILD)/cts/$(DESIGN).odb flow/groute_cts.tcl flow/congestion_summary.py
	@mkdir -p $(@D)
	$(call layout_stage,flow/groute_cts.tcl,$(@D)/groute_cts.log)
	python3 flow/congestion_summary.py $@ | tee $(@D)/congestion_summary.txt

$(BUILD)/groute_cts/congestion.png: $(BUILD)/groute_cts/congestion.rpt flow/layout_image.tcl
	STAGE=groute_cts QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/layout_image.tcl > $(@D)/layout_image.log 2>&1

# A report with one entry in another form must stop the summary
congestion-selftest:
	@mkdir -p $(BUILD)
	@if python3 flow/congestion_summary.py tests/congestion/unparsed.rpt > $(BUILD)/congestion_selftest.txt 2>&1; then \
	    echo "congestion-selftest: the unparsed entry was passed over"; exit 1; \
	fi
	@echo "congestion-selftest: caught: $$(tail -1 $(BUILD)/congestion_selftest.txt)"

# ============================================================================
# Route
# ============================================================================

route: $(BUILD)/route/$(DESIGN).odb

$(BUILD)/route/inputs.sha: $(BUILD)/cts/$(DESIGN).odb FORCE
	$(call stamp,$(BUILD)/cts/inputs.sha flow/route.tcl $(BACK_END_COMMON) $(SDC) $(LAYOUT_SETUP_TCL))

$(BUILD)/route/$(DESIGN).odb: $(BUILD)/route/inputs.sha
	$(call layout_stage,flow/route.tcl,$(@D)/route.log)

# ============================================================================
# ECO on sign-off parasitics
# ============================================================================

# The sign-off command's extraction of a routed stage, one SPEF a corner
# $(call signoff_rc,STAGE,FOLDER)
define signoff_rc
	env -u SDC_TEST_PINS_FREE $(SIGNOFF) run signoff/$(DESIGN).toml --only parasitics -D stage=$(1) --out $(2)
endef

# Two rounds: the second repairs what the first round's new wires missed
$(BUILD)/eco_rc/parasitics/slow_1p08V_125C.spef: $(BUILD)/route/$(DESIGN).odb
	$(call signoff_rc,route,$(BUILD)/eco_rc)

$(BUILD)/eco2_rc/parasitics/slow_1p08V_125C.spef: $(BUILD)/eco/$(DESIGN).odb
	$(call signoff_rc,eco,$(BUILD)/eco2_rc)

# The final layout's, for SRAM timing, the integration views and the faults
final-rc: $(BUILD)/final_rc/parasitics/slow_1p08V_125C.spef

$(BUILD)/final_rc/parasitics/slow_1p08V_125C.spef: $(BUILD)/final/$(DESIGN).odb
	$(call signoff_rc,final,$(BUILD)/final_rc)

eco: $(BUILD)/eco2/$(DESIGN).odb

$(BUILD)/eco/inputs.sha: $(BUILD)/route/$(DESIGN).odb $(BUILD)/eco_rc/parasitics/slow_1p08V_125C.spef FORCE
	$(call stamp,$(BUILD)/route/inputs.sha flow/eco.tcl $(BACK_END_COMMON) $(SDC) $(LAYOUT_SETUP_TCL))

$(BUILD)/eco/$(DESIGN).odb: $(BUILD)/eco/inputs.sha
	ECO_FROM=route ECO_TO=eco ECO_SPEF_DIR=$(BUILD_DIR)/eco_rc/parasitics $(call layout_stage,flow/eco.tcl,$(@D)/eco.log)

$(BUILD)/eco2/inputs.sha: $(BUILD)/eco/$(DESIGN).odb $(BUILD)/eco2_rc/parasitics/slow_1p08V_125C.spef FORCE
	$(call stamp,$(BUILD)/eco/inputs.sha flow/eco.tcl $(BACK_END_COMMON) $(SDC) $(LAYOUT_SETUP_TCL))

$(BUILD)/eco2/$(DESIGN).odb: $(BUILD)/eco2/inputs.sha
	ECO_FROM=eco ECO_TO=eco2 ECO_SPEF_DIR=$(BUILD_DIR)/eco2_rc/parasitics $(call layout_stage,flow/eco.tcl,$(@D)/eco.log)

# ============================================================================
# Finish
# ============================================================================

finish: $(FINAL_VIEWS)
gds:    $(BUILD)/final/$(DESIGN).gds
views:  $(foreach corner,$(VIEW_CORNERS),$(BUILD)/final/$(DESIGN)_$(corner).lib)

$(BUILD)/final/inputs.sha: $(BUILD)/eco2/$(DESIGN).odb FORCE
	$(call stamp,$(BUILD)/eco2/inputs.sha flow/finish.tcl $(BACK_END_COMMON) $(SDC) $(LAYOUT_SETUP_TCL))

$(BUILD)/final/$(DESIGN).odb: $(BUILD)/final/inputs.sha
	$(call layout_stage,flow/finish.tcl,$(@D)/finish.log)

$(BUILD)/final/gds.sha: $(BUILD)/final/$(DESIGN).odb FORCE
	$(call stamp,$(BUILD)/final/inputs.sha flow/gds_merge.py $(KIT_STAMP))

# The kit's SRAMs hold empty bit-cell placeholders, which are allowed
$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/gds.sha
	$(KLAYOUT_PYTHON) flow/gds_merge.py --def $(BUILD_DIR)/final/$(DESIGN).def --top $(DESIGN) \
	    --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    --lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
	    --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
	    --gds $(PLATFORM_DIR)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
	    --allow-empty 'RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	    --out $@ > $(@D)/gds_merge.log 2>&1

# Picture of the routed layout
picture: $(BUILD)/final/layout.png

$(BUILD)/final/layout.png: $(BUILD)/final/$(DESIGN).gds flow/gds_image.py
	$(KLAYOUT) -zz -r flow/gds_image.py -rd gds=$(BUILD_DIR)/final/$(DESIGN).gds \
	    -rd lyp=$(PLATFORM_DIR)/sg13g2.lyp -rd out=$(BUILD_DIR)/final/layout.png > $(@D)/gds_image.log 2>&1

# One session a corner, with the test pins held as sign-off holds them
$(BUILD)/final/$(DESIGN)_%.lib: $(BUILD)/final/$(DESIGN).odb flow/timing_view.tcl
	env -u SDC_TEST_PINS_FREE VIEW_CORNER=$* $(call layout_stage,flow/timing_view.tcl,$(@D)/timing_view_$*.log)
