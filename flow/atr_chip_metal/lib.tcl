# ------------------------------------------------------------------
# lib.tcl      Queries and edits of the metal-only change
# ------------------------------------------------------------------
# The change finds every cell and net it touches by query on the
# release 1.4 database and fails where a query finds nothing, or more
# than it should.

proc m_fail {message} {
    puts "change: FAIL $message"
    error "change: $message"
}

proc m_block {} { ord::get_db_block }

# The one instance whose name starts with PREFIX, as the database
# writes it (brackets escaped).
proc m_inst {prefix} {
    set found {}
    foreach inst [[m_block] getInsts] {
        if {[string first $prefix [$inst getName]] == 0} { lappend found $inst }
    }
    if {[llength $found] != 1} { m_fail "[llength $found] instances named $prefix*" }
    lindex $found 0
}

proc m_find_inst {name} {
    set inst [[m_block] findInst $name]
    if {$inst eq "NULL"} { m_fail "no instance $name" }
    return $inst
}

proc m_find_net {name} {
    set net [[m_block] findNet $name]
    if {$net eq "NULL"} { m_fail "no net $name" }
    return $net
}

proc m_master {inst} { [$inst getMaster] getName }

proc m_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { m_fail "[$inst getName] has no pin $pin" }
    return $iterm
}

proc m_net {inst pin} {
    set net [[m_iterm $inst $pin] getNet]
    if {$net eq "NULL"} { m_fail "[$inst getName]/$pin is not connected" }
    return $net
}

proc m_driver {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers $iterm }
    }
    if {[llength $drivers] != 1} { m_fail "net [$net getName] has [llength $drivers] drivers" }
    lindex $drivers 0
}

proc m_loads {net} {
    lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }
}

proc m_pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

proc m_net_pins {net} {
    lsort [lmap iterm [$net getITerms] { m_pin_name $iterm }]
}

# Routing layers of a net's wires, lowest first, and the highest one.
proc m_wire_layers {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin $wire
    set levels {}
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            foreach layer [list [$via getTopLayer] [$via getBottomLayer]] {
                dict set levels [$layer getRoutingLevel] [$layer getName]
            }
        } else {
            set layer [$shape getTechLayer]
            dict set levels [$layer getRoutingLevel] [$layer getName]
        }
    }
    lmap level [lsort -integer [dict keys $levels]] { dict get $levels $level }
}

proc m_top_layer {net} {
    set layers [m_wire_layers $net]
    if {![llength $layers]} { return none }
    lindex $layers end
}

proc m_level {layer_name} {
    if {$layer_name eq "none"} { return 0 }
    [[[m_block] getTech] findLayer $layer_name] getRoutingLevel
}

# True where the net's base wires stay below LAYER.
proc m_below {net layer} {
    expr {[m_level [m_top_layer $net]] < [m_level $layer]}
}

proc m_location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc m_distance {a b} {
    lassign [m_location $a] ax ay
    lassign [m_location $b] bx by
    expr {(abs($ax - $bx) + abs($ay - $by)) / double([[m_block] getDbUnitsPerMicron])}
}

# ------------------------------------------------------------------
# Logic of a small cone
# ------------------------------------------------------------------
# The value of NET under VALUES, a dict from net name to 0 or 1, read
# through the kit's simple gates. Any other cell, or a flop that VALUES
# does not name, ends the search with an error.
proc m_eval {net values {depth 0}} {
    set name [$net getName]
    if {[dict exists $values $name]} { return [dict get $values $name] }
    if {$depth > 8} { error "cone too deep" }
    set driver [m_driver $net]
    set inst [$driver getInst]
    set master [m_master $inst]
    regsub {_[0-9]+$} [string map {sg13g2_ ""} $master] "" kind
    set in {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set pin_net [$iterm getNet]
            if {$pin_net eq "NULL"} { error "open input" }
            dict set in [[$iterm getMTerm] getName] [m_eval $pin_net $values [expr {$depth + 1}]]
        }
    }
    switch -- $kind {
        inv     { expr {![dict get $in A]} }
        buf     { dict get $in A }
        nand2   { expr {!([dict get $in A] && [dict get $in B])} }
        nor2    { expr {!([dict get $in A] || [dict get $in B])} }
        and2    { expr {[dict get $in A] && [dict get $in B]} }
        or2     { expr {[dict get $in A] || [dict get $in B]} }
        nor2b   { expr {!([dict get $in A] || ![dict get $in B_N])} }
        nand2b  { expr {!(![dict get $in A_N] && [dict get $in B])} }
        xor2    { expr {[dict get $in A] ^ [dict get $in B]} }
        xnor2   { expr {!([dict get $in A] ^ [dict get $in B])} }
        default { error "cell $master" }
    }
}

# Nets within DEPTH gates after the Q nets of REGISTERS whose value,
# over every assignment of the registers, equals the expression WANT of
# the list BITS (bit 0 first). Each result is a net with the distance
# of its driver from NEAR.
proc m_decode_nets {registers want depth near} {
    set q_nets [lmap reg $registers { m_net $reg Q }]
    set frontier $q_nets
    set seen {}
    for {set level 0} {$level < $depth} {incr level} {
        set next {}
        foreach net $frontier {
            foreach iterm [m_loads $net] {
                set inst [$iterm getInst]
                foreach out [$inst getITerms] {
                    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
                    set out_net [$out getNet]
                    if {[dict exists $seen [$out_net getName]]} continue
                    dict set seen [$out_net getName] $out_net
                    lappend next $out_net
                }
            }
        }
        set frontier $next
    }
    set count [llength $q_nets]
    set found {}
    dict for {name net} $seen {
        set good 1
        for {set code 0} {$code < (1 << $count)} {incr code} {
            set values {}
            set bits {}
            for {set i 0} {$i < $count} {incr i} {
                dict set values [[lindex $q_nets $i] getName] [expr {($code >> $i) & 1}]
                lappend bits [expr {($code >> $i) & 1}]
            }
            if {[catch {m_eval $net $values} value]} { set good 0; break }
            if {$value != [apply [list bits $want] $bits]} { set good 0; break }
        }
        if {$good} { lappend found [list $net [m_distance [[m_driver $net] getInst] $near]] }
    }
    lsort -real -index 1 $found
}

# ------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------
# Every edit is logged, so that the change's record lists each pin
# that left one net for another.
set ::m_edits {}

# Spares and revision cells are held (dont_touch) against the flow's
# repairs; the hold is lifted for the edit alone and set again.
proc m_connect {inst pin net} {
    set iterm [m_iterm $inst $pin]
    set old [$iterm getNet]
    set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
    set held {}
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} { $object setDoNotTouch 0; lappend held $object }
    }
    if {$old ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    foreach object $held { $object setDoNotTouch 1 }
    lappend ::m_edits [list [$inst getName]/$pin $old_name [$net getName]]
}

proc m_new_net {name} {
    if {[[m_block] findNet $name] ne "NULL"} { m_fail "net $name exists already" }
    if {[[m_block] findInst $name] ne "NULL"} { m_fail "net name $name is an instance's" }
    odb::dbNet_create [m_block] $name
}

# A spare's input leaves its tie: check that it is on a tie net.
proc m_untie {inst pin net} {
    set old [m_net $inst $pin]
    set driver [[m_driver $old] getInst]
    if {[m_master $driver] ni [list [lindex $::kit_tie_high 0] [lindex $::kit_tie_low 0]]} {
        m_fail "[$inst getName]/$pin is on [$old getName], not on a tie"
    }
    m_connect $inst $pin $net
}

# The output of a spare is open in release 1.4.
proc m_drive {inst pin net} {
    set iterm [m_iterm $inst $pin]
    if {[$iterm getNet] ne "NULL"} { m_fail "[$inst getName]/$pin is not open" }
    m_connect $inst $pin $net
}
