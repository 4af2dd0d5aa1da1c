# ------------------------------------------------------------------
# place.tcl      Placement, scan stitching and repair of atr_corr
# ------------------------------------------------------------------
foreach file [lsort [glob flow/lib/*.tcl]] { source $file }
source flow/atr_corr/setup.tcl

stage_begin place
load_stage floorplan
set block [ord::get_db_block]
load_timing
set_routing_resources {*}$signal_layers

# ------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------
global_placement -timing_driven -density $place_density

# ------------------------------------------------------------------
# Spare islands
# ------------------------------------------------------------------
# Reduced islands stand on the centre row, one in each quarter of the
# box. Their flops copy the clock, reset and scan enable of the nearest
# register on the free-running clock and the port's reset, and join
# the chains below like any other flop.
spare_begin
set spare_bars {}
set registers [spare_function_registers [dict values $scan_flop_map]]
set spare_models {}
foreach item $registers {
    set inst [lindex $item 0]
    if {[spare_ungated $inst] && [spare_net_root [[$inst findITerm RESET_B] getNet]] eq "NULL"} {
        lappend spare_models $item
    }
}

set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set centre_y [ord::dbu_to_microns [expr {([$core yMin] + [$core yMax]) / 2}]]
set islands [dict get $spare_islands reduced]
for {set island 0} {$island < $islands} {incr island} {
    set x [expr {$core_x0 + ($island + 0.5) * ($core_x1 - $core_x0) / $islands}]
    spare_island reduced$island reduced $x $centre_y
}
spare_hold

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------
# Chains are cut from south to north, and chain k starts and ends at
# its own port pair on the west edge.
set flops  [scan_flops [dict values $scan_flop_map] $scan_exclude]
set chains [scan_order $flops $scan_chain_count $scan_band_height]
set chains [scan_fix_chain_ends $chains $scan_first_stages]

set starts {}
set ends {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lappend starts [port_net scan_in\[$chain\]]
    lappend ends [$block findBTerm scan_out\[$chain\]]
}
scan_stitch $chains $starts $ends
write_scan_chains $chains $report_dir/scan_chains.txt

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement

# ------------------------------------------------------------------
# Checks and hand-over
# ------------------------------------------------------------------
estimate_parasitics -placement
check_constraints
check_macros
check_supplies $supply_nets

report_stage
write_verilog $build_dir/place.v
stage_end
