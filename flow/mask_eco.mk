# ----------------------------------------------------------------------------
# mask_eco.mk: release 1.1, the sector mask as an ECO on 1.0
# ----------------------------------------------------------------------------

# Included by the Makefile after back_end.mk. The 1.0 sources stay as they
# are; eco/*.patch is applied to a copy in build/r11/src, and the layout is
# patched from the 1.0 final database.

R11          := $(BUILD)/r11
R11_DIR      := $(BUILD_DIR)/r11
R11_SRC      := $(R11)/src
R11_PATCHES  := eco/rtl.patch $(wildcard eco/bench.patch)
R11_COPIED   := rtl model tb tests/gen_cases.py tests/cases

.PHONY: eco-src

# ============================================================================
# Patched sources
# ============================================================================

eco-src: $(R11_SRC)/.applied

$(R11)/src.sha: FORCE
	$(call stamp,$(RTL_FILES) model/ptd_model.py tb/drizzly_ptd_tb.sv tests/gen_cases.py $(R11_PATCHES))

# The case files are regenerated from the patched model and generator, which
# must write the 1.0 cases unchanged.
$(R11_SRC)/.applied: $(R11)/src.sha
	rm -rf $(R11_SRC)
	mkdir -p $(R11_SRC)/tests
	cp -r rtl model tb $(R11_SRC)/
	cp -r tests/gen_cases.py tests/cases $(R11_SRC)/tests/
	for patch in $(R11_PATCHES); do patch -s -p1 -d $(R11_SRC) < $$patch || exit 1; done
	python3 $(R11_SRC)/tests/gen_cases.py > $(R11)/gen_cases.log
	touch $@

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================

R11_RTL     := $(patsubst rtl/%,$(R11_SRC)/rtl/%,$(RTL_FILES))
R11_NETLIST := $(R11)/synth/$(DESIGN).v

.PHONY: eco-synth eco-cones eco-patch

eco-synth: $(R11_NETLIST)

$(R11)/synth/inputs.sha: $(R11_SRC)/.applied $(KIT_STAMP) FORCE
	$(call stamp,$(R11_RTL) $(SDC) tools/synth.tcl tools/tools.mk $(KIT_STAMP))

$(R11_NETLIST): export RTL_FILES = $(R11_RTL)
$(R11_NETLIST): $(R11)/synth/inputs.sha
	$(call synthesize)

# ============================================================================
# Cones and the patch of the 1.0 layout
# ============================================================================

# The registers whose RTL changed, named because a difference that only a
# rare input pattern shows escapes the random values: the read data of the
# mask and the ID, and the slave's state and outputs, which the register
# window decodes. The leaves are the address bits 4 to 2 of both decodes.
R11_CHANGED := 'u_core_regs.rdata[[][0-9][]]*' 'u_core_regs.rdata[[]1[01][]]*' \
               'u_ahb_slave.state[[]*' 'u_ahb_slave.hreadyout*' 'u_ahb_slave.hresp*' 'u_ahb_slave.req$$*'
R11_LEAVES  := 'haddr[[][234][]]' 'u_ahb_slave.req_addr[[][234][]]*'
R11_ANCHOR  := u_core_regs.ratio[0]$$_DFFE_PN0P_

eco-cones: $(R11)/cones/edits.tcl

$(R11)/cones/edits.tcl: $(R11_NETLIST) $(BUILD)/final/$(DESIGN).odb flow/mask_eco_cones.py
	@mkdir -p $(@D)
	python3 flow/mask_eco_cones.py --start $(BUILD)/final/$(DESIGN).v --start-def $(BUILD)/final/$(DESIGN).def \
	    --new $(R11_NETLIST) --lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    --lib $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
	    $(foreach pattern,$(R11_CHANGED),--changed $(pattern)) $(foreach pattern,$(R11_LEAVES),--changed-leaf $(pattern)) \
	    --tcl $@ --report $(@D)/report.txt

eco-patch: $(R11)/route/$(DESIGN).odb

$(R11)/route/inputs.sha: $(R11)/cones/edits.tcl FORCE
	$(call stamp,$(R11)/cones/edits.tcl $(BUILD)/final/inputs.sha flow/mask_eco_patch.tcl $(BACK_END_COMMON) $(SDC) $(LAYOUT_SETUP_TCL))

$(R11)/route/$(DESIGN).odb: $(R11)/route/inputs.sha
	@mkdir -p $(@D)
	BUILD_DIR=$(R11_DIR) ECO_START_DB=$(BUILD_DIR)/final/$(DESIGN).odb ECO_EDITS=$(R11_DIR)/cones/edits.tcl \
	    ECO_ANCHOR='$(R11_ANCHOR)' ECO_CHAINS_IN=$(BUILD_DIR)/place/scan_chains.txt \
	    $(call layout_stage,flow/mask_eco_patch.tcl,$(@D)/patch.log)

# ============================================================================
# Repair rounds on sign-off parasitics, and the finish
# ============================================================================

# As in 1.0: two rounds, each on the sign-off extraction of the stage before,
# here with the 1.0 cells held in place and size
R11_STAGE = BUILD_DIR=$(R11_DIR) ECO_START_CELLS=$(R11_DIR)/route/start_cells.txt

define r11_rc
	env -u SDC_TEST_PINS_FREE $(SIGNOFF) run signoff/$(DESIGN)_eco.toml --only parasitics -D stage=r11/$(1) --out $(R11)/$(2)
endef

.PHONY: eco-rounds eco-finish eco-final-rc

$(R11)/eco_rc/parasitics/slow_1p08V_125C.spef: $(R11)/route/$(DESIGN).odb
	$(call r11_rc,route,eco_rc)

$(R11)/eco2_rc/parasitics/slow_1p08V_125C.spef: $(R11)/eco/$(DESIGN).odb
	$(call r11_rc,eco,eco2_rc)

eco-rounds: $(R11)/eco2/$(DESIGN).odb

$(R11)/eco/inputs.sha: $(R11)/route/$(DESIGN).odb $(R11)/eco_rc/parasitics/slow_1p08V_125C.spef FORCE
	$(call stamp,$(R11)/route/inputs.sha flow/mask_eco_round.tcl $(BACK_END_COMMON) $(SDC) $(LAYOUT_SETUP_TCL))

$(R11)/eco/$(DESIGN).odb: $(R11)/eco/inputs.sha
	$(R11_STAGE) ECO_FROM=route ECO_TO=eco ECO_SPEF_DIR=$(R11_DIR)/eco_rc/parasitics \
	    $(call layout_stage,flow/mask_eco_round.tcl,$(@D)/eco.log)

$(R11)/eco2/inputs.sha: $(R11)/eco/$(DESIGN).odb $(R11)/eco2_rc/parasitics/slow_1p08V_125C.spef FORCE
	$(call stamp,$(R11)/eco/inputs.sha flow/mask_eco_round.tcl $(BACK_END_COMMON) $(SDC) $(LAYOUT_SETUP_TCL))

$(R11)/eco2/$(DESIGN).odb: $(R11)/eco2/inputs.sha
	$(R11_STAGE) ECO_FROM=eco ECO_TO=eco2 ECO_SPEF_DIR=$(R11_DIR)/eco2_rc/parasitics \
	    $(call layout_stage,flow/mask_eco_round.tcl,$(@D)/eco.log)

eco-finish: $(R11)/final/$(DESIGN).gds

$(R11)/final/inputs.sha: $(R11)/eco2/$(DESIGN).odb FORCE
	$(call stamp,$(R11)/eco2/inputs.sha flow/finish.tcl $(BACK_END_COMMON) $(SDC) $(LAYOUT_SETUP_TCL))

$(R11)/final/$(DESIGN).odb: $(R11)/final/inputs.sha
	BUILD_DIR=$(R11_DIR) $(call layout_stage,flow/finish.tcl,$(@D)/finish.log)

$(R11)/final/$(DESIGN).gds: $(R11)/final/$(DESIGN).odb flow/gds_merge.py
	$(KLAYOUT_PYTHON) flow/gds_merge.py --def $(R11_DIR)/final/$(DESIGN).def --top $(DESIGN) \
	    --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    --lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
	    --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
	    --gds $(PLATFORM_DIR)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
	    --allow-empty 'RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	    --out $@ > $(@D)/gds_merge.log 2>&1

eco-final-rc: $(R11)/final_rc/parasitics/slow_1p08V_125C.spef

$(R11)/final_rc/parasitics/slow_1p08V_125C.spef: $(R11)/final/$(DESIGN).odb
	$(call r11_rc,final,final_rc)

eco-picture: $(R11)/final/layout.png

$(R11)/final/layout.png: $(R11)/final/$(DESIGN).gds flow/gds_image.py
	$(KLAYOUT) -zz -r flow/gds_image.py -rd gds=$(R11_DIR)/final/$(DESIGN).gds \
	    -rd lyp=$(PLATFORM_DIR)/sg13g2.lyp -rd out=$(R11_DIR)/final/layout.png > $(@D)/gds_image.log 2>&1

# ============================================================================
# Own checks and views of the ECO layout
# ============================================================================

# The 1.0 targets, run on the r11 stages: make reads build/r11 as its build
# folder, and the finished stages are taken as they are
R11_MAKE = $(MAKE) --no-print-directory BUILD=$(R11) BUILD_DIR=$(R11_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
           -o $(R11)/final/$(DESIGN).odb -o $(R11)/final/$(DESIGN).gds -o $(R11)/eco2/$(DESIGN).odb \
           -o $(R11)/final_rc/parasitics/slow_1p08V_125C.spef

.PHONY: eco-picture eco-check-final eco-reset-x eco-clock-report eco-sram-timing eco-scan-shift eco-equiv \
        eco-checks eco-handoff eco-handoff-checks eco-signoff

eco-check-final: $(R11)/final/$(DESIGN).odb
	$(R11_MAKE) check-final

eco-reset-x: $(R11)/final/$(DESIGN).odb
	$(R11_MAKE) reset-x-final

eco-clock-report: $(R11)/final/$(DESIGN).odb
	$(R11_MAKE) clock-report-final

eco-sram-timing: $(R11)/final_rc/parasitics/slow_1p08V_125C.spef
	$(R11_MAKE) sram-timing

# Every chain shifted through the final netlist, with chain 11's new length
eco-scan-shift: $(R11)/final/$(DESIGN).odb
	python3 tests/scan_shift/run_scan_shift.py --netlist $(R11)/final/$(DESIGN).v \
	    --chains $(R11)/route/scan_chains.txt --out $(R11)/scan_shift/sim

# Final netlist against the patched RTL, scan held off
eco-equiv: $(R11)/final/$(DESIGN).odb
	RTL_FILES="$(abspath $(R11_RTL))" REMOVE_PORTS=scan_out $(call equivalence,$(R11)/final/$(DESIGN).v,$(R11)/equiv_final)

eco-checks: eco-check-final eco-reset-x eco-clock-report eco-sram-timing eco-scan-shift eco-equiv

eco-handoff: $(R11)/final/$(DESIGN).gds $(R11)/final_rc/parasitics/slow_1p08V_125C.spef
	$(R11_MAKE) handoff

eco-handoff-checks: eco-handoff
	$(R11_MAKE) handoff-checks

# ============================================================================
# Continuous integration and sign-off
# ============================================================================

.PHONY: eco-function eco-route-equiv eco-reroutes eco-added-picture

# RTL and bench of the patched copy
eco-function: $(R11_SRC)/.applied
	env -u SDC_TEST_PINS_FREE $(SIGNOFF) run signoff/$(DESIGN)_eco.toml --only lock,design,bench --out $(R11)/signoff_function

# The patched layout after its detailed route, against the patched RTL
eco-route-equiv: $(R11)/route/$(DESIGN).odb
	RTL_FILES="$(abspath $(R11_RTL))" REMOVE_PORTS=scan_out $(call equivalence,$(R11)/route/patched.v,$(R11)/equiv_route)

# Nets whose wires differ from 1.0, by cause, for the run record
eco-reroutes: $(R11)/final/$(DESIGN).odb flow/mask_eco_reroutes.py
	python3 flow/mask_eco_reroutes.py --start $(BUILD)/final/$(DESIGN).def --final $(R11)/final/$(DESIGN).def \
	    --touched $(R11)/route/touched_nets.txt --out $(R11)/final/reroutes.txt

eco-signoff: $(R11)/final/$(DESIGN).gds eco-checks
	env -u SDC_TEST_PINS_FREE $(SIGNOFF) run signoff/$(DESIGN)_eco.toml --out $(R11)/signoff/$(DESIGN)-eco $(SIGNOFF_FLAGS)

# The cells that the ECO added, highlighted over the SRAMs
eco-added-picture: $(R11)/final/$(DESIGN).odb flow/mask_eco_image.tcl
	awk '/^COMPONENTS/ {on = 1; next} /^END COMPONENTS/ {exit} on && $$1 == "-" {print $$2}' $(BUILD)/final/$(DESIGN).def > $(R11)/final/start_names.txt
	BUILD_DIR=$(R11_DIR) ECO_START_CELLS=$(R11_DIR)/final/start_names.txt QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -exit flow/mask_eco_image.tcl > $(R11)/final/added_image.log 2>&1
