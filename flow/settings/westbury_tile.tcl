# Tile settings

# Libraries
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
