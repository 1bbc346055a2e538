# TIMING REPAIR ON THE ROUTED TILE
# The sign-off's timing of the third routed tile (after the ECO stage) found setup missed at SS
# by 186 ps on 1,276 ends and hold missed at FF by 7.7 ps in function and 11.6 ps in shift.
# The ECO stage repairs hold only, at a margin just under zero, and no stage repairs setup on
# the routed wires. This stage repairs both on the extracted parasitics of the routed tile:
# - setup, hold and the limits in rounds, each routed and extracted anew and undone if it loses;
# - hold at a margin of 10 ps, since the sign-off read the fast corner's hold up to
#   12 ps worse than the flow's own session on the same wires (27 function ends and 41 shift
#   ends that the flow read as met);
# - hold in shift mode once more under the shift mode's changes, as in the ECO stage;
# - the pins that these repairs leave over the slew limit, and the gated clock of the response
#   switch's u_gate_valid, whose gate drives its first buffer 248 um away (0.388 ns at SS
#   against 0.32 ns in the sign-off's timing of the third tile).
set ::clock_tree_built 1
source $::env(TILE_FLOW)/setup.tcl
load_design 6_2_eco
source $::env(TILE_FLOW)/fences.tcl
source $::env(TILE_FLOW)/route_markers.tcl
source $::env(TILE_ECO_STEPS)
source $::env(TILE_FLOW)/eco_common.tcl
set stage_start [clock seconds]
set lines {}
set rules $platform/rcx_patterns.rules

# Margins in ps. Setup repair aims at zero; the fast corner's hold aims above it.
set setup_margin_ps 0
set hold_margin_ps 10

flow_extract $rules $results/timing_eco_before.spef {ss ff}
flow_report_corners $reports/timing_eco_before.txt {ss ff}
set cells_before [llength [[ord::get_db_block] getInsts]]

# SETUP, HOLD AND LIMITS IN FUNCTION MODE
# The rounds keep the cells that stand in their places where they can, so that few nets are
# routed again.
join_fences
foreach line [eco_routed_repair 4 $setup_margin_ps $hold_margin_ps $rules M2 M7] {
  lappend lines "function_$line"
}
flow_report_corners $reports/timing_eco_function.txt {ss ff}

# HOLD IN SHIFT MODE
# As in the ECO stage: scan_en and test_mode held high, the resets timed from their pins.
if {[info commands at_mean_arrival] eq ""} {
  error "the SDC's port budget helper at_mean_arrival is not loaded"
}
eco_session_open
unset_path_exceptions -hold -from [get_ports {rst_n presetn}]
unset_case_analysis [get_ports {scan_en test_mode}]
set_case_analysis 1 [get_ports {scan_en test_mode}]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival pclk] -min 0 [get_ports presetn]
flow_report_corners $reports/timing_eco_shift_before.txt {ss ff}
set locked [eco_lock_standing]
eco_hold_repair $hold_margin_ps 2
eco_unlock $locked
lappend lines {*}[eco_route $reports/timing_eco_shift shift]
flow_report_corners $reports/timing_eco_shift.txt {ss ff}
unset_input_delay -min -clock clk [get_ports rst_n]
unset_input_delay -min -clock pclk [get_ports presetn]
unset_case_analysis [get_ports {scan_en test_mode}]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# ELECTRICAL LIMITS AND HOLD ONCE MORE
# On the wires extracted anew: a clock buffer half-way on a gated clock whose first buffer is
# over the limit, a repeater on each other net over it, and hold in function mode for what the
# new cells cost; then the changed nets are routed.
flow_extract $rules $results/timing_eco_shift.spef {ss ff}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/timing_eco_shift_design_rules.txt
eco_session_open
lappend lines {*}[eco_fix_clock_slew $reports/timing_eco_shift_design_rules.txt BUFx12f_ASAP7_75t_L]
lappend lines {*}[eco_fix_slew $reports/timing_eco_shift_design_rules.txt BUFx6f_ASAP7_75t_L 6]
set locked [eco_lock_standing]
eco_hold_repair $hold_margin_ps 2
eco_unlock $locked
lappend lines {*}[eco_route $reports/timing_eco_limits limits]
flow_extract $rules $results/timing_eco_after.spef {ss ff}
flow_report_corners $reports/timing_eco_after.txt {ss ff}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/timing_eco_design_rules.txt
global_connect

lappend lines "cells_added [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]"
lappend lines "stage_seconds [expr {[clock seconds] - $stage_start}]"
flow_write_lines $reports/timing_eco.txt $lines
flow_save_stage $results 6_3_timing
