# ------------------------------------------------------------------
# atr_chip.func.sdc      Functional-mode constraints of the chip
# ------------------------------------------------------------------

# --- Clocks -------------------------------------------------------
create_clock -name clk -period 8.333 [get_ports clk]

# adc_rd_n is the ADC read strobe, driven from a register of the
# conversion frame and forwarded through its pad, so the ADC budgets
# count from the adc_rd_n pin. Its edges fall on counts 12 and 28
# (falling) and 16 and 32 (rising) of the frame, all of which are a
# multiple of four cycles, as in a divide-by-8 of clk.
create_generated_clock -name adc_clk -source [get_ports clk] -divide_by 8 \
    [get_ports adc_rd_n]

set_clock_uncertainty -setup 0.25 [get_clocks {clk adc_clk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk adc_clk}]

# --- Variation ----------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# --- Mode ---------------------------------------------------------
# Functional mode: scan shift and the test bypasses are off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# --- Board --------------------------------------------------------
set_load             10.0 [all_outputs]
set_input_transition 1.0  [all_inputs]

# The pad ports are timed against the clock edge at the clk pin, as the
# host and the tester see it.

# --- ADC bus ------------------------------------------------------
# The ADC drives adc_d 2 to 30 ns after a falling edge of adc_rd_n.
set_input_delay -clock adc_clk -clock_fall -max 30.0 [get_ports adc_d*]
set_input_delay -clock adc_clk -clock_fall -min  2.0 [get_ports adc_d*]

# adc_d is loaded at the edge that ends count 19 (or 35), eight
# cycles after the falling strobe edge at count 12 (or 28), as the
# assertions a_sample0_load, a_sample1_load and a_rd_n_fall in
# atr_adc_if check. Hold is checked at the strobe edge itself, which
# is stricter than against the next falling edge.
set_multicycle_path -setup -end 8 -from [get_ports adc_d*] -to [get_clocks clk]
set_multicycle_path -hold  -end 7 -from [get_ports adc_d*] -to [get_clocks clk]

# adc_cnv and adc_cs_n must settle 25 ns before every strobe edge.
set adc_controls [get_ports {adc_cnv adc_cs_n*}]
set_output_delay -clock adc_clk             -max 25.0            $adc_controls
set_output_delay -clock adc_clk             -min  0.0            $adc_controls
set_output_delay -clock adc_clk -clock_fall -max 25.0 -add_delay $adc_controls
set_output_delay -clock adc_clk -clock_fall -min  0.0 -add_delay $adc_controls

# adc_cnv and adc_cs_n change only at counts 0, 8, 24 and 40 of the
# frame, so each change comes at least four cycles before the next
# strobe edge (8 before 12, 24 before 28) and at least eight cycles
# after the last one (16 before 24, 32 before 40). The assertions
# a_cnv_change, a_cs_n_change, a_rd_n_fall and a_rd_n_rise in
# atr_adc_if check those counts.
set_multicycle_path -setup -start 4  -from [get_clocks clk] -to $adc_controls
set_multicycle_path -hold  -start 11 -from [get_clocks clk] -to $adc_controls

# Every ADC budget counts from the adc_rd_n pin, so the strobe's own
# delay is bounded only by the next strobe edge. Its edges fall at
# counts 12, 16, 28 and 32 of the frame, so each edge has two cycles to
# reach the pin, and the layout, the flat timing check and the hand-off
# SDC time that path with a two-cycle multicycle path. The 10 pF pad
# takes most of the first cycle, so no external delay is added.
set_output_delay -clock clk -max 0.0 [get_ports adc_rd_n]
set_output_delay -clock clk -min 0.0 [get_ports adc_rd_n]

# --- SPI, PPS and reset -------------------------------------------
# These inputs are asynchronous to clk and pass two-flop
# synchronizers. Each SPI and PPS input is held to a short wire into
# its first stage, so the synchronizers sample the SPI lines within
# one cycle of each other, and none has a hold check.
set async_inputs [get_ports {spi_sck spi_cs_n spi_mosi pps}]
set_input_delay -clock clk 0.0 $async_inputs
set_max_delay 2.0 -ignore_clock_latency -from $async_inputs
# Asynchronous, so no hold check at the first stages.
set_false_path -hold -from $async_inputs

# rst_n asserts the reset at once, through the clear pins of the
# reset synchronizer and through the hazard-free reset multiplexer
# straight to every reset pin. Only the release from the
# synchronizer is timed against clk, so these paths are bounded by
# one clock period.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_n]
# Asserted asynchronously, so no hold check on the reset pins.
set_false_path -hold -from [get_ports rst_n]

# The MISO register loads at most four cycles after the falling edge of
# spi_sck, and the host samples at the next rising edge, six cycles
# (50 ns) after it at 10 MHz. The register therefore has two cycles to
# reach the host, whose setup the 2 ns budget holds. irq is polled by
# the host and gets the same window. Hold stays at the launching edge.
set_output_delay -clock clk -max 2.0 [get_ports {spi_miso irq}]
set_output_delay -clock clk -min 0.0 [get_ports {spi_miso irq}]
set_multicycle_path -setup 2 -to [get_ports {spi_miso irq}]
set_multicycle_path -hold  1 -to [get_ports {spi_miso irq}]

# --- Test ---------------------------------------------------------
# The tester drives scan_in and reads scan_out only in shift mode, and
# both get the host-side budget here. scan_out is held low while
# scan_en is low, so no path reaches it in this mode.
set_input_delay  -clock clk -max 2.0 [get_ports scan_in*]
set_input_delay  -clock clk -min 0.0 [get_ports scan_in*]
set_output_delay -clock clk -max 2.0 [get_ports scan_out*]
set_output_delay -clock clk -min 0.0 [get_ports scan_out*]

# scan_en and test_mode are held by case analysis above. Their budget
# serves the layout, which leaves scan_en free so that the shift paths
# are timed and repaired for hold at this period.
set_input_delay -clock clk -max 2.0 [get_ports {scan_en test_mode}]
set_input_delay -clock clk -min 0.0 [get_ports {scan_en test_mode}]
