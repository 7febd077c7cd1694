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

# The chain left ahead of the always-on registers runs whenever the head's
# clock does, in an off head too (0.13 mW a head in every workload, run 08b).
# Its links are made of the kit's delay cells, as at the top (see there).
set chain_delay_cells {
  {BUFx4_ASAP7_75t_L 28.9 2.36}
  {HB1xp67_ASAP7_75t_L 20.8 0.63}
  {HB2xp67_ASAP7_75t_L 37.6 0.77}
  {HB3xp67_ASAP7_75t_L 56.4 0.89}
  {HB4xp67_ASAP7_75t_L 77.1 1.01}
}
