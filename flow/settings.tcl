# ----------------------------------------------------------------------------
# settings.tcl: layout settings of drizzly_ptd by stage
# ----------------------------------------------------------------------------

set design_name    drizzly_ptd
set platform_dir   $::env(PLATFORM_DIR)
set build_dir      $::env(BUILD_DIR)

# ============================================================================
# Libraries
# ============================================================================

set sram_master    RM_IHPSG13_1P_512x64_c2_bm_bist

set tech_lef       $platform_dir/lef/sg13g2_tech.lef
set cell_lefs      [list $platform_dir/lef/sg13g2_stdcell.lef \
                         $platform_dir/lef/$sram_master.lef]
set slow_libs      [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                         $platform_dir/lib/${sram_master}_slow_1p08V_125C.lib]

set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# ============================================================================
# Floorplan: outline
# ============================================================================

# Die and core are L-shaped, listed counter-clockwise from the origin. The core
# corners sit on the site grid (0.48 x 3.78 um) and on the Metal2 and Metal3
# tracks, so the rows, tracks and pins line up without snapping.
set die_outline {
       0.00     0.00
    3374.40     0.00
    3374.40  1517.40
    2249.60  1517.40
    2249.60  2529.00
       0.00  2529.00
}
set core_outline {
       4.80     3.78
    3369.60     3.78
    3369.60  1512.00
    2244.48  1512.00
    2244.48  2521.26
       4.80  2521.26
}
set notch_box      {2249.60 1517.40 3374.40 2529.00}
set core_site      CoreSite

# Routing pitch (x y) for Metal1 to Metal5, from the cell grid
set track_pitch    {0.48 0.42}

set signal_layers  Metal2-Metal5
set clock_layers   Metal2-Metal5
set top_signal_layer Metal5

# ============================================================================
# Floorplan: SRAMs
# ============================================================================

# Bank b holds sector b. R0 has the pins on the bottom edge, MX on the top.
set macro_halo     10.0
set macro_places {
    0   170.16    10.00  MX
    2  1294.96    10.00  MX
    4  2419.76    10.00  MX
    1   170.16   791.00  R0
    3  1294.96   791.00  R0
    10  170.16   982.34  MX
    6  1294.96   982.34  MX
    5  2419.76   950.00  R0
    11  170.16  1764.00  R0
    7  1294.96  1764.00  R0
    9   170.16  1955.34  MX
    8  1294.96  1955.34  MX
}

# ============================================================================
# Floorplan: regions
# ============================================================================

# Each region lists its boxes (x0 y0 x1 y1) and the blocks placed in it.
# Engine e takes its own frame buffer and the banks of sectors 2e and 2e+1.
# E1 reaches to the east SRAM column and takes the whole mouth of the channel
# over the track output pins of sectors 4 and 5.
set region_boxes {
    engine_0     {{   4.80   211.00  1124.80   781.00}}
    engine_1     {{1124.80   211.00  2409.76   781.00}}
    engine_2     {{2409.76   211.00  3369.60   940.00} {2249.60   781.00  2409.76   940.00}}
    engine_3     {{1124.80  1183.68  2244.48  1754.00}}
    engine_5     {{   4.80  1183.68  1124.80  1754.00}}
    input_strip  {{2249.60  1151.34  3369.60  1512.00}}
    top_row      {{   4.80  2156.68  2244.48  2521.26}}
}
set region_blocks {
    engine_0     {gen_engine[0] gen_bank[0] gen_bank[1]}
    engine_1     {gen_engine[1] gen_bank[2] gen_bank[3] u_track_output u_reset_sync}
    engine_2     {gen_engine[2] gen_bank[4] gen_bank[5]}
    engine_3     {gen_engine[3] gen_bank[6] gen_bank[7]}
    engine_5     {gen_engine[5] gen_bank[10] gen_bank[11]}
    input_strip  {u_seg_input}
    top_row      {gen_engine[4] gen_bank[8] gen_bank[9] u_ahb_slave u_core_regs}
}

# Gates join the region of their neighbours over nets of up to this fanout
set spread_passes  12
set spread_fanout  16
set refine_passes  8

# A region fuller than the whole by more than this (percent of its rows)
# gives gates to an emptier neighbour
set balance_tolerance 2.0

# Input registers by lane (220 bits each). Lanes 0 and 1 sit with the rest of
# u_seg_input in the input strip. Lane 2 enters on the lowest part of the
# notch's west edge and sits at the east end of R2, from where it reaches E5
# along R2 and E4 through the east channel of the upper SRAM row, instead of
# running the length of the top row.
set seg_lane_bits    220
set seg_lane_regions {0 input_strip 1 input_strip 2 engine_3}
set seg_lane_pattern {u_seg_input[./]word_data(_reg)?\[([0-9]+)\]}

# Utilization bounds in percent: cells over the free rows of each region, and
# cells plus SRAMs over the core. Engines start near 50 % before the tree and
# repair add 15 to 20 %. Engine 2 holds the same logic on 1.0 mm2 and starts
# near 30 %.
set utilization_bounds {
    core         {50 62}
    engine_0     {42 62}
    engine_1     {42 62}
    engine_2     {25 62}
    engine_3     {42 62}
    engine_5     {42 62}
    input_strip  { 5 62}
    top_row      {42 62}
}

# ============================================================================
# Floorplan: channels
# ============================================================================

# Channels between the SRAM columns are left to the ring links, lanes and
# result paths that cross the SRAM rows. Each is a hard placement blockage
# (x0 x1 y0 y1), since a cell in a channel takes the tracks those wires need.
# Every x edge lies on the site grid, at its nearest site boundary,
# so rows end on whole sites and the bands that share an edge end together.
set channels {
    {   4.80   160.32     3.78   211.00}
    { 964.80  1284.96     3.78   211.00}
    {2089.44  2409.60     3.78   211.00}
    {3214.08  3369.60     3.78   211.00}
    {   4.80   160.32   781.00  1183.68}
    { 964.80  1284.96   781.00  1183.68}
    {2089.44  2249.76   781.00  1183.68}
    {2249.76  2409.60   940.00  1151.34}
    {3214.08  3369.60   940.00  1151.34}
    {   4.80   160.32  1754.00  2156.68}
    { 964.80  1284.96  1754.00  2156.68}
    {2089.44  2244.48  1754.00  2156.68}
}


# ============================================================================
# Floorplan: pins
# ============================================================================

# Vertical layer on horizontal edges, horizontal layer on vertical edges
set pin_layer_horizontal_edge Metal2
set pin_layer_vertical_edge   Metal3
set pin_depth      1.0

# The router takes the notch for an obstruction, so a pin that touches the
# notch's edges shorts to it. Pins there stand back by the least spacing of
# Metal2 and Metal3.
set notch_pin_inset 0.21

# Each entry: edge, first and last position along it, ports in order
set pin_rows {
    notch_south  2259.60  2805.00  {seg_data[0:219]}
    notch_south  2815.00  3364.40  {seg_data[220:439]}
    notch_west   1750.00  1750.00  {seg_frame}
    notch_west   1525.00  1745.00  {seg_data[440:659]}
    south         974.64  1114.80  {trk_valid trk_first trk_data[0:23]}
    south        1119.80  1129.80  {clk_core rst_core_n}
    south        1134.80  1274.96  {trk_data[24:47]}
    south        2099.44  2399.76  {trk_data[48:95]}
    west         2166.68  2519.00  {hclk hresetn hsel haddr[0:16] htrans[0:1] hwrite hsize[0:2] hwdata[0:31] hready hrdata[0:31] hreadyout hresp}
    west          221.00  2146.68  {scan_in[0:15] scan_en test_mode scan_out[0:15]}
}

# Edges as {x0 y0 x1 y1}, and the sign of the step into the die
set edges {
    south        {   0.00     0.00  3374.40     0.00   1}
    west         {   0.00     0.00     0.00  2529.00   1}
    notch_south  {2249.60  1517.40  3374.40  1517.40  -1}
    notch_west   {2249.60  1517.40  2249.60  2529.00  -1}
}
set port_edges {
    {seg_data\[([0-9]+)\]}       {notch_south 0 439 notch_west 440 659}
    {seg_frame}                  {notch_west}
    {trk_.*|clk_core|rst_core_n} {south}
    {h.*|scan_.*|test_mode}      {west}
}

# ============================================================================
# Scan
# ============================================================================

# Plain flop and its scan twin, by name stem
set scan_twins {
    sg13g2_dfrbp_   sg13g2_sdfrbp_
    sg13g2_dfrbpq_  sg13g2_sdfrbpq_
}
set scan_enable_port scan_en

# ============================================================================
# Power grid
# ============================================================================

set power_net      VDD
set ground_net     VSS

set rail_width     0.44
set strap_layer    TopMetal1
set strap_width    6.0
set strap_pitch    75.6
set strap_offset   20.0

# Metal5 straps over the SRAMs cross their upright Metal4 supply pins. The
# SRAM grid keeps the core grid only half the placement halo away, so that the
# first rail beside a macro still gets its via stacks.
set sram_grid_halo    5.0
set sram_strap_width  2.0
set sram_strap_pitch  12.0
set sram_strap_offset 2.0

# ============================================================================
# Placement
# ============================================================================

set place_density  0.62

# Wires leaving a channel turn within about 80 um of its mouth, so the rows
# there are held near this density (percent).
set mouth_depth    80.0
set mouth_density  10

# The middle channels carry the ring links between E3, E4 and E5 and lane 2,
# whose turns at the mouths overflowed 80 um bands. Their bands reach further
# into the rows and beside the channel.
set busy_channels    {964.80}
set busy_mouth_depth 140.0
set busy_mouth_side  120.0

# Engine 3's north-east corner below the east mouth band holds the lane 2
# port cells beside their pins. One row in three there is blocked, so that
# E3's own gates move west and pin access leaves vertical tracks for the
# wires into the channel.
set port_corner_bands      {{2089.44 1520.00 2244.48 1674.54}}
set port_corner_open_share 0.67

# Rows along each SRAM pin edge keep room for the hold buffers of the macro
# inputs, which the clock tree stage adds. The band starts one row behind the
# fixed capture registers, since their rows are off the SRAM grid and any
# overlap with a blockage fails legalization.
set capture_rows     6
set pin_edge_depth   40.0
set pin_edge_density 45

# scan_en tree by tiles (um), leaf level first, and its buffer
set scan_enable_tiles  {120 480 1440}
set scan_enable_buffer sg13g2_buf_8

# ============================================================================
# Global route
# ============================================================================

# Share of each layer's tracks that global routing leaves to the detailed
# router. Metal2 carries the pin access of every cell, so it keeps 0.55 over
# the region boxes. The channels hold no cells and lend their Metal2 tracks to
# the wires that cross the SRAM rows.
set groute_adjustments {
    Metal2  0.15
    Metal3  0.35
    Metal4  0.10
    Metal5  0.10
}
set groute_region_adjustments {
    Metal2  0.55
}

# ============================================================================
# Spare cells
# ============================================================================

# Clusters stand at the centres of a grid over every fence box, at most this
# pitch (um) apart, so no point of a box is more than 136 um from one.
set spare_pitch      192.0
set spare_reach      150.0

# Gates and flop of a cluster, master and count. Their inputs are tied low
# by as many tie cells as Liberty's fanout limit asks, and one tie-high
# stands spare beside them. The flop's clock is a sink of the clk_core tree,
# because few leaves keep a free pin for a clock added later.
set spare_cells {
    sg13g2_nand2_1    2
    sg13g2_nor2_1     2
    sg13g2_inv_1      2
    sg13g2_a22oi_1    1
    sg13g2_o21ai_1    1
    sg13g2_mux2_1     1
    sg13g2_buf_4      1
    sg13g2_sdfrbpq_1  1
}
set spare_tie_low    sg13g2_tielo
set spare_tie_high   sg13g2_tiehi
set spare_tie_fanout 8
set spare_clock_pin  CLK
set spare_clock_port clk_core

# Ties of both values beside the revision cells, for a revision change in
# metal
set revision_pattern {u_core_regs.u_revision.*}
set revision_spares  {sg13g2_tiehi 4 sg13g2_tielo 4}
