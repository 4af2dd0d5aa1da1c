# ------------------------------------------------------------------
# spares_untied_input.tcl      Spare gate with one input left open
# ------------------------------------------------------------------
# Copies a placed level with the first input of one spare NAND2 taken
# off its tie net. The spare check must fail gate_inputs on the copy.
read_db $::env(SPARE_BAD_FROM)
set block [ord::get_db_block]

set gates {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_\w+_nand\d+$} [$inst getName]]} { lappend gates [$inst getName] }
}
if {![llength $gates]} { error "no spare NAND2 in $::env(SPARE_BAD_FROM)" }
set gate [$block findInst [lindex [lsort -dictionary $gates] 0]]

set input [$gate findITerm A]
set net [$input getNet]
if {$net eq "NULL"} { error "[$gate getName]/A is open already" }
puts "[$gate getName]/A taken off [$net getName]"

# The holds on the gate and its tie net are lifted for the cut alone,
# so that only the input fails.
set gate_held [$gate isDoNotTouch]
set net_held [$net isDoNotTouch]
$gate setDoNotTouch 0
$net setDoNotTouch 0
$input disconnect
$gate setDoNotTouch $gate_held
$net setDoNotTouch $net_held

write_db $::env(SPARE_BAD_TO)
