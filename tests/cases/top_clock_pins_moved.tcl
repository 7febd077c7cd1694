# ============================================================================
# top_clock_pins_moved.tcl : top copy with clk and rst_n over head 3
# ============================================================================

read_db $::env(IN)
set block [ord::get_db_block]

# Two M5 tracks apart, 3 um inside the north-east corner
set die [$block getDieArea]
set right [ord::dbu_to_microns [$die xMax]]
set top   [ord::dbu_to_microns [$die yMax]]
foreach name {clk rst_n} offset {3.024 3.168} {
  place_pin -pin_name $name -layer M5 -location [list [expr {$right - $offset}] [expr {$top - 0.096}]] \
    -pin_size {0.024 0.192} -placed_status
}

write_db $::env(OUT)
