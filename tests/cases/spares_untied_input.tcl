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
if {[$input getNet] eq "NULL"} { error "[$gate getName]/A is open already" }
puts "[$gate getName]/A taken off [[$input getNet] getName]"

# The hold is lifted for the cut alone, so that only the input fails.
$gate setDoNotTouch 0
$input disconnect
$gate setDoNotTouch 1

write_db $::env(SPARE_BAD_TO)
