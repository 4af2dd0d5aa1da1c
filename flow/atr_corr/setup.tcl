# ------------------------------------------------------------------
# setup.tcl      Settings of the atr_corr partition
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------
set top           atr_corr
set design_json   designs/atr_corr.json
set macros        {}
set corners       {slow fast}
set sdc_files     {constraints/atr_corr.func.sdc}
set modes         {func constraints/atr_corr.func.sdc shift constraints/atr_corr.shift.sdc}
set supply_nets   {VDD VSS}

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------
# Scan twins, clock gates, latches and the bus holder stay out of the
# logic, so that every flop has a scan twin.
set dont_use {
    sg13g2_sdf*
    sg13g2_slgcp_1
    sg13g2_lgcp_1
    sg13g2_sighold
    sg13g2_dfrbp_2
    sg13g2_dllr*
    sg13g2_dlh*
}
set synth_blackboxes {}

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------
# The width follows the chip's macro rows, and the height is taken
# from the synthesized area with scan flops at the starting
# utilization. Row C leaves 616 um for the box.
set box_width          1590.0
set box_height_max     616.0
set start_utilization  0.55

set bank_macro         RM_IHPSG13_2P_512x32_c2_bm_bist
set bank_gap           20.0

# ------------------------------------------------------------------
# Layers and supplies
# ------------------------------------------------------------------
set signal_layers      {Metal2 Metal5}
set supply_pin_layer   TopMetal1

# Metal4 and Metal5 carry the mesh that meets the rails, and
# TopMetal1 stripes are the block's supply pins. By hand estimate at
# 30 mW the rails, mesh and via stacks (20 ohm a cut) drop about 3 mV,
# a quarter of the 1% that the partition may use.
set pdn_rail_width     0.44
set pdn_mesh_width     1.2
set pdn_mesh_pitch     50.4
set pdn_top_width      4.0
set pdn_top_pitch      50.4

set power_activity     0.2

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------
set scan_flop_map {
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
}
set scan_chain_count   4
set scan_band_height   25.0
set scan_exclude       {}
set scan_first_stages  {*stage1*}

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------
# Four reduced islands along the centre row fill most of the 670 um2
# that the 76 rows leave under 55%. Each island takes two stacked rows.
set spare_islands      {reduced 4}
set spare_block_rows   {reduced 2}
set box_rows_max       76

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------
# The partition holds no macros and so needs no keep-out.
set place_density      0.62
set halo               0.0

# ------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------
# The partition keeps its own skew small, since the chip spends most
# of the 0.6 ns on directing the clock at the macros. Its insertion
# delay must stay inside the 1.2 ns that the chip allows it.
set clock_root_buffer  sg13g2_buf_16
set clock_buffers      {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_max_skew     0.1
set clock_latency_max  1.2

# Sign-off extracts the slow corner with maximum and the fast corner
# with minimum wire RC, about 11% off the nominal rules that the flow
# uses, so both repairs keep a margin. Hold into the bank macros needs
# the larger one.
set setup_margin       0.1
set hold_margin        0.1

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------
# Every input port gets a diode at its first gate, because the chip
# sees no antenna values in this block's abstract.
set antenna_diode      sg13g2_antennanp
set antenna_margin     10

# ------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------
# Banks 0 and 1 face the north edge, banks 2 and 3 the south edge.
proc pin_side {port} {
    if {[regexp {^bank_(rd|wr)_(addr|data|en)\[(\d+)\]$} $port -> - field bit]} {
        set width [dict get {addr 9 data 32 en 1} $field]
        return [expr {$bit / $width < 2 ? "north" : "south"}]
    }
    switch -glob -- $port {
        spec_*  -
        pre_*   { return north }
        res_*   { return south }
        ctl_*   -
        pk_*    { return east }
        default { return west }
    }
}

