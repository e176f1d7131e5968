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

source [file dirname [info script]]/channels.tcl
channel_grid $block
set micron [$block getDbUnitsPerMicron]
set held_nets {}
set held_buffers {}

# A port and the partition pin behind it are joined by a chain of BUFx12f
# along the channel, whose nets repair may not change. The net into a
# partition input stays free, so that hold repair can delay it. A port whose
# net meets anything but buffers on the way is left alone. The stream chains'
# buffers stay free, so that setup repair can size them or change their flavour.
proc chain_port {block bterm pin step hold_cells} {
  global held_nets held_buffers micron
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set port_net [$bterm getNet]

  # buffers between port and pin
  set buffers {}
  set nets {}
  set net [expr {$input ? $port_net : [$pin getNet]}]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set loads [concat $loads [expr {!$input && $net eq $port_net ? [list $bterm] : {}}]]
    if {[llength $loads] != 1} {
      return 0
    }
    if {$net ne $port_net} {
      lappend nets $net
    }
    set load [lindex $loads 0]
    if {$load eq $pin || $load eq $bterm} {
      break
    }
    set inst [$load getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    lappend buffers $inst
    set net [[$inst findITerm Y] getNet]
  }
  $pin disconnect
  foreach inst $buffers {
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    if {$net ne $port_net} {
      odb::dbNet_destroy $net
    }
  }

  lassign [term_location $bterm] port_x port_y
  lassign [term_location $pin] pin_x pin_y
  set safe [string map {[ _ ] _} [$bterm getName]]
  if {$input} {
    set points [channel_path $port_x $port_y $pin_x $pin_y]
    set chain_nets [chain_along $block $points $step BUFx12f_ASAP7_75t_L port_chain_$safe $port_net]
    $pin connect [lindex $chain_nets end]
    set held [lrange $chain_nets 0 end-1]
  } else {
    set points [channel_path $pin_x $pin_y $port_x $port_y]
    set first [odb::dbNet_create $block port_chain_${safe}_pin]
    $pin connect $first
    set chain_nets [chain_along $block $points $step BUFx12f_ASAP7_75t_L port_chain_$safe $first]
    set last [lindex $chain_nets end]
    set driver [lindex [$last getITerms] 0]
    $driver disconnect
    $driver connect $port_net
    odb::dbNet_destroy $last
    set chain_nets [lreplace $chain_nets end end $port_net]
    set held $chain_nets
  }
  lappend held_nets {*}$held
  if {$hold_cells} {
    foreach net [lrange $chain_nets 1 end] {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend held_buffers [$iterm getInst]
        }
      }
    }
  }
  puts [format "port %s: %d buffers taken out, a chain of %d along %.0f um of channel" \
    [$bterm getName] [llength $buffers] [expr {[llength $chain_nets] - 1}] [path_length $points]]
  return 1
}

# partition scan ports, at the foot of their channel
set chains 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[([0-9]+)\]$} [$bterm getName] -> direction bit] || $bit >= 10} {
    continue
  }
  if {$bit < 8} {
    set pin [[$block findInst u_lane[expr {$bit / 2}]] findITerm scan_${direction}\[[expr {$bit % 2}]\]]
  } else {
    set pin [[$block findInst u_staging] findITerm scan_${direction}\[[expr {$bit - 8}]\]]
  }
  incr chains [chain_port $block $bterm $pin 60 1]
}
puts "ports: $chains partition scan ports chained"

# estimator and demapper streams
# These cross about 180 um of channel to staging's pins, and a repeater every
# 50 um keeps the wire delay and the slew at the pin within the port budget.
set chains 0
set skipped {}
foreach bterm [$block getBTerms] {
  if {![string match est_* [$bterm getName]] && ![string match dm_* [$bterm getName]]} {
    continue
  }
  set pin [[$block findInst u_staging] findITerm [$bterm getName]]
  if {$pin eq "NULL"} {
    lappend skipped [$bterm getName]
    continue
  }
  if {[chain_port $block $bterm $pin 50 0]} {
    incr chains
  } else {
    lappend skipped [$bterm getName]
  }
}
puts "ports: $chains stream ports chained, [llength $skipped] left alone: $skipped"

# supplies first, since global_connect passes over dont_touch cells
global_connect
foreach net $held_nets {
  $net setDoNotTouch 1
}
foreach inst $held_buffers {
  $inst setDoNotTouch 1
}

# nets round the partitions
# The router takes no top net over a partition, so a load that both L-shaped
# routes from its driver would cross (the ring hops between lanes, the batch
# count into the southern lanes) gets its own chain of BUFx6f along the
# channels. Repair then sees wires as long as the routed ones. The clock
# nets get their chains with the tree.
set detours 0
foreach entry [detoured_loads $block] {
  lassign $entry net driver load
  if {[$net getName] in {clk ring_clk}} {
    continue
  }
  lassign [term_location $driver] x1 y1
  lassign [term_location $load] x2 y2
  set points [channel_path $x1 $y1 $x2 $y2]
  $load disconnect
  set nets [chain_along $block $points 60 BUFx6f_ASAP7_75t_L detour_$detours $net]
  $load connect [lindex $nets end]
  incr detours
}
puts "ports: $detours loads chained round the partitions"

# long wires and slew
# The estimator and lane buses cross the channels on wires of 100 to 300 um.
# Repeaters every 100 um and slew repaired to 240 ps leave room for the
# routed wire, since the limit is 320 ps.
estimate_parasitics -placement
repair_design -max_wire_length 100 -slew_margin 25 -cap_margin 10

global_connect
detailed_placement
check_placement -verbose
puts "ports: [llength [detoured_loads $block]] loads still behind a partition"

write_db $out/7_ports.odb
