source [file dirname [info script]]/setup.tcl
read_db $::env(PNR_IN)
read_sdc $::env(PNR_SDC)
source $platform/setRC.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG*}
set_routing_layers -signal M2-$::env(PNR_TOP_LAYER) -clock M2-$::env(PNR_TOP_LAYER)

# timing-driven global placement strings scan_en through a chain of slew
# buffers (about 1.7 ns across a lane). Its buffers are removed here and the
# net is rebuilt as a fanout tree. An empty list would strip every buffer.
set block [ord::get_db_block]
set nets [list [$block findNet scan_en]]
set buffers {}
for {set index 0} {$index < [llength $nets]} {incr index} {
  foreach iterm [[lindex $nets $index] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers [$inst getName]
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
if {[llength $buffers] > 0} {
  remove_buffers {*}$buffers
}

# port buffers, so that repair reaches the nets behind the ports
buffer_ports -inputs -outputs

# one tie cell beside each load
foreach tie [get_lib_pins -quiet {*/TIEHIx1_ASAP7_75t_*/H */TIELOx1_ASAP7_75t_*/L}] {
  repair_tie_fanout -separation 1 $tie
}

estimate_parasitics -placement
set_max_fanout 16 [current_design]
repair_design

# setup repair sizes cells and swaps them to SLVT where a path needs it;
# hold waits for the clock tree
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -max_passes 20
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $out/7_place.odb

# placed figures at SS
estimate_parasitics -placement
set rpt $out/reports/place.rpt
file delete $rpt
tee -append -file $rpt {report_worst_slack -max -digits 1}
tee -append -file $rpt {report_worst_slack -min -digits 1}
tee -append -file $rpt {report_tns -digits 1}
tee -append -file $rpt {report_design_area}
tee -append -file $rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -append -file $rpt {report_checks -path_delay max -group_path_count 1 -format end}
tee -append -file $rpt {report_checks -path_delay max -group_path_count 3}

set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [expr {[$master isBlock] ? "macro" : [string match TAPCELL* [$master getName]] ? "tap" : "cell"}]
  dict incr counts $kind
}
set handle [open $rpt a]
dict for {kind count} $counts {
  puts $handle "count_$kind $count"
}
close $handle

# the same with scan_en held low, as in func
set_case_analysis 0 [get_ports scan_en]
tee -append -file $rpt {report_worst_slack -max -digits 1}
tee -append -file $rpt {report_tns -digits 1}
tee -append -file $rpt {report_checks -path_delay max -group_path_count 1 -format end}
