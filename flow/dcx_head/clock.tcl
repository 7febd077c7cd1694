# ============================================================================
# clock.tcl : dcx_head clock tree settings
# ============================================================================

# Bank clock pins, hung on the register tree after it is built
set macro_clock_pins {fakeram_256x128 clk}

# A BUFx12 tree in the flops' LVT. Level balancing keeps the branches behind
# the root gate and the unit gates in step with the always-on branch.
set cts_options {
  -root_buf BUFx12_ASAP7_75t_L
  -buf_list BUFx12_ASAP7_75t_L
  -balance_levels
  -sink_clustering_enable
  -apply_ndr none
}
