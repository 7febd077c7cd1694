# ============================================================================
# head_chain_clock.tcl : head copy with a ring_clk flop on chain 0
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

proc latch_output {chain} {
  set block [ord::get_db_block]
  foreach iterm [[[$block findBTerm "scan_in\[$chain\]"] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D"} {
      return [[[$iterm getInst] findITerm Q] getNet]
    }
  }
  error "chain $chain has no lockup latch at its input"
}

# First flop of chain 7, on ring_clk, out of its chain
set ring_head [latch_output 7]
set moved [scan_input_on $ring_head]
set moved_flop [$moved getInst]
set moved_out [[$moved_flop findITerm QN] getNet]
set next [scan_input_on $moved_out]
$next disconnect
$next connect $ring_head

# and in at the head of chain 0, on clk
set core_head [latch_output 0]
set first [scan_input_on $core_head]
$first disconnect
$first connect $moved_out
$moved disconnect
$moved connect $core_head

write_db $::env(OUT)
