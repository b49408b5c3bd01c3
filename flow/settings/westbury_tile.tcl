# Tile settings

# Level
set level_kind tile
set top_module westbury_tile

# Libraries and timing
set timing_modes {func shift}
set vt_list {RVT LVT}

# Floorplan
set target_utilization 0.60
set placement_growth 0.03
set height_over_width 2.0
set core_margin 0.27
set signal_layers M2-M6
set clock_layers M4-M6
set chain_pin_layer M4
set south_pin_layer M5
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid
set supply_pin_layer M6
set m5_strap {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}

# Scan
set scan_clocks {clk clk}
set sync_first_stage {*sync*meta*}

# Placement
set slvt_limit 0.28
set place_density 0.66
set chain_edge_band 3.0
set dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DFFHQN* DFFLQN* DHLx* DLLx* *x1p*_ASAP7* *xp*_ASAP7*}

# Clock tree
# Estimate clock wires as M5, where the tree is routed, not as the platform's 51 ohm/um average.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 30
set clock_max_slew 60

# Hold
set hold_corners {SS FF}
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_margin 6
# The router's hold read up to 2.3 ps above sign-off's, so the ECO on the routed layout aims that much higher
set eco_hold_margin 8.5
set hold_area_limit 0.08

# Global route
set routing_adjustment 0.25

# Fill
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
