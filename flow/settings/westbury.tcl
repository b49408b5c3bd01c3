# Top settings

# Libraries
set vt_list {RVT LVT SLVT}

# Floorplan
set tile_master westbury_tile
set tile_count 8
set channel 5.0
set die_margin {6.0 3.5}
set strip_height 55.0
set strip_gap 5.0
set core_margin 0.27
set signal_layers M2-M7
set clock_layers M4-M7
set south_pin_layer M5
set west_pin_layer M4
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_halo 1.0
set coef_ram_master fakeram7_256x32
set out_ram_master fakeram7_64x256
set sram_gap 1.5

# Power grid
set supply_pin_layer M9
set m5_strap {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set m8_strap {-width 1.6 -spacing 1.0 -pitch 20.0 -offset 2.0}
set m9_strap {-width 1.6 -spacing 1.0 -pitch 20.0 -offset 2.0}

# Scan
set scan_clocks {clk clk cfg_clk}
set sync_first_stage {*sync*meta*}
set scan_first_port 16

# Placement
set slvt_limit 0.28
set place_density 0.62
