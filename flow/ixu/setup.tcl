# ==============================================================================
# setup.tcl
# Settings of the ixu block by flow stage
# ==============================================================================

set design   ixu
set build    $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7

set_thread_count $::env(THREADS)

source flow/lib/stage.tcl
source flow/lib/floorplan.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

set tech_lef   $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs  [list \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
    $platform/lef/fakeram_256x64.lef \
    $platform/lef/fakeram7_256x32.lef]

# Copies that make unpacks into the build folder. Placement times the slow
# corner alone, and the stages from the clock tree on add the fast one for
# hold. The SRAMs have one typical view, read at both corners.
set macro_liberty [list \
    $platform/lib/NLDM/fakeram_256x64.lib \
    $platform/lib/NLDM/fakeram7_256x32.lib]
set liberty_files [concat \
    [lsort [glob $build/lib/*_RVT_SS_*.lib]] \
    [lsort [glob $build/lib/*_LVT_SS_*.lib]] \
    [lsort [glob $build/lib/*_SLVT_SS_*.lib]] \
    $macro_liberty]
set fast_liberty_files [concat \
    [lsort [glob $build/lib/*_RVT_FF_*.lib]] \
    [lsort [glob $build/lib/*_LVT_FF_*.lib]] \
    [lsort [glob $build/lib/*_SLVT_FF_*.lib]] \
    $macro_liberty]

set func_sdc  constraints/ixu_func.sdc
set shift_sdc constraints/ixu_shift.sdc

# Flops stay RVT like the clock tree, and only those with a scan twin are
# used. The fractional drives are held back as in the platform's own flow.
set dont_use {
    *x1p*_ASAP7_75t_*
    *xp*_ASAP7_75t_*
    DFFHQx4_ASAP7_75t_*
    DFFLQx4_ASAP7_75t_*
    DFFASRHQNx1_ASAP7_75t_*
    DFF*_ASAP7_75t_L
    DFF*_ASAP7_75t_SL
    SDF*_ASAP7_75t_L
    SDF*_ASAP7_75t_SL
}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set site           asap7sc7p5t
set utilization    0.62
set aspect_ratio   1.5
set core_margin    1.08

# Outline frozen with the RTL. It was sized from the first synthesis at the
# starting utilization, and no later netlist moves it.
set die_width      220.86
set die_height     147.42

# Halo on every side of a macro. Rows inside it are cut, so no cell and no tap
# lands there. One um instead of the platform's two lets the store block and
# the cache row share the south edge of the outline at 62%.
set macro_halo     1.0

# Every net of a facing pair leaves its channel on the vertical layers M3 and
# M5, 27.8 and 20.8 tracks per um. The M5 straps take 7% of M5, and 15% of
# the rest is left for the hold buffers at the macros' inputs.
set channel_tracks_per_um [expr {1 / 0.036 + 0.93 / 0.048}]
set channel_track_share   0.85
set channel_minimum       8.0

# No planned region is filled above 65%. Rows under 14 um beside a macro get
# no taps.
set region_density  0.65
set tap_row_minimum 14.0

# Regions along the data flow, each named by the instance patterns of its
# units. A cell belongs to the first region that it matches. The west takes
# the rows beside the store block, the cache region the rows of the cache
# row and the lane region those above it. The cache's hit stage and the
# issue unit's ray sideband serve the intake and the result, so they go west
# with them. The a and c operands of the lanes are loaded from the matrix
# registers over the cache row.
set west_region {
    u_intake* u_store* u_result* u_recip* u_regs* u_cfg_reset* u_core_reset*
    u_xcache.line_valid* u_xcache.origin* u_xcache.direction* u_xcache.tmax* u_xcache._*
    u_issue.g_sideband* u_issue.sideband*
}
set cache_region {u_xcache* u_issue.lane_a* u_issue.lane_c*}
set lane_region  {g_lane* u_issue*}

# The cache region reaches over the cache row's halo by a band for the cache's
# output registers, which load the lanes above: the matrix and the lanes' a
# and c operands, 280 um2 at scan size, take 2.8 um of the 153 um wide rows
# at the planned density, rounded up to 11 rows.
set cache_band      2.97

# Share of a region's cell area, by its patterns, that placement must put
# inside it.
set region_share    0.75

set store_macros   *u_ray*
set matrix_macros  *u_mat*
set tag_macros     *u_tag*

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set west_layers    {M4 M6}
set edge_layers    {M5}

set entry_pins     {trv_ent_* trv_ext_*}
set result_pins    {trv_res_*}
set fill_pins      {fil_*}
set north_pins     {axi_* cfg_clk core_rst_n cfg_rst_n scan_*}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

# Every cell must lie within 30 um of a tap along its wells.
set tap_cell       TAPCELL_ASAP7_75t_R
set tap_distance   25

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set rail_width     0.018
set rail_pitch     0.54

#                  width  spacing  pitch  offset
set strap_m5       {0.12  0.072    5.4    0.300}
set strap_m6       {0.288 0.096    5.4    0.513}
set strap_m7       {0.288 0.192    10.8   2.0}
set sram_strap_m5  {0.12  0.072    5.4    1.0}

# V6 cuts at pdngen's own pitch stand 34 nm apart, and the deck asks for 45.
set m6_m7_cut_pitch {0.34 0.08}

# ------------------------------------------------------------------------------
# M7 band
# ------------------------------------------------------------------------------

# Left edge of the band kept free of the block's M7 wires for the top's return
# bus. A global route without the band showed the least vertical demand from
# 0 to 80 um (27% of the tracks against 31% over the die), over the port strip
# and the store block.
set m7_band_left   0.0

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set signal_layers  M2-M7
set clock_layers   M4-M7
set layer_adjust   0.25
set place_density  0.65

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

set core_chains       7
set scan_band_height  2.16
set scan_port_buffer  BUFx4_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

set clock_root_buffer  BUFx12_ASAP7_75t_R
set clock_buffers      {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_max_skew     30
set clock_root_reach   20
set hold_margin        15

# Delay cells for hold repair alone. One HB4 gives about 40 ps at the fast
# corner, as much as three BUFx2.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# cfg_clk is delayed at its pin to the mean arrival of core_clk at the fast
# corner, where the hold checks between the clocks bind, in steps of one
# buffer of about 17 ps.
set clock_balance_buffer BUFx4_ASAP7_75t_R
set clock_balance_step   17
set clock_balance_limit  16

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Detailed routing waits for a setup miss of no more than this after global
# routing, in ps.
set route_setup_limit  30

# Share of the slew and capacitance limits kept in hand on global routes, in
# percent.
set design_margin      10

# Hold slack that every end keeps on the extracted wires of the routed block,
# in ps, against the hold margin of 15 ps on global routes. Sign-off read the
# hold of fill inputs up to 7 ps worse than the flow, with its own extraction
# and reference pins, so 5 ps left five ends short by up to 1.6 ps.
set routed_hold_margin 12

# Gaps take fillers of the flavour beside them, so that no implant is broken.
set filler_cells       {
    FILLER_ASAP7_75t_R  FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set worst_path_count   10

# ------------------------------------------------------------------------------
# Speed grade
# ------------------------------------------------------------------------------

# A speed grade other than the 1.11 GHz of releases 1.0 and 1.1 sets its own
# constraints and the settings that it changes, in a file of its own.
if {[info exists ::env(IXU_GRADE)] && $::env(IXU_GRADE) ne ""} {
    source flow/ixu/grade_$::env(IXU_GRADE).tcl
}

# ------------------------------------------------------------------------------
# Tool hooks
# ------------------------------------------------------------------------------

if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}
