# ------------------------------------------------------------------
# spares_reset_pad.tcl      Spare flop reset from the chip's reset pad
# ------------------------------------------------------------------
# Copies the placed chip with the reset pin of one spare flop moved
# from its reset tree net to the net that the rst_n pad drives, ahead
# of the synchronizer. The spare check must fail spare_flops.
read_db $::env(SPARE_BAD_FROM)
set block [ord::get_db_block]

set pad_net NULL
foreach iterm [[[$block findBTerm rst_n] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isPad]} continue
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getIoType] eq "OUTPUT" && [$pin getNet] ne "NULL"} { set pad_net [$pin getNet] }
    }
}
if {$pad_net eq "NULL"} { error "no pad drives a core net from rst_n in $::env(SPARE_BAD_FROM)" }

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_\w+_flop\d+$} [$inst getName]]} { lappend flops [$inst getName] }
}
if {![llength $flops]} { error "no spare flop in $::env(SPARE_BAD_FROM)" }
set flop [$block findInst [lindex [lsort -dictionary $flops] 0]]

set reset [$flop findITerm RESET_B]
set tree_net [$reset getNet]
puts "[$flop getName]/RESET_B moved from [$tree_net getName] to the pad net [$pad_net getName]"

# The holds on the nets are lifted for the move alone.
set tree_held [$tree_net isDoNotTouch]
set pad_held [$pad_net isDoNotTouch]
$tree_net setDoNotTouch 0
$pad_net setDoNotTouch 0
$reset disconnect
$reset connect $pad_net
$tree_net setDoNotTouch $tree_held
$pad_net setDoNotTouch $pad_held

write_db $::env(SPARE_BAD_TO)
