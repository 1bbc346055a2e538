set ::clock_tree_built 1
source $::env(TILE_FLOW)/setup.tcl
load_design 6_route

# SECOND DETAILED ROUTE
# The first call ends after twelve iterations with some violations left at the crowded spots
# of the north band. A second call goes on from its wires and routes again only around the
# violations.
file delete $reports/route_again_drc.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/route_again_drc.rpt -verbose 1 \
  -droute_end_iter 12
global_connect

set markers 0
if {[file exists $reports/route_again_drc.rpt]} {
  set channel [open $reports/route_again_drc.rpt r]
  set markers [regexp -all -line {^violation type:} [read $channel]]
  close $channel
}
flow_write_lines $reports/route_again.txt [list "router_violations $markers"]

flow_save_stage $results 6_1_route
