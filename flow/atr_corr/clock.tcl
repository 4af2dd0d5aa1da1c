# ------------------------------------------------------------------
# clock.tcl      Clock tree and post-tree repair of atr_corr
# ------------------------------------------------------------------
foreach file [lsort [glob flow/lib/*.tcl]] { source $file }
source flow/atr_corr/setup.tcl

stage_begin clock
load_stage place
load_timing
set_routing_resources {*}$signal_layers
estimate_parasitics -placement

# ------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------
# The kit's fanout limit of 8 binds the tree too, so leaf clusters
# hold at most 8 sinks.
set_wire_rc -clock -layer Metal4
if {![flow_hook clock_tree]} {
    clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
        -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60
}

# ------------------------------------------------------------------
# Repair against the tree
# ------------------------------------------------------------------
# The port budgets count from the registers' mean clock arrival, so
# the constraints are read again now that the tree exists.
reload_constraints_after_tree

# scan_en is left free here, so that the short shift paths between
# neighbouring flops get hold repair too. Sign-off holds it per mode.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# ------------------------------------------------------------------
# Checks and hand-over
# ------------------------------------------------------------------
estimate_parasitics -placement
check_constraints
check_supplies $supply_nets
report_clock_skew > $report_dir/clock_skew.rpt
report_stage
write_verilog $build_dir/clock.v
stage_end
