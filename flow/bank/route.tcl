set load_stage 6_groute
set ::clock_tree_built 1
source flow/bank/setup.tcl

# path: marker file of the router; returns the count of markers in it
proc route_markers {path} {
  if {![file exists $path]} {
    return 0
  }
  set channel [open $path r]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

# DETAILED ROUTE
# Signals stay on M1 to M6, the bank's limit, so that the tile's M7 passes over it.
# A pass that leaves markers is followed by another on the routed design, which
# cleared the few knots left in a crowded spot where a single pass had not.
set_routing_layers -signal $signal_layers -clock $clock_layers
set lines {}
for {set pass 1} {$pass <= $route_passes} {incr pass} {
  file delete $reports/7_route_drc.rpt
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $reports/7_route_drc.rpt -verbose 1
  set markers [route_markers $reports/7_route_drc.rpt]
  lappend lines "pass $pass router_markers $markers"
  if {$markers == 0} {
    break
  }
}
global_connect

lappend lines "router_markers $markers"
lappend lines "stage_seconds [expr {[clock seconds] - $stage_start}]"
flow_write_lines $reports/7_route.txt $lines
flow_save_stage $results 7_route
