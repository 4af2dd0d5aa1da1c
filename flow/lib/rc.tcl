# ------------------------------------------------------------------
# rc.tcl      Wire parasitics, tracks and routing resources
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------
# The platform's layer values are correlated to its extraction rules,
# which sign-off also uses, so they are taken as they stand.
proc set_kit_rc {} {
    source $::kit_dir/setRC.tcl
    set_extraction_rules_file $::kit_rc_rules
}

# ------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------
# The lower layers follow the cell grid (0.48 um columns, 0.42 um
# rows), not the platform's tracks, which miss the cell pins and
# slow the router down.
proc make_kit_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
    make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0
}

# ------------------------------------------------------------------
# Routing resources
# ------------------------------------------------------------------
# Metal2 is crowded by cell pins, so it keeps more headroom than the
# upper layers.
proc set_routing_resources {bottom top} {
    set_routing_layers -signal $bottom-$top -clock $bottom-$top
    set adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
    set layers [dict keys $adjustment]
    foreach layer [lrange $layers [lsearch $layers $bottom] [lsearch $layers $top]] {
        set_global_routing_layer_adjustment $layer [dict get $adjustment $layer]
    }
}

# ------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------
# The timer takes extracted values only through a SPEF file. The
# rules hold one model, which serves every corner.
proc read_extraction {spef} {
    extract_parasitics -ext_model_file $::kit_rc_rules
    write_spef $spef
    read_spef $spef
}
