# ============================================================================
# head_pin_wrong_edge.tcl : head copy with scan_out[0] on the west edge
# ============================================================================

read_db $::env(IN)
set block [ord::get_db_block]

set bterm [$block findBTerm "scan_out\[0\]"]
set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
place_pin -pin_name "scan_out\[0\]" -layer M4 -location [list 0.096 $y] \
  -pin_size {0.192 0.024} -placed_status

write_db $::env(OUT)
