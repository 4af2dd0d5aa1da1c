# ------------------------------------------------------------------
# kit.tcl      IHP SG13G2 views, corners and cell choices
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------
if {![info exists ::env(FLOW_HOME)]} { set ::env(FLOW_HOME) /opt/orfs/flow }
if {![info exists ::env(PDK_ROOT)]}  { set ::env(PDK_ROOT) /opt/pdk }
set kit_dir   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set kit_tech_lef  $kit_dir/lef/sg13g2_tech.lef
set kit_cell_lef  $kit_dir/lef/sg13g2_stdcell.lef
set kit_rc_rules  $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Corner names as the Liberty files end. The SRAM views are
# characterized at -55 C for the fast corner.
set kit_corners {
    slow  {cells slow_1p08V_125C  sram slow_1p08V_125C}
    typ   {cells typ_1p20V_25C    sram typ_1p20V_25C}
    fast  {cells fast_1p32V_m40C  sram fast_1p32V_m55C}
}

set kit_site       CoreSite
set kit_row_height 3.78
set kit_site_width 0.48

set kit_tie_high   {sg13g2_tiehi L_HI}
set kit_tie_low    {sg13g2_tielo L_LO}
set kit_buffer     sg13g2_buf_4
set kit_fillers    {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ------------------------------------------------------------------
# View lookup
# ------------------------------------------------------------------
proc kit_cell_lib {corner} {
    set name [dict get $::kit_corners $corner cells]
    return $::kit_dir/lib/sg13g2_stdcell_$name.lib
}

# The platform folder lacks the two-port SRAMs, so the kit's own
# SRAM folder is the fallback for every macro view.
proc kit_macro_lef {macro} {
    foreach folder [list $::kit_dir/lef $::sram_dir/lef] {
        if {[file exists $folder/$macro.lef]} { return $folder/$macro.lef }
    }
    error "no LEF for macro $macro"
}

proc kit_macro_lib {macro corner} {
    set name [dict get $::kit_corners $corner sram]
    foreach folder [list $::kit_dir/lib $::sram_dir/lib] {
        if {[file exists $folder/${macro}_$name.lib]} { return $folder/${macro}_$name.lib }
    }
    error "no Liberty for macro $macro at corner $corner"
}

# ------------------------------------------------------------------
# Loading
# ------------------------------------------------------------------
proc read_kit_lefs {macros {extra_lefs {}}} {
    read_lef $::kit_tech_lef
    read_lef $::kit_cell_lef
    foreach macro $macros { read_lef [kit_macro_lef $macro] }
    foreach lef $extra_lefs { read_lef $lef }
}

# extra_libs maps a corner to Liberty files that are not the kit's,
# such as the views of a hardened partition.
proc read_kit_libs {corners macros {extra_libs {}}} {
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set files [list [kit_cell_lib $corner]]
        foreach macro $macros { lappend files [kit_macro_lib $macro $corner] }
        if {[dict exists $extra_libs $corner]} {
            lappend files {*}[dict get $extra_libs $corner]
        }
        foreach file $files {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $file
            } else {
                read_liberty $file
            }
        }
    }
}
