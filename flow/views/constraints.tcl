# ------------------------------------------------------------------
# constraints.tcl      Stand-alone SDC of one mode on the final layout
# ------------------------------------------------------------------
source flow/views/common.tcl

# The register that port budgets refer to is picked over all three
# corners of the views, so one file serves each of them.
set mode $::env(VIEWS_MODE)
set view_corners {slow typ fast}
read_view_libs $view_corners
read_db $from_dir/$level/final.odb
foreach corner $view_corners {
    read_spef -corner $corner [view_spef $corner]
}

set source_sdc constraints/$level.$mode.sdc
set ::clock_tree_built 1
read_constraints [list $source_sdc]
set_propagated_clock [all_clocks]
flow_stop_on_failures

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------
# A budget given against the mean clock arrival names the register
# that the helper picks on this layout, so the file needs neither the
# helper nor the layout's clock tree.
set text [read_text $source_sdc]
set resolved {}
foreach {call clock} [regexp -all -inline {\[at_mean_arrival\s+(\S+?)\]} $text] {
    set words [at_mean_arrival $clock]
    if {[dict exists $words -reference_pin]} {
        set pin [get_full_name [dict get $words -reference_pin]]
        set replacement "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
    } else {
        set replacement "\[list -clock $clock\]"
    }
    lappend resolved $call $replacement
    puts "$mode: $call is $replacement"
}
set text [string map $resolved $text]

set kept {}
foreach line [split $text \n] {
    if {[regexp {^\s*source\s} $line]} continue
    lappend kept $line
}
set text [join $kept \n]
foreach helper {at_mean_arrival mean_clock_arrival} {
    if {[string first $helper $text] >= 0} {
        error "$source_sdc still calls $helper"
    }
}

# ------------------------------------------------------------------
# Hand-off file
# ------------------------------------------------------------------
append text "\n# The routed clock tree is timed as built.\nset_propagated_clock \[all_clocks\]\n"

# The sign-off timer does not time the ADC strobe as data at its own
# pin, so the chip's SDC holds no exception for it. A timer that does
# sees the path from the frame register, whose edges fall at counts
# 12, 16, 28 and 32 of the frame (assertions a_rd_n_fall and
# a_rd_n_rise in atr_adc_if), so each edge has two cycles.
if {$level eq "atr_chip" && $mode eq "func"} {
    append text "\n# The ADC strobe as data at its pin: two cycles (assertions a_rd_n_fall\n"
    append text "# and a_rd_n_rise in atr_adc_if), for timers that time that path.\n"
    append text "set_multicycle_path -setup 2 -to \[get_ports adc_rd_n\]\n"
    append text "set_multicycle_path -hold  1 -to \[get_ports adc_rd_n\]\n"
}
write_text $views_dir/$level.$mode.sdc $text
