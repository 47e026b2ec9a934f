# ----------------------------------------------------------------------------
# grid.tcl: Metal1 rails, TopMetal1 straps, SRAM straps on Metal5
# ----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/procs.tcl
set_thread_count $::env(THREADS)

open_stage scan

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net $power_net  -pin_pattern {^VDD$}       -power
add_global_connection -net $power_net  -pin_pattern {^VDD!$}
add_global_connection -net $power_net  -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS$}       -ground
add_global_connection -net $ground_net -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ============================================================================
# Core grid
# ============================================================================

# Metal1 rails and the Metal5 straps would both run east-west, so the rails
# join the upright TopMetal1 straps directly, by a via stack at every crossing.
define_pdn_grid -name core_grid -voltage_domains CORE -pins $strap_layer

add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer $strap_layer -width $strap_width \
    -pitch $strap_pitch -offset $strap_offset

add_pdn_connect -grid core_grid -layers [list Metal1 $strap_layer]

# ============================================================================
# SRAM grid
# ============================================================================

define_pdn_grid -name sram_grid -macro -cells $sram_master -halo $sram_grid_halo \
    -voltage_domains CORE

add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_strap_width \
    -pitch $sram_strap_pitch -offset $sram_strap_offset

add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers [list Metal5 $strap_layer]

pdngen

save_stage grid
