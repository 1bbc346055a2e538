set load_stage 5_cts
set multi_corner 1
set ::clock_tree_built 1
source flow/bank/setup.tcl

# GLOBAL ROUTE
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
flow_report_corners $reports/6_groute_before_repair.txt $timing_corners

# REPAIR
# Repairs move cells, so the routes of the nets they touch are redone at the end.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement
global_route -end_incremental
global_connect

# REPORTS
estimate_parasitics -global_routing
flow_report_corners $reports/6_groute_corners.txt $timing_corners
flow_report_timing $reports/6_groute_timing.txt 10
report_design_area > $reports/6_groute_area.txt
report_cell_usage >> $reports/6_groute_area.txt
flow_write_lines $reports/6_groute.txt [list "stage_seconds [expr {[clock seconds] - $stage_start}]"]
flow_save_stage $results 6_groute
