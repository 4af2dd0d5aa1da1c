# ------------------------------------------------------------------
# eco.tcl      Incremental change on the routed atr_corr
# ------------------------------------------------------------------
foreach file [lsort [glob flow/lib/*.tcl]] { source $file }
source flow/atr_corr/setup.tcl

stage_begin eco
load_stage route
reload_constraints_after_tree
set_kit_rc
set_dont_use $dont_use
set_routing_resources {*}$signal_layers

# Sign-off's own parasitics are read where a run has left them, since
# the last misses are judged on those. Otherwise the routed wires are
# extracted here.
set spef_dir ""
if {[info exists ::env(ECO_SPEF_DIR)]} { set spef_dir $::env(ECO_SPEF_DIR) }
if {$spef_dir ne ""} {
    foreach corner $corners {
        set name [dict get $kit_corners $corner cells]
        read_spef -corner $corner $spef_dir/$name.spef
    }
} else {
    read_extraction $build_dir/eco_start.spef
}
report_modes $modes _start

# ------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------
# ECO_SCRIPT holds the edits of one change and lists the nets it
# touched in eco_nets. Standing cells are locked, so only new and
# resized cells are legalized.
set block [ord::get_db_block]
set standing {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend standing $inst
        $inst setPlacementStatus LOCKED
    }
}

set eco_nets {}
global_route -start_incremental
source $::env(ECO_SCRIPT)
detailed_placement
foreach inst $standing { $inst setPlacementStatus PLACED }

# Touched nets lose their wires and are routed again, with the rest
# left in place.
foreach name $eco_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
global_connect
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_route -output_drc $report_dir/drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers end]

# ------------------------------------------------------------------
# Checks and hand-over
# ------------------------------------------------------------------
read_extraction $build_dir/eco.spef
check_constraints
check_supplies $supply_nets
report_modes $modes
report_stage
write_verilog $build_dir/eco.v
stage_end
