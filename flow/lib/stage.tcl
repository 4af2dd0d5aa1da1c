# ------------------------------------------------------------------
# stage.tcl      Stage start, hand-over and timing set-up
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Start
# ------------------------------------------------------------------
# Every stage runs from the project root and works in build/LEVEL.
proc stage_begin {stage} {
    set ::stage $stage
    set ::build_dir build/$::top
    set ::report_dir $::build_dir/reports/$stage
    file mkdir $::report_dir
    puts "stage $stage of $::top"
}

proc load_netlist {netlist} {
    read_kit_lefs $::macros [hard_block_views lef]
    read_kit_libs $::corners $::macros [hard_block_views lib]
    read_verilog $netlist
    link_design $::top
}

proc load_stage {previous} {
    read_kit_libs $::corners $::macros [hard_block_views lib]
    read_db $::build_dir/$previous.odb
}

# hard_blocks in the setup maps a hardened block to its views:
# {lef FILE lib {CORNER FILE ..}}.
proc hard_block_views {kind} {
    set views {}
    if {![info exists ::hard_blocks]} { return $views }
    dict for {name block} $::hard_blocks {
        if {$kind eq "lef"} {
            lappend views [dict get $block lef]
        } else {
            dict for {corner file} [dict get $block lib] {
                dict lappend views $corner $file
            }
        }
    }
    return $views
}

# ------------------------------------------------------------------
# Timing set-up
# ------------------------------------------------------------------
proc load_timing {} {
    read_constraints $::sdc_files
    set_kit_rc
    set_dont_use $::dont_use
}

# The port budgets follow the tree once it is built, so the SDC is
# read again with the tree flag set.
proc reload_constraints_after_tree {} {
    set ::clock_tree_built 1
    read_constraints $::sdc_files
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------
# Hand-over
# ------------------------------------------------------------------
# A stage writes STAGE.odb and STAGE.def, or NAME.odb and NAME.def
# where it gives a name. Where stage_def_lefs is set, the DEF must read
# whole in the open extractor (split_nets.tcl).
proc stage_end {{name ""}} {
    flow_stop_on_failures
    if {$name eq ""} { set name $::stage }
    set base $::build_dir/$name
    write_def $base.def
    if {[info exists ::stage_def_lefs]} {
        join_split_nets $base.def $::stage_def_lefs
        flow_stop_on_failures
    }
    write_db $base.odb.part
    file rename -force $base.odb.part $base.odb
    puts "stage $::stage of $::top written as $name"
}

# ------------------------------------------------------------------
# Hooks
# ------------------------------------------------------------------
# FLOW_HOOKS names a folder of scripts for steps that one layout tool
# does its own way. A stage calls flow_hook at such a step and runs its
# plain commands only where no hook took the step (result 0).
proc flow_hook {name} {
    if {![info exists ::env(FLOW_HOOKS)]} { return 0 }
    set file $::env(FLOW_HOOKS)/$name.tcl
    if {![file exists $file]} { return 0 }
    uplevel #0 [list source $file]
    return 1
}
