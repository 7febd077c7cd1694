# ============================================================================
# top_heads_swapped.tcl : top copy with u_head1 and u_head2 exchanged
# ============================================================================

read_db $::env(IN)
set block [ord::get_db_block]

set first  [$block findInst u_head1]
set second [$block findInst u_head2]
set first_place  [$first getLocation]
set second_place [$second getLocation]
foreach inst [list $first $second] place [list $second_place $first_place] {
  $inst setPlacementStatus PLACED
  $inst setLocation {*}$place
  $inst setPlacementStatus FIRM
}

write_db $::env(OUT)
