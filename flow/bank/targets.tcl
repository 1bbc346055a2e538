# UTILIZATION
# The starting figure is held on the floorplan. Later stages are held under a ceiling that
# leaves room for the ECO cells and the router.
set target_utilization_pct 56.0
set target_utilization_tolerance_pct 2.0
set target_max_utilization_pct 70.0

# OUTLINE AND CHANNELS
set target_max_aspect 1.5
set target_max_channel_um 12.0

# PINS
set target_north_ports {req_* rsp_*}
set target_south_ports {clk rst_n scan_en test_mode spare_out* scan_in* scan_out*}
set target_west_ports {}
set target_east_ports {}

# LAYERS
set target_top_layer M6
set target_supply_top_layer M6

# SCAN
set target_chains 20
set target_max_chain_flops 900
set target_chain_clocks {default clk}

# CELLS
set target_max_slvt_pct 35.0

# RESET
set target_reset_outputs {req_ready req_credit rsp_done_valid rsp_valid}
# The bank sees the top's synchronized core reset, which is one cycle shorter than the pin's
# 20 cycles at the least.
set target_core_reset_cycles 19
