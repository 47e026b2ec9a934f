# ----------------------------------------------------------------------------
# finish.tcl: filler cells, final database, netlists and abstract
# ----------------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/procs.tcl
source [file dirname [info script]]/back_end_settings.tcl
source [file dirname [info script]]/back_end_procs.tcl
set_thread_count $::env(THREADS)

open_corner_stage eco2

set final_dir $build_dir/final
file mkdir $final_dir

# ============================================================================
# Filler cells
# ============================================================================

# Plain fill only, since the kit's decap cells break rule M1.b
filler_placement $fill_cells
global_connect
check_placement -verbose

# ============================================================================
# Final views
# ============================================================================

save_stage final

# Logic netlist for simulation and equivalence, and the full one with supply
# pins for layout against schematic
write_verilog -remove_cells $physical_cells $final_dir/$design_name.v
write_verilog -include_pwr_gnd $final_dir/${design_name}_physical.v

write_abstract_lef -bloat_occupied_layers $final_dir/$design_name.lef
