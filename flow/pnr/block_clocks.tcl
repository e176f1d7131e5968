# partition clock pins
# Each pin is fed from its clock port by a BUFx12 every 60 um along the
# channels. The registers behind every pin and the top's own registers should
# then see the same clock, so each partition's mean register latency (from
# its slow view's session) is added to its pin, and the top's tree and the
# early pins are padded with BUFx4 stages up to the latest of them.
source [file dirname [info script]]/channels.tcl
channel_grid $block

set internal {}
foreach lib $::env(PNR_BLOCK_LIBS) {
  set file [open [file rootname $lib]_clock.txt]
  foreach line [split [string trim [read $file]] "\n"] {
    lassign $line clock mean
    dict set internal [file tail [file rootname $lib]] $clock $mean
  }
  close $file
}

proc arrival_at {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc top_mean {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

# a BUFx4 stage ahead of some input pins of one net
proc pad_before {block inputs name} {
  set source_net [[lindex $inputs 0] getNet]
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
  set pad_net [odb::dbNet_create $block ${name}_net]
  $pad_net setSigType CLOCK
  foreach input $inputs {
    $input disconnect
    $input connect $pad_net
  }
  [$pad findITerm A] connect $source_net
  [$pad findITerm Y] connect $pad_net
  lassign [[[lindex $inputs 0] getInst] getLocation] x y
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
  return $pad
}

# chains from the ports
set micron [$block getDbUnitsPerMicron]
set chains {}
set roots {}
foreach entry $partition_pins {
  lassign $entry iterm root
  set inst [$iterm getInst]
  set clock [[$iterm getMTerm] getName]
  set net [$block findNet $root]
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    error "the clock net $root of [$inst getName]/$clock has no port"
  }
  set box [$port getBBox]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set points [channel_path [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}] \
    [expr {$pin_x / double($micron)}] [expr {$pin_y / double($micron)}]]
  set prefix clkchain_[$inst getName]_$clock
  set nets [chain_along $block $points 60 BUFx12_ASAP7_75t_L $prefix $net 1]
  $iterm connect [lindex $nets end]
  lappend chains [list $iterm $prefix [path_length $points] [expr {[llength $nets] - 1}]]
  dict set roots $clock $net
}

# the targets
estimate_parasitics -placement
set targets {}
foreach clock [dict keys $roots] {
  dict set targets $clock [top_mean $clock]
}
foreach chain $chains {
  set iterm [lindex $chain 0]
  set clock [[$iterm getMTerm] getName]
  set mean [dict get $internal [[[$iterm getInst] getMaster] getName] $clock]
  set registers [expr {[arrival_at [[$iterm getInst] getName]/$clock] + $mean}]
  dict set targets $clock [expr {max([dict get $targets $clock], $registers)}]
}

# the top's own tree
# Its root is every load of the port's net that is not a chain. A pad is
# added while the registers are short of the target by more than half a pad.
dict for {clock net} $roots {
  set input {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match clkchain_* [[$iterm getInst] getName]]} {
      lappend input $iterm
    }
  }
  if {[llength $input] == 0} {
    continue
  }
  set before_pads [top_mean $clock]
  set pads 0
  set step 20.0
  while {[dict get $targets $clock] - [top_mean $clock] > $step / 2 && $pads < 60} {
    set before [top_mean $clock]
    set pad [pad_before $block $input clkpad_top_${clock}_$pads]
    set input [$pad findITerm A]
    incr pads
    estimate_parasitics -placement
    set step [expr {[top_mean $clock] - $before}]
  }
  puts [format "clock %s: top registers at %.1f ps, %d pads to %.1f ps (target %.1f ps)" \
    $clock $before_pads $pads [top_mean $clock] [dict get $targets $clock]]
}

# the partitions
# Staging's clk comes 50 ps after the common target. The registers that take
# the estimator stream are clocked about 60 ps ahead of staging's mean (run
# r6, est_data into u_staging at -52 ps). These are estimated wires: on the
# routed top the lanes' own arrivals spread by up to 57 ps (run r30). The
# channel budgets hold staging from 35 ps before to 60 ps after each lane
# (constraints document, Channels between lanes and staging), and flat timing
# reports the offsets.
set late [dict create u_staging/clk 50.0]
foreach chain $chains {
  lassign $chain iterm prefix length count
  set clock [[$iterm getMTerm] getName]
  set name [[$iterm getInst] getName]/$clock
  set mean [dict get $internal [[[$iterm getInst] getMaster] getName] $clock]
  set goal [expr {[dict get $targets $clock] - $mean}]
  if {[dict exists $late $name]} {
    set goal [expr {$goal + [dict get $late $name]}]
  }
  set input [[$block findInst ${prefix}_0] findITerm A]
  set unpadded [arrival_at $name]
  set pads 0
  set step 20.0
  while {$goal - [arrival_at $name] > $step / 2 && $pads < 40} {
    set before [arrival_at $name]
    set pad [pad_before $block $input ${prefix}_pad_$pads]
    set input [$pad findITerm A]
    incr pads
    estimate_parasitics -placement
    set step [expr {[arrival_at $name] - $before}]
  }
  puts [format "clock pin %s: %.0f um of channel, %d buffers to %.1f ps, %d pads to %.1f ps (goal %.1f ps, registers at %.1f ps)" \
    $name $length $count $unpadded $pads [arrival_at $name] $goal [expr {[arrival_at $name] + $mean}]]
}
