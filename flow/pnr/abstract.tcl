source [file dirname [info script]]/setup.tcl
read_db $::env(PNR_IN)

# the views leave the port drivers out, because write_timing_model would
# add the clock port's driver to every arc.
rename set_driving_cell ""
proc set_driving_cell {args} {}
read_sdc $::env(PNR_SDC)
source $platform/setRC.tcl

estimate_parasitics -placement
write_abstract_lef -bloat_occupied_layers $out/$level.lef
write_timing_model -library_name ${level}_ss -cell_name $level $out/$level.lib
