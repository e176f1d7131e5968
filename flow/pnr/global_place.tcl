source [file dirname [info script]]/setup.tcl
read_db $::env(PNR_IN)
read_sdc $::env(PNR_SDC)
source $platform/setRC.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG*}
set_routing_layers -signal M2-$::env(PNR_TOP_LAYER) -clock M2-$::env(PNR_TOP_LAYER)

if {$level ne "qrd_top"} {
  global_placement \
    -timing_driven \
    -density $::env(PNR_DENSITY) \
    -pad_left 1 \
    -pad_right 1
} else {
  # the top's own logic is fenced into the strip north of the lanes, and
  # repair buffers, which join no group, stay free to use the channels.
  # timing-driven mode diverges on so few fenced cells (GPL-0305), so it is off.
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set strip_y [expr {[[[$block findInst u_lane0] getBBox] yMax] + round($::env(PNR_HALO) * [$block getDbUnitsPerMicron])}]
  set region [odb::dbRegion_create $block strips]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$core xMin] $strip_y [$core xMax] [$core yMax]
  set group [odb::dbGroup_create $region strips]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
      $group addInst $inst
    }
  }

  global_placement \
    -density $::env(PNR_DENSITY) \
    -pad_left 1 \
    -pad_right 1

  # the fence goes once the cells are in the strip, because the detailed
  # placer treats every region as exclusive and would find no row for the
  # tie cells and buffers added beside the lanes' north pins.
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

write_db $out/5_global_place.odb
