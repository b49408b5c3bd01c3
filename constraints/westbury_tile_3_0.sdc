# Westbury tile constraints, release 3.0 (1.25 GHz grade, 800 ps at SS)

# Mode
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "westbury_tile_3_0.sdc: unknown mode '$mode'"
}

# Clock
set clk_period [expr {$mode eq "shift" ? 5000.0 : 800.0}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Hold scan enable low in functional mode, because shift paths are timed in the shift mode
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
# The views for the top are written with port_drivers set to 0, because a driver on the clock port adds its delay to every arc.
if {![info exists ::port_drivers] || $::port_drivers} {
    set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [get_ports chain_out_*]
set_load 10 [get_ports {result_* scan_out*}]

# Budgets count from the mean clock arrival at the registers. A layout step that times several corners at once
# can name, for each clock, the register that a one-corner session picks (budget_reference_pins, set by the flow
# for each corner's mode); sign-off sets none and picks it here.
source /opt/signoff/sdc.tcl
proc budget_origin {clock} {
    if {[info exists ::budget_reference_pins] && [dict exists $::budget_reference_pins $clock]} {
        return [list -clock $clock -reference_pin [get_pins [dict get $::budget_reference_pins $clock]]]
    }
    return [at_mean_arrival $clock]
}
set outside [budget_origin clk]

# Chain between neighbouring tiles
# A tile-to-tile transfer has the period less 27 ps of uncertainty and 40 ps of neighbour skew, 733 ps at 800 ps.
# The launching tile keeps 25% (200 ps) from clock to chain_out, where release 2.0's tile takes about 121 ps, and
# the capturing tile 50% (400 ps) from chain_in to its register, which leaves 133 ps for a 2 um channel wire.
# Release 2.0 kept the input budget in nanoseconds (532.8 ps, 60% of 888 ps), which would leave the tile only
# 267 ps at 800 ps. The -min of -40 ps (5% of the period) is the neighbour skew, so that hold repair is made here
# at the chain inputs and the channels hold no cells.
set neighbour_skew [expr {0.05 * $clk_period}]
if {$mode eq "shift"} { set neighbour_skew 40.0 }
set chain_in [get_ports {chain_in_valid chain_in_kind* chain_in_last chain_in_pos* chain_in_data*}]
set chain_out [get_ports {chain_out_valid chain_out_kind* chain_out_last chain_out_pos* chain_out_data*}]
# In shift mode the input keeps release 2.0's 60% of the 5 ns scan period.
set chain_in_share [expr {$mode eq "shift" ? 0.60 : 0.50}]
set_input_delay {*}$outside -max [expr {$chain_in_share * $clk_period}] $chain_in
set_input_delay {*}$outside -min [expr {-$neighbour_skew}] $chain_in
set_output_delay {*}$outside -max [expr {0.75 * $clk_period}] $chain_out
set_output_delay {*}$outside -min 0 $chain_out

# Results to the top's deskew lanes
# The tile keeps 30% (240 ps) from clock to result pin. The top then has about 560 ps for about 60 um of wire
# into the strip, up to 100 ps of skew between tile and strip registers, uncertainty and setup.
set_output_delay {*}$outside -max [expr {0.70 * $clk_period}] [get_ports result_*]
set_output_delay {*}$outside -min 0 [get_ports result_*]

# Tile index and reset
# tile_index is tied off at the top, so half the period is plenty for either side.
# rst_n leaves a register in the strip and crosses up to 450 um to the far tile, so the top takes half.
set_input_delay {*}$outside -max [expr {0.50 * $clk_period}] [get_ports {tile_index* rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {tile_index* rst_n}]

# Scan
# In functional mode the scan pins carry no data, so they keep only a tenth of the period outside.
set scan_share [expr {$mode eq "shift" ? 0.40 : 0.10}]
set_input_delay {*}$outside -max [expr {$scan_share * $clk_period}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {$scan_share * $clk_period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
if {$mode eq "shift"} {
    set_input_delay {*}$outside -max [expr {0.40 * $clk_period}] [get_ports scan_en]
    set_input_delay {*}$outside -min 0 [get_ports scan_en]
}
