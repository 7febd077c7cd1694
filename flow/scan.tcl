# ============================================================================
# scan.tcl : scan flip-flop swap and test enables of clock gates
# ============================================================================

# Every DFFHQN becomes the SDFH of the same drive and flavour. The stock scan
# replacement fails on this kit, so the swap is done here on the database.
# SDFH has only QN, like DFFHQN, so the function is unchanged, but each scan
# stage inverts the shifted bit, which the shift simulation must expect.
proc swap_scan_flops {} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [$block findNet scan_en]
  if {$scan_enable eq "NULL"} {
    error "scan: no scan_en net"
  }

  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFFASR} $name]} {
      error "scan: [$inst getName] has an asynchronous reset and no scan twin"
    }
    if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $name -> drive suffix]} {
      continue
    }
    # swapMaster needs equal pin lists, so the scan flop is a new instance
    # that takes over the name and the nets of the old one.
    set scan_master [$db findMaster SDFHx${drive}_$suffix]
    set name  [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    if {$group ne "NULL"} {
      $group addInst $scan_flop
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped to SDFH"
  return $swapped
}

# Synthesis ties the test enable of the clock gates that it inserts low. They
# get the test enable of the gates written in the RTL, so that every flop
# shifts whatever its functional enable is.
proc connect_gate_test_enables {} {
  set block [ord::get_db_block]
  set tied {}
  array set loads {}
  foreach inst [$block getInsts] {
    if {![string match "ICG*" [[$inst getMaster] getName]]} {
      continue
    }
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    set driver ""
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [[$iterm getInst] getMaster]
        }
      }
    }
    if {$driver ne "" && [string match "TIELO*" [$driver getName]]} {
      lappend tied $enable
    } elseif {$net ne "NULL"} {
      incr loads([$net getName])
    }
  }
  if {[llength $tied] == 0} {
    return 0
  }

  # The RTL gates' common test enable is the net with most gate loads
  set test_enable ""
  set most 0
  foreach name [array names loads] {
    if {$loads($name) > $most} {
      set most $loads($name)
      set test_enable $name
    }
  }
  if {$test_enable eq ""} {
    error "scan: no test enable found for [llength $tied] inserted clock gates"
  }
  set net [$block findNet $test_enable]
  foreach enable $tied {
    $enable disconnect
    $enable connect $net
  }
  puts "scan: [llength $tied] inserted clock gates take their test enable from $test_enable"
  return [llength $tied]
}

# ----------------------------------------------------------------------------
# Chain stitching by location
# ----------------------------------------------------------------------------

# The clock port behind a clock pin, through buffers, inverters and gates.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match "ICG*" $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm ""
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} {
          set iterm $candidate
        }
      }
    } else {
      return ""
    }
  }
  return ""
}

# The last block's scan output as the start of the level's own segment. The
# port comes off it, with any buffer that synthesis put between the two.
proc chain_end {inst chain port} {
  set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
  if {$net eq "NULL"} {
    error "scan: [$inst getName]/scan_out\[$chain\] is not connected"
  }
  set port_net [$port getNet]
  $port disconnect
  if {$port_net eq $net} {
    $net rename "[string map {. _} [$inst getName]]_scan_out_$chain"
  }
  # Buffers that placement put between the two go
  set buffers {}
  set walk $port_net
  set pins 1
  while {$walk ne "NULL" && $walk ne $net} {
    set driver ""
    foreach iterm [$walk getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]] ||
        [llength [$walk getITerms]] != $pins} {
      error "scan: [$port getName] is not driven from [$inst getName]/scan_out\[$chain\] through buffers alone"
    }
    lappend buffers $driver $walk
    set walk [[$driver findITerm A] getNet]
    set pins 2
  }
  foreach {buffer buffer_net} $buffers {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $buffer_net
  }
  return $net
}

proc output_net {inst pin chain} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_chain${chain}_[$inst getId]"]
    $iterm connect $net
  }
  return $net
}

# Chains 0 to count-2 take the flops clocked from core_clock in bands of
# rising y, the last chain takes those clocked from ring_clock. Without
# hardened blocks each chain runs from scan_in[k], optionally through a lockup
# latch, west to east to scan_out[k]. With them, the RTL already wires
# scan_in[k] through the blocks in turn to scan_out[k], and the level's own
# segment goes between the last block's scan_out[k] and the port. It then
# runs east to west, from the last block, which is in the east. No chain ends
# on the first stage of a synchronizer.
proc stitch_scan_chains {count core_clock ring_clock lockup hops} {
  set db    [ord::get_db]
  set block [ord::get_db_block]

  set core {}
  set ring {}
  foreach inst [$block getInsts] {
    if {![string match "SDFH*" [[$inst getMaster] getName]]} {
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    if {$root eq $core_clock} {
      lappend core [list $inst $x $y]
    } elseif {$root eq $ring_clock} {
      lappend ring [list $inst $x $y]
    } else {
      error "scan: [$inst getName] is clocked from '$root', which no chain serves"
    }
  }

  set direction [expr {[llength $hops] > 0 ? "-decreasing" : "-increasing"}]
  set core [lsort -integer -index 2 $core]
  set bands [expr {$count - 1}]
  set chains {}
  for {set band 0} {$band < $bands} {incr band} {
    set first [expr {$band * [llength $core] / $bands}]
    set last  [expr {($band + 1) * [llength $core] / $bands - 1}]
    lappend chains [lsort -integer $direction -index 1 [lrange $core $first $last]]
  }
  lappend chains [lsort -integer $direction -index 1 $ring]

  set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
  set chain 0
  set lengths {}
  foreach flops $chains {
    set flops [lmap entry $flops {lindex $entry 0}]
    set end [lindex $flops end]
    if {[llength $flops] > 1 && [regexp {\.(meta|stage_first)(\[[0-9]+\])?_reg$} [$end getName]]} {
      set flops [lreplace $flops end-1 end $end [lindex $flops end-1]]
    }

    set port [$block findBTerm "scan_out\[$chain\]"]
    if {[llength $hops]} {
      set previous [chain_end [$block findInst [lindex $hops end]] $chain $port]
    } else {
      set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    }
    if {$lockup && [llength $flops] > 0} {
      set first [lindex $flops 0]
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$first findITerm CLK] getNet]
      lassign [$first getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      set previous [output_net $latch Q $chain]
    }
    foreach flop $flops {
      [$flop findITerm SI] connect $previous
      set previous [output_net $flop QN $chain]
    }
    $port connect $previous
    lappend lengths [llength $flops]
    incr chain
  }

  # Tie cells left without loads by the stitching
  foreach inst [$block getInsts] {
    if {![regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
  puts "scan: chains of $lengths flops"
}
