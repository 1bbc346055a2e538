# CLOCKS
create_clock -name clk -period 833 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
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
# test_mode path of each amu_reset_sync carry no functional path.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [get_ports {req*_ready req*_credit rsp*_valid rsp*_flit* pass_east_out* pass_west_out*}]
set_load 6 [get_ports {apb_prdata* apb_pready apb_pslverr scan_out*}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# Request and response ports
set mesh_inputs [get_ports {req*_valid req*_flit* rsp*_ready rsp*_credit}]
set mesh_outputs [get_ports {req*_ready req*_credit rsp*_valid rsp*_flit*}]
set_input_delay {*}$core_clock -max 375 $mesh_inputs
set_input_delay {*}$core_clock -min 0 $mesh_inputs
set_output_delay {*}$core_clock -max 375 $mesh_outputs
set_output_delay {*}$core_clock -min 0 $mesh_outputs

# Pass-through buses
set pass_inputs [get_ports {pass_east_in* pass_west_in*}]
set pass_outputs [get_ports {pass_east_out* pass_west_out*}]
set_input_delay {*}$core_clock -max 417 $pass_inputs
set_input_delay {*}$core_clock -min 0 $pass_inputs
set_output_delay {*}$core_clock -max 417 $pass_outputs
set_output_delay {*}$core_clock -min 0 $pass_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 2000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 2000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Scan ports, idle in function
# The last top chain (bit 31) holds the APB block's pclk registers, so its two ports count from
# pclk and every other scan port from clk.
set apb_scan_ports [get_ports {scan_in[31] scan_out[31]}]
set core_scan_inputs {}
foreach port [get_ports scan_in*] {
  if {[lsearch -exact $apb_scan_ports $port] < 0} {
    lappend core_scan_inputs $port
  }
}
set core_scan_outputs {}
foreach port [get_ports scan_out*] {
  if {[lsearch -exact $apb_scan_ports $port] < 0} {
    lappend core_scan_outputs $port
  }
}
set_input_delay {*}$core_clock -max 417 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 417 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$apb_clock -max 417 [get_ports {scan_in[31]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[31]}]
set_output_delay {*}$apb_clock -max 417 [get_ports {scan_out[31]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[31]}]

# CLOCK CROSSINGS
# clk and pclk are asynchronous. Every crossing ends in an amu_sync first stage or in a held
# register that a synchronized handshake qualifies, so it needs a settling bound, not a clock
# relation. One core period keeps the bits of a held word within one cycle of each other.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The same bound from pclk into clk, for CONFIG, the clear toggle and the snapshot request.
set_max_delay 833 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold has no meaning between unrelated clocks, and each crossing is sampled by a synchronizer.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Hold from pclk into clk is left out for the same reason.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# ASYNCHRONOUS RESETS
# rst_n and presetn have no relation to either clock and reach only amu_reset_sync first
# stages in function. One core period bounds the skew between those stages.
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Hold into a synchronizer first stage has no meaning for an asynchronous input.
set_false_path -hold -from [get_ports {rst_n presetn}]
