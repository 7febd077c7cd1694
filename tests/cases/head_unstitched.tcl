# ============================================================================
# head_unstitched.tcl : head copy with every scan input open
# ============================================================================

read_db $::env(IN)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  set input [$inst findITerm SI]
  if {$input ne "NULL" && [$input getNet] ne "NULL"} {
    $input disconnect
  }
}

write_db $::env(OUT)
