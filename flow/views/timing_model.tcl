# ------------------------------------------------------------------
# timing_model.tcl      Liberty view of one corner, and the LEF
# ------------------------------------------------------------------
source flow/views/common.tcl

set corner $::env(VIEWS_CORNER)
read_view_libs [list $corner]
read_db $from_dir/$level/final.odb

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------
# The model is written from the functional SDC without its driving
# cells, since the model would otherwise count the clock port's
# driver into every arc.
set kept [lsearch -all -inline -not -regexp [split [read_text constraints/$level.func.sdc] \n] \
    {^\s*set_driving_cell}]
set view_sdc $work_dir/$level.view.sdc
write_text $view_sdc [join $kept \n]

set ::clock_tree_built 1
read_constraints [list $view_sdc]
set_propagated_clock [all_clocks]
read_spef [view_spef $corner]

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------
flow_stop_on_failures
write_timing_model -library_name ${level}_$corner $views_dir/${level}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
}
