source $::env(TILE_FLOW)/setup.tcl
load_design 3_1_scan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GLOBAL PLACEMENT
global_placement -timing_driven -skip_initial_place -density 0.4

# REPAIR AND LEGALIZATION
# The functional constraints hold scan_en and test_mode at 0, and repair leaves a net under
# case analysis unbuffered. The case is lifted for repair, so that scan_en gets a buffer tree
# of its own and test_mode reaches the banks and reset synchronizers within the slew limit.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement

# The bank row has no rows, so buffers that repair puts over it are legalized up to 100 um away
# into the bands, and improve_placement pulls port buffers further. A second repair on these
# places mends the long nets that this leaves.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect
set_case_analysis 0 $test_ports

# TIMING AT SS
estimate_parasitics -placement
flow_report_timing $reports/place_timing.txt 10
report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout input_pin} -format full_clock_expanded > $reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_design_rules.txt

# UTILIZATION, SCAN AND SLVT
source $::env(TILE_FLOW)/place_report.tcl

flow_save_stage $results 3_2_place
