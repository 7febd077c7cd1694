# ============================================================================
# head_core_shrunk.tcl : head copy with a core 12 um lower
# ============================================================================

read_db $::env(IN)
set block [ord::get_db_block]

set core [$block getCoreArea]
set smaller [odb::Rect]
$smaller init [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - 12000}]
$block setCoreArea $smaller

write_db $::env(OUT)
