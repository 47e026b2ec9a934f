# ----------------------------------------------------------------------------
# back_end_settings.tcl: clock tree, route and finish settings
# ----------------------------------------------------------------------------

# ============================================================================
# Corners
# ============================================================================

# Setup is judged at the slow corner and hold at the fast one. Both are loaded
# in every stage from the clock tree on, so that repair sees both.
set corners        {slow fast}
set fast_libs      [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                         $platform_dir/lib/${sram_master}_fast_1p32V_m55C.lib]
set corner_libs    [dict create slow $slow_libs fast $fast_libs]

# ============================================================================
# Clock tree
# ============================================================================

# The cells' fanout limit of 8 holds on clock nets too
set cts_cluster_size   8
set cts_max_fanout     8
set cts_max_skew       0.15

# A clock gate whose registers are all fixed, farther than this (um,
# Manhattan) from their centre, is moved there before the tree is built
set clock_gate_master  sg13g2_slgcp_1
set clock_gate_reach   100.0

# SRAM clock pins hang on a tap of the built tree this far ahead of the mean
# register arrival at the slow corner. Taps further than the reach from an
# A_CLK pin are not considered. The target is 0.2 ns above the lead wanted
# on the routed design, because the placement estimate of the long branch
# wires reads them fast: on R10a the routed leads came out up to 0.21 ns
# (slow) and 0.13 ns (fast) below those at the tree stage.
set sram_clock_pin     A_CLK
set sram_clock_lead    0.50
set sram_tap_reach     800.0

# Each SRAM clock pin gets a buffer of its own. Taps are ranked by their
# arrival plus the buffer and wire delays below (ns and ns/um at the slow
# corner), and the first few are tried.
set sram_clock_buffer  sg13g2_buf_8
set sram_buffer_delay  0.12
set sram_wire_delay    0.00020
set sram_tap_tries     16
set sram_clock_slew    0.20

# Legalization moves the branch buffers, and a long branch then arrived
# 0.3 ns later than measured when it was hung (bank 10 of the second 2.0
# layout, 774 um). A branch that misses the target by more than this (ns)
# once legalized is hung again.
set sram_tap_recheck   0.10

# ============================================================================
# Repair after the tree
# ============================================================================

set setup_margin       0.0
set hold_margin        0.10

# Pins that miss hold get delay cells of their own ahead of hold repair, in
# up to three rounds: the SRAM inputs, the segment input registers and the
# scan inputs of the fixed capture registers. Each cell is listed with the
# hold it wins at the slow corner, which is its delay less the rise in the
# SRAM hold time that its slower edge brings. A net is padded only if its
# setup slack keeps the margin below after the late delay, about 1.1 times
# that.
set sram_hold_pins     {*u_macro/A_DIN* *u_macro/A_ADDR* *u_macro/A_BM* *u_macro/A_MEN *u_macro/A_WEN *u_macro/A_REN}
set register_hold_pins {u_seg_input.word_data*/D u_seg_input.word_valid*/D *cap_data*/SCD}
set pad_rounds         3
set pad_cells {
    sg13g2_dlygate4sd1_1  0.20
    sg13g2_dlygate4sd2_1  0.28
    sg13g2_dlygate4sd3_1  0.52
}
set pad_late           1.1
set pad_setup_keep     0.20

# ============================================================================
# Clock report
# ============================================================================

# Window of every SRAM clock pin's lead over the mean engine flop arrival,
# by corner. The least is the read path's budget, the most keeps the SRAM
# input paths 2 ns short of critical at slow; fast has no upper bound of its
# own, since the slow corner's inputs bind.
set sram_least_lead    {slow 0.15 fast 0.05}
set sram_most_lead     {slow 1.00}

# ============================================================================
# Route
# ============================================================================

set route_threads      8
set antenna_diode      sg13g2_antennanp
set antenna_margin     10
set antenna_rounds     3

# Rounds of repair on extracted routes, and the hold margin kept there
set routed_rounds      3
set routed_hold_margin 0.05

# ============================================================================
# ECO on sign-off parasitics
# ============================================================================

# One SPEF a corner from the sign-off command's extraction, and the margins
# that the repair keeps on them
set eco_spef_files {
    slow slow_1p08V_125C.spef
    fast fast_1p32V_m40C.spef
}
set eco_setup_margin   0.10
set eco_hold_margin    0.05

# ============================================================================
# Finish
# ============================================================================

set fill_cells         {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set physical_cells     {sg13g2_fill_* sg13g2_antennanp}
