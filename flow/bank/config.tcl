# DESIGN
set design amu_bank
set platform $::env(FLOW_HOME)/platforms/asap7
set cell_flavors {L SL}
set macro_cells {fakeregfile_128x64 fakeregfile_64x64}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set scan_buffer_cell BUFx4_ASAP7_75t_L
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG*}

# FLOORPLAN
set start_utilization 0.56
set height_over_width 1.47
set core_margin 0.54
set macro_halo 2.0
set row_height 0.27
set site_width 0.054
set macro_y_step 0.048            ;# M4 pitch, keeps the macro pins on tracks
set column_lift 1.08              ;# four rows under the lane columns
set min_row_channel 14.0          ;# narrower rows beside a macro get no taps
set min_pin_channel 5.0
set pin_mouth {4.0 8.0 40}        ;# margin and depth in um, density in % under each channel
set tie_separation 1.0

# Lane SRAMs carry the lane number in their name; the rest are told apart by master
set lane_count 8
set lane_macro_pattern {lane[^0-9]*([0-9]+)}
set pending_macro_cell fakeregfile_128x64
set pending_macro_count 5
set assembly_macro_cell fakeregfile_64x64
set assembly_macro_count 5

# PINS
set north_pin_layer M5
set south_pin_layer M5
set request_ports {req_valid req_port* req_flit* req_ready req_credit}
set response_ports {rsp_done_valid rsp_done_port* rsp_grant_valid rsp_grant_port* rsp_valid rsp_port* rsp_flit*}
set south_control_ports {rst_n scan_en test_mode spare_out*}

# POWER
set tap_distance 25.0
set rail_width 0.018
set m5_strap {0.12 0.072 1.35 0.300}
set m6_strap {0.288 0.096 2.7 0.513}

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6
set clock_wire_layer M5
set rcx_rules $platform/rcx_patterns.rules      ;# for extraction once routed

# SCAN
# The chain count is the width of the scan_in port.
set scan_max_flops 900
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set scan_first_bit 0
set scan_sync_pattern {(^|\.)stage1($|[^0-9A-Za-z_])}
set scan_swap_map {{^DFFHQNx([123])_} {SDFHx\1_}}

# PLACEMENT
set place_density 0.62

# CLOCK TREE
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_skew 20
set clock_cluster_size 24
set clock_cluster_diameter 40
set clock_port clk
set macro_clock_pins {rclk wclk}
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set macro_clock_search {40 0.3 25}   ;# reach um, input wire ps/um, buffer ps

# REPAIR
# Hold is repaired at FF with the slow corner loaded too, so that no hold cell costs setup.
set timing_corners {SS FF}
set setup_margin 10
set hold_margin 2
set hold_buffer_percent 30

# GLOBAL AND DETAILED ROUTE
set layer_adjustments {M2 0.3 M3 0.15 M4 0.15 M5 0.15 M6 0.15}
set route_bottom_layer M2            ;# M1 wires over a cell contact break V0.M1.AUX.3
set route_top_layer M6
set route_passes 3
set routed_stages {7_route final}

# FILL
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
