# ------------------------------------------------------------------
# finish.tcl      Fill, final checks and hand-over of atr_corr
# ------------------------------------------------------------------
foreach file [lsort [glob flow/lib/*.tcl]] { source $file }
source flow/atr_corr/setup.tcl

set source_stage route
if {[info exists ::env(FINISH_FROM)]} { set source_stage $::env(FINISH_FROM) }

stage_begin finish
load_stage $source_stage
reload_constraints_after_tree
set_kit_rc
set_routing_resources {*}$signal_layers

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------
# Plain fill cells only: the kit's decap cells break the Metal1
# spacing rule (M1.b) beside routed wires.
filler_placement $kit_fillers
global_connect
check_placement

# The router runs once more over the filled rows and must find
# nothing to mend.
set bottom_layer [lindex $signal_layers 0]
set top_layer    [lindex $signal_layers end]
detailed_route -output_drc $report_dir/drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
set file [open $report_dir/drc.rpt]
set markers [string trim [read $file]]
close $file
if {$markers ne ""} { flow_fail "router markers after fill, see $report_dir/drc.rpt" }

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------
read_extraction $build_dir/final.spef
check_constraints
check_supplies $supply_nets
if {[check_antennas -report_file $report_dir/antenna.rpt]} {
    flow_fail "antenna violations on the final wires"
}
report_modes $modes
report_clock_latency -digits 3 > $report_dir/clock_latency.rpt
foreach corner $corners {
    lassign [clock_latency_range $corner] early late
    if {$late > $clock_latency_max} {
        flow_fail [format "clock insertion delay %.3f ns at %s is over %.1f ns" $late $corner $clock_latency_max]
    }
}
report_stage

# ------------------------------------------------------------------
# Drop estimate
# ------------------------------------------------------------------
# The flow has no workload, so every net is taken to switch in a
# fifth of the cycles. The grid is fed over the TopMetal1 pins, as
# the chip feeds it, and the partition's share of the drop is 1%.
set_power_activity -input -activity $power_activity
set_power_activity -global -activity $power_activity
report_power -corner [lindex $corners 0] > $report_dir/power.rpt
foreach net $supply_nets {
    analyze_power_grid -net $net -corner [lindex $corners 0] \
        -voltage_file $report_dir/voltage_$net.csv
}

# ------------------------------------------------------------------
# Hand-over
# ------------------------------------------------------------------
write_verilog $build_dir/final.v
set stage_def_lefs [list $kit_tech_lef $kit_cell_lef]
stage_end final
