# each net's pins and places, so that only the nets a repair touched lose their wires
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@$x,$y,[$inst getOrient],[[$inst getMaster] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc net_snapshot {block} {
  set pins {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [net_pins $net]
    }
  }
  return $pins
}

proc touched_nets {block snapshot} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $snapshot $name] || [dict get $snapshot $name] ne [net_pins $net]} {
      lappend nets $net
    }
  }
  return $nets
}

# the unchanged cells keep their places; only new and resized cells move
# A resized cell must stay free, or its wider master overlaps a neighbour that
# legalization cannot move (DPL-0033 at fill on the staging partition).
proc placed_cells {block} {
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend placed [list [$inst getName] [[$inst getMaster] getName]]
    }
  }
  return $placed
}

proc place_new_cells {block placed} {
  set locked {}
  foreach entry $placed {
    lassign $entry name master
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] eq $master} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  check_placement -verbose
  foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  global_connect
}

proc report_round {rpt title} {
  set report [open $rpt a]
  puts $report "$title: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
  close $report
  tee -append -file $rpt {report_worst_slack -max -digits 1}
  tee -append -file $rpt {report_worst_slack -min -digits 1}
  tee -append -file $rpt {report_tns -digits 1}
}
