# ============================================================================
# top_channel_row.tcl : top copy with a placement row in the west channel
# ============================================================================

read_db $::env(IN)
set block [ord::get_db_block]

set row  [lindex [$block getRows] 0]
set site [$row getSite]
set core [$block getCoreArea]
set head [$block findInst u_head0]
set y [expr {[[$head getBBox] yMin] + 10 * [$site getHeight]}]
odb::dbRow_create $block channel_row $site [$core xMin] $y R0 HORIZONTAL 20 [$site getWidth]

write_db $::env(OUT)
