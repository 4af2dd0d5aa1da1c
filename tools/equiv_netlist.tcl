# ------------------------------------------------------------------
# equiv_netlist.tcl      Layout netlist without scan outputs
# ------------------------------------------------------------------
source flow/lib/kit.tcl
read_liberty [kit_cell_lib slow]
read_db $::env(EQUIV_DB)

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
    }
}

write_verilog $::env(EQUIV_OUT)
