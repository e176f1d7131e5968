source [file dirname [info script]]/setup.tcl
read_db $::env(PNR_IN)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set height [expr {double([$die yMax]) / $micron}]

# the committed pin order, once a level has one
set order [file dirname [info script]]/../pins/$level.pins
if {[file exists $order]} {
  set file [open $order]
  set count 0
  foreach line [split [read $file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign $line name side layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -placed_status
    incr count
  }
  close $file
  puts "pins: $count placed from $order"
  write_db $out/3_pins.odb
  exit
}

set widths {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(.*)\[([0-9]+)\]$} [$bterm getName] -> bus bit]} {
    if {![dict exists $widths $bus] || [dict get $widths $bus] <= $bit} {
      dict set widths $bus [expr {$bit + 1}]
    }
  }
}

set north {}
set west {}
set east {}
set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set bus [regsub {\[.*} $name {}]
  switch -glob $level/$bus {
    qrd_lane/rd_* -
    qrd_lane/res_* -
    qrd_lane/lane_enabled {
      lappend west $name
    }
    qrd_staging/est_* {
      lappend est $name
    }
    qrd_staging/dm_* {
      lappend dm $name
    }
    qrd_staging/lane_rd_* -
    qrd_staging/lane_res_* {
      # lane l owns slice l of every lane bus
      regexp {\[([0-9]+)\]} $name -> bit
      lappend lane([expr {$bit * 4 / [dict get $widths $bus]}]) $name
    }
    qrd_top/est_* {
      lappend west $name
    }
    qrd_top/dm_* {
      lappend east $name
    }
    qrd_top/scan_* {
      lappend south $name
    }
    default {
      lappend north $name
    }
  }
}

# staging and the lower lanes stand on the top's core edge, so staging's
# lane slices and streams take the heights of the lanes and the channel
# between them, read from the lane's floorplan.
proc band {low high} {
  global height
  return [format "%.2f-%.2f" [expr {min($low, $height)}] [expr {min($high, $height)}]]
}

switch $level {
  qrd_lane {
    set_io_pin_constraint -pin_names $west -region left:*
  }
  qrd_staging {
    set file [open $::env(PNR_LANE_FLOORPLAN)]
    regexp {die_um \S+ (\S+)} [read $file] -> lane_height
    close $file
    set top_channel $::env(PNR_TOP_CHANNEL)
    set upper [expr {$lane_height + $top_channel}]
    set_io_pin_constraint -pin_names $lane(1) -region left:[band 2 [expr {$lane_height - 2}]]
    set_io_pin_constraint -pin_names $est -region left:[band $lane_height $upper]
    set_io_pin_constraint -pin_names $lane(0) -region left:[band [expr {$upper + 2}] [expr {$upper + $lane_height - 2}]]
    set_io_pin_constraint -pin_names $lane(3) -region right:[band 2 [expr {$lane_height - 2}]]
    set_io_pin_constraint -pin_names $dm -region right:[band $lane_height $upper]
    set_io_pin_constraint -pin_names $lane(2) -region right:[band [expr {$upper + 2}] [expr {$upper + $lane_height - 2}]]
  }
  qrd_top {
    set low [expr {double([[[$block findInst u_lane1] getBBox] yMax]) / $micron}]
    set high [expr {double([[[$block findInst u_lane0] getBBox] yMin]) / $micron}]
    set_io_pin_constraint -pin_names $west -region left:[format "%.2f-%.2f" $low $high]
    set_io_pin_constraint -pin_names $east -region right:[format "%.2f-%.2f" $low $high]
    set_io_pin_constraint -pin_names $south -region bottom:*
  }
}
set_io_pin_constraint -pin_names $north -region top:*

# lane scan ports at the foot of the channel beside their lanes
# A lane's chains then run up one channel to its north pins, and the ports
# of the staging partition and the top keep the rest of the south edge.
if {$level eq "qrd_top"} {
  # clock ports at the middle of the north edge, above staging, so that the
  # chains to the farthest lanes' clock pins are as short as the channels allow
  set middle [expr {double([[[$block findInst u_staging] getBBox] xMin] + [[[$block findInst u_staging] getBBox] xMax]) / 2 / $micron}]
  foreach {name offset} {clk -1.92 ring_clk 1.92} {
    set x [expr {round(($middle + $offset) / 0.048) * 0.048 + 0.012}]
    place_pin -pin_name $name -layer M5 -location [list $x $height] -pin_size {0.024 0.084} -force_to_die_boundary
    puts [format "clock port %s at x %.3f um" $name $x]
  }

  set west_channel [expr {([[[$block findInst u_lane1] getBBox] xMax] + [[[$block findInst u_staging] getBBox] xMin]) / 2}]
  set east_channel [expr {([[[$block findInst u_staging] getBBox] xMax] + [[[$block findInst u_lane3] getBBox] xMin]) / 2}]
  # staging's chains (bits 8 and 9) start at the foot of the east channel too
  foreach {first count channel} [list 0 4 $west_channel 4 6 $east_channel] {
    set x [expr {(double($channel) / $micron) - 1.92}]
    set x [expr {round($x / 0.048) * 0.048 + 0.012}]
    foreach direction {in out} {
      for {set bit $first} {$bit < $first + $count} {incr bit} {
        place_pin -pin_name scan_${direction}\[$bit\] -layer M5 -location [list $x 0] -pin_size {0.024 0.084} -force_to_die_boundary
        puts [format "scan port scan_%s\[%d\] at x %.3f um, the foot of its lanes' channel" $direction $bit $x]
        set x [expr {$x + 0.48}]
      }
    }
  }
}

# the lane's north pins stand two M5 tracks apart, because the top's V4 cuts
# on neighbouring pins one track apart break the cut spacing rule
set distance 0.048
if {$level eq "qrd_lane"} {
  set distance 0.096
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance $distance

write_db $out/3_pins.odb
