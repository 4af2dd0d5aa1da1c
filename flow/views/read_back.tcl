# ------------------------------------------------------------------
# read_back.tcl      Hand-off views of one level, corner and mode
# ------------------------------------------------------------------
source flow/views/common.tcl

set corner $::env(VIEWS_CORNER)
set mode   $::env(VIEWS_MODE)
set title "VIEWS $level $corner $mode"

# ------------------------------------------------------------------
# Physical and timing libraries
# ------------------------------------------------------------------
if {[catch { read_view_lefs } message]} {
    item 0 lef "$message"
} else {
    item 1 lef "LEFs of the kit, macros, pads and hardened blocks read"
}
if {[catch { read_view_libs [list $corner] } message]} {
    item 0 liberty "$message"
    finish $title
}
if {[info exists hard_blocks]} {
    foreach block [dict keys $hard_blocks] {
        set cells [get_lib_cells -quiet */$block]
        item [expr {[llength $cells] == 1}] liberty/$block "[llength $cells] cell(s) named $block"
    }
}

# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------
if {[catch {
    read_verilog $views_dir/$level.v
    link_design $level
} message]} {
    item 0 netlist "$message"
    finish $title
}
set instances [llength [get_cells *]]
item 1 netlist "$level.v linked, $instances instances"

set twins [dict values [expr {[info exists scan_twins] ? $scan_twins : $scan_flop_map}]]
set scan_flops 0
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] in $twins} { incr scan_flops }
}
set chain_ports [llength [get_ports -quiet {scan_in* scan_out*}]]
item [expr {$scan_flops > 0 && $chain_ports > 0}] netlist/scan \
    "$scan_flops scan flops, $chain_ports scan ports"

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------
# Every net of the file must land on the netlist, and every driver
# must be annotated but those whose net has no wire in the layout.
set spef [view_spef $corner]
set spef_nets [regexp -all -line {^\*D_NET\s} [read_text $spef]]
with_output_to_variable spef_text { read_spef $spef }
set spef_notes [lsearch -all -inline -regexp [split $spef_text \n] {WARNING|ERROR|no net}]
item [expr {![llength $spef_notes]}] spef/read \
    "[file tail $spef], $spef_nets nets[expr {[llength $spef_notes] ? ", [lindex $spef_notes 0]" : ""}]"

set unrouted {}
foreach name [split [read_text $work_dir/$level.unrouted] \n] {
    if {$name ne ""} { dict set unrouted $name 1 }
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set section ""
set missing {}
set partial {}
foreach line [split $annotation \n] {
    if {[regexp {Found (\d+) unannotated} $line]} { set section missing; continue }
    if {[regexp {Found (\d+) partially} $line]} { set section partial; continue }
    set name [string trim $line]
    if {$name eq "" || $section eq ""} continue
    lappend $section $name
}
if {![regexp {Found \d+ unannotated} $annotation] || ![regexp {Found \d+ partially} $annotation]} {
    item 0 spef/annotation "report not understood: [string range $annotation 0 200]"
}

# A spare gate's output drives no net, so there is nothing to annotate
# there, and the timer still lists the pin as a driver.
set without_wire {}
set wired {}
set open_outputs {}
foreach driver $missing {
    set port [get_ports -quiet $driver]
    set pin [get_pins -quiet $driver]
    set net {}
    if {[llength $port]} {
        set net [get_nets -quiet -of_objects $port]
    } elseif {[llength $pin] && [catch {get_nets -quiet -of_objects $pin} net]} {
        set net {}
    }
    if {$net eq "NULL"} { set net {} }
    if {![llength $port] && [llength $pin] && ![llength $net]} {
        lappend open_outputs $driver
        continue
    }
    set name [expr {[llength $net] ? [get_full_name $net] : $driver}]
    if {[dict exists $unrouted [string map {\\ {}} $name]]} {
        dict set without_wire $name 1
    } else {
        lappend wired $driver
    }
}
item [expr {![llength $wired]}] spef/unannotated \
    "[llength $wired] wired nets unannotated[expr {[llength $wired] ? ": [lrange $wired 0 9]" : ""}]"
set not_spare [lsearch -all -inline -not -glob $open_outputs spare_*]
item [expr {![llength $not_spare]}] spef/open_outputs \
    "[llength $open_outputs] driver pins without a net, [llength $not_spare] of them not on a spare cell[expr {[llength $not_spare] ? ": [lrange $not_spare 0 9]" : ""}]"
item [expr {![llength $partial]}] spef/partial \
    "[llength $partial] nets annotated in part[expr {[llength $partial] ? ": [lrange $partial 0 9]" : ""}]"
puts [format "FIGURE %s %s spef_nets %d unannotated_drivers %d on_nets_without_wire %d of_%d" \
    $level $corner $spef_nets [llength $missing] [dict size $without_wire] [dict size $unrouted]]

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------
# Each mode is read in a session of its own, because the chip's modes
# define different clocks.
set sdc $views_dir/$level.$mode.sdc
if {[catch {
    read_constraints [list $sdc]
    check_constraints
} message]} {
    flow_fail "$message"
}
item [expr {![llength $flow_failures]}] sdc/$mode \
    "[file tail $sdc][expr {[llength $flow_failures] ? ": [lindex $flow_failures 0]" : ", check_setup clean"}]"
puts [format "FIGURE %s %s %s setup_ns %.3f hold_ns %.3f" $level $corner $mode \
    [worst_slack -max] [worst_slack -min]]

finish $title
