# NETS ROUTED AFRESH FROM THE RULE CHECK
# The router counts no violation at the end of its calls, but the router's checker, run afresh
# over the whole routed tile, finds a few markers on signal nets (end-of-line keep-out and
# spacing on M3 and M5, metal spacing and minimum width on M5). The nets named in the marker
# list (TILE_REROUTE_NETS, one net a line, '#' for comments) lose their wires and are routed
# again, at most twice. A listed net that the layout does not hold stops the stage, since the
# list then belongs to another layout.
set ::clock_tree_built 1
source $::env(TILE_FLOW)/setup.tcl
load_design 6_3_timing
set block [ord::get_db_block]
source $::env(TILE_FLOW)/route_markers.tcl

set nets {}
set channel [open $::env(TILE_REROUTE_NETS) r]
while {[gets $channel line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set net [$block findNet $line]
  if {$net eq "NULL"} {
    error "net $line of $::env(TILE_REROUTE_NETS) is not in this layout"
  }
  if {[$net getWire] eq "NULL"} {
    error "net $line of $::env(TILE_REROUTE_NETS) has no routed wire"
  }
  lappend nets $line
}
close $channel

set lines [list "nets_listed [llength $nets]"]
lassign [route_nets_again [llength $nets] $nets $reports/reroute 2] markers round_lines
lappend lines {*}$round_lines
lappend lines "router_violations $markers"
global_connect
flow_write_lines $reports/reroute.txt $lines
flow_save_stage $results 6_4_reroute
