# ============================================================================
# eco.tcl : dcx_head routed ECO settings
# ============================================================================

set eco_setup_margin 5
set eco_hold_margin  8

# Flip-flop clock pins over this slew at the slow corner get a buffer at
# their centroid. A leaf behind slot 0's word1 gate drove flip-flops 48 um
# away at 61.1 ps against 60 ps at TT and 64.2 ps at the slow corner (run
# 15), so the slow corner reads only about 5% more than TT here too.
set clock_pin_slew   62.0

# A second round repairs the slew of hold buffers whose wires came out long
# once the first round's router had to route every net again (run 14: five
# pins at up to 397 ps against 320 ps).
set eco_rounds       2

# ----------------------------------------------------------------------------
# Bank clock pins
# ----------------------------------------------------------------------------

# Each bank's clock pin is its gate's only load, which the tree builder skips,
# and the ICGx1 drove it at 385 to 452 ps of slew against the 320 ps limit. A
# BUFx12 beside the pin drives it.
proc eco_edits {} {
  set index 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
      continue
    }
    set pin [$inst findITerm clk]
    set driver [driver_inst [$pin getNet]]
    if {![string match ICG* [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$pin getAvgXY] found x y
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets [[$pin getNet] getName]] \
      -load_pins [get_pins [$inst getName]/clk] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name bank_clock_buffer_$index -net_name bank_clock_$index
    incr index
  }
  puts "eco: $index bank clock pins buffered"
}
