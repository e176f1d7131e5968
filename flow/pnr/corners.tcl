set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(PNR_LEVEL)
set out $::env(PNR_DIR)
set threads 4
if {[info exists ::env(PNR_THREADS)]} {
  set threads $::env(PNR_THREADS)
}
set_thread_count $threads
suppress_message STA 1212

# setup at SS, hold at FF
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      # FF SIMPLE ships in two releases: the older one matches the SS views
      set lib [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]] 0]
      read_liberty -corner $corner $lib
    }
  }

  # the SRAM views are typical-only, so both corners read them
  foreach macro {fakeregfile_128x64 fakeram7_256x32 fakeram_256x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

# a partition's corner views sit beside its slow view as NAME_slow.lib and
# NAME_fast.lib, each with a min view NAME_CORNER_min.lib for min analysis
foreach lib $::env(PNR_BLOCK_LIBS) {
  foreach corner {slow fast} {
    read_liberty -corner $corner -max [file rootname $lib]_$corner.lib
    read_liberty -corner $corner -min [file rootname $lib]_${corner}_min.lib
  }
}

read_db $::env(PNR_IN)
read_sdc $::env(PNR_SDC)
source $platform/setRC.tcl

# the platform's clock wire is 51 ohm/um, M5 has 19
set_wire_rc -clock -layer M5

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG*}
set_routing_layers -signal M2-$::env(PNR_TOP_LAYER) -clock M2-$::env(PNR_TOP_LAYER)
