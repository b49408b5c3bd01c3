# Control path classes

# A pattern with a leading "!" takes the cells that it matches out of the class.
set control_classes {
    tile {
        {group state} {u_groups.*}
        {divide sequencing} {u_divide.phase* u_divide.frame* u_divide.issue_* u_divide.kill_value*}
    }
    top {
        feeder {u_feeder.*}
        {queue and output control} {u_queue.count* u_queue.write_ptr* u_queue.read_ptr* u_output.*
            !u_output.g_queue* !u_output.attr_data* !u_output.bank_wd*}
        {register port} {u_regs.*}
    }
}

# Setup slack in ps that each class should keep at SS
set control_reserve 45.0

# Return the standard cells of a class, and fail on a pattern that matches no cell
# Macros and SRAMs are left out, because the output SRAMs share the u_output prefix with its control registers.
proc control_class_cells {patterns} {
    set kept [dict create]
    set dropped [dict create]
    foreach pattern $patterns {
        set exclude [string match !* $pattern]
        set pattern [string trimleft $pattern !]
        set found [get_cells -quiet $pattern]
        if {![llength $found]} { error "control class pattern $pattern matches no cell" }
        foreach cell $found {
            if {[get_property $cell is_macro] || [get_property $cell is_memory]} continue
            if {$exclude} {
                dict set dropped [get_full_name $cell] $cell
            } else {
                dict set kept [get_full_name $cell] $cell
            }
        }
    }
    set cells {}
    dict for {name cell} $kept {
        if {![dict exists $dropped $name]} { lappend cells $cell }
    }
    if {![llength $cells]} { error "control class {$patterns} keeps no standard cell" }
    return $cells
}
