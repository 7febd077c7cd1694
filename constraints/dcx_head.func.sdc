# ============================================================================
# dcx_head.func.sdc : head partition constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 1000 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The line-buffer banks have a typical timing view only, so they get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Scan enable and test mode are tied low in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Crossbar, slot and control ports (clk)
# ----------------------------------------------------------------------------

set core [at_mean_arrival clk]

set core_inputs [concat [get_ports -filter "direction == input" xb_*] [get_ports {sl_active* hd_on hd_bist_start}]]
set_input_delay {*}$core -max 500 $core_inputs
set_input_delay {*}$core -min 0   $core_inputs

set core_outputs [get_ports {xb_ready* fl_level* fl_wait* fl_size* sl_live* sl_frame hd_bist_busy hd_bist_fail}]
set_output_delay {*}$core -max 500 $core_outputs
set_output_delay {*}$core -min 0   $core_outputs

# ----------------------------------------------------------------------------
# Pixel output (clk)
# ----------------------------------------------------------------------------

# 400 ps outside the top's pins plus 100 ps of the top's route to them
set_output_delay {*}$core -max 500 [get_ports px_*]
set_output_delay {*}$core -min 0   [get_ports px_*]

# ----------------------------------------------------------------------------
# Ring (ring_clk)
# ----------------------------------------------------------------------------

set ring [at_mean_arrival ring_clk]

set_input_delay  {*}$ring -max 2500 [get_ports ring_in_*]
set_input_delay  {*}$ring -min 0    [get_ports ring_in_*]
set_output_delay {*}$ring -max 2500 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0    [get_ports ring_out_*]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Chains 0 to 6 shift on clk and chain 7 on ring_clk
set scan_core_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core -max 500  $scan_core_inputs
set_input_delay  {*}$core -min 0    $scan_core_inputs
set_output_delay {*}$core -max 500  $scan_core_outputs
set_output_delay {*}$core -min 0    $scan_core_outputs
set_input_delay  {*}$ring -max 2500 [get_ports {scan_in[7]}]
set_input_delay  {*}$ring -min 0    [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max 2500 [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0    [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Resets and clock crossings
# ----------------------------------------------------------------------------

# Both reset pins are asynchronous and enter through two-stage synchronizers,
# so they are bounded to one core period and have no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# The ring node's request and acknowledge cross through two-stage
# synchronizers, and its address and data words are held while the request is
# up, so paths between the clocks keep only a bound of one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# Paths between the two asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
