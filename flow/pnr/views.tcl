set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(PNR_LEVEL)
set out $::env(PNR_DIR)
set corner $::env(PNR_CORNER)
set_thread_count 2
suppress_message STA 1212

# one corner a session, or every view takes the slow clock-to-output
set process [dict get {slow SS typical TT fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]] 0]
  }
}
foreach macro {fakeregfile_128x64 fakeram7_256x32 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
# a partition's view for max, and its min view for min (view_outputs.tcl)
foreach lib $::env(PNR_BLOCK_LIBS) {
  read_liberty -max [file rootname $lib]_$corner.lib
  read_liberty -min [file rootname $lib]_${corner}_min.lib
}

read_db $::env(PNR_IN)
read_spef $out/final.spef

# the views leave the port drivers and loads out, because write_timing_model
# would add the clock port's driver to every arc and the flow's output load
# to every output arc, on top of the load that the table is indexed by.
rename set_driving_cell ""
proc set_driving_cell {args} {}
rename set_load views_set_load
proc set_load {args} {}
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
rename set_load ""
rename views_set_load set_load
set_propagated_clock [all_clocks]

# mean register clock arrival behind each clock port, for the top's tree
if {$corner eq "slow"} {
  set file [open $out/${level}_clock.txt w]
  foreach clock {clk ring_clk} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
    puts $file [format "%s %.1f %d" $clock [expr {$sum / $count}] $count]
  }
  close $file
}

# written under temporary names, so that a failed run leaves no view behind
set lib $out/${level}_$corner.lib
set min_lib $out/${level}_${corner}_min.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $lib.model

# clock-to-output tables timed at each load point: the max side into the
# view, the min side into a view of its own (view_outputs.tcl)
source [file dirname [info script]]/view_outputs.tcl
set_cmd_units -time ps -capacitance fF
view_output_arrivals $lib.model [list read_spef $out/final.spef] $out/${level}_${corner}_outputs.txt
puts [exec python3 [file dirname [info script]]/view_outputs.py $lib.model $out/${level}_${corner}_outputs.txt \
        $lib.new $min_lib.new]
file rename -force $min_lib.new $min_lib
file rename -force $lib.new $lib
file delete $lib.model
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
  file copy -force $out/${level}_$corner.lib $out/$level.lib
}
