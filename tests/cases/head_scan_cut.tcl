# ============================================================================
# head_scan_cut.tcl : head netlist with one scan input tied low
# ============================================================================

set stream [open $::env(IN)]
set text [read $stream]
close $stream

# The first scan flop in the netlist
set first [string first "\n SDFH" $text]
if {$first < 0} {
  error "no scan flop in $::env(IN)"
}
set name [lindex [string range $text $first [expr {$first + 300}]] 1]
set pin [string first ".SI(" $text $first]
set end [string first ")" $text $pin]
set net [string range $text [expr {$pin + 4}] [expr {$end - 1}]]
set text [string replace $text [expr {$pin + 4}] [expr {$end - 1}] "1'b0"]

set stream [open $::env(OUT) w]
puts -nonewline $stream $text
close $stream
puts "head_scan_cut: SI of $name tied low instead of $net"
