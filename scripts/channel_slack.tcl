# worst setup slack at SS and hold slack at FF of a partition's channel ports
# (constraints document, Channels between lanes and staging), from its routed
# database and the flow's SPEF under the func constraints. A report, not a
# check: it fails only when a port group or its paths are missing.
#   CHANNEL_LEVEL  qrd_lane or qrd_staging
#   CHANNEL_DB, CHANNEL_SPEF, CHANNEL_SDC
set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(CHANNEL_LEVEL)
set_thread_count 4
suppress_message STA 1212

define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]] 0]
    }
  }
  foreach macro {fakeregfile_128x64 fakeram7_256x32 fakeram_256x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
read_db $::env(CHANNEL_DB)
read_spef -corner slow $::env(CHANNEL_SPEF)
read_spef -corner fast $::env(CHANNEL_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHANNEL_SDC)
set_propagated_clock [all_clocks]

set groups [dict get {
  qrd_lane {
    inputs {rd_data* res_ready}
    outputs {lane_enabled rd_valid rd_bank* rd_record* rd_word* res_valid res_last res_data* res_exp* res_flags*}
  }
  qrd_staging {
    inputs {lane_enabled* lane_rd_valid* lane_rd_bank* lane_rd_record* lane_rd_word* lane_res_valid* lane_res_last* lane_res_data* lane_res_exp* lane_res_flags*}
    outputs {lane_rd_data* lane_res_ready*}
  }
} $level]

foreach {kind patterns} $groups {
  set ports [get_ports -quiet $patterns]
  if {![llength $ports]} {
    error "$level: no channel $kind"
  }
  set line "$level channel $kind ([llength $ports] ports):"
  foreach {check side corner} {setup max slow hold min fast} {
    set direction [expr {$kind eq "inputs" ? "-from" : "-to"}]
    set paths [find_timing_paths $direction $ports -path_delay $side -corner $corner -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      error "$level: no $check path on the channel $kind"
    }
    append line [format " %s %.1f ps at %s" $check [expr {[get_property [lindex $paths 0] slack] * 1.0}] \
      [dict get {slow SS fast FF} $corner]]
  }
  puts $line
}
