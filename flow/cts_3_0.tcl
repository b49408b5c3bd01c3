# Clock tree, with shared trunks for pipeline stages

source [file dirname [info script]]/common.tcl
open_stage 6_place

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# Take the SRAMs off the clock while the tree is built
set block [ord::get_db_block]
set early_clocked {}
if {[info exists early_clock_masters]} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $early_clock_masters} continue
        set pin [$inst findITerm clk]
        lappend early_clocked [list $inst [$pin getNet]]
        $pin disconnect
    }
}

# Gather the stage clock gates of each pipeline at their centre before the tree is built, so that the builder
# hangs them on one leaf and the launch and capture clocks of a stage part only behind it
proc pipeline_gates {block pattern} {
    set gates [lsort [lmap inst [$block getInsts] { expr {[string match $pattern [$inst getName]] ? $inst : [continue]} }]]
    if {[llength $gates] < 2} { error "fewer than two clock gates match $pattern" }
    return $gates
}

if {[info exists shared_trunk_gates]} {
    foreach pattern $shared_trunk_gates {
        set gates [pipeline_gates $block $pattern]
        set sum_x 0
        set sum_y 0
        foreach gate $gates {
            lassign [$gate getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set centre_x [expr {$sum_x / [llength $gates]}]
        set centre_y [expr {$sum_y / [llength $gates]}]
        foreach gate $gates { $gate setLocation $centre_x $centre_y }
    }
    detailed_placement
}

# Build the tree, skew bounded so that the builder spends none of it on timing
clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_max_skew -max_slew $clock_max_slew
detailed_placement

# Report the tree net that feeds each pipeline's gates
if {[info exists shared_trunk_gates]} {
    foreach pattern $shared_trunk_gates {
        set nets [lsort -unique [lmap gate [pipeline_gates $block $pattern] { [[$gate findITerm CLK] getNet] getName }]]
        puts "clock gates of $pattern on [llength $nets] tree nets: $nets"
    }
}

# Hang each SRAM, through a buffer of its own, on the tree above the leaves of the registers that drive it and
# above every clock gate, so that it is clocked ahead of them and its clock stays ungated as in the netlist
proc clock_input {inst} {
    set input NULL
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {$input eq "NULL" || [[$iterm getMTerm] getName] eq "CLK"} { set input [$iterm getNet] }
    }
    return $input
}

proc pin_arrival {name} { get_property [get_pins $name] arrival_max_rise }

# Find for each SRAM the arrival at the registers that drive it, and the candidate nets above their leaf and
# above every clock gate, lowest first
proc sram_candidates {block inst net} {
    set name [$inst getName]
    set leaves [dict create]
    set arrivals {}
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
        foreach start [get_fanin -to $pin -startpoints_only -flat] {
            set clock_pin [$block findITerm [get_full_name $start]]
            if {$clock_pin eq "NULL" || [[$clock_pin getMTerm] getName] ne "CLK"} continue
            dict incr leaves [[$clock_pin getNet] getName]
            lappend arrivals [pin_arrival [get_full_name $start]]
        }
    }
    if {![dict size $leaves]} { return [list 1e9 [list $net]] }
    set chain [list [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]]]
    while {[set driver [[lindex $chain end] getFirstOutput]] ne "NULL"} {
        set input [clock_input [$driver getInst]]
        if {$input eq "NULL"} break
        lappend chain $input
    }
    set first 1
    for {set index 0} {$index < [llength $chain] - 1} {incr index} {
        set cell [[[[lindex $chain $index] getFirstOutput] getInst] getMaster]
        if {[string match ICG* [$cell getName]]} { set first [expr {$index + 1}] }
    }
    list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lrange $chain $first end]
}

set dbu [$block getDefUnits]
set sram_buffers {}
if {[llength $early_clocked]} { estimate_parasitics -placement }
foreach pair $early_clocked {
    lassign $pair inst net
    set name [$inst getName]
    lassign [sram_candidates $block $inst $net] registers candidates
    [$inst findITerm clk] connect [lindex $candidates 0]
    lassign [[$inst findITerm clk] getAvgXY] found x y
    set buffer [insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins $name/clk] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name sram_clock -net_name sram_clock]
    lappend sram_buffers [list $inst $net [[$block findInst [get_full_name $buffer]] findITerm A]]
}
if {[llength $sram_buffers]} { detailed_placement }

# Give each buffer the candidate that clocks its SRAM nearest the lead ahead; the SRAMs load the tree and
# move each other, so repeat the round
set rounds [expr {[llength $sram_buffers] ? $sram_clock_rounds : 0}]
for {set round 1} {$round <= $rounds} {incr round} {
    foreach item $sram_buffers {
        lassign $item inst net input
        set name [$inst getName]
        estimate_parasitics -placement
        lassign [sram_candidates $block $inst $net] registers candidates
        set aim [expr {$registers - $sram_clock_lead}]
        set best {}
        foreach candidate $candidates {
            $input disconnect
            $input connect $candidate
            estimate_parasitics -placement
            set at [pin_arrival $name/clk]
            if {![llength $best] || abs($at - $aim) < abs([lindex $best 1] - $aim)} { set best [list $candidate $at] }
        }
        lassign $best target at
        $input disconnect
        $input connect $target
        puts [format "round %d: %s from %s at %.1f ps, its registers at %.1f ps" $round $name [$target getName] $at $registers]
    }
}

# Read the SDC again, so that port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_latency
report_clock_skew

# Repair setup behind the tree
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage 7_cts
report_clocks 7_cts
save_stage 7_cts
