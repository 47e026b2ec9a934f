# ----------------------------------------------------------------------------
# tools.mk: tool commands and canned recipes
# ----------------------------------------------------------------------------

# ============================================================================
# Commands
# ============================================================================

SYNTH ?= gatesyn
PNR   ?= laypnr
SIM   ?= poppy
EQ    ?= eqcheck

SYNTH_THREADS ?= 8
PNR_THREADS   ?= 4
SIM_THREADS   ?= 4
EQ_THREADS    ?= 4
EQ_WALL_S     ?= 3600

# ============================================================================
# Synthesis
# ============================================================================

# Netlist, reports and stages go to the folder of the target
# (build/synth/drizzly_ptd.v). CANDIDATES may be left empty for the RTL value.
define synthesize
	mkdir -p $(@D)
	SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH) tools/synth.tcl $(@D) $(CANDIDATES) > $(@D)/synth.log 2>&1
endef

# ============================================================================
# Layout
# ============================================================================

# Settings of the router's own, sourced by every stage after its constraints
export LAYOUT_SETUP_TCL := $(CURDIR)/tools/layout_setup.tcl

# $(call layout_stage,SCRIPT,LOG)
define layout_stage
	$(PNR) -no_init -no_splash -threads $(PNR_THREADS) -exit -log $(2) $(1)
endef

# ============================================================================
# Simulation
# ============================================================================

# $(call simulate,FILE_LIST,TOP,SEED)
define simulate
	$(SIM) sim --threads $(SIM_THREADS) -f $(1) --top $(2) --seed $(3)
endef

# ============================================================================
# Equivalence
# ============================================================================

# $(call equivalence,NETLIST,FOLDER)
define equivalence
	SYNTH=$(SYNTH) EQ=$(EQ) EQ_THREADS=$(EQ_THREADS) EQ_WALL_S=$(EQ_WALL_S) CANDIDATES=$(CANDIDATES) tools/equiv.sh $(1) $(2)
endef
