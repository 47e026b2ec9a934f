# ----------------------------------------------------------------------------
# handoff_settings.tcl: corners and files of the hand-off views
# ----------------------------------------------------------------------------

set handoff_dir    $build_dir/handoff

# ============================================================================
# Corners
# ============================================================================

# The flow loads slow and fast only. The views add the typical corner.
set typ_libs       [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                         $platform_dir/lib/${sram_master}_typ_1p20V_25C.lib]
set view_libs      [dict create slow $slow_libs typ $typ_libs fast $fast_libs]
