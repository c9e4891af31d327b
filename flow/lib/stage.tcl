# ==============================================================================
# stage.tcl
# Reading and writing the database between stages
# ==============================================================================

proc read_libraries {} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] {
        read_lef $lef
    }
    foreach liberty $::liberty_files {
        read_liberty $liberty
    }
}

proc read_constraints {} {
    read_sdc $::func_sdc
    source $::platform/setRC.tcl
    set_dont_use $::dont_use
}

proc read_stage {name} {
    read_libraries
    read_db $::build/$name.odb
    read_constraints
}

proc write_stage {name} {
    write_db  $::build/$name.odb
    write_def $::build/$name.def
}
