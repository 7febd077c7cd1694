# ============================================================================
# head_chain_end_sync.tcl : head copy ending chain 0 on a first stage
# ============================================================================

read_db $::env(IN)
set block [ord::get_db_block]

proc scan_input_on {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  error "no scan input directly on [$net getName]"
}

# Take the core reset synchronizer's first stage out of its chain
set first [$block findInst u_aon.u_rst_core.stage_first_reg]
if {$first eq "NULL"} {
  error "no u_aon.u_rst_core.stage_first_reg"
}
set before [[$first findITerm SI] getNet]
set after  [[$first findITerm QN] getNet]
set next   [scan_input_on $after]
$next disconnect
$next connect $before
[$first findITerm SI] disconnect

# and put it last on chain 0, in front of scan_out[0]
set port [$block findBTerm "scan_out\[0\]"]
set end [$port getNet]
$port disconnect
[$first findITerm SI] connect $end
$port connect $after

write_db $::env(OUT)
