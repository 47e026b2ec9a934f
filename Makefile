# ----------------------------------------------------------------------------
# Makefile: drizzly_ptd from RTL to placed layout
# ----------------------------------------------------------------------------

include tools/tools.mk

DESIGN       := drizzly_ptd
BUILD        := build
BUILD_DIR    := $(CURDIR)/$(BUILD)
PLATFORM_DIR := $(BUILD_DIR)/platform
NETLIST      := $(BUILD_DIR)/synth/$(DESIGN).v
SDC          := $(CURDIR)/constraints/$(DESIGN)_func.sdc
THREADS      := $(PNR_THREADS)
OPENROAD     ?= openroad
SIGNOFF      ?= signoff

# The layout reads the functional constraints with the test pins left free,
# so that repair also sees the shift paths. Sign-off runs without it.
export PLATFORM_DIR BUILD_DIR NETLIST SDC THREADS
export SDC_TEST_PINS_FREE := 1

RTL_FILES    := $(sort $(wildcard rtl/*.v))
FLOW_COMMON  := flow/settings.tcl flow/procs.tcl flow/rc.tcl
KIT_STAMP    := $(BUILD)/platform/.kit_setup

.DELETE_ON_ERROR:
.PHONY: all platform synth floorplan scan grid place groute check check-selftest early layout-checks equiv equiv-routed function test clean FORCE

all: place

# ============================================================================
# Content stamps
# ============================================================================

# $(call stamp,FILES,WORDS) writes the sha256 of FILES and WORDS to $@ only
# when it differs from the last one, so a stage is redone when the content of
# its inputs changes and never for a date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

# ============================================================================
# Platform
# ============================================================================

platform:
	flow/kit_setup.sh

$(KIT_STAMP): platform

# ============================================================================
# Synthesis
# ============================================================================

synth: $(NETLIST)

$(BUILD)/synth/inputs.sha: $(KIT_STAMP) FORCE
	$(call stamp,$(RTL_FILES) $(SDC) tools/synth.tcl tools/tools.mk $(KIT_STAMP),CANDIDATES=$(CANDIDATES))

$(NETLIST): $(BUILD)/synth/inputs.sha
	$(call synthesize)

# ============================================================================
# Layout stages
# ============================================================================

floorplan: $(BUILD)/floorplan/$(DESIGN).odb
scan:      $(BUILD)/scan/$(DESIGN).odb
grid:      $(BUILD)/grid/$(DESIGN).odb
place:     $(BUILD)/place/$(DESIGN).odb $(BUILD)/place/layout.png

$(BUILD)/floorplan/inputs.sha: $(NETLIST) FORCE
	$(call stamp,$(BUILD)/synth/inputs.sha flow/floorplan.tcl $(FLOW_COMMON) $(KIT_STAMP))

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/floorplan/inputs.sha
	$(call layout_stage,flow/floorplan.tcl,$(@D)/floorplan.log)

# Scan flops go in before the grid is built
$(BUILD)/scan/inputs.sha: $(BUILD)/floorplan/$(DESIGN).odb FORCE
	$(call stamp,$(BUILD)/floorplan/inputs.sha flow/scan_swap.tcl $(FLOW_COMMON))

$(BUILD)/scan/$(DESIGN).odb: $(BUILD)/scan/inputs.sha
	$(call layout_stage,flow/scan_swap.tcl,$(@D)/scan_swap.log)

$(BUILD)/grid/inputs.sha: $(BUILD)/scan/$(DESIGN).odb FORCE
	$(call stamp,$(BUILD)/scan/inputs.sha flow/grid.tcl $(FLOW_COMMON))

$(BUILD)/grid/$(DESIGN).odb: $(BUILD)/grid/inputs.sha
	$(call layout_stage,flow/grid.tcl,$(@D)/grid.log)

$(BUILD)/place/inputs.sha: $(BUILD)/grid/$(DESIGN).odb FORCE
	$(call stamp,$(BUILD)/grid/inputs.sha flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl $(FLOW_COMMON) $(SDC) $(LAYOUT_SETUP_TCL))

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/place/inputs.sha
	$(call layout_stage,flow/place.tcl,$(@D)/place.log)

$(BUILD)/place/image.sha: $(BUILD)/place/$(DESIGN).odb FORCE
	$(call stamp,$(BUILD)/place/inputs.sha flow/layout_image.tcl $(FLOW_COMMON))

$(BUILD)/place/layout.png: $(BUILD)/place/image.sha
	STAGE=place QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/layout_image.tcl > $(@D)/layout_image.log 2>&1

# Global route is read for congestion only, and CI may leave it out
groute: $(BUILD)/groute/$(DESIGN).odb $(BUILD)/groute/congestion.png

$(BUILD)/groute/inputs.sha: $(BUILD)/place/$(DESIGN).odb FORCE
	$(call stamp,$(BUILD)/place/inputs.sha flow/groute.tcl $(FLOW_COMMON) $(SDC) $(LAYOUT_SETUP_TCL))

$(BUILD)/groute/$(DESIGN).odb: $(BUILD)/groute/inputs.sha
	$(call layout_stage,flow/groute.tcl,$(@D)/groute.log)

$(BUILD)/groute/image.sha: $(BUILD)/groute/$(DESIGN).odb FORCE
	$(call stamp,$(BUILD)/groute/inputs.sha flow/layout_image.tcl $(FLOW_COMMON))

$(BUILD)/groute/congestion.png: $(BUILD)/groute/image.sha
	STAGE=groute QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/layout_image.tcl > $(@D)/layout_image.log 2>&1

# Clock tree, routing and finish
include flow/back_end.mk
include flow/handoff.mk

# ============================================================================
# Checks
# ============================================================================

check: $(BUILD)/place/$(DESIGN).odb
	@mkdir -p $(BUILD)/check
	CHECK_DB=$(BUILD_DIR)/place/$(DESIGN).odb $(call layout_stage,flow/check_floorplan.tcl,$(BUILD)/check/check.log)

# The same check on a routed stage, which adds the routed wire layers and
# leaves out the utilization bounds and the fences
CHECK_STAGE ?= final

check-final: $(BUILD)/$(CHECK_STAGE)/$(DESIGN).odb
	@mkdir -p $(BUILD)/check_$(CHECK_STAGE)
	CHECK_DB=$(BUILD_DIR)/$(CHECK_STAGE)/$(DESIGN).odb $(call layout_stage,flow/check_floorplan.tcl,$(BUILD)/check_$(CHECK_STAGE)/check.log)

# Each fault is planted in a copy of a stage's database, and the check must
# fail on that copy and name the item.
# $(call check_selftest,STAGE,FAULT:ITEM ...)
define check_selftest
	@for case in $(2); do \
	    fault=$${case%%:*}; item=$${case#*:}; dir=$(BUILD_DIR)/check_selftest/$(1)_$$fault; \
	    mkdir -p $$dir; \
	    FAULT=$$fault FAULT_STAGE=$(1) FAULT_DB=$$dir/$(DESIGN).odb $(call layout_stage,flow/plant_fault.tcl,$$dir/plant.log) > /dev/null || exit 1; \
	    if CHECK_DB=$$dir/$(DESIGN).odb $(call layout_stage,flow/check_floorplan.tcl,$$dir/check.log) > /dev/null; then \
	        echo "$@: $$fault was not caught"; exit 1; \
	    fi; \
	    grep -q "^FAIL $$item " $$dir/check.log || { echo "$@: $$fault failed without $$item"; exit 1; }; \
	    echo "$@: $$fault caught: $$(grep "^FAIL $$item " $$dir/check.log)"; \
	done
endef

check-selftest: $(BUILD)/place/$(DESIGN).odb
	$(call check_selftest,place,macro_rotated:macro:orientation sram_input_reset:dr9:sram_input_reset spare_cluster_removed:spares:reach row_end_offgrid:rows:ends rail_one_site_piece:rows:rails)

check-final-selftest: $(BUILD)/final/$(DESIGN).odb
	$(call check_selftest,final,high_wire:layers:signal_wires sram_input_reset:dr9:sram_input_reset spare_cluster_removed:spares:reach row_end_offgrid:rows:ends rail_one_site_piece:rows:rails)

# Plants FAULT (flow/plant_fault.tcl) into the database of FAULT_STAGE in
# place. Run it only in a throw-away copy of the project, as the sign-off
# faults check does, because it overwrites that stage.
plant-fault:
	@test -n "$(FAULT)" -a -n "$(FAULT_STAGE)" || { echo "plant-fault: FAULT and FAULT_STAGE must be given"; exit 1; }
	FAULT=$(FAULT) FAULT_STAGE=$(FAULT_STAGE) FAULT_DB=$(BUILD_DIR)/$(FAULT_STAGE)/$(DESIGN).odb \
	    $(call layout_stage,flow/plant_fault.tcl,$(BUILD)/$(FAULT_STAGE)/plant_fault.log)

.PHONY: check-final check-final-selftest plant-fault

early: $(BUILD)/place/$(DESIGN).odb
	env -u SDC_TEST_PINS_FREE $(SIGNOFF) run signoff/$(DESIGN).toml --early $(BUILD)/place/$(DESIGN).def --out $(BUILD)/signoff_early

# Synthesized netlist against the RTL
equiv: $(NETLIST)
	$(call equivalence,$(NETLIST),$(BUILD)/equiv)

# Routed netlist against the RTL, scan held off and the stitched scan outputs
# left out, since the RTL ties them low
equiv-routed: $(BUILD)/final/$(DESIGN).odb
	REMOVE_PORTS=scan_out $(call equivalence,$(BUILD)/final/$(DESIGN).v,$(BUILD)/equiv_routed)

# Placement, macros, grid, structure and crossings of the placed layout
layout-checks: $(BUILD)/place/$(DESIGN).odb
	env -u SDC_TEST_PINS_FREE $(SIGNOFF) run signoff/$(DESIGN).toml --only placement,macros,grid,structure,crossings -D stage=place --out $(BUILD)/signoff_layout

# RTL, testbench, coverage and mutants
function:
	env -u SDC_TEST_PINS_FREE $(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_function

# ============================================================================
# Routed layout
# ============================================================================

# Sign-off checks of the routed layout short of the decks, power and the
# netlist checks: placement, macros, grid, router rules with opens and
# shorts, antennas, constraints and slack in both modes at every corner. An
# item that fails and is not in signoff/pending fails the target.
ROUTE_CHECKS := placement,macros,grid,routing,antenna,sdc,constrained,exceptions,slack,electrical,clocks,parasitics,corners

route-checks: $(BUILD)/final/$(DESIGN).odb
	env -u SDC_TEST_PINS_FREE $(SIGNOFF) run signoff/$(DESIGN).toml --only $(ROUTE_CHECKS) --out $(BUILD)/signoff_route

# SRAM read path and input hold of the final layout on its sign-off
# extraction
# $(call sram_timing,SPEF_FOLDER)
define sram_timing
	SRAM_STAGE=final SRAM_SPEF_DIR=$(1) \
	    $(call layout_stage,flow/sram_timing.tcl,$(BUILD)/final/sram_timing.log)
endef

sram-timing: $(BUILD)/final_rc/parasitics/slow_1p08V_125C.spef
	$(call sram_timing,$(BUILD_DIR)/final_rc/parasitics)

# Four-state reset check of the routed netlist
reset-x-final: $(BUILD)/final/$(DESIGN).odb
	python3 tests/reset_x/run_reset_x.py --netlist $(BUILD)/final/$(DESIGN).v --out $(BUILD)/reset_x_final

# Clock report of the routed design
clock-report-final: $(BUILD)/final/$(DESIGN).odb
	CLOCK_STAGE=eco2 $(call layout_stage,flow/clock_report.tcl,$(BUILD)/eco2/clock_report.log)

# The whole sign-off run on the routed layout, after the own checks that it
# does not make with their self-tests, SRAM timing on the final layout's
# extraction and the integration views with their checks. SIGNOFF_FLAGS takes
# --record once the figures move, and --release for a release.
signoff: $(BUILD)/final/$(DESIGN).gds check check-selftest check-final check-final-selftest reset-x-final clock-report-final \
         scan-shift scan-selftest equiv-routed sram-timing handoff-checks handoff-selftest \
         candidates candidates-selftest hold-check hold-check-selftest limits-selftest reset-x reset-x-selftest congestion-selftest
	env -u SDC_TEST_PINS_FREE $(SIGNOFF) run signoff/$(DESIGN).toml --out $(BUILD)/signoff/$(DESIGN) $(SIGNOFF_FLAGS)

# The kit's extra DRC rules on the final GDS, which the whole run leaves out
# and a release needs clean. It takes hours and runs on its own.
drc-extra: $(BUILD)/final/$(DESIGN).gds
	env -u SDC_TEST_PINS_FREE $(SIGNOFF) run signoff/$(DESIGN).toml --only drc -D decks=extra --out $(BUILD)/signoff_drc_extra

.PHONY: route-checks sram-timing reset-x-final clock-report-final signoff drc-extra

# ============================================================================
# Extraction correlation
# ============================================================================

# The flow's extraction and estimates against the sign-off command's
# parasitics of one routed database (its DEF beside it), as the flow reads
# them before (platform setRC.tcl alone) and after flow/rc.tcl. Report in
# RC_OUT/rc_compare.txt (runs/rc_correlation.rst).
RC_DB       ?= $(BUILD_DIR)/route/$(DESIGN).odb
RC_SPEF_DIR ?= $(BUILD_DIR)/eco_rc/parasitics
RC_OUT      ?= $(BUILD_DIR)/rc_compare
RC_SETS     := signoff flow_before flow_after place_before place_after groute_before groute_after
# C factor of the flow's extraction by corner, from flow/rc.tcl
rc_factor    = $(shell awk '/^set rc_extract_scale/ {k = $$3} /^ *$(1) [0-9.]+$$/ {s = $$2} END {print s * k}' flow/rc.tcl)

rc-compare: $(KIT_STAMP)
	@mkdir -p $(RC_OUT)
	@for set in $(RC_SETS); do \
	    env -u SDC_TEST_PINS_FREE RC_SET=$$set RC_DB=$(RC_DB) RC_SPEF_DIR=$(RC_SPEF_DIR) RC_OUT=$(RC_OUT) \
	        $(call layout_stage,flow/rc_compare.tcl,$(RC_OUT)/$$set.log) > /dev/null || exit 1; \
	    grep -h " wns " $(RC_OUT)/$$set.log; \
	done
	python3 flow/rc_compare.py --def $(basename $(RC_DB)).def --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	    $(foreach set,$(RC_SETS),--slacks $(set)=$(RC_OUT)/$(set).slack) \
	    --spef signoff_slow=$(RC_SPEF_DIR)/slow_1p08V_125C.spef \
	    --spef flow_before_slow=$(RC_OUT)/flow_before.spef \
	    --spef flow_after_slow=$(RC_OUT)/flow_after.spef@$(call rc_factor,slow) \
	    --spef place_before_slow=$(RC_OUT)/place_before_slow.spef \
	    --spef place_after_slow=$(RC_OUT)/place_after_slow.spef \
	    --spef groute_before_slow=$(RC_OUT)/groute_before_slow.spef \
	    --spef groute_after_slow=$(RC_OUT)/groute_after_slow.spef \
	    --spef signoff_fast=$(RC_SPEF_DIR)/fast_1p32V_m40C.spef \
	    --spef flow_before_fast=$(RC_OUT)/flow_before.spef \
	    --spef flow_after_fast=$(RC_OUT)/flow_after.spef@$(call rc_factor,fast) \
	    --spef place_before_fast=$(RC_OUT)/place_before_fast.spef \
	    --spef place_after_fast=$(RC_OUT)/place_after_fast.spef \
	    --spef groute_before_fast=$(RC_OUT)/groute_before_fast.spef \
	    --spef groute_after_fast=$(RC_OUT)/groute_after_fast.spef \
	    --out $(RC_OUT)/rc_compare.txt > /dev/null
	@echo "rc-compare: $(RC_OUT)/rc_compare.txt"

.PHONY: rc-compare

# ============================================================================
# Continuous integration
# ============================================================================

# Everything that CI runs, from an empty build folder: the function checks,
# the flow to the routed layout with its checks against signoff/pending, the
# early run, the floorplan check and the equivalence of the routed netlist.
# The bench-side checks, views and self-tests run in make signoff.
test: function place check early route-checks equiv-routed

# ============================================================================
# Scan and reset checks
# ============================================================================

SCAN_CHAINS := $(BUILD)/place/scan_chains.txt

$(BUILD)/scan_shift/$(DESIGN).v: $(BUILD)/place/$(DESIGN).odb
	@mkdir -p $(@D)
	SCAN_DB=$(BUILD_DIR)/place/$(DESIGN).odb SCAN_DIR=$(BUILD_DIR)/scan_shift $(call layout_stage,flow/scan_copy.tcl,$(@D)/scan_copy.log) > /dev/null

scan-shift: $(BUILD)/scan_shift/$(DESIGN).v
	python3 tests/scan_shift/run_scan_shift.py --netlist $< --chains $(SCAN_CHAINS) --out $(BUILD)/scan_shift/sim

# Cuts chain 7 in the netlist that scan-shift reads. Run it only in a
# throw-away copy of the project, as the sign-off faults check does.
plant-scan-fault:
	@mkdir -p $(BUILD)/scan_shift
	SCAN_DB=$(BUILD_DIR)/place/$(DESIGN).odb FAULT_CHAIN=7 FAULT_DIR=$(BUILD_DIR)/scan_shift \
	    $(call layout_stage,flow/plant_scan_fault.tcl,$(BUILD)/scan_shift/plant.log)

# A chain cut in a copy of the placed design must be reported
scan-selftest: $(BUILD)/place/$(DESIGN).odb
	@mkdir -p $(BUILD)/scan_selftest
	SCAN_DB=$(BUILD_DIR)/place/$(DESIGN).odb FAULT_CHAIN=7 FAULT_DIR=$(BUILD_DIR)/scan_selftest \
	    $(call layout_stage,flow/plant_scan_fault.tcl,$(BUILD)/scan_selftest/plant.log) > /dev/null
	@if python3 tests/scan_shift/run_scan_shift.py --netlist $(BUILD)/scan_selftest/$(DESIGN).v \
	        --chains $(SCAN_CHAINS) --out $(BUILD)/scan_selftest/sim > $(BUILD)/scan_selftest/sim.txt; then \
	    echo "scan-selftest: cut chain 7 was not caught"; exit 1; \
	fi
	@grep -q "^SCAN chain 7 .* broken" $(BUILD)/scan_selftest/sim.txt || { echo "scan-selftest: failed without chain 7"; exit 1; }
	@echo "scan-selftest: caught: $$(grep '^SCAN chain 7 ' $(BUILD)/scan_selftest/sim.txt)"

reset-x: $(NETLIST)
	python3 tests/reset_x/run_reset_x.py --netlist $(NETLIST) --out $(BUILD)/reset_x

# A control flop without its reset in a copy of the netlist must be reported
reset-x-selftest: $(NETLIST)
	@mkdir -p $(BUILD)/reset_x_selftest
	python3 tests/reset_x/untie_reset.py $(NETLIST) $(BUILD)/reset_x_selftest/$(DESIGN).v --port trk_valid
	@if python3 tests/reset_x/run_reset_x.py --netlist $(BUILD)/reset_x_selftest/$(DESIGN).v \
	        --out $(BUILD)/reset_x_selftest/sim > $(BUILD)/reset_x_selftest/sim.txt; then \
	    echo "reset-x-selftest: unreset trk_valid was not caught"; exit 1; \
	fi
	@grep -q "^X on trk_valid" $(BUILD)/reset_x_selftest/sim.txt || { echo "reset-x-selftest: failed without X on trk_valid"; exit 1; }
	@echo "reset-x-selftest: caught: $$(grep -m1 '^X on trk_valid' $(BUILD)/reset_x_selftest/sim.txt)"

# Testbench runs at CANDIDATES 12 and 13 against their own expected frames
candidates:
	tests/candidates/run_candidates.sh $(BUILD)/candidates 12 13

# RTL at 12 against the frames of 13 must fail
candidates-selftest:
	@if EXPECT_VALUE=13 tests/candidates/run_candidates.sh $(BUILD)/candidates_selftest 12 > $(BUILD)/candidates_selftest.txt 2>&1; then \
	    echo "candidates-selftest: CANDIDATES 12 passed against the frames of 13"; exit 1; \
	fi
	@echo "candidates-selftest: caught: $$(grep -c ' FAIL,' $(BUILD)/candidates_selftest.txt) runs differ"

# Every bench run with the hold-copy mask check, which names signals inside
# the design and so runs apart from the sign-off bench
hold-check:
	tests/hold_check/run_hold_check.sh $(BUILD_DIR)/hold_check

# The RTL with the mask taken 4 cycles late must fail it
hold-check-selftest:
	python3 tests/hold_check/late_mask.py rtl $(BUILD_DIR)/hold_check_selftest/rtl --cycles 4
	@if tests/hold_check/run_hold_check.sh $(BUILD_DIR)/hold_check_selftest/sim $(BUILD_DIR)/hold_check_selftest/rtl \
	        > $(BUILD_DIR)/hold_check_selftest/sim.txt 2>&1; then \
	    echo "hold-check-selftest: the mask taken 4 cycles late was not caught"; exit 1; \
	fi
	@grep -q "FAIL, see" $(BUILD_DIR)/hold_check_selftest/sim.txt || { echo "hold-check-selftest: failed without a failing run"; exit 1; }
	@echo "hold-check-selftest: caught: $$(grep -m1 'FAIL, see' $(BUILD_DIR)/hold_check_selftest/sim.txt)"

# Counter-limit runs in four states, then against counters that wrap at 16
# bits, which each run must fail on the reads of its own register
limits-selftest:
	SIM_THREADS=$(SIM_THREADS) python3 tests/limits/run_limits.py --plant wrapping_counters --out $(BUILD)/limits_selftest

.PHONY: plant-scan-fault scan-shift scan-selftest reset-x reset-x-selftest candidates candidates-selftest limits-selftest hold-check hold-check-selftest

# ============================================================================
# Housekeeping
# ============================================================================

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/scan $(BUILD)/grid $(BUILD)/place \
	    $(BUILD)/groute $(BUILD)/check $(BUILD)/check_final $(BUILD)/check_eco2 $(BUILD)/check_selftest \
	    $(BUILD)/scan_shift $(BUILD)/scan_selftest $(BUILD)/reset_x $(BUILD)/reset_x_selftest

FORCE:
