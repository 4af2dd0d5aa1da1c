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
extract_parasitics -ext_model_file $kit_rc_rules

# ------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------
# ECO_SCRIPT holds the edits of one change and lists the nets it
# touched in eco_nets. Cells that stand keep their places, so only new
# and resized cells are legalized.
set block [ord::get_db_block]
remove_fillers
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
report_stage
write_verilog $build_dir/eco.v
stage_end
