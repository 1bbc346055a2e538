set ::clock_tree_built 1
source $::env(TILE_FLOW)/setup.tcl
load_design 6_route
set block [ord::get_db_block]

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

# SECOND DETAILED ROUTE
# The first call ends after twelve iterations with some violations left at the crowded spots
# of the north band. A second call goes on from its wires and routes again only around the
# violations.
file delete $reports/route_again_drc.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/route_again_drc.rpt -verbose 1 \
  -droute_end_iter 12
lassign [route_report_markers $reports/route_again_drc.rpt] markers nets
set lines [list "second_call_violations $markers"]

# NETS ROUTED AFRESH
# A few shorts can outlast the second call in the SRAM row of port 2 (3 in one trial, between
# wires of signal nets on M5 to M7). The nets in them lose their wires, get new guides and are
# routed again, at most twice.
for {set round 1} {$markers > 0 && $round <= 2} {incr round} {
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
  set report $reports/route_again_${round}_drc.rpt
  file delete $report
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $report -verbose 1 \
    -droute_end_iter 12
  lassign [route_report_markers $report] markers nets
  lappend lines "round_${round}_nets_rerouted_violations $markers"
}
global_connect

lappend lines "router_violations $markers"
flow_write_lines $reports/route_again.txt $lines

flow_save_stage $results 6_1_route
