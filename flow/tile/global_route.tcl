set ::clock_tree_built 1
source $::env(TILE_FLOW)/setup.tcl
load_design 4_cts
source $::env(TILE_FLOW)/fences.tcl
source $::env(TILE_FLOW)/route_layers.tcl

# GLOBAL ROUTE
# Unlike the trial route after placement, this one must end without overflow.
global_route -congestion_iterations 100 -verbose -congestion_report_file $reports/global_route_congestion.rpt
estimate_parasitics -global_routing
flow_report_corners $reports/global_route_before_repair.txt {ss ff}

# REPAIR
# Repairs move cells, so the routes of the nets that they touch are redone at the end.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 -skip_last_gasp
repair_timing -hold -hold_margin 2 -max_buffer_percent 30
join_fences
detailed_placement
check_placement -verbose
global_route -end_incremental
global_connect

# REPORTS
estimate_parasitics -global_routing
flow_report_corners $reports/global_route_corners.txt {ss ff}
flow_report_timing $reports/global_route_timing.txt 10
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_design_rules.txt
report_design_area > $reports/global_route_area.txt

flow_save_stage $results 5_groute
