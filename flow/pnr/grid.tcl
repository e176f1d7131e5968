read_db $::env(PNR_IN)

# the top's own cells are not placed before global placement, so the grid's
# database keeps only the partitions and the power grid
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "grid: $removed unplaced cells taken out"

write_db $::env(PNR_OUT)
write_def $::env(PNR_DEF)
