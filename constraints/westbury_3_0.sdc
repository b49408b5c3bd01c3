# Westbury top constraints, release 3.0 (1.25 GHz grade, 800 ps at SS)

# Mode
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "westbury_3_0.sdc: unknown mode '$mode'"
}

# Clocks
set clk_period [expr {$mode eq "shift" ? 5000.0 : 800.0}]
set cfg_period 5000.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so they take 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x256}]

# Hold scan enable low in functional mode, because shift paths are timed in the shift mode
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
if {![info exists ::port_drivers] || $::port_drivers} {
    set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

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
set cfg_outside [budget_origin cfg_clk]

# Setup write port
set setup_in [get_ports {setup_valid setup_slot* setup_row* setup_data*}]
set_input_delay {*}$outside -max [expr {0.45 * $clk_period}] $setup_in
set_input_delay {*}$outside -min 0 $setup_in
set_output_delay {*}$outside -max [expr {0.45 * $clk_period}] [get_ports setup_ready]
set_output_delay {*}$outside -min 0 [get_ports setup_ready]

# Quad port
set quad_in [get_ports {quad_valid quad_x0* quad_y0* quad_cov0* quad_x1* quad_y1* quad_cov1* quad_slot*}]
set_input_delay {*}$outside -max [expr {0.40 * $clk_period}] $quad_in
set_input_delay {*}$outside -min 0 $quad_in
set_output_delay {*}$outside -max [expr {0.40 * $clk_period}] [get_ports quad_ready]
set_output_delay {*}$outside -min 0 [get_ports quad_ready]

# Attribute output port
set attr_out [get_ports {attr_valid attr_data* attr_mask* attr_slot* attr_comp* attr_last}]
set_output_delay {*}$outside -max [expr {0.50 * $clk_period}] $attr_out
set_output_delay {*}$outside -min 0 $attr_out
set_input_delay {*}$outside -max [expr {0.50 * $clk_period}] [get_ports attr_ready]
set_input_delay {*}$outside -min 0 [get_ports attr_ready]

# Core reset
set_input_delay {*}$outside -max [expr {0.40 * $clk_period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Register port
set reg_in [get_ports {reg_req reg_write reg_addr* reg_wdata* cfg_rst_n}]
set_input_delay {*}$cfg_outside -max [expr {0.40 * $cfg_period}] $reg_in
set_input_delay {*}$cfg_outside -min 0 $reg_in
set_output_delay {*}$cfg_outside -max [expr {0.40 * $cfg_period}] [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {reg_ack reg_rdata*}]

# Scan chains 0 to 19 shift on clk and chain 20 on cfg_clk
# In functional mode the scan pins carry no data, so they keep only a tenth of the period outside.
set scan_share [expr {$mode eq "shift" ? 0.40 : 0.10}]
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
    lappend clk_scan_in "scan_in\[$chain\]"
    lappend clk_scan_out "scan_out\[$chain\]"
}
set clk_scan_in [get_ports $clk_scan_in]
set clk_scan_out [get_ports $clk_scan_out]
set_input_delay {*}$outside -max [expr {$scan_share * $clk_period}] $clk_scan_in
set_input_delay {*}$outside -min 0 $clk_scan_in
set_output_delay {*}$outside -max [expr {$scan_share * $clk_period}] $clk_scan_out
set_output_delay {*}$outside -min 0 $clk_scan_out
set_input_delay {*}$cfg_outside -max [expr {$scan_share * $cfg_period}] [get_ports {scan_in[20]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$cfg_outside -max [expr {$scan_share * $cfg_period}] [get_ports {scan_out[20]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[20]}]
if {$mode eq "shift"} {
    set_input_delay {*}$outside -max [expr {0.40 * $clk_period}] [get_ports scan_en]
    set_input_delay {*}$outside -min 0 [get_ports scan_en]
    set_input_delay {*}$cfg_outside -max [expr {0.40 * $cfg_period}] -add_delay [get_ports scan_en]
    set_input_delay {*}$cfg_outside -min 0 -add_delay [get_ports scan_en]
}

# Crossings between cfg_clk and clk
# The request and acknowledge pass two-flop synchronizers, and address, write data and read data are held
# stable while the handshake qualifies them. Bound each crossing by one clk period, without clock latency.
set_max_delay -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk] $clk_period
# Drop hold from cfg_clk to clk, because the synchronizers and the handshake order the transfer.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# Bound the acknowledge and read data from clk to cfg_clk the same way.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk] $clk_period
# Drop hold from clk to cfg_clk for the same reason.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
