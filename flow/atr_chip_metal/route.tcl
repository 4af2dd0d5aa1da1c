# ------------------------------------------------------------------
# route.tcl      Routing of the change's touched nets alone
# ------------------------------------------------------------------
# A scratch session reads the changed DEF. Every net that the change
# did not touch becomes special, its wires special shapes, so that the
# router keeps off them and leaves them as they are; only the touched
# nets are routed, on the change's layers. Their wires are then
# spliced into the changed DEF (scripts/splice_def_nets.py).
foreach file [lsort [glob flow/lib/*.tcl]] { source $file }
source flow/atr_chip/setup.tcl
source flow/atr_chip_metal/setup.tcl
source flow/atr_chip_metal/lib.tcl
set ::stage route
set ::build_dir $metal_dir
set ::report_dir $metal_dir/reports/route
file mkdir $::report_dir

read_kit_lefs $macros [concat $pad_lefs [hard_block_views lef]]
read_def $metal_dir/change.def
set block [m_block]

set touched {}
set file [open $metal_dir/reports/change/touched_nets.txt]
foreach line [split [read $file] \n] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    dict set touched [lindex [regexp -inline {\S+} $line] 0] 1
}
close $file
set layers [split [string trim [read [set f [open $metal_dir/reports/change/layers.txt]]]] \n]
close $f
set routing {}
foreach name $layers {
    set layer [[$block getTech] findLayer $name]
    if {[$layer getType] eq "ROUTING"} { lappend routing $layer }
}
set bottom [[lindex $routing 0] getName]
set top    [[lindex $routing end] getName]
puts "route: [dict size $touched] touched nets on $bottom to $top"

# Held nets become special.
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
set held_nets {}
foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]]} {
        if {[$net getWire] ne "NULL"} { m_fail "touched net [$net getName] still has wires" }
        continue
    }
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    $net setSpecial
    lappend held_nets $net
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            lassign [$shape getViaXY] x y
            if {$via ne "NULL"} {
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getVia] $x $y NONE
            }
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    incr held
}
puts "route: $held nets held as special wires"

set_routing_layers -signal $bottom-$top
# The DEF carries release 1.4's tracks.
global_route -allow_congestion -verbose
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $::report_dir/drc.rpt -droute_end_iter 64 -verbose 1
# The held nets' special shapes stood only for the router; the splice
# takes the touched nets alone, so the scratch DEF leaves them out.
foreach net $held_nets { $net destroySWires }
write_def $metal_dir/route_scratch.def
puts "stage route of atr_chip_metal written"
