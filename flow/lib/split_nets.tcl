# ------------------------------------------------------------------
# split_nets.tcl      Final DEF read whole by the open extractor
# ------------------------------------------------------------------

# The open extractor, which sign-off uses, joins the paths of a net
# read from a DEF by their points, and the outcome depends on the
# order of the paths: it split one routed partition net in two where
# several Metal2 paths meet at a pin's via, although the wires touch
# and the layout tool's own extraction joins them. Such a net has no
# whole parasitics at sign-off. The final DEF is therefore extracted by
# the open tool, and a net found split is written again in the order
# of a walk over its wires, with the same shapes.
proc open_split_nets {def lefs tag} {
    set dir $::build_dir/split_nets
    file mkdir $dir
    set out [open $dir/$tag.tcl w]
    foreach lef $lefs { puts $out [list read_lef $lef] }
    puts $out [list read_def $def]
    puts $out "define_process_corner -ext_model_index 0 X"
    puts $out [list extract_parasitics -ext_model_file $::kit_rc_rules]
    puts $out [list write_spef $dir/$tag.spef]
    close $out
    file delete -force $dir/$tag.spef
    if {[catch {exec openroad -exit -no_splash -threads 4 $dir/$tag.tcl > $dir/$tag.log 2>@1}]
        || ![file exists $dir/$tag.spef]} {
        flow_fail "the open extraction of $def failed, see $dir/$tag.log"
        flow_stop_on_failures
    }
    lsearch -all -inline -not -exact [split [exec python3 scripts/split_nets.py $dir/$tag.spef] \n] {}
}

proc join_split_nets {def lefs} {
    set dir $::build_dir/split_nets
    set names [open_split_nets $def $lefs check]
    puts "nets split by the open extractor: [llength $names] [join $names]"
    if {![llength $names]} return

    file copy -force $def $dir/router.def
    set out [open $dir/nets.txt w]
    puts $out [join $names \n]
    close $out
    foreach style {vias-last walk lower} {
        puts [exec python3 scripts/order_def_wires.py $dir/router.def $def $dir/nets.txt $style]
        set left [open_split_nets $def $lefs $style]
        puts "written as $style: [llength $left] still split"
        if {![llength $left]} return
    }
    flow_fail "nets split by the open extractor in every order: [join $left]"
}
