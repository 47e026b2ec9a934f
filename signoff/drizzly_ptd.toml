# ----------------------------------------------------------------------------
# drizzly_ptd.toml: sign-off configuration of the block
# ----------------------------------------------------------------------------

include = "signoff/drizzly_ptd.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/drizzly_ptd.v"
def   = "build/final/drizzly_ptd.def"
gds   = "build/final/drizzly_ptd.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/drizzly_ptd_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/drizzly_ptd_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
