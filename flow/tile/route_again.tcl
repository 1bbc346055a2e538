set ::clock_tree_built 1
source $::env(TILE_FLOW)/setup.tcl
load_design 6_route
set block [ord::get_db_block]

source $::env(TILE_FLOW)/route_markers.tcl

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
# wires of signal nets on M5 to M7). The nets in them are routed again, at most twice. With
# hundreds left the router rests and only counts, so taking wires off would leave them open:
# a trial with 2,013 left went to 22,377 in two such rounds.
if {$markers <= 300} {
  lassign [route_nets_again $markers $nets $reports/route_again 2] markers round_lines
  lappend lines {*}$round_lines
} else {
  lappend lines "nets_not_routed_again $markers"
}
global_connect

lappend lines "router_violations $markers"
flow_write_lines $reports/route_again.txt $lines

flow_save_stage $results 6_1_route
