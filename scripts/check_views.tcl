set platform $::env(FLOW_HOME)/platforms/asap7
set top $::env(VIEWS_TOP)
set corner $::env(VIEWS_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
set result [open $::env(VIEWS_RESULT) w]
sta::set_thread_count [expr {[info exists ::env(VIEWS_THREADS)] ? $::env(VIEWS_THREADS) : 1}]
suppress_msg 1212
set start [clock seconds]

proc fail {message} {
  puts $::result "FAIL $message"
  close $::result
  puts "FAIL $message"
  exit 1
}

proc step {name} {
  puts "STEP [expr {[clock seconds] - $::start}] s $name"
}

proc ps {seconds} {
  return [format "%.3f" [expr {$seconds * 1e12}]]
}

# parasitics, the top's before the partitions' as in the flat timing
proc read_parasitics {block_spefs} {
  read_spef $::env(VIEWS_SPEF)
  dict for {instance path} $block_spefs {
    read_spef -path $instance $path
  }
}

proc check {} {
  global top platform process result

  # inputs
  set block_spefs {}
  foreach entry $::env(VIEWS_BLOCK_SPEFS) {
    lassign [split $entry =] instance path
    dict set block_spefs $instance $path
  }
  foreach path [concat $::env(VIEWS_NETLISTS) $::env(VIEWS_SPEF) [dict values $block_spefs] \
                  $::env(VIEWS_SDC) $::env(VIEWS_REQUEST)] {
    if {![file readable $path]} {
      fail "missing file $path"
    }
  }

  # libraries, every Vt at the corner, as the views were written
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]] 0]
    }
  }
  foreach macro {fakeregfile_128x64 fakeram7_256x32 fakeram_256x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }

  step "libraries read"

  # netlists
  foreach netlist $::env(VIEWS_NETLISTS) {
    read_verilog $netlist
  }
  suppress_msg 198 199
  link_design $top

  # black boxes
  set unlinked {}
  set iterator [sta::leaf_instance_iterator]
  while {[$iterator has_next]} {
    set instance [$iterator next]
    if {[$instance liberty_cell] ne "NULL"} {
      continue
    }
    set cell [[$instance cell] name]
    if {![string match FILLER*_ASAP7_75t_* $cell] && ![string match TAPCELL*_ASAP7_75t_* $cell]} {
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

  step "linked"
  read_parasitics $block_spefs
  step "parasitics read"
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "cannot read report_parasitic_annotation"
  }
  # a driver without a net (a clock tree dummy load) has nothing to annotate
  set count $partial
  set section [string range $annotation 0 [string first "partially" $annotation]]
  foreach name [lrange [split [string trim $section] "\n"] 1 end-1] {
    set pin [get_pins -quiet [string trim $name]]
    if {![llength $pin] || [$pin net] ne "NULL"} {
      incr count
    }
  }
  puts $result "unannotated $count"

  # constraints
  # write_timing_model sets the port delays, port loads and derates aside, and
  # views.tcl drops the drivers and loads, so the flat analysis does the same.
  set dropped {set_driving_cell set_load set_input_delay set_output_delay}
  foreach command $dropped {
    rename $command ::views_$command
    proc $command {args} {}
  }
  set ::clock_tree_built 1
  # The input paths start at ports and the output arrivals take no credit, so
  # reconvergence pessimism removal changes no figure; left on, its tags take
  # gigabytes on the flat top.
  set ::sta_crpr_enabled 0
  set status [catch {read_sdc $::env(VIEWS_SDC)} message]
  foreach command $dropped {
    rename $command ""
    rename ::views_$command $command
  }
  if {$status} {
    fail "cannot read $::env(VIEWS_SDC): $message"
  }
  step "constraints read"
  set_propagated_clock [all_clocks]
  unset_timing_derate
  set_cmd_units -time ps -capacitance fF

  # ports and clocks
  set clocks {}
  foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    if {![llength $sources]} {
      continue
    }
    dict set clocks [get_full_name $clock] $clock
    puts $result "clock [get_full_name $clock] [format %.3f [get_property $clock period]] [lmap source $sources {get_full_name $source}]"
  }
  if {![dict size $clocks]} {
    fail "no clock on a port in $::env(VIEWS_SDC)"
  }
  foreach port [get_ports *] {
    set case [sta::pin_case_logic_value [sta::get_port_pin $port]]
    puts $result "port [get_full_name $port] [get_property $port direction] [expr {$case eq "" ? "X" : $case}]"
  }

  # request
  set outputs {}
  set inputs {}
  set file [open $::env(VIEWS_REQUEST)]
  foreach line [split [read $file] \n] {
    if {$line eq ""} {
      continue
    }
    lassign $line kind name value
    set port [get_ports -quiet $name]
    if {![llength $port]} {
      fail "port $name of the view is not in the netlist"
    }
    switch $kind {
      output {
        dict set outputs $name $value
      }
      input {
        dict set inputs $name $value
      }
      default {
        fail "cannot parse request line '$line'"
      }
    }
  }
  close $file

  # inputs to the registers, one clock at a time
  # Each end's figure is the view's: the data delay from the port, less the
  # capture clock's latency, plus the setup time, or the reverse plus the hold
  # time. The ends come ranked by slack, which ranks them by that figure where
  # period and uncertainty are common; a path delay that ignores the clock
  # latency does not, so several ends of each group are looked at.
  set count $::env(VIEWS_PATHS)
  set ports [get_ports [dict keys $inputs]]
  dict for {name transition} $inputs {
    set_input_transition $transition [get_ports $name]
  }
  dict for {clock_name clock} $clocks {
    set_input_delay 0 -clock $clock $ports
    dict for {name transition} $inputs {
      set found {}
      foreach rf {rise fall} {
        set ends [find_timing_paths -${rf}_from [get_ports $name] -to $clock -path_delay min_max \
                    -group_path_count $count -endpoint_path_count 1]
        foreach end $ends {
          set edge [$end target_clk_edge]
          if {$edge eq "NULL" || [get_full_name [$edge clock]] ne $clock_name} {
            continue
          }
          set delay [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
          if {[$end min_max] eq "max"} {
            set role setup
            set value [expr {$delay - [$end target_clk_delay] + [$end margin]}]
          } else {
            set role hold
            set value [expr {[$end target_clk_delay] - $delay + [$end margin]}]
          }
          set key [list $clock_name [expr {[$edge transition] eq "^" ? "rise" : "fall"}] $rf $role]
          if {![dict exists $found $key] || $value > [lindex [dict get $found $key] 0]} {
            dict set found $key [list $value [get_full_name [$end pin]]]
          }
        }
      }
      dict for {key entry} $found {
        lassign $entry value endpoint
        puts $result "input $name $key [ps $value] $endpoint"
      }
    }
    unset_input_delay -clock $clock $ports
  }
  step "inputs timed"

  # clock to outputs, at the load of the view's index
  # OpenSTA keeps a net's reduced parasitics when a port load is set later,
  # which leaves the load out or drops the wire, so the parasitics are read
  # again after the loads. The clocked arrivals are read at each port as
  # write_timing_model reads them, so no output delay or exception decides
  # which are seen.
  dict for {name load} $outputs {
    set_load -pin_load $load [get_ports $name]
  }
  read_parasitics $block_spefs
  step "parasitics read again"
  sta::worst_slack_cmd max
  dict for {name load} $outputs {
    set pin [sta::get_port_pin [get_ports $name]]
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach rf {rise fall} {
      foreach side {max min} {
        set paths [$vertex path_iterator $rf $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^])} [$path tag] -> clock mark]
              || ![dict exists $clocks $clock]} {
            continue
          }
          set edge [expr {$mark eq "^" ? "rise" : "fall"}]
          set time [expr {[$path arrival] - [[dict get $clocks $clock] time $edge]}]
          set key [list $clock $edge $rf $side]
          if {![dict exists $found $key] || [tcl::mathfunc::$side $time [dict get $found $key]] != [dict get $found $key]} {
            dict set found $key $time
          }
        }
        $paths finish
      }
    }
    dict for {key time} $found {
      puts $result "output $name $key [ps $time]"
    }
  }
  step "outputs timed"
  puts $result "done"
}

if {[catch check message]} {
  fail "[lindex [split $message \n] 0] ([lindex [split $::errorInfo \n] end])"
}
close $result
