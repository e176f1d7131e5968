source [file dirname [info script]]/setup.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram7_256x32 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
foreach lef $::env(PNR_BLOCK_LEFS) {
  read_lef $lef
}

read_verilog $::env(PNR_NETLIST)
link_design $level
read_sdc $::env(PNR_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "$level has no scan_en net"
}

# scan flops
# the swap rebuilds each flop as a new instance of the same name, because
# dbInst swapMaster refuses masters whose terminals differ. Synchronizer
# stages stay plain flops and are left out of every chain.
set sync_pattern $::env(PNR_SYNC_PATTERN)
set swapped 0
set kept 0

# a second stage keeps the first stage's name pattern only if synthesis kept
# it, so it is also found as the flop fed by a first stage through at most two
# gates (the inverter after QN and the synchronous clear)
proc driver_of {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
set second_stages {}
foreach inst [$block getInsts] {
  if {![string match DFFHQN* [[$inst getMaster] getName]]} {
    continue
  }
  set frontier [list [driver_of [[$inst findITerm D] getNet]]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach driver $frontier {
      if {$driver eq "NULL"} {
        continue
      }
      set driver_master [[$driver getMaster] getName]
      if {[string match DFFHQN* $driver_master]} {
        if {[string match $sync_pattern [$driver getName]]} {
          lappend second_stages [$inst getName]
        }
        continue
      }
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          lappend next [driver_of [$iterm getNet]]
        }
      }
    }
    set frontier $next
  }
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  if {[string match $sync_pattern $name] || $name in $second_stages} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$flavour]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops to SDFH, $kept synchronizer stages kept"

# clock gate test enables
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set tie [[lindex [$net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
  puts "clock gate [$inst getName]: SE moved to scan_en"
}

# measured area
set cell_area 0.0
set macro_area 0.0
set micron [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# smallest core that holds the macros by the placement rules. The extra
# 0.1 um a stack covers the snap of macro origins to the 48 nm track pitch.
set halo $::env(PNR_HALO)
set channel $::env(PNR_CHANNEL)
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $micron}] [expr {double([$master getHeight]) / $micron}]]
}
switch $level {
  qrd_lane {
    lassign [master_size fakeregfile_128x64] factor_width factor_height
    lassign [master_size fakeram7_256x32] seed_width seed_height
    set min_height [expr {2 * $factor_height + 3 * $halo + 0.1}]
    set min_width [expr {$factor_width + $seed_width + 3 * $channel + 2 * $halo}]
  }
  qrd_staging {
    lassign [master_size fakeram_256x64] bank_width bank_height
    set min_height [expr {4 * $bank_height + 5 * $halo + 0.2}]
    set min_width [expr {4 * $bank_width + 6 * $channel}]
  }
  qrd_top {
    lassign [master_size qrd_lane] lane_width lane_height
    lassign [master_size qrd_staging] staging_width staging_height
    set min_height [expr {max($staging_height, 2 * $lane_height + $::env(PNR_TOP_CHANNEL) + $::env(PNR_TOP_STRIP))}]
    set min_width [expr {2 * $lane_width + $staging_width + 2 * $::env(PNR_TOP_CHANNEL)}]
  }
}

# outline
# The outlines are fixed since RTL freeze, in sites and rows of the core. A
# netlist that no longer fits them at its utilization target stops here.
set outlines {qrd_lane {375 200} qrd_staging {299 358} qrd_top {1120 468}}
lassign [dict get $outlines $level] columns rows
set core_width [expr {$columns * 0.432}]
set core_height [expr {$rows * 0.54}]
if {$core_width < $min_width || $core_height < $min_height} {
  error [format "the fixed core of %.3f x %.3f um cannot hold the macros (%.3f x %.3f um)" $core_width $core_height $min_width $min_height]
}
set util [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$level ne "qrd_top" && $util > $::env(PNR_UTIL) + 0.02} {
  error [format "the netlist fills %.1f%% of the fixed core, over its target of %.0f%%" [expr {100 * $util}] [expr {100 * $::env(PNR_UTIL)}]]
}
set margin $::env(PNR_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set report [open $out/reports/floorplan.rpt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "min_core_um %.3f %.3f" $min_width $min_height]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report "scan_flops $swapped"
puts $report "sync_flops $kept"
close $report

write_db $out/1_floorplan.odb
