# ============================================================================
# scan_chains.tcl : scan chain lengths and inversions from netlists
# ============================================================================

# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

proc net_name {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} {
    set text [string range $text 1 end]
  }
  return $text
}

# Loads of every net as {instance pin}, and the nets on each instance's pins.
# A bus pin of a block gets one entry a bit, as PIN[bit].
proc read_netlist {path} {
  global loads pins cells
  array unset loads
  array unset pins
  array unset cells
  set stream [open $path]
  set text [read $stream]
  close $stream

  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^(module|endmodule|input|output|inout|wire)\M} $statement]} {
      continue
    }
    if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> target source]} {
      set name "assign [net_name $target]"
      set cells($name) assign
      set pins($name,A) [net_name $source]
      set pins($name,Y) [net_name $target]
      lappend loads([net_name $source]) [list $name A]
      continue
    }
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell name body]} {
      continue
    }
    set name [net_name $name]
    set cells($name) $cell
    foreach {match pin net} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
      set net [string trim $net]
      if {[string index $net 0] eq "\{"} {
        set bits [split [string trim $net "\{\} "] ","]
        set width [llength $bits]
        for {set index 0} {$index < $width} {incr index} {
          set bit_pin "$pin\[[expr {$width - 1 - $index}]\]"
          set bit_net [net_name [lindex $bits $index]]
          set pins($name,$bit_pin) $bit_net
          lappend loads($bit_net) [list $name $bit_pin]
        }
      } elseif {$net ne ""} {
        set pins($name,$pin) [net_name $net]
        lappend loads([net_name $net]) [list $name $pin]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

# The scan stages that a net feeds, through buffers and inverters, as
# {kind instance output_net inversions}. Functional loads are left out.
proc scan_loads {net chain inversions depth} {
  global loads pins cells
  set found {}
  if {$net eq "scan_out\[$chain\]"} {
    lappend found [list port scan_out $net $inversions]
  }
  if {$depth > 32 || ![info exists loads($net)]} {
    return $found
  }
  foreach load $loads($net) {
    lassign $load inst pin
    set cell $cells($inst)
    if {[regexp {^SDF[HL]x} $cell] && $pin eq "SI"} {
      lappend found [list flop $inst $pins($inst,QN) [expr {$inversions + 1}]]
    } elseif {[regexp {^DLLx} $cell] && $pin eq "D"} {
      lappend found [list latch $inst $pins($inst,Q) $inversions]
    } elseif {$cell eq "dcx_head" && $pin eq "scan_in\[$chain\]"} {
      lappend found [list block $inst $pins($inst,scan_out\[$chain\]) $inversions]
    } elseif {$pin ne "A"} {
      continue
    } elseif {[regexp {^(BUF|HB)} $cell] || $cell eq "assign"} {
      lappend found {*}[scan_loads $pins($inst,Y) $chain $inversions [expr {$depth + 1}]]
    } elseif {[regexp {^(INV|CKINV)} $cell]} {
      lappend found {*}[scan_loads $pins($inst,Y) $chain [expr {$inversions + 1}] [expr {$depth + 1}]]
    }
  }
  return $found
}

# Flops, latches and inversions of one chain. Each block instance adds the
# figures of its own chain from block_chains.
proc trace_chain {chain block_chains} {
  set net "scan_in\[$chain\]"
  set flops 0
  set latches 0
  set inversions 0
  set blocks {}
  set visited 0
  while 1 {
    set next [scan_loads $net $chain 0 0]
    if {[llength $next] != 1} {
      set what [expr {[llength $next] == 0 ? "ends" : "forks into [llength $next] stages"}]
      return [list broken "chain $chain $what at net $net after $flops flops"]
    }
    lassign [lindex $next 0] kind inst net step
    incr inversions $step
    switch $kind {
      flop  { incr flops }
      latch { incr latches }
      block {
        lassign [dict get $block_chains $chain] block_flops block_latches block_inversions
        incr flops $block_flops
        incr latches $block_latches
        incr inversions $block_inversions
        lappend blocks $inst
      }
      port  { return [list ok $flops $latches [expr {$inversions % 2}] $blocks] }
    }
    if {[incr visited] > 100000} {
      return [list broken "chain $chain loops"]
    }
  }
}

proc scan_flop_count {} {
  global cells
  set count 0
  foreach {inst cell} [array get cells] {
    if {[regexp {^SDF[HL]x} $cell]} {
      incr count
    }
  }
  return $count
}

# Every chain of one netlist, as chain -> {flops latches inversions}
proc trace_level {path label block_chains} {
  global cells
  read_netlist $path
  set chains {}
  set failed 0
  set own 0
  set all_blocks {}
  foreach {inst cell} [array get cells] {
    if {$cell eq "dcx_head"} {
      lappend all_blocks $inst
    }
  }
  set all_blocks [lsort -dictionary $all_blocks]
  for {set chain 0} {$chain < 8} {incr chain} {
    set result [trace_chain $chain $block_chains]
    if {[lindex $result 0] ne "ok"} {
      puts "$label [lindex $result 1]"
      set failed 1
      continue
    }
    lassign $result status flops latches inversions blocks
    if {$blocks ne $all_blocks} {
      puts "$label chain $chain runs through blocks [list $blocks], not [list $all_blocks]"
      set failed 1
      continue
    }
    set block_flops 0
    foreach inst $blocks {
      incr block_flops [lindex [dict get $block_chains $chain] 0]
    }
    incr own [expr {$flops - $block_flops}]
    dict set chains $chain [list $flops $latches $inversions]
    puts [format "%s chain %d  flops %5d  latches %2d  inverting %d  blocks %s" \
            $label $chain $flops $latches $inversions [expr {$blocks eq "" ? "-" : [join $blocks ,]}]]
  }
  set count [scan_flop_count]
  if {!$failed && $own != $count} {
    puts "$label [expr {$count - $own}] of $count scan flops are on no chain"
    set failed 1
  }
  return [list $failed $chains]
}

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

lassign $argv head_netlist top_netlist

lassign [trace_level $head_netlist dcx_head {}] failed head_chains
if {$top_netlist ne ""} {
  if {$failed} {
    puts "amalfi_dcx not traced, since the head's chains are broken"
    exit 1
  }
  lassign [trace_level $top_netlist amalfi_dcx $head_chains] failed top_chains
}
exit $failed
