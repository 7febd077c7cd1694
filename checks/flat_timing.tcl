# ============================================================================
# flat_timing.tcl : one mode and corner of both levels, flat
# ============================================================================

set mode     $::env(MODE)
set corner   $::env(CORNER)
set out      $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/asap7

set result [open $out/result.txt w]
proc record {key value} {
  set ::result_values($key) $value
  puts $::result "$key $value"
  flush $::result
  puts "flat: $key $value"
}
record mode $mode
record corner $corner

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Same releases as the flow's cell_libraries. STA-1111 is the fast SIMPLE
# library's extra XOR and half-adder arcs, STA-1212 the kit's known arc.
suppress_msg 1111 1212

set pvt [dict get {WC SS BC FF} $corner]
foreach vt {L R SL} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                           SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${pvt}_nldm_$release
  }
}

# The SRAMs have a typical view only, which serves both corners under the
# 10% derates of the constraints
set srams {fakeram_256x128 fakeregfile_64x64}
foreach sram $srams {
  read_liberty $platform/lib/NLDM/$sram.lib
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# The top's netlist holds the heads as instances of a module that only the
# head's netlist defines, so no head Liberty may be read here.
read_verilog $::env(HEAD_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design amalfi_dcx

set heads {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "dcx_head"} {
    lappend heads [get_full_name $cell]
  }
}
record heads [llength $heads]
record head_instances [join $heads ,]

proc owner {pin} {
  set name [get_full_name $pin]
  foreach head $::heads {
    if {[string match $head/* $name]} {
      return $head
    }
  }
  return top
}

proc path_class {start end} {
  set from [owner $start]
  set to   [owner $end]
  if {$from ne $to} {
    return across
  }
  return [expr {$to eq "top" ? "top" : "head"}]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

proc read_parasitics {} {
  if {[file readable $::env(TOP_SPEF)]} {
    read_spef $::env(TOP_SPEF)
  }
  if {[file readable $::env(HEAD_SPEF)]} {
    foreach head $::heads {
      read_spef -path $head $::env(HEAD_SPEF)
    }
  }
}

read_parasitics
record top_spef [expr {[file readable $::env(TOP_SPEF)] ? "read" : "missing"}]
record head_spef [expr {[file readable $::env(HEAD_SPEF)] ? "read" : "missing"}]

# ============================================================================
# Constraints
# ============================================================================

# The top's port budgets count from the mean clock arrival at its own
# registers, as in its sign-off with the heads as macros. at_mean_arrival
# would take the heads' registers into the mean here, so a copy of the file
# calls top_mean_arrival instead.
proc top_register {pin} {
  expr {[owner $pin] eq "top" && [[[$pin instance] cell] name] ni $::srams}
}

# OpenSTA disables the rising arc of an ICG whose SE is held at 1, so in
# shift every register behind a gate would go unclocked. SE is held at 0
# there instead. The rising arc has no condition, so the clock is timed the
# same, and the enable's gating check is timed as well. The port budgets
# measure the tree, so this comes before their first arrival.
proc release_gates {} {
  suppress_msg 1521
  set held {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
    set enable [get_pins [get_full_name $cell]/SE]
    if {[sta::pin_sim_logic_value $enable] eq "1"} {
      lappend held $enable
    }
  }
  if {[llength $held]} {
    set_case_analysis 0 $held
  }
  incr ::gates_released [llength $held]
}
set gates_released 0

# The mean of the top's registers, and the rising register nearest it at
# every corner, as at_mean_arrival ranks them
proc top_mean_arrival {clock} {
  release_gates
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    return [list -clock $name]
  }
  set times {}
  dict for {pin corners} $pins {
    if {[top_register $pin]} {
      dict for {corner_name time} $corners {
        dict lappend times $corner_name $time
      }
    }
  }
  set top_means [dict map {corner_name values} $times {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
  }]

  set ranked {}
  dict for {pin corners} $pins {
    if {![top_register $pin]} {
      continue
    }
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} {
      continue
    }
    set off 0
    dict for {corner_name time} [dict get $rising $name] {
      set off [expr {max($off, abs($time - [dict get $top_means $corner_name]))}]
    }
    lappend ranked [list $off [get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    error "top_mean_arrival: no top register reached by $name on a rising edge"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  record reference_$name $label
  return [list -clock $name -reference_pin $pin]
}

# The arrival helpers propagate the clocks and measure them only once the
# tree is declared built
set ::clock_tree_built 1

set sdc constraints/amalfi_dcx.$mode.sdc
set channel [open $sdc]
set text [read $channel]
close $channel
set calls [regsub -all {\[at_mean_arrival } $text {[top_mean_arrival } text]
set flat_sdc $out/amalfi_dcx.$mode.flat.sdc
set channel [open $flat_sdc w]
puts -nonewline $channel $text
close $channel
record mean_arrival_calls $calls

# Names that match nothing would leave paths unconstrained
sta::redirect_string_begin
set failed [catch {read_sdc $flat_sdc} message]
set messages [sta::redirect_string_end]
puts $messages
if {$failed} {
  puts "flat: read_sdc stopped: $message"
  exit 1
}
record sdc_unmatched [regexp -all -line {^.*(Warning:? 36[6-9]|not found).*$} $messages]

# The bank derate (10%, typical view only) stands in the head's constraints
# alone. Its other derates equal the top's.
set derates 0
set channel [open constraints/dcx_head.$mode.sdc]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*set_timing_derate\M.*get_lib_cells} $line]} {
    puts "flat: from the head's constraints: $line"
    eval $line
    incr derates
  }
}
close $channel
record head_derates $derates

set_propagated_clock [all_clocks]

release_gates
record gates_released $gates_released

# The constraints set port loads, which are timed right only once the SPEF
# is read again
read_parasitics

if {[info exists ::env(FLAT_CASE)] && $::env(FLAT_CASE) ne ""} {
  record case [file rootname [file tail $::env(FLAT_CASE)]]
  source $::env(FLAT_CASE)
}

# ============================================================================
# Annotation and constrained endpoints
# ============================================================================

sta::redirect_file_begin $out/unannotated.rpt
report_parasitic_annotation -report_unannotated
sta::redirect_file_end
set channel [open $out/unannotated.rpt]
set text [read $channel]
close $channel
if {[regexp {Found (\d+) partially unannotated drivers} $text -> count]} {
  record partially_unannotated $count
}

# A driver whose net has no load has no wire to extract: the clock tree's
# dummy loads and unread inputs such as pl*_eol. Only loaded drivers count,
# and one that can't be traced counts as loaded.
proc driver_loads {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return 0
    }
  } else {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      return 1
    }
  }
  expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}
}

if {[regexp {Found (\d+) unannotated drivers} $text -> count]} {
  set lines [split $text \n]
  set first [lsearch -regexp $lines {^Found \d+ unannotated}]
  set next  [lsearch -start [expr {$first + 1}] -regexp $lines {^Found}]
  set loaded 0
  set unloaded 0
  foreach name [lrange $lines $first+1 [expr {$next < 0 ? "end" : $next - 1}]] {
    set name [string trim $name]
    if {$name eq ""} {
      continue
    }
    if {[catch {driver_loads $name} loads] || $loads > 0} {
      incr loaded
    } else {
      incr unloaded
    }
  }
  if {$loaded + $unloaded != $count} {
    error "unannotated drivers: $count reported, [expr {$loaded + $unloaded}] read"
  }
  record unannotated $loaded
  record unannotated_unloaded $unloaded
}

# An endpoint that check_setup lists counts as bounded when its worst path
# is a set_max_delay, as from the asynchronous reset ports.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set text [sta::redirect_string_end]
set channel [open $out/check_setup.rpt w]
puts $channel $text

set unconstrained 0
set bounded 0
set other_warnings 0
set listing ""
set loops 0
foreach line [split $text \n] {
  if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoint} $line]} {
    set listing unconstrained
  } elseif {[regexp {^Warning: There (is|are) (\d+) combinational loop} $line -> verb count]} {
    set listing ""
    set loops $count
  } elseif {[regexp {^Warning:} $line]} {
    set listing ""
    incr other_warnings
  } elseif {$listing eq "unconstrained" && [regexp {^\s+(\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    set ends [expr {$pin eq "" ? {} : [find_timing_paths -path_delay max -to $pin]}]
    if {[llength $ends] && [[lindex $ends 0] is_path_delay]} {
      puts $channel "bounded by set_max_delay: $name"
      incr bounded
    } else {
      puts $channel "unconstrained: $name"
      incr unconstrained
    }
  }
}
close $channel
record unconstrained $unconstrained
record bounded_by_max_delay $bounded
record loops $loops
record check_setup_other $other_warnings

# ============================================================================
# Slack
# ============================================================================

# The worst path to every endpoint, sorted. Each class keeps its first one,
# so the classes stay in order of slack:
# top, inside one head, or across the boundary (ports, top and heads, or two
# heads). The paths are reported only after the list is read, because a
# report frees the path ends that find_timing_paths returned.
close [open $out/paths.rpt w]
foreach {check side} {setup max hold min} {
  set ends [find_timing_paths -path_delay $side -sort_by_slack \
    -group_path_count 1000000 -endpoint_path_count 1]
  record ${check}_endpoints [llength $ends]
  set worst {}
  foreach path_end $ends {
    set end   [$path_end pin]
    set start [[[$path_end path] start_path] pin]
    set class [path_class $start $end]
    if {![dict exists $worst $class]} {
      dict set worst $class [list [expr {[$path_end slack] * 1e12}] $end $start]
    }
  }
  unset ends

  set first 1
  dict for {class entry} $worst {
    lassign $entry slack end start
    if {$first} {
      record ${check}_slack_ps [format %.1f $slack]
      record ${check}_class $class
      record ${check}_end [get_full_name $end]
      record ${check}_start [get_full_name $start]
      set first 0
    }
    record ${check}_${class}_ps [format %.1f $slack]
    record ${check}_${class}_end [get_full_name $end]
    sta::redirect_file_append_begin $out/paths.rpt
    puts "# $check, worst $class path"
    report_checks -path_delay $side -to $end -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1
    sta::redirect_file_end
  }
}

# ----------------------------------------------------------------------------
# Clock arrival at each level's registers
# ----------------------------------------------------------------------------

foreach clock [all_clocks] {
  lassign [::clock_arrival::measure $clock] name pins means
  set times {}
  dict for {pin corners} $pins {
    if {[[[$pin instance] cell] name] in $srams} {
      continue
    }
    dict lappend times [owner $pin] [lindex [dict values $corners] 0]
  }
  dict for {group values} $times {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values] * 1e12}]
    record arrival_${name}_$group [format %.1f $mean]
  }
}

# Each head's offset from the top's mean, and the spread of the registers
# that the top's ports reach in one stage of logic, in either level
set port_registers {}
set control_ports {clk ring_clk rst_n ring_rst_n scan_en test_mode}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $control_ports} {
    lappend inputs $port
  }
}
set port_pins {}
foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  lappend port_pins [$path_end pin]
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
                    -endpoint_path_count 1] {
  lappend port_pins [[[$path_end path] start_path] pin]
}
foreach pin $port_pins {
  if {[catch {$pin instance} instance] || $instance eq "NULL" || $instance eq ""} {
    continue
  }
  dict set port_registers [get_full_name $instance] $instance
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![info exists ::result_values(arrival_${name}_top)]} {
    continue
  }
  foreach head $heads {
    if {[info exists ::result_values(arrival_${name}_$head)]} {
      record offset_${name}_$head [format %.1f [expr {$::result_values(arrival_${name}_$head) -
                                                       $::result_values(arrival_${name}_top)}]]
    }
  }
  set arrivals {}
  dict for {label instance} $port_registers {
    if {[[$instance cell] name] in $srams || [string match ICG* [[$instance cell] name]]} {
      continue
    }
    foreach pin [get_pins -quiet [get_full_name $instance]/CLK] {
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {[dict exists $rising $name]} {
        lappend arrivals [list [expr {[lindex [dict values [dict get $rising $name]] 0] * 1e12}] $label]
      }
    }
  }
  if {[llength $arrivals]} {
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] early early_name
    lassign [lindex $arrivals end] late late_name
    record port_registers_$name [llength $arrivals]
    record port_spread_${name}_ps [format %.1f [expr {$late - $early}]]
    record port_early_$name "[format %.1f $early] $early_name"
    record port_late_$name "[format %.1f $late] $late_name"
  }
}

record done 1
close $result
