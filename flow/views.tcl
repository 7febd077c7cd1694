# ============================================================================
# views.tcl : abstract and one-corner timing model of a placed level
# ============================================================================

source flow/common.tcl

# One corner a session: with both loaded, the fast model would get the slow
# clock-to-output and hide hold misses at the top.
set corner $::env(CORNER)
load_design 3_place [list $corner]

# Without set_driving_cell, which would add the port driver to every arc
read_constraints -without_driving_cell

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

set views $build_dir/views
file mkdir $views

write_timing_model -library_name ${design}_$corner -cell_name $design \
  $views/${design}_$corner.lib.tmp
file rename -force $views/${design}_$corner.lib.tmp $views/${design}_$corner.lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Before routing some signal layers are still empty. Each routing layer of the
# level is obstructed whole, so that the top routes over the block only above
# its top layer. The obstructions stay out of the saved database.
if {$corner eq "WC"} {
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
}
