source [file dirname [info script]]/setup.tcl
read_db $::env(PNR_IN)
read_sdc $::env(PNR_SDC)
source $platform/setRC.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG*}
set_routing_layers -signal M2-$::env(PNR_TOP_LAYER) -clock M2-$::env(PNR_TOP_LAYER)

# a buffer at every port that reaches a partition pin or logic
# buffer_ports leaves a port alone when its net ends on a partition pin, so
# such a port drove the pin across the core with no cell to repair the wire
# (427 ps of slew at SS on est_data[34] in a trial top). Each port gets a
# BUFx4 beside it instead.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set core [$block getCoreArea]
set count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in {clk ring_clk}} {
    continue
  }
  set buffered 1
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 0
    }
  }
  if {$buffered && [llength [$net getITerms]] > 0} {
    continue
  }

  set safe [string map {[ _ ] _} $name]
  set buffer [odb::dbInst_create $block $master port_buffer_$safe]
  set inner [odb::dbNet_create $block port_net_$safe]
  set iterms [$net getITerms]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }

  # beside the port, inside the core
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr count
}
puts "ports: $count buffers added"

global_connect
detailed_placement
check_placement -verbose

write_db $out/7_ports.odb
