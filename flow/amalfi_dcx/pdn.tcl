# ============================================================================
# pdn.tcl : amalfi_dcx power grid from the M9 bumps down to the heads
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Die grid
# ----------------------------------------------------------------------------

# M1 to M6 as in the heads for the strip's cells, M7 straps over the whole
# die, and M8 and M9 meshes under the bumps.
define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 2.4   -pitch 8.0  -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 2.4   -pitch 8.0  -offset 2.0

# The default via arrays between M6 and M7 and between M8 and M9 break the
# cut spacing rules of the kit's deck, hence the explicit cut pitches.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Heads and ingress buffers
# ----------------------------------------------------------------------------

# Each head's supply pins are its M6 straps, which the M7 straps cross.
define_pdn_grid -name heads -voltage_domains CORE -macro -cells dcx_head \
  -halo {0.0 0.0 0.0 0.0}
add_pdn_connect -grid heads -layers {M6 M7} -cut_pitch {0.34 0.08}

# The register files' supply pins are M4 bars across the macro. Fed only by
# the core's M5 straps every 5.4 um, the node at a buffer's centre dropped
# 3.19% at full access against 1% at its pins (VDD, sign-off of run 05c). M5
# straps every 1.08 um over the macro, clear of its pin edge, and M6 straps
# every 2.7 um bring the M7 straps down to every bar.
define_pdn_grid -name buffers -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid buffers -layer M5 -width 0.12  -spacing 0.072 -pitch 1.08 -offset 2.0
add_pdn_stripe -grid buffers -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7  -offset 0.5
add_pdn_connect -grid buffers -layers {M4 M5}
add_pdn_connect -grid buffers -layers {M5 M6}
add_pdn_connect -grid buffers -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------

source flow/amalfi_dcx/bumps.tcl
