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
# Chain k enters atr_corr's segment k from the scan_in[k] pad, as the
# RTL connects it, and the chip segment k runs from atr_corr's
# scan_out[k] to the gate that passes it to the scan_out[k] pad. The
# partition's pins then keep their RTL nets in functional mode.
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
    set net [[$partition findITerm "scan_out\[$chain\]"] getNet]
    set gates {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $partition && [$iterm isInputSignal]} { lappend gates $iterm }
    }
    if {[llength $gates] != 1} {
        flow_fail "atr_corr scan_out\[$chain\] feeds [llength $gates] inputs, not one output gate"
        continue
    }
    lappend starts $net
    lappend ends [lindex $gates 0]
}
flow_stop_on_failures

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
