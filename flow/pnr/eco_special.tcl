# Routing of the nets that an ECO touches, among the base's wires, which stay
# as they are.
#
# The detailed router rips up and moves wires of nets that it finds routed,
# the clock tree's too, whatever their wire type. So the touched nets are
# routed in a scratch session (eco_scratch.tcl) from a DEF of this database,
# in which every other net is special, its shapes special wires that neither
# router moves, and their new wires are rebuilt here, op by op. A held net
# whose wires block a new cell (its M1 shapes or V1 cuts over the cell, or a
# net that the scratch route names in a violation) is freed: its wire goes and
# it is routed with the touched nets. The DEF is read rather than this
# database, as the detailed router stops on special nets of a database read
# from an .odb.

# held nets with M1 shapes or vias from M1 over a new cell, which its pins short
proc eco_blocking_nets {block cells} {
  set bin 2000
  array set boxes {}
  foreach inst $cells {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - 18}]
    set y1 [expr {[$box yMin] - 18}]
    set x2 [expr {[$box xMax] + 18}]
    set y2 [expr {[$box yMax] + 18}]
    for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
      for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
        lappend boxes($bx,$by) [list $x1 $y1 $x2 $y2]
      }
    }
  }
  set layers {M1}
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
        set pieces {}
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          if {[[$via getBottomLayer] getName] eq "M1"} {
            lappend pieces [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        } elseif {[[$shape getTechLayer] getName] in $layers} {
          lappend pieces [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        foreach piece $pieces {
          lassign $piece x1 y1 x2 y2
          set key [expr {$x1 / $bin}],[expr {$y1 / $bin}]
          if {![info exists boxes($key)]} {
            continue
          }
          foreach cell $boxes($key) {
            lassign $cell cx1 cy1 cx2 cy2
            if {$x1 < $cx2 && $x2 > $cx1 && $y1 < $cy2 && $y2 > $cy1} {
              set hit 1
              break
            }
          }
          if {$hit} {
            break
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
  puts "eco: [llength $freed] held nets with M1 or V1 shapes over the new cells"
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
    if {$attempt >= 3 || [llength $summary(held_in_violations)] == 0} {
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
