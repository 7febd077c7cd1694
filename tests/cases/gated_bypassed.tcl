# ============================================================================
# gated_bypassed.tcl : copy with the largest clock gates bypassed
# ============================================================================

read_db $::env(IN)
set block [ord::get_db_block]

proc flop_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr count
    }
  }
  return $count
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match "ICG*" [[$inst getMaster] getName]]} {
    set output [[$inst findITerm GCLK] getNet]
    if {$output ne "NULL"} {
      lappend gates [list [flop_loads $output] $inst]
    }
  }
}

# Every load of a bypassed gate moves onto the gate's own clock input,
# until at least 400 flops run on an ungated clock
set moved 0
foreach entry [lsort -integer -decreasing -index 0 $gates] {
  lassign $entry count gate
  if {$moved >= 400} {
    break
  }
  set clock  [[$gate findITerm CLK] getNet]
  set output [[$gate findITerm GCLK] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $clock
    }
  }
  incr moved $count
}
puts "gated case: $moved flops moved off their clock gates"

write_db $::env(OUT)
