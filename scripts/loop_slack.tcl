# worst setup slack of each rotation-loop stage of the routed lane at SS
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
foreach macro {fakeregfile_128x64 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(LOOP_DB)
read_sdc $::env(LOOP_SDC)
read_spef $::env(LOOP_SPEF)
set_propagated_clock [all_clocks]

# generator registers carry their stage in the name (s4_...); the loop's own
# registers are grouped by their name
set worst [dict create]
foreach path [find_timing_paths -path_group clk -sort_by_slack -group_path_count 200000 -endpoint_path_count 1] {
  set endpoint [get_full_name [get_property $path endpoint]]
  if {[regexp {u_rotgen\.s([0-9]+)_} $endpoint -> stage]} {
    set key "generator stage $stage"
  } elseif {[regexp {u_loop\.u_array\.} $endpoint]} {
    set key "array, stages 14 and 15"
  } elseif {[regexp {u_loop\.generator_} $endpoint]} {
    set key "generator outputs, stage 13"
  } elseif {[regexp {^u_loop\.} $endpoint]} {
    set key "loop control, operands and write-back"
  } else {
    continue
  }
  set slack [get_property $path slack]
  if {![dict exists $worst $key] || [dict get $worst $key] > $slack} {
    dict set worst $key $slack
  }
}
if {[dict size $worst] == 0} {
  error "no clk paths found"
}
foreach key [lsort -dictionary [dict keys $worst]] {
  puts [format "%-40s %8.1f ps" $key [dict get $worst $key]]
}

# every stage of the 16 must be found, and none may be negative
set stages {"loop control, operands and write-back" "array, stages 14 and 15" "generator outputs, stage 13"}
for {set stage 2} {$stage <= 12} {incr stage} {
  lappend stages "generator stage $stage"
}
set failures {}
foreach key $stages {
  if {![dict exists $worst $key]} {
    lappend failures "no path ends in $key"
  } elseif {[dict get $worst $key] < 0} {
    lappend failures "$key is negative"
  }
}
if {[llength $failures]} {
  puts "FAIL loop slack: [join $failures {, }]"
  exit 1
}
puts "PASS loop slack: [llength $stages] groups of the loop's 16 stages, none negative"
