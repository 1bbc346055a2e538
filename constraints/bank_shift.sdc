# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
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
# Shift holds scan_en and test_mode high, so every flop loads its scan input, every clock
# gate is open and the reset comes straight from its pin.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 6 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# Scan ports take the tile's shift budget and the south band
set_input_delay {*}$core_clock -max 4065 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 4065 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]

# Ports driven by the top's registers
set bank_inputs [get_ports {rst_n req_valid req_port* req_flit* rsp_grant_valid rsp_grant_port*}]
set bank_outputs [get_ports {req_ready req_credit rsp_done_valid rsp_done_port* rsp_valid rsp_port* rsp_flit* spare_out*}]
set_input_delay {*}$core_clock -max 4000 $bank_inputs
set_input_delay {*}$core_clock -min 0 $bank_inputs
set_output_delay {*}$core_clock -max 4000 $bank_outputs
set_output_delay {*}$core_clock -min 0 $bank_outputs
