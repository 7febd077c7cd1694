# ============================================================================
# picture.tcl : layout picture of a placed or routed level
# ============================================================================

source flow/common.tcl

set stage $::env(PICTURE_STAGE)
load_design $stage

# Filler and tap cells would cover a routed level's picture, so they stay out
# of the picture's own DEF.
if {$stage eq "final"} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(FILLER|TAPCELL)} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
}
set def $build_dir/$stage.picture.def
write_def $def

set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt $vt_flavours {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
# KLayout takes relative LEF paths from the DEF's folder
foreach lef $macro_lefs {
  lappend lefs [file normalize $lef]
}

# The cell outlines and the M6 straps, which carry the partitions' supply pins
set grid_layer M6

# A routed level also shows its signal layers
set route_layers {}
if {$stage eq "final"} {
  lassign [split [string map {M {}} $signal_layers] -] low high
  for {set index $low} {$index <= $high} {incr index} {
    if {"M$index" ne $grid_layer} {
      lappend route_layers M$index
    }
  }
}

# Six pixels a micron for a placed level, kept to the die's aspect. A routed
# one is drawn 1200 pixels wide.
set die     [[ord::get_db_block] getDieArea]
set scale   6.0
if {$stage eq "final"} {
  set scale [expr {1200.0 / [ord::dbu_to_microns [$die dx]]}]
}
set width   [expr {int($scale * [ord::dbu_to_microns [$die dx]])}]
set height  [expr {int($scale * [ord::dbu_to_microns [$die dy]])}]
set picture $build_dir/$design.$stage.png
file delete $picture

exec klayout -b -r flow/picture.py -rd def_file=$def -rd lefs=[join $lefs " "] \
  -rd picture=$picture -rd width=$width -rd height=$height -rd grid_layer=$grid_layer \
  -rd route_layers=[join $route_layers " "]
if {![file exists $picture]} {
  error "picture: $picture was not written"
}
puts "picture: $picture"
