# ------------------------------------------------------------------
# spares.tcl      Spare cell islands and revision cell placement
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Island contents
# ------------------------------------------------------------------
# Cells of each island kind, as name prefix, master and count. The
# flop is the function's own scan register cell.
set spare_kinds {
    full {
        flop sg13g2_sdfrbpq_1 2
        mux  sg13g2_mux2_1    1
        xor  sg13g2_xor2_1    2
        nand sg13g2_nand2_1   2
        nor  sg13g2_nor2_1    3
        and  sg13g2_and2_1    1
        or   sg13g2_or2_1     1
        aoi  sg13g2_a21oi_1   1
        oai  sg13g2_o21ai_1   1
        inv  sg13g2_inv_1     2
        buf  sg13g2_buf_1     1
    }
    reduced {
        flop sg13g2_sdfrbpq_1 1
        mux  sg13g2_mux2_1    1
        xor  sg13g2_xor2_1    1
        nand sg13g2_nand2_1   1
        nor  sg13g2_nor2_1    1
        aoi  sg13g2_a21oi_1   1
        oai  sg13g2_o21ai_1   1
        inv  sg13g2_inv_1     1
    }
}

# Inputs of these cells are tied high, all others low. A tie cell
# takes at most spare_tie_loads pins, two under the kit's fanout
# limit, so every island keeps a tie of each value with room to retie
# a used spare.
set spare_high_cells {nand and aoi}
set spare_tie_loads  6

proc spare_master_area {name} {
    set master [[ord::get_db] findMaster $name]
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# Cells of one island as name and master, such as nand1 sg13g2_nand2_1
proc spare_cell_list {kind} {
    set cells {}
    foreach {prefix master count} [dict get $::spare_kinds $kind] {
        for {set index 0} {$index < $count} {incr index} {
            dict set cells $prefix$index [list $master]
        }
    }
    return $cells
}

proc spare_input_pins {master_name} {
    set pins {}
    foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
        lappend pins [$mterm getName]
    }
    return $pins
}

proc spare_tie_counts {kind} {
    lassign [spare_tied_pins_by_prefix $kind] high low
    list [expr {max(1, ($high + $::spare_tie_loads - 1) / $::spare_tie_loads)}] \
         [expr {max(1, ($low + $::spare_tie_loads - 1) / $::spare_tie_loads)}]
}

proc spare_tied_pins_by_prefix {kind} {
    set high 0
    set low 0
    dict for {cell spec} [spare_cell_list $kind] {
        regexp {^([a-z]+)} $cell -> prefix
        set master [lindex $spec 0]
        if {$prefix eq "flop"} {
            incr low
        } elseif {$prefix in $::spare_high_cells} {
            incr high [llength [spare_input_pins $master]]
        } else {
            incr low [llength [spare_input_pins $master]]
        }
    }
    list $high $low
}

# Area of one island with its ties, in um2
proc spare_island_area {kind} {
    set area 0.0
    dict for {cell spec} [spare_cell_list $kind] {
        set area [expr {$area + [spare_master_area [lindex $spec 0]]}]
    }
    lassign [spare_tie_counts $kind] high low
    expr {$area + $high * [spare_master_area [lindex $::kit_tie_high 0]] \
                + $low * [spare_master_area [lindex $::kit_tie_low 0]]}
}

# Area of all islands that a level's settings ask for
proc spare_planned_area {} {
    set area 0.0
    dict for {kind count} $::spare_islands {
        set area [expr {$area + $count * [spare_island_area $kind]}]
    }
    return $area
}

# ------------------------------------------------------------------
# Sites
# ------------------------------------------------------------------
# Rows as {x0 y0 x1 y1 orient} in um. The floorplan has already cut
# them around every macro's keep-out.
proc spare_rows {} {
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        lappend rows [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] [$row getOrient]]
    }
    return $rows
}

proc boxes_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}
}

# The legal spot nearest to x y for a block of width um over count
# stacked rows, outside the barred boxes and the islands placed so
# far. Returns the lower left corner and the rows, south first.
proc spare_spot {x y width count} {
    set site $::kit_site_width
    set height $::kit_row_height
    set best {}
    foreach row $::spare_row_boxes {
        lassign $row x0 y0 x1 y1
        if {$x1 - $x0 < $width} continue
        set left [expr {min(max($x - $width / 2, $x0), $x1 - $width)}]
        set left [expr {$x0 + floor(($left - $x0) / $site + 1e-6) * $site}]
        set stack [list $row]
        for {set level 1} {$level < $count} {incr level} {
            set above {}
            foreach other $::spare_row_boxes {
                lassign $other ox0 oy0 ox1
                if {abs($oy0 - ($y0 + $level * $height)) < 1e-3 && $ox0 <= $left + 1e-6 && $ox1 >= $left + $width - 1e-6} {
                    set above $other
                    break
                }
            }
            if {$above eq ""} break
            lappend stack $above
        }
        if {[llength $stack] < $count} continue
        set box [list $left $y0 [expr {$left + $width}] [expr {$y0 + $count * $height}]]
        set clear 1
        foreach taken [concat $::spare_bars $::spare_taken] {
            if {[boxes_overlap $box $taken]} { set clear 0; break }
        }
        if {!$clear} continue
        set distance [expr {abs($left + $width / 2 - $x) + abs($y0 + $count * $height / 2 - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $left $y0 $stack]
        }
    }
    if {![llength $best]} { error "no site for a block of $width um over $count rows near $x $y" }
    lrange $best 1 end
}

# Cells side by side over the rows of a spot, FIRM at the row's
# orientation. Each cell goes to the emptiest row, widest first, so
# the rows come out about equally full.
proc spare_place_block {insts count x y} {
    set items {}
    foreach inst $insts {
        lappend items [list $inst [ord::dbu_to_microns [[$inst getMaster] getWidth]]]
    }
    set fills [lrepeat $count 0.0]
    set members [lrepeat $count {}]
    foreach item [lsort -real -decreasing -index 1 $items] {
        set level 0
        for {set index 1} {$index < $count} {incr index} {
            if {[lindex $fills $index] < [lindex $fills $level]} { set level $index }
        }
        lset fills $level [expr {[lindex $fills $level] + [lindex $item 1]}]
        lset members $level [concat [lindex $members $level] [list $item]]
    }
    set width [expr {[tcl::mathfunc::max {*}$fills] + 4 * $::kit_site_width}]
    lassign [spare_spot $x $y $width $count] left bottom stack
    lappend ::spare_taken [list $left $bottom [expr {$left + $width}] [expr {$bottom + $count * $::kit_row_height}]]

    foreach row $stack items $members {
        set offset 0.0
        foreach item $items {
            lassign $item inst cell_width
            $inst setOrient [lindex $row 4]
            $inst setLocation [ord::microns_to_dbu [expr {$left + $offset}]] [ord::microns_to_dbu [lindex $row 1]]
            $inst setPlacementStatus FIRM
            set offset [expr {$offset + $cell_width}]
        }
    }
    list [expr {$left + $width / 2}] [expr {$bottom + $count * $::kit_row_height / 2}]
}

# ------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------
proc spare_is_spare {inst} {
    string match spare_* [$inst getName]
}

# Function registers as {inst x y}. Global placement leaves some
# members of a region outside it, and detailed placement then moves
# them in, so such a register counts at the nearest point of its
# region's box.
proc spare_function_registers {masters} {
    set registers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $masters || [spare_is_spare $inst]} continue
        lassign [inst_center $inst] x y
        set group [$inst getGroup]
        if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
            set box [lindex [[$group getRegion] getBoundaries] 0]
            set x [expr {min(max($x, [$box xMin]), [$box xMax])}]
            set y [expr {min(max($y, [$box yMin]), [$box yMax])}]
        }
        lappend registers [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    return $registers
}

# The cell that drives a net through buffers, or NULL at a port
proc spare_net_root {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return NULL }
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return $inst }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return NULL }
    }
}

# A register clocked through a clock gate is no model for a spare
proc spare_ungated {inst} {
    set root [spare_net_root [[$inst findITerm CLK] getNet]]
    expr {$root eq "NULL" || ![string match *lgcp* [[$root getMaster] getName]]}
}

proc spare_nearest_register {registers x y} {
    set best {}
    foreach item $registers {
        lassign $item inst rx ry
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $inst]
        }
    }
    lindex $best 1
}

# ------------------------------------------------------------------
# Islands
# ------------------------------------------------------------------
proc spare_tie {island value index} {
    set block [ord::get_db_block]
    set spec [expr {$value ? $::kit_tie_high : $::kit_tie_low}]
    set name [expr {$value ? "tiehi" : "tielo"}]
    set net_name [expr {$value ? "high" : "low"}]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $spec 0]] spare_${island}_$name$index]
    set net [odb::dbNet_create $block spare_${island}_$net_name$index]
    [$inst findITerm [lindex $spec 1]] connect $net
    list $inst $net
}

# One island at x y. Flops take clock, reset and scan enable from the
# nearest ungated function register, and their scan chain follows from
# the stitching after this step.
proc spare_island {island kind x y} {
    set block [ord::get_db_block]
    set db [ord::get_db]

    set cells {}
    dict for {cell spec} [spare_cell_list $kind] {
        set inst [odb::dbInst_create $block [$db findMaster [lindex $spec 0]] spare_${island}_$cell]
        lappend cells $cell $inst
    }

    lassign [spare_tie_counts $kind] high_count low_count
    set ties {}
    set pools [dict create 1 {} 0 {}]
    for {set index 0} {$index < $high_count} {incr index} {
        lassign [spare_tie $island 1 $index] inst net
        lappend ties $inst
        dict lappend pools 1 [list $net 0]
    }
    for {set index 0} {$index < $low_count} {incr index} {
        lassign [spare_tie $island 0 $index] inst net
        lappend ties $inst
        dict lappend pools 0 [list $net 0]
    }

    lassign [spare_place_block [concat [dict values $cells] $ties] \
        [dict get $::spare_block_rows $kind] $x $y] center_x center_y
    set model [spare_nearest_register $::spare_models $center_x $center_y]

    foreach {cell inst} $cells {
        regexp {^([a-z]+)} $cell -> prefix
        if {$prefix eq "flop"} {
            foreach pin {CLK RESET_B SCE} {
                [$inst findITerm $pin] connect [[$model findITerm $pin] getNet]
            }
            set pins {D}
            set value 0
        } else {
            set pins [spare_input_pins [[$inst getMaster] getName]]
            set value [expr {$prefix in $::spare_high_cells}]
            lappend ::spare_held $inst
        }
        foreach pin $pins {
            set pool [lsort -index 1 -integer [dict get $pools $value]]
            lassign [lindex $pool 0] net loads
            [$inst findITerm $pin] connect $net
            dict set pools $value [lreplace $pool 0 0 [list $net [incr loads]]]
        }
    }
    foreach tie $ties { lappend ::spare_held $tie }
    foreach value {0 1} {
        foreach item [dict get $pools $value] { lappend ::spare_held_nets [lindex $item 0] }
    }
    puts [format "spare island %-10s %-7s at %8.1f %8.1f um, model register %s" \
        $island $kind $center_x $center_y [$model getName]]
    list $center_x $center_y
}

# ------------------------------------------------------------------
# Barred bands and reach
# ------------------------------------------------------------------
# Capture and station registers sit along every macro edge that
# carries pins. An SRAM's pins lie on its south edge at R0 and on its
# north edge at MX, and a partition has pins on all four sides.
proc spare_pin_edge_bars {band halo_x halo_y} {
    set bars {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isBlock]} continue
        set box [$inst getBBox]
        set x0 [expr {[ord::dbu_to_microns [$box xMin]] - $halo_x}]
        set x1 [expr {[ord::dbu_to_microns [$box xMax]] + $halo_x}]
        set y0 [expr {[ord::dbu_to_microns [$box yMin]] - $halo_y}]
        set y1 [expr {[ord::dbu_to_microns [$box yMax]] + $halo_y}]
        set south [list $x0 [expr {$y0 - $band}] $x1 $y0]
        set north [list $x0 $y1 $x1 [expr {$y1 + $band}]]
        if {[string match RM_* [[$inst getMaster] getName]]} {
            lappend bars [expr {[$inst getOrient] eq "MX" ? $north : $south}]
        } else {
            lappend bars $south $north \
                [list [expr {$x0 - $band}] [expr {$y0 - $band}] $x0 [expr {$y1 + $band}]] \
                [list $x1 [expr {$y0 - $band}] [expr {$x1 + $band}] [expr {$y1 + $band}]]
        }
    }
    return $bars
}

# The function register farthest from every spare flop, as
# {distance inst x y}
proc spare_farthest {registers flops} {
    set worst {}
    foreach item $registers {
        lassign $item inst x y
        set nearest Inf
        foreach flop $flops {
            lassign $flop fx fy
            set nearest [expr {min($nearest, abs($fx - $x) + abs($fy - $y))}]
        }
        if {![llength $worst] || $nearest > [lindex $worst 0]} {
            set worst [list $nearest $inst $x $y]
        }
    }
    return $worst
}

# Supplies of the new cells are joined. Spare gates and ties keep
# their cells and sizes, and tie nets get no buffers. Spare flops stay
# free, as the tree builder refuses a held sink.
proc spare_hold {} {
    global_connect
    foreach inst $::spare_held { $inst setDoNotTouch 1 }
    foreach net $::spare_held_nets { $net setDoNotTouch 1 }
}

proc spare_begin {} {
    set ::spare_row_boxes [spare_rows]
    set ::spare_taken {}
    set ::spare_held {}
    set ::spare_held_nets {}
}

# ------------------------------------------------------------------
# Island centres
# ------------------------------------------------------------------
# Centres that shorten the longest way from a register to its nearest
# spare flop. Each register goes to its nearest centre, and each
# movable centre then moves to the point of least largest Manhattan
# distance to its registers, the middle of their spans along x + y and
# x - y. A centre anchored to a unit stays inside the box of that
# unit's registers. fixed: {x y} that stay; movable: {x y box}, with
# box {} where free. Returns the movable centres as {x y}.
proc spare_centres {registers fixed movable rounds} {
    set points [lmap item $registers { lrange $item 1 2 }]
    for {set round 0} {$round < $rounds} {incr round} {
        set centres [concat $fixed [lmap item $movable { lrange $item 0 1 }]]
        set spans [lrepeat [llength $centres] {}]
        foreach point $points {
            lassign $point x y
            set best 0
            set best_distance Inf
            set index 0
            foreach centre $centres {
                set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            set sum [expr {$x + $y}]
            set difference [expr {$x - $y}]
            set span [lindex $spans $best]
            if {![llength $span]} {
                set span [list $sum $sum $difference $difference]
            } else {
                lassign $span s0 s1 d0 d1
                set span [list [expr {min($s0, $sum)}] [expr {max($s1, $sum)}] \
                    [expr {min($d0, $difference)}] [expr {max($d1, $difference)}]]
            }
            lset spans $best $span
        }
        set moved {}
        set index [llength $fixed]
        foreach item $movable {
            lassign $item x y box
            set span [lindex $spans $index]
            if {[llength $span]} {
                lassign $span s0 s1 d0 d1
                set sum [expr {($s0 + $s1) / 2.0}]
                set difference [expr {($d0 + $d1) / 2.0}]
                set x [expr {($sum + $difference) / 2}]
                set y [expr {($sum - $difference) / 2}]
                if {[llength $box]} {
                    lassign $box x0 y0 x1 y1
                    set x [expr {min(max($x, $x0), $x1)}]
                    set y [expr {min(max($y, $y0), $y1)}]
                }
            }
            lappend moved [list $x $y $box]
            incr index
        }
        set movable $moved
    }
    lmap item $movable { lrange $item 0 1 }
}
