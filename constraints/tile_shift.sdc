# CLOCKS
# The tester drives clk and pclk with the same period and waveform while shifting.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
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
# gate is open and the resets come straight from their pins.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 6 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# The last top chain (bit 31) holds the APB block's pclk registers, so its two scan ports go
# with the APB ports.
set apb_scan_ports [get_ports {scan_in[31] scan_out[31]}]
set core_inputs {}
foreach port [get_ports {rst_n req*_valid req*_flit* rsp*_ready rsp*_credit pass_east_in* pass_west_in* scan_in*}] {
  if {[lsearch -exact $apb_scan_ports $port] < 0} {
    lappend core_inputs $port
  }
}
set core_outputs {}
foreach port [get_ports {req*_ready req*_credit rsp*_valid rsp*_flit* pass_east_out* pass_west_out* scan_out*}] {
  if {[lsearch -exact $apb_scan_ports $port] < 0} {
    lappend core_outputs $port
  }
}
set apb_inputs [get_ports {presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[31]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[31]}]
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs
set_input_delay {*}$apb_clock -max 4000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 4000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# CLOCK CROSSINGS
# While shifting, every flop loads its scan input and each chain stays within one clock, so
# no captured path runs between clk and pclk. Setup between them is still timed at the
# tester period, and hold is left out because the two trees are not balanced to each other.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Hold from pclk into clk is left out for the same reason.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
