# ------------------------------------------------------------------
# setup.tcl      Settings of the metal-only change on release 1.4
# ------------------------------------------------------------------
set metal_dir  build/atr_chip_metal
set metal_base build/atr_chip/final.odb

# The change's masks are set from its touched-net report: the layers
# that the change may draw on, from Metal1 up. A touched net is routed
# again whole, so a net whose base wires reach a higher layer brings
# that layer (and the via below it) into the list. TopMetal2 carries
# power only and never joins.
set metal_aim_top Metal4
set metal_never   {TopMetal2 TopVia2}

# New nets of the change
set metal_nets {
    write_d    eco_pps_fall_d
    far        eco_pps_fall_far
    read_n     eco_read3_n
    read       eco_read3
    p          eco_pps_p
    fall_n     eco_pps_fall_n
    edge_n     eco_pps_edge_n
}
