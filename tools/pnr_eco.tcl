# ECO steps of the layout tool (laypnr) that OpenROAD's command set lacks. The tile's ECO
# stage (flow/tile/eco.tcl) calls these procedures; this file holds their commands and options.

# Opens the tool's ECO session (follow_edits), before the first edit.
proc eco_session_open {} {
  follow_edits
}

# Hold repair that adds buffers only: no standing cell moves and no tie cells are gathered, and
# ends that meet are not padded (repair_timing -skip_cell_moves -skip_placing_again
# -hold_missed_only, set_opt_config -keep_tie_cells 1).
proc eco_hold_repair {margin buffer_percent} {
  set_opt_config -keep_tie_cells 1
  repair_timing -hold -hold_margin $margin -max_buffer_percent $buffer_percent -skip_cell_moves \
    -skip_placing_again -hold_missed_only
}

# Places the changed cells, routes the changed nets globally and in detail, extracts, and
# returns the session's dict (overflow, edges, violations, setup, hold, tns).
proc eco_session_route {bottom_layer top_layer drc_report} {
  return [follow_edits -detailed -route_args [list -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -output_drc $drc_report -verbose 1 -droute_end_iter 12]]
}

# Setup, hold and limit repair on the routed design in rounds (repair_routed_timing): each round
# repairs on extracted wires, routes the changed nets in detail, extracts again, and is undone if
# it loses. Tie cells stay where they stand. Its electrical repair (repair_design) is left out
# (-skip_design): on this tile it judged 16,128 pins at or over the limits, against one pin at
# sign-off, and inserted 10,811 buffers in a first try. Returns report lines.
proc eco_routed_repair {rounds setup_margin hold_margin rules bottom_layer top_layer} {
  set_opt_config -keep_tie_cells 1
  set result [repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin -skip_design \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -droute_end_iter 12]]
  return [list "repair_routed_timing [string map {\n { }} $result]"]
}
