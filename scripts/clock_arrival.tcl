# ------------------------------------------------------------------
# clock_arrival.tcl      Clock insertion delay, skew and macro lead
# ------------------------------------------------------------------
source scripts/flat_design.tcl

set insertion_max   3.5
set partition_max   1.2
set skew_max        0.6
set macro_lead_min  0.2
set macro_lead_max  0.4

set report_dir build/checks/clock_arrival
if {[info exists ::env(CHECK_REPORTS)]} { set report_dir $::env(CHECK_REPORTS) }
file mkdir $report_dir

load_flat_design slow
read_flat_constraints func

set failed 0
proc item {ok name detail} {
    if {!$ok} { incr ::failed }
    puts [format "%-5s %-26s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

# Late arrival of the rising clock edge at a pin, in ns from the pad.
proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return $value
}

# ------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------
# Registers come from the timer and macro clock pins by name, since a
# macro is no register to the timer. The BIST clocks are tied off.
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"]
set sinks {}
foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] [arrival $pin]
}
set register_count [dict size $sinks]
foreach macro $macros {
    foreach pin [get_pins -quiet [get_full_name $macro]/?_CLK] {
        dict set sinks [get_full_name $pin] [arrival $pin]
    }
}
if {$register_count == 0 || [llength $macros] != 12} {
    error "found $register_count registers and [llength $macros] macros, not the design"
}

# ------------------------------------------------------------------
# Insertion delay and skew
# ------------------------------------------------------------------
set ranked [lsort -real -stride 2 -index 1 $sinks]
set out [open $report_dir/arrivals.txt w]
foreach {pin time} $ranked { puts $out [format "%-60s %.3f" $pin $time] }
close $out
lassign [lrange $ranked 0 1] first_pin first_time
lassign [lrange $ranked end-1 end] last_pin last_time
item [expr {$last_time <= $insertion_max}] insertion_delay \
    [format "%.3f ns at %s, limit %.1f" $last_time $last_pin $insertion_max]
set skew [expr {$last_time - $first_time}]
item [expr {$skew <= $skew_max}] skew \
    [format "%.3f ns over %d pins (%.3f at %s), limit %.1f" $skew [dict size $sinks] \
        $first_time $first_pin $skew_max]

# The partition's clock root is the earliest arrival at a pin inside it
# on its clk port. The timer leaves the hierarchical pin itself without
# an arrival when the port drives registers directly, as before the
# clock tree is built.
set port_loads {}
foreach pin [get_pins -quiet -of_objects [get_nets -quiet u_corr/clk]] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
    if {[string match u_corr/* [get_full_name $pin]]} { lappend port_loads [arrival $pin] }
}
if {![llength $port_loads]} { error "no load of u_corr/clk inside the partition" }
set partition_root [tcl::mathfunc::min {*}$port_loads]
set partition_latest 0.0
dict for {pin time} $sinks {
    if {[string match u_corr/* $pin]} {
        set partition_latest [expr {max($partition_latest, $time - $partition_root)}]
    }
}
item [expr {$partition_latest <= $partition_max}] partition_insertion \
    [format "%.3f ns inside atr_corr, limit %.1f" $partition_latest $partition_max]

# ------------------------------------------------------------------
# Macro lead over the capture registers
# ------------------------------------------------------------------
# A capture register takes a macro output through buffers and
# inverters only. Any other load is logic and is not counted. The walk
# goes from net to net, because the timer starts no path at a macro's
# data output.
proc passes_through {cell} {
    regexp {^sg13g2_(buf|inv|dly)} [get_property $cell ref_name]
}

proc capture_registers {macro} {
    set found {}
    set frontier [get_pins -quiet [get_full_name $macro]/A_DOUT*]
    set seen {}
    while {[llength $frontier]} {
        set next {}
        foreach pin $frontier {
            set net [get_nets -quiet -of_objects $pin]
            if {![llength $net]} continue
            foreach load [get_fanout -from $net -pin_levels 1] {
                if {[get_property $load direction] ne "input" || [get_property $load is_hierarchical]} continue
                set name [get_full_name $load]
                if {[dict exists $seen $name]} continue
                dict set seen $name 1
                set cell [get_cells -of_objects $load]
                set clock [get_pins -quiet -of_objects $cell -filter "is_register_clock"]
                if {[llength $clock] && [llength [get_fanout -from $load -endpoints_only -pin_levels 0]]} {
                    dict set found [get_full_name $cell] [lindex $clock 0]
                } elseif {[passes_through $cell]} {
                    lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
                }
            }
        }
        set frontier $next
    }
    return $found
}

set out [open $report_dir/macro_lead.txt w]
foreach macro [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $macros] {
    set name [get_full_name $macro]
    set clock_time [arrival [get_pins $name/A_CLK]]
    set captures [capture_registers $macro]
    if {![dict size $captures]} {
        item 0 lead/$name "no capture register found"
        continue
    }
    set leads {}
    dict for {register pin} $captures {
        set lead [expr {[arrival $pin] - $clock_time}]
        lappend leads $lead
        puts $out [format "%-24s %-50s %7.3f" $name $register $lead]
    }
    set low  [tcl::mathfunc::min {*}$leads]
    set high [tcl::mathfunc::max {*}$leads]
    item [expr {$low >= $macro_lead_min && $high <= $macro_lead_max}] lead/$name \
        [format "clock %.3f ns, %d capture registers %.3f to %.3f ns later, wanted %.1f to %.1f" \
            $clock_time [dict size $captures] $low $high $macro_lead_min $macro_lead_max]
}
close $out

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------
puts [format "FIGURE clock_insertion_ns %.3f" $last_time]
puts [format "FIGURE clock_skew_ns %.3f" $skew]
puts [format "FIGURE partition_insertion_ns %.3f" $partition_latest]
if {$failed} {
    puts "CLOCK ARRIVAL FAIL"
    exit 1
}
puts "CLOCK ARRIVAL PASS"
