# ------------------------------------------------------------------
# checks.tcl      Gates that stop a stage on a broken setup
# ------------------------------------------------------------------

set flow_failures {}

proc flow_fail {message} {
    lappend ::flow_failures $message
    puts "FLOW-FAIL: $message"
}

proc flow_stop_on_failures {} {
    if {[llength $::flow_failures]} {
        error "[llength $::flow_failures] flow check(s) failed"
    }
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------
# An object query that finds nothing only warns in the timer, and the
# constraint is then silently lost. While an SDC is read, each query
# without -quiet that comes back empty is recorded as a failure.
set query_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc read_constraints {files} {
    foreach command $::query_commands {
        rename ::$command ::flow_raw_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            set found [::flow_raw_COMMAND {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                flow_fail "COMMAND $args matches nothing"
            }
            return $found
        }]
    }
    set status [catch {
        foreach file $files { read_sdc $file }
    } message]
    foreach command $::query_commands {
        rename ::$command {}
        rename ::flow_raw_$command ::$command
    }
    if {$status} { error $message }
}

# check_setup reports by printing, not by its result. Each count it
# gives ("There are N unconstrained endpoints") fails the stage, and
# any other line it prints is passed on as a note.
proc check_constraints {} {
    with_output_to_variable text {
        check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
    }
    set shown 0
    foreach line [split [string trim $text] \n] {
        if {[regexp {There (is|are) \d+} $line]} {
            flow_fail "timing setup: [string trim $line]"
        }
        if {$line ne "" && $shown < 40} {
            puts $line
            incr shown
        }
    }
}

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------
# Legal means placed and fixed, inside the core, on the manufacturing
# grid, in R0 or MX, and clear of every other macro.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {[$inst isBlock]} { lappend macros $inst }
    }
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
            flow_fail "macro $name is [$inst getPlacementStatus], not fixed"
        }
        if {[$inst getOrient] ni {R0 MX}} {
            flow_fail "macro $name is in [$inst getOrient]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            flow_fail "macro $name lies outside the core"
        }
        if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
            flow_fail "macro $name is off the manufacturing grid"
        }
        foreach other $macros {
            if {$other eq $inst} continue
            set next [$other getBBox]
            if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
                && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
                flow_fail "macro $name overlaps [$other getName]"
            }
        }
    }
    return [llength $macros]
}

# ------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------
proc check_supplies {nets} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                if {$open < 10} {
                    flow_fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
                }
                incr open
            }
        }
    }
    if {$open >= 10} { flow_fail "$open supply pins are unconnected" }
    foreach net $nets {
        if {[$block findNet $net] eq "NULL"} {
            flow_fail "supply net $net is missing"
        } elseif {[catch {check_power_grid -net $net} message]} {
            flow_fail "supply net $net: $message"
        }
    }
}
