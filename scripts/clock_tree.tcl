set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
set process [string toupper $corner]
set report $::env(CLOCK_REPORT)
set_thread_count 1
suppress_message STA 1212

proc fail {message} {
  puts "FAIL $::level $::corner $message"
  exit 1
}

foreach path [concat $::env(CLOCK_DB) $::env(CLOCK_SPEF) $::env(CLOCK_SDC) $::env(CLOCK_BLOCK_LIBS)] {
  if {![file readable $path]} {
    fail "missing input $path"
  }
}

# libraries
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set lib [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]] 0]
    read_liberty $lib
  }
}
# the SRAM views are typical-only and serve every corner
foreach macro {fakeregfile_128x64 fakeram7_256x32 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach lib $::env(CLOCK_BLOCK_LIBS) {
  read_liberty $lib
}

# design
if {[file extension $::env(CLOCK_DB)] eq ".odb"} {
  read_db $::env(CLOCK_DB)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeregfile_128x64 fakeram7_256x32 fakeram_256x64} {
    read_lef $platform/lef/$macro.lef
  }
  read_verilog $::env(CLOCK_DB)
  link_design $level
}
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# insertion is reported without the derates, which are symmetric about the nominal delay
unset_timing_derate
sta::worst_slack_cmd max

proc insertion {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

proc clock_names {pin} {
  return [lmap arriving [get_property $pin clocks] {get_name $arriving}]
}

proc spread {times} {
  if {![llength $times]} {
    return "n/a"
  }
  set sum [tcl::mathop::+ {*}$times]
  set mean [expr {$sum / [llength $times]}]
  return [format "%.1f/%.1f/%.1f" [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

set partitions [get_cells -quiet -filter "ref_name == qrd_lane || ref_name == qrd_staging"]

set out [open $report w]
puts $out "clock tree of $level at $process from $::env(CLOCK_DB)"
puts $out "insertion delays in ps (min/mean/max) at the rising edge, without derates"
set failed 0
foreach clock {clk ring_clk} {
  if {![llength [get_clocks -quiet $clock]]} {
    puts "FAIL $level $corner $clock is not defined"
    incr failed
    continue
  }

  # sinks by kind
  set registers {}
  set memories {}
  set unclocked 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    # a partition's view is a register with both clocks, so its pins are counted apart
    set cell [get_property [$pin instance] ref_name]
    if {$cell in {qrd_lane qrd_staging} || $clock ni [clock_names $pin]} {
      continue
    }
    set time [insertion $pin]
    if {$time eq ""} {
      incr unclocked
    } elseif {[string match fake* $cell]} {
      lappend memories $time
    } else {
      lappend registers $time
    }
  }
  set blocks {}
  foreach instance $partitions {
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
      if {$clock in [clock_names $pin]} {
        lappend blocks [insertion $pin]
      }
    }
  }

  set count [llength $registers]
  if {$count} {
    set skew [format "%.1f" [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]]
  } else {
    set skew "n/a"
  }
  set line [format "%s %s %s registers %d insertion %s srams %d insertion %s partition_pins %d insertion %s skew %s" \
    $level $corner $clock $count [spread $registers] [llength $memories] [spread $memories] \
    [llength $blocks] [spread $blocks] $skew]
  if {$count + [llength $memories] + [llength $blocks] == 0} {
    puts "FAIL $level $corner $clock has no sinks"
    incr failed
  } elseif {$unclocked} {
    puts "FAIL $level $corner $clock leaves $unclocked register clock pins without an arrival"
    incr failed
  }
  puts $out $line
  puts "CLOCK $line"
}

close $out
report_clock_latency -digits 1 >> $report
exit [expr {$failed ? 1 : 0}]
