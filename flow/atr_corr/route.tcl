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

# scan_en stays free, as in the clock stage, so that shift paths keep
# their hold repair.
unset_case_analysis [get_ports scan_en]

# ------------------------------------------------------------------
# Port diodes
# ------------------------------------------------------------------
set diodes [add_port_diodes $antenna_diode]
puts "port diodes: $diodes"
global_connect
detailed_placement

# ------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------
global_route -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
repair_antennas $antenna_diode -ratio_margin $antenna_margin

# ------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------
set bottom_layer [lindex $signal_layers 0]
set top_layer    [lindex $signal_layers end]
detailed_route -output_drc $report_dir/drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

# ------------------------------------------------------------------
# Repair on extracted wires
# ------------------------------------------------------------------
# Each round extracts, repairs setup and hold and routes the changed
# nets again. Fill cells come in the next stage, after the last new
# cell.
flow_hook routed_repair
global_connect

# ------------------------------------------------------------------
# Checks and hand-over
# ------------------------------------------------------------------
read_extraction $build_dir/route.spef
check_constraints
check_supplies $supply_nets
check_antennas -report_file $report_dir/antenna.rpt
report_clock_latency -digits 3 > $report_dir/clock_latency.rpt
report_stage
write_verilog $build_dir/route.v
stage_end
