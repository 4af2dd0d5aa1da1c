# ------------------------------------------------------------------
# eco.tcl      Clock delay at one bank on the routed chip
# ------------------------------------------------------------------
foreach file [lsort [glob flow/lib/*.tcl]] { source $file }
source flow/atr_chip/setup.tcl

stage_begin eco
set_thread_count 4

# --- Design -------------------------------------------------------
set extra_libs [hard_block_views lib]
dict for {corner file} $pad_libs { dict lappend extra_libs $corner $file }
read_kit_libs $corners $macros $extra_libs
read_db $build_dir/route.odb
reload_constraints_after_tree
set_layout_exceptions
set_kit_rc
set_dont_use $dont_use
set_routing_resources {*}$signal_layers
set block [ord::get_db_block]

# --- Edit ---------------------------------------------------------
# The read clock of bank 3 arrives 0.633 ns before the latest register
# of both levels (run 036), over the skew limit of 0.6 ns, and 0.28 to
# 0.31 ns ahead of the registers that capture its data. One buffer in
# front of its pin takes it about 0.06 ns later, inside both.
set clock_pin u_bank3.u_mem/A_CLK
set macro [$block findInst u_bank3.u_mem]
set pin_box [[$macro findITerm A_CLK] getBBox]
set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]

# The buffer stands two rows outside the macro edge that holds the pin.
set macro_box [$macro getBBox]
if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
    set buffer_y [expr {[ord::dbu_to_microns [$macro_box yMin]] - 2 * $kit_row_height}]
} else {
    set buffer_y [expr {[ord::dbu_to_microns [$macro_box yMax]] + $kit_row_height}]
}

remove_fillers
set standing {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend standing $inst
        $inst setPlacementStatus LOCKED
    }
}

global_route -start_incremental
set old_net [get_full_name [get_nets -of_objects [get_pins $clock_pin]]]
insert_buffer -load_pins [get_pins $clock_pin] -buffer_cell sg13g2_buf_1 \
    -buffer_name bank3_read_clock_delay -net_name bank3_read_clock \
    -location [list $pin_x $buffer_y]
detailed_placement
foreach inst $standing { $inst setPlacementStatus PLACED }

# The clock net that lost the pin and the new one are routed again,
# with every other wire left in place.
foreach net [list $old_net {*}[get_full_name [get_nets -of_objects [get_pins $clock_pin]]]] {
    set db_net [$block findNet $net]
    if {$db_net ne "NULL" && [$db_net getWire] ne "NULL"} { odb::dbWire_destroy [$db_net getWire] }
}
global_route -end_incremental
filler_placement $kit_fillers
global_connect
detailed_route -output_drc $report_dir/drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers end]

# --- Checks and hand-over -----------------------------------------
read_extraction $build_dir/eco.spef
check_constraints
check_supplies {VDD VSS}
check_antennas -report_file $report_dir/antenna.rpt
report_clock_skew > $report_dir/clock_skew.rpt
report_stage
write_verilog $build_dir/eco.v
stage_end
