read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set file [open $::env(VIEWS_TERMINALS) w]
puts $file "block [$block getName] units [$block getDbUnitsPerMicron]"
puts $file "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set type [expr {$net eq "NULL" ? "NONE" : [$net getSigType]}]
  puts $file "terminal [$bterm getName] [$bterm getIoType] $type"
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $file "box [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
puts $file "end"
close $file
