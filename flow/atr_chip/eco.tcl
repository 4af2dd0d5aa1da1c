# ------------------------------------------------------------------
# eco.tcl      SRAM clock trim on the routed chip
# ------------------------------------------------------------------
foreach file [lsort [glob flow/lib/*.tcl]] { source $file }
source flow/atr_chip/setup.tcl
source flow/atr_chip/sram_clock.tcl

# The first pass trims on the extraction of the routed chip. Its
# rerouted nets then move the SRAM clocks by up to 0.1 ns against its
# own estimate (run 044), so a second pass (the retrim stage) trims
# once more on the extraction of the first pass's layout, with sizes
# only.
if {![info exists eco_pass]} { set eco_pass 1 }
set eco_stage [expr {$eco_pass == 1 ? "eco" : "retrim"}]
set eco_from  [expr {$eco_pass == 1 ? "route" : "eco"}]
set eco_extraction [expr {$eco_pass == 1 ? "extraction" : "extraction_eco"}]

stage_begin $eco_stage
set_thread_count 4

# --- Design -------------------------------------------------------
set extra_libs [hard_block_views lib]
dict for {corner file} $pad_libs { dict lappend extra_libs $corner $file }
read_kit_libs $corners $macros $extra_libs
read_db $build_dir/$eco_from.odb
reload_constraints_after_tree
set_layout_exceptions
set_kit_rc
set_dont_use $dont_use
set_routing_resources {*}$signal_layers
set extraction $build_dir/$eco_extraction/parasitics
read_spef -corner slow $extraction/slow_1p08V_125C.spef
read_spef -corner fast $extraction/fast_1p32V_m40C.spef
set block [ord::get_db_block]

# --- Trim ---------------------------------------------------------
# The clock stage steers on placement parasitics, and routing moves
# the arrivals by up to 0.27 ns (run 038). Here the routed wires are
# extracted as sign-off extracts them, and only cell sizes change, so
# that every figure below is exact for the wires as they stand. The
# changed cells' nets are routed again afterwards.
#
# The latest branches come first: the buffers nearest to the latest
# register are made larger, one size at a time, while that moves the
# latest register of the chip earlier. The partition's clock buffer
# then centres its registers on the chip's, and last each SRAM's own
# clock buffer takes the size that brings it inside its lead window
# and the skew limit.
# The tail is trimmed to 0.1 ns above the mean, because the latest
# registers of run 044 were the late end of u_pre0's captures, which
# then spread wider than its lead window.
set lead_trim    0.03
set skew_limit   0.6
set skew_margin  0.03
set tail_span    0.10
set trim_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $macros} { lappend srams [$inst getName] }
}
write_sram_leads $report_dir/leads_before.txt $srams
set register_pins [chip_register_clocks]

proc latest_chip_register {} {
    set best {}
    foreach name $::register_pins {
        set time [arrival $name]
        if {![llength $best] || $time > [lindex $best 1]} { set best [list $name $time] }
    }
    return $best
}

proc latest_register {} {
    lassign [partition_window] corr_low corr_high
    expr {max($corr_high, [lindex [latest_chip_register] 1])}
}

proc swap_to {inst master} {
    $inst swapMaster [[ord::get_db] findMaster $master]
}

# Clock buffers of the tree above a register, nearest first, up to a
# clock gate or the trunk.
proc path_buffers {pin} {
    set cells {}
    set net [get_nets -of_objects [get_pins $pin]]
    while {1} {
        set driver [get_pins -of_objects $net -filter "direction == output"]
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]]
        if {$inst eq "NULL" || [$inst isDoNotTouch]} break
        if {[[$inst getMaster] getName] ni $::clock_buffers} break
        lappend cells $inst
        set net [[$inst findITerm A] getNet]
        set net [get_nets [$net getName]]
    }
    return $cells
}

set changed {}
set register_times [lmap name $register_pins { arrival $name }]
set tail_target [expr {[mean $register_times] + $tail_span}]
for {set step 0} {$step < 40} {incr step} {
    lassign [latest_chip_register] pin time
    if {$time <= $tail_target} break
    set improved 0
    foreach inst [lrange [path_buffers $pin] 0 2] {
        set master [[$inst getMaster] getName]
        set larger [lindex $clock_buffers [expr {[lsearch $clock_buffers $master] + 1}]]
        if {$larger eq ""} continue
        swap_to $inst $larger
        set now [lindex [latest_chip_register] 1]
        if {$now < $time - 0.005} {
            puts [format "trim: tail %.3f ns at %s, %s to %s gives %.3f ns" $time $pin [$inst getName] $larger $now]
            if {$inst ni $changed} { lappend changed $inst }
            set improved 1
            break
        }
        swap_to $inst $master
    }
    if {!$improved} break
}
lassign [latest_chip_register] pin time
puts [format "trim: latest chip register %.3f ns at %s, aim %.3f ns" $time $pin $tail_target]
set tail_limit $time

# The banks' outputs are captured inside the partition, so the
# partition's clock buffer and the four bank buffers are sized
# together: the partition takes the size under which most banks find a
# size inside their window, and of those the one that centres its
# registers on the chip's mean.
proc window_of {macro} {
    lassign [capture_window $macro] capture_low capture_high
    set latest   [expr {$capture_low - $::macro_lead_min - $::lead_trim}]
    set earliest [expr {max($capture_high - $::macro_lead_max, [latest_register] - $::skew_limit + $::skew_margin) + $::lead_trim}]
    list $earliest $latest
}

# A weak buffer on a long hang wire broke the SRAM clock pin's slew
# limit (0.595 ns at the slow corner) in the first release 1.2 build, so
# a size that leaves the pin slower than sram_slew_max is held last.
set sram_slew_max 0.5

proc slew_penalty {macro} {
    set slew [get_property [get_pins $macro/A_CLK] slew_max_rise]
    expr {$slew > $::sram_slew_max ? 100.0 : 0.0}
}

proc best_size {macro buffer} {
    lassign [window_of $macro] earliest latest
    set target [expr {($earliest + $latest) / 2}]
    set best {}
    foreach master $::trim_buffers {
        swap_to $buffer $master
        set value [arrival $macro/A_CLK]
        set outside [expr {max(0.0, $earliest - $value, $value - $latest)}]
        set points [expr {10.0 * $outside + abs($value - $target) + [slew_penalty $macro]}]
        if {![llength $best] || $points < [lindex $best 2]} { set best [list $master $value $points $outside] }
    }
    return $best
}

# Where no size fits, a second buffer goes in series beside the first,
# so that the two together give finer steps. Its short net between the
# two buffers carries no extracted wire.
proc series_fit {macro buffer} {
    lassign [window_of $macro] earliest latest
    set single [arrival $macro/A_CLK]
    set single_outside [expr {max(0.0, $earliest - $single, $single - $latest)}]
    set original [[$buffer getMaster] getName]
    set group [string range [$buffer getName] 0 end-[string length _clock_buffer]]
    if {[[ord::get_db_block] findInst ${group}_clock_delay] ne "NULL"} {
        return [list $original {} $single $single_outside]
    }
    set output [[$buffer findITerm X] getNet]
    set box [$buffer getBBox]
    set delay [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_2] ${group}_clock_delay]
    $delay setLocation [$box xMin] [$box yMin]
    $delay setPlacementStatus PLACED
    set between [odb::dbNet_create [ord::get_db_block] ${group}_clock_between]
    $between setSigType CLOCK
    [$buffer findITerm X] disconnect
    [$buffer findITerm X] connect $between
    [$delay findITerm A] connect $between
    [$delay findITerm X] connect $output

    set target [expr {($earliest + $latest) / 2}]
    set best {}
    foreach first $::trim_buffers {
        swap_to $buffer $first
        foreach second $::trim_buffers {
            swap_to $delay $second
            set value [arrival $macro/A_CLK]
            set outside [expr {max(0.0, $earliest - $value, $value - $latest)}]
            set points [expr {10.0 * $outside + abs($value - $target) + [slew_penalty $macro]}]
            if {![llength $best] || $points < [lindex $best 3]} {
                set best [list $first $second $value $points $outside]
            }
        }
    }
    lassign $best first second value points outside
    if {$outside >= $single_outside} {
        [$delay findITerm X] disconnect
        [$delay findITerm A] disconnect
        [$buffer findITerm X] disconnect
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $between
        [$buffer findITerm X] connect $output
        swap_to $buffer $original
        return [list $original {} [arrival $macro/A_CLK] $single_outside]
    }
    swap_to $buffer $first
    swap_to $delay $second
    lappend ::changed $delay
    return [list $first $second $value $outside]
}

# An SRAM that arrives too late even behind the largest buffer has its
# buffer's input lifted to the net above the tree buffer that feeds it.
# The buffer stands beside that tree buffer, whose input pin lies on
# the net above, so the new wire is a short one.
proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr count }
    }
    return $count
}

# A lifted pin sits on a net whose extraction lacks it, so its arrival
# is an estimate. A lift after which the estimate grows is undone, and
# lifting stops: at release 1.1 a second lift on such an estimate left
# bank 2 0.5 ns earlier than estimated and the skew at 0.92 ns.
proc lift_if_late {macro buffer} {
    set original [[$buffer getMaster] getName]
    set previous ""
    for {set lifts 0} {$lifts < 2} {incr lifts} {
        lassign [window_of $macro] earliest latest
        swap_to $buffer [lindex $::trim_buffers end]
        set fastest [arrival $macro/A_CLK]
        swap_to $buffer $original
        if {$previous ne "" && $fastest >= $previous} {
            $input disconnect
            $input connect $net
            puts [format "trim: %-24s lift to %s undone, estimate %.3f ns after %.3f" \
                $macro [$above getName] $fastest $previous]
            break
        }
        if {$fastest <= $latest} break
        set input [$buffer findITerm A]
        set net [$input getNet]
        set driver [[$net getFirstOutput] getInst]
        if {[[$driver getMaster] getName] ni $::clock_buffers || [$driver isDoNotTouch]} break
        set above [[$driver findITerm A] getNet]
        if {$above eq "NULL" || [$above isDoNotTouch] || [sink_count $above] >= 8} break
        $input disconnect
        $input connect $above
        lappend ::rewired $net $above
        if {$buffer ni $::changed} { lappend ::changed $buffer }
        puts [format "trim: %-24s fastest %.3f ns after %.3f, input lifted from %s to %s" \
            $macro $fastest $latest [$net getName] [$above getName]]
        set previous $fastest
    }
}

set rewired {}
set banks [lsearch -all -inline $srams u_bank*]
if {$eco_pass == 1} {
    foreach bank $banks {
        set buffer [$block findInst [string map {.u_mem ""} $bank]_clock_buffer]
        if {$buffer ne "NULL"} { lift_if_late $bank $buffer }
    }
}
set partition_buffer [$block findInst partition_clock_buffer]
if {$partition_buffer ne "NULL" && $eco_pass == 1} {
    set register_mean [mean [lmap name $register_pins { arrival $name }]]
    set original [[$partition_buffer getMaster] getName]
    set bank_sizes {}
    foreach bank $banks {
        set buffer [$block findInst [string map {.u_mem ""} $bank]_clock_buffer]
        dict set bank_sizes $bank [[$buffer getMaster] getName]
    }
    set choice {}
    foreach master $trim_buffers {
        swap_to $partition_buffer $master
        lassign [partition_window] low high
        set placed 0
        foreach bank $banks {
            set buffer [$block findInst [string map {.u_mem ""} $bank]_clock_buffer]
            if {[lindex [best_size $bank $buffer] 3] == 0.0} { incr placed }
            swap_to $buffer [dict get $bank_sizes $bank]
        }
        set miss [expr {abs(($low + $high) / 2 - $register_mean)}]
        puts [format "trim: partition buffer %s gives %.3f to %.3f ns, %d banks placed" $master $low $high $placed]
        if {![llength $choice] || $placed > [lindex $choice 1]
            || ($placed == [lindex $choice 1] && $miss < [lindex $choice 2])} {
            set choice [list $master $placed $miss]
        }
    }
    swap_to $partition_buffer [lindex $choice 0]
    if {[lindex $choice 0] ne $original} { lappend changed $partition_buffer }
    foreach bank $banks {
        set buffer [$block findInst [string map {.u_mem ""} $bank]_clock_buffer]
        set clock [arrival $bank/A_CLK]
        lassign [best_size $bank $buffer] master value - outside
        swap_to $buffer $master
        if {$outside > 0.0} {
            lassign [series_fit $bank $buffer] master second value outside
            if {$second ne ""} { set master "$master and $second" }
        }
        puts [format "trim: %-24s %.3f ns, %s to %s gives %.3f ns" $bank $clock \
            [dict get $bank_sizes $bank] $master $value]
        if {$master ne [dict get $bank_sizes $bank] && $buffer ni $changed} { lappend changed $buffer }
    }
}

# Each size is scored by how far it lies outside the trimmed window,
# then by its distance from the window's middle.
proc score {value earliest latest target} {
    set outside [expr {max(0.0, $earliest + $::lead_trim - $value, $value - $latest + $::lead_trim)}]
    expr {10.0 * $outside + abs($value - $target)}
}

# One SRAM sized into its window, with its input lifted first where
# LIFT is set.
proc size_sram {macro lift} {
    global block changed lead_trim skew_limit skew_margin trim_buffers macro_lead_min macro_lead_max tail_limit
    lassign [capture_window $macro] capture_low capture_high
    set clock [arrival $macro/A_CLK]
    set latest   [expr {$capture_low - $macro_lead_min}]
    set earliest [expr {$capture_high - $macro_lead_max}]
    set skew_bound [expr {[latest_register] - $skew_limit + $skew_margin}]
    if {$skew_bound < $latest - $lead_trim} {
        set earliest [expr {max($earliest, $skew_bound)}]
    } elseif {$skew_bound > $earliest} {
        puts [format "trim: %-24s skew bound %.3f ns lies beyond the lead window, lead kept" $macro $skew_bound]
    }
    if {$clock >= $earliest + $lead_trim && $clock <= $latest - $lead_trim && [slew_penalty $macro] == 0.0} return

    set group [string map {. _} [string map {.u_mem ""} $macro]]
    set buffer [$block findInst ${group}_clock_buffer]
    if {$buffer eq "NULL"} {
        puts "trim: $macro has no clock buffer of its own, left at $clock ns"
        return
    }
    if {$lift} { lift_if_late $macro $buffer }
    set clock [arrival $macro/A_CLK]
    set target [expr {($earliest + $latest) / 2}]
    set original [[$buffer getMaster] getName]
    set best [list $original $clock [expr {[score $clock $earliest $latest $target] + [slew_penalty $macro]}]]
    foreach master $trim_buffers {
        swap_to $buffer $master
        set value [arrival $macro/A_CLK]
        set points [expr {[score $value $earliest $latest $target] + [slew_penalty $macro]}]
        if {$points < [lindex $best 2]} { set best [list $master $value $points] }
    }
    swap_to $buffer [lindex $best 0]
    set chosen [lindex $best 0]
    set value [lindex $best 1]
    if {$value < $earliest + $lead_trim || $value > $latest - $lead_trim} {
        lassign [series_fit $macro $buffer] first second value
        set chosen [expr {$second eq "" ? $first : "$first and $second"}]
    }
    puts [format "trim: %-24s %.3f ns, window %.3f to %.3f, %s to %s gives %.3f ns" \
        $macro $clock $earliest $latest $original $chosen $value]
    if {$chosen ne $original} { lappend changed $buffer }

    # An SRAM that still arrives too late for its earliest captures
    # gets the size of the leaf buffer above those registers that makes
    # them latest, while its latest capture stays inside the window and
    # no register passes the latest one of the chip.
    for {set step 0} {$step < 8 && [arrival $macro/A_CLK] > [lindex [window_of $macro] 1]} {incr step} {
        set value [arrival $macro/A_CLK]
        set slowed 0
        foreach {pin time} [capture_clocks $macro] {
            if {[string match u_corr/* $pin] || $time >= $value + $macro_lead_min + $lead_trim} continue
            set leaf [lindex [path_buffers $pin] 0]
            if {$leaf eq ""} continue
            set master [[$leaf getMaster] getName]
            set before [lindex [capture_window $macro] 0]
            set best [list $master $before]
            foreach size $trim_buffers {
                swap_to $leaf $size
                lassign [capture_window $macro] low high
                if {$high - $value > $macro_lead_max - $lead_trim} continue
                if {[lindex [latest_chip_register] 1] > $tail_limit} continue
                if {$low > [lindex $best 1] + 0.002} { set best [list $size $low] }
            }
            swap_to $leaf [lindex $best 0]
            if {[lindex $best 0] eq $master} continue
            puts [format "trim: %-24s capture leaf %s %s to %s, earliest capture %.3f to %.3f ns" \
                $macro [$leaf getName] $master [lindex $best 0] $before [lindex $best 1]]
            if {$leaf ni $changed} { lappend changed $leaf }
            set slowed 1
            break
        }
        if {!$slowed} break
    }
}

foreach macro [lsort $srams] {
    if {$macro ni $banks || $eco_pass > 1} { size_sram $macro [expr {$eco_pass == 1}] }
}

# Lifts and sizes load the tree nets that other SRAMs and captures
# hang on, so every SRAM is sized once more.
foreach macro [lsort $srams] {
    size_sram $macro 0
}
puts "trim: [llength $changed] clock buffers resized"

# The leads that the new sizes give on the old wires.
write_sram_leads $report_dir/leads_trimmed.txt $srams

# The trims move clock arrivals after the routed repair, so hold is
# repaired once more on the same parasitics. These are sign-off's, so
# the margin is smaller than the flow's own. New buffers are placed and
# routed with the resized cells.
set eco_hold_margin 0.04
set before_repair {}
foreach inst [$block getInsts] { dict set before_repair [$inst getName] [[$inst getMaster] getName] }
repair_timing -hold -hold_margin $eco_hold_margin
set hold_buffers 0
set hold_resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_repair $name]} {
        lappend changed $inst
        incr hold_buffers
    } elseif {[dict get $before_repair $name] ne [[$inst getMaster] getName] && $inst ni $changed} {
        lappend changed $inst
        incr hold_resized
    }
}
puts "trim: $hold_buffers hold buffers added, $hold_resized cells resized by hold repair"

# --- Routing of the changed nets ----------------------------------
if {[llength $changed]} {
    remove_fillers

    set standing {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
            lappend standing $inst
            $inst setPlacementStatus LOCKED
        }
    }
    global_route -start_incremental
    detailed_placement
    foreach inst $standing { $inst setPlacementStatus PLACED }
    set nets $rewired
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets $net }
        }
    }
    foreach net [lsort -unique $nets] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    filler_placement $kit_fillers
    global_connect
    detailed_route -output_drc $report_dir/drc.rpt \
        -bottom_routing_layer [lindex $signal_layers 0] \
        -top_routing_layer [lindex $signal_layers end]
}

# --- Antennas of the routed nets ----------------------------------
# A hold buffer or a resized cell can hang a long new wire on a gate,
# and the routed nets then break the antenna rule (seen at release
# 1.1). Each gate that check_antennas names gets a diode beside it,
# and its net is routed again, in at most two rounds.
proc antenna_pins {report} {
    set file [open $report]
    set pins {}
    set net ""
    set pin ""
    foreach line [split [read $file] \n] {
        if {[regexp {^Net: (\S+)} $line -> net]} continue
        if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
        if {[string match *VIOLATED* $line] && [list $net $pin] ni $pins} {
            lappend pins [list $net $pin]
        }
    }
    close $file
    return $pins
}

set diode_master [[ord::get_db] findMaster $antenna_diode]
set diodes 0
for {set round 0} {$round < 2} {incr round} {
    check_antennas -report_file $report_dir/antenna_round$round.rpt
    set pins [antenna_pins $report_dir/antenna_round$round.rpt]
    if {![llength $pins]} break
    remove_fillers
    set added {}
    set nets {}
    foreach entry $pins {
        lassign $entry net_name pin_name
        set net [$block findNet $net_name]
        set iterm [$block findITerm $pin_name]
        if {$net eq "NULL" || $iterm eq "NULL"} { flow_fail "antenna report names $net_name $pin_name, not found" }
        set diode [odb::dbInst_create $block $diode_master eco_diode_$diodes]
        incr diodes
        lassign [[$iterm getInst] getLocation] x y
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        lappend added $diode
        lappend nets $net
    }
    set standing {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
            lappend standing $inst
            $inst setPlacementStatus LOCKED
        }
    }
    global_route -start_incremental
    detailed_placement
    foreach inst $standing { $inst setPlacementStatus PLACED }
    foreach net [lsort -unique $nets] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    filler_placement $kit_fillers
    global_connect
    detailed_route -output_drc $report_dir/drc_antenna$round.rpt \
        -bottom_routing_layer [lindex $signal_layers 0] \
        -top_routing_layer [lindex $signal_layers end]
    puts "trim: round $round, [llength $added] diodes on [llength [lsort -unique $nets]] nets"
}
flow_stop_on_failures

# --- Checks and hand-over -----------------------------------------
read_extraction $build_dir/$eco_stage.spef
puts [read [set file [open $report_dir/leads_trimmed.txt]]][close $file]
check_constraints
check_supplies {VDD VSS}
check_antennas -report_file $report_dir/antenna.rpt
report_clock_skew > $report_dir/clock_skew.rpt
report_stage
write_verilog $build_dir/$eco_stage.v
stage_end
