source $::env(TILE_FLOW)/setup.tcl
load_design 3_1_scan
source $::env(TILE_FLOW)/fences.tcl
source $::env(TILE_FLOW)/path_report.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GLOBAL PLACEMENT
# The placer's own buffering is turned off, because its buffers join no fence and are spread
# over the whole core, far from their nets. Repair below puts its buffers on their nets.
global_placement -timing_driven -skip_initial_place -density 0.4 -keep_resize_below_overflow 0

# ELECTRICAL REPAIR
# scan_en and test_mode are held by case analysis, and repair buffers such nets only when asked.
# Both need a tree of their own to reach every scan flop, bank and reset synchronizer.
estimate_parasitics -placement
repair_design -case_ports
join_fences
detailed_placement

# SETUP REPAIR
# The bands hold about a fifth of their area in cells, so area is cheap against period here.
set_opt_config -area_per_period 20
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
join_fences
detailed_placement
improve_placement
join_fences
detailed_placement
check_placement -verbose
global_connect

# TIMING AT SS
estimate_parasitics -placement
flow_report_timing $reports/place_timing.txt 10
write_path_lengths $reports/place_path_lengths.txt 60
report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout input_pin} -format full_clock_expanded > $reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_design_rules.txt

# UTILIZATION, SCAN AND SLVT
source $::env(TILE_FLOW)/place_report.tcl

flow_save_stage $results 3_2_place
