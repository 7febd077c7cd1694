# ============================================================================
# setup.tcl : amalfi_dcx settings by stage
# ============================================================================

set design amalfi_dcx

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set clock_period_ps      1000
# The head's RTL is parsed with the top's, so its bank macro must be known
# too, although the head itself stays a black box.
set synth_black_boxes    {fakeregfile_64x64 fakeram_256x128}
set synth_hard_blocks    {dcx_head}
set clock_gate_min_flops 4

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set head_views build/dcx_head/views
set macro_lefs [list $::env(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $head_views/dcx_head.lef]
set macro_libs [dict create]
foreach corner {WC TC BC} {
  dict set macro_libs $corner [list $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
    $head_views/dcx_head_$corner.lib]
}

# The kit gives M8 and M9 no resistance, which the grid analysis needs.
set layer_resistance {M8 8.4e-3 M9 8.9e-3}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set head_channel 10.0
set core_margin  1.08
set pin_layer_vertical   M5
set pin_layer_horizontal M4

# Bumps: VDD on a 50 um pitch, VSS on the same pitch offset by half of it
set bump_pitch   50.0
set bump_pad     16.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains 0 to 6 shift on clk and chain 7 on ring_clk. The heads' lockup latches
# take each chain over from the top's segment.
set scan_chains 8
set scan_lockup 0

# ----------------------------------------------------------------------------
# Placement and routing layers
# ----------------------------------------------------------------------------

set signal_layers  M2-M7
set clock_layers   M4-M7
set place_density  0.55
# Global route used 8.3% of the top's resources with no overflow, so
# routability-driven placement only inflated the cells (by 40%) and once
# diverged (GPL-0307).
set place_routability_driven 0

# Incremental global routing stopped the repair after the top's first route
# with GRT-0228 (an edge usage of 65535, run 06), so the top repairs on the
# first route's parasitics and is then routed again whole.
set grt_incremental_repair 0
