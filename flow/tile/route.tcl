set ::clock_tree_built 1
source $::env(TILE_FLOW)/setup.tcl
load_design 5_groute

# DETAILED ROUTE
# Signals stay on M2 to M7, the tile's limit. M8 and M9 carry only the supply mesh.
# The horizontal layers of the north band are crowded (9% of the die over what the global
# router expects detailed routing to fill), and a trial route of the tile fell to about 1,000
# violations in seven iterations (20 minutes on six threads) and then stayed there for
# another seven, so the route ends after twelve and the violations left are counted.
file delete $reports/route_drc.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/route_drc.rpt -verbose 1 \
  -droute_end_iter 12
global_connect

# The router's marker file holds one entry for each violation left.
set markers 0
if {[file exists $reports/route_drc.rpt]} {
  set channel [open $reports/route_drc.rpt r]
  set markers [regexp -all -line {^violation type:} [read $channel]]
  close $channel
}
flow_write_lines $reports/route.txt [list "router_violations $markers"]

flow_save_stage $results 6_route
