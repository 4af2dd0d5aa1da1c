# ------------------------------------------------------------------
# synth.tcl      Synthesis of one level with gatesyn
# ------------------------------------------------------------------
lassign $argv level work_dir netlist
set parameters [lrange $argv 3 end]

source flow/lib/kit.tcl
source flow/$level/setup.tcl
source $work_dir/sources.tcl

set threads 4
if {[info exists ::env(THREADS)]} { set threads $::env(THREADS) }
set_thread_count $threads

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------
# The slow cell library goes first and sets the units, macros last.
read_liberty [kit_cell_lib slow]
foreach macro $macros { read_liberty [kit_macro_lib $macro slow] }
if {[info exists pad_libs] && [dict exists $pad_libs slow]} {
    foreach view [dict get $pad_libs slow] { read_liberty $view }
}
if {[info exists hard_blocks]} {
    dict for {name block} $hard_blocks {
        set view [dict get $block lib slow]
        if {![file exists $view]} { error "no slow timing view of $name: $view" }
        read_liberty $view
    }
}
read_lef $kit_tech_lef
read_lef $kit_cell_lef
set_dont_use $dont_use

set_tie_cells -high $kit_tie_high -low $kit_tie_low -per_port

# ------------------------------------------------------------------
# Design rules
# ------------------------------------------------------------------
# Registers keep their names and polarity and are not merged, so that
# equivalence and sign-off pair them with the RTL one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------
set options [list -top $top]
foreach folder $rtl_include  { lappend options -include $folder }
foreach define $rtl_defines  { lappend options -define $define }
foreach value  $parameters   { lappend options -parameter $value }
foreach box    $synth_blackboxes { lappend options -blackbox $box }
read_rtl {*}$options {*}$rtl_files

read_sdc -read_dir /opt/signoff [lindex $sdc_files 0]

# Cells and nets that the level holds against removal and folding. A
# pattern that finds nothing stops the run.
if {[info exists synth_dont_touch]} {
    dict for {kind patterns} $synth_dont_touch {
        foreach pattern $patterns {
            set objects [get_$kind $pattern]
            if {[llength $objects] == 0} { error "synth_dont_touch: no $kind match $pattern" }
            set_dont_touch $objects
        }
    }
}

# ------------------------------------------------------------------
# Build
# ------------------------------------------------------------------
synthesize -effort high -stages $work_dir/stages

report_results            > $work_dir/results.rpt
report_cell_usage -flat   > $work_dir/cells.rpt
report_design_area        > $work_dir/area.rpt
report_checks -path_count 20 > $work_dir/paths.rpt
report_estimate           > $work_dir/estimate.rpt

write_netlist -flat $netlist
