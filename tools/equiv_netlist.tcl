# ------------------------------------------------------------------
# equiv_netlist.tcl      Checked netlist without scan outputs
# ------------------------------------------------------------------
# Cells without logic (core and pad fillers, pad corners, supply
# pads, bond pads) are left out of the netlist, as they are of the
# reference.
source flow/lib/kit.tcl
read_liberty [kit_cell_lib slow]

# A gate netlist (EQUIV_NETLIST) is linked with the level's own views,
# as the floorplan links it, in place of a database.
if {[info exists ::env(EQUIV_NETLIST)]} {
    source flow/lib/stage.tcl
    source flow/$::env(EQUIV_LEVEL)/setup.tcl
    if {![info exists pad_lefs]} { set pad_lefs {} }
    read_kit_lefs $macros [concat $pad_lefs [hard_block_views lef]]
    read_verilog $::env(EQUIV_NETLIST)
    link_design $top
} else {
    read_db $::env(EQUIV_DB)
}

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
        # At the chip the port is a pad's, and the pad cell goes with
        # it, as in the reference. This session writes no database, so
        # the pad net's dont_touch is lifted.
        set net [$bterm getNet]
        if {$net ne "NULL"} {
            $net setDoNotTouch 0
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[string match "PAD*" [[$inst getMaster] getType]]} {
                    $inst setDoNotTouch 0
                    odb::dbInst_destroy $inst
                }
            }
        }
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
    }
}

set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
    set signals [lmap mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set mterm
    }]
    if {[llength $signals] == 0 || [string match "COVER*" [$master getType]]} {
        lappend physical [$master getName]
    }
}
puts "left out of the netlist: [lsort $physical]"

write_verilog -remove_cells $physical $::env(EQUIV_OUT)
