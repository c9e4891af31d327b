# ==============================================================================
# picture.tcl
# Picture of the placed layout
# ==============================================================================

source flow/ixu/setup.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $build/place.def

save_image -resolution 0.25 $build/place.png
