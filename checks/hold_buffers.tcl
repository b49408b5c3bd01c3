# Hold buffers by endpoint

source [file dirname [info script]]/../flow/common.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "final/final"}]
set stage_name [file tail $stage]
set report_dir $::env(REPORT_DIR)
set db_file $results/$stage.odb
if {$stage_name ni {7_cts 8_hold 9_global_route 10_route 11_eco final}} {
    error "the hold report takes a stage from 7_cts on, not $stage"
}
if {![file exists $db_file]} { error "no database $db_file" }
file mkdir $report_dir
set tile_name [expr {[info exists tile_master] ? $tile_master : ""}]

# Time at one corner alone, from its own libraries, the fast one unless told
set corner [expr {[info exists ::env(REPORT_CORNER)] ? $::env(REPORT_CORNER) : "FF"}]
puts "hold buffers: $level at $stage, corner $corner"
read_libraries
read_db $db_file
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Take the sign-off extraction at the final stage and the flow's own estimate before it
if {$stage eq "final/final"} {
    set spef [expr {[info exists ::env(REPORT_SPEF)] ? $::env(REPORT_SPEF) : ""}]
    if {$spef eq "" || ![file exists $spef]} { error "no parasitics for the final stage: REPORT_SPEF is '$spef'" }
    read_spef $spef
    set parasitics $spef
} elseif {$stage_name in {10_route 11_eco}} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    set parasitics "extracted from the routed database"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
puts "parasitics: $parasitics"

# Stop on a net with loads and no parasitics, which would time as a bare pin
if {$stage eq "final/final"} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set unannotated {}
    foreach line [split $text \n] {
        if {![regexp {^\s*(\S+/\S+|\S+)\s*$} $line -> name] || [string match Found* $line]} continue
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} continue
        set net [$pin net]
        if {$net eq "NULL" || $net eq ""} continue
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} { lappend unannotated $name }
    }
    if {[llength $unannotated]} {
        error "[llength $unannotated] loaded nets have no parasitics, first at [lindex $unannotated 0]"
    }
}

# Sort cells by kind
# A hold buffer is a cell named holdN, as the repair names what it inserts, or a cell on a hold master, which
# catches a buffer that the repair resized and so kept its old name.
set master_kinds [dict create]
set cell_kinds [dict create]
proc cell_kind {inst} {
    global master_kinds cell_kinds hold_cells
    set name [$inst getName]
    if {[dict exists $cell_kinds $name]} { return [dict get $cell_kinds $name] }
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![dict exists $master_kinds $master_name]} {
        if {[$master isBlock]} {
            set kind macro
        } elseif {[$master isSequential]} {
            set kind register
        } elseif {[$master getType] in {CORE_TIEHIGH CORE_TIELOW}} {
            set kind tie
        } else {
            set kind logic
        }
        dict set master_kinds $master_name $kind
    }
    set kind [dict get $master_kinds $master_name]
    if {$kind eq "logic" && ([regexp {^hold[0-9]+$} $name] || $master_name in $hold_cells)} { set kind hold }
    dict set cell_kinds $name $kind
    return $kind
}

proc cell_area {inst} {
    set master [$inst getMaster]
    expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}
}

proc object_name {object} {
    if {[string match *dbBTerm* $object]} { return [$object getName] }
    string map {\\ ""} "[[$object getInst] getName]/[[$object getMTerm] getName]"
}

# Trace to the first registers
set end_memo [dict create]
proc net_ends {net} {
    global end_memo
    set key [$net getName]
    if {[dict exists $end_memo $key]} { return [dict get $end_memo $key] }
    dict set end_memo $key {}
    set ends {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend ends $bterm }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[cell_kind $inst] in {register macro}} {
            lappend ends $iterm
            continue
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend ends {*}[net_ends [$out getNet]] }
        }
    }
    set ends [lsort -unique $ends]
    dict set end_memo $key $ends
    return $ends
}

# Trace back to what drives a net
set start_memo [dict create]
proc net_starts {net} {
    global start_memo tile_name
    set key [$net getName]
    if {[dict exists $start_memo $key]} { return [dict get $start_memo $key] }
    dict set start_memo $key {}
    set starts {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} continue
        lappend starts [expr {[string match chain_in_* [$bterm getName]] ? "chain input" : "port"}]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        switch [cell_kind $inst] {
            macro {
                set tile [expr {[[$inst getMaster] getName] eq $tile_name}]
                if {$tile && [string match result_* [[$iterm getMTerm] getName]]} {
                    lappend starts "tile result"
                } else {
                    lappend starts [expr {$tile ? "tile" : "SRAM"}]
                }
            }
            register - tie { lappend starts [cell_kind $inst] }
            default {
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
                        lappend starts {*}[net_starts [$input getNet]]
                    }
                }
            }
        }
    }
    set starts [lsort -unique $starts]
    dict set start_memo $key $starts
    return $starts
}

set prefix_groups {u_deskew "deskew lanes" u_output "output buffer" u_regs "register port"}

# Group an endpoint by its kind, then by its block
proc end_group {end} {
    global tile_name prefix_groups
    if {[string match *dbBTerm* $end]} { return "output ports" }
    set inst [$end getInst]
    if {[cell_kind $inst] eq "macro"} {
        return [expr {[[$inst getMaster] getName] eq $tile_name ? "tile inputs" : "SRAM pins"}]
    }
    if {[[$end getMTerm] getName] in {SI SE}} { return scan }
    set prefix [lindex [split [string map {\\ ""} [$inst getName]] {.[$}] 0]
    if {[dict exists $prefix_groups $prefix]} { return [dict get $prefix_groups $prefix] }
    return "other $prefix"
}

# Add up the cell area, taps, fill and macros aside
set level_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set level_area [expr {$level_area + [cell_area $inst]}]
}

# Find the hold buffers
set buffers {}
set by_name 0
set by_master 0
foreach inst [$block getInsts] {
    if {[cell_kind $inst] ne "hold"} continue
    lappend buffers $inst
    if {[regexp {^hold[0-9]+$} [$inst getName]]} { incr by_name }
    if {[[$inst getMaster] getName] in $hold_cells} { incr by_master }
}
puts "found [llength $buffers] hold buffers: $by_name named holdN, $by_master on the hold cells $hold_cells"
if {![llength $buffers]} {
    set fh [open $report_dir/hold_buffers.$level.[string map {/ _} $stage_name].txt w]
    puts $fh "hold buffers of $level at $stage ($db_file): none"
    close $fh
    puts "no hold buffers in $db_file, so nothing to group"
    exit
}

# Note the stage that added each buffer, from the DEF that every stage writes
set stages {}
foreach each {7_cts 8_hold 9_global_route 10_route 11_eco} {
    lappend stages $each
    if {$each eq $stage_name} break
}
set first_seen [dict create]
foreach each $stages {
    set def $results/$each.def
    if {![file exists $def]} { error "no $def to tell which stage added each buffer" }
    set fh [open $def]
    set inside 0
    while {[gets $fh line] >= 0} {
        if {!$inside} {
            if {[string match "COMPONENTS *" $line]} { set inside 1 }
            continue
        }
        if {[string match "END COMPONENTS*" $line]} break
        if {![regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} continue
        if {[dict exists $first_seen $name]} continue
        if {[regexp {^hold[0-9]+$} $name] || $master in $hold_cells} { dict set first_seen $name $each }
    }
    close $fh
}

# Group each buffer by the endpoints it reaches
# A register fed from a tile result or a chain input port goes by that start instead. A buffer that reaches
# several groups goes with most of its endpoints.
set rows {}
set mixed 0
foreach inst $buffers {
    set name [$inst getName]
    set output [$inst findITerm Y]
    set input [$inst findITerm A]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} { error "hold buffer $name drives nothing" }
    set ends [net_ends [$output getNet]]
    if {![llength $ends]} { error "hold buffer $name reaches no register, macro or port" }
    set starts [net_starts [$input getNet]]
    set votes [dict create]
    set grouped {}
    foreach end $ends {
        set group [end_group $end]
        if {$group ni {scan "SRAM pins" "tile inputs" "output ports"}} {
            if {"tile result" in $starts} {
                set group "tile results"
            } elseif {"chain input" in $starts} {
                set group "chain inputs"
            }
        }
        dict incr votes $group
        lappend grouped [list $end $group]
    }
    if {[dict size $votes] > 1} { incr mixed }
    set group [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    set origin [expr {[dict exists $first_seen $name] ? [dict get $first_seen $name] : "unknown"}]
    lappend rows [list $group [string map {\\ ""} $name] [[$inst getMaster] getName] [cell_area $inst] $origin \
        [llength $ends] $grouped]
}
if {$mixed} { puts "$mixed buffers reach endpoints of more than one group and go with the larger part" }

# Write one row a buffer
set tag $level.[string map {/ _} $stage_name]
set rows_file $report_dir/hold_buffers.$tag.tsv
set fh [open $rows_file w]
puts $fh [join {group buffer master area_um2 stage endpoints first_endpoint} \t]
foreach row $rows {
    lassign $row group name master area origin count ends
    puts $fh [join [list $group $name $master [format %.4f $area] $origin $count [object_name [lindex $ends 0 0]]] \t]
}
close $fh

# Tabulate the groups, largest first
set groups [dict create]
foreach row $rows {
    lassign $row group name master area origin
    dict incr groups $group
}
set order [lmap {group count} [lsort -stride 2 -index 1 -integer -decreasing $groups] { set group }]
set lines {}
lappend lines "hold buffers of $level at $stage ($db_file)"
lappend lines "timed with $::env(FLOW_SDC) in mode func, propagated clocks"
lappend lines "A hold buffer is a cell named holdN or a cell on one of $hold_cells."
lappend lines [format "cell area %.2f um2 (taps, fill and macros aside)" $level_area]
set header [format "%-22s %7s %9s %7s" group buffers "area um2" share]
foreach each $stages { append header [format " %9s" [string range $each [string first _ $each]+1 end]] }
append header [format " %9s" unknown]
lappend lines $header
set total_count 0
set total_area 0.0
foreach group $order {
    set members [lsearch -all -inline -exact -index 0 $rows $group]
    set area [tcl::mathop::+ {*}[lmap row $members { lindex $row 3 }]]
    set line [format "%-22s %7d %9.2f %6.2f%%" $group [llength $members] $area [expr {100.0 * $area / $level_area}]]
    foreach each [concat $stages unknown] {
        append line [format " %9d" [llength [lsearch -all -exact -index 4 $members $each]]]
    }
    lappend lines $line
    incr total_count [llength $members]
    set total_area [expr {$total_area + $area}]
}
set line [format "%-22s %7d %9.2f %6.2f%%" all $total_count $total_area [expr {100.0 * $total_area / $level_area}]]
foreach each [concat $stages unknown] { append line [format " %9d" [llength [lsearch -all -exact -index 4 $rows $each]]] }
lappend lines $line
puts [join $lines \n]

# Collect clock arrivals at registers and macros
proc clock_pin {inst_name} {
    foreach pin {CLK clk} {
        set found [sta::find_pin $inst_name/$pin]
        if {$found ne "" && $found ne "NULL"} { return $found }
    }
    return ""
}

proc median {values} {
    set values [lsort -real $values]
    set count [llength $values]
    if {!$count} { return nan }
    if {$count % 2} { return [lindex $values [expr {$count / 2}]] }
    expr {([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}
}

lappend lines "" "clock arrival at $corner (ps, late, rising edge)"
set arrivals [dict create]
foreach inst [$block getInsts] {
    set kind [cell_kind $inst]
    if {$kind ni {register macro}} continue
    set name [string map {\\ ""} [$inst getName]]
    set pin [clock_pin $name]
    if {$pin eq ""} continue
    set at [get_property $pin arrival_max_rise]
    if {![string is double -strict $at]} continue
    if {$kind eq "macro"} {
        set label [expr {[[$inst getMaster] getName] eq $tile_name ? "tile clk pins" : "SRAM clk pins"}]
    } else {
        set label "registers [lindex [split $name {.[$}] 0]"
        if {![string match u_* [lindex [split $name {.[$}] 0]]} { set label "registers (level)" }
    }
    dict lappend arrivals $label $at
}
foreach label [lsort [dict keys $arrivals]] {
    set values [dict get $arrivals $label]
    lappend lines [format "  %-28s %6d  min %7.1f  median %7.1f  max %7.1f" $label [llength $values] \
        [tcl::mathfunc::min {*}$values] [median $values] [tcl::mathfunc::max {*}$values]]
}

# Time the three largest groups
set ps [expr {1.0 / [sta::time_ui_sta 1.0]}]
set hold_names [dict create]
foreach row $rows { dict set hold_names [lindex $row 1] 1 }

proc endpoint_timing {end} {
    global ps hold_names
    set name [object_name $end]
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} { error "timer has no pin $name" }
    set path_end [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
    if {![llength $path_end]} { return {} }
    set start [get_property $path_end startpoint]
    set start_name [get_full_name $start]
    set points [get_property $path_end points]
    set start_at [get_property [lindex $points 0] arrival]
    set clock [expr {[string first / $start_name] > 0 ? [clock_pin [file dirname $start_name]] : ""}]
    if {$clock ne ""} {
        set launch [get_property $clock arrival_min_rise]
        set from "clock pin"
    } else {
        set launch $start_at
        set from "port"
    }
    set buffered 0.0
    set count 0
    set previous {}
    foreach point $points {
        set pin_name [get_full_name [get_property $point pin]]
        set at [get_property $point arrival]
        set cell [file dirname $pin_name]
        if {[llength $previous] && [lindex $previous 0] eq $cell && [dict exists $hold_names $cell]} {
            set buffered [expr {$buffered + $at - [lindex $previous 1]}]
            incr count
        }
        set previous [list $cell $at]
    }
    set capture [expr {[$path_end target_clk_arrival] * $ps}]
    set arrival [expr {[$path_end data_arrival_time] * $ps}]
    set required [expr {[$path_end data_required_time] * $ps}]
    set crpr [expr {[$path_end crpr] * $ps}]
    dict create endpoint $name start $start_name from $from launch $launch capture $capture \
        skew [expr {$capture - $launch}] \
        crpr $crpr data [expr {$arrival - $launch}] hold_delay $buffered hold_count $count \
        bare [expr {$arrival - $launch - $buffered}] need [expr {$required - $launch}] \
        slack [expr {$arrival - $required}]
}

set fields {launch capture skew crpr data hold_delay bare need slack}
set timing_file $report_dir/hold_timing.$tag.tsv
set timing_fh [open $timing_file w]
puts $timing_fh [join [concat group endpoint start from $fields] \t]
lappend lines "" "worst hold path into each endpoint of the three largest groups at $corner, parasitics from $parasitics"
lappend lines "Launch is the early clock arrival at the launching register or macro clock pin, or the data arrival"
lappend lines "at an input port."
lappend lines "A tile launches at its clk pin, so its data includes the tile's own clock tree and clock-to-output delay."
lappend lines "Capture is the late clock arrival at the endpoint, before uncertainty, pessimism removal (crpr) and hold time."
lappend lines "Data is the endpoint arrival less launch, and bare is data less the delay of the hold buffers on the path."
lappend lines "Need is the required time less launch, the data delay that gives zero slack."
lappend lines "Ports counts the endpoints whose worst path starts at an input port, and untimed those with no hold"
lappend lines "path in mode func."
lappend lines [format "%-16s %9s %7s %5s %8s %8s %8s %6s %8s %8s %8s %8s %8s %6s" group endpoints untimed ports \
    launch capture skew crpr data "hold" bare need slack short]
set examples {}
foreach group [lrange $order 0 2] {
    set ends {}
    foreach row $rows {
        foreach pair [lindex $row 6] {
            if {[lindex $pair 1] eq $group} { lappend ends [lindex $pair 0] }
        }
    }
    set ends [lsort -unique $ends]
    set timed {}
    set untimed 0
    foreach end $ends {
        set result [endpoint_timing $end]
        if {![llength $result]} { incr untimed; continue }
        lappend timed $result
        set names [list $group [dict get $result endpoint] [dict get $result start] [dict get $result from]]
        puts $timing_fh [join [concat $names \
            [lmap field $fields { format %.2f [dict get $result $field] }]] \t]
    }
    if {![llength $timed]} { error "no endpoint of group $group has a hold path" }
    set short 0
    set ports 0
    set heaviest [lindex $timed 0]
    foreach result $timed {
        if {[dict get $result from] eq "port"} { incr ports }
        if {[dict get $result bare] < [dict get $result need] + $hold_margin} { incr short }
        if {[dict get $result hold_delay] > [dict get $heaviest hold_delay]} { set heaviest $result }
    }
    set line [format "%-16s %9d %7d %5d" $group [llength $timed] $untimed $ports]
    foreach field {launch capture skew crpr data hold_delay bare need slack} {
        set value [median [lmap result $timed { dict get $result $field }]]
        append line [format [expr {$field eq "crpr" ? " %6.1f" : " %8.1f"}] $value]
    }
    append line [format " %6d" $short]
    lappend lines $line
    lappend examples $group $heaviest
}
close $timing_fh
lappend lines "Each figure is the median over the group. Short counts the endpoints whose bare delay is under need plus the"
lappend lines "$hold_margin ps margin of the repair."

# Show the endpoint of each group with the most hold-buffer delay
lappend lines "" "representative endpoints, the most hold-buffer delay of each group (ps)"
foreach {group result} $examples {
    lappend lines [format "  %s: %s from %s (%s)" $group [dict get $result endpoint] [dict get $result start] \
        [dict get $result from]]
    set text "    launch %.1f, capture %.1f, skew %.1f, crpr %.1f, data %.1f with %d hold buffers of %.1f,"
    append text " bare %.1f, need %.1f, slack %.1f"
    lappend lines [format $text \
        [dict get $result launch] [dict get $result capture] [dict get $result skew] [dict get $result crpr] \
        [dict get $result data] [dict get $result hold_count] [dict get $result hold_delay] [dict get $result bare] \
        [dict get $result need] [dict get $result slack]]
}

set table_file $report_dir/hold_buffers.$tag.txt
set fh [open $table_file w]
puts $fh [join $lines \n]
close $fh
puts [join [lrange $lines [lsearch -exact $lines ""] end] \n]

# Report their full paths
set paths_file $report_dir/hold_paths.$tag.rpt
close [open $paths_file w]
foreach {group result} $examples {
    set fh [open $paths_file a]
    puts $fh "== $group"
    close $fh
    report_checks -path_delay min -to [sta::find_pin [dict get $result endpoint]] -format full_clock_expanded \
        -fields {slew cap fanout} -digits 2 >> $paths_file
}
puts "wrote $table_file, $rows_file, $timing_file and $paths_file"
