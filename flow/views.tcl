# ============================================================================
# views.tcl : abstract and one-corner timing model of a level
# ============================================================================

source flow/common.tcl
source flow/pnr.tcl

# One corner a session: with both loaded, the fast model would get the slow
# clock-to-output and hide hold misses at the top.
set corner $::env(CORNER)
set stage  $::env(VIEW_STAGE)
load_design $stage [list $corner]

# A placed level gives ideal-clock views for early checks. A routed one gives
# the hand-off views, on its extracted parasitics and its built tree.
set routed [expr {$stage eq "final"}]
if {$routed} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
}

# Without set_driving_cell, which would add the port driver to every arc
read_constraints -without_driving_cell

set_routing_layers -signal $signal_layers -clock $clock_layers
if {$routed} {
  read_spef $build_dir/final.spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

set views $build_dir/views
file mkdir $views

write_timing_model -library_name ${design}_$corner -cell_name $design \
  $views/${design}_$corner.lib.tmp
file rename -force $views/${design}_$corner.lib.tmp $views/${design}_$corner.lib

# Mean insertion delay of each clock at its registers, which the top's tree
# allows for at the block's clock pins. The model's clock-tree-path arcs do
# not serve, since they span far more than the tree (4 ns on the placed head).
set channel [open $views/${design}_$corner.clock.tmp w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $channel "$name [format %.1f [mean_clock_arrival $name $corner]]"
}
close $channel
file rename -force $views/${design}_$corner.clock.tmp $views/${design}_$corner.clock
foreach line [clock_statistics] {
  puts "clock: $line"
}

if {$corner ne "WC"} {
  exit
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Before routing some signal layers are still empty. Each routing layer of the
# level is obstructed whole, so that the top routes over the block only above
# its top layer. The obstructions stay out of the saved database.
set block [ord::get_db_block]
set die   [$block getDieArea]
set tech  [ord::get_db_tech]
lassign [split $signal_layers -] low high
set bottom [[$tech findLayer M1] getRoutingLevel]
set top    [[$tech findLayer $high] getRoutingLevel]
foreach layer [$tech getLayers] {
  set routing_level [$layer getRoutingLevel]
  if {$routing_level >= $bottom && $routing_level <= $top} {
    odb::dbObstruction_create $block $layer \
      [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
}
write_abstract_lef -bloat_occupied_layers $views/$design.lef.tmp
file rename -force $views/$design.lef.tmp $views/$design.lef

# ----------------------------------------------------------------------------
# Netlist, parasitics and constraints of the routed level
# ----------------------------------------------------------------------------

if {$routed} {
  file copy -force $build_dir/final.v $views/$design.v
  file copy -force $build_dir/final.spef $views/$design.spef
  file copy -force $::env(SDC) $views/$design.sdc
}
