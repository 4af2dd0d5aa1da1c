# ------------------------------------------------------------------
# check_floorplan_bad_setup.tcl      Wrong settings for the floorplan check
# ------------------------------------------------------------------
# Sourced after flow/atr_corr/setup.tcl. Signals are allowed up to
# TopMetal2, the banks are expected on the wrong edges, and every
# flop counts as a synchronizer's first stage. The check must fail
# pin_sides, scan_chains and signal_layers.
set signal_layers {Metal2 TopMetal2}
set scan_first_stages {*}

rename pin_side pin_side_as_placed
proc pin_side {port} {
    set side [pin_side_as_placed $port]
    if {[string match bank_* $port]} {
        return [dict get {north south south north} $side]
    }
    return $side
}
