# ------------------------------------------------------------------
# bus_slack.tcl      Worst setup slack per stage of the long buses
# ------------------------------------------------------------------
source scripts/flat_design.tcl

set report_dir build/checks/bus_slack
if {[info exists ::env(CHECK_REPORTS)]} { set report_dir $::env(CHECK_REPORTS) }
file mkdir $report_dir

load_flat_design slow
read_flat_constraints func

set failed 0
proc item {ok name detail} {
    if {!$ok} { incr ::failed }
    puts [format "%-5s %-30s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------
# Each stage is one register-to-register (or macro) step of a bus,
# given by the pins or cells it starts from and ends at.
set sram_inputs {A_ADDR* A_DIN* A_MEN A_WEN A_REN}
proc macro_pins {macros pins} {
    set names {}
    foreach macro $macros {
        foreach pin $pins { lappend names $macro/$pin }
    }
    return $names
}

set stages [list \
    bank {read address and write}  {} \
        [macro_pins {u_bank*.u_mem} {A_ADDR* A_MEN B_ADDR* B_DIN* B_MEN}] \
    bank {read data to atr_corr}    {cells u_bank*.u_mem} {u_corr/bank_data_q*/D} \
    spectrum {atr_corr to station}  {} {spec0_station_cs*/D spec1_station_cs*/D spec_station_*/D} \
    spectrum {station to macros}    {} [macro_pins {u_spec*.u_mem} $sram_inputs] \
    spectrum {macros to capture}    {cells u_spec*.u_mem} {spec*_capture*/D} \
    spectrum {capture to atr_corr}  {} {u_corr/spec_data_q*/D} \
    preamble {atr_corr to station}  {} {pre_station_*/D} \
    preamble {station to macro}     {} [macro_pins {u_pre0.u_mem} $sram_inputs] \
    preamble {macro to capture}     {cells u_pre0.u_mem} {pre0_capture*/D} \
    preamble {capture to atr_corr}  {} {u_corr/pre_data_q*/D} \
    residual {request from atr_corr} {cells {u_corr/res_req* u_corr/res_index*}} {u_resbuf.*/D} \
    residual {control to macros}    {} [macro_pins {u_resbuf.u_res*.u_mem} $sram_inputs] \
    residual {macros to capture}    {cells u_resbuf.u_res*.u_mem} {u_resbuf.res_capture*/D} \
    residual {capture to atr_corr}  {} {u_corr/res_data_q*/D u_corr/res_valid_q*/D} \
]

proc stage_paths {from to count} {
    set options [list -path_delay max -group_path_count $count -endpoint_path_count 1]
    if {[llength $from]} {
        lappend options -from [get_cells [lindex $from 1]]
    }
    if {[llength $to]} {
        lappend options -to [get_pins $to]
    }
    find_timing_paths {*}$options
}

# ------------------------------------------------------------------
# Wires of the chip level
# ------------------------------------------------------------------
# Lengths per layer come from the chip's routed DEF. Nets inside
# atr_corr are not in it and are routed on Metal2 to Metal5. A bad case
# on netlists that were never routed gives CHECK_CHIP_DEF=none and is
# judged on its slacks alone.
set chip_def $check_out/atr_chip/final.def
if {[info exists ::env(CHECK_CHIP_DEF)]} { set chip_def $::env(CHECK_CHIP_DEF) }
set units 1000.0
set net_text {}
if {$chip_def eq "none"} {
    puts "NOTE  no routed chip given, so no wires are measured"
} else {
    set file [open [flat_input $chip_def]]
    set def_text [read $file]
    close $file
    if {![regexp -indices {\nNETS \d+ ;} $def_text start] || ![regexp -indices {\nEND NETS} $def_text end]} {
        error "no NETS section in $chip_def"
    }
    regexp {UNITS DISTANCE MICRONS (\d+)} $def_text -> units
    set net_text [string range $def_text [lindex $start 1] [lindex $end 0]]
    unset def_text
}

set net_wires {}
# Each net's record starts with a dash at the head of a line, which
# the writer may indent.
regsub -all {\n[ \t]*- } $net_text "\x01" net_text
foreach record [lrange [split $net_text "\x01"] 1 end] {
    set name [string map {\\ {}} [lindex [split [string trim $record]] 0]]
    set lengths {}
    foreach piece [regexp -all -inline {(?:ROUTED|FIXED|NEW)\s+\S+[^N+;]*} $record] {
        set words [regexp -all -inline {\S+} $piece]
        set layer [lindex $words 1]
        set points [regexp -all -inline {\(\s*(\S+)\s+(\S+)[^)]*\)} $piece]
        set length 0
        set x {}
        set y {}
        foreach {- px py} $points {
            if {$px eq "*"} { set px $x }
            if {$py eq "*"} { set py $y }
            if {$x ne ""} { set length [expr {$length + abs($px - $x) + abs($py - $y)}] }
            set x $px
            set y $py
        }
        if {$length > 0} { dict incr lengths $layer $length }
    }
    dict set net_wires $name $lengths
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------
set out [open $report_dir/bus_stages.txt w]
puts $out [format "%-9s %-24s %9s %9s  %s" bus stage slack_ns repeaters layers_um]
set worst {}
foreach {bus stage from to} $stages {
    # The worst path to each of the stage's 64 worst endpoints. In one
    # session the timer's path points stop answering after some
    # thousands, which 200 endpoints a stage reached by the residual bus.
    set paths [stage_paths $from $to 64]
    if {![llength $paths]} {
        item 0 "$bus/$stage" "no path found"
        continue
    }
    set slack [get_property [lindex $paths 0] slack]
    set start [get_full_name [get_property [lindex $paths 0] startpoint]]
    set end   [get_full_name [get_property [lindex $paths 0] endpoint]]

    # Repeaters and wires on the chip level, over the worst path to
    # each endpoint
    set repeaters {}
    set layers {}
    set nets {}
    foreach path $paths {
        foreach point [get_property $path points] {
            if {[catch {get_property $point pin} pin]} continue
            set name [get_full_name $pin]
            if {[string match u_corr/* $name]} continue
            set cell [get_cells -of_objects $pin]
            if {[regexp {^sg13g2_(buf|inv|dly)} [get_property $cell ref_name]]} {
                dict set repeaters [get_full_name $cell] 1
            }
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net]} { dict set nets [string map {\\ {}} [get_full_name $net]] 1 }
        }
    }
    foreach net [dict keys $nets] {
        if {![dict exists $net_wires $net]} continue
        dict for {layer length} [dict get $net_wires $net] { dict incr layers $layer $length }
    }
    set layer_words {}
    foreach layer [lsort [dict keys $layers]] {
        lappend layer_words [format "%s %.0f" $layer [expr {[dict get $layers $layer] / double($units)}]]
    }

    item [expr {$slack >= 0}] "$bus/$stage" [format "%.3f ns, %s to %s" $slack $start $end]
    if {$chip_def ne "none" && ![dict size $layers]} {
        item 0 "$bus/$stage" "no routed wire of its nets in $chip_def"
    }
    puts $out [format "%-9s %-24s %9.3f %9d  %s" $bus $stage $slack [dict size $repeaters] [join $layer_words ", "]]
    if {![dict exists $worst $bus] || $slack < [dict get $worst $bus]} { dict set worst $bus $slack }
}
close $out

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------
dict for {bus slack} $worst {
    puts [format "FIGURE bus_%s_slack_ns %.3f" $bus $slack]
}
if {$failed || [dict size $worst] != 4} {
    puts "BUS SLACK FAIL"
    exit 1
}
puts "BUS SLACK PASS"
