# ------------------------------------------------------------------
# paths.tcl      Slack of the paths that the change meets
# ------------------------------------------------------------------
# Flat timing (func mode, slow corner for setup, fast for hold) of a
# sign-off output (CHECK_OUT) through the nets that the change taps:
# read bit 3 into the SPI shift register, the CTRL hold net, the PPS
# edge and, where they exist, the change's own nets.
source scripts/flat_design.tcl
set corner $::env(PATHS_CORNER)
load_flat_design $corner
read_flat_constraints func
set kind [expr {$corner eq "slow" ? "max" : "min"}]
set block [ord::get_db_block]
proc net_slack {name} {
    set nets [get_nets -quiet $name]
    if {![llength $nets]} { return "-" }
    set paths [find_timing_paths -through $nets -path_delay $::kind]
    if {![llength $paths]} { return "unconstrained" }
    format %.3f [get_property [lindex $paths 0] slack]
}
proc pin_slack {name} {
    set pins [get_pins -quiet $name]
    if {![llength $pins]} { return "-" }
    set paths [find_timing_paths -to $pins -path_delay $::kind]
    if {![llength $paths]} { return "unconstrained" }
    format %.3f [get_property [lindex $paths 0] slack]
}
foreach name $::env(PATHS_NETS) {
    puts [format "PATH %-6s net %-34s %s" $corner $name [net_slack $name]]
}
foreach name $::env(PATHS_PINS) {
    puts [format "PATH %-6s pin %-34s %s" $corner $name [pin_slack $name]]
}
