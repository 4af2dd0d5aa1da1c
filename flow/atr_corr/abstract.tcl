# ------------------------------------------------------------------
# abstract.tcl      LEF and timing view of atr_corr for one corner
# ------------------------------------------------------------------
foreach file [lsort [glob flow/lib/*.tcl]] { source $file }
source flow/atr_corr/setup.tcl

set corner $::env(ABSTRACT_CORNER)
set source_stage $::env(ABSTRACT_FROM)
set corners [list $corner]

stage_begin abstract
set out_dir $build_dir/abstract
file mkdir $out_dir
load_stage $source_stage

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------
# The view is written from the SDC without its driving cells, since
# the timing model would otherwise add the driver's delay to every
# arc and hide hold at the chip.
set file [open [lindex $sdc_files 0]]
set text [read $file]
close $file
set kept [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell}]
set view_sdc $out_dir/view_$corner.sdc
set file [open $view_sdc w]
puts $file [join $kept \n]
close $file

# A final view takes its corner's parasitics from the sign-off
# command's extraction, because the nominal extraction made the slow
# view 0.17 ns optimistic for setup and the fast one 35 ps for hold.
if {$source_stage in {place floorplan}} {
    read_constraints [list $view_sdc]
    set_kit_rc
    estimate_parasitics -placement
} else {
    set ::clock_tree_built 1
    read_constraints [list $view_sdc]
    set_propagated_clock [all_clocks]
    set_kit_rc
    if {$source_stage eq "final"} {
        set names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
        set spef $::env(ABSTRACT_PARASITICS)/[dict get $names $corner].spef
        if {![file exists $spef]} { error "no extraction of the $corner corner: $spef" }
        read_spef $spef
    } elseif {[file exists $build_dir/$source_stage.spef]} {
        read_spef $build_dir/$source_stage.spef
    } else {
        estimate_parasitics -placement
    }
}

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------
write_timing_model -library_name atr_corr_$corner $out_dir/atr_corr_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/atr_corr.lef
}
flow_stop_on_failures
