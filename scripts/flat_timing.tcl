set platform $::env(FLOW_HOME)/platforms/asap7
set top $::env(FLAT_TOP)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set process [string toupper $corner]
set report $::env(FLAT_REPORT)
sta::set_thread_count 1
set start [clock seconds]
suppress_msg 1212

proc fail {message} {
  puts "FAIL $::mode $::corner $message"
  exit 1
}

proc step {name} {
  puts "STEP [expr {[clock seconds] - $::start}] s $name"
}

proc ps {seconds} {
  return [format "%.1f" [expr {$seconds * 1e12}]]
}

proc report_ends {ends format} {
  set args [list -format $format -digits 1 -fields {slew capacitance fanout}]
  sta::parse_report_path_options report_ends args full 0
  sta::report_path_ends $ends
}

# inputs
set block_spefs {}
foreach entry $::env(FLAT_BLOCK_SPEFS) {
  lassign [split $entry =] instance path
  dict set block_spefs $instance $path
}
foreach path [concat $::env(FLAT_NETLISTS) $::env(FLAT_TOP_SPEF) [dict values $block_spefs] $::env(FLAT_SDC)] {
  if {![file readable $path]} {
    fail "missing input $path"
  }
}

# libraries, every Vt at the corner
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    # FF SIMPLE ships in two releases, and the older one matches the other corners
    set lib [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]] 0]
    read_liberty $lib
  }
}
set srams {fakeregfile_128x64 fakeram7_256x32 fakeram_256x64}
foreach macro $srams {
  read_liberty $platform/lib/NLDM/$macro.lib
}

step "libraries read"

# netlists
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
# fillers and taps have no Liberty view and link as black boxes, so every other black box is counted below
suppress_msg 198 199
link_design $top

step "linked"

# black boxes
set physical 0
set unlinked {}
set leaves 0
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set instance [$iterator next]
  incr leaves
  if {[$instance liberty_cell] ne "NULL"} {
    continue
  }
  set cell [[$instance cell] name]
  if {[string match FILLER*_ASAP7_75t_* $cell] || [string match TAPCELL*_ASAP7_75t_* $cell]} {
    incr physical
  } else {
    lappend unlinked "[get_full_name $instance] ($cell)"
  }
}
$iterator finish
if {[llength $unlinked]} {
  fail "[llength $unlinked] black-box instances, first [lindex $unlinked 0]"
}
foreach instance [dict keys $block_spefs] {
  set cell [get_cells -quiet $instance]
  if {![llength $cell] || ![get_property $cell is_hierarchical]} {
    fail "partition instance $instance is not linked to a netlist"
  }
}

# parasitics
# OpenSTA replaces a net's parasitics when the top reads it, but adds a partition's
# to those of the top net that its port joins. The top is therefore read first.
read_spef $::env(FLAT_TOP_SPEF)
dict for {instance path} $block_spefs {
  read_spef -path $instance $path
}

step "parasitics read"

# annotation
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_drivers]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_drivers]} {
  fail "cannot read report_parasitic_annotation"
}

# a driver without a net (a clock tree dummy load) has nothing to annotate
set unannotated {}
set section [string range $annotation 0 [string first "partially" $annotation]]
foreach name [lrange [split [string trim $section] "\n"] 1 end-1] {
  set name [string trim $name]
  set pin [get_pins -quiet $name]
  if {[llength $pin] && [$pin net] eq "NULL"} {
    continue
  }
  lappend unannotated $name
}
set unannotated_count [expr {[llength $unannotated] + $partial_drivers}]

step "annotation checked"

# constraints as the flow reads them after the tree
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
# the partitions' SRAMs take the 10% derate of their own constraints, which the top's lack
set sram_cells [get_lib_cells [lmap macro $srams {string cat */ $macro}]]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

step "constraints read"

# figures
set figures {}
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1e-6} {
    fail "no $check path found"
  }
  dict set figures $check wns [ps $worst]
  dict set figures $check tns [ps [sta::total_negative_slack_cmd $side]]
  dict set figures $check violations [sta::endpoint_violation_count $side]
}

step "figures found"

# worst paths, kept apart until the header is written
set paths $report.paths
file delete $paths
report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $paths
report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $paths
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1 >> $paths
report_checks -path_delay min -fields {slew capacitance fanout} -digits 1 >> $paths

# One filtered search serves both checks. Its path ends live only until the next search,
# so they are reported before anything else is timed.
set through [get_pins -quiet [lmap instance [dict keys $block_spefs] {string cat $instance /*}]]
foreach check {setup hold} {
  dict set figures $check crossing n/a
}
if {[llength $through]} {
  set crossing_ends [find_timing_paths -through $through -path_delay min_max -group_path_count 10 -endpoint_path_count 1]
  set worst_crossing {}
  foreach end $crossing_ends {
    set check [expr {[$end min_max] eq "max" ? "setup" : "hold"}]
    if {![dict exists $worst_crossing $check] || [$end slack] < [[dict get $worst_crossing $check] slack]} {
      dict set worst_crossing $check $end
    }
  }
  foreach check {setup hold} {
    if {![dict exists $worst_crossing $check]} {
      fail "no $check path crosses a partition boundary"
    }
    dict set figures $check crossing [ps [[dict get $worst_crossing $check] slack]]
  }
  set out [open $paths a]
  puts $out "\npaths across a partition boundary"
  close $out
  sta::redirect_file_append_begin $paths
  report_ends $crossing_ends end
  report_ends [dict values $worst_crossing] full
  sta::redirect_file_end
}

step "crossings found"

# channel paths between the lanes and staging, through staging's pins each way
set channels {}
foreach {name direction} {"lanes to staging" input "staging to lanes" output} {
  set pins {}
  foreach pin [get_pins -quiet u_staging/lane_*] {
    if {[get_property $pin direction] eq $direction} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    continue
  }
  set line "channel $name:"
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      fail "no $check path on the channel $name"
    }
    append line " $check [ps [[lindex $ends 0] slack]] ps"
  }
  lappend channels $line
}

step "channel paths found"

# mean clk arrival at the registers of the top and of each partition, late
# and rising, from which the channel budgets count (constraints document,
# Channels between lanes and staging): staging should come 10 to 50 ps after
# the lanes at SS
# A clock pin that no clk edge reaches (one behind a gate that the mode's case
# analysis closes) has no finite arrival, and is counted apart.
set sums [dict create]
set unclocked 0
foreach pin [all_registers -clock clk -clock_pins] {
  if {![regexp {^(u_lane[0-9]+|u_staging)/} [get_full_name $pin] -> level]} {
    set level top
  }
  set arrival [sta::time_ui_sta [get_property $pin arrival_max_rise]]
  if {![string is double -strict $arrival] || [catch {expr {abs($arrival) > 1e-6}} far] || $far} {
    incr unclocked
    continue
  }
  dict lappend sums $level $arrival
}
foreach level [concat top [dict keys $block_spefs]] {
  if {![dict exists $sums $level]} {
    fail "no clk registers in $level"
  }
  set arrivals [dict get $sums $level]
  dict set means $level [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
set clock_line "clk mean register arrival ($unclocked clock pins without an arrival left out):"
set lanes {}
dict for {level mean} $means {
  append clock_line " $level [ps $mean] ps"
  if {[string match u_lane* $level]} {
    lappend lanes $mean
  }
}
# FLAT_STAGING_OFFSET: the least and most offset in ps that the channel budgets hold
set offset_fail ""
if {[dict exists $means u_staging] && [llength $lanes]} {
  set staging [dict get $means u_staging]
  set earliest [ps [expr {$staging - [tcl::mathfunc::max {*}$lanes]}]]
  set latest [ps [expr {$staging - [tcl::mathfunc::min {*}$lanes]}]]
  append clock_line "; staging after the lanes $earliest to $latest ps"
  if {[info exists ::env(FLAT_STAGING_OFFSET)]} {
    lassign $::env(FLAT_STAGING_OFFSET) least most
    if {![string is double -strict $least] || ![string is double -strict $most]} {
      fail "cannot read FLAT_STAGING_OFFSET '$::env(FLAT_STAGING_OFFSET)'"
    }
    if {$earliest < $least || $latest > $most} {
      set offset_fail "staging's clk offset from the lanes, $earliest to $latest ps, lies outside the\
 channel budgets' $least to $most ps"
    }
  }
}

step "clock arrivals found"

# report
set out [open $report w]
puts $out "flat timing of $top, mode $mode, corner $process"
puts $out "netlists: $::env(FLAT_NETLISTS)"
puts $out "parasitics: $::env(FLAT_TOP_SPEF) [join [dict values [dict map {instance path} $block_spefs {string cat $instance=$path}]]]"
puts $out "constraints: $::env(FLAT_SDC)"
puts $out "libraries: every Vt at $process; the SRAM views ($srams) are typical-only and are read at every corner"
puts $out "leaf instances: $leaves, of which $physical fillers and taps without timing"
puts $out "parasitics: $unannotated_drivers unannotated drivers, [llength $unannotated] of them on a net; $partial_drivers partially annotated"
foreach name [lrange $unannotated 0 19] {
  puts $out "  unannotated $name"
}
puts $out ""
foreach check {setup hold} {
  puts $out [format "%-6s wns %s ps  tns %s ps  violating endpoints %s  worst crossing %s ps" $check \
    [dict get $figures $check wns] [dict get $figures $check tns] [dict get $figures $check violations] \
    [dict get $figures $check crossing]]
}
foreach line $channels {
  puts $out $line
}
puts $out $clock_line
set in [open $paths]
puts -nonewline $out [read $in]
close $in
close $out
file delete $paths

step "report written"

# the summary line, which the driver parses
set line "$mode $corner"
foreach check {setup hold} {
  foreach key {wns tns violations crossing} {
    append line " $check\_$key [dict get $figures $check $key]"
  }
}
append line " unannotated $unannotated_count"
puts "SUMMARY $line"
if {$offset_fail ne ""} {
  fail $offset_fail
}
