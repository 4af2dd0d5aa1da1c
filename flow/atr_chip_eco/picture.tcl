# ------------------------------------------------------------------
# picture.tcl      Layout pictures of the release 1.3 change
# ------------------------------------------------------------------
foreach file [lsort [glob flow/lib/*.tcl]] { source $file }
source flow/atr_chip/setup.tcl

set build_dir build/atr_chip_eco
set image_dir $build_dir/reports
if {[info exists ::env(IMAGE_DIR)]} { set image_dir $::env(IMAGE_DIR) }

read_kit_lefs $macros [concat $pad_lefs [hard_block_views lef]]
read_def $build_dir/final.def

# The whole die at 5 um a pixel. picture_change.py draws the host's
# corner with the new cells marked.
save_image -resolution 5.0 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $image_dir/final.png
