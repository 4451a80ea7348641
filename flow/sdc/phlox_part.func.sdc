# =============================================================================
# phlox_part.func.sdc
# Partition constraints in functional mode, budgets version 2
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk      -period  8.68 [get_ports clk]
create_clock -name ring_clk -period 40.00 [get_ports ring_clk]

set_clock_uncertainty -setup 0.261 [get_clocks clk]
set_clock_uncertainty -hold  0.050 [get_clocks clk]
set_clock_uncertainty -setup 1.200 [get_clocks ring_clk]
set_clock_uncertainty -hold  0.050 [get_clocks ring_clk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Functional mode holds the reset bypass and the scan muxes off
set_case_analysis 0 [get_ports test_mode]
# Functional mode holds the scan muxes and the clock-gate test enables off
set_case_analysis 0 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Environment
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# clk ports
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# Bin stream
set bin_inputs [get_ports {bin_valid bin_i[*] bin_q[*] bin_user[*] bin_index[*] bin_start bin_end}]
set_input_delay  {*}$core_clock -max 4.10 $bin_inputs
set_input_delay  {*}$core_clock -min 0.00 $bin_inputs
set_output_delay {*}$core_clock -max 5.55 [get_ports bin_ready]
set_output_delay {*}$core_clock -min 0.00 [get_ports bin_ready]

# Record stream
set_output_delay {*}$core_clock -max 5.30 [get_ports {rec_valid rec_data[*]}]
set_output_delay {*}$core_clock -min 0.00 [get_ports {rec_valid rec_data[*]}]
set_input_delay  {*}$core_clock -max 3.00 [get_ports rec_ready]
set_input_delay  {*}$core_clock -min 0.00 [get_ports rec_ready]

# Scan chains on clk. With scan_en held low no scan input is captured, but
# the timer still checks setup and hold at the first flop's scan-data pin,
# and each scan output leaves a functional flop. Both keep the outside share
# measured on the top, so that every endpoint stays constrained.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay  {*}$core_clock -max 6.65 $core_scan_in
set_input_delay  {*}$core_clock -min 0.00 $core_scan_in
set_output_delay {*}$core_clock -max 6.30 $core_scan_out
set_output_delay {*}$core_clock -min 0.00 $core_scan_out

# -----------------------------------------------------------------------------
# ring_clk ports
# -----------------------------------------------------------------------------

set ring_clock [at_mean_arrival ring_clk]

# Register ring
set_input_delay  {*}$ring_clock -max 22.00 [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay  {*}$ring_clock -min  0.00 [get_ports {ring_in_data[*] ring_in_frame}]
set_output_delay {*}$ring_clock -max 22.00 [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$ring_clock -min  0.00 [get_ports {ring_out_data[*] ring_out_frame}]

# Scan chain on ring_clk
set ring_scan_in  [get_ports {scan_in[5]}]
set ring_scan_out [get_ports {scan_out[5]}]
set_input_delay  {*}$ring_clock -max 6.65 $ring_scan_in
set_input_delay  {*}$ring_clock -min 0.00 $ring_scan_in
set_output_delay {*}$ring_clock -max 6.30 $ring_scan_out
set_output_delay {*}$ring_clock -min 0.00 $ring_scan_out

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

# Every crossing passes a two-flop synchronizer or a held handshake value, so
# each is bounded to one core period from launch to capture, without clock
# latency, and has no hold check.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold across asynchronous clocks has no meaning, see the bound above
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold across asynchronous clocks has no meaning, see the bound above
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------

# Both reset pins are asserted asynchronously and released through reset_sync,
# so their paths are bounded to one core period and have no hold check.
# Each reset pin is referred to its own clock only so that no input is left
# unclocked. The bound below replaces the check against that clock.
set_input_delay  {*}$core_clock 0.00 [get_ports rst_n]
set_input_delay  {*}$ring_clock 0.00 [get_ports ring_rst_n]
set_max_delay 8.68 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Reset assertion is asynchronous, see the bound above
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
