# Not sourced by the flow. The ECO stage (eco_floor.tcl) sourced this file
# at commit b2d1a6f to route only the nets that the change touches among the
# base's routed wires in its own session; on the lane the route ended with
# 127 violations in three attempts (run r28, its record). The stage now
# routes those nets in a scratch session where the other nets are special
# (eco_special.tcl).
#
# detailed route of the nets that lost their wires, among the others' wires
# A pin without an access point (DRT-1231) stops the router when it rips up a
# net whose pins it found routed, since it computes no access for those. The
# nets of the pins that the message names then lose their wires too, and the
# route runs again. Nets in the violations of a finished route are freed the
# same way. Returns the nets freed; a fourth attempt that stops or leaves
# violations, or a stop that names no pin, is an error for the caller.

# the signal nets that the detailed router's violation report names
proc violation_nets {block report} {
  set nets {}
  if {![file exists $report]} {
    return $nets
  }
  set file [open $report]
  set text [read $file]
  close $file
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  return $nets
}

proc eco_detailed_route {block drc maze} {
  set freed {}
  for {set attempt 1} {1} {incr attempt} {
    file delete $drc
    utl::teeStringBegin
    set failed [catch {
      detailed_route \
        -output_drc $drc \
        -output_maze $maze \
        -droute_end_iter 64 \
        -drc_report_iter_step 5 \
        -verbose 1
    } message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      # Wires of untouched nets that run over a new cell's pins are left
      # shorted to them: the router does not rip those nets up. The nets
      # that the violation report names lose their wires, and the route runs
      # again, at most three times.
      set nets [violation_nets $block $drc]
      if {[llength $nets] == 0} {
        return $freed
      }
      puts "eco: [llength $nets] nets in routing violations, attempt $attempt: [join [lmap net $nets {$net getName}] {, }]"
      if {$attempt >= 4} {
        error "eco: routing violations remain after $attempt attempts"
      }
      foreach net $nets {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        if {[lsearch -exact $freed $net] < 0} {
          lappend freed $net
        }
      }
      continue
    }
    set nets {}
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        continue
      }
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
    puts "eco: routing stopped ($message), attempt $attempt, nets named: [join [lmap net $nets {$net getName}] {, }]"
    if {$attempt >= 4 || [llength $nets] == 0} {
      error "eco: detailed routing stopped ($message) after $attempt attempts"
    }
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      if {[lsearch -exact $freed $net] < 0} {
        lappend freed $net
      }
    }
  }
}
