# ------------------------------------------------------------------
# picture.tcl      Layout picture of a chip stage
# ------------------------------------------------------------------
foreach file [lsort [glob flow/lib/*.tcl]] { source $file }
source flow/atr_chip/setup.tcl

set stage place
if {[info exists ::env(STAGE)]} { set stage $::env(STAGE) }
set build_dir build/$top
set image $build_dir/reports/$stage.png
if {[info exists ::env(IMAGE)]} { set image $::env(IMAGE) }

read_kit_lefs $macros [concat $pad_lefs [hard_block_views lef]]
read_def $build_dir/$stage.def

# The supply straps would hide the cells, so only the cells, macros
# and pads are drawn, at 5 um a pixel (about 620 pixels).
save_image -resolution 5.0 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $image
