# the min view's rising clock-to-output table of ring_out_data[2] made 20 ps
# later at every load point
/^    pin\("ring_out_data\[2\]"\) \{/ { pin = 1 }
pin && /cell_rise/ { rise = 1 }
pin && rise && /values\("/ {
  match($0, /"[-0-9.,]+"/)
  count = split(substr($0, RSTART + 1, RLENGTH - 2), values, ",")
  text = ""
  for (i = 1; i <= count; i++) text = text (i > 1 ? "," : "") sprintf("%.5f", values[i] + 20)
  sub(/"[-0-9.,]+"/, "\"" text "\"")
  pin = rise = 0
  edited = 1
}
{ print }
END {
  if (!edited) {
    print "views_late_min_arc.awk: no clock-to-output table of ring_out_data[2]" > "/dev/stderr"
    exit 1
  }
}
