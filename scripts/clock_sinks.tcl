# ------------------------------------------------------------------
# clock_sinks.tcl      Clock path of every register and macro pin
# ------------------------------------------------------------------
source scripts/flat_design.tcl

set report_dir build/checks/clock_sinks
if {[info exists ::env(CHECK_REPORTS)]} { set report_dir $::env(CHECK_REPORTS) }
file mkdir $report_dir

load_flat_design slow
read_flat_constraints func

proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return $value
}

# --- Sinks --------------------------------------------------------
set sinks [all_registers -clock_pins]
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"] {
    lappend sinks {*}[get_pins -quiet [get_full_name $macro]/?_CLK]
}

# The timer lists the SRAM clock pins among the registers as well.
set unique {}
foreach pin $sinks { dict set unique [get_full_name $pin] $pin }
set sinks [dict values $unique]

# --- Paths --------------------------------------------------------
# Each line gives the sink, its arrival and the cells of its clock
# path from the pad, each with the arrival at its output, earliest
# first. The walk goes from a cell's clock or data input to the driver
# of its net, up to the pad. A net inside the partition without a
# driver there is fed through its one clock port.
proc clock_input {cell} {
    foreach name {A CLK} {
        set pin [get_pins -quiet [get_full_name $cell]/$name]
        if {[llength $pin]} { return $pin }
    }
    return {}
}

set out [open $report_dir/sinks.txt w]
foreach pin $sinks {
    set cells {}
    set at $pin
    for {set depth 0} {$depth < 40} {incr depth} {
        set net [get_nets -quiet -of_objects $at]
        if {![llength $net]} break
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver] && [string match u_corr/* [get_full_name $at]]} {
            set at [get_pins u_corr/clk]
            continue
        }
        if {![llength $driver]} break
        set cell [get_cells -of_objects [lindex $driver 0]]
        set master [get_property $cell ref_name]
        if {[string match sg13g2_IOPad* $master]} break
        set time [get_property [lindex $driver 0] arrival_max_rise]
        lappend cells [list [get_full_name $cell] $master $time]
        set at [clock_input $cell]
        if {![llength $at]} break
    }
    set cells [lreverse $cells]
    puts $out [format "%s %.4f %s" [get_full_name $pin] [arrival $pin] \
        [join [lmap cell $cells { format "%s:%s:%.4f" {*}$cell }] " "]]
}
close $out
puts "clock sinks written: [llength $sinks]"
