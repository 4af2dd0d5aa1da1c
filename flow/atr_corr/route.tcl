# ------------------------------------------------------------------
# route.tcl      Global and detailed routing of atr_corr
# ------------------------------------------------------------------
foreach file [lsort [glob flow/lib/*.tcl]] { source $file }
source flow/atr_corr/setup.tcl

stage_begin route
load_stage clock
reload_constraints_after_tree
set_kit_rc
set_dont_use $dont_use
set_routing_resources {*}$signal_layers

# ------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------
global_route -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental
repair_antennas

# ------------------------------------------------------------------
# Fill and detailed routing
# ------------------------------------------------------------------
# Fill cells go in before detailed routing; decap cells stay out,
# since they break the Metal1 spacing rule beside routed wires.
filler_placement $kit_fillers
global_connect
detailed_route -output_drc $report_dir/drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers end]

# ------------------------------------------------------------------
# Checks and hand-over
# ------------------------------------------------------------------
extract_parasitics -ext_model_file $kit_rc_rules
check_constraints
check_supplies $supply_nets
check_antennas -report_file $report_dir/antenna.rpt
report_stage
write_verilog $build_dir/route.v
stage_end
