# ==============================================================================
# floorplan.tcl
# Macro and outline helpers for the floorplan stage
# ==============================================================================

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Macros whose instance name matches, in natural order of their names.
proc find_macros {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    if {![llength $found]} {
        error "no macro matches $pattern"
    }
    lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}

proc macro_width {inst} {
    microns [[$inst getMaster] getWidth]
}

proc macro_height {inst} {
    microns [[$inst getMaster] getHeight]
}

# Distinct signal nets on the macros, clocks left out.
proc macro_nets {insts} {
    set nets {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk"} {
                continue
            }
            dict set nets [$net getName] 1
        }
    }
    dict size $nets
}

# Width of the pin channel between two facing columns of macros.
proc channel_width {insts} {
    set nets [macro_nets $insts]
    set width [expr {$nets / ($::channel_tracks_per_um * $::channel_track_share)}]
    set width [expr {max($::channel_minimum, ceil($width * 2) / 2)}]
    puts [format "channel: %d nets, %.1f um" $nets $width]
    return $width
}

proc place_at {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    puts [format "macro %-40s %8.3f %8.3f %s" [$inst getName] $x $y $orient]
}

proc find_site {name} {
    foreach library [[ord::get_db] getLibs] {
        set site [$library findSite $name]
        if {$site ne "NULL"} {
            return $site
        }
    }
    error "no site $name"
}

# Width of the M7 band whose free tracks, less those under the block's own M7
# straps, are a third of the die's M7 tracks.
proc m7_band_width {} {
    set block [ord::get_db_block]
    set pitch [microns [[[[ord::get_db] getTech] findLayer M7] getPitch]]
    lassign $::strap_m7 width spacing strap_pitch offset
    set strap_share [expr {2 * ceil(($width + $pitch) / $pitch) * $pitch / $strap_pitch}]
    set die_width [microns [[$block getDieArea] dx]]
    set band [expr {ceil($die_width / 3 / (1 - $strap_share))}]
    puts [format "M7 band: %.0f um, straps take %.1f%% of its tracks" $band [expr {100 * $strap_share}]]
    return $band
}

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

# Area of the flops on the ports' nets, each at the size of its scan twin.
proc port_flop_area {names} {
    set block [ord::get_db_block]
    set area 0.0
    foreach name $names {
        set net [[$block findBTerm $name] getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set twin [scan_twin [[[$iterm getInst] getMaster] getName]]
            if {$twin ne ""} {
                set master [[ord::get_db] findMaster $twin]
                set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
            }
        }
    }
    return $area
}

# Free room of a box, less the macros and their halos inside it.
proc region_room {box} {
    lassign $box x0 y0 x1 y1
    set room [expr {($x1 - $x0) * ($y1 - $y0)}]
    set halo $::macro_halo
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set bbox [$inst getBBox]
        set width  [expr {min($x1, [microns [$bbox xMax]] + $halo) - max($x0, [microns [$bbox xMin]] - $halo)}]
        set height [expr {min($y1, [microns [$bbox yMax]] + $halo) - max($y0, [microns [$bbox yMin]] - $halo)}]
        if {$width > 0 && $height > 0} {
            set room [expr {$room - $width * $height}]
        }
    }
    return $room
}

# Cell area of each region's units, flops at the size of their scan twin,
# against its room. Regions come as name, box and patterns. A cell counts in
# the first region that it matches, and top-level cells of no unit apart.
proc report_regions {regions} {
    set area [dict create]
    foreach {name box patterns} $regions {
        dict set area $name 0.0
    }
    set unplanned 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
            continue
        }
        set twin [scan_twin [$master getName]]
        if {$twin ne ""} {
            set master [[ord::get_db] findMaster $twin]
        }
        set cell [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        set region ""
        foreach {name box patterns} $regions {
            foreach pattern $patterns {
                if {[string match $pattern [$inst getName]]} {
                    set region $name
                    break
                }
            }
            if {$region ne ""} {
                break
            }
        }
        if {$region eq ""} {
            set unplanned [expr {$unplanned + $cell}]
        } else {
            dict set area $region [expr {[dict get $area $region] + $cell}]
        }
    }
    foreach {name box patterns} $regions {
        set room [region_room $box]
        set density [expr {[dict get $area $name] / $room}]
        puts [format "region %-6s %7.0f um2 of cells in %7.0f um2, %5.1f%%" $name [dict get $area $name] $room \
            [expr {100 * $density}]]
        if {$density > $::region_density} {
            error [format "region $name is planned at %.1f%%, over %.0f%%" \
                [expr {100 * $density}] [expr {100 * $::region_density}]]
        }
    }
    puts [format "region none   %7.0f um2 of top-level cells" $unplanned]
}

# Every signal pin placed with the layer and rectangle that a block LEF gives
# it, so that a new implementation keeps the pins of an earlier one exactly.
# The pins named in fixed are FIXED (FIRM in the database), the others
# PLACED, as the earlier pin
# placement left them. A port that the LEF lacks, or a pin of the LEF that
# the block lacks, is an error.
proc place_pins_from_lef {lef {fixed {}}} {
    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]
    set scale [$block getDbUnitsPerMicron]

    # Each pin's use and rectangles, read line by line
    set shapes {}
    set uses   {}
    set name   ""
    set layer  ""
    set file   [open $lef]
    while {[gets $file line] >= 0} {
        if {[regexp {^  PIN (\S+)$} $line -> pin]} {
            set name $pin
            dict set shapes $name {}
        } elseif {[regexp {^  END (\S+)$} $line -> pin] && $pin eq $name} {
            set name ""
        } elseif {$name ne "" && [regexp {^\s+USE (\S+) ;} $line -> use]} {
            dict set uses $name $use
        } elseif {$name ne "" && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
        } elseif {$name ne "" && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
            dict lappend shapes $name [list $layer $x1 $y1 $x2 $y2]
        }
    }
    close $file

    set placed 0
    dict for {name rectangles} $shapes {
        if {[dict exists $uses $name] && [dict get $uses $name] in {POWER GROUND}} {
            continue
        }
        if {[llength $rectangles] != 1} {
            error "pin $name of $lef has [llength $rectangles] rectangles, where one was due"
        }
        lassign [lindex $rectangles 0] layer x1 y1 x2 y2
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "pin $name of $lef is no port of the block"
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] \
            [expr {round($x1 * $scale)}] [expr {round($y1 * $scale)}] \
            [expr {round($x2 * $scale)}] [expr {round($y2 * $scale)}]
        $bpin setPlacementStatus [expr {$name in $fixed ? "FIRM" : "PLACED"}]
        incr placed
    }
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        if {![llength [$bterm getBPins]]} {
            error "port [$bterm getName] has no pin in $lef"
        }
    }
    puts "pins: $placed placed as $lef gives them"
}
