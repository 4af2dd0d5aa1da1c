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

# --- Spare islands and revision cells -----------------------------
# Registers are found by name and the units by their instance names.
# Spare flops copy the clock, reset and scan enable of the nearest
# register on the free-running clock and the reset tree, so the trees
# and the chains built below take them like any other register.
spare_begin
set spare_bars [spare_pin_edge_bars $spare_pin_band $halo_x $halo_y]
set registers [spare_function_registers [dict values $scan_twins]]
set reset_root [spare_net_root [[[$block findInst u_clkrst.u_rst_mux] findITerm X] getNet]]
set spare_models {}
foreach item $registers {
    set inst [lindex $item 0]
    if {[spare_ungated $inst] && [spare_net_root [[$inst findITerm RESET_B] getNet]] eq $reset_root} {
        lappend spare_models $item
    }
}

# The revision cells and both full islands stand by the SPI shift
# register, since a fix that adds a readable register ORs it into the
# read word there.
set shift_x 0.0
set shift_y 0.0
set shift_count 0
foreach item $registers {
    lassign $item inst x y
    if {![string match $spi_shift_pattern [$inst getName]]} continue
    set shift_x [expr {$shift_x + $x}]
    set shift_y [expr {$shift_y + $y}]
    incr shift_count
}
if {!$shift_count} { flow_fail "no register matches $spi_shift_pattern" }
flow_stop_on_failures
set shift_x [expr {$shift_x / $shift_count}]
set shift_y [expr {$shift_y / $shift_count}]

set revision_cells {}
foreach inst [$block getInsts] {
    if {[string match $revision_pattern [$inst getName]]} { lappend revision_cells $inst }
}
if {[llength $revision_cells] != 16} {
    flow_fail "[llength $revision_cells] revision cells match $revision_pattern, not 16"
}
flow_stop_on_failures
lassign [spare_place_block [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $revision_cells] \
    [dict get $spare_block_rows revision] $shift_x $shift_y] x y
puts [format "revision cells at %.1f %.1f um, shift register at %.1f %.1f um" $x $y $shift_x $shift_y]
# The revision cells are held where they stand, so they leave the host
# unit's column group.
foreach inst $revision_cells {
    if {[$inst getGroup] ne "NULL"} { [$inst getGroup] removeInst $inst }
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
    }
}

set spare_flops {}
for {set island 0} {$island < [dict get $spare_islands full]} {incr island} {
    lappend spare_flops [spare_island full$island full $shift_x $shift_y]
}

# Reduced islands: one for each unit without a full island, kept in
# the box of that unit's registers, and the rest free. The centres
# then move to shorten the longest way from a register to its nearest
# spare flop, before each island takes the nearest legal spot.
set units {}
foreach item $registers {
    lassign $item inst x y
    if {![regexp {^(u_[a-z0-9]+)\.} [$inst getName] -> unit]} continue
    dict lappend units $unit [list $x $y]
}
set movable {}
set served {}
dict for {unit points} $units {
    if {$unit eq $spi_unit} continue
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    lappend movable [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] \
        [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
              [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]]
    lappend served "$unit ([llength $points] registers)"
}
set targets [lmap item $movable { lrange $item 0 1 }]
while {[llength $movable] < [dict get $spare_islands reduced]} {
    lassign [spare_farthest $registers [concat $spare_flops $targets]] distance inst x y
    lappend movable [list $x $y {}]
    lappend targets [list $x $y]
    lappend served "no unit"
}
set targets [spare_centres $registers $spare_flops $movable $spare_centre_rounds]

set reduced 0
foreach target $targets unit $served {
    lassign $target x y
    lappend spare_flops [spare_island reduced$reduced reduced $x $y]
    puts "spare island reduced$reduced serves $unit"
    incr reduced
}
lassign [spare_farthest $registers $spare_flops] distance inst
puts [format "farthest register from a spare flop: %s at %.0f um" [$inst getName] $distance]
spare_hold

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

# --- Reset tree ---------------------------------------------------
# The reset multiplexer drives every register's RESET_B and the
# partition's rst_n. Left to repair, that net became long chains of
# small buffers, so it gets a balanced tree here, built from the sinks
# up with at most reset_fanout loads per buffer. A leaf group is split
# further while its bounding box is wider and higher together than
# reset_leaf_span.
set reset_fanout    8
set reset_leaf_span 100.0

# A load farther than reset_reach from its driver gets a repeater on
# the way, and a net wider and higher together than reset_strong_span
# gets the largest buffer. Longer or weaker driven tree nets were found
# open to crosstalk, which on a reset net clears registers, and repair
# leaves the tree as it is built.
set reset_reach       500.0
set reset_strong_span 300.0

# Each size drives at most an eighth of its Liberty load limit, in pF.
set reset_buffers {
    sg13g2_buf_2   0.075
    sg13g2_buf_4   0.15
    sg13g2_buf_8   0.3
    sg13g2_buf_16  0.6
}

proc reset_groups {points size span} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set count [llength $points]
    if {$count == 1 || ($count <= $size && $width + $height <= $span)} {
        return [list $points]
    }
    set parts [expr {max(2, ($count + $size - 1) / $size)}]
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
    set cut [expr {max(1, min($count - 1, round(double($count) * ($parts / 2) / $parts)))}]
    concat [reset_groups [lrange $sorted 0 $cut-1] $size $span] \
           [reset_groups [lrange $sorted $cut end] $size $span]
}

# A buffer in the row nearest to x y, sized for its loads, which move
# to its output. Points are {x y iterm capacitance}, and the buffer's
# input is returned as one.
proc reset_buffer {name x y loads} {
    set best {}
    foreach box $::rows {
        lassign $box x0 y0 x1 y1
        set row_x [expr {min(max($x, $x0), $x1 - $::widest)}]
        set distance [expr {abs($row_x - $x) + abs($y0 - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $row_x $y0]
        }
    }
    lassign $best distance x y

    set load 0.0
    set xs [list $x]
    set ys [list $y]
    foreach point $loads {
        lassign $point load_x load_y iterm capacitance
        set load [expr {$load + $capacitance + $::wire_cap * (abs($load_x - $x) + abs($load_y - $y))}]
        lappend xs $load_x
        lappend ys $load_y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set master [lindex $::reset_buffers end-1]
    foreach {size limit} $::reset_buffers {
        if {$load <= $limit && $span <= $::reset_strong_span} { set master $size; break }
    }

    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
    # A net named as its driver left the sign-off extraction without
    # parasitics for all 1,099 tree nets, so the net takes a suffix.
    set net [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm X] connect $net
    foreach point $loads {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $net
    }
    lappend ::reset_tree_cells $name
    list $x $y [$buffer findITerm A] [dict get $::pin_caps $master/A]
}

set reset_mux [$block findInst u_clkrst.u_rst_mux]
set reset_net [[$reset_mux findITerm X] getNet]
set wire_cap  [expr {[rsz::wire_signal_capacitance [sta::find_corner slow]] * 1e6}]
set pin_caps  {}
foreach {master limit} $reset_buffers {
    dict set pin_caps $master/A [get_property [lindex [get_lib_pins */$master/A] 0] capacitance]
}
set widest [ord::dbu_to_microns [[[ord::get_db] findMaster [lindex $reset_buffers end-1]] getWidth]]

# Rows in um
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
}

# Timing-driven placement has already buffered the net. Those buffers
# are taken out, so that the tree starts from the bare sinks.
set sinks {}
set removed {}
set nets [list $reset_net]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend removed $inst
            lappend nets [[$inst findITerm X] getNet]
        } else {
            lappend sinks $iterm
        }
    }
}
foreach iterm $sinks {
    if {[$iterm getNet] ne $reset_net} {
        $iterm disconnect
        $iterm connect $reset_net
    }
}
foreach inst $removed {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
puts "reset tree: [llength $removed] placement buffers removed, [llength $sinks] sinks"

# Sinks
set points {}
foreach iterm $sinks {
    set box [$iterm getBBox]
    set pin [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {![dict exists $pin_caps $pin]} {
        dict set pin_caps $pin [get_property [lindex [get_lib_pins */$pin] 0] capacitance]
    }
    lappend points [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] $iterm [dict get $pin_caps $pin]]
}

# Levels from the leaves up, to one root beside the multiplexer
set reset_tree_cells {}
set drivers {}
set span  $reset_leaf_span
set level 0
while {1} {
    incr level
    set groups [reset_groups $points $reset_fanout $span]
    set span Inf
    set next {}
    set index 0
    foreach group $groups {
        incr index
        if {[llength $groups] == 1} {
            lassign [$reset_mux getLocation] x y
            set x [ord::dbu_to_microns $x]
            set y [ord::dbu_to_microns $y]
        } else {
            set x [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 0 }]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / [llength $group]}]
        }
        set input [reset_buffer reset_tree_${level}_$index $x $y $group]
        lappend drivers [list reset_tree_${level}_$index {*}[lrange $input 0 1] $group]
        lappend next $input
    }
    puts [format "reset tree level %d: %d buffers" $level [llength $groups]]
    set points $next
    if {[llength $groups] == 1} break
}
[lindex $points 0 2] connect $reset_net

# Repeaters on long branches
set repeaters 0
while {[llength $drivers]} {
    set drivers [lassign $drivers driver]
    lassign $driver name x y loads
    foreach point $loads {
        lassign $point load_x load_y
        set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
        if {$distance <= $reset_reach} continue
        set share [expr {$reset_reach / $distance}]
        incr repeaters
        set input [reset_buffer reset_repeater_$repeaters \
            [expr {$x + $share * ($load_x - $x)}] [expr {$y + $share * ($load_y - $y)}] [list $point]]
        [lindex $input 2] connect [$block findNet ${name}_out]
        lappend drivers [list reset_repeater_$repeaters {*}[lrange $input 0 1] [list $point]]
    }
}
puts "reset tree: $repeaters repeaters"

# The tree is held for the rest of the flow, so that later repairs
# neither rebuffer nor shrink it. The net into the partition's rst_n is
# left free, because routing puts a diode on every partition input and
# the database refuses to connect one to a held net.
set partition_net [[$partition findITerm rst_n] getNet]
set reset_tree_nets [lmap cell $reset_tree_cells { format %s_out $cell }]
set_dont_touch [get_nets [lsearch -all -inline -not -exact \
    [concat [$reset_net getName] $reset_tree_nets] [$partition_net getName]]]
set_dont_touch [get_cells $reset_tree_cells]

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

# Reset tree as repaired, walked from the multiplexer
set depths {}
set reset_masters {}
set reset_area 0.0
set reset_fanout_max 0
set added 0
set queue [list [list $reset_net 0]]
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net depth
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match sg13g2_buf_* [$master getName]]} {
            dict incr reset_masters [$master getName]
            incr added [expr {![string match reset_* [$inst getName]]}]
            set reset_area [expr {$reset_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
            lappend queue [list [[$inst findITerm X] getNet] [expr {$depth + 1}]]
        } else {
            dict incr depths $depth
        }
    }
    set reset_fanout_max [expr {max($reset_fanout_max, $loads)}]
}
set reset_cells [tcl::mathop::+ {*}[dict values $reset_masters]]

set out [open $report_dir/reset_tree.txt w]
puts $out [format "%-20s %d" sinks [tcl::mathop::+ {*}[dict values $depths]]]
puts $out [format "%-20s %d" buffers $reset_cells]
puts $out [format "%-20s %.0f" buffer_um2 $reset_area]
puts $out [format "%-20s %d" chain_min [tcl::mathfunc::min {*}[dict keys $depths]]]
puts $out [format "%-20s %d" chain_max [tcl::mathfunc::max {*}[dict keys $depths]]]
puts $out [format "%-20s %d" fanout_max $reset_fanout_max]
puts $out [format "%-20s %d" added_by_repair $added]
dict for {master count} $reset_masters {
    puts $out [format "%-20s %d" $master $count]
}
foreach corner $corners {
    foreach {check delay} {recovery max removal min} {
        set path [find_timing_paths -path_delay $delay -corner $corner -path_group asynchronous \
            -through [get_pins u_clkrst.u_rst_mux/X]]
        puts $out [format "%-20s %7.3f  %s" ${check}_$corner [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
    }
    foreach {check delay} {setup max hold min} {
        set path [find_timing_paths -path_delay $delay -corner $corner -to [get_pins u_corr/rst_n]]
        puts $out [format "%-20s %7.3f  u_corr/rst_n" partition_${check}_$corner [get_property $path slack]]
    }
}
close $out
puts [read [set file [open $report_dir/reset_tree.txt]]][close $file]

stage_end
