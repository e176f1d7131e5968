# Writes the scan chains of a routed database in the pin stage's report format
# (chain, clock, length, first and last flop), each walked from its scan_in
# port through the scan flops' QN and SI pins, past buffers, to its scan_out.
# The ECO layout stitches new flops into the base's chains, so its report is
# written from its database by this script.
# CHAINS_DB: database, CHAINS_OUT: report, CHAINS: clock and bit pairs
read_db $::env(CHAINS_DB)
set block [ord::get_db_block]

# the first scan input on from a net: a scan_out port or a scan flop's SI
proc scan_next {start} {
  set frontier [list $start]
  set seen {}
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return $bterm
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
        return $iterm
      }
      if {[string match BUF* $master] && [$iterm isInputSignal]} {
        lappend frontier [[$inst findITerm Y] getNet]
      }
    }
  }
  error "no scan input on from [$start getName]"
}

set report [open $::env(CHAINS_OUT) w]
foreach {clock bit} $::env(CHAINS) {
  set port [$block findBTerm "scan_in\[$bit\]"]
  if {$port eq "NULL"} {
    error "no port scan_in\[$bit\]"
  }
  set order {}
  set next [scan_next [$port getNet]]
  while {![string match *dbBTerm* $next]} {
    set flop [$next getInst]
    lappend order $flop
    if {[llength $order] > 200000} {
      error "chain $bit does not reach a scan_out port"
    }
    set next [scan_next [[$flop findITerm QN] getNet]]
  }
  if {[$next getName] ne "scan_out\[$bit\]"} {
    error "chain $bit ends at [$next getName]"
  }
  if {[llength $order] == 0} {
    error "chain $bit holds no flop"
  }
  set line [format "chain %2d %-9s %6d flops  first %s  last %s" $bit $clock [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  puts $line
  puts $report $line
}
close $report
