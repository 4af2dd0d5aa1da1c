# ------------------------------------------------------------------
# finish.tcl      Final database, netlist and GDS of the change
# ------------------------------------------------------------------
# Reads the routed change, checks the antenna rule on its wires and
# writes the final database, DEF and netlist; the GDS is streamed and
# filled as release 1.4's finish stage does it, and the digest check
# then holds every layer outside the change's list to release 1.4.
foreach file [lsort [glob flow/lib/*.tcl]] { source $file }
source flow/atr_chip/setup.tcl
source flow/atr_chip_metal/setup.tcl
source flow/atr_chip_metal/lib.tcl
set ::stage finish
set ::build_dir $metal_dir
set ::report_dir $metal_dir/reports/finish
file mkdir $::report_dir
set build_dir $metal_dir
set_thread_count 4

read_kit_lefs $macros [concat $pad_lefs [hard_block_views lef]]
read_def $metal_dir/routed.def
set block [ord::get_db_block]
set die   [$block getDieArea]
set die_side [ord::dbu_to_microns [$die dx]]

# The spare gates, ties and revision cells stay held as in release 1.4;
# the spare flops stay free, as the tree builder needs them.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {([string match spare_* $name] && ![regexp {_flop[0-9]+$} $name])
            || [string match {u_host.u_revision.*} $name]} {
        $inst setDoNotTouch 1
    }
}
set file [open $metal_dir/reports/change/properties.txt]
foreach line [split [string trim [read $file]] \n] { record_property {*}$line }
close $file

check_antennas -report_file $::report_dir/antenna.txt
set antenna [open $::report_dir/antenna.txt]
set text [read $antenna]
close $antenna
puts "finish: antenna report [string length $text] characters"

write_verilog $build_dir/final.v
set stage_def_lefs [concat [list $kit_tech_lef $kit_cell_lef] [lmap macro $macros { kit_macro_lef $macro }] \
    $pad_lefs [hard_block_views lef]]
stage_end final

# --- GDS ----------------------------------------------------------
# The DEF is streamed with every cell taken from its own layout, the
# partition's included. The GDS is written after the database, so
# make takes it as up to date.
set gds_dir $build_dir/gds
file mkdir $gds_dir

set lefs [concat [list $kit_tech_lef $kit_cell_lef] \
    [lmap macro $macros { kit_macro_lef $macro }] $pad_lefs [hard_block_views lef]]
set layouts [list $kit_dir/gds/sg13g2_stdcell.gds $kit_dir/gds/sg13g2_io.gds \
    $kit_dir/gds/bondpad_70x70.gds]
foreach macro $macros {
    lappend layouts [lindex [glob $kit_dir/gds/$macro.gds $sram_dir/gds/$macro.gds] 0]
}
lappend layouts $partition_gds
foreach file $layouts {
    if {![file exists $file]} { error "missing layout $file" }
}

# Each step's output is removed first and looked for after, because a
# KLayout script that stops early can still exit with status 0.
set klayout_env [list env PDK=ihp-sg13g2 PDK_ROOT=$::env(PDK_ROOT) \
    KLAYOUT_PATH=$::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout]

proc klayout_step {output log args} {
    file delete -force $output
    exec {*}$::klayout_env klayout {*}$args >& $log
    if {![file exists $output]} { error "no $output, see $log" }
}

klayout_step $gds_dir/merged.gds $build_dir/logs/gds_merge.log -zz -r flow/atr_chip/stream.py \
    -rd design=$build_dir/final.def -rd gds=$gds_dir/merged.gds \
    -rd map=$::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map \
    -rd lefs=[join $lefs " "] -rd layouts=[join $layouts " "]

# --- Seal ring and fill -------------------------------------------
# The seal ring takes the whole die, and the kit's metal fill runs
# inside it. Its Activ and GatPoly step does not end on a die of this
# size, so those two layers get the tile fill of fill_front.py, and
# fill_gaps.py adds small Metal1 to Metal3 squares where the kit's
# bars do not fit.
set scripts $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
klayout_step $gds_dir/sealed.gds $build_dir/logs/sealring.log -n sg13g2 -zz -r $scripts/sealring.py \
    -rd width=$die_side -rd height=$die_side \
    -rd input=$gds_dir/merged.gds -rd output=$gds_dir/sealed.gds

klayout_step $gds_dir/front_filled.gds $build_dir/logs/fill_front.log -zz -r flow/atr_chip/fill_front.py \
    -rd input=$gds_dir/sealed.gds -rd output=$gds_dir/front_filled.gds

klayout_step $gds_dir/filled.gds $build_dir/logs/fill_metal.log -n sg13g2 -zz -r $scripts/filler.py \
    -rd output_file=$gds_dir/filled.gds -rd no_activ $gds_dir/front_filled.gds

klayout_step $gds_dir/gaps_filled.gds $build_dir/logs/fill_gaps.log -zz -r flow/atr_chip/fill_gaps.py \
    -rd input=$gds_dir/filled.gds -rd output=$gds_dir/gaps_filled.gds

file copy -force $gds_dir/gaps_filled.gds $build_dir/final.gds
