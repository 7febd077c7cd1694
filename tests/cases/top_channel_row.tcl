# ============================================================================
# top_channel_row.tcl : top copy with a row between heads 0 and 1
# ============================================================================

read_db $::env(IN)
set block [ord::get_db_block]

set row  [lindex [$block getRows] 0]
set site [$row getSite]
set head [$block findInst u_head0]
set y [expr {[[$head getBBox] yMin] + 10 * [$site getHeight]}]
set x [expr {[[$head getBBox] xMax] + [$site getWidth]}]
odb::dbRow_create $block channel_row $site $x $y R0 HORIZONTAL 20 [$site getWidth]

write_db $::env(OUT)
