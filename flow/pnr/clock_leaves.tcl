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
