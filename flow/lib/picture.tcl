# ==============================================================================
# picture.tcl
# Picture of a stage's layout
# ==============================================================================

source flow/ixu/setup.tcl

set stage $::env(PICTURE_STAGE)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $build/$stage.def

save_image -width 800 $build/$stage.png
