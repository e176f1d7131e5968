/^    pin\("start"\) \{/ { pin = 1 }
pin && /timing_type : setup_rising;/ { setup = 1 }
pin && setup && /rise_constraint/ { rise = 1 }
pin && setup && rise && /values\("/ {
  match($0, /"[-0-9.]+"/)
  value = substr($0, RSTART + 1, RLENGTH - 2) + 20
  sub(/"[-0-9.]+"/, "\"" sprintf("%.5f", value) "\"")
  pin = setup = rise = 0
  edited = 1
}
{ print }
END {
  if (!edited) {
    print "views_late_arc.awk: no setup arc of start" > "/dev/stderr"
    exit 1
  }
}
