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
foreach lib $::env(PNR_BLOCK_LIBS) {
  read_liberty [file rootname $lib]_$corner.lib
}

read_db $::env(PNR_IN)
read_spef $out/final.spef

# the views leave the port drivers and loads out, because write_timing_model
# would add the clock port's driver to every arc and the flow's output load
# to every output arc, on top of the load that the table is indexed by.
rename set_driving_cell ""
proc set_driving_cell {args} {}
rename set_load ""
proc set_load {args} {}
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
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

write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
  file copy -force $out/${level}_$corner.lib $out/$level.lib
}
