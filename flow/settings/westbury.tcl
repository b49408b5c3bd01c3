# Top settings

# Level
set level_kind top
set top_module westbury

# Libraries and timing
set timing_modes {func shift}
set vt_list {RVT LVT SLVT}

# Floorplan
set tile_master westbury_tile
set tile_count 8
set channel 5.0
set die_margin {8.0 3.5}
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
set sram_band 3.5
set out_ram_orient {R0 R0}
set out_ram_align {east east}

# Pins
set south_pin_spans {setup {0.02 0.32} quad {0.36 0.64} attr {0.68 0.98}}

# Power grid
set supply_pin_layer M9
set m5_strap {-width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set m7_strap {-width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0}
set m8_strap {-width 1.6 -spacing 1.0 -pitch 20.0 -offset 2.0}
set m9_strap {-width 1.6 -spacing 1.0 -pitch 20.0 -offset 2.0}

# Scan
set scan_clocks {clk clk clk clk cfg_clk}
set sync_first_stage {*sync*meta*}
set scan_first_port 16

# Placement
set slvt_limit 0.28
set place_density 0.62
set dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DFFHQN* DFFLQN* DHLx* DLLx* *x1p*_ASAP7* *xp*_ASAP7*}

# Clock tree
# Estimate clock wires as M5, where the tree is routed, not as the platform's 51 ohm/um average.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 30
set clock_max_slew 60
# The SRAMs join the tree after it is built, one level above the leaves of the registers that drive them,
# so that each is clocked about a buffer ahead of them and meets its hold without delay cells.
set early_clock_masters [list $coef_ram_master $out_ram_master]
set sram_clock_buffer BUFx8_ASAP7_75t_L
set sram_clock_lead 50
set sram_clock_rounds 2

# Hold
set hold_corners {SS FF}
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_margin 6
# The router's hold read up to 2.3 ps above sign-off's, so the ECO on the routed layout aims that much higher
set eco_hold_margin 8.5
set hold_area_limit 0.08

# Global route
set routing_adjustment 0.25
set block_cover_layer M7

# Fill
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
