# Routing of the nets that an ECO touches, among the base's wires, which stay
# as they are.
#
# The detailed router rips up and moves wires of nets that it finds routed,
# the clock tree's too, whatever their wire type. So the touched nets are
# routed in a scratch session (eco_scratch.tcl) from a DEF of this database,
# in which every other net is special and its shapes are routing
# obstructions, which neither router moves, and their new wires are rebuilt
# here, op by op. A held net that a new cell shorts (its M1 shapes or vias
# over the cell, or M2 shapes near the cell's own M2), or that lies in a
# violation of the scratch route, is freed: its wire goes and it is routed
# with the touched nets, in at most four scratch routes. The scratch session
# starts from a DEF, in a process of its own, so that none of this session's
# router state goes with it.

# a master's shapes on one layer, pins and obstructions, placed as the instance
proc eco_master_boxes {inst layer} {
  set master [$inst getMaster]
  set boxes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes $box
      }
    }
  }
  foreach box [$master getObstructions] {
    lappend boxes $box
  }
  lassign [$inst getLocation] x y
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  set placed {}
  foreach box $boxes {
    if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} {
      continue
    }
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    if {$orient in {MX FS R180 S}} {
      lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
    }
    if {$orient in {MY FN R180 S}} {
      lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
    }
    lappend placed [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
  }
  return $placed
}

# held nets that a new cell shorts: M1 shapes or vias from M1 over the cell,
# and M2 shapes or vias to M2 within 40 nm of the cell's own M2 shapes
proc eco_blocking_nets {block cells} {
  set bin 2000
  array set boxes {}
  foreach inst $cells {
    set box [$inst getBBox]
    set areas [list [list M1 [expr {[$box xMin] - 18}] [expr {[$box yMin] - 18}] \
      [expr {[$box xMax] + 18}] [expr {[$box yMax] + 18}]]]
    foreach shape [eco_master_boxes $inst M2] {
      lassign $shape x1 y1 x2 y2
      lappend areas [list M2 [expr {$x1 - 40}] [expr {$y1 - 40}] [expr {$x2 + 40}] [expr {$y2 + 40}]]
    }
    foreach area $areas {
      lassign $area layer x1 y1 x2 y2
      for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
        for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
          lappend boxes($layer,$bx,$by) [list $x1 $y1 $x2 $y2]
        }
      }
    }
  }
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [info exists ::eco_listed([$net getName])]} {
      continue
    }
    set hit 0
    $itr begin [$net getWire]
    while {!$hit && [$itr getNextPath $path]} {
      while {[$itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set layers {}
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$shape getTechLayer] getName]]
        }
        set x1 [$shape xMin]
        set y1 [$shape yMin]
        set x2 [$shape xMax]
        set y2 [$shape yMax]
        foreach layer $layers {
          if {$layer ni {M1 M2}} {
            continue
          }
          for {set bx [expr {$x1 / $bin}]} {!$hit && $bx <= $x2 / $bin} {incr bx} {
            for {set by [expr {$y1 / $bin}]} {!$hit && $by <= $y2 / $bin} {incr by} {
              if {![info exists boxes($layer,$bx,$by)]} {
                continue
              }
              foreach area $boxes($layer,$bx,$by) {
                lassign $area cx1 cy1 cx2 cy2
                if {$x1 < $cx2 && $x2 > $cx1 && $y1 < $cy2 && $y2 > $cy1} {
                  set hit 1
                  break
                }
              }
            }
          }
        }
        if {$hit} {
          break
        }
      }
    }
    if {$hit} {
      lappend nets $net
    }
  }
  return $nets
}

proc eco_read_list {file} {
  set handle [open $file]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  return $lines
}

# rebuild the scratch session's wires in this database
proc eco_import_wires {block dir} {
  set tech [[$block getDataBase] getTech]
  foreach line [eco_read_list $dir/vias.txt] {
    lassign $line kind name boxes
    if {[$block findVia $name] ne "NULL"} {
      continue
    }
    set via [odb::dbVia_create $block $name]
    foreach box $boxes {
      lassign $box layer x1 y1 x2 y2
      odb::dbBox_create $via [$tech findLayer $layer] $x1 $y1 $x2 $y2
    }
  }
  set encoder [odb::dbWireEncoder]
  set count 0
  set open 0
  foreach line [eco_read_list $dir/wires.txt] {
    set args [lassign $line op]
    switch -- $op {
      net {
        set net [$block findNet [lindex $args 0]]
        if {$net eq "NULL" || [$net getWire] ne "NULL"} {
          error "eco: net [lindex $args 0] is missing or still has a wire"
        }
        $encoder begin [odb::dbWire_create $net]
        array unset junction
        set open 1
        incr count
      }
      path {
        $encoder newPath [$tech findLayer [lindex $args 0]] [lindex $args 1]
      }
      junction {
        $encoder newPath $junction([lindex $args 0]) [lindex $args 2]
      }
      short {
        $encoder newPathShort $junction([lindex $args 0]) [$tech findLayer [lindex $args 1]] [lindex $args 2]
      }
      vwire {
        $encoder newPathVirtualWire $junction([lindex $args 0]) [$tech findLayer [lindex $args 1]] [lindex $args 2]
      }
      point {
        lassign $args id x y
        set junction($id) [$encoder addPoint $x $y]
      }
      point_ext {
        lassign $args id x y ext
        set junction($id) [$encoder addPoint $x $y $ext]
      }
      tech_via {
        lassign $args id name
        set junction($id) [$encoder addTechVia [$tech findVia $name]]
      }
      via {
        lassign $args id name
        set junction($id) [$encoder addVia [$block findVia $name]]
      }
      rect {
        $encoder addRect {*}$args
      }
      iterm {
        lassign $args inst mterm
        $encoder addITerm [[$block findInst $inst] findITerm $mterm]
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $args 0]]
      }
      end {
        $encoder end
        set open 0
      }
      default {
        error "eco: unknown wire op $op"
      }
    }
  }
  if {$open} {
    error "eco: the scratch session's wires end inside a net"
  }
  return $count
}

# Routes the given nets, and the held nets that block them, in the scratch
# session; returns the held nets that were freed. Routing violations left
# after the last attempt are an error.
proc eco_route_nets {block nets cells out} {
  set dir $out/eco_scratch
  file mkdir $dir
  array unset ::eco_listed
  foreach net $nets {
    set ::eco_listed([$net getName]) $net
  }
  set freed [eco_blocking_nets $block $cells]
  puts "eco: [llength $freed] held nets whose M1 or M2 shapes a new cell shorts"
  foreach net $freed {
    set ::eco_listed([$net getName]) $net
  }
  for {set attempt 1} {1} {incr attempt} {
    foreach name [array names ::eco_listed] {
      set net $::eco_listed($name)
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    foreach file {wires.txt vias.txt summary.txt drc.rpt} {
      file delete $dir/$file
    }
    write_def $dir/patched.def
    set handle [open $dir/nets.txt w]
    puts $handle [join [lsort [array names ::eco_listed]] \n]
    close $handle
    if {[catch {exec env ECO_SCRATCH_DIR=$dir openroad -exit -no_init -no_splash $::eco_scratch_script \
                  > $dir/scratch_$attempt.log 2>@1} message]} {
      error "eco: scratch session $attempt failed ($message), see $dir/scratch_$attempt.log"
    }
    array set summary [join [eco_read_list $dir/summary.txt]]
    puts "eco: scratch route $attempt: $summary(listed) nets, $summary(violations) violations,\
      [llength $summary(unrouted)] unrouted, [llength $summary(held_in_violations)] held nets in violations"
    if {[llength $summary(unrouted)]} {
      error "eco: nets left unrouted: $summary(unrouted)"
    }
    if {$summary(violations) == 0} {
      break
    }
    if {$attempt >= 4 || [llength $summary(held_in_violations)] == 0} {
      error "eco: $summary(violations) routing violations after scratch route $attempt"
    }
    foreach name $summary(held_in_violations) {
      set net [$block findNet $name]
      set ::eco_listed($name) $net
      lappend freed $net
    }
  }
  set count [eco_import_wires $block $dir]
  puts "eco: $count wires rebuilt from the scratch route"
  return $freed
}
set ::eco_scratch_script [file join [file dirname [info script]] eco_scratch.tcl]
