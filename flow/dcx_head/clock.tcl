# ============================================================================
# clock.tcl : dcx_head clock tree settings
# ============================================================================

# Each bank's clock pin is the only load of its own gate, so no bank clock is
# taken off the tree. The gates are balanced with the others after it.
set macro_clock_pins {}

# A BUFx12 tree in the flops' LVT
set cts_options {
  -root_buf BUFx12_ASAP7_75t_L
  -buf_list BUFx12_ASAP7_75t_L
  -sink_clustering_enable
  -apply_ndr none
}

# Hold buffers allowed, as a share of the instances
set hold_buffer_percent 20
