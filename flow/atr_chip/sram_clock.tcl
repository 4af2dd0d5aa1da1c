# ------------------------------------------------------------------
# sram_clock.tcl      Clock arrivals at the SRAMs and their captures
# ------------------------------------------------------------------
# The partition's registers sit behind its own tree, whose latency
# its slow timing view gives as the clock tree path of its clk pin.
# Each SRAM clock pin must arrive 0.2 to 0.4 ns before the registers
# that capture its outputs, at the chip or inside the partition.
set partition_slow_view [dict get $hard_blocks atr_corr lib slow]

proc arrival {name} {
    set value [expr {1e9 * [sta::Pin_arrival [get_pins $name] rise max]}]
    if {abs($value) > 100.0} { error "no clock arrival at $name" }
    return $value
}

proc interpolate {xs ys x} {
    set last [expr {[llength $xs] - 1}]
    set i 1
    while {$i < $last && [lindex $xs $i] < $x} { incr i }
    lassign [lrange $xs [expr {$i - 1}] $i] x0 x1
    lassign [lrange $ys [expr {$i - 1}] $i] y0 y1
    expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

# Minimum and maximum clock tree path of a timing view's clock pin at
# the slew that reaches it.
proc view_tree_path {file pin slew} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} { error "no pin $pin in $file" }
    set result {}
    foreach kind {min max} {
        set at [string first "timing_type : ${kind}_clock_tree_path" $text $start]
        if {$at < 0} { error "no ${kind}_clock_tree_path at $pin in $file" }
        if {![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]} {
            error "no table of the ${kind}_clock_tree_path at $pin in $file"
        }
        set pattern "lu_table_template\\($template\\)\\s*\\{\[^\\}\]*index_1\\(\"(\[^\"\]*)\"\\)"
        if {![regexp $pattern $text -> index]} { error "no template $template in $file" }
        lappend result [interpolate [split $index ,] [split $values ,] $slew]
    }
    return $result
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc partition_window {} {
    set slew [get_property [get_pins u_corr/clk] slew_max_rise]
    lassign [view_tree_path $::partition_slow_view clk $slew] low high
    set root [arrival u_corr/clk]
    list [expr {$root + $low}] [expr {$root + $high}] $low $high
}

# A capture register takes an SRAM output through buffers and
# inverters only, at the chip or at a partition input.
proc passes_through {cell} {
    regexp {^sg13g2_(buf|inv|dly)} [get_property $cell ref_name]
}

proc capture_window {macro} {
    set times {}
    foreach {name time} [capture_clocks $macro] { lappend times $time }
    list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

# Clock pins of an SRAM's capture registers with their arrivals. The
# partition's registers are given by their window, under its name.
proc capture_clocks {macro} {
    lassign [partition_window] corr_low corr_high
    set times {}
    set frontier [get_pins -quiet $macro/A_DOUT*]
    set seen {}
    while {[llength $frontier]} {
        set next {}
        foreach pin $frontier {
            set net [get_nets -quiet -of_objects $pin]
            if {![llength $net]} continue
            foreach load [get_fanout -from $net -pin_levels 1] {
                if {[get_property $load direction] ne "input"} continue
                set name [get_full_name $load]
                if {[dict exists $seen $name]} continue
                dict set seen $name 1
                set cell [get_cells -of_objects $load]
                if {[get_property $cell ref_name] eq "atr_corr"} {
                    lappend times u_corr/low $corr_low u_corr/high $corr_high
                    continue
                }
                set clock [get_pins -quiet -of_objects $cell -filter "is_register_clock"]
                if {[llength $clock]} {
                    set clock [get_full_name [lindex $clock 0]]
                    lappend times $clock [arrival $clock]
                } elseif {[passes_through $cell]} {
                    lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
                }
            }
        }
        set frontier $next
    }
    if {![llength $times]} { error "no capture register of $macro" }
    return $times
}

# Clock pins of the chip's own registers.
proc chip_register_clocks {} {
    set pins {}
    foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input && is_clock"] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {$master ni $::macros && $master ne "atr_corr"} { lappend pins [get_full_name $pin] }
    }
    return $pins
}

# Arrivals and leads of every SRAM, written to a report.
proc write_sram_leads {file macros} {
    set register_times [lmap name [chip_register_clocks] { arrival $name }]
    lassign [partition_window] corr_low corr_high
    set out [open $file w]
    puts $out [format "%-26s %8.3f %8.3f %8.3f" "chip registers (ns)" \
        [tcl::mathfunc::min {*}$register_times] [mean $register_times] [tcl::mathfunc::max {*}$register_times]]
    puts $out [format "%-26s %8.3f %8.3f" "partition registers (ns)" $corr_low $corr_high]
    puts $out [format "%-26s %8.3f" "atr_corr clk pin (ns)" [arrival u_corr/clk]]
    puts $out ""
    set earliest [tcl::mathfunc::min {*}$register_times $corr_low {*}[lmap macro $macros { arrival $macro/A_CLK }]]
    set latest   [tcl::mathfunc::max {*}$register_times $corr_high]
    puts $out [format "%-26s %8.3f" "skew, SRAMs included (ns)" [expr {$latest - $earliest}]]
    puts $out ""
    puts $out [format "%-24s %8s %8s %8s %8s %8s" SRAM clock capture to lead to]
    foreach macro [lsort $macros] {
        lassign [capture_window $macro] capture_low capture_high
        set clock [arrival $macro/A_CLK]
        set low  [expr {$capture_low - $clock}]
        set high [expr {$capture_high - $clock}]
        set mark [expr {$low < $::macro_lead_min || $high > $::macro_lead_max ? "outside" : ""}]
        puts $out [format "%-24s %8.3f %8.3f %8.3f %8.3f %8.3f %s" $macro $clock $capture_low $capture_high $low $high $mark]
    }
    close $out
}
