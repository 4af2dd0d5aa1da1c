# ------------------------------------------------------------------
# check_floorplan.tcl      Floorplan and scan targets of a placed level
# ------------------------------------------------------------------
foreach file [lsort [glob flow/lib/*.tcl]] { source $file }

set level $::env(FLOORPLAN_LEVEL)
source flow/$level/setup.tcl
if {[info exists ::env(FLOORPLAN_SETTINGS)]} { source $::env(FLOORPLAN_SETTINGS) }

# The chip's settings give pin sides by port name, keep-outs by axis
# and the synchronizer patterns under other names.
if {![llength [info procs pin_side]]} {
    proc pin_side {port} {
        regsub {\[\d+\]$} $port {} base
        if {[dict exists $::port_sides $base]} { return [dict get $::port_sides $base] }
        return none
    }
}
if {![info exists scan_first_stages]} { set scan_first_stages $sync_first_stages }
if {![info exists halo]} { set halo [expr {min($halo_x, $halo_y)}] }

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------
# Starting utilization is a ceiling for both levels. The chip's core
# is also square, and its side is fixed, so its share must not fall
# far below the ceiling either.
set targets {
    atr_corr {utilization_max 0.55 utilization_min 0.0  square 0
              signal_bottom Metal2 signal_top Metal5 supply_top TopMetal1 chains 4}
    atr_chip {utilization_max 0.52 utilization_min 0.50 square 1
              signal_bottom Metal1 signal_top TopMetal1 supply_top TopMetal2 chains 4}
}
set target [dict get $targets $level]
set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}

read_kit_libs [lindex $corners 0] $macros [hard_block_views lib]
set stage place
if {[info exists ::env(FLOORPLAN_STAGE)]} { set stage $::env(FLOORPLAN_STAGE) }
read_db build/$level/$stage.odb
set block [ord::get_db_block]

set passed 0
set failed 0
proc item {ok name detail} {
    if {$ok} {
        incr ::passed
        puts [format "PASS  %-22s %s" $name $detail]
    } else {
        incr ::failed
        puts [format "FAIL  %-22s %s" $name $detail]
    }
}

proc microns {value} { [ord::get_db_block] dbuToMicrons $value }

proc layer_index {name} { lsearch $::layer_order $name }

proc corners {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }

# Open overlap: boxes that only touch do not overlap.
proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

# ------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------
set property [odb::dbDoubleProperty_find $block start_utilization]
if {$property eq "NULL"} {
    item 0 utilization "the floorplan recorded no starting utilization"
} else {
    set start [$property getValue]
    set ok [expr {$start <= [dict get $target utilization_max] && $start >= [dict get $target utilization_min]}]
    item $ok utilization [format "starting %.1f%%, placed %.1f%%, allowed %.0f%% to %.0f%%" \
        [expr {100 * $start}] [expr {100 * [utilization]}] \
        [expr {100 * [dict get $target utilization_min]}] [expr {100 * [dict get $target utilization_max]}]]
}

set core [$block getCoreArea]
if {[dict get $target square]} {
    set difference [expr {abs([microns [$core dx]] - [microns [$core dy]])}]
    item [expr {$difference <= $kit_row_height}] core_shape \
        [format "core %.1f x %.1f um" [microns [$core dx]] [microns [$core dy]]]
}

# ------------------------------------------------------------------
# Macros: orientation, pin edge and keep-outs
# ------------------------------------------------------------------
# A master whose signal pins all lie on its bottom edge, as the kit's
# SRAMs do, faces them south in R0 and north in MX. The strip in front
# of that edge must be inside the core and free of other macros.
proc pins_on_bottom {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box yMin] > 0} { return 0 }
            }
        }
    }
    return 1
}

set macro_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_insts $inst }
}
set channel_depth [ord::microns_to_dbu 10.0]
set keepout [ord::microns_to_dbu $halo]

if {![llength $macro_insts]} {
    item 1 macros "no macros in this level"
}
foreach inst $macro_insts {
    set name [$inst getName]
    set orient [$inst getOrient]
    set box [$inst getBBox]
    if {$orient ni {R0 MX}} {
        item 0 macro_orientation "$name is $orient"
        continue
    }
    if {[pins_on_bottom [$inst getMaster]]} {
        if {$orient eq "R0"} {
            set front [list [$box xMin] [expr {[$box yMin] - $channel_depth}] [$box xMax] [$box yMin]]
        } else {
            set front [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $channel_depth}]]
        }
        set blocked [expr {[lindex $front 1] < [$core yMin] || [lindex $front 3] > [$core yMax]}]
        foreach other $macro_insts {
            if {$other ne $inst && [overlap [corners [$other getBBox]] $front]} { set blocked 1 }
        }
        item [expr {!$blocked}] macro_pin_edge \
            "$name $orient, pin edge [expr {$orient eq "R0" ? "south" : "north"}]"
    } else {
        item 1 macro_orientation "$name $orient, pins on several edges"
    }

    set zone [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
        [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
    set intruders 0
    foreach cell [$block getInsts] {
        set master [$cell getMaster]
        if {[$master isBlock] || [$master isFiller] || [$master isPad] || [$master isCover]} continue
        if {[overlap [corners [$cell getBBox]] $zone]} { incr intruders }
    }
    item [expr {$intruders == 0}] macro_keepout [format "%s halo %.1f um, %d cells inside" $name $halo $intruders]
}

# ------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------
# A port's side is the die edge its pin touches or, at the chip, the
# edge nearest to the pad cell on its net.
set die [$block getDieArea]
proc edge_of {box} {
    set die $::die
    set gaps [list \
        west  [expr {[$box xMin] - [$die xMin]}] \
        east  [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] \
        north [expr {[$die yMax] - [$box yMax]}]]
    set best ""
    foreach {side gap} $gaps {
        if {$best eq "" || $gap < $least} { set best $side; set least $gap }
    }
    return $best
}

proc pad_of {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} { return [$iterm getInst] }
    }
    return ""
}

proc port_box {bterm} {
    set pad [pad_of $bterm]
    if {$pad ne ""} { return [$pad getBBox] }
    set pins [$bterm getBPins]
    if {[llength $pins]} { return [[lindex $pins 0] getBBox] }
    return ""
}

set checked 0
set misses {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box [port_box $bterm]
    if {$box eq ""} {
        lappend misses "$name unplaced"
        continue
    }
    incr checked
    set side [edge_of $box]
    if {$side ne [pin_side $name]} { lappend misses "$name on $side, wanted [pin_side $name]" }
}
item [expr {![llength $misses]}] pin_sides \
    "$checked ports placed, [llength $misses] misplaced [lrange $misses 0 5]"

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------
# A chain is traced through the SCD pins, across buffers and pads, to
# the scan_out[k] port or to the partition pin that carries it on to
# the next segment. At a level with a partition, the level's own
# segment k starts at the partition's scan_out[k] and ends at the gate
# that passes it to the scan_out[k] pad.
proc is_scan_flop {inst} { expr {[$inst findITerm SCD] ne "NULL"} }

# The gates in front of the scan_out ports, found from each port back
# through pads and one-input cells.
set output_gates {}
foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    set net [$bterm getNet]
    for {set step 0} {$step < 8} {incr step} {
        set driver ""
        # On the port's own net the pad drives through its inout pin.
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ($step == 0 && [[$inst getMaster] isPad])} { set driver $inst }
        }
        if {$driver eq "" || [[$driver getMaster] isBlock]} break
        set inputs {}
        foreach term [$driver getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne $net} { lappend inputs $term }
        }
        if {[[$driver getMaster] isPad] || [llength $inputs] == 1} {
            if {[llength $inputs] != 1} break
            set net [[lindex $inputs 0] getNet]
            if {$net eq "NULL"} break
            continue
        }
        dict set output_gates [$driver getName] 1
        break
    }
}

# The next flop of a chain behind a net, or its end: the scan_out port
# or a scan_in pin of the partition. Buffers, inverters and pads are
# passed through, breadth first.
proc next_hop {net} {
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set next {}
        foreach net $pending {
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SCD" && [is_scan_flop $inst]} { return [list flop $inst] }
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                    return [list end $bterm]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {[[$inst getMaster] isBlock]} {
                    if {[string match scan_in* $pin]} { return [list end $iterm] }
                    continue
                }
                set master [$inst getMaster]
                if {[$master isPad]} {
                    foreach term [$inst getITerms] {
                        set pad_net [$term getNet]
                        if {$pad_net eq "NULL" || $pad_net eq $net} continue
                        foreach bterm [$pad_net getBTerms] {
                            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                                return [list end $bterm]
                            }
                        }
                    }
                }
                set output [$inst getFirstOutput]
                if {[is_scan_flop $inst] || $output eq "NULL" || [$output getNet] eq "NULL"} continue
                set inputs 0
                foreach term [$inst getITerms] { if {[$term isInputSignal]} { incr inputs } }
                if {[$master isPad] || $inputs == 1 || [dict exists $::output_gates [$inst getName]]} {
                    lappend next [$output getNet]
                }
            }
        }
        set pending $next
    }
    return [list none ""]
}

set lengths {}
set chain_notes {}
set chain_ok 1
for {set chain 0} {$chain < [dict get $target chains]} {incr chain} {
    set start [$block findBTerm scan_in\[$chain\]]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [$inst findITerm scan_out\[$chain\]] ne "NULL"} {
            set start [$inst findITerm scan_out\[$chain\]]
        }
    }
    if {$start eq "NULL" || [$start getNet] eq "NULL"} {
        set chain_ok 0
        lappend chain_notes "chain $chain has no start"
        continue
    }
    set net [$start getNet]
    set length 0
    set last ""
    while 1 {
        lassign [next_hop $net] kind object
        if {$kind ne "flop"} break
        incr length
        set last $object
        set net [[$object findITerm Q] getNet]
        if {$net eq "NULL" || $length > 100000} { set kind none; break }
    }
    lappend lengths $length
    if {$kind ne "end"} {
        set chain_ok 0
        set after [expr {$last eq "" ? "its start" : [$last getName]}]
        lappend chain_notes "chain $chain does not reach its end: $kind after $after"
    }
    if {$last ne ""} {
        foreach pattern $scan_first_stages {
            if {[string match $pattern [$last getName]]} {
                set chain_ok 0
                lappend chain_notes "chain $chain ends on synchronizer stage [$last getName]"
            }
        }
    }
}
if {[llength $lengths]} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set spread [expr {$longest ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
    if {$spread > 5.0 || $shortest == 0} { set chain_ok 0 }
    set total 0
    foreach inst [$block getInsts] { if {[is_scan_flop $inst]} { incr total } }
    set chained [tcl::mathop::+ {*}$lengths]
    if {$chained != $total} {
        set chain_ok 0
        lappend chain_notes "[expr {$total - $chained}] scan flops on no chain"
    }
    item $chain_ok scan_chains [format "lengths %s, spread %.1f%% %s" $lengths $spread $chain_notes]
} else {
    item 0 scan_chains $chain_notes
}

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------
set bottom [lindex $signal_layers 0]
set top [lindex $signal_layers end]
set ok [expr {[layer_index $bottom] >= [layer_index [dict get $target signal_bottom]]
    && [layer_index $top] <= [layer_index [dict get $target signal_top]]}]
item $ok signal_layers "flow routes signals on $bottom to $top, allowed [dict get $target signal_bottom] to [dict get $target signal_top]"

# Signal pins and wires stay in the signal range; the bond pads of the
# chip's pad cells are not routing and are passed over. Supply shapes
# stay at or below the top supply layer, so at the partition no shape
# of any kind uses TopMetal2.
set high_signal 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[pad_of $bterm] ne ""} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[layer_index $layer] > [layer_index $top] || [layer_index $layer] < [layer_index $bottom]} {
                incr high_signal
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set decoder [odb::new_dbWireDecoder]
    $decoder begin [$net getWire]
    set paths [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in $paths} {
            set layer [[$decoder getLayer] getName]
            if {[layer_index $layer] > [layer_index $top]} { incr high_signal; break }
        }
    }
}
item [expr {$high_signal == 0}] signal_shapes "$high_signal signal pins or nets above $top or below $bottom"

set supply_top [dict get $target supply_top]
set high_supply 0
set pin_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {[layer_index $layer] > [layer_index $supply_top]} { incr high_supply }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { dict set pin_layers [[$box getTechLayer] getName] 1 }
        }
    }
}
item [expr {$high_supply == 0}] supply_layers \
    "$high_supply supply shapes above $supply_top, supply pins on [dict keys $pin_layers]"

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------
puts "floorplan check of $level: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
