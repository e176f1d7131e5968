set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(ESTIMATE_OUT)
set_thread_count $::env(ESTIMATE_THREADS)
suppress_message STA 1212

proc stop {message} {
  puts "FAIL power estimate: $message"
  exit 1
}

foreach name {ESTIMATE_DB ESTIMATE_SDC ESTIMATE_ACTIVITY} {
  if {![file isfile $::env($name)]} {
    stop "no file $::env($name)"
  }
}
set spef $::env(ESTIMATE_SPEF)
if {$spef ne "" && ![file isfile $spef]} {
  stop "no file $spef"
}

# typical corner, as sign-off
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set libs [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]]
    if {[llength $libs] == 0} {
      stop "no TT library for $group $vt"
    }
    read_liberty [lindex $libs 0]
  }
}
foreach macro {fakeregfile_128x64 fakeram7_256x32 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $::env(ESTIMATE_DB)
read_sdc $::env(ESTIMATE_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# activity of the workload window, by net or by register bit
set activity [dict create]
set file [open $::env(ESTIMATE_ACTIVITY)]
while {[gets $file line] >= 0} {
  if {[string index $line 0] eq "#"} {
    continue
  }
  lassign [split $line \t] name density duty
  dict set activity $name [list $density $duty]
}
close $file

# the file gives toggles a nanosecond, the command takes them a user time unit
set scale [expr {1e9 * [sta::time_ui_sta 1.0]}]
set total 0
set found 0
set missing {}

proc annotate {pin name invert} {
  global activity scale found missing
  if {![dict exists $activity $name]} {
    lappend missing "$name [get_full_name $pin]"
    return
  }
  lassign [dict get $activity $name] density duty
  if {$invert} {
    set duty [expr {1.0 - $duty}]
  }
  set_power_activity -pins $pin -density [expr {$density * $scale}] -duty $duty
  incr found
}

proc port_of {pin} {
  return [lindex [split [get_full_name $pin] /] end]
}

if {$::env(ESTIMATE_KIND) eq "nets"} {
  # every cell output, by the name of its net in the netlist run
  # Filler and decap cells of a routed database have pins without a direction.
  set points "cell outputs"
  foreach pin [get_pins */*] {
    if {[catch {get_property $pin direction} direction] || $direction ne "output"} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    incr total
    annotate $pin [get_full_name $net] 0
  }
} else {
  set points "register and SRAM outputs"

  # register outputs
  # The netlist keeps each register's RTL bit as its name, with the cell type
  # that synthesis gave it appended. QN carries the inverse of the stored bit.
  foreach register [all_registers -edge_triggered -cells] {
    if {[[[sta::sta_to_db_inst $register] getMaster] isBlock]} {
      continue
    }
    set name [get_full_name $register]
    regsub {\$_[A-Z0-9_]+$} $name {} bit
    foreach pin [get_pins -of_objects $register -filter "direction == output"] {
      incr total
      annotate $pin $bit [string equal [port_of $pin] QN]
    }
  }

  # SRAM outputs, by the model's port names
  foreach cell [get_cells -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      incr total
      annotate $pin "[get_full_name $cell].[port_of $pin]" 0
    }
  }
}

# inputs but the clocks
# Ports that only the layout has are held at 0, as the gate-level run holds them.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
proc held {name} {
  foreach pattern $::env(ESTIMATE_HELD) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set held 0
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[lsearch -exact $clock_ports $name] >= 0} {
    continue
  }
  incr total
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -input_ports $port -density [expr {$density * $scale}] -duty $duty
    incr found
  } elseif {[held $name]} {
    set_power_activity -input_ports $port -density 0 -duty 0
    incr found
    incr held
  } else {
    lappend missing "$name (port)"
  }
}

set file [open $out/unannotated.txt w]
puts $file [join $missing \n]
close $file
set share [expr {$total > 0 ? double($found) / $total : 0.0}]
puts [format "annotated %d of %d %s and input ports (%.1f%%), %d ports held at 0" $found $total $points \
  [expr {100.0 * $share}] $held]
if {$share < $::env(ESTIMATE_MIN_SHARE)} {
  stop [format "activity on %.1f%% of the %s and input ports, below %.1f%%, see %s" \
    [expr {100.0 * $share}] $points [expr {100.0 * $::env(ESTIMATE_MIN_SHARE)}] $out/unannotated.txt]
}

report_activity_annotation

report_power > $out/power.rpt
report_power -format json -digits 6 > $out/groups.json

set macros [lmap cell [get_cells -filter "ref_name =~ fake*"] {get_property $cell ref_name}]
set file [open $out/macros.txt w]
puts $file [join $macros \n]
close $file
set file [open $out/annotation.txt w]
puts $file "$found $total $held"
close $file
puts "power estimate done"
