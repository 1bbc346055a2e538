# CLOCKS
create_clock -name clk -period 833 [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MARGINS
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The register-file macros have only a typical view, so their delays carry twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# TEST CONTROLS
# Function holds scan shift and the reset bypass off, so the scan multiplexers and the
# test_mode path of amu_reset_sync carry no functional path.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [get_ports {req_ready req_credit rsp_done_valid rsp_done_port* rsp_valid rsp_port* rsp_flit*}]
set_load 6 [get_ports {spare_out* scan_out*}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# From the request crossbar register
set request_inputs [get_ports {req_valid req_port* req_flit*}]
set_input_delay {*}$core_clock -max 485 $request_inputs
set_input_delay {*}$core_clock -min 0 $request_inputs

# From the grant register, which steers the ready-list head onto the assembly SRAM address
set grant_inputs [get_ports {rsp_grant_valid rsp_grant_port*}]
set_input_delay {*}$core_clock -max 395 $grant_inputs
set_input_delay {*}$core_clock -min 0 $grant_inputs

# From the top reset register, into the bank's own synchronizer
set_input_delay {*}$core_clock -max 505 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]

# Into the response crossbar and the tile output registers
set response_outputs [get_ports {rsp_valid rsp_port* rsp_flit*}]
set_output_delay {*}$core_clock -max 535 $response_outputs
set_output_delay {*}$core_clock -min 0 $response_outputs

# Into the credit and completion counters of the switches
set counter_outputs [get_ports {req_ready req_credit rsp_done_valid rsp_done_port*}]
set_output_delay {*}$core_clock -max 460 $counter_outputs
set_output_delay {*}$core_clock -min 0 $counter_outputs

# Into the status register of the APB block
set_output_delay {*}$core_clock -max 500 [get_ports spare_out*]
set_output_delay {*}$core_clock -min 0 [get_ports spare_out*]

# Scan ports, idle in function
set_input_delay {*}$core_clock -max 480 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 480 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]
