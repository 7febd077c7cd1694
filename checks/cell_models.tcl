# ============================================================================
# cell_models.tcl : ASAP7 cell models for Verilator from the Liberty
# ============================================================================

# The kit's own Verilog has RVT cells only, and Icarus rejects its sequential
# cells, so Verilator runs on models made from the Liberty functions instead.
yosys -import

set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(OUT)

# ----------------------------------------------------------------------------
# Logic, flip-flops and latches
# ----------------------------------------------------------------------------

set flavours {L R SL}
set seq_libs {}
foreach vt $flavours {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib*]]
    if {[llength $files] == 0} {
      error "cell models: no $group $vt Liberty in $platform/lib/NLDM"
    }
    read_liberty -ignore_miss_func [lindex $files 0]
    if {$group eq "SEQ"} {
      lappend seq_libs [lindex $files 0]
    }
  }
}
set modelled {}
foreach entry [split [string trim [tee -q -s result.string select -list =*]] "\n"] {
  if {[string first / $entry] < 0} {
    lappend modelled $entry
  }
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# read_liberty leaves out cells described by a statetable. Every ICG of the
# kit has the same one, so each becomes a wrapper of the own model of
# ICGx1_ASAP7_75t_R, after its table has been compared with that model.
set gate_table "L L L : - : L , L L H : - : H , L H L : - : H , L H H : - : H , H - - : - : N"
set wrappers {}
foreach path $seq_libs {
  set stream [open "|zcat -f $path"]
  set text [read $stream]
  close $stream
  foreach body [lrange [split [string map [list "\n  cell (" \x01] $text] \x01] 1 end] {
    set name [lindex [split $body ")"] 0]
    if {![string match ICG* $name]} {
      continue
    }
    if {![regexp {statetable \("CLK ENA SE", "IQ"\) \{\s*\\\s*table : "([^"]*)"} $body -> table]} {
      error "cell models: $name has no statetable on CLK, ENA and SE"
    }
    set table [string trim [regsub -all {\s+} [string map {\\ " " , " , "} $table] " "]]
    if {$table ne $gate_table} {
      error "cell models: $name has the table '$table'"
    }
    if {![regexp {state_function : "CLK & IQ"} $body]} {
      error "cell models: $name has another GCLK function"
    }
    if {$name ne "ICGx1_ASAP7_75t_R"} {
      lappend wrappers $name
    }
  }
}
if {[llength $wrappers] == 0} {
  error "cell models: no clock gates in the Liberty"
}

# ----------------------------------------------------------------------------
# Physical cells
# ----------------------------------------------------------------------------

# Taps, fillers and decaps have supply pins only and no Liberty cell
set physical {}
foreach vt $flavours {
  set stream [open $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
  set text [read $stream]
  close $stream
  foreach body [lrange [split [string map [list "\nMACRO " \x01] $text] \x01] 1 end] {
    set name [lindex [split $body "\n"] 0]
    set signals 0
    foreach line [split $body "\n"] {
      if {[regexp {^\s*PIN (\S+)} $line -> pin] && $pin ni {VDD VSS}} {
        incr signals
      }
    }
    if {$signals == 0 && $name ni $modelled} {
      lappend physical $name
    }
  }
}

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

write_verilog -noattr $out.tmp

set stream [open $out.tmp a]
puts $stream "\n// Clock gates of the kit as wrappers of ICGx1_ASAP7_75t_R"
foreach name $wrappers {
  puts $stream "module $name (GCLK, ENA, SE, CLK);"
  puts $stream "  output GCLK;\n  input ENA, SE, CLK;"
  puts $stream "  ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));"
  puts $stream "endmodule"
}
puts $stream "\n// Physical cells"
foreach name $physical {
  puts $stream "module $name;\nendmodule"
}
close $stream
file rename -force $out.tmp $out
puts "cell models: [llength $modelled] from the Liberty, [llength $wrappers] clock gates,\
      [llength $physical] physical cells"
