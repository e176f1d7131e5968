# Clock-to-output tables of a view, timed at each load of their index.
#
# write_timing_model gives each output one table, from the max arrival at the
# port plus the driver's own delay change with load. It has no min arrival, so
# a view read for hold takes the slowest path to an output as the fastest, and
# it leaves out the delay that a port wire adds under load. This proc times
# the block again at every load point of each output's table, with the port's
# load set to that point less the pin's own capacitance (the table's index is
# the driver's whole load), and writes the max and min arrival behind each
# clock edge and output edge. view_outputs.py writes the max side into the
# view and the min side into a view of its own.
#
# Reads the session's design, constraints and parasitics, which the views
# script has loaded, and leaves the session without derates. The parasitics
# command reads every SPEF of the session again. Writes lines
# 'port clock_port edge output_edge side index arrival_ps'.

proc view_output_points {lib} {
  set file [open $lib]
  set text [read $file]
  close $file
  set points {}
  set pins [regexp -all -inline -indices {pin\("([^"]+)"\) \{\s*direction : output;\s*capacitance : ([0-9.eE+-]+);} $text]
  foreach {whole name cap} $pins {
    set port [string range $text {*}$name]
    set capacitance [string range $text {*}$cap]
    set rest [string range $text [lindex $whole 1] end]
    set next [string first "pin(\"" $rest]
    if {$next >= 0} {
      set rest [string range $rest 0 $next]
    }
    if {![regexp {index_1\("([^"]+)"\)} $rest -> axis]} {
      continue
    }
    set loads {}
    foreach value [split $axis ,] {
      lappend loads [string trim $value]
    }
    dict set points $port [list $capacitance $loads]
  }
  return $points
}

proc view_output_arrivals {lib parasitics out} {
  set points [view_output_points $lib]
  if {![dict size $points]} {
    error "no clocked output tables in $lib"
  }
  set clocks {}
  foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    if {![llength $sources]} {
      continue
    }
    if {[llength $sources] != 1} {
      error "clock [get_full_name $clock] has [llength $sources] sources"
    }
    dict set clocks [get_full_name $clock] [list $clock [get_full_name [lindex $sources 0]]]
  }
  # write_timing_model sets the derates aside, as the top applies its own
  unset_timing_derate
  set count 0
  dict for {port entry} $points {
    set count [expr {max($count, [llength [lindex $entry 1]])}]
  }
  set file [open $out w]
  for {set index 0} {$index < $count} {incr index} {
    set measured {}
    dict for {port entry} $points {
      lassign $entry capacitance loads
      if {$index < [llength $loads]} {
        set load [expr {[lindex $loads $index] - $capacitance}]
        if {$load >= 0} {
          set_load -pin_load $load [get_ports $port]
          lappend measured $port
        }
      }
    }
    # OpenSTA keeps a net's reduced parasitics when a port load is set later,
    # so the parasitics are read again after the loads
    uplevel #0 $parasitics
    sta::worst_slack_cmd max
    foreach port $measured {
      set pin [sta::get_port_pin [get_ports $port]]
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
            lassign [dict get $clocks $clock] object source
            set edge [expr {$mark eq "^" ? "rise" : "fall"}]
            set time [expr {([$path arrival] - [$object time $edge]) * 1e12}]
            set key [list $source $edge $rf $side]
            if {![dict exists $found $key]
                || [tcl::mathfunc::$side $time [dict get $found $key]] != [dict get $found $key]} {
              dict set found $key $time
            }
          }
          $paths finish
        }
      }
      dict for {key time} $found {
        puts $file [format "%s %s %d %.5f" $port $key $index $time]
      }
    }
  }
  close $file
  # back to the session's loads, none
  dict for {port entry} $points {
    set_load -pin_load 0 [get_ports $port]
  }
}
