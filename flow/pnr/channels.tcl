# paths through the top's channels
# The router never takes a top net over a partition on M7, so a long net
# between the top's edge and a partition pin is laid out here as a chain of
# buffers along the channels, on a grid of 2 um squares outside every
# partition.
set channel_square 2.0

proc channel_grid {block} {
  global channel_grid channel_square
  array unset channel_grid
  set micron [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set x0 [expr {double([$core xMin]) / $micron}]
  set y0 [expr {double([$core yMin]) / $micron}]
  set columns [expr {int(([$core xMax] - [$core xMin]) / $micron / $channel_square)}]
  set rows [expr {int(([$core yMax] - [$core yMin]) / $micron / $channel_square)}]
  set channel_grid(origin) [list $x0 $y0 $columns $rows]

  global channel_boxes
  set boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![string match fake* [$master getName]]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {double([$box xMin]) / $micron - 1.0}] [expr {double([$box yMin]) / $micron - 1.0}] \
        [expr {double([$box xMax]) / $micron + 1.0}] [expr {double([$box yMax]) / $micron + 1.0}]]
    }
  }
  set channel_boxes $boxes
  for {set column 0} {$column < $columns} {incr column} {
    set left [expr {$x0 + $column * $channel_square}]
    set right [expr {$left + $channel_square}]
    for {set row 0} {$row < $rows} {incr row} {
      set bottom [expr {$y0 + $row * $channel_square}]
      set top [expr {$bottom + $channel_square}]
      set free 1
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$left < $bx1 && $right > $bx0 && $bottom < $by1 && $top > $by0} {
          set free 0
          break
        }
      }
      set channel_grid($column,$row) $free
    }
  }
}

# the free square nearest to a point in um
proc channel_square_at {x y} {
  global channel_grid channel_square
  lassign $channel_grid(origin) x0 y0 columns rows
  set column [expr {min(max(int(($x - $x0) / $channel_square), 0), $columns - 1)}]
  set row [expr {min(max(int(($y - $y0) / $channel_square), 0), $rows - 1)}]
  for {set reach 0} {$reach < 8} {incr reach} {
    for {set dc -$reach} {$dc <= $reach} {incr dc} {
      for {set dr -$reach} {$dr <= $reach} {incr dr} {
        set c [expr {$column + $dc}]
        set r [expr {$row + $dr}]
        if {[info exists channel_grid($c,$r)] && $channel_grid($c,$r)} {
          return [list $c $r]
        }
      }
    }
  }
  error "no free square near $x $y"
}

# shortest path between two points in um, as the centres of its squares,
# keeping straight where a turn gains nothing
proc channel_path {x_from y_from x_to y_to} {
  global channel_grid channel_square
  lassign $channel_grid(origin) x0 y0 columns rows
  lassign [channel_square_at $x_from $y_from] start_column start_row
  lassign [channel_square_at $x_to $y_to] end_column end_row

  array set distance [list $end_column,$end_row 0]
  set frontier [list [list $end_column $end_row]]
  while {[llength $frontier] > 0 && ![info exists distance($start_column,$start_row)]} {
    set next {}
    foreach square $frontier {
      lassign $square c r
      set d $distance($c,$r)
      foreach {dc dr} {1 0 -1 0 0 1 0 -1} {
        set nc [expr {$c + $dc}]
        set nr [expr {$r + $dr}]
        if {[info exists channel_grid($nc,$nr)] && $channel_grid($nc,$nr) && ![info exists distance($nc,$nr)]} {
          set distance($nc,$nr) [expr {$d + 1}]
          lappend next [list $nc $nr]
        }
      }
    }
    set frontier $next
  }
  if {![info exists distance($start_column,$start_row)]} {
    error "no channel path from $x_from $y_from to $x_to $y_to"
  }

  set c $start_column
  set r $start_row
  set heading {0 0}
  set path [list [list $c $r]]
  while {$distance($c,$r) > 0} {
    set moves [list $heading {1 0} {-1 0} {0 1} {0 -1}]
    foreach move $moves {
      lassign $move dc dr
      set nc [expr {$c + $dc}]
      set nr [expr {$r + $dr}]
      if {($dc != 0 || $dr != 0) && [info exists distance($nc,$nr)] && $distance($nc,$nr) == $distance($c,$r) - 1} {
        set heading $move
        set c $nc
        set r $nr
        break
      }
    }
    lappend path [list $c $r]
  }

  set points {}
  foreach square $path {
    lassign $square c r
    lappend points [list [expr {$x0 + ($c + 0.5) * $channel_square}] [expr {$y0 + ($r + 0.5) * $channel_square}]]
  }
  return $points
}

proc path_length {points} {
  global channel_square
  return [expr {([llength $points] - 1) * $channel_square}]
}

# A chain of buffers every step um along a path. It returns the chain's nets,
# the one given first and the last one, which drives nothing yet, at the end.
proc chain_along {block points step master_name prefix first_net {clock 0}} {
  global channel_square
  set micron [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set per_step [expr {max(1, int(round($step / $channel_square)))}]

  # from the far end back, so that the last buffer stands beside the load
  set last [expr {[llength $points] - 1}]
  set places {}
  for {set place [expr {max($last - 2, 0)}]} {$place >= 0} {incr place -$per_step} {
    set places [linsert $places 0 $place]
  }
  set net $first_net
  set nets [list $net]
  set index 0
  foreach place $places {
    lassign [lindex $points $place] x y
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    set output [odb::dbNet_create $block ${prefix}_net_$index]
    if {$clock} {
      $output setSigType CLOCK
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {round(($x - 0.5 * [$master getWidth] / double($micron)) * $micron)}] \
      [expr {round(($y - 0.5 * [$master getHeight] / double($micron)) * $micron)}]
    $buffer setPlacementStatus PLACED
    set net $output
    lappend nets $net
    incr index
  }
  return $nets
}

# whether both L-shaped routes between two points in um cross a partition
proc blocked_both_ways {x1 y1 x2 y2} {
  global channel_boxes
  set ways 0
  foreach corner [list [list $x2 $y1] [list $x1 $y2]] {
    lassign $corner cx cy
    set hit 0
    foreach segment [list [list $x1 $y1 $cx $cy] [list $cx $cy $x2 $y2]] {
      lassign $segment ax ay bx by
      set left [expr {min($ax, $bx)}]
      set right [expr {max($ax, $bx)}]
      set bottom [expr {min($ay, $by)}]
      set top [expr {max($ay, $by)}]
      foreach box $channel_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$left < $bx1 - 2.0 && $right > $bx0 + 2.0 && $bottom < $by1 - 2.0 && $top > $by0 + 2.0} {
          set hit 1
        }
      }
    }
    incr ways $hit
  }
  return [expr {$ways == 2}]
}

proc term_location {term} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  if {[string match *dbBTerm* $term]} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
  }
  lassign [$term getAvgXY] found x y
  return [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
}

# Loads whose net would have to run round a partition, as net, driver and load
proc detoured_loads {block} {
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver $bterm
      } else {
        lappend loads $bterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [term_location $driver] x1 y1
    foreach load $loads {
      lassign [term_location $load] x2 y2
      if {[blocked_both_ways $x1 $y1 $x2 $y2]} {
        lappend found [list $net $driver $load]
      }
    }
  }
  return $found
}
