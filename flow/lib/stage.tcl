# ==============================================================================
# stage.tcl
# Reading and writing the database between stages
# ==============================================================================

# With corners given, the slow libraries go to the first and the fast ones to
# the second.
proc read_libraries {{corners {}}} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] {
        read_lef $lef
    }
    if {![llength $corners]} {
        foreach liberty $::liberty_files {
            read_liberty $liberty
        }
        return
    }
    lassign $corners slow fast
    define_corners $slow $fast
    foreach liberty $::liberty_files {
        read_liberty -corner $slow $liberty
    }
    foreach liberty $::fast_liberty_files {
        read_liberty -corner $fast $liberty
    }
}

proc read_constraints {} {
    read_sdc $::func_sdc
    source $::platform/setRC.tcl
    set_dont_use $::dont_use
}

proc read_stage {name {corners {}}} {
    read_libraries $corners
    read_db $::build/$name.odb
    read_constraints
}

proc write_stage {name} {
    write_db  $::build/$name.odb
    write_def $::build/$name.def
}

# Options that the layout tool adds to an OpenROAD command, set by its hooks.
proc tool_options {command} {
    if {[info exists ::tool_options($command)]} {
        return $::tool_options($command)
    }
    return {}
}

# Steps that the layout tool adds between OpenROAD's commands, set by its
# hooks. A tool without the step skips it.
proc tool_step {name} {
    if {[info exists ::tool_steps($name)]} {
        uplevel #0 $::tool_steps($name)
    }
}

# Extraction, read by each corner for itself
proc read_extracted {spef corners} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}
