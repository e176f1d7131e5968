set out $::env(FLOOR_OUT)
set levels $::env(FLOOR_LEVELS)
set stages $::env(FLOOR_STAGES)
set channel_max $::env(FLOOR_CHANNEL_MAX)
file mkdir $out
set report [open $out/floor.rpt w]
set failed 0

proc say {line} {
  puts $::report $line
  puts $line
}

proc fail {message} {
  say "FAIL $message"
  incr ::failed
}

proc open_block {path} {
  if {![file isfile $path]} {
    error "missing database $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    error "$path holds no block"
  }
  return $db
}

proc area {master micron} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

# area by class
# Tap and tie cells stay in the cell area, as they take row sites like any
# other cell. Fill is left out, since it only pads the rows after routing.
proc measure {level stage path} {
  set db [open_block $path]
  set block [[$db getChip] getBlock]
  set micron [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
  set sums {sram 0.0 cells 0.0 taps 0.0 ties 0.0 fill 0.0}
  set counts {sram 0 cells 0 taps 0 ties 0 fill 0}
  set unknown {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set kind sram
    } else {
      switch [$master getType] {
        CORE { set kind cells }
        CORE_WELLTAP { set kind taps }
        CORE_TIEHIGH - CORE_TIELOW { set kind ties }
        CORE_SPACER { set kind fill }
        default {
          lappend unknown "[$inst getName] [$master getType]"
          continue
        }
      }
    }
    dict set sums $kind [expr {[dict get $sums $kind] + [area $master $micron]}]
    dict incr counts $kind
  }
  odb::dbDatabase_destroy $db
  if {[llength $unknown]} {
    error "$path has [llength $unknown] instances of no known class: [lrange $unknown 0 4]"
  }
  if {$core_area <= 0} {
    error "$path has no core area"
  }
  set sram [dict get $sums sram]
  set cells [expr {[dict get $sums cells] + [dict get $sums taps] + [dict get $sums ties]}]
  if {$core_area <= $sram} {
    error "$path has no core area outside its SRAMs"
  }
  set with_sram [expr {100 * ($cells + $sram) / $core_area}]
  set outside_sram [expr {100 * $cells / ($core_area - $sram)}]
  say [format "%-12s %-10s %10.1f %10.1f %10.1f %8.1f %7.1f %7d %6d %5d %5d %7d %7.1f%% %7.1f%%" \
    $level $stage $core_area $sram $cells [dict get $sums taps] [dict get $sums ties] \
    [dict get $counts cells] [dict get $counts taps] [dict get $counts ties] [dict get $counts sram] \
    [dict get $counts fill] $with_sram $outside_sram]
}

# channels
# Two partitions face each other across a channel when their outlines overlap
# along one axis, lie apart along the other, and no third partition stands in
# the gap over the overlap.
proc overlap {a0 a1 b0 b1} {
  return [expr {min($a1, $b1) - max($a0, $b0)}]
}

proc channels {path} {
  global channel_max
  set db [open_block $path]
  set block [[$db getChip] getBlock]
  set micron [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(FLOOR_PARTITIONS)} {
      set box [$inst getBBox]
      dict set boxes [$inst getName] [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
        {expr {double($value) / $micron}}]
    }
  }
  odb::dbDatabase_destroy $db
  if {[dict size $boxes] < 2} {
    error "$path has [dict size $boxes] partition instances, so there is no channel to measure"
  }

  set names [lsort [dict keys $boxes]]
  set found 0
  foreach first $names {
    foreach second $names {
      if {[string compare $first $second] >= 0} {
        continue
      }
      lassign [dict get $boxes $first] ax0 ay0 ax1 ay1
      lassign [dict get $boxes $second] bx0 by0 bx1 by1
      set along_y [overlap $ay0 $ay1 $by0 $by1]
      set along_x [overlap $ax0 $ax1 $bx0 $bx1]
      if {$along_y > 0 && $along_x <= 0} {
        set width [expr {-$along_x}]
        set gap [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
        set direction "west-east"
      } elseif {$along_x > 0 && $along_y <= 0} {
        set width [expr {-$along_y}]
        set gap [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
        set direction "south-north"
      } else {
        continue
      }
      lassign $gap gx0 gy0 gx1 gy1
      set between {}
      foreach other $names {
        if {$other in [list $first $second]} {
          continue
        }
        lassign [dict get $boxes $other] ox0 oy0 ox1 oy1
        if {[overlap $gx0 $gx1 $ox0 $ox1] > 1e-3 && [overlap $gy0 $gy1 $oy0 $oy1] > 1e-3} {
          lappend between $other
        }
      }
      if {[llength $between]} {
        say [format "%-28s %-12s %8.3f  not a channel, %s between" "$first $second" $direction $width [join $between ", "]]
        continue
      }
      incr found
      set ok [expr {$width <= $channel_max + 1e-6}]
      say [format "%-28s %-12s %8.3f  %s" "between $first and $second" $direction $width \
        [expr {$ok ? "PASS at most $channel_max um" : "FAIL over $channel_max um"}]]
      if {!$ok} {
        incr ::failed
      }
    }
  }
  if {!$found} {
    error "$path has no channel between its partition instances"
  }
  return $found
}

if {[catch {
  say "utilization, cell areas in um2; cells include taps and ties, fill is left out"
  say "with SRAMs: (cells + SRAMs) / core; without: cells / (core - SRAMs)"
  say [format "%-12s %-10s %10s %10s %10s %8s %7s %7s %6s %5s %5s %7s %8s %8s" \
    level stage core sram cells taps ties n_cells n_taps n_ties n_sram n_fill with without]
  if {![llength $levels] || ![llength $stages]} {
    error "FLOOR_LEVELS and FLOOR_STAGES must name at least one level and stage"
  }
  foreach level $levels {
    foreach stage $stages {
      set variable FLOOR_DB_${level}_$stage
      if {![info exists ::env($variable)]} {
        error "$variable is not set"
      }
      measure $level $stage $::env($variable)
    }
  }

  if {![info exists ::env(FLOOR_TOP_DB)] || $::env(FLOOR_TOP_DB) eq ""} {
    error "FLOOR_TOP_DB is not set"
  }
  say ""
  say "channels between partition instances of $::env(FLOOR_TOP_DB), widths in um"
  set count [channels $::env(FLOOR_TOP_DB)]
  say "$count channels"
} message]} {
  fail $message
}

close $report
if {$failed} {
  puts "FAIL floor report: $failed failures, see $out/floor.rpt"
  exit 1
}
puts "PASS floor report"
