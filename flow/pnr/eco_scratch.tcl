# Scratch session of the ECO stage (eco_special.tcl): routes the listed nets
# among the wires of all others, which stay where they are.
#
# The block comes from the DEF that the stage wrote, with the listed nets
# unrouted. Every other net with a wire is made special and loses its wire,
# whose shapes become routing obstructions, so that neither router can rip it
# up or move it. The listed
# nets are then routed globally and in detail, and their wires are written
# out, op by op, for the stage to rebuild in its own database.
#
# In:  ECO_SCRATCH_DIR/patched.def, ECO_SCRATCH_DIR/nets.txt (one net a line)
# Out: ECO_SCRATCH_DIR/wires.txt, vias.txt, drc.rpt, summary.txt
set platform $::env(FLOW_HOME)/platforms/asap7
set dir $::env(ECO_SCRATCH_DIR)
set threads 4
if {[info exists ::env(PNR_THREADS)]} {
  set threads $::env(PNR_THREADS)
}
set_thread_count $threads

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram7_256x32 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $dir/patched.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

array set listed {}
set file [open $dir/nets.txt]
foreach name [split [string trim [read $file]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco scratch: no net $name in the DEF"
  }
  if {[$net getWire] ne "NULL"} {
    error "eco scratch: net $name to route still has a wire"
  }
  set listed($name) $net
}
close $file

# held nets: special, without wires, their shapes routing obstructions
# As special wires of a signal net, the held shapes did not stop the detailed
# router: in run r32 it put vias and wires on them and reported no violation,
# and sign-off's routing check found 121 against the routed nets. As
# obstructions they are blockages, which it keeps clear of. The path iterator
# leaves out the router's patches (RECT), so they come from the decoder.
set tech [[ord::get_db] getTech]
# each shape also goes into 2 um bins by layer, to name the held net of a
# violation, which the report gives as an obstruction
proc held_obstruction {layer x1 y1 x2 y2} {
  odb::dbObstruction_create $::block $layer $x1 $y1 $x2 $y2
  incr ::held_shapes
  set name [$layer getName]
  for {set bx [expr {$x1 / 2000}]} {$bx <= $x2 / 2000} {incr bx} {
    for {set by [expr {$y1 / 2000}]} {$by <= $y2 / 2000} {incr by} {
      lappend ::held_bins($name,$bx,$by) [list $::held_net $x1 $y1 $x2 $y2]
    }
  }
}
proc held_via {via x y} {
  foreach box [$via getBoxes] {
    held_obstruction [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
  }
}
set itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [info exists listed([$net getName])] || [$net getWire] eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  set held_net [$net getName]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        held_via $via $x $y
      } else {
        held_obstruction [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] x y
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      set id [$decoder getJunctionId]
      held_obstruction [$decoder getLayer] [expr {$x + [$wire getData $id]}] [expr {$y + [$wire getData [expr {$id + 1}]]}] \
        [expr {$x + [$wire getData [expr {$id + 2}]]}] [expr {$y + [$wire getData [expr {$id + 3}]]}]
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco scratch: [array size listed] nets to route, $held nets held with $held_shapes shapes"

set_routing_layers -signal M2-$::env(PNR_TOP_LAYER) -clock M2-$::env(PNR_TOP_LAYER)
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3-$::env(PNR_TOP_LAYER) 0.25
global_route -congestion_report_file $dir/congestion.rpt -allow_congestion -verbose
# Violations against held wires, which it cannot move, stay through every
# iteration (4 of them from the 6th to the 46th in a trial on run r31's lane),
# so the route stops at 20 and the stage frees the held nets that they name.
detailed_route \
  -output_drc $dir/drc.rpt \
  -output_maze $dir/maze.log \
  -droute_end_iter 20 \
  -drc_report_iter_step 5 \
  -verbose 1

# the listed nets' wires, op by op (eco_special.tcl reads them back)
# Junction ids are the scratch wire's, which the reader maps to its own.
set out [open $dir/wires.txt.new w]
array set block_vias {}
set unrouted {}
foreach name [lsort [array names listed]] {
  set net $listed($name)
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted $name
    }
    continue
  }
  puts $out [list net $name]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    set id [$decoder getJunctionId]
    switch -- $op \
      $odb::dbWireDecoder_PATH {
        puts $out [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      } \
      $odb::dbWireDecoder_JUNCTION {
        puts $out [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } \
      $odb::dbWireDecoder_SHORT {
        puts $out [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } \
      $odb::dbWireDecoder_VWIRE {
        puts $out [list vwire [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } \
      $odb::dbWireDecoder_POINT {
        puts $out [list point $id {*}[$decoder getPoint]]
      } \
      $odb::dbWireDecoder_POINT_EXT {
        puts $out [list point_ext $id {*}[$decoder getPoint_ext]]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        puts $out [list tech_via $id [[$decoder getTechVia] getName]]
      } \
      $odb::dbWireDecoder_VIA {
        set via [$decoder getVia]
        set block_vias([$via getName]) $via
        puts $out [list via $id [$via getName]]
      } \
      $odb::dbWireDecoder_RECT {
        puts $out [list rect [$wire getData $id] [$wire getData [expr {$id + 1}]] \
          [$wire getData [expr {$id + 2}]] [$wire getData [expr {$id + 3}]]]
      } \
      $odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        puts $out [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      } \
      $odb::dbWireDecoder_BTERM {
        puts $out [list bterm [[$decoder getBTerm] getName]]
      } \
      $odb::dbWireDecoder_END_DECODE {
        puts $out [list end]
        break
      } \
      default {
        error "eco scratch: net $name has wire op $op, which the reader does not take"
      }
  }
}
close $out
file rename -force $dir/wires.txt.new $dir/wires.txt

# the block vias that those wires use, by their boxes
set out [open $dir/vias.txt w]
foreach name [lsort [array names block_vias]] {
  set via $block_vias($name)
  if {[$via hasParams]} {
    error "eco scratch: block via $name is defined by a rule, which the reader does not take"
  }
  puts $out [list via $name [lmap box [$via getBoxes] {
    list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]]
}
close $out

# violations, and the held nets whose shapes lie in them (within 50 nm)
set violations 0
set named {}
if {[file exists $dir/drc.rpt]} {
  set file [open $dir/drc.rpt]
  set text [read $file]
  close $file
  set violations [regexp -all {violation type:} $text]
  foreach {match x1 y1 x2 y2 layer} [regexp -all -inline \
      {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\) on Layer (\S+)} $text] {
    set dbu [$block getDefUnits]
    set x1 [expr {round($x1 * $dbu) - 50}]
    set y1 [expr {round($y1 * $dbu) - 50}]
    set x2 [expr {round($x2 * $dbu) + 50}]
    set y2 [expr {round($y2 * $dbu) + 50}]
    for {set bx [expr {$x1 / 2000}]} {$bx <= $x2 / 2000} {incr bx} {
      for {set by [expr {$y1 / 2000}]} {$by <= $y2 / 2000} {incr by} {
        if {![info exists held_bins($layer,$bx,$by)]} {
          continue
        }
        foreach entry $held_bins($layer,$bx,$by) {
          lassign $entry name sx1 sy1 sx2 sy2
          if {$sx1 <= $x2 && $sx2 >= $x1 && $sy1 <= $y2 && $sy2 >= $y1 && [lsearch -exact $named $name] < 0} {
            lappend named $name
          }
        }
      }
    }
  }
}
set out [open $dir/summary.txt w]
puts $out [list listed [array size listed]]
puts $out [list held $held]
puts $out [list violations $violations]
puts $out [list unrouted $unrouted]
puts $out [list held_in_violations $named]
close $out
puts "eco scratch: $violations violations, [llength $unrouted] nets unrouted, [llength $named] held nets in violations"
