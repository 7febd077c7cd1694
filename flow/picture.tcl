# ============================================================================
# picture.tcl : layout picture of a placed level
# ============================================================================

source flow/common.tcl

load_design 3_place

set def $build_dir/3_place.def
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

# Six pixels a micron, kept to the die's aspect
set die     [[ord::get_db_block] getDieArea]
set width   [expr {int(6 * [ord::dbu_to_microns [$die dx]])}]
set height  [expr {int(6 * [ord::dbu_to_microns [$die dy]])}]
set picture $build_dir/$design.place.png
file delete $picture

exec klayout -b -r flow/picture.py -rd def_file=$def -rd lefs=[join $lefs " "] \
  -rd picture=$picture -rd width=$width -rd height=$height -rd grid_layer=$grid_layer
if {![file exists $picture]} {
  error "picture: $picture was not written"
}
puts "picture: $picture"
