set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(PNR_LEVEL)
set out $::env(PNR_DIR)
set corner $::env(PNR_CORNER)
sta::set_thread_count 2
suppress_msg 1212

# libraries, one corner a session
set process [dict get {slow SS typical TT fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]] 0]
  }
}
foreach macro {fakeregfile_128x64 fakeram7_256x32 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# the routed top with its partitions' routed netlists
foreach netlist $::env(VIEWS_NETLISTS) {
  read_verilog $netlist
}
suppress_msg 198 199
link_design $level

set unlinked {}
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set instance [$iterator next]
  if {[$instance liberty_cell] eq "NULL"} {
    set cell [[$instance cell] name]
    if {![string match FILLER*_ASAP7_75t_* $cell] && ![string match TAPCELL*_ASAP7_75t_* $cell]} {
      lappend unlinked "[get_full_name $instance] ($cell)"
    }
  }
}
$iterator finish
if {[llength $unlinked]} {
  puts "Error: [llength $unlinked] black-box instances, first [lindex $unlinked 0]"
  exit 1
}

# OpenSTA replaces a net's parasitics when the top's SPEF is read, but adds a
# partition's to those of the top net that its port joins, so the top's SPEF
# is read first, every time
set block_spefs {}
foreach entry $::env(VIEWS_BLOCK_SPEFS) {
  lassign [split $entry =] instance path
  set cell [get_cells -quiet $instance]
  if {![llength $cell] || ![get_property $cell is_hierarchical]} {
    puts "Error: partition instance $instance is not linked to a netlist"
    exit 1
  }
  lappend block_spefs $instance $path
}
proc read_parasitics {top blocks} {
  read_spef $top
  foreach {instance path} $blocks {
    read_spef -path $instance $path
  }
}
set parasitics [list read_parasitics $::env(VIEWS_SPEF) $block_spefs]
{*}$parasitics

# constraints, without port drivers and loads, as in the partitions' views
rename set_driving_cell ""
proc set_driving_cell {args} {}
rename set_load views_set_load
proc set_load {args} {}
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
rename set_load ""
rename views_set_load set_load
set_propagated_clock [all_clocks]

# The input arcs start at ports and the output arcs end at them, so clock
# reconvergence pessimism removal changes no arc; left on, its tags take
# gigabytes on the flat top.
set ::sta_crpr_enabled 0

# written under temporary names, so that a failed run leaves no view behind
set lib $out/${level}_$corner.lib
set min_lib $out/${level}_${corner}_min.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $lib.model

# The flat netlist has no supply ports, so the supply pins of the top's LEF
# join the view as inputs without arcs, as a database-written view has them.
set supplies {}
set pin ""
set file [open $::env(VIEWS_LEF)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*PIN (\S+)} $line -> name]} {
    set pin $name
  } elseif {[regexp {^\s*USE (POWER|GROUND) ;} $line] && $pin ne ""} {
    lappend supplies $pin
  }
}
close $file
if {![llength $supplies]} {
  puts "Error: no supply pin in $::env(VIEWS_LEF)"
  exit 1
}
set file [open $lib.model]
set text [read $file]
close $file
if {![regexp -indices {cell \("[^"]+"\) \{[^\n]*\n[^\n]*\n[^\n]*is_macro_cell : true;\n} $text place]} {
  puts "Error: no macro cell group in $lib.model"
  exit 1
}
set groups ""
foreach name $supplies {
  append groups "    pin(\"$name\") {\n      direction : input;\n      capacitance : 0.0000;\n    }\n"
}
set file [open $lib.model w]
set end [lindex $place 1]
puts -nonewline $file "[string range $text 0 $end]$groups[string range $text [expr {$end + 1}] end]"
close $file

source [file dirname [info script]]/view_outputs.tcl
set_cmd_units -time ps -capacitance fF
view_output_arrivals $lib.model $parasitics $out/${level}_${corner}_outputs.txt
puts [exec python3 [file dirname [info script]]/view_outputs.py $lib.model $out/${level}_${corner}_outputs.txt \
        $lib.new $min_lib.new]
file rename -force $min_lib.new $min_lib
file rename -force $lib.new $lib
file delete $lib.model
