# ------------------------------------------------------------------
# scan.tcl      Scan flop swap and stitching by location
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Flop swap
# ------------------------------------------------------------------
# The scan twin has more pins than the plain flop, so swapMaster
# refuses it. Each flop is rebuilt as its twin under the same name,
# which keeps the register names that equivalence pairs on.
proc scan_swap_flops {flop_map enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [[$block findBTerm $enable_port] getNet]
    if {$enable_net eq "NULL"} {
        set enable_net [odb::dbNet_create $block $enable_port]
        [$block findBTerm $enable_port] connect $enable_net
    }

    set count 0
    foreach inst [$block getInsts] {
        set plain [[$inst getMaster] getName]
        if {![dict exists $flop_map $plain]} continue
        set twin [$db findMaster [dict get $flop_map $plain]]
        set name [$inst getName]

        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }

        set scan_inst [odb::dbInst_create $block $twin ${name}__scan]
        dict for {pin net} $connections {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SCE] connect $enable_net
        odb::dbInst_destroy $inst
        $scan_inst rename $name
        incr count
    }
    return $count
}

# ------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------
proc scan_flops {scan_masters exclude} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $scan_masters} continue
        set name [$inst getName]
        set skip 0
        foreach pattern $exclude {
            if {[string match $pattern $name]} { set skip 1 }
        }
        if {!$skip} { lappend flops $inst }
    }
    return $flops
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The flops are cut into horizontal strips of equal count, one strip
# a chain, in the order of the chains' start points from south to
# north. Each strip is walked as a serpentine over an even number of
# bands, so a chain starts and ends on the same side as its ports.
proc scan_order {flops chain_count band_height} {
    set placed {}
    foreach inst $flops {
        lassign [inst_center $inst] x y
        lappend placed [list $inst $x $y]
    }
    set placed [lsort -integer -index 2 $placed]

    set total [llength $placed]
    set band [ord::microns_to_dbu $band_height]
    set chains {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$chain * $total / $chain_count}]
        set last  [expr {($chain + 1) * $total / $chain_count - 1}]
        set strip [lrange $placed $first $last]

        set low  [lindex $strip 0 2]
        set high [lindex $strip end 2]
        set bands [expr {2 * max(1, round(double($high - $low) / (2 * $band)))}]
        set step [expr {max(1.0, double($high - $low + 1) / $bands)}]

        set rows {}
        foreach item $strip {
            set row [expr {min($bands - 1, int(([lindex $item 2] - $low) / $step))}]
            dict lappend rows $row $item
        }
        set order {}
        for {set row 0} {$row < $bands} {incr row} {
            if {![dict exists $rows $row]} continue
            set direction [expr {$row % 2 ? "-decreasing" : "-increasing"}]
            foreach item [lsort -integer $direction -index 1 [dict get $rows $row]] {
                lappend order [lindex $item 0]
            }
        }
        lappend chains $order
    }
    return $chains
}

# A chain must not end on the first stage of a synchronizer, so such
# a flop trades places with its neighbour.
proc scan_fix_chain_ends {chains first_stages} {
    set fixed {}
    foreach chain $chains {
        set last [[lindex $chain end] getName]
        foreach pattern $first_stages {
            if {[string match $pattern $last] && [llength $chain] > 1} {
                set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
                break
            }
        }
        lappend fixed $chain
    }
    return $fixed
}

# ------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------
proc output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set block [ord::get_db_block]
        set inst [$iterm getInst]
        set net [odb::dbNet_create $block "[$inst getName]_[[$iterm getMTerm] getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# Takes a port or instance pin off its net. A tie cell that only fed
# it is removed with its net.
proc detach_term {term} {
    set net [$term getNet]
    if {$net eq "NULL"} return
    $term disconnect
    if {[$net getBTermCount] == 0 && [llength [$net getITerms]] == 1} {
        set driver [lindex [$net getITerms] 0]
        set inst [$driver getInst]
        if {[string match "sg13g2_tie*" [[$inst getMaster] getName]]} {
            odb::dbNet_destroy $net
            odb::dbInst_destroy $inst
        }
    }
}

# starts: the net that feeds each chain; ends: the port (dbBTerm) or
# instance pin (dbITerm) that each chain drives.
proc scan_stitch {chains starts ends} {
    foreach chain $chains start $starts end $ends {
        set previous $start
        foreach inst $chain {
            set scan_in [$inst findITerm SCD]
            if {[$scan_in getNet] ne "NULL"} { $scan_in disconnect }
            $scan_in connect $previous
            set previous [output_net [$inst findITerm Q]]
        }
        detach_term $end
        $end connect $previous
    }
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc write_scan_chains {chains file} {
    set out [open $file w]
    set index 0
    foreach chain $chains {
        puts $out "chain $index length [llength $chain] first [[lindex $chain 0] getName] last [[lindex $chain end] getName]"
        incr index
    }
    close $out
}
