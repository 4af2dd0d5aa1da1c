# ------------------------------------------------------------------
# place.tcl      Placement, scan stitching and repair of the chip
# ------------------------------------------------------------------
foreach file [lsort [glob flow/lib/*.tcl]] { source $file }
source flow/atr_chip/setup.tcl

stage_begin place
set_thread_count 4

# --- Design -------------------------------------------------------
set extra_libs [hard_block_views lib]
dict for {corner file} $pad_libs { dict lappend extra_libs $corner $file }
read_kit_libs $corners $macros $extra_libs
read_db $build_dir/floorplan.odb
load_timing
set_routing_resources {*}$signal_layers

set block [ord::get_db_block]

# The nets between the ports and their pads carry the board load and
# must not be buffered.
set_dont_touch [get_nets -of_objects [all_inputs]]
set_dont_touch [get_nets -of_objects [all_outputs]]

# Exceptions of the layout's own timing
set_layout_exceptions

# --- Global placement ---------------------------------------------
global_placement -timing_driven -density $place_density

# --- Scan chains --------------------------------------------------
# Chip segment k runs from the scan_in[k] pad to atr_corr's
# scan_in[k], and atr_corr's own segment k ends on scan_out[k].
set pads {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isPad] && [regexp {(?:^|[./])u_pad_(\w+)(?:[./]|$)} [$inst getName] -> name]} {
        dict set pads $name $inst
    }
}
set partition {}
foreach inst [$block getInsts] {
    if {[$inst isBlock] && [[$inst getMaster] getName] eq "atr_corr"} { set partition $inst }
}

set starts {}
set ends {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend starts [[[dict get $pads scan_in_$chain] findITerm p2c] getNet]
    lappend ends [$partition findITerm "scan_in\[$chain\]"]
}

set flops  [scan_flops [dict values $scan_twins] {}]
set chains [scan_order $flops $scan_chains $scan_band]
set chains [scan_fix_chain_ends $chains $sync_first_stages]
scan_stitch $chains $starts $ends
write_scan_chains $chains $report_dir/scan_chains.txt
check_constraints

# Whole chains include the partition's segments, taken from its own
# placement report when it is there.
set partition_chains build/atr_corr/reports/place/scan_chains.txt
set out [open $report_dir/scan_lengths.txt w]
if {[file exists $partition_chains]} {
    set file [open $partition_chains]
    set partition_lengths {}
    foreach line [split [read $file] \n] {
        if {[regexp {^chain (\d+) length (\d+)} $line -> index length]} {
            dict set partition_lengths $index $length
        }
    }
    close $file
    set totals {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set chip_length [llength [lindex $chains $chain]]
        set total [expr {$chip_length + [dict get $partition_lengths $chain]}]
        lappend totals $total
        puts $out [format "chain %d  chip %5d  partition %5d  total %5d" \
            $chain $chip_length [dict get $partition_lengths $chain] $total]
    }
    set spread [expr {double([tcl::mathfunc::max {*}$totals] - [tcl::mathfunc::min {*}$totals]) \
        / [tcl::mathfunc::max {*}$totals]}]
    puts $out [format "spread %.1f %%" [expr {100 * $spread}]]
    if {$spread > 0.05} { flow_fail [format "scan chain lengths differ by %.1f %%" [expr {100 * $spread}]] }
} else {
    puts $out "partition chains not found at $partition_chains"
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        puts $out [format "chain %d  chip %5d" $chain [llength [lindex $chains $chain]]]
    }
}
close $out

global_placement -timing_driven -incremental -density $place_density

# --- Repair -------------------------------------------------------
estimate_parasitics -placement

# test_mode reaches the SRAM enables, the ADC outputs and the reset
# bypass across the die. It is freed while the nets are buffered,
# because nets held by case analysis are left as they are.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]

detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# --- Reports ------------------------------------------------------
estimate_parasitics -placement
report_stage

stage_end
