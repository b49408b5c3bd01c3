# Port budget references of the routed layout

source [file dirname [info script]]/common.tcl
set ::clock_tree_built 1
open_stage 10_route $hold_corners
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# Pick, for each clock and corner, the register nearest the mean clock arrival, as a session with that corner
# alone picks it when the SDC asks for the mean arrival
set references [dict create]
foreach clock [lmap each_clock [all_clocks] { get_name $each_clock }] {
    set found [::clock_arrival::sinks $clock]
    foreach each $hold_corners {
        set scene [lindex $timing_modes 0]_$each
        if {![dict exists $found $scene]} { error "no register arrival of $clock in scene $scene" }
        set pins [dict get $found $scene]
        set mean [::clock_arrival::mean $pins]
        set ranked [lmap {pin time} $pins { list [expr {abs($time - $mean)}] [get_full_name $pin] $time }]
        lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] gap name time
        dict set references $each $clock $name
        puts [format "%s %s: mean arrival %.2f ps over %d registers, reference %s at %.2f ps" \
            $each $clock $mean [dict size $pins] $name $time]
    }
}

# Write them for the timing ECO
set fh [open $results/10_route.references.tcl w]
puts $fh "# Budget references of $results/10_route.odb, written by flow/budget_reference.tcl"
puts $fh [list set budget_references $references]
close $fh
puts "wrote $results/10_route.references.tcl"
