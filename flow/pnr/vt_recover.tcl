source [file dirname [info script]]/corners.tcl

# Leakage recovery on the routed block by threshold voltage: a logic cell in
# LVT or SLVT whose worst setup slack at SS is large takes the RVT cell of the
# same function and size. ASAP7's flavours share one footprint and one pin
# layout, so the routing stays as it is and only the masters change.
#
# A cell is swapped only where every path through it keeps the pass's slack
# and every cell that drives it or that it drives keeps the floor plus 20 ps
# (vt_fits below), so paths under the floor neither pass a swapped cell nor
# see its input capacitance or its slower edge; swaps that no longer fit are
# undone in rounds. The floor lies above the 80 ps that the normalize stage
# reserves for the ECO revision. Clock tree cells, clock gates and flops keep
# their masters, so the tree's balance does not move. The stage fails if the
# worst setup slack, the worst hold slack, or the slew and capacitance
# violations come out worse than before it. Ports' paths with slack to spare
# do get slower, within their budgets; the views are written after this
# stage.
set block [ord::get_db_block]
set floor 100.0
set thresholds {300.0 200.0}
set slew_limit 250.0
if {[info exists ::env(PNR_VT_FLOOR)]} {
  set floor $::env(PNR_VT_FLOOR)
}

# the wires that stage 12 extracted after writing its database; extracting
# them again here would drop the detailed router's patches from the database
# written below (a trial that did lost 15 M2 patches, which signoff's
# gds/wires found missing)
read_spef -corner slow $out/logs/12_eco.spef
read_spef -corner fast $out/logs/12_eco.spef
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
set_propagated_clock [all_clocks]

set rpt $out/reports/vt.rpt
file delete $rpt
proc vt_report {rpt title} {
  set report [open $rpt a]
  puts $report "$title: setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
    hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps,\
    [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
  close $report
}
vt_report $rpt "before"
tee -append -file $rpt {report_checks -path_delay max -group_path_count 3 -format end}
set slew_before [sta::max_slew_violation_count]
set cap_before [sta::max_capacitance_violation_count]
set wns_before [expr {[sta::worst_slack_cmd max] * 1e12}]
set whs_before [expr {[sta::worst_slack_cmd min] * 1e12}]

# the candidates: combinational cells in LVT or SLVT, on no clock net
proc vt_candidates {block} {
  set found {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem flavour]} {
      continue
    }
    if {[regexp {^(DFF|SDF|ICG|DLL|DHL|TIE|FILL|TAP|DECAP)} $master]} {
      continue
    }
    set clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clock 1
        break
      }
    }
    if {$clock} {
      continue
    }
    set rvt [[ord::get_db] findMaster ${stem}R]
    if {$rvt eq "NULL"} {
      continue
    }
    lappend found [list $inst [$inst getMaster] $rvt]
  }
  return $found
}

# worst setup and hold slack (ps) and slew through each cell's outputs, read in
# one pass over the timing graph, keyed by instance name
proc vt_read {} {
  global vt_setup vt_hold vt_slew vt_clock
  set vt_setup [dict create]
  set vt_hold [dict create]
  set vt_slew [dict create]
  foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
    set name [get_full_name $pin]
    set inst [string range $name 0 [expr {[string last / $name] - 1}]]
    # a pin that a clock reaches as a clock is in the tree, whatever the
    # net's type says (the branches behind clock gates)
    if {[llength [get_property $pin clocks]] > 0} {
      set vt_clock($inst) 1
    }
    foreach {values property worst} {vt_setup slack_max min vt_hold slack_min min vt_slew slew_max max} {
      set value [get_property $pin $property]
      if {$value eq "" || $value eq "INF"} {
        set value [expr {$worst eq "min" ? 1e9 : 0.0}]
      }
      if {![dict exists [set $values] $inst]} {
        dict set $values $inst $value
      } else {
        dict set $values $inst [expr "$worst\($value, [dict get [set $values] $inst]\)"]
      }
    }
  }
}

proc vt_value {values name default} {
  global $values
  if {[dict exists [set $values] $name]} {
    return [dict get [set $values] $name]
  }
  return $default
}

# the cells around a cell, by name, each with "driver" or "load": those that
# drive its inputs and those that its outputs drive; a port or an undriven
# net gives ""
proc vt_neighbours {inst} {
  global vt_driver_of
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set key [$net getName]
      if {![info exists vt_driver_of($key)]} {
        set vt_driver_of($key) ""
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set vt_driver_of($key) [[$other getInst] getName]
          }
        }
      }
      lappend found [list $vt_driver_of($key) driver]
    } elseif {[$iterm isOutputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          lappend found [list [[$other getInst] getName] load]
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        lappend found [list "" load]
      }
    }
  }
  return $found
}

# A cell may stay RVT when all paths through it keep LIMIT, its output edge
# stays under the slew limit, and each cell around it keeps the floor in
# setup: a driver sees the RVT cell's input capacitance, and a load's output
# takes the worst edge of all its inputs, so paths that pass a neighbour
# without passing the cell change too. A driver also keeps the hold floor,
# since the RVT cell's input capacitance may be the smaller; a load only gets
# slower edges, which can cost no hold.
proc vt_fits {inst limit} {
  global floor hold_floor slew_limit vt_clock
  set name [$inst getName]
  if {[info exists vt_clock($name)]} {
    return 0
  }
  if {[vt_value vt_setup $name -1e9] <= $limit || [vt_value vt_slew $name 1e9] > $slew_limit} {
    return 0
  }
  foreach neighbour [vt_neighbours $inst] {
    lassign $neighbour other kind
    if {$other eq "" || [vt_value vt_setup $other -1e9] <= $floor + 20.0
        || ($kind eq "driver" && [vt_value vt_hold $other -1e9] <= $hold_floor)} {
      return 0
    }
  }
  return 1
}

set hold_floor 20.0
set candidates [vt_candidates $block]
set target [expr {min($floor, $wns_before)}]
set swapped {}
# passes from the largest slack down, each swap checked again in rounds:
# undo those that no longer fit, until none is undone and no path has gone
# under the floor that was not there before
foreach limit $thresholds {
  vt_read
  set added 0
  foreach entry $candidates {
    lassign $entry inst lvt rvt
    if {[$inst getMaster] eq $lvt && [vt_fits $inst $limit]} {
      $inst swapMaster $rvt
      lappend swapped $entry
      incr added
    }
  }
  set report [open $rpt a]
  puts $report "pass at slack over $limit ps: [llength $candidates] candidates, $added swapped to RVT"
  close $report
  for {set round 1} {$round <= 8} {incr round} {
    vt_read
    set kept {}
    set undone 0
    foreach entry $swapped {
      lassign $entry inst lvt rvt
      if {![vt_fits $inst [expr {$floor + 20.0}]]} {
        $inst swapMaster $lvt
        incr undone
      } else {
        lappend kept $entry
      }
    }
    set swapped $kept
    set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
    set report [open $rpt a]
    puts $report "  round $round: undone $undone, kept [llength $swapped], setup [format %.1f $wns] ps"
    close $report
    if {$undone == 0 && $wns >= $target - 0.05} {
      break
    }
  }
}

vt_report $rpt "after"
tee -append -file $rpt {report_checks -path_delay max -group_path_count 3 -format end}
tee -append -file $rpt {report_checks -path_delay max -fields {slew cap input_pins} -digits 1}
set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set whs [expr {[sta::worst_slack_cmd min] * 1e12}]
if {$wns < $target - 0.05 || $whs < $whs_before - 0.05 \
      || [sta::max_slew_violation_count] > $slew_before || [sta::max_capacitance_violation_count] > $cap_before} {
  puts "vt: the swaps left setup at $wns ps or hold at $whs ps, against $target and $whs_before ps before"
  exit 1
}
set report [open $rpt a]
puts $report "cells in RVT by this stage: [llength $swapped]"
close $report
set list [open $out/reports/vt_cells.txt w]
foreach entry $swapped {
  lassign $entry inst lvt rvt
  puts $list "[$inst getName] [$lvt getName] [$rvt getName]"
}
close $list
write_db $out/13_vt.odb
