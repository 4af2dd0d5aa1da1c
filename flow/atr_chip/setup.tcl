# ------------------------------------------------------------------
# setup.tcl      Chip-level settings of the layout flow
# ------------------------------------------------------------------

# --- Design -------------------------------------------------------
set top       atr_chip
set corners   {slow fast}
set sdc_files {constraints/atr_chip.func.sdc}

set synth_blackboxes {atr_corr}

set macros {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_2P_512x32_c2_bm_bist
}

# The partition's views come from its own flow. PARTITION_VIEWS
# points at another folder with the same file names.
set partition_dir build/atr_corr/abstract
if {[info exists ::env(PARTITION_VIEWS)]} { set partition_dir $::env(PARTITION_VIEWS) }
set partition_gds build/atr_corr/final.gds
set hard_blocks [dict create atr_corr [dict create \
    lef $partition_dir/atr_corr.lef \
    lib [dict create slow $partition_dir/atr_corr_slow.lib \
                     fast $partition_dir/atr_corr_fast.lib]]]

set pad_lefs [list $kit_dir/lef/sg13g2_io.lef $kit_dir/lef/bondpad_70x70.lef]
set pad_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
set pad_libs [dict create \
    slow $pad_lib_dir/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    fast $pad_lib_dir/sg13g2_io_fast_1p32V_3p6V_m40C.lib]

# The kit's clock gates are instantiated in the RTL, and the pads are
# placed by hand.
set dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# --- Die and core -------------------------------------------------
# Cells and macros may fill this share of the square core at the start.
set utilization 0.52

# The core keeps the side that release 1.0 took from the share above,
# 78 steps of 30.24 um, so the die, the pad ring and the macro rows
# stay where they are. The starting utilization is then a result.
set core_steps 78

# The core side and its distance from the die edge are whole numbers
# of 30.24 um steps (8 rows of 3.78 um, 63 sites of 0.48 um), so the
# rows and the routing tracks start on the core's corner.
set core_step 30.24

# Die edge to core, outward in: seal ring, bond pad, pad cell, core
# ring space.
set sealring_space 70.0
set bondpad_size   70.0
set core_to_pads   35.0

# --- Pad ring -----------------------------------------------------
# Pads by side, west and east from south to north, north and south
# from west to east. Names follow the pad instances (u_pad_<name>).
set pad_sides {
    south {
        clk rst_n scan_en test_mode vdd_s0 vss_s0
        scan_in_0 scan_in_1 scan_in_2 scan_in_3 iovdd_s iovss_s
        scan_out_0 scan_out_1 vdd_s1 vss_s1 scan_out_2 scan_out_3
    }
    west {
        adc_d_0 adc_d_1 adc_d_2 adc_d_3 vdd_w0 vss_w0
        adc_d_4 adc_d_5 adc_d_6 adc_d_7 iovdd_w iovss_w
        adc_d_8 adc_d_9 adc_d_10 adc_d_11 vdd_w1 vss_w1
        adc_d_12 adc_d_13 adc_d_14 adc_d_15
    }
    north {
        adc_cs_n_0 adc_cs_n_1 adc_cnv adc_rd_n vdd_n0 vss_n0 iovdd_n iovss_n
    }
    east {
        pps irq iovdd_e iovss_e vdd_e0 vss_e0
        spi_sck spi_cs_n spi_mosi spi_miso
    }
}

# Ports by side, for the check of the pad order above.
set port_sides {
    clk south  rst_n south  scan_en south  test_mode south
    scan_in south  scan_out south
    adc_d west
    adc_cs_n north  adc_cnv north  adc_rd_n north
    spi_sck east  spi_cs_n east  spi_mosi east  spi_miso east
    irq east  pps east
}

set pad_corner  sg13g2_Corner
set pad_fillers {
    sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
set bondpad        bondpad_70x70
set bondpad_offset {5.0 -70.0}

# --- Macro rows ---------------------------------------------------
# Rows from the north edge of the core to the south. A channel row
# gives its least height and shares the height left over with the
# other channel. Each macro pair is centred on the core's vertical
# centre line, west macro first.
set macro_rows {
    N1 {macros {u_pre0 u_pre1}   orient R0}
    N2 {channel 120.0}
    N3 {macros {u_spec0 u_spec1} orient MX}
    N4 {macros {u_bank0 u_bank1} orient R0}
    C  {macros {u_corr}          orient R0}
    S4 {macros {u_bank2 u_bank3} orient MX}
    S3 {macros {u_res0 u_res1}   orient R0}
    S2 {channel 150.0}
    S1 {macros {u_res2 u_res3}   orient MX}
}
set macro_gap     20.0
set macro_row_gap  2.0
set bank_channel  40.0

# The named cells of these units (registers and clock gates) are
# kept in the side columns, next to their pads, and their logic
# follows them.
set unit_columns {
    west {u_adc u_fe0 u_fe1}
    east {u_host u_acq}
}

# Rows are cut this far from every macro edge.
set halo_x 10.0
set halo_y 5.0

# --- Power grid ---------------------------------------------------
# The ring's two loops are 10 um lines, so they stand 5 um apart: the
# kit's rule TM2.bR asks 5.0 um beside a TopMetal2 line wider than
# 5.0 um over a parallel run of more than 50 um.
set ring_width    10.0
set ring_spacing   5.0
set ring_offset    4.0

set rail_width     0.44
set strap_pitch   75.6
set tm1_width      4.0
set tm1_offset    20.0
set tm2_width     10.0
set tm2_offset    20.0

# Metal5 stripes over each SRAM, crossing its Metal4 supply pins.
set sram_stripe_width  3.0
set sram_stripe_pitch 15.0
set sram_stripe_offset 3.0

# --- Scan ---------------------------------------------------------
set scan_chains 4
set scan_twins {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_band 60.0
set sync_first_stages {*stage1*}

# The layout is timed in functional mode with scan_en free from
# placement on, so that shift paths are repaired for hold with the
# rest. Their setup is left out: scan_en is constant in functional
# mode, and the shift period is 40 ns. The scan outputs pass their
# chain ends only while scan_en is high, so they too are timed only in
# shift mode, by the sign-off run.
#
# The layout's timer also checks the ADC strobe as data at its own
# pin. Its edges fall at counts 12, 16, 28 and 32 of the frame, which
# the assertions a_rd_n_fall and a_rd_n_rise in atr_adc_if check, so
# each edge has two cycles to reach the pin.
proc set_layout_exceptions {} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
    set_false_path -setup -to [get_ports scan_out*]
    set_multicycle_path -setup 2 -to [get_ports adc_rd_n]
    set_multicycle_path -hold  1 -to [get_ports adc_rd_n]
}

# --- Spare cells --------------------------------------------------
# Two full islands by the SPI shift register and sixteen reduced ones
# fill the share that the release 1.4 cells leave under 52%, less
# about 2,000 um2 kept for synthesis to vary. A full island takes three
# stacked rows, a reduced one and the revision cells two. No island
# stands within spare_pin_band of a macro edge with pins, where capture
# and station registers sit.
set spare_islands       {full 2 reduced 16}
set spare_block_rows    {full 3 reduced 2 revision 2}
set spare_pin_band      30.0
set spare_centre_rounds 20
set spi_unit            u_host
set spi_shift_pattern   {u_host.u_spi.shift_*}
set revision_pattern    {u_host.u_revision.*}

# --- Placement ----------------------------------------------------
set place_density 0.60
set signal_layers {Metal2 TopMetal1}

# --- Clock --------------------------------------------------------
# The trunk runs this far inside the core's west edge, with a buffer
# at least every trunk_step from the root to the core's middle.
set trunk_offset  20.0
set trunk_step   300.0
set trunk_buffer  sg13g2_buf_16

# The kit's fanout limit of 8 binds the tree, so leaf clusters hold
# at most 8 sinks.
set clock_root_buffer      sg13g2_buf_16
set clock_buffers          {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_diameter 60.0

# Skew bound of the tree builder, leaving room for the SRAM lead
# within the 0.6 ns over both levels.
set clock_max_skew 0.3

# SRAM clock pins lead the registers by 0.2 to 0.4 ns.
set macro_lead_min 0.2
set macro_lead_max 0.4

# Hold into the SRAMs needs this margin at the fast corner.
set hold_margin 0.1

# Sign-off extracts the slow corner with 12% more capacitance than the
# layout's nominal extraction, so routed repair keeps a setup margin.
set setup_margin 0.15

# --- Routing ------------------------------------------------------
set antenna_diode sg13g2_antennanp

# --- Revision cells -----------------------------------------------
# Synthesis keeps all sixteen tie cells of the revision, the eight
# that nothing reads among them. The wrapper keeps their output nets.
set synth_dont_touch {
    cells {u_host.u_revision.g_bit[*].u_high u_host.u_revision.g_bit[*].u_low}
}
