# ==============================================================================
# pdn.tcl
# Power grid and M7 band of the ixu block
# ==============================================================================

source flow/ixu/setup.tcl

read_stage floorplan

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# The supply pins lie on the M7 straps, where the top's M8 meets them.
define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins

foreach layer {M5 M6 M7} {
    lassign [set strap_[string tolower $layer]] width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# M5 straps cross the macros' M4 rails and join the core's M6 straps above.
# The grid's halo is half that of the rows, so that the core straps still
# reach the first row beside each macro.
set grid_halo [expr {$macro_halo / 2}]
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram7_256x32} -voltage_domains CORE \
    -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]

lassign $sram_strap_m5 width spacing pitch offset
add_pdn_stripe -grid sram -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ------------------------------------------------------------------------------
# M7 band
# ------------------------------------------------------------------------------

set band_width [m7_band_width]
set die_height [microns [[$block getDieArea] dy]]

if {[llength $m7_band_left]} {
    set dbu [$block getDbUnitsPerMicron]
    set m7 [[[ord::get_db] getTech] findLayer M7]
    odb::dbObstruction_create $block $m7 \
        [expr {round($m7_band_left * $dbu)}] 0 \
        [expr {round(($m7_band_left + $band_width) * $dbu)}] [expr {round($die_height * $dbu)}]
    puts [format "M7 band: x = %.1f to %.1f um" $m7_band_left [expr {$m7_band_left + $band_width}]]
} else {
    puts "M7 band: not placed yet"
}

write_stage pdn
