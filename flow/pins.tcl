# ============================================================================
# pins.tcl : port queries and pin rows on a die edge
# ============================================================================

# Port names that match a regular expression, in bus order.
proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[regexp "^(${pattern})\$" $name]} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

# A one-bit bus may be written as a plain port.
proc bit_name {bus bit} {
  set block [ord::get_db_block]
  if {[$block findBTerm "${bus}\[$bit\]"] ne "NULL"} {
    return "${bus}\[$bit\]"
  }
  if {$bit == 0 && [$block findBTerm $bus] ne "NULL"} {
    return $bus
  }
  error "pins: no port for bit $bit of $bus"
}

proc port_exists {bus} {
  set block [ord::get_db_block]
  return [expr {[$block findBTerm $bus] ne "NULL" || [$block findBTerm "${bus}\[0\]"] ne "NULL"}]
}

proc bus_bits {bus low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names [bit_name $bus $bit]
  }
  return $names
}

proc bus_width {bus} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^(.*)\[[0-9]+\]$} [$bterm getName] -> base] && $base eq $bus} {
      incr count
    }
  }
  return $count
}

# Place ports in list order along one die edge, between two coordinates along
# that edge, on the tracks of the given layer. Tracks are taken from the
# database so that every pin lies on one.
proc place_pin_row {names edge layer_name from to} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set die   [$block getDieArea]
  set layer [$tech findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  set width [ord::dbu_to_microns [$layer getWidth]]
  set length 0.192

  if {$edge in {north south}} {
    set offset [ord::dbu_to_microns [lindex [$grid getGridPatternX 0] 0]]
    set pitch  [ord::dbu_to_microns [lindex [$grid getGridPatternX 0] 2]]
  } else {
    set offset [ord::dbu_to_microns [lindex [$grid getGridPatternY 0] 0]]
    set pitch  [ord::dbu_to_microns [lindex [$grid getGridPatternY 0] 2]]
  }

  set count [llength $names]
  if {$count == 0} {
    return
  }
  set first [expr {int(ceil(($from - $offset) / $pitch))}]
  set last  [expr {int(floor(($to - $offset) / $pitch))}]
  set tracks [expr {$last - $first + 1}]
  if {$tracks < $count} {
    error "pins: $count pins do not fit on $tracks $layer_name tracks of the $edge edge"
  }
  set step [expr {double($tracks) / $count}]

  set die_right [ord::dbu_to_microns [$die xMax]]
  set die_top   [ord::dbu_to_microns [$die yMax]]
  set index 0
  foreach name $names {
    set track [expr {$first + int(($index + 0.5) * $step)}]
    set along [expr {$offset + $track * $pitch}]
    switch $edge {
      north { set location [list $along [expr {$die_top - $length / 2}]]
              set size [list $width $length] }
      south { set location [list $along [expr {$length / 2}]]
              set size [list $width $length] }
      west  { set location [list [expr {$length / 2}] $along]
              set size [list $length $width] }
      east  { set location [list [expr {$die_right - $length / 2}] $along]
              set size [list $length $width] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location \
      -pin_size $size -placed_status
    incr index
  }
}

# Position of a placed pin along its edge.
proc pin_center {name} {
  set bpin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  return [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# Every port must have been given a place.
proc check_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing] > 0} {
    error "pins: no place for [llength $missing] ports: [lrange $missing 0 9]"
  }
}
