set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(PNR_LEVEL)
set out $::env(PNR_DIR)
set_thread_count 4
suppress_message STA 1212

foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}

# the SRAM views are typical-only
foreach macro {fakeregfile_128x64 fakeram7_256x32 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

foreach lib $::env(PNR_BLOCK_LIBS) {
  read_liberty $lib
}
