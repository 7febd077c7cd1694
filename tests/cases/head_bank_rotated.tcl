# ============================================================================
# head_bank_rotated.tcl : head copy with bank 1 mirrored
# ============================================================================

read_db $::env(IN)
set block [ord::get_db_block]

# Second bank from the west
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend banks [list [[$inst getBBox] xMin] $inst]
  }
}
set bank [lindex [lsort -integer -index 0 $banks] 1 1]

# Its pins now face the back of bank 2. The box is put back where it was,
# because a new orientation turns the macro about its origin.
set box [$bank getBBox]
set x [$box xMin]
set y [$box yMin]
$bank setPlacementStatus PLACED
$bank setOrient MY
$bank setLocation $x $y
$bank setPlacementStatus FIRM

write_db $::env(OUT)
