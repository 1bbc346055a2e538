# UTILIZATION
# The control fence and the pass stage columns are sized for these figures on the floorplan.
# Every fence and band is held under the ceiling at every stage.
set target_fence_utilization {control 40.0 pass_column_west 50.0 pass_column_east 50.0}
# Buffers and inverters may stand in the rows of the middle bank channel, which carry the clock trunk.
set target_channel_repeaters {BUF* INV*}
set target_utilization_tolerance_pct 2.0
set target_max_utilization_pct 70.0

# OUTLINE AND CHANNELS
set target_aspect_min 1.59
set target_aspect_max 1.61
set target_max_channel_um 12.0
set target_partition_master amu_bank
set target_partition_orientations {R0 MY}

# PINS
set target_north_ports {req* rsp*}
set target_south_ports {clk rst_n pclk presetn apb_* scan_en test_mode scan_in* scan_out*}
set target_west_ports {pass_east_in* pass_west_out*}
set target_east_ports {pass_east_out* pass_west_in*}
set target_partition_ports {{req0_* rsp0_*} {req1_* rsp1_*} {req2_* rsp2_*} {req3_* rsp3_*}}
set target_matched_pins {pass_east_in pass_east_out pass_west_out pass_west_in}

# LAYERS
# M8 and M9 carry the supply mesh alone.
set target_top_layer M7
set target_supply_top_layer M9

# SCAN
set target_top_chains 32
set target_partition_chains 20
set target_max_chain_flops 900
set target_chain_clocks {default clk 31 pclk}
set target_sync_pattern {(^|\.)stage1($|[^0-9A-Za-z_])}

# CELLS
set target_max_slvt_pct 35.0

# RESET
set target_reset_outputs {req*_ready req*_credit rsp*_valid apb_prdata apb_pready apb_pslverr}
set target_core_reset_cycles 20
set target_core_reset_apb_cycles 3
set target_apb_reset_cycles 4

# PERFORMANCE
set target_max_latency_cycles 16
set target_min_bank_accept_pct 90.0
