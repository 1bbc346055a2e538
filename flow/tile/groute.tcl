source $::env(TILE_FLOW)/setup.tcl
load_design 3_2_place

# GLOBAL ROUTE
# A trial route of the placed tile for congestion and wire-based timing.
source $::env(TILE_FLOW)/route_layers.tcl
global_route -allow_congestion -verbose -congestion_report_file $reports/groute_congestion.rpt

# TIMING ON ROUTES
estimate_parasitics -global_routing
flow_report_timing $reports/groute_timing.txt 10
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_design_rules.txt

flow_save_stage $results 3_3_groute
