# ============================================================================
# finish.tcl : fill, final database, netlist and GDS
# ============================================================================

source flow/common.tcl
source flow/pnr.tcl

load_design 5_3_eco
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_constraints

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Filler only: decap cells added after routing can break spacing to wires.
set fill_cells {}
foreach vt $vt_flavours {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# Every site of every row must hold a cell, taps included.
proc row_gaps {} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth]]
  }
  set spans {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      foreach row $rows {
        set y [lindex $row 0]
        if {$y >= [$box yMin] && $y < [$box yMax]} {
          dict lappend spans $y [list [$box xMin] [$box xMax]]
        }
      }
    } else {
      dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set gaps 0
  foreach row $rows {
    lassign $row y x_min x_max site
    set x $x_min
    if {[dict exists $spans $y]} {
      foreach span [lsort -integer -index 0 [dict get $spans $y]] {
        lassign $span left right
        if {$right <= $x_min || $left >= $x_max} {
          continue
        }
        if {$left - $x >= $site} {
          incr gaps
        }
        set x [expr {max($x, $right)}]
      }
    }
    if {$x_max - $x >= $site} {
      incr gaps
    }
  }
  return $gaps
}

set gaps [row_gaps]
puts "fill: $gaps unfilled gaps"
if {$gaps > 0} {
  error "fill: $gaps gaps in the rows"
}

# ----------------------------------------------------------------------------
# Final database and netlist
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so the database and DEF are written
# first.
save_stage final
write_def $build_dir/final.def
write_verilog $build_dir/final.v

extract_routed $build_dir/final.spef
report_stage final
report_clocks final

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
set gds_files {}
foreach vt $vt_flavours {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  lappend gds_files $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
foreach lef $macro_lefs {
  lappend lefs [file normalize $lef]
}

# The kit's fake SRAMs have no layout and stay black boxes. A hardened block
# brings its own GDS from its build folder.
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[$master isBlock] && ![string match fake* $name]} {
      lappend gds_files [file normalize build/$name/final.gds]
    }
  }
}

exec klayout -b -r flow/stream.py -rd tech_file=$platform/KLayout/asap7.lyt \
  -rd def_file=$build_dir/final.def -rd design=$design -rd lefs=[join $lefs " "] \
  -rd gds_files=[join $gds_files " "] -rd allow_empty=fake(ram|regfile)_.* \
  -rd gds_file=$build_dir/final.gds >@ stdout 2>@ stderr
