# ============================================================================
# amalfi_dcx.func.sdc : top-level constraints, functional mode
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

# The ingress buffers have a typical timing view only, so they get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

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

# Display pipe on the north edge, ring and test on the south edge
set_load 4  [get_ports {pl*_ready px* fc_*}]
set_load 10 [get_ports {ring_out_* scan_out*}]

# The head's timing model gives its output pins no slew limit, so without a
# limit of the design's own its long wires to the south-edge scan ports stay
# unbuffered (1.2 ns of slew). The kit's own cell limit is set everywhere.
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Plane links (clk)
# ----------------------------------------------------------------------------

set core [at_mean_arrival clk]

set plane_inputs [get_ports {pl*_valid pl*_data* pl*_sof pl*_eol}]
set_input_delay {*}$core -max 450 $plane_inputs
set_input_delay {*}$core -min 0   $plane_inputs

set_output_delay {*}$core -max 550 [get_ports pl*_ready]
set_output_delay {*}$core -min 0   [get_ports pl*_ready]

# ----------------------------------------------------------------------------
# Pixel outputs (clk)
# ----------------------------------------------------------------------------

set_output_delay {*}$core -max 400 [get_ports px*]
set_output_delay {*}$core -min 0   [get_ports px*]

# ----------------------------------------------------------------------------
# Fetch credits and fetch status (clk)
# ----------------------------------------------------------------------------

set_output_delay {*}$core -max 550 [get_ports fc_*]
set_output_delay {*}$core -min 0   [get_ports fc_*]

set_input_delay {*}$core -max 500 [get_ports fe_ready*]
set_input_delay {*}$core -min 0   [get_ports fe_ready*]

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

# Chains 0 to 6 shift on clk and chain 7 on ring_clk. In functional mode
# scan_en holds the chains idle and the ports carry nothing, but they stay
# timed at the functional clocks, so that their wires to the west end of the
# south edge are kept short and buffered. Each scan input enters a lockup
# latch in u_head0, which the head's timing model times as a setup check at
# the falling edge, with no time borrowing. The inputs therefore keep 100 ps
# outside (2.0 ns on ring_clk), against 500 ps (2.5 ns) before the chains
# entered the heads first.
set scan_core_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core -max 100  $scan_core_inputs
set_input_delay  {*}$core -min 0    $scan_core_inputs

# Each output comes from the last flop of the top's segment, at the west end
# of the strip, about 200 um above its pin.
set_output_delay {*}$core -max 300  $scan_core_outputs
set_output_delay {*}$core -min 0    $scan_core_outputs
set_input_delay  {*}$ring -max 2000 [get_ports {scan_in[7]}]
set_input_delay  {*}$ring -min 0    [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max 2500 [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0    [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Resets and clock crossings
# ----------------------------------------------------------------------------

# Both reset pins are asynchronous and enter through three-stage synchronizers
# at each level, so they are bounded to one core period and have no hold check.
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
