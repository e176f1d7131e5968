# the net at the top of a buffer chain, so that a gated branch is its own tree
proc tree_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set source [net_driver $net]
    if {$source eq "" || ![string match BUF* [[$source getMaster] getName]]} {
      break
    }
    set net [[$source findITerm A] getNet]
  }
  return [$net getName]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# buffered clock nets with the root of their tree, and whether they drive registers only
proc clock_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set flops 0
    set others 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr flops
      } else {
        incr others
      }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      set leaf [expr {$flops >= 4 && $others == 0}]
      lappend nets [list $net [tree_root [[$driver findITerm A] getNet]] $leaf]
    }
  }
  return $nets
}

# the net above the register leaf nearest to a pin
proc leaf_parent {nets iterm root} {
  lassign [$iterm getAvgXY] found x y
  set best -1
  foreach entry $nets {
    lassign $entry net net_root leaf
    if {!$leaf || $net_root ne $root} {
      continue
    }
    lassign [[net_driver $net] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set parent [[[net_driver $net] findITerm A] getNet]
    }
  }
  if {$best < 0} {
    error "no register leaf of $root for [[$iterm getInst] getName]"
  }
  return $parent
}

# A clock pin with a heavy or distant load (an SRAM's is 25 fF, about four
# times a leaf's flops together) gets a buffer of its own, fed from a net of
# the tree and placed between that net's driver and the pin, halfway unless
# told otherwise.
proc hang_clock_pin {block iterm parent {share 0.5}} {
  lassign [$iterm getAvgXY] found x y
  lassign [[net_driver $parent] getLocation] driver_x driver_y
  set name [string map {. _ / _ "\\" "" \[ _ \] _ $ _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clkbuf_own_$name]
  set net [odb::dbNet_create $block clknet_own_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm disconnect
  $iterm connect $net
  $buffer setLocation [expr {round($driver_x + $share * ($x - $driver_x))}] [expr {round($driver_y + $share * ($y - $driver_y))}]
  $buffer setPlacementStatus PLACED
  puts "clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on its own buffer from [$parent getName]"
}

# clock gates whose port registers of clk sit late
# A gate and its own branch put its registers about 50 ps behind the ungated
# ones, and port budgets allow 5% of the period around the port registers'
# mean, so a gate with port registers past 60% of that is returned.
proc late_port_gates {} {
  set limit [expr {0.05 * [get_property [get_clocks clk] period]}]
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set port_clocks {}
  foreach pin [concat [get_pins -quiet [get_fanout -from $inputs -endpoints_only]] \
      [get_pins -quiet [get_fanin -to [all_outputs] -startpoints_only]]] {
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
      if {[get_property $clock_pin is_register_clock] && [get_full_name [get_property $clock_pin clocks]] eq "clk"} {
        dict set port_clocks [get_full_name $clock_pin] $clock_pin
      }
    }
  }

  set arrivals {}
  foreach {name pin} $port_clocks {
    set iterm [sta::sta_to_db_pin $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {![[[$iterm getInst] getMaster] isBlock] && [string is double -strict $arrival]} {
      lappend arrivals [list $iterm $arrival]
    }
  }
  if {[llength $arrivals] == 0} {
    return {}
  }
  set sum 0.0
  foreach entry $arrivals {
    set sum [expr {$sum + [lindex $entry 1]}]
  }
  set mean [expr {$sum / [llength $arrivals]}]

  set gates {}
  foreach entry $arrivals {
    lassign $entry iterm arrival
    if {$arrival < $mean + 0.6 * $limit} {
      continue
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 10} {incr depth} {
      set driver [net_driver $net]
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]] && [lsearch $gates $driver] < 0} {
      lappend gates $driver
    }
  }
  puts [format "port registers of clk: %d, mean clock arrival %.1f ps, %d late gates" [llength $arrivals] $mean [llength $gates]]
  return $gates
}
