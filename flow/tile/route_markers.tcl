# Violations in a router report: {count nets}
proc route_report_markers {path} {
  if {![file exists $path]} {
    return [list 0 {}]
  }
  set channel [open $path r]
  set text [read $channel]
  close $channel
  set nets {}
  foreach {- names} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach {- net} [regexp -all -inline {net:(\S+)} $names] {
      lappend nets $net
    }
  }
  return [list [regexp -all -line {^violation type:} $text] [lsort -unique $nets]]
}

# Nets of leftover violations lose their wires, get new guides and are routed again, in up to
# rounds calls: {markers lines}, the violations left and one report line a round.
proc route_nets_again {markers nets report_prefix rounds} {
  set block [ord::get_db_block]
  set lines {}
  for {set round 1} {$markers > 0 && $round <= $rounds} {incr round} {
    global_route -start_incremental
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    set report ${report_prefix}_${round}_drc.rpt
    file delete $report
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $report -verbose 1 \
      -droute_end_iter 12
    lassign [route_report_markers $report] markers nets
    lappend lines "round_${round}_nets_rerouted_violations $markers"
  }
  return [list $markers $lines]
}
