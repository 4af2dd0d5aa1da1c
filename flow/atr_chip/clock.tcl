# ------------------------------------------------------------------
# clock.tcl      Clock trunk, tree, macro skew and repair of the chip
# ------------------------------------------------------------------
foreach file [lsort [glob flow/lib/*.tcl]] { source $file }
source flow/atr_chip/setup.tcl
source flow/atr_chip/sram_clock.tcl

stage_begin clock
set_thread_count 4

# --- Design -------------------------------------------------------
set extra_libs [hard_block_views lib]
dict for {corner file} $pad_libs { dict lappend extra_libs $corner $file }
read_kit_libs $corners $macros $extra_libs
read_db $build_dir/place.odb
load_timing
set_routing_resources {*}$signal_layers
estimate_parasitics -placement

set block [ord::get_db_block]
set core  [$block getCoreArea]

proc um {dbu} { ord::dbu_to_microns $dbu }

proc new_clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

proc place_near {name master x y} {
    place_inst -name $name -cell $master -location [list $x $y]
    return [[ord::get_db_block] findInst $name]
}

# --- Clock root ---------------------------------------------------
# The root buffer stands at the clk pad's core pin in the southwest
# corner, and the trunk leaves it northward along the west column.
set root     [$block findInst u_clkrst.u_clk_root]
set root_net [[$root findITerm X] getNet]
set pad_pin  [[$block findInst u_padring.u_pad_clk.u_io] findITerm p2c]

set pad_x   [um [[$pad_pin getBBox] xMin]]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_mid [expr {([um [$core yMin]] + [um [$core yMax]]) / 2}]

set trunk_x [expr {$core_x0 + $trunk_offset}]
$root setLocation [ord::microns_to_dbu $pad_x] [ord::microns_to_dbu [expr {$core_y0 + $kit_row_height}]]

# --- Trunk --------------------------------------------------------
# Buffers at even steps from the root up to the middle of the core.
# Each trunk net gets double width and spacing, and the last one, the
# tap, feeds the tree.
create_ndr -name clock_trunk -width *2 -spacing *2

set sinks {}
foreach iterm [$root_net getITerms] {
    if {![$iterm isOutputSignal]} { lappend sinks $iterm }
}

set root_y [um [[$root getBBox] yMin]]
set levels [expr {int(ceil(($core_mid - $root_y) / $trunk_step))}]
set step   [expr {($core_mid - $root_y) / $levels}]

set driver_net  $root_net
set trunk_nets  [list [$root_net getName]]
set trunk_cells [list [$root getName]]
for {set level 1} {$level <= $levels} {incr level} {
    set buffer [place_near clock_trunk_buffer_$level $trunk_buffer $trunk_x [expr {$root_y + $level * $step}]]
    [$buffer findITerm A] connect $driver_net
    set driver_net [new_clock_net clock_trunk_$level]
    [$buffer findITerm X] connect $driver_net
    lappend trunk_nets  [$driver_net getName]
    lappend trunk_cells [$buffer getName]
}
set tap_net $driver_net

# The SRAM clock pins join the tree, which is then built as without
# them, and each SRAM is taken off it afterwards and hung at the
# arrival that its capture registers ask for. Left off the tree, they
# changed its shape and put its latest registers 0.15 ns later.
set sram_pins {}
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $tap_net
    if {[[[$iterm getInst] getMaster] getName] in $macros} {
        lappend sram_pins $iterm
    }
}
foreach name [lrange $trunk_nets 0 end-1] {
    assign_ndr -ndr clock_trunk -net $name
}

# The hand-placed cells are legalized once and then fixed.
detailed_placement
foreach name $trunk_cells {
    [$block findInst $name] setPlacementStatus FIRM
}
set_dont_touch [get_cells $trunk_cells]
set_dont_touch [get_nets [lrange $trunk_nets 0 end-1]]

# --- Tree ---------------------------------------------------------
if {![flow_hook clock_tree]} {
    clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
        -sink_clustering_size 8 -sink_clustering_max_diameter $clock_cluster_diameter
}

reload_constraints_after_tree
set_layout_exceptions
estimate_parasitics -placement

# --- Partition and SRAM clocks ------------------------------------
# The partition's registers sit behind its own tree, whose latency
# its slow timing view gives as the clock tree path of its clk pin.
# Each SRAM clock pin must arrive 0.2 to 0.4 ns before the registers
# that capture its outputs, at the chip or inside the partition. The
# partition's clk pin and every SRAM get a buffer of their own, hung on
# the tree net that brings the pin closest to its target arrival. The
# buffer stands at that net's driver, so that its long wire loads the
# new buffer and not the tree.
proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr count }
    }
    return $count
}

proc iterm_xy {iterm} {
    set box [$iterm getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Two rows outside the macro edge nearest to the pin.
proc beside_pin {iterm} {
    lassign [iterm_xy $iterm] x y
    set box [[$iterm getInst] getBBox]
    set gaps [list [expr {$y - [um [$box yMin]]}] south [expr {[um [$box yMax]] - $y}] north \
                   [expr {$x - [um [$box xMin]]}] west  [expr {[um [$box xMax]] - $x}] east]
    set side [lindex [lsort -real -stride 2 -index 0 $gaps] 1]
    set step [expr {2 * $::kit_row_height}]
    switch $side {
        south { list $x [expr {[um [$box yMin]] - $step}] }
        north { list $x [expr {[um [$box yMax]] + $step}] }
        west  { list [expr {[um [$box xMin]] - $step}] $y }
        east  { list [expr {[um [$box xMax]] + $step}] $y }
    }
}

proc latest_arrival {names} {
    tcl::mathfunc::max {*}[lmap name $names { arrival $name }]
}

# A net is free-running when only buffers lie between it and the
# trunk. Nets behind a clock gate are never taken.
proc free_running {net} {
    while {1} {
        if {[$net getName] in $::trunk_nets} { return 1 }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set cell [$driver getInst]
        if {[[$cell getMaster] getName] ni $::clock_buffers} { return 0 }
        set net [[$cell findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
}

# Tree nets that can take one more sink, with the arrival at their
# driver's output.
proc tree_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} continue
        if {[string match *_clock_hang [$net getName]] || [$net getName] in $::hang_used} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [sink_count $net] >= 8} continue
        set cell [$driver getInst]
        if {[[$cell getMaster] getName] ni $::clock_drivers || ![free_running $net]} continue
        lappend nets [list $net [arrival [$cell getName]/[[$driver getMTerm] getName]] [iterm_xy $driver]]
    }
    return $nets
}

# Hangs a group of clock pins on a buffer of its own, whose input goes
# to the tree net that brings the pins closest to the target. The
# nearest candidates by estimate are tried, each timed on placement
# parasitics.
proc hang_clock_pins {group iterms target {fixed 0}} {
    set names [lmap iterm $iterms { format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    lassign [beside_pin [lindex $iterms 0]] x y
    set buffer [[ord::get_db_block] findInst ${group}_clock_buffer]
    if {$buffer eq "NULL"} {
        set buffer [place_near ${group}_clock_buffer $::macro_clock_buffer $x $y]
        set net [new_clock_net ${group}_clock_hang]
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm X] connect $net
    } else {
        set ::hang_used [lsearch -all -inline -not -exact $::hang_used [[[$buffer findITerm A] getNet] getName]]
        set ::tree_nets [tree_nets]
    }

    set ranked {}
    foreach candidate $::tree_nets {
        lassign $candidate tree_net start xy
        set distance [expr {abs([lindex $xy 0] - $x) + abs([lindex $xy 1] - $y)}]
        if {$distance > $::hang_distance_max} continue
        set estimate [expr {$start + $::hang_delay_estimate + $::hang_wire_estimate * $distance}]
        lappend ranked [list $tree_net [expr {abs($estimate - $target)}] $xy]
    }
    if {![llength $ranked]} { error "no tree net within reach of $group" }
    set ranked [lrange [lsort -real -index 1 $ranked] 0 [expr {$::hang_trials - 1}]]

    # Each trial also reads the net's own loads, since every register
    # below them is delayed with them. In release 1.1 a bank buffer hung
    # halfway along a level-6 net made 1,800 um of that net's wire and
    # put the latest registers 0.37 ns late after routing (run 044).
    set input [$buffer findITerm A]
    $input disconnect
    estimate_parasitics -placement
    proc load_pins {tree_net} {
        set pins {}
        foreach iterm [$tree_net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        return $pins
    }
    proc try_hang {tree_net xy master} {
        upvar buffer buffer input input names names fixed fixed
        if {!$fixed} {
            $buffer setLocation [ord::microns_to_dbu [lindex $xy 0]] [ord::microns_to_dbu [lindex $xy 1]]
        }
        if {[[$buffer getMaster] getName] ne $master} {
            $buffer swapMaster [[ord::get_db] findMaster $master]
        }
        $input disconnect
        estimate_parasitics -placement
        set loads [load_pins $tree_net]
        set before [lmap pin $loads { arrival $pin }]
        $input connect $tree_net
        estimate_parasitics -placement
        set damage 0.0
        foreach pin $loads old $before { set damage [expr {max($damage, [arrival $pin] - $old)}] }
        list [latest_arrival $names] $damage
    }

    # A long wire from the tree net is estimated worst, and routing made
    # such SRAM pins up to 0.29 ns later than estimated (run 038), so
    # each candidate's miss counts its distance as well.
    proc miss {value damage xy} {
        upvar x x y y target target
        set distance [expr {abs([lindex $xy 0] - $x) + abs([lindex $xy 1] - $y)}]
        expr {abs($value - $target) + $::hang_distance_weight * $distance + $::hang_damage_weight * $damage}
    }

    # The nearest candidates first, then the best few with other buffer
    # sizes. The buffer stays at the tree net's driver.
    set tried {}
    foreach candidate $ranked {
        lassign $candidate tree_net - xy
        lassign [try_hang $tree_net $xy $::macro_clock_buffer] value damage
        lappend tried [list $tree_net $xy $::macro_clock_buffer $value [miss $value $damage $xy] $damage]
    }
    foreach trial [lrange [lsort -real -index 4 $tried] 0 [expr {$::hang_refine - 1}]] {
        lassign $trial tree_net xy
        foreach master $::hang_buffers {
            lassign [try_hang $tree_net $xy $master] value damage
            lappend tried [list $tree_net $xy $master $value [miss $value $damage $xy] $damage]
        }
    }
    lassign [lindex [lsort -real -index 4 $tried] 0] tree_net xy master - - damage
    set reached [lindex [try_hang $tree_net $xy $master] 0]
    lappend ::hang_used [$tree_net getName]
    set ::tree_nets [tree_nets]
    puts [format "%s hung on %s by %s, its loads %.3f ns later" $group [$tree_net getName] $master $damage]
    return $reached
}

# Routing delayed the SRAM pins by up to 0.07 ns against the registers
# (run 037), so each SRAM aims this much ahead of the middle of its
# window. The partition's clk pin is delayed when its registers would
# arrive more than partition_shift_min ahead of the chip's mean.
set macro_lead_margin   0.03
set partition_shift_min 0.04

# Skew over both levels, of which routing added about 0.08 ns to the
# tree's estimate (run 037).
set clock_skew_limit   0.6
set routed_skew_margin 0.08
set lead_trim          0.02

set clock_drivers [concat $clock_buffers $trunk_buffer $clock_root_buffer]
set macro_clock_buffer sg13g2_buf_8
set hang_distance_max  900.0
set hang_distance_weight 0.0001
set hang_damage_weight 5.0
set hang_delay_estimate 0.10
set hang_wire_estimate  0.0002
set hang_trials 12
set hang_used {}
set hang_refine 4
set hang_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

set register_pins [chip_register_clocks]
set register_times [lmap name $register_pins { arrival $name }]
set register_mean [mean $register_times]
puts [format "tree: chip registers %.3f to %.3f ns, mean %.3f ns" \
    [tcl::mathfunc::min {*}$register_times] [tcl::mathfunc::max {*}$register_times] $register_mean]

# The partition's registers are centred on the chip's, so that the
# SRAMs that they capture from lead them without widening the skew.
lassign [partition_window] corr_low corr_high path_low path_high
puts [format "partition: clk %.3f ns, tree path %.3f to %.3f ns, registers %.3f to %.3f ns" \
    [arrival u_corr/clk] $path_low $path_high $corr_low $corr_high]
set corr_shift [expr {$register_mean - ($corr_low + $corr_high) / 2}]
set tree_nets [tree_nets]
if {$corr_shift > $partition_shift_min} {
    set target [expr {[arrival u_corr/clk] + $corr_shift}]
    set reached [hang_clock_pins partition [list [[$block findInst u_corr] findITerm clk]] $target]
    lassign [partition_window] corr_low corr_high
    puts [format "partition: clk moved to %.3f ns for %.3f, registers %.3f to %.3f ns" \
        $reached $target $corr_low $corr_high]
}

# Where an SRAM's capture registers spread wider than its lead window
# allows, the leaf buffers of the earliest are delayed by a buffer in
# front of each, sized to bring them closest to the window.
proc narrow_captures {macro} {
    set width [expr {$::macro_lead_max - $::macro_lead_min - 2 * $::lead_trim}]
    lassign [capture_window $macro] low high
    if {$high - $low <= $width} return
    set floor [expr {$high - $width}]
    set leaves {}
    foreach {name time} [capture_clocks $macro] {
        if {[string match u_corr/* $name] || $time >= $floor} continue
        set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]
        dict lappend leaves [get_full_name [get_cells -of_objects $driver]] $name
    }
    set block [ord::get_db_block]
    dict for {leaf pins} $leaves {
        set cell [$block findInst $leaf]
        if {[[$cell getMaster] getName] ni $::clock_buffers} {
            puts "captures of $macro: $leaf is no tree buffer, left as it is"
            continue
        }
        set input [$cell findITerm A]
        set upstream [$input getNet]
        set box [$cell getBBox]
        set delay [place_near ${leaf}_delay $::kit_buffer [um [$box xMin]] [um [$box yMin]]]
        set net [new_clock_net ${leaf}_delayed]
        $input disconnect
        $input connect $net
        [$delay findITerm X] connect $net
        [$delay findITerm A] connect $upstream
        set best {}
        foreach master $::hang_buffers {
            $delay swapMaster [[ord::get_db] findMaster $master]
            estimate_parasitics -placement
            set early [tcl::mathfunc::min {*}[lmap pin $pins { arrival $pin }]]
            set miss [expr {abs($early - $floor - $::lead_trim)}]
            if {![llength $best] || $miss < [lindex $best 1]} { set best [list $master $miss $early] }
        }
        $delay swapMaster [[ord::get_db] findMaster [lindex $best 0]]
        estimate_parasitics -placement
        puts [format "captures of %s: leaf %s delayed by %s to %.3f ns" $macro $leaf [lindex $best 0] [lindex $best 2]]
    }
}

# Each SRAM aims at the middle of its window, less a margin, because
# routing has delayed the SRAM pins against the registers. It arrives
# no earlier than the skew limit allows after the latest register,
# less the skew that routing adds to the tree.
proc steer_sram {macro iterms {fixed 0}} {
    narrow_captures $macro
    lassign [capture_window $macro] capture_low capture_high
    set earliest [expr {$capture_high - $::macro_lead_max}]
    set latest   [expr {$capture_low - $::macro_lead_min}]
    set target [expr {max($earliest, ($earliest + $latest) / 2 - $::macro_lead_margin)}]
    set skew_bound [expr {[tcl::mathfunc::max {*}[lmap name $::register_pins { arrival $name }]] \
        - $::clock_skew_limit + $::routed_skew_margin}]
    if {$skew_bound > $target} {
        set target [expr {min($skew_bound, $latest - $::macro_lead_margin)}]
        puts [format "SRAM clock %-24s held to %.3f ns by the skew limit" $macro $target]
    }
    set group [string map {. _} [string map {.u_mem ""} $macro]]
    set reached [hang_clock_pins $group $iterms $target $fixed]
    puts [format "SRAM clock %-24s captures %.3f to %.3f ns, target %.3f, reached %.3f, lead %.3f to %.3f ns" \
        $macro $capture_low $capture_high $target $reached \
        [expr {$capture_low - $reached}] [expr {$capture_high - $reached}]]
}

# An SRAM is steered again when legalizing or repair has taken its
# lead within lead_trim of a bound. Its buffer then keeps its legal
# place, and only its input net and size change.
proc steer_outliers {} {
    set count 0
    dict for {macro iterms} $::sram_groups {
        lassign [capture_window $macro] capture_low capture_high
        set clock [arrival $macro/A_CLK]
        if {$capture_low - $clock < $::macro_lead_min + $::lead_trim
            || $capture_high - $clock > $::macro_lead_max - $::lead_trim} {
            steer_sram $macro $iterms 1
            incr count
        }
    }
    return $count
}

set sram_groups {}
foreach iterm $sram_pins {
    dict lappend sram_groups [[$iterm getInst] getName] $iterm
}
dict for {macro iterms} $sram_groups {
    steer_sram $macro $iterms
}

# Tree buffers that drove only SRAMs are removed.
set removed 0
set emptied 1
while {$emptied} {
    set emptied 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $clock_buffers || [$inst isDoNotTouch]} continue
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL" && [sink_count $output] > 0} continue
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} { odb::dbNet_destroy $output }
        incr removed
        set emptied 1
    }
}
puts "tree buffers left without sinks and removed: $removed"
estimate_parasitics -placement
set tree_nets [tree_nets]
detailed_placement
estimate_parasitics -placement
puts "SRAM clocks steered again after legalizing: [steer_outliers]"
detailed_placement

# --- Repair -------------------------------------------------------
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement

# Repair moves capture registers' inputs and legalizing moves the
# SRAM buffers, so the SRAMs are checked once more and hold repaired
# again where one was steered.
for {set round 0} {$round < 3 && [steer_outliers]} {incr round} {
    detailed_placement
    estimate_parasitics -placement
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    estimate_parasitics -placement
}
check_placement

# --- Reports ------------------------------------------------------
estimate_parasitics -placement
check_constraints

set register_times [lmap name $register_pins { arrival $name }]
write_sram_leads $report_dir/clock_arrivals.txt [dict keys $sram_groups]
puts [read [set file [open $report_dir/clock_arrivals.txt]]][close $file]

report_clock_skew > $report_dir/clock_skew.rpt
report_stage

stage_end
