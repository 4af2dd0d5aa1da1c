# ------------------------------------------------------------------
# atr_chip.shift.sdc      Scan-shift constraints of the chip
# ------------------------------------------------------------------

# --- Clocks -------------------------------------------------------
create_clock -name clk -period 40.0 [get_ports clk]

set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# --- Variation ----------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# --- Mode ---------------------------------------------------------
# Shift mode: every flop takes its scan input, the clock gates are
# held open, the pad reset bypasses its synchronizer, the SRAMs are
# disabled and the ADC outputs are held inactive.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# --- Board --------------------------------------------------------
set_load             10.0 [all_outputs]
set_input_transition 1.0  [all_inputs]

# The pad ports are timed against the clock edge at the clk pin, as the
# host and the tester see it.

# --- Test ---------------------------------------------------------
# The tester changes its inputs 5 to 10 ns after the rising clock edge
# at the clk pin and reads scan_out within a quarter of the 40 ns shift
# period. The 5 ns covers the insertion delay of the core clock, which
# no tester input is padded for.
set_input_delay  -clock clk -max 10.0 [get_ports scan_in*]
set_input_delay  -clock clk -min  5.0 [get_ports scan_in*]
set_output_delay -clock clk -max 10.0 [get_ports scan_out*]
set_output_delay -clock clk -min  0.0 [get_ports scan_out*]

# With test_mode high rst_n drives the flop resets directly, so the
# tester times it like a scan input.
set_input_delay  -clock clk -max 10.0 [get_ports rst_n]
set_input_delay  -clock clk -min  5.0 [get_ports rst_n]

# --- ADC bus ------------------------------------------------------
# The ADC outputs are held inactive, and adc_d reaches only the
# functional inputs of scan flops, which shift mode holds off. The
# tester holds it with the other inputs.
set_input_delay -clock clk -max 10.0 [get_ports adc_d*]
set_input_delay -clock clk -min  5.0 [get_ports adc_d*]

# --- SPI and PPS --------------------------------------------------
# These inputs are asynchronous to clk and pass two-flop
# synchronizers. Each is held to a short wire into its first stage
# and has no hold check.
set async_inputs [get_ports {spi_sck spi_cs_n spi_mosi pps}]
set_input_delay -clock clk 0.0 $async_inputs
set_max_delay 2.0 -ignore_clock_latency -from $async_inputs
# Asynchronous, so no hold check at the first stages.
set_false_path -hold -from $async_inputs

# spi_miso and irq follow scan data in this mode and keep the
# host-side budget of functional mode.
set_output_delay -clock clk -max 2.0 [get_ports {spi_miso irq}]
set_output_delay -clock clk -min 0.0 [get_ports {spi_miso irq}]
