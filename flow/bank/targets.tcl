# Floorplan and scan targets of the specification, held by the floorplan check
set target_utilization_pct 56.0
set target_utilization_tolerance_pct 2.0
set target_max_aspect 1.5
set target_top_layer M6
set target_max_chain_flops 900
set target_north_ports {req_* rsp_*}
set target_south_ports {scan_in* scan_out*}
