# ============================================================================
# head_layers_setting.tcl : head settings copy routing signals up to M7
# ============================================================================

set source [open flow/dcx_head/setup.tcl]
set text [read $source]
close $source

if {[regsub -line {^(set signal_layers\s+)M([0-9]+)-M6$} $text {\1M\2-M7} text] != 1} {
  error "no signal_layers line ending at M6 in flow/dcx_head/setup.tcl"
}
file mkdir [file dirname $::env(OUT)]
set copy [open $::env(OUT) w]
puts -nonewline $copy $text
close $copy
