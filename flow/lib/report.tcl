# ------------------------------------------------------------------
# report.tcl      Stage reports and summary figures
# ------------------------------------------------------------------

proc core_area_um2 {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    expr {[$block dbuToMicrons [$core dx]] * [$block dbuToMicrons [$core dy]]}
}

# Cell area without fillers and pad cells, and macro area, in um2.
proc placed_area_um2 {} {
    set block [ord::get_db_block]
    set cells 0.0
    set macros 0.0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [$master isPad]} continue
        set area [expr {[$block dbuToMicrons [$master getWidth]] * [$block dbuToMicrons [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
            incr count
        }
    }
    list $cells $macros $count
}

# Spare cells, named spare_*, as count and area in um2
proc spare_area_um2 {} {
    set block [ord::get_db_block]
    set count 0
    set area 0.0
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        set master [$inst getMaster]
        set area [expr {$area + [$block dbuToMicrons [$master getWidth]] * [$block dbuToMicrons [$master getHeight]]}]
        incr count
    }
    list $count $area
}

proc utilization {} {
    lassign [placed_area_um2] cells macros
    expr {($cells + $macros) / [core_area_um2]}
}

# Setup figures come from the first corner, the slow one.
proc report_stage {{paths 20}} {
    set corner [lindex $::corners 0]
    set dir $::report_dir
    lassign [placed_area_um2] cells macros count
    lassign [spare_area_um2] spare_count spare_area

    report_checks -path_delay max -group_path_count $paths -fields {slew cap fanout} \
        -digits 3 > $dir/setup_paths.rpt
    report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
        -group_path_count $paths -digits 3 > $dir/register_paths.rpt
    report_checks -path_delay max -group_path_count 100 -format end -digits 3 > $dir/setup_ends.rpt
    report_checks -path_delay min -group_path_count 5 -digits 3 > $dir/hold_paths.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/electrical.rpt
    report_design_area > $dir/area.rpt

    set wns [worst_slack -max]
    set tns [total_negative_slack -max]
    set hold [worst_slack -min]
    set out [open $dir/summary.txt w]
    puts $out [format "%-14s %s"    stage       $::stage]
    puts $out [format "%-14s %s"    corner      $corner]
    puts $out [format "%-14s %.3f"  wns_ns      $wns]
    puts $out [format "%-14s %.3f"  tns_ns      $tns]
    puts $out [format "%-14s %.3f"  hold_ns     $hold]
    puts $out [format "%-14s %d"    cells       [expr {$count - $spare_count}]]
    puts $out [format "%-14s %.0f"  cell_um2    [expr {$cells - $spare_area}]]
    puts $out [format "%-14s %d"    spare_cells $spare_count]
    puts $out [format "%-14s %.0f"  spare_um2   $spare_area]
    puts $out [format "%-14s %.0f"  macro_um2   $macros]
    puts $out [format "%-14s %.0f"  core_um2    [core_area_um2]]
    puts $out [format "%-14s %.1f"  util_pct    [expr {100.0 * ($cells + $macros) / [core_area_um2]}]]
    close $out

    set file [open $dir/summary.txt]
    puts [read $file]
    close $file
}

# Figures that a later check reads back from the database itself.
proc record_property {name value} {
    set block [ord::get_db_block]
    set property [odb::dbDoubleProperty_find $block $name]
    if {$property eq "NULL"} {
        odb::dbDoubleProperty_create $block $name $value
    } else {
        $property setValue $value
    }
}

# ------------------------------------------------------------------
# Modes and corners
# ------------------------------------------------------------------
# modes: name and SDC pairs. Each mode is read over the last, which
# works because every mode's SDC sets the same ports and clocks. The
# first mode is read again at the end. A tag keeps an earlier table.
proc report_modes {modes {tag ""}} {
    set table $::report_dir/modes$tag.txt
    set out [open $table w]
    puts $out [format "%-6s %-5s %9s %9s %9s %9s" mode corner setup_ns hold_ns latency_min latency_max]
    foreach {mode sdc} $modes {
        set ::clock_tree_built 1
        read_constraints [list $sdc]
        set_propagated_clock [all_clocks]
        foreach corner $::corners {
            report_checks -path_delay max -corner $corner -group_path_count 10 -digits 3 \
                -fields {slew cap fanout} > $::report_dir/${mode}_${corner}_setup$tag.rpt
            report_checks -path_delay min -corner $corner -group_path_count 10 -digits 3 \
                > $::report_dir/${mode}_${corner}_hold$tag.rpt
            lassign [clock_latency_range $corner] early late
            puts $out [format "%-6s %-5s %9.3f %9.3f %9.3f %9.3f" $mode $corner \
                [worst_slack -max -corner $corner] [worst_slack -min -corner $corner] $early $late]
        }
    }
    close $out
    set ::clock_tree_built 1
    read_constraints [list [lindex $modes 1]]
    set_propagated_clock [all_clocks]

    set file [open $table]
    puts [read $file]
    close $file
}

# Earliest and latest clock arrival at the registers of one corner,
# read from report_clock_latency.
proc clock_latency_range {corner} {
    with_output_to_variable text { report_clock_latency -corner $corner -digits 3 }
    set early 0.0
    set late 0.0
    regexp {\n\s*([-\d.]+)\s+([-\d.]+)\s+latency} $text -> early late
    list $early $late
}
