# ------------------------------------------------------------------
# picture.tcl      Layout picture of an atr_corr stage
# ------------------------------------------------------------------
foreach file [lsort [glob flow/lib/*.tcl]] { source $file }
source flow/atr_corr/setup.tcl

set stage final
if {[info exists ::env(STAGE)]} { set stage $::env(STAGE) }
set build_dir build/$top
set image build/$top/reports/$stage.png
if {[info exists ::env(IMAGE)]} { set image $::env(IMAGE) }

read_kit_lefs $macros
read_def $build_dir/$stage.def

# The box is 1,590 um wide, so about 2.7 um a pixel gives 600 pixels.
# Fill cells and supply wires are left out so that the cells and
# signal wires show.
save_image -resolution 2.7 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $image
