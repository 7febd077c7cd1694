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
    set name [$inst getName]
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
