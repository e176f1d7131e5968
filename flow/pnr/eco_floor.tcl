source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clock_leaves.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set rpt $out/reports/eco_floor.rpt
file delete $rpt
proc note {line} {
  puts $line
  set report [open $::rpt a]
  puts $report $line
  close $report
}

# registers by their rtl name
# Synthesis names a flop after the wire it drives and appends its cell type
# ($_DFF_P_ and the like), so both are taken off and each lookup may list the
# names a register has in either netlist.
array set registers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  regsub {\$.*$} $name {} name
  regsub {_reg(\[[0-9]+\])?$} $name {\1} name
  if {![info exists registers($name)]} {
    set registers($name) $inst
  }
}

proc register {args} {
  foreach name $args {
    if {[info exists ::registers($name)]} {
      return $::registers($name)
    }
  }
  error "no register named [join $args { or }]"
}

proc has_register {name} {
  return [info exists ::registers($name)]
}

# the inverted output of a register, since every flop here has QN only
proc inverted {args} {
  set net [[[register {*}$args] findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "register [join $args { or }] has no QN net"
  }
  return $net
}

proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# new cells, LVT like most of the base
# A cell may not share its output net's name: the extracted SPEF names a net's
# nodes NET:N, which reads as a pin of a cell of that name and drops the net's RC.
set new_insts {}
proc gate {cell name place args} {
  if {![string match *_ASAP7_* $cell]} {
    append cell _ASAP7_75t_L
  }
  set master [$::db findMaster $cell]
  set inst [odb::dbInst_create $::block $master eco_${name}_cell]
  set net [odb::dbNet_create $::block eco_$name]
  foreach {pin input} $args {
    [$inst findITerm $pin] connect $input
  }
  [$inst findITerm Y] connect $net
  lassign $place x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::new_insts $inst
  return $net
}

# a gate between a register's D net and its D pin; "old" stands for the D net
proc in_front {flop cell name args} {
  set d [$flop findITerm D]
  set old [$d getNet]
  set pins [lmap value $args {expr {$value eq "old" ? $old : $value}}]
  $d disconnect
  set net [gate $cell $name [$flop getLocation] {*}$pins]
  $d connect $net
  return $net
}

# state before the change
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    lappend pins "[$inst getName]/[[$inst getMaster] getName]/[[$iterm getMTerm] getName]@$x,$y,[$inst getOrient]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc snapshot {} {
  array unset ::before
  array unset ::kept_master
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      set ::before([$net getName]) [net_pins $net]
    }
  }
  foreach inst [$::block getInsts] {
    set ::kept_master([$inst getName]) [[$inst getMaster] getName]
  }
}

proc touched_nets {} {
  set touched {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![info exists ::before($name)] || $::before($name) ne [net_pins $net]} {
      lappend touched $net
    }
  }
  return $touched
}

# cells unchanged since the snapshot stay where they are; only new and resized cells move
proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set name [$inst getName]
    if {[info exists ::kept_master($name)] && $::kept_master($name) eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  check_placement -verbose
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# the base's cells and places; finish.tcl fills the block again
array set base_place {}
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    set base_place([$inst getName]) [$inst getLocation]
  }
}
remove_fillers
snapshot

# the base's extracted parasitics, for the hold repair ahead of the route
# Extraction here would rewrite every wire and drop the router's patches
# before the database is written, so the base's own SPEF is read instead.
set base_spef [file rootname $::env(PNR_IN)].spef
if {[file exists $base_spef]} {
  read_spef -corner slow $base_spef
  read_spef -corner fast $base_spef
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
set_propagated_clock [all_clocks]

set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3-$::env(PNR_TOP_LAYER) 0.25

# register leaves of the free-running clk tree, each taking at most two new flops
set clock_root [tree_root [[[register core_rst_q] findITerm CLK] getNet]]
set leaves {}
foreach entry [clock_nets $block] {
  lassign $entry net root leaf
  if {!$leaf || $root ne $clock_root} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves $net
      break
    }
  }
}
array set leaf_flops {}

proc nearest_leaf {place} {
  lassign $place x y
  set best ""
  foreach net $::leaves {
    if {[info exists ::leaf_flops([$net getName])] && $::leaf_flops([$net getName]) >= 2} {
      continue
    }
    lassign [[net_driver $net] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no clk leaf left near $place"
  }
  incr ::leaf_flops([$best getName])
  return $best
}

# the first scan flop after this one, past any buffers on the hop
proc scan_successor {flop} {
  set frontier [list [[$flop findITerm QN] getNet]]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list $bterm $net]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
        return [list $iterm $net]
      }
      if {[string match BUF* $master] && [$iterm isInputSignal]} {
        lappend frontier [[$inst findITerm Y] getNet]
      }
    }
  }
  error "no scan successor of [$flop getName]"
}

# a new scan flop on the nearest free-running leaf, in the chain after the
# nearest scan flop of that leaf, with D from the caller
set new_flops {}
proc scan_flop {name place} {
  set clock [nearest_leaf $place]
  lassign $place x y
  set best ""
  foreach iterm [$clock getITerms] {
    set inst [$iterm getInst]
    if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $::new_flops $inst] >= 0} {
      continue
    }
    lassign [$inst getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no scan flop on [$clock getName]"
  }

  set master [$::db findMaster SDFHx1_ASAP7_75t_L]
  set flop [odb::dbInst_create $::block $master [string map {[ \\[ ] \\]} $name]\$_DFF_P_]
  set inverted [odb::dbNet_create $::block eco_[string map {. _ [ _ ] {}} $name]_n]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm SE] connect [[$best findITerm SE] getNet]
  [$flop findITerm QN] connect $inverted

  # stitch
  lassign [scan_successor $best] next hop
  $next disconnect
  $next connect $inverted
  [$flop findITerm SI] connect $hop

  $flop setLocation $x $y
  $flop setPlacementStatus PLACED
  lappend ::new_insts $flop
  lappend ::new_flops $flop
  note "flop $name on [$clock getName], scan after [$best getName]"
  return $flop
}

proc true_output {flop name} {
  return [gate INVx1 $name [$flop getLocation] A [[$flop findITerm QN] getNet]]
}

# register block: FLOOR, its batch copy and the CTRL read-back
set registers_place [centre [list [register lane_enabled u_regs.enable] [register u_regs.seed_refused]]]
set read_place [centre [lmap bit {0 1 2 3 4 5 6 7} {register u_ring_stop.read_data_held\[$bit\]}]]
set rotgen_place [centre [lmap bit {0 1 2 3} {register u_loop.u_rotgen.s3_shift\[$bit\]}]]

set reset [gate INVx1 reset $registers_place A [inverted core_rst_q]]
set open [gate AND4x1 request_open $registers_place \
  A [inverted core_rst_q] B [inverted u_ring_stop.core_hold] \
  C [inverted u_ring_stop.core_down_echo u_ring_stop.u_core_echo_sync.stage2] \
  D [inverted u_ring_stop.ring_down u_ring_stop.u_ring_down_sync.stage2]]
set toggled [gate XOR2x1 request_toggled $registers_place \
  A [inverted u_ring_stop.request_seen u_ring_stop.u_request_sync.stage2] \
  B [inverted u_ring_stop.acknowledge_toggle]]
set request [gate AND2x2 request $registers_place A $open B $toggled]
set request_n [gate NAND2x1 request_n $registers_place A $open B $toggled]

proc address_n {bit} {
  return [inverted reg_addr\[$bit\] u_ring_stop.held_header\[$bit\]]
}
set ctrl_low [gate AND5x1 ctrl_low $registers_place \
  A [address_n 0] B [address_n 1] C [address_n 2] D [address_n 3] E [address_n 4]]
set ctrl_high [gate AND5x1 ctrl_high $registers_place \
  A [address_n 5] B [address_n 6] C [address_n 7] D [address_n 8] E [address_n 9]]
set ctrl [gate AND3x1 ctrl $registers_place A $ctrl_low B $ctrl_high C [address_n 10]]
set selected [gate AND2x2 ctrl_selected $registers_place A $request B $ctrl]
set selected_n [gate NAND2x1 ctrl_selected_n $registers_place A $request B $ctrl]
set write [gate NOR2x1 ctrl_write $registers_place A $selected_n B [inverted reg_write u_ring_stop.held_write]]
set write_n [gate OR2x2 ctrl_write_n $registers_place A $selected_n B [inverted reg_write u_ring_stop.held_write]]
# start from its port buffer's output on a branch of its own
# The port net must feed its buffer only, so the tap is the buffer's output
# net, and the branch keeps the copy's loads and hold buffers off the base's.
set start_port [[$block findBTerm start] getNet]
set port_buffer [[lindex [$start_port getITerms] 0] getInst]
if {[llength [$start_port getITerms]] != 1 || ![string match BUF* [[$port_buffer getMaster] getName]]} {
  error "port start feeds [llength [$start_port getITerms]] pins and no lone buffer"
}
set start [gate BUFx2 start $rotgen_place A [[$port_buffer findITerm Y] getNet]]
set start_n [gate INVx1 start_n $rotgen_place A $start]

set floor {}
set floor_n {}
set held {}
foreach bit {0 1 2 3 4 5} {
  set field [scan_flop u_regs.floor_field\[$bit\] $registers_place]
  set field_q [true_output $field floor_field_$bit]
  set field_n [[$field findITerm QN] getNet]
  set wdata_n [inverted reg_wdata\[[expr {$bit + 8}]\] u_ring_stop.held_wdata\[[expr {$bit + 8}]\]]
  set next_n [gate AO22x1 floor_field_${bit}_next_n $registers_place A1 $write A2 $wdata_n B1 $write_n B2 $field_n]
  [$field findITerm D] connect [gate NOR2x1 floor_field_${bit}_d $registers_place A $next_n B $reset]

  set copy [scan_flop u_regs.floor\[$bit\] $rotgen_place]
  lappend floor [true_output $copy floor_$bit]
  lappend floor_n [[$copy findITerm QN] getNet]
  set next_n [gate AO22x1 floor_${bit}_next_n $rotgen_place A1 $start A2 $field_n \
    B1 $start_n B2 [lindex $floor_n end]]
  [$copy findITerm D] connect [gate NOR2x1 floor_${bit}_d $rotgen_place A $next_n B $reset]

  set read [scan_flop u_ring_stop.read_data_held\[[expr {$bit + 8}]\] $read_place]
  lappend held [true_output $read read_data_held_[expr {$bit + 8}]]
  [$read findITerm D] connect [gate AO22x1 read_data_held_[expr {$bit + 8}]_d $read_place \
    A1 $selected A2 $field_q B1 $request_n B2 [lindex $held end]]
}

# ring side: the read-back leaves in the first response word
# Synthesis recodes the response state one-hot, its bit 2 being the first word.
set out_place [centre [lmap bit {8 9 10 11 12 13} {register u_ring_stop.out_data\[$bit\]}]]
set ack_differs [gate XOR2x1 ack_differs $out_place \
  A [inverted u_ring_stop.acknowledge_seen u_ring_stop.u_acknowledge_sync.stage2] \
  B [inverted u_ring_stop.request_toggle]]
set waiting_n [gate AND2x2 waiting_n $out_place \
  A [inverted u_ring_stop.core_down u_ring_stop.u_core_down_sync.stage2] B $ack_differs]
set launch_n [gate OA21x2 launch_n $out_place \
  A1 [inverted u_ring_stop.pending] A2 $waiting_n B [inverted u_ring_stop.refused]]
set quiet [gate AND3x1 response_quiet $out_place \
  A [inverted u_ring_stop.ring_rst_q] B $launch_n C [inverted reg_write u_ring_stop.held_write]]
if {[has_register u_ring_stop.sending\[2\]]} {
  set first_word [gate NOR2x1 response_first $out_place \
    A [inverted u_ring_stop.sending\[2\]] B [inverted u_ring_stop.response_has_data]]
} else {
  set first_low [gate NOR2x1 response_first_low $out_place \
    A [inverted u_ring_stop.sending\[0\]] B [inverted u_ring_stop.response_has_data]]
  set first_word [gate AND2x2 response_first $out_place A $first_low B [inverted u_ring_stop.sending\[1\]]]
}
set respond [gate AND2x2 response_read $out_place A $quiet B $first_word]
foreach bit {0 1 2 3 4 5} {
  in_front [register u_ring_stop.out_data\[[expr {$bit + 8}]\]] AO21x1 out_data_[expr {$bit + 8}]_d \
    A1 $respond A2 [lindex $held $bit] B old
}

# normalize stage: the exponent of the sum is {~s3_shift, s3_octave}, so the
# comparison with the floor runs on the shift flops' QN directly
proc shift_n {bit} {
  return [inverted u_loop.u_rotgen.s3_shift\[$bit\]]
}
set greater_0 [gate AND2x2 floor_greater_0 $rotgen_place A [lindex $floor 0] B [inverted u_loop.u_rotgen.s3_octave]]
set below $greater_0
foreach bit {1 2 3 4} {
  set greater [gate NOR2x1 floor_greater_$bit $rotgen_place A [lindex $floor_n $bit] B [shift_n [expr {$bit - 1}]]]
  set equal [gate XNOR2x1 floor_equal_$bit $rotgen_place A [shift_n [expr {$bit - 1}]] B [lindex $floor $bit]]
  set below [gate AO21x1 floor_below_$bit $rotgen_place A1 $equal A2 $below B $greater]
}
set above [gate NOR2x1 floor_above $rotgen_place A $below B [lindex $floor 5]]
set floored [gate NOR2x1 floored $rotgen_place A $above B [inverted u_loop.u_rotgen.s3_op]]
set kept [gate OR2x2 floor_kept $rotgen_place A $above B [inverted u_loop.u_rotgen.s3_op]]
set capped_0 [gate OR2x2 floor_capped_0 $rotgen_place A [lindex $floor 0] B [lindex $floor 5]]
set capped_0_n [gate NOR2x1 floor_capped_0_n $rotgen_place A [lindex $floor 0] B [lindex $floor 5]]
set capped_n {}
foreach bit {1 2 3 4} {
  lappend capped_n [gate NOR2x1 floor_capped_${bit}_n $rotgen_place A [lindex $floor $bit] B [lindex $floor 5]]
}

proc stage4 {name} {
  return [register u_loop.u_rotgen.$name]
}
in_front [stage4 s4_zero] AND2x2 s4_zero_d A old B $kept
for {set bit 0} {$bit < 30} {incr bit} {
  in_front [stage4 s4_sn\[$bit\]] AND2x2 s4_sn_${bit}_d A old B $kept
}
in_front [stage4 s4_sn\[31\]] AO22x1 s4_sn_31_d A1 $floored A2 $capped_0 B1 $kept B2 old
in_front [stage4 s4_sn\[30\]] AO22x1 s4_sn_30_d A1 $floored A2 $capped_0_n B1 $kept B2 old
foreach bit {0 1 2 3} {
  in_front [stage4 s4_shift\[$bit\]] AO22x1 s4_shift_${bit}_d A1 $floored A2 [lindex $capped_n $bit] B1 $kept B2 old
}
in_front [stage4 s4_octave] AO22x1 s4_octave_d A1 $floored A2 $capped_0 B1 $kept B2 old

# the index's top bit is s4_octave's twin, which synthesis merges into it
foreach bit {0 1 2 3 4 5 6} {
  in_front [stage4 s4_index\[$bit\]] AND2x2 s4_index_${bit}_d A old B $kept
}
if {[has_register u_loop.u_rotgen.s4_index\[7\]]} {
  in_front [stage4 s4_index\[7\]] AO22x1 s4_index_7_d A1 $floored A2 $capped_0 B1 $kept B2 old
}

# buffer trees on the new nets of high fanout
# Loads are split in halves across the wider side of their box until a group
# has six or fewer, and each group gets a buffer at its centre, so that the
# slew of a net spread over the generator is met without repair.
proc groups {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs [list $x $iterm]
    lappend ys [list $y $iterm]
  }
  set xs [lsort -integer -index 0 $xs]
  set ys [lsort -integer -index 0 $ys]
  set width [expr {[lindex $xs end 0] - [lindex $xs 0 0]}]
  set height [expr {[lindex $ys end 0] - [lindex $ys 0 0]}]
  set sorted [lmap entry [expr {$width >= $height ? $xs : $ys}] {lindex $entry 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [groups [lrange $sorted 0 [expr {$half - 1}]] $size] [groups [lrange $sorted $half end] $size]]
}

set fanout_limit 6
foreach net [lmap inst $new_insts {[$inst findITerm [expr {[[$inst getMaster] isSequential] ? "QN" : "Y"}]] getNet}] {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= $fanout_limit} {
    continue
  }
  set name [string range [$net getName] 4 end]
  set index 0
  foreach group [groups $loads $fanout_limit] {
    foreach iterm $group {
      $iterm disconnect
    }
    set branch [gate BUFx4f ${name}_$index [centre [lmap iterm $group {$iterm getInst}]] A $net]
    foreach iterm $group {
      $iterm connect $branch
    }
    incr index
  }
  note "nets: [$net getName] [llength $loads] loads behind $index buffers"
}
note "cells created [llength $new_insts], flops [llength $new_flops]"

# hold on the receiving side
# Only pins of new cells and pins that a new cell drives are repaired, with
# buffers in front of the pin, so the base's nets and endpoints stay as they
# are. New nets carry no parasitics before the route, so the buffers' delay is
# underestimated and the margin errs towards more of them.
set hold_margin 10
if {[info exists ::env(PNR_ECO_HOLD_MARGIN)]} {
  set hold_margin $::env(PNR_ECO_HOLD_MARGIN)
}
array set is_new {}
foreach inst $new_insts {
  set is_new([$inst getName]) 1
}
set endpoints [lmap path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
  get_property $path endpoint
}]
set hold_buffers 0
foreach endpoint $endpoints {
  set iterm [sta::sta_to_db_pin $endpoint]
  if {$iterm eq "NULL" || $iterm eq ""} {
    continue
  }
  set inst [$iterm getInst]
  set driver [net_driver [$iterm getNet]]
  if {![info exists is_new([$inst getName])] && ($driver eq "" || ![info exists is_new([$driver getName])])} {
    continue
  }
  set slack [get_property [lindex [find_timing_paths -path_delay min -to $endpoint] 0] slack]
  set count 0
  while {$slack < $hold_margin && $count < 8} {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [gate BUFx2_ASAP7_75t_R hold_$hold_buffers [$inst getLocation] A $old]
    incr hold_buffers
    incr count
    set slack [get_property [lindex [find_timing_paths -path_delay min -to $endpoint] 0] slack]
  }
  note [format "repair: hold %s/%s %d buffers, slack %.1f ps estimated" [$inst getName] [[$iterm getMTerm] getName] $count $slack]
}
note "repair: $hold_buffers hold buffers"

# the touched nets routed among the base's wires (eco_special.tcl)
legalize
set touched [touched_nets]
note "nets touched by the change [llength $touched]"
set moved_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists base_place($name)] || $base_place($name) ne [$inst getLocation]} {
    lappend moved_cells $inst
  }
}
source [file dirname [info script]]/eco_special.tcl
set freed [eco_route_nets $block $touched $moved_cells $out]
note "nets freed for the new cells [llength $freed]: [join [lsort [lmap net $freed {$net getName}]] {, }]"
note "nets routed again [expr {[llength $touched] + [llength $freed]}]"
check_antennas -report_file $out/reports/eco_floor_antennas.rpt

# cells added and moved against the base
set added 0
set moved 0
set removed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists base_place($name)]} {
    incr added
  } elseif {$base_place($name) ne [$inst getLocation]} {
    incr moved
  }
}
foreach name [array names base_place] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
note "cells: base [array size base_place], added $added, moved $moved, removed $removed"

# the database goes first, since extraction drops the router's patches
write_db $out/11_eco.odb

# routed timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/logs/eco_floor_routed.spef
read_spef -corner slow $out/logs/eco_floor_routed.spef
read_spef -corner fast $out/logs/eco_floor_routed.spef
read_sdc $::env(PNR_SDC)
set_propagated_clock [all_clocks]

# normalize stage, against the 80 ps kept for the floor
set_case_analysis 0 [get_ports scan_en]
set normalize [get_pins {u_loop.u_rotgen.s4_*/D}]
report_checks -path_delay max -to $normalize -format full_clock_expanded -digits 1
set slack [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack -to $normalize] 0] slack]
note [format "normalize stage setup slack at SS: %.1f ps (reserve 80 ps)" $slack]
tee -append -file $rpt {report_worst_slack -max -digits 1}
tee -append -file $rpt {report_worst_slack -min -digits 1}
unset_case_analysis [get_ports scan_en]
tee -append -file $rpt {report_worst_slack -max -digits 1}
tee -append -file $rpt {report_worst_slack -min -digits 1}
note "slew: [sta::max_slew_violation_count] pins over the limit, capacitance: [sta::max_capacitance_violation_count]"
tee -append -file $rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
