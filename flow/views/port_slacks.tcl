# ------------------------------------------------------------------
# port_slacks.tcl      Liberty view against the routed netlist
# ------------------------------------------------------------------
source flow/views/common.tcl

set corner $::env(VIEWS_CORNER)
set side   $::env(VIEWS_SIDE)
set base   $work_dir/compare/${level}_$corner
file mkdir $work_dir/compare

# A port's slack on the model may differ from the netlist's by this
# much, in ns, beyond the clock reconvergence credit below.
set tolerance_ns 0.010

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------
# Both sides read the functional SDC as the model was written from
# it, without driving cells. Port budgets count from the clock port,
# since the model has no register to refer to. Max and min delays go
# too, because those that ignore clock latency cannot apply to a model
# whose arcs hold that latency.
set kept {}
foreach line [split [read_text constraints/$level.func.sdc] \n] {
    if {[regexp {^\s*(source|set_driving_cell|set_max_delay|set_min_delay)\s} $line]} continue
    lappend kept [regsub -all {\[at_mean_arrival\s+(\S+?)\]} $line {[list -clock \1]}]
}
set compare_sdc $work_dir/compare/$level.sdc
write_text $compare_sdc [join $kept \n]

# ------------------------------------------------------------------
# Slack per port
# ------------------------------------------------------------------
# Inputs give the worst path from the port, outputs the worst path to
# it: setup slack and its clock reconvergence credit, then the same for
# hold, in ns.
proc port_figures {name} {
    set port [get_ports $name]
    set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set figures {}
    foreach delay {max min} {
        set worst none
        set credit 0.0
        foreach end [find_timing_paths $option $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $end slack]
            if {$worst eq "none" || $slack < $worst} {
                set worst $slack
                set credit [expr {abs([$end check_crpr]) * 1e9}]
            }
        }
        lappend figures $worst $credit
    }
    return $figures
}

# ------------------------------------------------------------------
# Netlist side
# ------------------------------------------------------------------
if {$side eq "netlist"} {
    read_view_libs [list $corner]
    read_verilog $views_dir/$level.v
    link_design $level
    read_spef [view_spef $corner]
    read_constraints [list $compare_sdc]
    set_propagated_clock [all_clocks]
    flow_stop_on_failures

    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }

    # The first and last bit of each bus and every single port, but
    # for clock inputs.
    set buses {}
    set ranges {}
    set directions {}
    set sample {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {[regexp {^(.+)\[(\d+)\]$} $name -> bus index]} {
            dict lappend buses $bus $index
            dict set directions $bus $direction
        } else {
            dict set directions $name $direction
            if {!($direction eq "input" && $name in $clock_ports)} { lappend sample $name }
        }
    }
    dict for {bus indices} $buses {
        set indices [lsort -integer $indices]
        dict set ranges $bus [list [lindex $indices end] [lindex $indices 0]]
        foreach index [lsort -unique [list [lindex $indices 0] [lindex $indices end]]] {
            lappend sample "$bus\[$index\]"
        }
    }

    # The wrapper has the design's ports and holds the model alone.
    set declarations {}
    set connections {}
    foreach name [lsort [dict keys $directions]] {
        set range [expr {[dict exists $ranges $name] ? "\[[join [dict get $ranges $name] :]\] " : ""}]
        lappend declarations "    [dict get $directions $name] $range$name;"
        lappend connections "        .$name\($name\)"
    }
    set wrapper "module ${level}_model ([join [lsort [dict keys $directions]] {, }]);\n"
    append wrapper [join $declarations \n] "\n    $level u_model (\n" [join $connections ",\n"] "\n    );\nendmodule\n"
    write_text $work_dir/compare/$level.wrapper.v $wrapper

    set table {}
    foreach name [lsort $sample] {
        lappend table [concat $name [port_figures $name]]
    }
    write_text $base.netlist [join $table \n]\n
    puts "[llength $table] ports timed on the netlist of $level at $corner"
    exit 0
}

# ------------------------------------------------------------------
# Model side
# ------------------------------------------------------------------
set title "MODEL $level $corner"
read_lef $kit_tech_lef
if {[catch { read_lef $views_dir/$level.lef } message]} {
    item 0 lef/$level $message
    finish $title
}
read_liberty $views_dir/${level}_$corner.lib
read_verilog $work_dir/compare/$level.wrapper.v
link_design ${level}_model
read_constraints [list $compare_sdc]
set_propagated_clock [all_clocks]
flow_stop_on_failures

# LEF and Liberty name the same signal pins.
set master [[ord::get_db] findMaster $level]
set lef_pins {}
if {$master ne "NULL"} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { lappend lef_pins [$mterm getName] }
    }
}
set lib_pins [lmap pin [get_pins u_model/*] { get_property $pin lib_pin_name }]
set only_lef {}
foreach pin $lef_pins { if {$pin ni $lib_pins} { lappend only_lef $pin } }
set only_lib {}
foreach pin $lib_pins { if {$pin ni $lef_pins} { lappend only_lib $pin } }
item [expr {[llength $lef_pins] && ![llength $only_lef] && ![llength $only_lib]}] lef/$level \
    "[llength $lef_pins] signal pins in the LEF, [llength $lib_pins] in the Liberty, [llength $only_lef] only in the LEF, [llength $only_lib] only in the Liberty"

set worst {setup 0.0 hold 0.0}
set compared 0
set beyond 0
set most_credit 0.0
foreach row [split [string trim [read_text $base.netlist]] \n] {
    set name [lindex $row 0]
    set model [port_figures $name]
    foreach kind {setup hold} offset {1 3} {
        set reference [lindex $row $offset]
        set credit    [lindex $row [expr {$offset + 1}]]
        set value     [lindex $model [expr {$offset - 1}]]
        if {$reference eq "none" && $value eq "none"} continue
        if {$reference eq "none" || $value eq "none"} {
            item 0 $kind/$name "netlist $reference, model $value"
            continue
        }
        # The model shares no clock path with the outside, so it may
        # be pessimistic by the netlist's reconvergence credit.
        set difference [expr {$value - $reference}]
        set residual [expr {$difference < 0 ? min(0.0, $difference + $credit) : $difference}]
        incr compared
        if {abs($residual) > abs([dict get $worst $kind])} { dict set worst $kind $residual }
        set most_credit [expr {max($most_credit, $credit)}]
        if {abs($residual) > $tolerance_ns && [incr beyond] <= 20} {
            item 0 $kind/$name [format "netlist %.4f, model %.4f, off by %+.4f ns (credit %.4f)" \
                $reference $value $difference $credit]
        }
    }
}
item [expr {$compared > 0 && !$beyond}] compared \
    [format "%d port slacks against the netlist, %d beyond %.3f ns" $compared $beyond $tolerance_ns]
puts [format "FIGURE %s %s model_setup_off_ns %+.4f model_hold_off_ns %+.4f clock_credit_ns %.4f compared %d" \
    $level $corner [dict get $worst setup] [dict get $worst hold] $most_credit $compared]
finish $title
