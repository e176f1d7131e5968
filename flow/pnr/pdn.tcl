source [file dirname [info script]]/setup.tcl
read_db $::env(PNR_IN)

set halo $::env(PNR_HALO)

# taps
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo \
  -halo_width_y $halo

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails and straps
if {$level eq "qrd_top"} {
  define_pdn_grid -name core -pins M7
} else {
  define_pdn_grid -name core -pins M6
}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the default V6 arrays put cuts 34 nm apart where the rules want 45,
# so every M6 to M7 connection gets an explicit cut pitch.
if {$level eq "qrd_top"} {
  # M7 may be at most 0.64 um wide, so the partitions' current needs more
  # straps rather than wider ones
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 2.176 -offset 1.0
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

  define_pdn_grid -name partitions -macro -cells {qrd_lane qrd_staging} \
    -orient {R0 MY} -halo {0 0 0 0}
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
} else {
  define_pdn_grid -name sram -macro -cells {fakeregfile_128x64 fakeram7_256x32 fakeram_256x64} \
    -orient {R0 MY} -halo [list $halo $halo $halo $halo]
  add_pdn_connect -grid sram -layers {M4 M5}
}

pdngen

write_db $out/4_pdn.odb
