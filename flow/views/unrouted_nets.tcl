# ------------------------------------------------------------------
# unrouted_nets.tcl      Signal nets that the final layout leaves unwired
# ------------------------------------------------------------------
source flow/views/common.tcl

read_db $from_dir/$level/final.odb

# A net without a wire has nothing to extract, so the read-back of
# the SPEF accepts it as unannotated only when it stands in this list.
set names {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL" || [llength [$net getSWires]]} continue
    lappend names [string map {\\ {}} [$net getName]]
}
write_text $work_dir/$level.unrouted [join [lsort $names] \n]\n
puts "[llength $names] signal nets of $level have no wire"
