# ------------------------------------------------------------------
# fill_timing.tcl      Filled extraction and slack of one level
# ------------------------------------------------------------------
foreach name {FILL_STEP FILL_LEVEL FILL_OUT} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
set step  $::env(FILL_STEP)
set level $::env(FILL_LEVEL)
set out   $::env(FILL_OUT)
file mkdir $out

proc fill_input {path} {
    if {![file exists $path]} { error "missing input $path" }
    return $path
}

# ------------------------------------------------------------------
# Extraction with and without the fill
# ------------------------------------------------------------------
# The fill is added to the routed DEF as the shapes of one grounded
# special net, which the extractor takes as fixed metal around each
# signal wire. Floating fill would add less.
if {$step eq "extract"} {
    foreach lef $::env(FILL_LEFS) { read_lef [fill_input $lef] }
    read_def [fill_input $::env(FILL_DEF)]

    set rules [fill_input $::env(FILL_RULES)]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $out/bare.spef

    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set fill  [odb::dbNet_create $block FILL_GROUND]
    $fill setSpecial
    $fill setSigType GROUND
    set wire [odb::dbSWire_create $fill ROUTED]

    set count 0
    set boxes [open [fill_input $::env(FILL_BOXES)]]
    while {[gets $boxes line] >= 0} {
        lassign $line name x1 y1 x2 y2
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} { error "no layer $name in the technology" }
        odb::dbSBox_create $wire $layer $x1 $y1 $x2 $y2 NONE
        incr count
    }
    close $boxes
    if {$count == 0} { error "no fill shapes in $::env(FILL_BOXES)" }
    puts "FILL $level $count fill shapes added"

    extract_parasitics -ext_model_file $rules
    write_spef $out/filled.spef
    puts "FILL EXTRACTED $level"
    exit 0
}

# ------------------------------------------------------------------
# Both levels flat
# ------------------------------------------------------------------
# The chip's own sessions see the partition through its timing view,
# which has no fill, so both levels are also linked flat as in the
# project's flat timing check. CHECK_OUT names a folder with the
# sign-off netlists and either SPEF.
if {$step eq "flat"} {
    source scripts/flat_design.tcl
    set mode   $::env(FILL_MODE)
    set corner $::env(FILL_CORNER)
    load_flat_design $corner
    read_flat_constraints $mode

    set base $out/$mode.$corner.$::env(FILL_TAG)
    report_checks -path_delay max -group_path_count 5 -digits 4 > $base.setup.rpt
    report_checks -path_delay min -group_path_count 5 -digits 4 > $base.hold.rpt
    puts [format "FILL FLAT %s %s %s setup %.4f hold %.4f" $mode $corner $::env(FILL_TAG) \
        [worst_slack -max] [worst_slack -min]]
    exit 0
}

# ------------------------------------------------------------------
# Timing of one mode at one corner
# ------------------------------------------------------------------
# Each session reads one corner and the layout that sign-off timed.
# FILL_SPEF is the sign-off's own SPEF or the filled one.
if {$step ne "time"} { error "FILL_STEP is extract or time, not $step" }
foreach file [lsort [glob flow/lib/*.tcl]] { source $file }

set mode   $::env(FILL_MODE)
set corner $::env(FILL_CORNER)
set tag    $::env(FILL_TAG)
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set io_libs {
    slow sg13g2_io_slow_1p08V_3p0V_125C.lib
    fast sg13g2_io_fast_1p32V_3p6V_m40C.lib
}

read_kit_libs [list $corner] $macros
read_liberty [fill_input $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/[dict get $io_libs $corner]]
if {$level eq "atr_chip"} {
    read_liberty [fill_input $::env(FILL_PARTITION_VIEWS)/atr_corr_$corner.lib]
}
foreach lef $::env(FILL_LEFS) { read_lef [fill_input $lef] }
read_def [fill_input $::env(FILL_DEF)]

# The SDC may place port delays against the clock arrival, so the
# parasitics are read before it and again after it, as in sign-off.
set spef [fill_input $::env(FILL_SPEF)]
read_spef $spef
set ::clock_tree_built 1
read_sdc [fill_input constraints/$level.$mode.sdc]
foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------
# Paths are reported with their nets and the whole clock path, so the
# added capacitance of every net on both clock branches is counted.
set base $out/$mode.$corner.$tag
set side [expr {$corner eq "slow" ? "max" : "min"}]
set fields {-format full_clock_expanded -fields {net cap slew} -digits 4}

report_checks -path_delay $side -group_path_count $::env(FILL_COUNT) -endpoint_path_count 1 \
    {*}$fields > $base.worst.rpt

# The endpoints of the run before the fill are reported again, so the
# same paths are compared.
if {[info exists ::env(FILL_ENDPOINTS)]} {
    file delete $base.same.rpt
    set names [open [fill_input $::env(FILL_ENDPOINTS)]]
    while {[gets $names name] >= 0} {
        set pins [get_pins -quiet $name]
        if {![llength $pins]} { set pins [get_ports -quiet $name] }
        if {![llength $pins]} { error "endpoint $name is not in the design" }
        report_checks -path_delay $side -to $pins {*}$fields >> $base.same.rpt
    }
    close $names
}

puts [format "FILL SLACK %s %s %s %s setup %.4f hold %.4f" $level $mode $corner $tag \
    [worst_slack -max] [worst_slack -min]]
