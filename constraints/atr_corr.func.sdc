# ------------------------------------------------------------------
# atr_corr.func.sdc      Functional mode of the correlator partition
# ------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------
create_clock -name clk -period 8.333 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------
# Functional mode holds scan shift off, so the scan data pins of the
# flops are not timed.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds the test controls at their inactive level.
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------
# Port drive and load
# ------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]
set_max_fanout 8 [current_design]

set outside [at_mean_arrival clk]

# ------------------------------------------------------------------
# Bank interface
# ------------------------------------------------------------------
# Read data leaves the macro 6.6 ns after its clock (6.93 ns derated),
# whose pin is clocked 0.2 to 0.4 ns ahead of the registers, and
# crosses a 40 um channel. The fast corner gives at least 2.3 ns.
set bank_inputs [get_ports bank_rd_data*]
set_input_delay {*}$outside -max 7.0 $bank_inputs
set_input_delay {*}$outside -min 1.5 $bank_inputs

# Addresses and data meet the macro's setup of up to 0.2 ns plus its
# early clock (0.4 ns) and the channel wire. The enables pass the
# wrapper's test gate and see up to 1.0 ns of setup. The minimum
# covers the macro's hold of up to 0.9 ns less its early clock.
set bank_enables [get_ports {bank_rd_en* bank_wr_en*}]
set bank_outputs [get_ports {bank_rd_addr* bank_wr_addr* bank_wr_data*}]
set_output_delay {*}$outside -max 1.7  $bank_enables
set_output_delay {*}$outside -max 0.8  $bank_outputs
set_output_delay {*}$outside -min -0.5 $bank_enables
set_output_delay {*}$outside -min -0.5 $bank_outputs

# ------------------------------------------------------------------
# Spectrum, preamble and residual buses
# ------------------------------------------------------------------
# These ports meet chip-level station and capture registers beyond
# the bank rows, so the chip keeps 5 ns of every cycle for the wire
# and its repeaters, and the partition needs only a register and a
# port buffer.
set stream_inputs  [get_ports {spec_rdata* pre_rdata* res_valid res_data*}]
set stream_outputs [get_ports {spec_cs spec_we spec_addr* spec_wdata* pre_cs pre_we pre_addr* pre_wdata* res_req res_index*}]
set_input_delay  {*}$outside -max 5.0 $stream_inputs
set_input_delay  {*}$outside -min 0.2 $stream_inputs
set_output_delay {*}$outside -max 5.0 $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs

# ------------------------------------------------------------------
# Control and peak list
# ------------------------------------------------------------------
set control_inputs  [get_ports {ctl_start ctl_op* ctl_doppler* ctl_shift* ctl_code* pk_list pk_sel*}]
set control_outputs [get_ports {ctl_busy ctl_done ctl_exp* pk_count* pk_lag* pk_shift* pk_mag* pk_exp*}]
set_input_delay  {*}$outside -max 5.0 $control_inputs
set_input_delay  {*}$outside -min 0.2 $control_inputs
set_output_delay {*}$outside -max 5.0 $control_outputs
set_output_delay {*}$outside -min 0.0 $control_outputs

# ------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------
# rst_n is released by the chip's reset synchronizer in the west
# column, about 0.8 mm away, and is timed by recovery and removal.
set_input_delay {*}$outside -max 4.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.3 [get_ports rst_n]

# ------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------
set_input_delay  {*}$outside -max 4.0 [get_ports {scan_in* scan_en test_mode}]
set_input_delay  {*}$outside -min 0.2 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$outside -max 4.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
