# ------------------------------------------------------------------
# floorplan.tcl      Box, pins, scan flops and grid of atr_corr
# ------------------------------------------------------------------
foreach file [lsort [glob flow/lib/*.tcl]] { source $file }
source flow/atr_corr/setup.tcl

stage_begin floorplan
load_netlist $build_dir/synth.v
load_timing

# ------------------------------------------------------------------
# Box size
# ------------------------------------------------------------------
# The area counts every flop at the size of its scan twin. The width
# is a whole number of double sites, so the centre line is on a site
# edge, and the height is a whole number of rows.
set db [ord::get_db]
set block [ord::get_db_block]
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_flop_map [$master getName]]} {
        set master [$db findMaster [dict get $scan_flop_map [$master getName]]]
        incr flop_count
    }
    set cell_area [expr {$cell_area + [$block dbuAreaToMicrons [expr {[$master getWidth] * [$master getHeight]}]]}]
}

# The spare islands come after global placement, and count here.
set spare_area [spare_planned_area]
set cell_area  [expr {$cell_area + $spare_area}]

set margin_x   [expr {9 * $kit_site_width}]
set margin_y   $kit_row_height
set die_width  [expr {floor($box_width / (2 * $kit_site_width)) * 2 * $kit_site_width}]
set core_width [expr {$die_width - 2 * $margin_x}]
set rows       [expr {int(ceil($cell_area / $start_utilization / $core_width / $kit_row_height))}]
set die_height [expr {$rows * $kit_row_height + 2 * $margin_y}]

puts [format "cells %.0f um2 with %d scan flops and %.0f um2 of spare islands, box %.2f x %.2f um, %d rows" \
    $cell_area $flop_count $spare_area $die_width $die_height $rows]
if {$rows > $box_rows_max} {
    flow_fail "the box needs $rows rows, more than the $box_rows_max that the chip's row C keeps"
}
if {$die_height > $box_height_max} {
    flow_fail [format "box height %.1f um exceeds the %.1f um that row C leaves" $die_height $box_height_max]
}

initialize_floorplan -site $kit_site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
make_kit_tracks
set_routing_resources {*}$signal_layers

# ------------------------------------------------------------------
# Bank pins
# ------------------------------------------------------------------
# Each bank port sits straight across the channel from the macro pin
# it drives or reads. Banks 0 and 2 lie west of the centre line and
# banks 1 and 3 east of it, 20 um apart, with their pin edges facing
# this block.
set bank_lef   [kit_macro_lef $bank_macro]
set bank_pins  [lef_pin_x $bank_lef]
set bank_width [macro_lef_width $bank_lef]
set centre     [expr {$die_width / 2}]
set bank_x [list \
    [expr {$centre - $bank_gap / 2 - $bank_width}] \
    [expr {$centre + $bank_gap / 2}] \
    [expr {$centre - $bank_gap / 2 - $bank_width}] \
    [expr {$centre + $bank_gap / 2}]]

set bank_fields {
    bank_rd_addr 9  A_ADDR
    bank_wr_addr 9  B_ADDR
    bank_rd_data 32 A_DOUT
    bank_wr_data 32 B_DIN
}
for {set bank 0} {$bank < 4} {incr bank} {
    set edge [expr {$bank < 2 ? "north" : "south"}]
    set origin [lindex $bank_x $bank]
    place_edge_pin bank_rd_en\[$bank\] [expr {$origin + [dict get $bank_pins A_MEN]}] $edge
    place_edge_pin bank_wr_en\[$bank\] [expr {$origin + [dict get $bank_pins B_MEN]}] $edge
    foreach {port width macro_pin} $bank_fields {
        for {set bit 0} {$bit < $width} {incr bit} {
            set x [expr {$origin + [dict get $bank_pins $macro_pin\[$bit\]]}]
            place_edge_pin $port\[[expr {$bank * $width + $bit}]\] $x $edge
        }
    }
}

# ------------------------------------------------------------------
# Other pins
# ------------------------------------------------------------------
# Spectrum and preamble ports take the north edge beyond the bank
# spans, the residual stream the south edge west of them.
set span_west [expr {int([lindex $bank_x 0]) - 10}]
set span_east [expr {int([lindex $bank_x 1] + $bank_width) + 10}]
set far_east  [expr {int($die_width) - 10}]

set_io_pin_constraint -region top:10-$span_west          -pin_names [ports_matching spec_*]
set_io_pin_constraint -region top:$span_east-$far_east   -pin_names [ports_matching pre_*]
set_io_pin_constraint -region bottom:10-$span_west       -pin_names [ports_matching res_*]
set_io_pin_constraint -region right:*                    -pin_names [concat [ports_matching ctl_*] [ports_matching pk_*]]
set_io_pin_constraint -region left:* -pin_names {clk rst_n scan_en test_mode}

# Chain k runs through the k-th quarter of the box from the south, so
# its two ports sit at the middle of that quarter.
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set y [expr {$margin_y + ($chain + 0.5) * $rows * $kit_row_height / $scan_chain_count}]
    set y [expr {round($y / 0.42) * 0.42}]
    place_pin -pin_name scan_in\[$chain\]  -layer Metal3 -location [list 0 $y] \
        -pin_size {0.8 0.2} -force_to_die_boundary
    place_pin -pin_name scan_out\[$chain\] -layer Metal3 -location [list 0 [expr {$y + 1.68}]] \
        -pin_size {0.8 0.2} -force_to_die_boundary
}

place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -min_distance 0.96 -corner_avoidance 10

# ------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------
# The flops become scan flops before the grid is built, as the kit's
# scan cells do not survive a later swap.
set swapped [scan_swap_flops $scan_flop_map scan_en]
puts "scan flops: $swapped"

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core_grid -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core_grid -layer Metal1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core_grid -layer Metal4 -width $pdn_mesh_width \
    -pitch $pdn_mesh_pitch -offset [expr {$pdn_mesh_pitch / 2}]
add_pdn_stripe -grid core_grid -layer Metal5 -width $pdn_mesh_width \
    -pitch $pdn_mesh_pitch -offset [expr {$pdn_mesh_pitch / 2}]
add_pdn_stripe -grid core_grid -layer $supply_pin_layer -width $pdn_top_width \
    -pitch $pdn_top_pitch -offset [expr {$pdn_top_pitch / 4}]
add_pdn_connect -grid core_grid -layers {Metal1 Metal4}
add_pdn_connect -grid core_grid -layers {Metal4 Metal5}
add_pdn_connect -grid core_grid -layers [list Metal5 $supply_pin_layer]
pdngen

# ------------------------------------------------------------------
# Checks and hand-over
# ------------------------------------------------------------------
check_macros
check_supplies $supply_nets

set start [expr {[utilization] + $spare_area / [core_area_um2]}]
record_property start_utilization $start
record_property spare_area_um2 $spare_area
puts [format "starting utilization %.2f%% with %.0f um2 of spare islands" [expr {100 * $start}] $spare_area]
if {$start > $start_utilization + 1e-6} {
    flow_fail [format "starting utilization %.1f%% is above %.0f%%" [expr {100 * $start}] [expr {100 * $start_utilization}]]
}

report_stage
stage_end
