set ::clock_tree_built 1
source $::env(TILE_FLOW)/setup.tcl
load_design 6_6_clock

# FILL
# Plain fillers only, because decap cells placed after routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement
global_connect

# The database and DEF are written before extraction, which drops the router's patches.
flow_save_stage $results final
write_verilog $results/final.v

# PARASITICS
# The kit has one set of extraction rules, so both corners read the same parasitics. Each is
# written under its corner's name for flat timing across the banks.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final_SS.spef
file copy -force $results/final_SS.spef $results/final_FF.spef
read_spef -corner ss $results/final_SS.spef
read_spef -corner ff $results/final_FF.spef

# REPORTS
flow_report_corners $reports/final_corners.txt {ss ff}
flow_report_timing $reports/final_timing.txt 10
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_design_rules.txt
report_design_area > $reports/final_area.txt
report_cell_usage >> $reports/final_area.txt
