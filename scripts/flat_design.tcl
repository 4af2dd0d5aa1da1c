# ------------------------------------------------------------------
# flat_design.tcl      Both levels linked flat for one corner
# ------------------------------------------------------------------
foreach file [lsort [glob flow/lib/*.tcl]] { source $file }

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------
# Sign-off writes each level's final netlist and parasitics. CHECK_OUT
# names another folder laid out the same way, such as a bad case.
set check_out build/signoff
if {[info exists ::env(CHECK_OUT)]} { set check_out $::env(CHECK_OUT) }

set flat_corners {
    slow {spef slow_1p08V_125C  io sg13g2_io_slow_1p08V_3p0V_125C.lib}
    fast {spef fast_1p32V_m40C  io sg13g2_io_fast_1p32V_3p6V_m40C.lib}
}
set flat_macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

# Cells that carry no signal and have no Liberty view
set physical_masters {sg13g2_Corner sg13g2_Filler* bondpad_*}

proc flat_input {path} {
    if {![file exists $path]} { error "missing input $path" }
    return $path
}

# A bad case can also name its own netlists (chip first), leave the
# parasitics out with FLAT_PARASITICS=none, and add constraint files
# that are read after the mode's own.
set flat_netlists [list $check_out/atr_chip/layout/final.v $check_out/atr_corr/layout/final.v]
if {[info exists ::env(FLAT_NETLISTS)]} { set flat_netlists $::env(FLAT_NETLISTS) }
set flat_parasitics spef
if {[info exists ::env(FLAT_PARASITICS)]} { set flat_parasitics $::env(FLAT_PARASITICS) }
set flat_extra_sdc {}
if {[info exists ::env(FLAT_EXTRA_SDC)]} { set flat_extra_sdc $::env(FLAT_EXTRA_SDC) }

# ------------------------------------------------------------------
# Loading
# ------------------------------------------------------------------
# The partition is linked from its netlist, never from its timing
# view, so no Liberty or LEF of atr_corr is read.
proc load_flat_design {corner} {
    set out $::check_out
    set entry [dict get $::flat_corners $corner]
    set io_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/[dict get $entry io]

    read_kit_libs [list $corner] $::flat_macros
    read_liberty [flat_input $io_lib]
    lassign $::flat_netlists chip_netlist corr_netlist
    read_verilog [flat_input $chip_netlist]
    read_verilog [flat_input $corr_netlist]
    link_design atr_chip

    check_flat_link

    switch -- $::flat_parasitics {
        spef {
            set spef [dict get $entry spef]
            read_spef [flat_input $out/atr_chip/parasitics/$spef.spef]
            read_spef -path u_corr [flat_input $out/atr_corr/parasitics/$spef.spef]
        }
        none { puts "NOTE  no parasitics read, so wires add no delay" }
        default { error "unknown parasitics source $::flat_parasitics" }
    }
}

# A cell without a Liberty view links as an empty box, and its paths
# vanish without a message, so only pure layout cells may do so.
proc check_flat_link {} {
    set masters {}
    foreach inst [get_cells -hierarchical *] {
        if {[get_property $inst is_hierarchical]} continue
        dict set masters [get_property $inst ref_name] 1
    }
    if {![llength [get_cells -quiet u_corr/*]]} {
        error "u_corr is not linked from the partition's netlist"
    }
    set missing {}
    foreach master [dict keys $masters] {
        if {[llength [get_lib_cells -quiet */$master]]} continue
        set physical 0
        foreach pattern $::physical_masters {
            if {[string match $pattern $master]} { set physical 1 }
        }
        if {!$physical} { lappend missing $master }
    }
    if {[llength $missing]} {
        error "cells without a Liberty view: [lsort $missing]"
    }
}

# The committed SDC of one mode, read as sign-off reads it behind a
# built tree.
proc read_flat_constraints {mode} {
    set ::clock_tree_built 1
    read_sdc [flat_input constraints/atr_chip.$mode.sdc]
    set_propagated_clock [all_clocks]

    # This timer also checks the ADC strobe as data at its own pin,
    # which the sign-off timer does not. Its edges fall at counts 12,
    # 16, 28 and 32 of the frame (assertions a_rd_n_fall and a_rd_n_rise
    # in atr_adc_if), so each edge has two cycles, as in the layout.
    if {$mode eq "func"} {
        set_multicycle_path -setup 2 -to [get_ports adc_rd_n]
        set_multicycle_path -hold  1 -to [get_ports adc_rd_n]
    }

    foreach file $::flat_extra_sdc { read_sdc [flat_input $file] }
}
