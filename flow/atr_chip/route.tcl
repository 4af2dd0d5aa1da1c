# ------------------------------------------------------------------
# route.tcl      Antenna diodes, global and detailed routing of the chip
# ------------------------------------------------------------------
foreach file [lsort [glob flow/lib/*.tcl]] { source $file }
source flow/atr_chip/setup.tcl

stage_begin route
set_thread_count 4

# --- Design -------------------------------------------------------
set extra_libs [hard_block_views lib]
dict for {corner file} $pad_libs { dict lappend extra_libs $corner $file }
read_kit_libs $corners $macros $extra_libs
read_db $build_dir/clock.odb
reload_constraints_after_tree
set_layout_exceptions
set_kit_rc
set_dont_use $dont_use
set_routing_resources {*}$signal_layers

set block [ord::get_db_block]

# --- Partition diodes ---------------------------------------------
# The partition's abstract states no antenna areas, so nets across its
# edge pass the router's antenna check while the layout breaks the
# rule. Each of its inputs gets a diode beside its pin, and each gate
# that it drives gets one beside that gate.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diode_count 0

proc add_diode {net x y} {
    set name partition_diode_$::diode_count
    incr ::diode_count
    set diode [odb::dbInst_create [ord::get_db_block] $::diode_master $name]
    $diode setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
}

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
         [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set partition [$block findInst u_corr]
set partition_box [$partition getBBox]
set partition_y0 [ord::dbu_to_microns [$partition_box yMin]]
set partition_y1 [ord::dbu_to_microns [$partition_box yMax]]

foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
        lassign [iterm_center $iterm] x y
        # Pins on the north and south edges, and the west edge's few.
        if {abs($y - $partition_y1) < 1.0} {
            set y [expr {$y + 2 * $kit_row_height}]
        } elseif {abs($y - $partition_y0) < 1.0} {
            set y [expr {$y - 3 * $kit_row_height}]
        } else {
            set x [expr {$x - 8.0}]
        }
        add_diode $net $x $y
    } else {
        foreach sink [$net getITerms] {
            if {$sink eq $iterm || ![$sink isInputSignal]} continue
            lassign [iterm_center $sink] x y
            add_diode $net $x $y
        }
    }
}
puts "$diode_count diodes on the partition's nets"

global_connect
detailed_placement
check_placement

# --- Global routing -----------------------------------------------
global_route -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing

repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

repair_antennas $antenna_diode -ratio_margin 20
global_connect
check_placement

estimate_parasitics -global_routing
report_stage
file rename -force $report_dir/summary.txt $report_dir/global_summary.txt

# --- Detailed routing ---------------------------------------------
set bottom_layer [lindex $signal_layers 0]
set top_layer    [lindex $signal_layers end]
detailed_route -output_drc $report_dir/drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

# --- Repair on extracted wires ------------------------------------
# The global router's estimates missed long nets out of the canceller
# by about 1 ns, so setup and hold are repaired on extracted wires in
# rounds that route the changed nets again.
flow_hook routed_repair
global_connect

# --- Fill ---------------------------------------------------------
# Fill cells go in after the last new cell. Decap cells stay out,
# since they break the Metal1 spacing rule beside routed wires.
filler_placement $kit_fillers
global_connect

# --- Checks and hand-over -----------------------------------------
read_extraction $build_dir/route.spef
check_constraints
check_supplies {VDD VSS}
check_antennas -report_file $report_dir/antenna.rpt
report_clock_skew > $report_dir/clock_skew.rpt
report_stage
write_verilog $build_dir/route.v
stage_end
