source [file dirname [info script]]/setup.tcl
read_db $::env(PNR_IN)
read_sdc $::env(PNR_SDC)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set band [expr {round($::env(PNR_SCAN_BAND) * $micron)}]
set report [open $out/reports/scan.rpt w]

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# the clock gate above a register, or "" for an ungated one
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 10 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# a serpentine through {band x item} entries, from the top or the bottom band
proc serpentine {entries from_top} {
  set order {}
  set rows [lsort -integer -unique [lmap entry $entries {lindex $entry 0}]]
  if {$from_top} {
    set rows [lreverse $rows]
  }
  set forward 1
  foreach row $rows {
    set members [lsort -integer -index 1 [lsearch -all -inline -index 0 $entries $row]]
    if {!$forward} {
      set members [lreverse $members]
    }
    lappend order {*}[lmap member $members {lindex $member 2}]
    set forward [expr {!$forward}]
  }
  return $order
}

# The chains are cut into horizontal bands and walked as a serpentine, so
# every hop stays short. Each chain starts at the edge nearer its scan_in.
# The registers behind one clock gate form a serpentine of their own, walked
# where the chain reaches their centre, because a hop between a gated branch
# and another branch is a hold path with the skew of the two branches and no
# logic (the context store's entries, interleaved bit by bit, took about 1,300
# hold buffers on their scan inputs when chained by place alone). Staging and
# the top keep the chains of release 1.0.1, whose layouts this rule would
# reopen without a need.
set by_gate [expr {$::env(PNR_LEVEL) eq "qrd_lane"}]
foreach {clock bit} $::env(PNR_SCAN_CHAINS) {
  set flops {}
  set groups {}
  foreach register [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      set gate [expr {$by_gate ? [clock_gate_of $inst] : ""}]
      if {$gate eq ""} {
        lappend flops [list [expr {$y / $band}] $x $inst]
      } else {
        dict lappend groups $gate [list [expr {$y / $band}] $x $inst $y]
      }
    }
  }
  if {[llength $flops] == 0 && [dict size $groups] == 0} {
    error "no scan flops on $clock"
  }

  set scan_in [$block findBTerm "scan_in\[$bit\]"]
  set scan_out [$block findBTerm "scan_out\[$bit\]"]
  set from_top [expr {[lindex [$scan_in getFirstPinLocation] 2] > [[$block getDieArea] yMax] / 2}]

  set entries $flops
  dict for {gate members} $groups {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 3]
    }
    set count [llength $members]
    lappend entries [list [expr {$sum_y / $count / $band}] [expr {$sum_x / $count}] "gate $gate"]
  }
  set order {}
  foreach item [serpentine $entries $from_top] {
    if {[lindex $item 0] eq "gate"} {
      lappend order {*}[serpentine [dict get $groups [lindex $item 1]] $from_top]
    } else {
      lappend order $item
    }
  }

  # stitch
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$bit"]
    $scan_in connect $previous
  }
  foreach inst $order {
    set shift_in [$inst findITerm SI]
    $shift_in disconnect
    $shift_in connect $previous
    set previous [net_of [$inst findITerm QN]]
  }

  # the port's old driver (a tie cell) goes once nothing else uses it
  set old [$scan_out getNet]
  $scan_out disconnect
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$old getITerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $scan_out connect $previous

  set line [format "chain %2d %-9s %6d flops  first %s  last %s" $bit $clock [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  puts $line
  puts $report $line
}
close $report

write_db $out/6_scan.odb
