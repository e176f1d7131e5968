source [file dirname [info script]]/setup.tcl
read_db $::env(PNR_IN)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set halo $::env(PNR_HALO)
set channel $::env(PNR_CHANNEL)
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $micron}]
set core_y0 [expr {double([$core yMin]) / $micron}]
set core_x1 [expr {double([$core xMax]) / $micron}]
set core_y1 [expr {double([$core yMax]) / $micron}]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc size_of {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $micron}] [expr {double([$master getHeight]) / $micron}]]
}

# origins on the M4 and M5 track pitch
proc snap {value direction} {
  set steps [expr {$value / 0.048}]
  if {$direction eq "up"} {
    set steps [expr {ceil($steps - 1e-6)}]
  } else {
    set steps [expr {floor($steps + 1e-6)}]
  }
  return [expr {$steps * 0.048}]
}

proc put {name x y orient} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
  puts [format "%-24s %8.3f %8.3f %s" $name $x $y $orient]
}

switch $level {
  qrd_lane {
    # factor buffers stacked on the east edge, pins facing the array
    lassign [size_of fakeregfile_128x64] factor_width factor_height
    set factor_x [snap [expr {$core_x1 - $halo - $factor_width}] down]
    set step [snap [expr {$factor_height + $halo}] up]
    set y [snap [expr {($core_y0 + $core_y1 - $step - $factor_height) / 2}] up]
    foreach name [instances_of fakeregfile_128x64] {
      put $name $factor_x $y R0
      set y [expr {$y + $step}]
    }

    # seed table one channel inboard of the factor buffers' pin edge
    lassign [size_of fakeram7_256x32] seed_width seed_height
    set seed_x [snap [expr {$factor_x - $channel - $seed_width}] down]
    set seed_y [snap [expr {($core_y0 + $core_y1 - $seed_height) / 2}] up]
    foreach name [instances_of fakeram7_256x32] {
      put $name $seed_x $seed_y R0
    }
  }

  qrd_staging {
    # four columns of four banks, pin edges towards the central spine
    lassign [size_of fakeram_256x64] bank_width bank_height
    set columns [list \
      [list [snap [expr {$core_x0 + $channel}] up] MY] \
      [list [snap [expr {$core_x0 + 2 * $channel + $bank_width}] up] MY] \
      [list [snap [expr {$core_x1 - 2 * $channel - 2 * $bank_width}] down] R0] \
      [list [snap [expr {$core_x1 - $channel - $bank_width}] down] R0]]
    set step [snap [expr {$bank_height + $halo}] up]
    set bottom [snap [expr {($core_y0 + $core_y1 - 3 * $step - $bank_height) / 2}] up]
    set index 0
    foreach name [instances_of fakeram_256x64] {
      lassign [lindex $columns [expr {$index / 4}]] x orient
      put $name $x [expr {$bottom + ($index % 4) * $step}] $orient
      incr index
    }
  }

  qrd_top {
    # mirrored lanes on the west, staging in the middle, R0 lanes on the east
    # a mirrored partition moves by half an M5 pitch, so that its north pins
    # land on the top's M5 tracks as the R0 copies' pins do.
    set top_channel $::env(PNR_TOP_CHANNEL)
    lassign [size_of qrd_lane] lane_width lane_height
    lassign [size_of qrd_staging] staging_width staging_height
    set west_x [expr {[snap $core_x0 up] + 0.024}]
    set staging_x [snap [expr {$west_x + $lane_width + $top_channel}] down]
    set east_x [snap [expr {$staging_x + $staging_width + $top_channel}] down]
    set lower_y [snap $core_y0 up]
    set upper_y [snap [expr {$lower_y + $lane_height + $top_channel}] down]
    put u_lane0 $west_x $upper_y MY
    put u_lane1 $west_x $lower_y MY
    put u_lane2 $east_x $upper_y R0
    put u_lane3 $east_x $lower_y R0
    put u_staging $staging_x $lower_y R0
  }
}

write_db $out/2_macros.odb
