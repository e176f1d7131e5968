source [file dirname [info script]]/corners.tcl

detailed_route \
  -output_drc $out/reports/route_drc.rpt \
  -output_maze $out/logs/maze.log \
  -droute_end_iter 64 \
  -drc_report_iter_step 5 \
  -verbose 1

check_antennas -report_file $out/reports/route_antennas.rpt

write_db $out/10_route.odb
