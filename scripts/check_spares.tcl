# ------------------------------------------------------------------
# check_spares.tcl      Spare and revision cells of a placed level
# ------------------------------------------------------------------
foreach file [lsort [glob flow/lib/*.tcl]] { source $file }

set level $::env(SPARE_LEVEL)
source flow/$level/setup.tcl
if {![info exists scan_twins]} { set scan_twins $scan_flop_map }

set database build/$level/place.odb
if {[info exists ::env(SPARE_DB)]} { set database $::env(SPARE_DB) }
set floorplan_database build/$level/floorplan.odb
if {[info exists ::env(SPARE_FLOORPLAN_DB)]} { set floorplan_database $::env(SPARE_FLOORPLAN_DB) }
set report_file build/checks/spares/$level.txt
if {[info exists ::env(SPARE_REPORT)]} { set report_file $::env(SPARE_REPORT) }

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------
set targets {
    atr_corr {utilization_max 0.55 full_islands 0 revision_cells 0  reset_port rst_n}
    atr_chip {utilization_max 0.52 full_islands 2 revision_cells 16 reset_port rst_n reset_unit u_clkrst}
}
set target [dict get $targets $level]

# Islands by kind, with the masters of their cells. An island also
# holds the ties that its inputs need, and more with room.
set island_contents {
    full    {flop 2 mux 1 xor 2 nand 2 nor 3 and 1 or 1 aoi 1 oai 1 inv 2 buf 1}
    reduced {flop 1 mux 1 xor 1 nand 1 nor 1 aoi 1 oai 1 inv 1}
}
set spare_masters {
    flop  sg13g2_sdfrbpq_1  mux sg13g2_mux2_1  xor sg13g2_xor2_1  nand sg13g2_nand2_1
    nor   sg13g2_nor2_1     and sg13g2_and2_1  or  sg13g2_or2_1   aoi  sg13g2_a21oi_1
    oai   sg13g2_o21ai_1    inv sg13g2_inv_1   buf sg13g2_buf_1
    tiehi sg13g2_tiehi      tielo sg13g2_tielo
}
set tie_masters   {sg13g2_tiehi sg13g2_tielo}
set clock_gates   {sg13g2_slgcp_1 sg13g2_lgcp_1}
set fanout_limit  8
set reach_target  400.0
set read_reach    100.0
set reach_listed  8

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------
set report {}
set used_set {}
set passed 0
set failed 0
proc line {text} { lappend ::report $text }

proc item {ok name detail} {
    if {$ok} {
        incr ::passed
        line [format "PASS  %-20s %s" $name $detail]
    } else {
        incr ::failed
        line [format "FAIL  %-20s %s" $name $detail]
    }
}

# The first few entries of a list, for the detail of an item
proc first {entries} {
    if {![llength $entries]} { return "" }
    set text ": [join [lrange $entries 0 3] {; }]"
    if {[llength $entries] > 4} { append text "; ..." }
    return $text
}

proc finish {} {
    line ""
    line "spare check of $::level: $::passed passed, $::failed failed"
    file mkdir [file dirname $::report_file]
    set out [open $::report_file w]
    puts $out [join $::report \n]
    close $out
    puts [join $::report \n]
    exit [expr {$::failed ? 1 : 0}]
}

line "Spare cells of $level in $database"
line ""

# ------------------------------------------------------------------
# Function cells at the floorplan
# ------------------------------------------------------------------
# The floorplan stage sizes the core from the synthesized cells, with
# every flop at the area of its scan twin, and the planned spares on
# top. Its own cells are read from its database, and the placed spares
# are added to them below.
proc master_area {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

proc is_spare {name} { regexp {^spare_(full|reduced)\d+_} $name }

set function_area ""
if {![file exists $floorplan_database]} {
    item 0 floorplan_cells "missing $floorplan_database"
} else {
    read_db $floorplan_database
    set db [ord::get_db]
    set function_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isPad] || [$master isCover] || [$master isBlock] || [$master isFiller]} continue
        if {[is_spare [$inst getName]]} continue
        if {[dict exists $scan_twins [$master getName]]} {
            set master [$db findMaster [dict get $scan_twins [$master getName]]]
        }
        set function_area [expr {$function_area + [master_area $master]}]
    }
    ord::clear
}

if {![file exists $database]} {
    item 0 database "missing $database"
    finish
}
read_db $database
set block [ord::get_db_block]

proc microns {value} { ord::dbu_to_microns $value }

proc center {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Names without the escapes of the database
proc plain {name} { string map {\\ ""} $name }

# ------------------------------------------------------------------
# Spare cells and islands
# ------------------------------------------------------------------
set islands {}
set spares {}
set misnamed {}
set wrong_masters {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![is_spare $name]} continue
    if {![regexp {^spare_((full|reduced)\d+)_([a-z]+)(\d+)$} $name -> island island_kind kind]
            || ![dict exists $spare_masters $kind]} {
        lappend misnamed $name
        continue
    }
    dict lappend islands $island $inst
    dict set spares $name [list $island $kind]
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $spare_masters $kind]} { lappend wrong_masters "$name is $master" }
}
item [expr {![llength $misnamed] && ![llength $wrong_masters]}] spare_names \
    "[dict size $spares] spare cells, [llength $misnamed] with unknown names[first $misnamed],\
     [llength $wrong_masters] of the wrong master[first $wrong_masters]"

proc spares_of {kinds} {
    set found {}
    dict for {name entry} $::spares {
        if {[dict exists $::used_set $name]} continue
        if {[lindex $entry 1] in $kinds} { lappend found [[ord::get_db_block] findInst $name] }
    }
    return $found
}

set island_names [lsort -dictionary [dict keys $islands]]
set full_count 0
set reduced_count 0
set island_centres {}
set short_islands {}
line "Islands (centre of the bounding box of the island's cells)"
line [format "%-10s %-8s %10s %10s %6s" island kind x_um y_um cells]
foreach island $island_names {
    set cells [dict get $islands $island]
    set island_kind [expr {[string match full* $island] ? "full" : "reduced"}]
    incr ${island_kind}_count
    set x0 Inf; set y0 Inf; set x1 -Inf; set y1 -Inf
    set counts {}
    foreach inst $cells {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [microns [$box xMin]])}]
        set y0 [expr {min($y0, [microns [$box yMin]])}]
        set x1 [expr {max($x1, [microns [$box xMax]])}]
        set y1 [expr {max($y1, [microns [$box yMax]])}]
        dict incr counts [lindex [dict get $spares [$inst getName]] 1]
    }
    set centre [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    dict set island_centres $island $centre
    line [format "%-10s %-8s %10.2f %10.2f %6d" $island $island_kind {*}$centre [llength $cells]]
    dict for {kind wanted} [dict get $island_contents $island_kind] {
        set have [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
        if {$have != $wanted} { lappend short_islands "$island $kind $have of $wanted" }
    }
}
line ""
item [expr {[llength $island_names] > 0}] islands \
    "[llength $island_names] islands, $full_count full and $reduced_count reduced"
item [expr {$full_count == [dict get $target full_islands]}] full_islands \
    "$full_count full islands, [dict get $target full_islands] wanted"
item [expr {![llength $short_islands]}] island_contents \
    "[llength $short_islands] cell kinds off the island plan[first $short_islands]"

# ------------------------------------------------------------------
# Area by kind
# ------------------------------------------------------------------
set kind_counts {}
set kind_areas {}
set spare_area 0.0
dict for {name entry} $spares {
    set kind [lindex $entry 1]
    set area [master_area [[$block findInst $name] getMaster]]
    dict incr kind_counts $kind
    dict set kind_areas $kind [expr {[dict exists $kind_areas $kind] ? [dict get $kind_areas $kind] + $area : $area}]
    set spare_area [expr {$spare_area + $area}]
}
line "Spare cells by kind"
line [format "%-8s %6s %10s" kind count area_um2]
dict for {kind master} $spare_masters {
    if {![dict exists $kind_counts $kind]} continue
    line [format "%-8s %6d %10.1f" $kind [dict get $kind_counts $kind] [dict get $kind_areas $kind]]
}
line [format "%-8s %6d %10.1f" total [dict size $spares] $spare_area]
line ""

# ------------------------------------------------------------------
# Starting utilization
# ------------------------------------------------------------------
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set macro_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isPad] || [$master isCover] || [$master isFiller]} continue
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
    } else {
        set placed_area [expr {$placed_area + [master_area $master]}]
    }
}
set limit [dict get $target utilization_max]

line "Starting utilization"
line [format "%-26s %12.1f um2" function_cells [expr {$function_area eq "" ? 0 : $function_area}]]
line [format "%-26s %12.1f um2" spare_cells $spare_area]
line [format "%-26s %12.1f um2" macros $macro_area]
line [format "%-26s %12.1f um2" core $core_area]

set property [odb::dbDoubleProperty_find $block start_utilization]
if {$property eq "NULL"} {
    item 0 start_utilization "the floorplan recorded no starting utilization"
} else {
    set recorded [$property getValue]
    item [expr {$recorded <= $limit}] start_utilization \
        [format "recorded %.2f%%, at most %.0f%%" [expr {100 * $recorded}] [expr {100 * $limit}]]
}
if {$function_area ne ""} {
    set start [expr {($function_area + $spare_area + $macro_area) / $core_area}]
    item [expr {$start <= $limit}] start_recomputed \
        [format "%.2f%% with the placed spares, at most %.0f%%, %.0f um2 to spare" \
        [expr {100 * $start}] [expr {100 * $limit}] [expr {$limit * $core_area - $function_area - $spare_area - $macro_area}]]
}
line [format "placed utilization %.2f%% with placement buffers and repair, not judged" \
    [expr {100 * ($placed_area + $macro_area) / $core_area}]]
line ""

# A metal-only change names the spares it used (SPARE_USED, one name a
# line). They are function cells now: the checks below judge the rest
# as spares, and the report gives what is left.
set used {}
set used_set {}
if {[info exists ::env(SPARE_USED)]} {
    if {![file exists $::env(SPARE_USED)]} {
        item 0 used_spares "missing $::env(SPARE_USED)"
    } else {
        set file [open $::env(SPARE_USED)]
        set names [lsearch -all -inline -not -exact [split [read $file] \n] {}]
        close $file
        set unknown {}
        foreach name $names {
            if {![dict exists $spares $name]} { lappend unknown $name; continue }
            lappend used $name
            dict set used_set $name 1
        }
        item [expr {[llength $names] > 0 && ![llength $unknown]}] used_spares \
            "[llength $used] spares used by the change[first $used], [llength $unknown] not spares[first $unknown]"
        set left {}
        dict for {name entry} $spares {
            if {![dict exists $used_set $name]} { dict incr left [lindex $entry 1] }
        }
        line "Spares left after the change: [join [lmap {kind count} $left {string cat $kind " " $count}] {, }]"
    }
}

# ------------------------------------------------------------------
# Connectivity queries
# ------------------------------------------------------------------
proc is_output {iterm} { expr {[[$iterm getMTerm] getIoType] eq "OUTPUT"} }

proc loads_of {net} {
    if {$net eq "NULL"} { return 0 }
    set count [$net getBTermCount]
    foreach iterm [$net getITerms] {
        if {![is_output $iterm]} { incr count }
    }
    return $count
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[is_output $iterm]} { return $iterm }
    }
    return NULL
}

proc input_terms {inst} {
    set terms {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend terms $iterm
        }
    }
    return $terms
}

proc is_register {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL"
        && ([$master findMTerm Q] ne "NULL" || [$master findMTerm Q_N] ne "NULL")}
}

proc is_scan_flop {inst} { expr {[$inst findITerm SCD] ne "NULL"} }

proc signal_terms {inst} {
    lmap iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        set iterm
    }
}

# A pad passes its core-side net on to the port on its pad net.
proc pad_port {pad} {
    foreach iterm [signal_terms $pad] {
        foreach bterm [[$iterm getNet] getBTerms] { return $bterm }
    }
    return NULL
}

# The source of a net, walked up through buffers, inverters, pads and
# clock gates: {root gates}, where root names the port or the output
# of the first cell of several inputs, and gates lists the clock gates
# passed on the way.
set sources {}
proc source_of {net} {
    set walked {}
    set gates {}
    while 1 {
        if {$net eq "NULL"} { set root unconnected; break }
        set key [$net getName]
        if {[dict exists $::sources $key]} {
            lassign [dict get $::sources $key] root more
            set gates [concat $gates $more]
            break
        }
        lappend walked $key [llength $gates]
        if {[llength $walked] > 400} { set root "loop at $key"; break }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            set root "undriven net $key"
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] in {INPUT INOUT}} { set root "port [$bterm getName]" }
            }
            break
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isPad]} {
            set port [pad_port $inst]
            set root [expr {$port eq "NULL" ? "pad [$inst getName]" : "port [$port getName]"}]
            break
        }
        if {[$master getName] in $::clock_gates} {
            lappend gates [$inst getName]
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set inputs [input_terms $inst]
        if {[$master getName] in $::tie_masters} {
            set root "tie [$inst getName]"
            break
        }
        if {[$master isBlock] || [is_register $inst] || [llength $inputs] != 1} {
            set root "[$inst getName]/[[$driver getMTerm] getName]"
            break
        }
        set net [[lindex $inputs 0] getNet]
    }
    # Every net on the way shares the root, with the gates above it.
    foreach {key passed} $walked {
        dict set ::sources $key [list $root [lrange $gates $passed end]]
    }
    list $root $gates
}

proc pin_source {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { return [list "no pin $pin" {}] }
    source_of [$iterm getNet]
}

proc tie_master {net} {
    if {$net eq "NULL"} { return "" }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return "" }
    set master [[$driver getInst] getMaster]
    expr {[$master getName] in $::tie_masters ? [$master getName] : ""}
}

# ------------------------------------------------------------------
# Ties by island
# ------------------------------------------------------------------
# A used spare is retied from its own island, so every island needs a
# tie-high and a tie-low with room under the fanout limit.
line "Ties by island, with loads and room under the fanout limit of $fanout_limit"
line [format "%-10s %5s %5s  %s" island high low "tie loads/room"]
set tieless {}
set overloaded {}
foreach island $island_names {
    set room {tiehi 0 tielo 0}
    set count {tiehi 0 tielo 0}
    set entries {}
    foreach inst [dict get $islands $island] {
        set kind [lindex [dict get $spares [$inst getName]] 1]
        if {$kind ni {tiehi tielo}} continue
        set loads [loads_of [[$inst getFirstOutput] getNet]]
        set free [expr {$fanout_limit - $loads}]
        dict incr count $kind
        if {$free > 0} { dict incr room $kind }
        if {$free < 0} { lappend overloaded "[$inst getName] $loads" }
        regexp {_(tie(hi|lo)\d+)$} [$inst getName] -> cell
        lappend entries "$cell $loads/$free"
    }
    line [format "%-10s %5d %5d  %s" $island [dict get $count tiehi] [dict get $count tielo] \
        [join [lsort -dictionary $entries] ", "]]
    dict for {kind number} $room {
        if {!$number} { lappend tieless "$island has no $kind with room" }
    }
}
line ""
item [expr {[llength $island_names] && ![llength $tieless]}] island_ties \
    "[llength $island_names] islands, [llength $tieless] short of a tie with room[first $tieless]"
item [expr {![llength $overloaded]}] tie_fanout \
    "[llength $overloaded] spare ties above $fanout_limit loads[first $overloaded]"

# ------------------------------------------------------------------
# Spare gates and ties
# ------------------------------------------------------------------
set untied {}
set driving {}
set loose {}
set gate_count 0
foreach inst [spares_of {mux xor nand nor and or aoi oai inv buf tiehi tielo}] {
    set name [$inst getName]
    if {![$inst isDoNotTouch]} { lappend loose $name }
    if {[[$inst getMaster] getName] in $tie_masters} continue
    incr gate_count
    foreach iterm [input_terms $inst] {
        if {[tie_master [$iterm getNet]] eq ""} {
            lappend untied "$name/[[$iterm getMTerm] getName]"
        }
    }
    foreach iterm [$inst getITerms] {
        if {[is_output $iterm] && [loads_of [$iterm getNet]]} {
            lappend driving "$name/[[$iterm getMTerm] getName] [[$iterm getNet] getName]"
        }
    }
}
item [expr {![llength $untied]}] gate_inputs \
    "$gate_count spare gates, [llength $untied] inputs not on a tie cell[first $untied]"
item [expr {![llength $driving]}] gate_outputs \
    "[llength $driving] spare gate outputs with loads[first $driving]"
item [expr {![llength $loose]}] gate_dont_touch \
    "[llength $loose] spare gates or ties not held by dont_touch[first $loose]"

# ------------------------------------------------------------------
# Spare flops
# ------------------------------------------------------------------
# A spare flop must reach the roots that the function's own registers
# reach at its clock and scan enable, and its clock no gate on the way.
# Its reset must come from the level's synchronized reset (below).
set registers {}
foreach inst [$block getInsts] {
    if {[is_register $inst] && ![dict exists $spares [$inst getName]]} { lappend registers $inst }
}

set roots {CLK {} RESET_B {} SCE {}}
set reset_counts {}
foreach inst $registers {
    foreach pin {CLK RESET_B SCE} {
        if {[$inst findITerm $pin] eq "NULL"} continue
        lassign [pin_source $inst $pin] root gates
        if {($pin eq "CLK" && [llength $gates]) || [string match {tie *} $root]} continue
        dict set roots $pin $root 1
        if {$pin eq "RESET_B"} { dict incr reset_counts $root }
    }
}
# Tied pins and gated clocks are left out.
line "Roots of the function's [llength $registers] registers"
dict for {pin found} $roots {
    set names [lsort -dictionary [dict keys $found]]
    set text [join [lrange $names 0 5] ", "]
    if {[llength $names] > 6} { append text " and [expr {[llength $names] - 6}] more" }
    line [format "%-8s %s" $pin $text]
}
line ""

# ------------------------------------------------------------------
# Synchronized reset
# ------------------------------------------------------------------
# The partition's synchronized reset is its reset port. At the chip it
# is the output of the test-mode multiplexer behind the reset
# synchronizer, found as the cell of the reset unit whose inputs come
# from the reset port and from a register of the unit. The raw pad
# reset also resets the synchronizer's own flops, so it is a root of
# function registers but never a spare flop's.
set reset_port "port [dict get $target reset_port]"
set reset_root $reset_port
set reset_detail "the level's reset port"
if {[dict exists $target reset_unit]} {
    set unit [dict get $target reset_unit]
    set candidates {}
    foreach inst [$block getInsts] {
        if {![regexp "^${unit}\[./\]" [plain [$inst getName]]] || [is_register $inst]} continue
        if {[$inst getFirstOutput] eq "NULL"} continue
        set from_port 0
        set from_register ""
        foreach iterm [input_terms $inst] {
            set source [lindex [source_of [$iterm getNet]] 0]
            if {$source eq $reset_port} { set from_port 1 }
            if {[regexp {^(.+)/[^/]+$} $source -> driver] && [regexp "^${unit}\[./\]" [plain $driver]]} {
                set register [$block findInst $driver]
                if {$register ne "NULL" && [is_register $register]} { set from_register $driver }
            }
        }
        if {$from_port && $from_register ne ""} {
            set output [$inst getFirstOutput]
            lappend candidates [list "[$inst getName]/[[$output getMTerm] getName]" $from_register]
        }
    }
    if {[llength $candidates] == 1} {
        lassign [lindex $candidates 0] reset_root synchronizer
        set reset_detail "after the synchronizer flop [plain $synchronizer] and test mode"
    } else {
        set reset_root ""
        set reset_detail "[llength $candidates] cells of $unit select between $reset_port and a register of the unit, 1 wanted"
    }
}
set on_root [expr {[dict exists $reset_counts $reset_root] ? [dict get $reset_counts $reset_root] : 0}]
set reset_total 0
foreach count [dict values $reset_counts] { incr reset_total $count }
item [expr {$reset_root ne "" && $on_root > 0}] reset_root \
    "[expr {$reset_root eq "" ? "none" : $reset_root}], $reset_detail, $on_root of $reset_total reset pins of function registers"
dict for {root count} $reset_counts {
    if {$root ne $reset_root} { line [format "      other reset root %s, %d function registers" $root $count] }
}
line ""

# The gates in front of the scan_out ports, where a level's chains end.
set output_gates {}
foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    set net [$bterm getNet]
    for {set step 0} {$step < 8} {incr step} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            foreach iterm [$net getITerms] {
                if {[[[$iterm getInst] getMaster] isPad]} { set driver $iterm }
            }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock] || [is_register $inst]} break
        set inputs [input_terms $inst]
        if {[[$inst getMaster] isPad]} {
            set next NULL
            foreach iterm [signal_terms $inst] {
                if {[$iterm getNet] ne $net} { set next [$iterm getNet] }
            }
            if {$next eq "NULL"} break
            set net $next
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
            if {$net eq "NULL"} break
        } else {
            dict set output_gates [$inst getName] 1
            break
        }
    }
}

# The scan source in front of a flop's SCD: a scan flop, a scan_in
# port or a partition's scan_out pin, through buffers and inverters.
proc chain_source {net} {
    for {set step 0} {$step < 50} {incr step} {
        if {$net eq "NULL"} { return "" }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] {
                if {[string match scan_in* [$bterm getName]]} { return "port [$bterm getName]" }
            }
            return ""
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        set pin [[$driver getMTerm] getName]
        if {[$master isBlock]} {
            return [expr {[string match scan_out* $pin] ? "[$inst getName]/$pin" : ""}]
        }
        if {[$master isPad]} {
            set port [pad_port $inst]
            return [expr {$port ne "NULL" && [string match scan_in* [$port getName]] ? "port [$port getName]" : ""}]
        }
        if {[is_scan_flop $inst]} {
            return [expr {$pin in {Q Q_N} ? "[$inst getName]/$pin" : ""}]
        }
        set inputs [input_terms $inst]
        if {[llength $inputs] != 1} { return "" }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# The loads behind a flop's Q that are not the chain: anything but an
# SCD, a scan_out port, a partition's scan_in pin or an output gate,
# through buffers and inverters that lead on. Returns {chain others}.
proc chain_loads {net} {
    set chain 0
    set other {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { incr chain } else { lappend other "port [$bterm getName]" }
        }
        foreach iterm [$net getITerms] {
            if {[is_output $iterm]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" && [is_scan_flop $inst]} {
                incr chain
            } elseif {[$master isBlock] && [string match scan_in* $pin]} {
                incr chain
            } elseif {[dict exists $::output_gates [$inst getName]]} {
                incr chain
            } elseif {![$master isBlock] && ![is_register $inst] && [llength [input_terms $inst]] == 1
                    && [$inst getFirstOutput] ne "NULL" && [loads_of [[$inst getFirstOutput] getNet]]} {
                lappend pending [[$inst getFirstOutput] getNet]
            } else {
                lappend other "[$inst getName]/$pin"
            }
        }
    }
    list $chain $other
}

set flop_faults {}
set spare_flops [spares_of flop]
line "Spare flops"
line [format "%-24s %-8s %-36s %s" flop pin net source]
foreach inst $spare_flops {
    set name [$inst getName]
    set faults {}
    if {[$inst isDoNotTouch]} { lappend faults "held by dont_touch" }

    foreach pin {CLK RESET_B SCE} {
        set iterm [$inst findITerm $pin]
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        lassign [pin_source $inst $pin] root gates
        set through [expr {[llength $gates] ? " through [join $gates {, }]" : ""}]
        line [format "%-24s %-8s %-36s %s%s" $name $pin [expr {$net eq "NULL" ? "-" : [$net getName]}] $root $through]
        if {$pin eq "CLK" && [llength $gates]} { lappend faults "clock behind gate [lindex $gates 0]" }
        if {$pin eq "RESET_B"} {
            if {$root ne $reset_root} { lappend faults "RESET_B from $root, not the synchronized reset" }
        } elseif {![dict exists $roots $pin $root]} {
            lappend faults "$pin from $root, which no function register has"
        }
    }

    set d_tie [tie_master [[$inst findITerm D] getNet]]
    if {$d_tie ne "sg13g2_tielo"} { lappend faults "D not on a tie-low" }

    set scan_net [[$inst findITerm SCD] getNet]
    set source [chain_source $scan_net]
    line [format "%-24s %-8s %-36s %s" $name SCD [expr {$scan_net eq "NULL" ? "-" : [$scan_net getName]}] \
        [expr {$source eq "" ? "no chain" : $source}]]
    if {$source eq ""} { lappend faults "SCD not on a scan chain" }
    lassign [chain_loads [[$inst findITerm Q] getNet]] chain other
    if {!$chain} { lappend faults "Q reaches no chain" }
    if {[llength $other]} { lappend faults "Q drives [join [lrange $other 0 2] {, }]" }

    foreach fault $faults { lappend flop_faults "$name $fault" }
}
line ""
item [expr {[llength $spare_flops] && ![llength $flop_faults]}] spare_flops \
    "[llength $spare_flops] spare flops, [llength $flop_faults] faults[first $flop_faults]"

# ------------------------------------------------------------------
# Distances
# ------------------------------------------------------------------
# Each function register to its nearest spare flop, centre to centre.
set flop_points [lmap inst $spare_flops { list [$inst getName] [center $inst] }]
set reaches {}
foreach inst $registers {
    set here [center $inst]
    set best Inf
    set nearest ""
    foreach point $flop_points {
        set length [distance $here [lindex $point 1]]
        if {$length < $best} { set best $length; set nearest [lindex $point 0] }
    }
    lappend reaches [list [$inst getName] $best $nearest $here]
}
if {![llength $flop_points] || ![llength $reaches]} {
    item 0 reach "[llength $flop_points] spare flops and [llength $reaches] function registers, nothing to measure"
} else {
    set reaches [lsort -real -decreasing -index 1 $reaches]
    set beyond {}
    foreach entry $reaches {
        if {[lindex $entry 1] > $reach_target} { lappend beyond $entry }
    }
    # Registers out of reach are a weakness of the base, not a failure.
    set worst [lindex $reaches 0 1]
    if {![llength $beyond]} {
        item 1 reach [format "largest distance from a register to a spare flop %.0f um, target %.0f um" \
            $worst $reach_target]
    } else {
        line [format "WEAK  %-20s largest distance from a register to a spare flop %.0f um, target %.0f um" \
            reach $worst $reach_target]
        line [format "      %d of %d registers beyond %.0f um, the farthest:" \
            [llength $beyond] [llength $reaches] $reach_target]
        foreach entry [lrange $beyond 0 [expr {$reach_listed - 1}]] {
            lassign $entry name length nearest here
            line [format "      %-50s %6.0f um at %7.1f %7.1f, nearest %s" [plain $name] $length {*}$here $nearest]
        }
    }
}
line ""

# ------------------------------------------------------------------
# SPI shift register
# ------------------------------------------------------------------
# A new readable register is ORed into the read word at the shift
# register, whose path has little slack, so the full islands stand
# beside it. Distances are to the nearest of its flops.
set shift_flops {}
foreach inst $registers {
    if {[regexp {^u_host[./]u_spi[./]shift_(out|in)\[} [plain [$inst getName]]]} { lappend shift_flops $inst }
}
proc shift_distance {here} {
    set best Inf
    set nearest ""
    foreach inst $::shift_flops {
        set length [distance $here [center $inst]]
        if {$length < $best} { set best $length; set nearest [plain [$inst getName]] }
    }
    list $best $nearest
}

if {$full_count || [dict get $target full_islands]} {
    if {![llength $shift_flops]} {
        item 0 shift_register "no flop u_host.u_spi.shift_out* or shift_in* found"
    } else {
        line "Full islands to the SPI shift register ([llength $shift_flops] flops), from the island centre to the nearest flop"
        line [format "%-10s %10s  %s" island distance flop]
        set far {}
        foreach island $island_names {
            if {![string match full* $island]} continue
            lassign [shift_distance [dict get $island_centres $island]] length nearest
            line [format "%-10s %7.1f um  %s" $island $length $nearest]
            if {$length > $read_reach} { lappend far [format "%s %.0f um" $island $length] }
        }
        line ""
        item [expr {![llength $far]}] full_island_reach \
            "[llength $far] full islands beyond [format %.0f $read_reach] um of the shift register[first $far]"
    }
}

# ------------------------------------------------------------------
# Revision cells
# ------------------------------------------------------------------
# Each revision bit has a tie-high and a tie-low, one of them driving
# the bit and the other left open for a metal change.
set revision {}
foreach inst [$block getInsts] {
    if {[regexp {^u_host[./]u_revision[./]g_bit\[(\d+)\][./]u_(high|low)$} [plain [$inst getName]] -> bit side]} {
        dict set revision $bit $side $inst
    }
}
set revision_count 0
dict for {bit cells} $revision { incr revision_count [dict size $cells] }
set wanted [dict get $target revision_cells]

if {$wanted || $revision_count} {
    line "Revision cells"
    line [format "%-4s %-5s %-13s %5s %10s %10s %10s %-5s" bit cell master loads x_um y_um shift_um held]
    set value 0
    set bad_bits {}
    foreach bit [lsort -integer [dict keys $revision]] {
        set used {}
        foreach side {high low} {
            if {![dict exists $revision $bit $side]} {
                lappend bad_bits "bit $bit has no u_$side"
                continue
            }
            set inst [dict get $revision $bit $side]
            set loads [loads_of [[$inst getFirstOutput] getNet]]
            if {$loads} { lappend used $side }
            lassign [center $inst] x y
            set length [expr {[llength $shift_flops] ? [lindex [shift_distance [list $x $y]] 0] : "-"}]
            line [format "%-4s %-5s %-13s %5d %10.1f %10.1f %10s %-5s" $bit $side [[$inst getMaster] getName] \
                $loads $x $y [expr {$length eq "-" ? "-" : [format %.1f $length]}] \
                [expr {[$inst isDoNotTouch] ? "yes" : "no"}]]
        }
        if {[llength $used] != 1} {
            lappend bad_bits "bit $bit drives from [llength $used] cells"
        } elseif {$used eq "high"} {
            set value [expr {$value | (1 << $bit)}]
        }
    }
    line [format "revision read from the cells: %02X" $value]
    line ""
    item [expr {$revision_count == $wanted && ![llength $bad_bits]}] revision_cells \
        "$revision_count cells, $wanted wanted, [llength $bad_bits] faulty bits[first $bad_bits]"
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------
finish
