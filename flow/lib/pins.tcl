# ------------------------------------------------------------------
# pins.tcl      Block pins placed against macro pins
# ------------------------------------------------------------------

# Pin name to centre x (um) of its first shape, read from a macro LEF.
proc lef_pin_x {lef_file} {
    set file [open $lef_file]
    set text [read $file]
    close $file
    set centers {}
    set pin ""
    foreach line [split $text \n] {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
            set pin $name
        } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
            dict set centers $pin [expr {($x1 + $x2) / 2.0}]
            set pin ""
        }
    }
    return $centers
}

proc macro_lef_width {lef_file} {
    set file [open $lef_file]
    set text [read $file]
    close $file
    if {![regexp {SIZE\s+(\S+)\s+BY\s+(\S+)} $text -> width height]} {
        error "no SIZE in $lef_file"
    }
    return $width
}

# ------------------------------------------------------------------
# Pins on tracks
# ------------------------------------------------------------------
# Vertical pins on the north and south edges go on Metal2 tracks, and
# fall back to Metal4 where two macro pins share a track.
set pin_tracks_used {}

proc place_edge_pin {port x edge {pitch 0.48} {layers {Metal2 Metal4}}} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set track [expr {round($x / $pitch)}]
    set y [expr {$edge eq "north" ? [$block dbuToMicrons [$die yMax]] : [$block dbuToMicrons [$die yMin]]}]
    foreach offset {0 1 -1 2 -2} {
        foreach layer $layers {
            set key $layer,[expr {$track + $offset}],$edge
            if {[dict exists $::pin_tracks_used $key]} continue
            dict set ::pin_tracks_used $key $port
            set location [expr {($track + $offset) * $pitch}]
            place_pin -pin_name $port -layer $layer -location [list $location $y] \
                -pin_size {0.2 0.8} -force_to_die_boundary
            return [list $layer $location]
        }
    }
    error "no free track near x = $x for $port"
}

# Ports of the block that match a glob, for set_io_pin_constraint.
proc ports_matching {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    return $names
}

# ------------------------------------------------------------------
# Port diodes
# ------------------------------------------------------------------
# A diode goes on every input port's net, at the first gate that the
# port drives. The level above sees no antenna values in a block's
# abstract, so its long wires to these pins are protected here.
proc add_port_diodes {diode_master} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $diode_master]
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || [$bterm getIoType] ne "INPUT"} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || ![llength [$net getITerms]]} continue

        set load [[lindex [$net getITerms] 0] getInst]
        lassign [$load getLocation] x y
        set diode [odb::dbInst_create $block $master port_diode_$count]
        [$diode findITerm [antenna_pin $master]] connect $net
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        incr count
    }
    return $count
}

proc antenna_pin {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { return [$mterm getName] }
    }
    error "no signal pin on [$master getName]"
}
