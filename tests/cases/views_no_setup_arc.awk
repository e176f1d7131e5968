/^    pin\("start"\) \{/ { pin = 1 }
pin && /^      timing\(\) \{/ { held = $0 "\n"; inside = 1; next }
inside {
  held = held $0 "\n"
  if ($0 ~ /^      \}$/) {
    inside = 0
    if (held ~ /timing_type : setup_rising;/) {
      dropped = 1
    } else {
      printf "%s", held
    }
  }
  next
}
/^    \}$/ { pin = 0 }
{ print }
END {
  if (!dropped) {
    print "views_no_setup_arc.awk: no setup arc of start" > "/dev/stderr"
    exit 1
  }
}
