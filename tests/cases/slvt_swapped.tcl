# ============================================================================
# slvt_swapped.tcl : copy with every RVT cell swapped to SLVT
# ============================================================================

read_db $::env(IN)
set db [ord::get_db]
set block [ord::get_db_block]

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin]} {
    continue
  }
  set master [$db findMaster $twin]
  if {$master ne "NULL" && [$inst swapMaster $master]} {
    incr swapped
  }
}
puts "slvt case: $swapped cells swapped to SLVT"

write_db $::env(OUT)
