# ==============================================================================
# floorplan.tcl
# Outline, macros, pins and taps of the ixu block
# ==============================================================================

source flow/ixu/setup.tcl

read_libraries
read_verilog $build/synth/ixu.v
link_design $design
read_constraints

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The die is the frozen outline with equal margins. Cells and macros are
# counted with every flop at the size of its scan twin, for the utilization
# that the netlist gives in it.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [[ord::get_db] findMaster $twin]
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set m $core_margin
set row_height  [microns [[find_site $site] getHeight]]
set site_width  [microns [[find_site $site] getWidth]]
set core_height [expr {floor(($die_height - 2 * $m) / $row_height + 1e-6) * $row_height}]
set core_width  [expr {floor(($die_width - 2 * $m) / $site_width + 1e-6) * $site_width}]

puts [format "outline: cells %.0f um2, macros %.0f um2, %.1f%% of the core of %.0f um2" \
    $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
    [expr {$core_width * $core_height}]]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um" \
    $die_width $die_height $core_width $core_height]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]

source $platform/openRoad/make_tracks.tcl

set core_left   $m
set core_bottom $m
set core_right  [expr {$m + $core_width}]
set core_top    [expr {$m + $core_height}]

# ------------------------------------------------------------------------------
# Store block
# ------------------------------------------------------------------------------

# Two columns from the south edge face one channel: the west column mirrored
# with its pins to the east, the east column upright with its pins to the west.
# The channel carries every net of the macros below the top of the shorter
# column.
set store        [find_macros $store_macros]
set west_count   [expr {([llength $store] + 1) / 2}]
set west_column  [lrange $store 0 [expr {$west_count - 1}]]
set east_column  [lrange $store $west_count end]
set store_width  [macro_width [lindex $store 0]]
set store_height [macro_height [lindex $store 0]]

set store_channel [channel_width [concat \
    [lrange $west_column 0 [expr {[llength $east_column] - 1}]] $east_column]]

# The port strip west of the store block holds the flops on the traversal
# ports at the planned density, and is never narrower than a row that still
# gets taps beside a macro.
set link_area [port_flop_area [port_names [concat $entry_pins $result_pins]]]
set port_strip [expr {max($tap_row_minimum + $macro_halo, \
    ceil($link_area / ($region_density * $core_height)))}]
puts [format "port strip: %.0f um2 of link flops, %.1f um" $link_area $port_strip]

set west_x [expr {$core_left + $port_strip}]
set east_x [expr {$west_x + $store_width + 2 * $macro_halo + $store_channel}]

set y $core_bottom
foreach inst $west_column {
    place_at $inst $west_x $y MY
    set y [expr {$y + $store_height + $macro_halo}]
}
set store_top [expr {$y - $macro_halo}]

set y $core_bottom
foreach inst $east_column {
    place_at $inst $east_x $y R0
    set y [expr {$y + $store_height + $macro_halo}]
}
set store_right [expr {$east_x + $store_width}]

if {$store_top > $core_top} {
    error [format "store column of %.1f um is taller than the core" [expr {$store_top - $core_bottom}]]
}

# ------------------------------------------------------------------------------
# Cache row
# ------------------------------------------------------------------------------

# Along the south edge from the east edge westwards: each pair of matrix
# macros faces one channel, pairs stand back to back at one halo, and the tag
# macro closes the row at the west with its pins to the west.
set matrices [find_macros $matrix_macros]
set tag      [lindex [find_macros $tag_macros] 0]

set x $core_right
for {set pair [expr {[llength $matrices] / 2 - 1}]} {$pair >= 0} {incr pair -1} {
    set left  [lindex $matrices [expr {2 * $pair}]]
    set right [lindex $matrices [expr {2 * $pair + 1}]]
    set channel [channel_width [list $left $right]]
    set x [expr {$x - [macro_width $right]}]
    place_at $right $x $core_bottom R0
    set x [expr {$x - 2 * $macro_halo - $channel - [macro_width $left]}]
    place_at $left $x $core_bottom MY
    set x [expr {$x - $macro_halo}]
}
set x [expr {$x - [macro_width $tag]}]
place_at $tag $x $core_bottom R0
set cache_left $x

# The tag macro's pins face the store block across a channel of their own.
set gap [expr {$cache_left - $store_right - 2 * $macro_halo}]
puts [format "floorplan: %.1f um of cells between store block and cache row" $gap]
if {$gap < $channel_minimum} {
    error [format "store block and cache row leave %.1f um for the tag's pins, under %.1f um" \
        $gap $channel_minimum]
}

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------

# The west reaches from the core's west edge to the halo east of the store
# block, and the cache region covers the cache row, its halo and the band of
# its output registers.
set west_right [expr {$store_right + $macro_halo}]
set cache_top  [expr {$core_bottom + [macro_height $tag] + $macro_halo + $cache_band}]

set regions [list \
    west  [list $core_left  $core_bottom $west_right $core_top]  $west_region \
    cache [list $west_right $core_bottom $core_right $cache_top] $cache_region \
    lanes [list $west_right $cache_top   $core_right $core_top]  $lane_region]
report_regions $regions

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# A grade that names a pin source keeps the pins of an earlier release
# exactly, from its block LEF.
if {[info exists pin_source_lef]} {
    place_pins_from_lef $pin_source_lef $pin_source_fixed
} else {
    # The west edge is shared by the traversal links in proportion to their bits,
    # entries and exits to the north and results to the south.
    set entry_names  [port_names $entry_pins]
    set result_names [port_names $result_pins]
    set west_split   [expr {$core_bottom + $core_height * [llength $result_names] \
        / ([llength $result_names] + [llength $entry_names])}]

    set_io_pin_constraint -pin_names $result_names \
        -region [format "left:%.3f-%.3f" $core_bottom $west_split]
    set_io_pin_constraint -pin_names $entry_names \
        -region [format "left:%.3f-%.3f" $west_split $core_top]
    set_io_pin_constraint -pin_names [port_names $fill_pins] \
        -region [format "bottom:%.3f-%.3f" $core_left $cache_left]
    set_io_pin_constraint -pin_names [port_names $north_pins] -region top:*

    # core_clk enters over cells near the middle of the north edge, clear of the
    # store block.
    set clock_x [expr {$die_width / 2}]
    place_pin -pin_name core_clk -layer [lindex $edge_layers 0] \
        -location [list $clock_x $die_height] -force_to_die_boundary

    place_pins -hor_layers $west_layers -ver_layers $edge_layers -exclude right:*
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

tapcell -distance $tap_distance \
    -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

write_stage floorplan
